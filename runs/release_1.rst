Release 1.0: one clean build of f59d741
=======================================

The release comes from one ``make signoff`` in a clean checkout of commit
f59d741 with an empty build folder, followed by ``signoff run
signoff/NAME.toml --release`` at both levels in the same checkout. The
layouts are bank run 6 (runs/pmem_bank_6.rst) and top run 11
(runs/pmem_11.rst). The design is not signed off: the top's mutant score is
open.

``make signoff``
----------------

It took 85 minutes on 8 threads: both levels from synthesis to GDS, the
hand-off, both sign-off runs with ``--record``, the own checks, the scan and
four-state simulations and the model comparison. The ``lock`` check is not
applicable in a checkout outside the project folder, which holds no locked
limits to compare with; CI runs it where they are.

.. code-block:: text

   SIGNOFF PASS pmem_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 2518 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [...]
   SIGNOFF OPEN pmem (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, faults, record
   PASS flat_timing: ; run build/signoff/pmem with build/signoff/pmem_bank
   PASS slvt_share: SLVT share pmem_bank 7.2% (952 of 13286), pmem 7.1% (2475 of 34766) against at most 35% at each level; run build/signoff/pmem with build/signoff/pmem_bank
   PASS channel_width: widest channel 8.208 um between u_bank5 and u_bank6 against at most 10 um; run build/signoff/pmem
   PASS start_utilization: pmem_bank starts at 53.06% utilization against 53% +- 1 points; run build/signoff/pmem_bank
   PASS ir_drop_sum: static IR drop of pmem and pmem_bank added: VDD 2.13% (1.77 + 0.37), VSS 2.17% (1.85 + 0.32) against 2.5% per rail; run build/signoff/pmem with build/signoff/pmem_bank
   PASS clock_balance: largest difference of column means, partition registers less top registers, -7.0 ps at func SS (column 0), -2.5 ps at func FF (column 0) against at most 10 ps; run build/signoff/pmem with build/signoff/pmem_bank
   SCAN PASS pmem_bank: chain lengths 3249 (build/signoff/pmem_bank/layout/final.v)
   SCAN PASS pmem: chain lengths 5855, 83, 3249, 3249, 3249, 3249, 3249, 3249, 3249, 3249 (build/signoff/pmem/layout/final.v)
   FOUR-STATE PASS rtl, netlist
   sign-off of pmem_bank: PASS
   sign-off of pmem: OPEN

The lines are quoted as the run printed them, with the path and pending reason of the mutant line cut where ``[...]`` stands. At this commit the flat timing check printed its verdict without figures. The flat figures in the table below were read from its session reports (``build/checks/flat_timing/func_SS.rpt`` and ``func_FF.rpt``), and the check prints them in its verdict line from commit ad708b5 on.

The figures went to runs/signoff.csv, which is committed as that run left it.

==============================  ================  ================
figure                          bank              top
==============================  ================  ================
setup at SS / hold at FF        +24.4 / +8.2 ps   +20.5 / +12.4 ps
drop, VDD / VSS                 0.37% / 0.32%     1.77% / 1.85%
power (workload, TT)            28.8 mW           253.3 mW
cells (routed)                  13,286            34,766
mutants, all / control          30 of 30 / 20     25 of 30 / 19
==============================  ================  ================

One thing in this run was not as planned: ``make handoff`` built the top
once more from its clock tree after ``make final-pmem`` had finished it,
with no input stamp changed. The second top is identical to the first (the
final DEF is byte for byte that of the same commit's build in the working
tree), so the hand-off and the sign-off read one layout, but the cause was
not found and the run took about 7 minutes longer for it.

Release runs
------------

.. code-block:: text

   # bank, signoff run signoff/pmem_bank.toml --release
   PASS  drc          3 of 3 items passed, 1198 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pmem_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   # top, signoff run signoff/pmem.toml --release
   PASS  drc          3 of 3 items passed, 4373 s
   PASS  record       18 of 18 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 3331 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [...]
   SIGNOFF FAIL pmem (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, antenna, faults

A release run allows nothing open, so the top's pending mutant row turns
into a failure there. Every other check of the top passes in it, its
record check against the clean run's figures among them.

Hand-off manifest
-----------------

``make handoff`` wrote build/handoff/ and its manifest (checksums cut to
16 digits here):

.. code-block:: text

   # PMEM hand-off from commit f59d7410eb25bb3ae78d5fc8a5f83e042cd303d9
   # pmem_bank: bank run 6, final database finished 2026-12-26 07:56 UTC, sha256 e6c82014d7233a444677ddbe73fba45a4de666a10b94a99cf8e4be0f18478065
   # pmem: top run 11, final database finished 2026-12-26 08:04 UTC, sha256 492e0c938a3ec0d0e56f180e245001ec049336ba3e790c8347334f9f83a095d1
   e1d4a77f0a00132e...  pmem_bank/pmem_bank.gds
   ac7220bf1e79cfd2...  pmem_bank/pmem_bank.lef
   5e4b436243fabac3...  pmem_bank/pmem_bank.v
   457c4a8002646273...  pmem_bank/pmem_bank_SS.lib
   8f14816b2bb32ad0...  pmem_bank/pmem_bank_SS.spef
   231e60e194d8d69b...  pmem_bank/pmem_bank_TT.lib
   8f14816b2bb32ad0...  pmem_bank/pmem_bank_TT.spef
   be44c804a02b65d5...  pmem_bank/pmem_bank_FF.lib
   8f14816b2bb32ad0...  pmem_bank/pmem_bank_FF.spef
   1c51797127e971ce...  pmem_bank/pmem_bank.func.sdc
   ebd3f4cd5bf2fb13...  pmem_bank/pmem_bank.shift.sdc
   f8b81eb1866b90f8...  pmem/pmem.gds
   868f8e90edddd593...  pmem/pmem.lef
   fc63094929989bcd...  pmem/pmem.v
   17607d3c100b0395...  pmem/pmem_SS.lib
   b09fa4cea903f688...  pmem/pmem_SS.spef
   c69eb98014e56be2...  pmem/pmem_TT.lib
   b09fa4cea903f688...  pmem/pmem_TT.spef
   367f8cbebb56462e...  pmem/pmem_FF.lib
   b09fa4cea903f688...  pmem/pmem_FF.spef
   c93d3a8fecf05e7f...  pmem/pmem.func.sdc
   66f0753c7f014121...  pmem/pmem.shift.sdc
   e6658e7333ba8d4b...  pmem/south_pin_order.csv
   8ec811eec5eaa573...  pmem/south_pin_order.rst
   25a69093efb833b6...  pmem/bank_mapping.rst

The bank's three SPEF names are links to one extraction, as are the top's,
since ASAP7 has one set of extraction rules. The bank mapping and the
south-edge pin order equal the committed doc/bank_mapping.rst and
doc/south_pin_order.csv (sign-off's ``rebuilt`` check).

Open
----

- The top's mutant score, 25 of 30 against 26. The survivors and why the
  top's ports do not reach them are in signoff/pending.
