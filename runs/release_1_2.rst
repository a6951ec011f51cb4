Release 1.2: one clean build of 60fe004
=======================================

The release comes from one ``make signoff`` in a clean checkout of commit
60fe004 with an empty build folder and the locked limits beside it,
followed by ``signoff run signoff/NAME.toml --release`` at both levels in
the same checkout. The layouts are bank run 14 and top run 24
(runs/pmem_19.rst): the final DEF files of both levels are byte for byte
those of the runs made there. The design is not signed off: the top's
mutant score is open, and so is the comparison of the partition's timing
model with the layouts.

Release 1.2 recovers power on the locked workload at equal timing. The
clean build of f6596f6 (bank run 12, top run 18, runs/pmem_14.rst) was its
first candidate: it met the power goals but failed two own checks, the
clock balance and the model comparison, and runs/pmem_19.rst finds their
causes.

``make signoff``
----------------

It took 62 minutes on 8 threads: both levels from synthesis to GDS, the
hand-off, both sign-off runs with ``--record``, the own checks, the scan and
four-state simulations and the model comparison. Each stage of each level
ran once. Its exit status was not kept; make reported no failed target
but the three partition sessions of the model comparison, which the
own-check summary holds to their pending row. The lines below are quoted as
the run printed them, with the path and pending reason of the mutant and
model comparison lines cut where ``[...]`` stands.

.. code-block:: text

   SIGNOFF PASS pmem_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 2208 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see [...]
   SIGNOFF OPEN pmem (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record
   PASS flat_timing: setup 57.5 ps worst at func SS (u_bank2/fill_macro_q[0]$_DFF_P_/QN to u_bank2/ram_addr_q[25]$_DFF_P_/D), 0 endpoints failing; hold 3.1 ps worst at func FF (fd_fill_data[103] to fill_beat_data[103]$_SDFF_PP0_/D), 0 endpoints failing; 32 of 32 placement budgets met, least margin +11.9 ps (u_bank5 input early at scan_in, func FF); run build/signoff/pmem with build/signoff/pmem_bank
   PASS slvt_share: SLVT share pmem_bank 4.1% (543 of 13214), pmem 13.5% (4136 of 30746) against at most 35% at each level; run build/signoff/pmem with build/signoff/pmem_bank
   PASS channel_width: widest channel 8.208 um between u_bank5 and u_bank6 against at most 10 um; run build/signoff/pmem
   PASS start_utilization: pmem_bank starts at 53.10% utilization against 53% +- 1 points; run build/signoff/pmem_bank
   PASS clock_slew: clock-path slew 79.3 ps at clkbuf_1_0__f__07203_/A (pmem func SS, clk) against 90 ps; run build/signoff/pmem with build/signoff/pmem_bank
   PASS ir_drop_sum: static IR drop of pmem and pmem_bank added: VDD 1.77% (1.46 + 0.31), VSS 2.01% (1.73 + 0.28) against 2.5% per rail; run build/signoff/pmem with build/signoff/pmem_bank
   PASS clock_balance: largest difference of column means, partition registers less top registers, -5.4 ps at func SS (column 3), +7.2 ps at func FF (column 1) against at most 10 ps; run build/signoff/pmem with build/signoff/pmem_bank
   SCAN PASS pmem_bank: chain lengths 3249 (build/signoff/pmem_bank/layout/final.v)
   SCAN PASS pmem: chain lengths 5855, 83, 3249, 3249, 3249, 3249, 3249, 3249, 3249, 3249 (build/signoff/pmem/layout/final.v)
   FOUR-STATE PASS rtl, netlist
   model_compare: arcs optimistic by more than 1.0 ps: 9, first: u_bank4/rd_data[56]: output_early 1.01 ps optimistic
   model_compare: arcs optimistic by more than 1.0 ps: 8, first: u_bank4/rd_data[56]: output_early 1.02 ps optimistic
   model_compare: arcs optimistic by more than 1.0 ps: 5, first: u_bank4/rd_data[14]: output_early 1.32 ps optimistic
   OPEN  model_compare  The partition's timing model is optimistic against the flat layout at a few outputs [...]
   OWN CHECKS OPEN: 10 passed; open: model_compare
   sign-off of pmem_bank: PASS
   sign-off of pmem: OPEN

The three comparison lines are the partition's sessions at SS, TT and FF;
the top's sessions passed and print no line. doc/integration.rst (Models
against the flat layout) gives their table and worst arcs: 1.85, 1.60 and
1.57 ps. The figures went to runs/signoff.csv, which is committed as that
run left it.

Release 1.2 beside release 1.1
------------------------------

==================================  ========================  ========================
figure                              release 1.1 (7863b31)     release 1.2 (60fe004)
==================================  ========================  ========================
power, partition (workload, TT)     28.77 mW                  23.75 mW
power, whole block (workload, TT)   251.10 mW                 210.66 mW
leakage, partition, TT / SS         0.535 / 0.655 mW          0.530 / 0.621 mW
leakage, whole block, TT / SS       4.350 / 5.712 mW          4.315 / 5.492 mW
partition setup SS / hold FF        +46.6 / +10.3 ps          +57.7 / +8.5 ps
top setup SS / hold FF              +57.6 / +5.0 ps           +76.0 / +2.3 ps
flat setup SS / hold FF             +46.5 / +5.0 ps           +57.5 / +3.1 ps
placement budgets                   32 of 32                  32 of 32, least +11.9 ps
clock balance, largest column       8.1 ps                    7.2 ps
clock-path slew, worst              77.9 ps                   79.3 ps
port skew, top, func SS             (not recorded)            40.1 ps (limit 50)
SLVT share, bank / top              7.5% / 11.4%              4.1% / 13.5%
drop, partition VDD / VSS           0.36% / 0.32%             0.31% / 0.28%
drop, top VDD / VSS                 1.76% / 1.84%             1.46% / 1.73%
drop, sum VDD / VSS                 2.12% / 2.16%             1.77% / 2.01%
cells (routed), bank / top          13,251 / 31,143           13,214 / 30,746
hold buffers, bank / top            779 / 2,432               1,049 / 1,841
mutants, bank all / control         30 of 30 / 20 of 20       29 of 30 / 19 of 20
mutants, top all / control          25 of 30 / 19 of 20       25 of 30 / 19 of 20
model, partition, worst early       1.85 / 1.64 / 1.12 ps     1.85 / 1.60 / 1.57 ps
output at SS / TT / FF
model, top, worst port              1.26 ps (scan_out[8])     within 1 ps
==================================  ========================  ========================

The bank's mutant score of 29 of 30 (control 19 of 20) is that of every
build since the SRAM clock gates (bank run 12 had the same) and passes the
bank's bars of 85% and 70%. The top's hold of +2.3 ps at FF lies below
the 5 ps margin that the timing ECO repairs to on sign-off's extraction of
the routed stage; the flow's own report after the ECO's rerouting gave
+2.0 ps. Where the margin went was not traced. The partition model's figure at FF is worse than in release
1.1; the item stays open (README, What is closed and what is open).

Power by fix
------------

Sign-off's power on the locked workload at TT, from the sign-off runs that
the records name.

============================================================  ================  ================
change                                                        partition         whole block
============================================================  ================  ================
release 1.1 (bank run 8, top run 13)                          28.77 mW          251.10 mW
SRAM clock gates and port enables (bank run 9, top run 14)    23.68 mW          210.64 mW
column balance, clock gate buffer (clean build of f6596f6)    23.68 mW          210.53 mW
clock pin buffer, column trim, scan input buffers (60fe004)   23.75 mW          210.66 mW
============================================================  ================  ================

The last line costs 0.07 mW in the partition (the clock pin buffer and 52
more hold buffers) and 0.13 mW in the block, within what layouts of the same
RTL differ. Input data held at zero while not valid (runs/pmem_14.rst) was
taken out again.

Release runs
------------

The bank's release run came first; the top's was started beside it, and
read the bank's sign-off folder while that run was emptying and writing it
again. It found no finished bank run: it counted the top at 20.64 mW, its
own cells alone, so ``record`` failed on ``power_mw`` (20.639 against the
recorded 210.66) and ``levels`` on ``pmem_bank`` ("no run of its own has
judged this GDS"). The top's release run was then made again, alone, once
the bank's had ended; the lines below are that run's.

.. code-block:: text

   # bank, signoff run signoff/pmem_bank.toml -j 8 --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 511 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pmem_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   # top, signoff run signoff/pmem.toml -j 8 --release, after the bank's
   PASS  lock         3 of 3 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 2297 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see [...]
   PASS  drc          3 of 3 items passed, 2655 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL pmem (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults
   # the first top run, beside the bank's
   FAIL  mutants      1 of 2 items passed, 2345 s
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
   SIGNOFF FAIL pmem (not signed off): 28 passed; failed: mutants, levels, record; not applicable: frozen, antenna, faults

A release run allows nothing open, so the top's pending mutant row turns
into a failure there, as in release 1.1. Every other check of the top
passes in it, its record check against the clean run's figures and both
power goals among them. The bank's release run passes, its record check
and power goal among its 29.

Hand-off manifest
-----------------

``make handoff`` wrote build/handoff/ and its manifest (checksums cut to
16 digits here). The run numbers were given after the run, so the manifest
names the runs as not yet in runs/runs.csv.

.. code-block:: text

   # PMEM hand-off from commit 60fe004f9d5148a3f9641bf2936e430a4ad64eb3
   # pmem_bank: bank run not yet in runs/runs.csv (13214 cells, 2247.1 um2), final database finished 2026-12-27 01:25 UTC, sha256 859bb9c3a7d94212ef2798aae7d037b8ead003d8ab1a4a20ae905d1756a22d8b
   # pmem: top run not yet in runs/runs.csv (30746 cells, 4675.7 um2), final database finished 2026-12-27 01:31 UTC, sha256 c4122dfde8561e15832a5bbf72d6148169bf182b0c069d8b7806a29128d16d10
   440652eefe8ebe1e...  pmem_bank/pmem_bank.gds
   ac7220bf1e79cfd2...  pmem_bank/pmem_bank.lef
   3f34e1099518049e...  pmem_bank/pmem_bank.v
   3d1d5a50ac3628f3...  pmem_bank/pmem_bank_SS.lib
   381a498564e2f242...  pmem_bank/pmem_bank_SS.spef
   a43871a9ddab27be...  pmem_bank/pmem_bank_TT.lib
   381a498564e2f242...  pmem_bank/pmem_bank_TT.spef
   7b279913a9ce47bc...  pmem_bank/pmem_bank_FF.lib
   381a498564e2f242...  pmem_bank/pmem_bank_FF.spef
   9c1f8b8dc793a6e0...  pmem_bank/pmem_bank.func.sdc
   0b19e8f574b727f1...  pmem_bank/pmem_bank.shift.sdc
   b9ed4b983f5832a6...  pmem/pmem.gds
   868f8e90edddd593...  pmem/pmem.lef
   4ba61c15b3a2f33f...  pmem/pmem.v
   43b11c71d5257bc3...  pmem/pmem_SS.lib
   923891d535f5787e...  pmem/pmem_SS.spef
   1a084f1de6ed4a68...  pmem/pmem_TT.lib
   923891d535f5787e...  pmem/pmem_TT.spef
   430431b4a546d7b5...  pmem/pmem_FF.lib
   923891d535f5787e...  pmem/pmem_FF.spef
   6913ef4d14ee1ab9...  pmem/pmem.func.sdc
   15025dc8806aa119...  pmem/pmem.shift.sdc
   e6658e7333ba8d4b...  pmem/south_pin_order.csv
   8ec811eec5eaa573...  pmem/south_pin_order.rst
   25a69093efb833b6...  pmem/bank_mapping.rst

The bank's three SPEF names are links to one extraction, as are the top's:
sign-off's extraction of each final layout, which serves every corner. The
bank mapping and the south-edge pin order equal the committed
doc/bank_mapping.rst and doc/south_pin_order.csv (sign-off's ``rebuilt``
check).
