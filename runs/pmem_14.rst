Top runs 14 to 18, bank runs 9 to 12: power recovery on the workload
=====================================================================

Release 1.1 (top run 13, bank run 8) draws 28.77 mW per partition and
251.10 mW for the whole block on the workload at TT. PMEM is placed in each
of the accelerator's 16 NTT clusters, so its power counts sixteen times.
The breakdown in runs/power_1_1.rst found where it goes:

.. code-block:: text

   partition  macros, configured figure     12.000 mW  41.7%
              macros, Liberty              10.989 mW  38.2%   (10.760 mW of it the four SRAM clock pins)
              register clock pins           1.536 mW   5.3%   (estimate)
   top        partitions at their figure  230.125 mW  91.6%
              repair and port buffers       9.301 mW   3.7%   (the band's buses, write crossbar 9.495 mW)
              register clock pins           3.557 mW   1.4%   (estimate)

The SRAM's clock pin draws 1.345 pJ on each edge whether ``ce`` is high or
not, and the workload holds ``ce`` high in 73, 68, 45 and 40% of the cycles
(P0A, P0B, P1A, P1B). The configured 3.0 mW per macro is a fixed figure
that no design change can recover.

Every build below is a whole build on 8 threads from synthesis, unless it
says otherwise. Power is sign-off's figure on the locked workload runs at
TT, with the ``[power]`` settings of release 1.1.

Fix 1: SRAM clock gates (bank run 9, top run 14)
------------------------------------------------

Each SRAM now sits behind a clock gate in its wrapper (``pmem_sram``),
enabled by the registered ``ce``, and the address and write data registers
of each macro port load only for an access and a write. Before the clock
tree the flow takes each SRAM gate off the clock net in place of the SRAM
pin, and afterwards hangs it on the register tree beside the SRAM's clock
pin, where the SRAM's own buffer stood (``flow/common/cts.tcl`` and
``post_cts.tcl``). The top was built again from synthesis against the new
partition, with no change of its own.

.. code-block:: text

   bank run 9   PASS  power  3 of 3 items passed   power_mw=23.683   (bank run 8: 28.766)
   top run 14   PASS  power  4 of 4 items passed   power_mw=210.64   (top run 13: 251.10)
                note: each pmem_bank counts with the 23.68 mW of its own run

The partition passed every check of sign-off but ``record``, whose figures
were those of release 1.1 (power, setup and wire length moved). Its setup
slack fell from +46.6 to +25.7 ps at SS on the negation adder
(``auto_word_q[1]`` to ``rd_data[31]``), a path that the change does not
touch, and it has 997 hold buffers against 779, since the SRAM gate delays
the SRAM clock a little more than the buffer it replaces. The top's sign-off
was OPEN on mutants as in 1.1 (25 of 30), with setup +65.4 ps and hold
+4.7 ps, but the own clock balance check failed:

.. code-block:: text

   FAIL clock_balance: largest difference of column means, partition registers less top registers,
        -11.9 ps at func SS (column 3), -7.7 ps at func FF (column 3) against at most 10 ps

Fix 2: column clock balance (top runs 15 and 16)
------------------------------------------------

The partition's registers lie 122 to 124 ps behind their clock pin at SS
(late) and 73 to 75 ps at FF (early) in bank run 9, and did so in release
1.1 as well (121.8 and 72.3 ps), against the 134 and 71 ps that the top's
clock balance assumed. The balance also stops once the two corners'
differences sum to less than half a stage, and a last stage in front of
the bank pins (about 42 ps) was never trimmed, so a column could be left up
to about 20 ps off in the sum.

The assumed latency now is the measured one (123.0 and 73.7 ps). The last
stage is sized for the smaller of the two corners' differences, among
strong buffers where it drives the bank pins, and a column still more than
4 ps off tries a fine stage in front of its root, after one more bank stage
where its banks are early, and takes it out again where it does not help.

=====  ==========================================  =================================================
run    balance                                     columns 0 to 3 at the clock tree, SS / FF (ps)
=====  ==========================================  =================================================
14     release 1.1                                 -5.2/-2.4, +13.2/+3.1, +16.5/+4.4, -8.3/-8.7
15a    measured latency, a root stage added        -4.6/+3.0, -3.3/+5.7, -12.9/-0.2, (column 3 not
       wherever the banks are late                 reached: the build went on to routing)
15b    trims and fine stages, fine stages taken    stopped: taking a stage out hit the clock nets'
       out through the database                    do-not-touch (ODB-0370, ODB-0373, ODB-0372)
16     as committed in cbb37bf, clean build        -4.6/+3.0, -3.3/+5.7, +2.4/+8.3, -1.9/+3.4
=====  ==========================================  =================================================

Try 15a kept every fine stage it added, and column 2 came out at -12.9 ps
at SS because the smallest root stage moved it further than it was off. In
run 16 every fine stage was tried and taken out again. Sign-off's clock
report of run 16 gave column differences of at most +7.9 ps at SS and
+4.8 ps at FF (``PASS clock_balance``).

Tried and dropped: input data held at zero (top runs 15 and 16)
---------------------------------------------------------------

The bench drives random words on ``bf_wb_data`` and ``fd_fill_data`` while
the valids are low, about a third of the workload's cycles, as a butterfly
array may. The input registers load in every cycle, and their data run
through the write crossbar and along the band's buses to the partitions'
fill inputs. Commit a5eb59b held the data at zero behind each register by
the registered valid (an enable on the registers themselves would have
come from the pins, whose budget leaves 350 ps inside PMEM).

=============================  ==================  =====================================
top                            top cells, mW       note
=============================  ==================  =====================================
run 14, without                21.173
run 15a, with                  20.816              power and slack checks only
run 16, with (clean build)     21.07               210.534 less 8 x 23.683
=============================  ==================  =====================================

The gain (0.10 to 0.36 mW) lies within what layouts of the same RTL differ
by, since the data toggle as often while they are valid and the AND gates
and the valid's buffers take some of it back. The change was taken out
again in commit f6596f6, after the clean build of 106fb7c (run 17, below)
missed port skew.

Fix 3: a buffer behind an overloaded clock gate (top runs 16 and 17)
--------------------------------------------------------------------

The clean build of cbb37bf (bank run 10, top run 16) signed off as release
1.1 did, bank PASS and top OPEN on mutants alone, with 210.53 mW, but
failed the own clock-path slew check:

.. code-block:: text

   FAIL clock_slew: clock-path slew 109.1 ps at clkbuf_leaf_0__07193_/A (pmem func SS, clk) against 90 ps

The read crossbar's lane gate in column 1 (``ICGx4``, the strongest gate
of its kind apart from the DC cells) drove eight ``BUFx12f`` leaf buffers
spread over the column. The timing ECO now puts a ``BUFx16f`` on the
output of a gate whose worst load is above 95% of the limit. Repeated from
the routed stage of run 16:

.. code-block:: text

   [INFO FLW-0955] u_rd_xbar.u_lane_gate.u_icg: 109.1 ps at its loads, buffered by u_rd_xbar_u_lane_gate_u_icg_clock_buffer21114, now 58.0 ps
   PASS clock_slew: clock-path slew 82.7 ps at clkbuf_leaf_5_clock_column_0/A (pmem func SS, clk) against 90 ps

The clean build of 106fb7c (bank run 11, top run 17) passed the own checks
but the model comparison, and its top sign-off failed one item:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.050197 ns (at most 0.05), u_regs.response_data[4]$_SDFF_PP0_/CLK at 0.3777, mean 0.3275; 1 of 1576 port registers over

``u_regs.response_data[4]`` is the last flop of scan chain 0, whose pins are
on the west edge, and drives ``scan_out[0]``. Column 0's registers are the
latest of the top, because its own tree is the deepest and its banks are
delayed to match it. The same register stood at 49.96 ps in run 16, and
run 14, with the top's RTL of release 1.1, had 43.4 ps
(``bf_rd_data[18]``). Since the input isolation had moved the top's layout
for no gain that could be told from layout noise, it was taken out, and the
release was built again from commit f6596f6.

Not tried
---------

- Power recovery in the timing ECO (Vt and size by slack), and the hold
  buffers that the final report still counts as unneeded.
- Clock gates on the partition's other input registers (``fill_data_q``,
  ``wr_lo_data_q``, ``forward1_q``). Their enables would come from the
  partition's pins, which the budgets give 0.6 ns of the cycle.
- Smaller SRAM gates. Every gate is sized to ``ICGx4`` before the clock
  tree, also the four that drive one SRAM pin each.

Clean build of f6596f6 (bank run 12, top run 18)
------------------------------------------------

One ``make signoff`` in a clean checkout of commit f6596f6 with an empty
build folder and the locked limits beside it, on 8 threads. The partition's
final database is byte for byte that of bank run 9 (sha256 577db737...),
so bank runs 9 to 12 are one layout. It ended with status 2, since two own
checks failed: the clock balance and the model comparison. The lines are
quoted as the run printed them.

.. code-block:: text

   SIGNOFF PASS pmem_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pmem (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record
   PASS flat_timing: setup 24.6 ps worst at func SS (u_core_reset.rst_sync_n$_DFF_PN0_/QN to bf_rd_valid), 0 endpoints failing; hold 4.0 ps worst at func FF (fd_fill_data[216] to fill_beat_data[216]$_SDFF_PP0_/D), 0 endpoints failing; 32 of 32 placement budgets met, least margin +9.8 ps (u_bank6 input early at scan_in, func FF); run build/signoff/pmem with build/signoff/pmem_bank
   PASS slvt_share: SLVT share pmem_bank 10.2% (1310 of 12865), pmem 13.5% (4231 of 31320) against at most 35% at each level; run build/signoff/pmem with build/signoff/pmem_bank
   PASS channel_width: widest channel 8.208 um between u_bank5 and u_bank6 against at most 10 um; run build/signoff/pmem
   PASS start_utilization: pmem_bank starts at 53.10% utilization against 53% +- 1 points; run build/signoff/pmem_bank
   PASS clock_slew: clock-path slew 74.3 ps at u_bank0/u_ram_p0b.u_gate.u_icg/GCLK (pmem func SS, clk) against 90 ps; run build/signoff/pmem with build/signoff/pmem_bank
   PASS ir_drop_sum: static IR drop of pmem and pmem_bank added: VDD 1.76% (1.45 + 0.31), VSS 1.91% (1.64 + 0.28) against 2.5% per rail; run build/signoff/pmem with build/signoff/pmem_bank
   FAIL clock_balance: largest difference of column means, partition registers less top registers, +11.1 ps at func SS (column 1), +7.5 ps at func FF (column 0) against at most 10 ps; run build/signoff/pmem with build/signoff/pmem_bank
   SCAN PASS pmem_bank: chain lengths 3249 (build/signoff/pmem_bank/layout/final.v)
   SCAN PASS pmem: chain lengths 5855, 83, 3249, 3249, 3249, 3249, 3249, 3249, 3249, 3249 (build/signoff/pmem/layout/final.v)
   FOUR-STATE PASS rtl, netlist
   model_compare: arcs optimistic by more than 1.0 ps: 117, first: u_bank0/rd_data[63]: output_early 1.12 ps optimistic
   model_compare: arcs optimistic by more than 1.0 ps: 28, first: u_bank0/rd_data[60]: output_early 1.17 ps optimistic
   model_compare: arcs optimistic by more than 1.0 ps: 5, first: u_bank0/rd_data[52]: output_early 1.16 ps optimistic
   model_compare: checks optimistic by more than 1.0 ps: 3, first: scan_in[6]: hold 1.20 ps optimistic
   model_compare: checks optimistic by more than 1.0 ps: 1, first: scan_in[6]: hold 1.66 ps optimistic
   model_compare: checks optimistic by more than 1.0 ps: 1, first: scan_in[6]: hold 1.65 ps optimistic
   OWN CHECKS FAIL: 9 passed; open: model_compare; failed: clock_balance
   sign-off of pmem_bank: PASS
   sign-off of pmem: OPEN
   exit 2

=================================  ====================  ====================
figure                             release 1.1           f6596f6
=================================  ====================  ====================
partition power (workload, TT)     28.77 mW              23.68 mW
top power, partitions included     251.10 mW             210.53 mW
top's own cells                    20.97 mW              21.07 mW
partition setup SS / hold FF       +46.6 / +10.3 ps      +25.7 / +8.4 ps
top setup SS / hold FF             +57.6 / +5.0 ps       +51.8 / +4.5 ps
flat setup SS / hold FF            +46.5 / +5.0 ps       +24.6 / +4.0 ps
port skew, top, func SS            42.6 ps               41.6 ps
clock balance, worst column        8.1 ps                11.1 ps (fails)
clock-path slew, worst             77.9 ps               74.3 ps
IR drop sum, VDD / VSS             2.12 / 2.16%          1.76 / 1.91%
cells, partition / top (routed)    13,251 / 31,143       12,865 / 31,320
hold buffers, partition / top      779 / 2,432           997 / 2,477
mutants, top                       25 of 30              25 of 30
=================================  ====================  ====================

Power by group, release 1.1 against the build of f6596f6, from ``make
power-breakdown`` on both sign-off runs (mW; register clock pins are the
breakdown's estimate):

========================================  ===========  ===========  ===========  ===========
group                                     bank, 1.1    bank, now    top, 1.1     top, now
========================================  ===========  ===========  ===========  ===========
macros, configured figure                 12.000       12.000
macros, Liberty                           10.989       6.285
partitions at their own run's figure                                230.125      189.465
clock tree buffers                        0.902        0.744        2.954        3.051
clock gates                               0.054        0.108        0.114        0.106
register clock pins                       1.536        1.305        3.557        3.556
registers, rest                           1.061        1.032        2.247        2.197
combinational logic                       0.789        0.702        1.851        1.849
repair and port buffers                   0.710        0.734        9.301        9.351
hold buffers                              0.183        0.225        0.864        0.860
leakage                                   0.541        0.548        0.087        0.095
total                                     28.766       23.683       251.099      210.530
========================================  ===========  ===========  ===========  ===========

The partition's logic, clock and leakage power (all but the configured
figure) went from 16.77 to 11.68 mW, 30% less, and the top's own from 20.97
to 21.07 mW.

Both power goals are met: 23.68 mW against at most 27.1 in the partition,
and 210.53 mW against at most 235.6 for the whole block. The partition
setup slack went to the negation adder's path, which the change does not
touch. The partition's release run (``signoff run signoff/pmem_bank.toml
--release``) was made in the same checkout after ``make signoff``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pmem_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run, the hand-off record and runs/release_1_2.rst are
not made yet, because the clock balance fails.

The clock balance is set at the clock tree on placement estimates. Column
1 came out there at +2.2 ps (SS) and +5.8 ps (FF) and at sign-off at
+11.1 and +7.2 ps, and every column moved by 5 to 9 ps between the two.
The next step is a trim of the delay lines on the routed extraction, in the
timing ECO, where the column means are those that sign-off reads.

The model comparison is worse at SS and FF than in release 1.1 and better
at TT (doc/integration.rst, Models against the flat layout). The partition's
early outputs are up to 2.02 ps optimistic at SS against 1.85, and the top's
unbuffered ``scan_in[6]`` up to 1.66 ps on hold against 1.11. The cause of
the partition's figures is still not found.
