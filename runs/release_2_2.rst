Release 2.2: the top laid out from the mended RTL, one clean build of ade1402
=============================================================================

Release 2.2 lays the top out again from the RTL, which holds
``ERROR.access_error`` and the three mends of runs/pmem_27.rst, on the
partition of releases 2.0 and 2.1. It comes from one ``make signoff`` in a
clean checkout of commit ade1402 with an empty build folder and the locked
limits beside it, followed by ``make release`` in the same checkout. The
partition is bank run 15 and the top is top run 27, with the same database
checksums as in the development build. The design is not signed off: the
top's mutant score is open, and so is the comparison of the timing models
with the layouts.

``make signoff``
----------------

It took 101 minutes on 8 threads, while a second sign-off run of the same
layouts went on beside it in the development build, and exited 0: both
levels from synthesis to GDS, the hand-off, the sign-off runs of the
partition and of the top with ``--record``, the own checks, the scan and
four-state simulations and the model comparison. Each stage ran once. The
lines below are quoted as the run printed them, with paths and the pending
reasons cut where ``[...]`` stands.

.. code-block:: text

   # pmem_bank: bank run 15, final database finished 2026-12-28 02:36 UTC, sha256 0c849443e3df4e845d758c3acfd6237484bde2b65a43317db5f1e8e1400df367
   # pmem: top run not yet in runs/runs.csv (33400 cells, 4975.8 um2), final database finished 2026-12-28 02:44 UTC, sha256 dbb311ba25ee9267dcba0d76848b789402f22f340a4f32c6bab9e7a9edb35fdc
   SIGNOFF PASS pmem_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 3091 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see [...]
   PASS  faults       19 of 19 items passed, 628 s
   figures: bench_ntt_cycles=3072 bench_read_latency=8 bench_read_latency_spread=0 synth_cells=18743 die_area_um2=1.1261e+05 core_area_um2=1.1149e+05 cell_area_um2=4975.8 wire_length_um=6.8625e+05 power_mw=211.24 period_ns=1 setup_slack_ns=0.028882 hold_slack_ns=0.005599 timed_endpoints=29528 exceptions=16 excepted_endpoints=584 max_delays_ns=1
   SIGNOFF OPEN pmem (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, record
   PASS flat_timing: setup 18.3 ps worst at func SS (u_bank0/auto_word_q[41]$_SDFF_PP0_/QN to u_bank0/rd_data[62]$_DFF_P_/D), 0 endpoints failing; hold 5.0 ps worst at func FF (bf_wb_data[202] to writeback_data[202]$_SDFF_PP0_/D), 0 endpoints failing; 32 of 32 placement budgets met, least margin +7.6 ps (u_bank7 input early at wr_lo_data[0], func FF); [...]
   PASS slvt_share: SLVT share pmem_bank 4.1% (551 of 13384), pmem 14.9% (4962 of 33400) against at most 35% at each level; [...]
   PASS channel_width: widest channel 8.208 um between u_bank5 and u_bank6 against at most 10 um; [...]
   PASS start_utilization: pmem_bank starts at 53.10% utilization against 53% +- 1 points; [...]
   PASS clock_slew: clock-path slew 78.2 ps at clkbuf_2_0_0_clock_column_3/A (pmem func SS, clk) against 90 ps; [...]
   PASS ir_drop_sum: static IR drop of pmem and pmem_bank added: VDD 1.76% (1.46 + 0.31), VSS 1.95% (1.67 + 0.28) against 2.5% per rail; [...]
   PASS clock_balance: largest difference of column means, partition registers less top registers, -6.9 ps at func SS (column 0), +6.1 ps at func FF (column 0) against at most 10 ps; [...]
   SCAN PASS pmem_bank: chain lengths 3249 (build/signoff/pmem_bank/layout/final.v)
   SCAN PASS pmem: chain lengths 5899, 83, 3249, 3249, 3249, 3249, 3249, 3249, 3249, 3249 (build/signoff/pmem/layout/final.v)
   FOUR-STATE PASS rtl, netlist
   model_compare: arcs optimistic by more than 1.0 ps: 5, first: u_bank4/rd_data[63]: output_early 1.25 ps optimistic
   model_compare: arcs optimistic by more than 1.0 ps: 3, first: u_bank4/rd_data[63]: output_early 1.16 ps optimistic
   model_compare: checks optimistic by more than 1.0 ps: 1, first: scan_out[8]: output_early 1.62 ps optimistic
   OPEN  model_compare  The partition's timing model is optimistic against the flat layout at a few outputs. [...]
   OWN CHECKS OPEN: 11 passed; open: model_compare
   sign-off of pmem_bank: PASS
   sign-off of pmem: OPEN
   make signoff exit 0 after 101 min

The pending reason that the run printed for ``model_compare`` was still
release 2.1's text, since ``signoff/pending`` was brought up to date after
ade1402; the row now gives the figures above. The manifest marks the top's
run as not yet recorded for the same reason.

The spare check's report of the top:

.. code-block:: text

   Spare cells of pmem (build/pmem/final/final.def)
   clusters                132
   complete clusters       132
   spare cells             924
   used spares             0
   spare area um2          100.077 in complete clusters, 100.077 in all
   std-cell area um2       4975.790 (spares included, without macros, fill, decap and taps)
   spare share %           2.011 (complete clusters, band 1.75 to 2.25)
   logic cells             32476
   worst reach um          17.47 (hold21281 BUFx2_ASAP7_75t_R at 394.55 146.47, cluster 76 at 385.99 137.56)
   cells beyond 30 um      0
   Spares against the placement stage (build/pmem/place/place.def): 924 there, 0 changed

Every check of the top's sign-off but mutants passed, among them
equivalence, the match with the RTL, crossings, the 19 planted faults, the
goals, ``levels``, gate-level simulation, DRC and LVS. The five surviving
mutants are the five of releases 1.2 to 2.1; the control draw took the new
request condition (``u_regs.access``) and the fill's ready term
(``u_fill.ready_q``), both caught. The figures went to runs/signoff.csv,
which is committed as the run left it.

Release runs
------------

``make release`` ran the release runs of the partition and then of the top
in the same checkout, one at a time, and took 86 minutes. It exits 2,
because the top's run fails. The verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS pmem_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 3137 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see [...]
   PASS  faults       19 of 19 items passed, 656 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL pmem (not signed off): 31 passed; failed: mutants; not applicable: frozen, antenna
   make release exit 2 after 86 min

The partition passes its release bars, its ``record`` check among them.
The top fails on its mutant score alone, which the release bars do not
allow to stay open, as in every release since 1.2; its other 31 checks
pass, ``record``, ``levels`` and ``faults`` among them.

Release 2.2 beside release 2.1
------------------------------

Both from clean builds: release 2.1 of 3e1ef3c (bank run 15, ECO 2 on top
run 26) and release 2.2 of ade1402 (bank run 15, top run 27).

=========================================  ====================  ====================
figure                                     release 2.1           release 2.2
=========================================  ====================  ====================
partition setup / hold (sign-off)          +18.4 / +6.9 ps       +18.4 / +6.9 ps
top setup / hold (sign-off)                +51.4 / +4.83 ps      +28.9 / +5.60 ps
flat setup / hold                          +18.3 / +4.7 ps       +18.3 / +5.0 ps
placement budgets, least margin            32 of 32, +5.3 ps     32 of 32, +7.6 ps
clock balance, largest column              -5.8 / +4.7 ps        -6.9 / +6.1 ps
clock-path slew, worst                     81.9 ps               78.2 ps
port skew (sign-off)                       45.3 ps               38.4 ps
IR drop, top VDD / VSS                     1.61 / 1.80%          1.46 / 1.67%
IR drop, sum VDD / VSS                     1.92 / 2.08%          1.76 / 1.95%
power on the workload (TT)                 211.15 mW             211.24 mW
top cells (routed) / synthesis             33,072 / 18,836       33,400 / 18,743
SLVT share, top                            12.2%                 14.9%
spare share, worst reach (top)             1.999%, 25.52 um      2.011%, 17.47 um
planted faults caught                      8 of 8 (ECO 2)        19 of 19
mutants, all / control                     25 of 30 / 19 of 20   25 of 30 / 19 of 20
model comparison, partition SS/TT/FF       1.47 / 1.31 / 1.03    1.25 / 1.16 / <1 ps
model comparison, top ports                within 1 ps           1.62 ps (scan_out[8])
scan chain 0                               5,897 flops           5,899 flops
=========================================  ====================  ====================

Not checked
-----------

- The reset terms of the top's registers in test: a reset pin now reaches
  them through two synchronizer flops, so only patterns with three capture
  cycles or more test them, and the project has no pattern generation.
- The top's new worst setup path (``fd_drain_ready`` into
  ``u_drain.stored[3]``, +28.9 ps) and the top port ``scan_out[8]`` in the
  model comparison were not traced.
- Metastability of the synchronizers is not simulated: the bench drives
  each reset a quarter period from a clock edge.
