Release 2.3: the top laid out from the mended RTL, one clean build of c159e2d
=============================================================================

Release 2.3 lays the top out again from the RTL, which now masks the APB
request with the ``presetn`` pin, with a buffer beside each bank's scan
output pin (runs/pmem_29.rst), on the partition of releases 2.0 to 2.2. It
comes from one ``make signoff`` in a clean checkout of commit c159e2d with
an empty build folder and the locked limits beside it, followed by ``make
release`` in the same checkout. The partition is bank run 15 and the top is
top run 29, with the same database checksums as in the development build.
The design is not signed off: the top's mutant score is open, and so is the
comparison of the partition's timing model with the layouts.

``make signoff``
----------------

It took 110 minutes on 8 threads, while the release runs of the same
layouts went on beside it in the development build, and exited 0: both
levels from synthesis to GDS, the hand-off, the sign-off runs of the
partition and of the top with ``--record``, the own checks, the scan and
four-state simulations and the model comparison. Each stage ran once. The
lines below are quoted as the run printed them, with paths and the pending
reasons cut where ``[...]`` stands.

.. code-block:: text

   # pmem_bank: bank run 15, final database finished 2026-12-28 09:40 UTC, sha256 0c849443e3df4e845d758c3acfd6237484bde2b65a43317db5f1e8e1400df367
   # pmem: top run not yet in runs/runs.csv (32474 cells, 4836.9 um2), final database finished 2026-12-28 09:51 UTC, sha256 5f3010710e791b48402e847f0e54cbe10d2fec1614d05f6a60311239268b83f3
   SIGNOFF PASS pmem_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 2781 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see [...]
   PASS  faults       20 of 20 items passed, 695 s
   figures: bench_ntt_cycles=3072 bench_read_latency=8 bench_read_latency_spread=0 synth_cells=19061 die_area_um2=1.1261e+05 core_area_um2=1.1149e+05 cell_area_um2=4836.9 wire_length_um=6.8062e+05 power_mw=210.49 period_ns=1 setup_slack_ns=0.061551 hold_slack_ns=0.005752 timed_endpoints=29528 exceptions=16 excepted_endpoints=588 max_delays_ns=1
   SIGNOFF OPEN pmem (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, record
   PASS flat_timing: setup 18.3 ps worst at func SS (u_bank4/auto_word_q[41]$_SDFF_PP0_/QN to u_bank4/rd_data[62]$_DFF_P_/D), 0 endpoints failing; hold 4.8 ps worst at func FF (fd_fill_data[21] to fill_beat_data[21]$_SDFF_PP0_/D), 0 endpoints failing; 32 of 32 placement budgets met, least margin +7.0 ps (u_bank5 input early at scan_in, func FF); [...]
   PASS slvt_share: SLVT share pmem_bank 4.1% (551 of 13384), pmem 15.2% (4935 of 32474) against at most 35% at each level; [...]
   PASS channel_width: widest channel 8.208 um between u_bank5 and u_bank6 against at most 10 um; [...]
   PASS start_utilization: pmem_bank starts at 53.10% utilization against 53% +- 1 points; [...]
   PASS clock_slew: clock-path slew 74.6 ps at u_bank0/u_ram_p1a.u_gate.u_icg/GCLK (pmem func SS, clk) against 90 ps; [...]
   PASS ir_drop_sum: static IR drop of pmem and pmem_bank added: VDD 1.76% (1.45 + 0.31), VSS 1.87% (1.59 + 0.28) against 2.5% per rail; [...]
   PASS clock_balance: largest difference of column means, partition registers less top registers, -6.5 ps at func SS (column 0), +5.7 ps at func FF (column 0) against at most 10 ps; [...]
   SCAN PASS pmem_bank: chain lengths 3249 (build/signoff/pmem_bank/layout/final.v)
   SCAN PASS pmem: chain lengths 5899, 83, 3249, 3249, 3249, 3249, 3249, 3249, 3249, 3249 (build/signoff/pmem/layout/final.v)
   FOUR-STATE PASS rtl, netlist
   model_compare: arcs optimistic by more than 1.0 ps: 5, first: u_bank2/rd_lo_dest[0]: output_early 1.03 ps optimistic
   model_compare: arcs optimistic by more than 1.0 ps: 1, first: u_bank2/rd_lo_dest[0]: output_early 1.18 ps optimistic
   OPEN  model_compare  The partition's timing model is optimistic against the flat layout at a few outputs. [...]
   OWN CHECKS OPEN: 11 passed; open: model_compare
   sign-off of pmem_bank: PASS
   sign-off of pmem: OPEN
   exit 0

The two ``model_compare`` lines are the partition's sessions at SS and TT;
the worst of the five arcs at SS is ``u_bank6/rd_data[20]`` at 1.17 ps. The
sessions at the top's ports printed no such line at any corner: the top's
own view is within 0.39 ps of the flat layout everywhere (``scan_in[0]``
hold at SS), and ``scan_out[8]``'s early output within 0.02 ps, on the pessimistic side. The pending reason that
the run printed for ``model_compare`` was still release 2.2's text, and the
manifest marks the top's run as not yet recorded, since
``signoff/pending`` and runs/runs.csv were brought up to date after
c159e2d.

The spare check's report of the top:

.. code-block:: text

   Spare cells of pmem (build/pmem/final/final.def)
   clusters                132
   complete clusters       132
   spare cells             924
   used spares             0
   spare area um2          100.077 in complete clusters, 100.077 in all
   std-cell area um2       4836.930 (spares included, without macros, fill, decap and taps)
   spare share %           2.069 (complete clusters, band 1.75 to 2.25)
   logic cells             31550
   worst reach um          17.44 (rebuffer1917 BUFx5_ASAP7_75t_SL at 171.72 146.47, cluster 63 at 163.19 137.56)
   cells beyond 30 um      0
   Spares against the placement stage (build/pmem/place/place.def): 924 there, 0 changed

Every check of the top's sign-off but mutants passed, among them
equivalence, the match with the RTL, crossings, the 20 planted faults
(``request_presetn_mask`` and ``apb_request_unarmed`` among them), the
goals, ``levels``, gate-level simulation, DRC and LVS. The five surviving
mutants are the five of releases 1.2 to 2.2, and the control draw is that
of release 2.2, with one survivor. The figures went to runs/signoff.csv,
which is committed as the run left it.

Release runs
------------

``make release`` ran the release runs of the partition and then of the top
in the same checkout, one at a time, alone on the machine, and took 70
minutes. It exits 2, because the top's run fails. The verdicts, as printed:

.. code-block:: text

   SIGNOFF PASS pmem_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 2585 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see [...]
   PASS  faults       20 of 20 items passed, 594 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL pmem (not signed off): 31 passed; failed: mutants; not applicable: frozen, antenna
   make release exit 2 after 70 min

The partition passes its release bars, its ``record`` check among them.
The top fails on its mutant score alone, which the release bars do not
allow to stay open, as in every release since 1.2; its other 31 checks
pass, ``record``, ``levels`` and ``faults`` among them. An earlier release
run of the same layouts in the development build, made while
runs/signoff.csv still held release 2.2's figures, also failed ``record``
on the top (cell area, excepted endpoints and setup slack moved beyond
their tolerance); its figures are not used here.

Release 2.3 beside release 2.2
------------------------------

Both from clean builds: release 2.2 of ade1402 (bank run 15, top run 27)
and release 2.3 of c159e2d (bank run 15, top run 29).

=========================================  ====================  ====================
figure                                     release 2.2           release 2.3
=========================================  ====================  ====================
partition setup / hold (sign-off)          +18.4 / +6.9 ps       +18.4 / +6.9 ps
top setup / hold (sign-off)                +28.9 / +5.60 ps      +61.6 / +5.75 ps
flat setup / hold                          +18.3 / +5.0 ps       +18.3 / +4.8 ps
placement budgets, least margin            32 of 32, +7.6 ps     32 of 32, +7.0 ps
clock balance, largest column              -6.9 / +6.1 ps        -6.5 / +5.7 ps
clock-path slew, worst                     78.2 ps               74.6 ps
port skew (sign-off)                       38.4 ps               34.1 ps
IR drop, top VDD / VSS                     1.46 / 1.67%          1.45 / 1.59%
IR drop, sum VDD / VSS                     1.76 / 1.95%          1.76 / 1.87%
power on the workload (TT)                 211.24 mW             210.49 mW
top cells (routed) / synthesis             33,400 / 18,743       32,474 / 19,061
SLVT share, top                            14.9%                 15.2%
spare share, worst reach (top)             2.011%, 17.47 um      2.069%, 17.44 um
planted faults caught                      19 of 19              20 of 20
mutants, all / control                     25 of 30 / 19 of 20   25 of 30 / 19 of 20
model comparison, partition SS/TT/FF       1.25 / 1.16 / <1 ps   1.17 / 1.18 / <1 ps
model comparison, top ports                1.62 ps, scan_out[8]  within 0.39 ps
scan chain 0                               5,899 flops           5,899 flops
=========================================  ====================  ====================

The synthesis counts are sign-off's, without the eight partition instances.

Not checked
-----------

- The reset terms of the top's registers in test: a reset pin reaches them
  through two synchronizer flops, so only patterns with three capture
  cycles or more test them, and the project has no pattern generation.
- The top's new worst setup path (``fd_fill_valid`` into
  ``u_fill.ready_q``, +61.6 ps) was not traced.
- Metastability of the synchronizers is not simulated: the bench drives
  each reset a quarter period from a clock edge, and the ``presetn`` mask's
  path into the request synchronizer is bounded, not simulated with delays.
