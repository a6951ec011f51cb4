Release 1.1: one clean build of 7863b31
=======================================

The release comes from one ``make signoff`` in a clean checkout of commit
7863b31 with an empty build folder and the locked limits beside it,
followed by ``signoff run signoff/NAME.toml --release`` at both levels in
the same checkout. The layouts are bank run 8 and top run 13
(runs/pmem_12.rst). The design is not signed off: the top's mutant score is
open, and so is the comparison of the timing models with the layouts.

A clean build of the commit before it, 7c69beb, was the release candidate:
its own ``clock_slew`` check failed at the partition's SRAM clock buffers
(93.6 ps against 90 ps at SS), which commit 7863b31 mends in the timing ECO.
runs/pmem_12.rst (Part 4) gives its figures, and runs/runs.csv its rows.

``make signoff``
----------------

It took 57 minutes on 8 threads, beside other sign-off runs on the same
machine: both levels from synthesis to GDS, the hand-off, both sign-off
runs with ``--record``, the own checks, the scan and four-state
simulations and the model comparison. Each stage of each level ran once.
It ended with status 2, since the model comparison failed; every other
target passed. The lines below are quoted as the run printed them, with the
path and pending reason of the mutant line cut where ``[...]`` stands.

.. code-block:: text

   SIGNOFF PASS pmem_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1842 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see [...]
   SIGNOFF OPEN pmem (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record
   PASS flat_timing: setup 46.5 ps worst at func SS (u_bank0/auto_word_q[32]$_SDFF_PP0_/QN to u_bank0/rd_data[61]$_DFF_P_/D), 0 endpoints failing; hold 5.0 ps worst at func FF (apb_pwdata[5] to u_apb.request_data[5]$_SDFF_PP0_/D), 0 endpoints failing; 32 of 32 placement budgets met, least margin +3.5 ps (u_bank5 input early at scan_in, func FF); run build/signoff/pmem with build/signoff/pmem_bank
   PASS slvt_share: SLVT share pmem_bank 7.5% (992 of 13251), pmem 11.4% (3563 of 31143) against at most 35% at each level; run build/signoff/pmem with build/signoff/pmem_bank
   PASS channel_width: widest channel 8.208 um between u_bank5 and u_bank6 against at most 10 um; run build/signoff/pmem
   PASS start_utilization: pmem_bank starts at 53.06% utilization against 53% +- 1 points; run build/signoff/pmem_bank
   PASS clock_slew: clock-path slew 77.9 ps at clkbuf_leaf_1__07191_/A (pmem func SS, clk) against 90 ps; run build/signoff/pmem with build/signoff/pmem_bank
   PASS ir_drop_sum: static IR drop of pmem and pmem_bank added: VDD 2.12% (1.76 + 0.36), VSS 2.16% (1.84 + 0.32) against 2.5% per rail; run build/signoff/pmem with build/signoff/pmem_bank
   PASS clock_balance: largest difference of column means, partition registers less top registers, +6.7 ps at func SS (column 3), +8.1 ps at func FF (column 3) against at most 10 ps; run build/signoff/pmem with build/signoff/pmem_bank
   SCAN PASS pmem_bank: chain lengths 3249 (build/signoff/pmem_bank/layout/final.v)
   SCAN PASS pmem: chain lengths 5855, 83, 3249, 3249, 3249, 3249, 3249, 3249, 3249, 3249 (build/signoff/pmem/layout/final.v)
   FOUR-STATE PASS rtl, netlist
   model_compare: arcs optimistic by more than 1.0 ps: 99, first: u_bank0/scan_out: output_early 1.45 ps optimistic
   model_compare: arcs optimistic by more than 1.0 ps: 59, first: u_bank0/scan_out: output_early 1.13 ps optimistic
   model_compare: arcs optimistic by more than 1.0 ps: 4, first: u_bank4/rd_data[53]: output_early 1.01 ps optimistic
   model_compare: checks optimistic by more than 1.0 ps: 2, first: scan_out[8]: output_early 1.26 ps optimistic
   model_compare: checks optimistic by more than 1.0 ps: 1, first: scan_in[6]: hold 1.02 ps optimistic
   model_compare: checks optimistic by more than 1.0 ps: 1, first: scan_in[6]: hold 1.11 ps optimistic
   sign-off of pmem_bank: PASS
   sign-off of pmem: OPEN

The six comparison lines are the partition's sessions at SS, TT and FF and
then the top's. doc/integration.rst (Models against the flat layout) gives
their table and worst arcs. ``make model-compare-selftest`` was run on the
same layouts built in another folder (try E of runs/pmem_12.rst, whose
final DEF files and views are byte for byte those of this build, and whose
extractions differ only in their date line), and each of its five cases
failed as expected.

The figures went to runs/signoff.csv, which is committed as that run left it.

==============================  ================  ================
figure                          bank              top
==============================  ================  ================
setup at SS / hold at FF        +46.6 / +10.3 ps  +57.6 / +5.0 ps
drop, VDD / VSS                 0.36% / 0.32%     1.76% / 1.84%
power (workload, TT)            28.8 mW           251.1 mW
cells (routed)                  13,251            31,143
hold buffers                    779               2,432
mutants, all / control          30 of 30 / 20     25 of 30 / 19
==============================  ================  ================

Release runs
------------

.. code-block:: text

   # bank, signoff run signoff/pmem_bank.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 479 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pmem_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   # top, signoff run signoff/pmem.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 1756 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see [...]
   PASS  drc          3 of 3 items passed, 2077 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL pmem (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults

A release run allows nothing open, so the top's pending mutant row turns
into a failure there. Every other check of the top passes in it, its
record check against the clean run's figures among them. The bank's
release run passes, its record check among its 29.

Hand-off manifest
-----------------

``make handoff`` wrote build/handoff/ and its manifest (checksums cut to
16 digits here). The run numbers were given after the run, so the manifest
names the runs as not yet in runs/runs.csv.

.. code-block:: text

   # PMEM hand-off from commit 7863b31b363095a583c6dd77f73acaa35efeb49b
   # pmem_bank: bank run not yet in runs/runs.csv (13251 cells, 2228.2 um2), final database finished 2026-12-26 16:14 UTC, sha256 ad75a021ff52166cb04253ecdaaf8d20466c1300dd2f0d44a1353febc665537c
   # pmem: top run not yet in runs/runs.csv (31143 cells, 4725.0 um2), final database finished 2026-12-26 16:21 UTC, sha256 3871700a80ad7ba6cef37646a8fdc1ac035bda5458383e77aea783a6a3435598
   696b7f0c8abfd835...  pmem_bank/pmem_bank.gds
   ac7220bf1e79cfd2...  pmem_bank/pmem_bank.lef
   5c5ac42b5860fdaf...  pmem_bank/pmem_bank.v
   38feadc7042b199b...  pmem_bank/pmem_bank_SS.lib
   d36f221a18338913...  pmem_bank/pmem_bank_SS.spef
   0c322d1b67472330...  pmem_bank/pmem_bank_TT.lib
   d36f221a18338913...  pmem_bank/pmem_bank_TT.spef
   13fd7cdec5684ce5...  pmem_bank/pmem_bank_FF.lib
   d36f221a18338913...  pmem_bank/pmem_bank_FF.spef
   aa37874dfb4e6b3e...  pmem_bank/pmem_bank.func.sdc
   8cd5b86ea47132ab...  pmem_bank/pmem_bank.shift.sdc
   654c72bd014e3822...  pmem/pmem.gds
   868f8e90edddd593...  pmem/pmem.lef
   569579824f8c8c2f...  pmem/pmem.v
   2854663d6e2c4688...  pmem/pmem_SS.lib
   7e9fb4d4787cfae6...  pmem/pmem_SS.spef
   4ec6b02eac3d0d4f...  pmem/pmem_TT.lib
   7e9fb4d4787cfae6...  pmem/pmem_TT.spef
   c99b0f7fd517e32b...  pmem/pmem_FF.lib
   7e9fb4d4787cfae6...  pmem/pmem_FF.spef
   affd8c0d081cc6ff...  pmem/pmem.func.sdc
   eb025b822667dae5...  pmem/pmem.shift.sdc
   e6658e7333ba8d4b...  pmem/south_pin_order.csv
   8ec811eec5eaa573...  pmem/south_pin_order.rst
   25a69093efb833b6...  pmem/bank_mapping.rst

The bank's three SPEF names are links to one extraction, as are the top's:
sign-off's extraction of each final layout, which serves every corner. The
bank mapping and the south-edge pin order equal the committed
doc/bank_mapping.rst and doc/south_pin_order.csv (sign-off's ``rebuilt``
check).
