Release 2.0: the new base in one clean build of af41303
========================================================

Release 2.0 is a new base layout of both levels: ``ERROR_CMD`` (ECO 1 of
release 1.3) is part of the RTL, and both levels carry spare cell clusters
for later metal-only fixes (runs/pmem_2_0.rst). It comes from one ``make
signoff`` in a clean checkout of commit af41303 with an empty build folder
and the locked limits beside it, followed by ``make release`` in the same
checkout. The partition is bank run 15 and the top is top run 26, with the
same database checksums as in the development build. The design is not
signed off: the top's mutant score is open, and so is the comparison of the
partition's timing model with the layouts.

``make signoff``
----------------

It took 71 minutes on 8 threads and exited 0: both levels from synthesis to
GDS, the hand-off, the sign-off runs of the partition and of the top with
``--record``, the own checks, the scan and four-state simulations and the
model comparison. Each of the fourteen stages ran once. The lines below are
quoted as the run printed them, with the paths, the pending reasons and the
flat check's line cut where ``[...]`` stands.

.. code-block:: text

   # pmem_bank: bank run not yet in runs/runs.csv (13384 cells, 2271.4 um2), final database finished 2026-12-27 11:17 UTC, sha256 0c849443e3df4e845d758c3acfd6237484bde2b65a43317db5f1e8e1400df367
   # pmem: top run not yet in runs/runs.csv (33072 cells, 4931.4 um2), final database finished 2026-12-27 11:24 UTC, sha256 f5b333c05b2b72651033f4f3c5a254145b27426e024433f88264072a3b935c55
   SIGNOFF PASS pmem_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 2166 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see [...]
   PASS  faults       8 of 8 items passed, 194 s
   SIGNOFF OPEN pmem (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, record
   PASS flat_timing: setup 18.3 ps worst at func SS (u_bank6/auto_word_q[41]$_SDFF_PP0_/QN to u_bank6/rd_data[62]$_DFF_P_/D), 0 endpoints failing; hold 4.8 ps worst at func FF (fd_fill_data[239] to fill_beat_data[239]$_SDFF_PP0_/D), 0 endpoints failing; 32 of 32 placement budgets met, least margin +5.3 ps (u_bank6 input early at scan_in, func FF); [...]
   PASS slvt_share: SLVT share pmem_bank 4.1% (551 of 13384), pmem 12.2% (4024 of 33072) against at most 35% at each level; [...]
   PASS channel_width: widest channel 8.208 um between u_bank5 and u_bank6 against at most 10 um; [...]
   PASS start_utilization: pmem_bank starts at 53.10% utilization against 53% +- 1 points; [...]
   PASS clock_slew: clock-path slew 81.9 ps at clkbuf_3_0__f_clock_column_1/A (pmem func SS, clk) against 90 ps; [...]
   PASS ir_drop_sum: static IR drop of pmem and pmem_bank added: VDD 1.92% (1.61 + 0.31), VSS 2.08% (1.80 + 0.28) against 2.5% per rail; [...]
   PASS clock_balance: largest difference of column means, partition registers less top registers, -5.8 ps at func SS (column 3), +4.7 ps at func FF (column 3) against at most 10 ps; [...]
   PASS  spare_cells
   SCAN PASS pmem_bank: chain lengths 3249 (build/signoff/pmem_bank/layout/final.v)
   SCAN PASS pmem: chain lengths 5897, 83, 3249, 3249, 3249, 3249, 3249, 3249, 3249, 3249 (build/signoff/pmem/layout/final.v)
   FOUR-STATE PASS rtl, netlist
   OPEN  model_compare  The partition's timing model is optimistic against the flat layout at a few outputs [...]
   OWN CHECKS OPEN: 11 passed; open: model_compare
   sign-off of pmem_bank: PASS
   sign-off of pmem: OPEN
   make signoff exit 0 after 71 min

The spare check's report for each level, as the run wrote it to
``build/checks/spares/``:

.. code-block:: text

   Spare cells of pmem_bank (build/pmem_bank/final/final.def)
   clusters                63
   complete clusters       63
   spare cells             441
   spare area um2          47.764
   std-cell area um2       2271.433 (spares included, without macros, fill, decap and taps)
   spare share %           2.103 (band 1.75 to 2.25)
   worst reach um          10.88 (hold3785 BUFx2_ASAP7_75t_R at 18.71 98.69, cluster 57 at 25.00 94.09)
   cells beyond 30 um      0
   Spares against the placement stage (build/pmem_bank/place/place.def): 441 there, 0 changed

   Spare cells of pmem (build/pmem/final/final.def)
   clusters                132
   complete clusters       132
   spare cells             924
   spare area um2          100.077
   std-cell area um2       4931.379 (spares included, without macros, fill, decap and taps)
   spare share %           2.029 (band 1.75 to 2.25)
   worst reach um          17.47 (rebuffer11810 BUFx2_ASAP7_75t_L at 206.04 146.47, cluster 65 at 197.48 137.56)
   cells beyond 30 um      0
   Spares against the placement stage (build/pmem/place/place.def): 924 there, 0 changed

Every check of the top's sign-off but mutants passed, among them
equivalence, the eight planted faults of ``ERROR_CMD`` (each caught by the
bench run ``errors,error_cmd``), ``levels``, gate-level simulation, DRC, LVS
and the goals. Their figures went to runs/signoff.csv, which is committed as
the run left it.

Release runs
------------

``make release`` ran the release runs of the partition and then of the top
in the same checkout, one at a time, and took 53 minutes. It exits 2,
because the top's run fails. The verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS pmem_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 2270 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see [...]
   SIGNOFF FAIL pmem (not signed off): 31 passed; failed: mutants; not applicable: frozen, antenna
   make release exit 2 after 53 min

The partition passes its release bars, its ``record`` check among them
against the figures that ``make signoff`` had just recorded. The top
fails on its mutant score alone, which the release bars do not allow to
stay open, as in releases 1.2 and 1.3; its other 31 checks pass, ``record``,
``levels`` and ``faults`` among them.

Release 2.0 beside release 1.3
------------------------------

Both from clean builds: release 1.3 of ea87ef7 (bank run 14, the top after
ECO 1) and release 2.0 of af41303 (bank run 15, top run 26).

=========================================  ====================  ====================
figure                                     release 1.3           release 2.0
=========================================  ====================  ====================
partition setup / hold (sign-off)          +57.7 / +8.5 ps       +18.4 / +6.9 ps
top setup / hold (sign-off)                +75.7 / +4.6 ps       +51.4 / +4.86 ps
flat setup / hold                          +57.5 / +2.2 ps       +18.3 / +4.8 ps
placement budgets, least margin            32 of 32, +8.5 ps     32 of 32, +5.3 ps
output hold budgets, least margin          +20.2 ps              +21.0 ps
clock balance, largest column              7.2 ps                5.8 ps
clock-path slew, worst                     79.3 ps               81.9 ps
port skew (sign-off)                       39.9 ps               45.3 ps
SLVT share, partition / top                4.1% / 12.5%          4.1% / 12.2%
IR drop at the top, VDD / VSS              1.46% / 1.73%         1.61% / 1.80%
IR drop summed, VDD / VSS                  1.77% / 2.01%         1.92% / 2.08%
power at TT, partition / block             23.75 / 210.68 mW     23.71 / 211.14 mW
leakage at TT, partition / top             0.530 / 4.312 mW      0.530 / 4.324 mW
cells routed, partition / top              13,214 / 30,987       13,384 / 33,072
spare clusters, partition / top            none                  63 / 132
spare share, partition / top               none                  2.103% / 2.029%
spare reach, worst, partition / top        none                  10.88 / 17.47 um
model comparison, partition (SS/TT/FF)     1.85 / 1.60 / 1.57    1.47 / 1.31 / 1.03 ps
top mutants, all / control                 25 / 19               25 / 19
=========================================  ====================  ====================

Start utilization is 53.10% in both releases, by its definition (the
netlist after the scan swap against the core). The spares are placed after
it and take 47.764 um2 beside it in the partition, 0.53 points of the core.

The lower setup margins come from the new placements. The partition's
timing ECO repairs setup to 10 ps, and its worst path is now the
automorphism adder into ``rd_data`` of ``u_bank6``. The top's worst is the
automorphism scheduler's residue (``u_auto_sched.residue_q``) at +51.4 ps.
The top's port skew rose with column 0's tree, whose south strip registers
(``bf_rd_data``) are the latest port registers, 45.3 ps after the mean.

Not checked here
----------------

The power breakdown (``make power-breakdown``) first stopped on this
build's partition with "315 instances of no known group", the spare cells.
The script now groups them (commit c0c04f7, after af41303), and run from
main on this build's release folders it closes at 23.714 mW for the
partition and 211.145 mW for the top, with the 441 and 924 spare cells at
0.000 and 0.001 mW of internal and switching power. The tables themselves
are not committed.
