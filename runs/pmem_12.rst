Top runs 12 and 13, bank runs 7 and 8: hold against sign-off's timing, models that are never optimistic
=======================================================================================================

Release 1.0 (top run 11, bank run 6) ended with 5,372 hold buffers at the
top, 15% of its cells, and its worst setup path at SS ran through six of
them:

.. code-block:: text

   bf_wb_data[117] -> writeback_data[117]$_SDFF_PP0_/D   slack +6.4 ps (SS), six hold buffers on the path
   [INFO RSZ-0032] Inserted 2289 hold buffers.            (after the clock tree)
   [INFO RSZ-0032] Inserted 1451 hold buffers.            (global routing)
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0032] Inserted 1632 hold buffers.            (timing ECO, routed)

Its timing models promised more than the layouts gave (doc/integration.rst,
Models against the flat layout): the partition's up to 1.9 ps early on
outputs, the top's 283.1 ps of setup on ``rst_n`` and 3.6 ps of hold on
``seq_cmd``.

This record follows the work in the order it was done. Every build below
is a whole build from synthesis on 8 threads, unless it says otherwise;
builds repeat exactly at a fixed thread count, so a configuration's figures
do not depend on the folder it is built in.

Part 1: hold buffers that the final timing does not need
--------------------------------------------------------

Three things added buffers that the final timing did not need.

- Each repair kept what the repairs before it had put in. The first two work
  on estimated wires and against a mean clock arrival that routing moves, so
  after routing most of their buffers sat on paths with hold slack to spare.
- The timing ECO and the stage reports read the constraint file before the
  extraction. The helper that picks the port budgets' reference register
  then chose it on wires of no delay, up to 4 ps from the routed mean, and
  the ECO repaired the input ports against that register.
- The top's margin of 10 ps came on top of the specification's 10 ps of
  hold uncertainty, and the router's hold repair also pads ends that meet
  the margin narrowly unless told not to. The ECO found no end that missed
  and still inserted 1,632 buffers.

The timing ECO now runs at both levels. It first removes every hold buffer
whose paths keep the margin at SS and FF, with the test controls free so
that shift paths count, one buffer of a chain per round
(``flow/common/hold_prune.tcl``), and then repairs only the ends that miss.
Every routed session reads the constraints after the extraction.

Each try below ran on the run-11 placement of the top with bank run 6, from
the clock tree (a, c, e) or from the routed database (b, d). Flat hold is a
timing run of both levels at FF in functional mode, with the committed
constraints unless the row says otherwise.

===  ==============================================  =======  ========  ========  ===============================
try  change                                          hold     setup SS  hold FF   flat hold FF
                                                     buffers
===  ==============================================  =======  ========  ========  ===============================
a    ECO removes unneeded buffers, top margin 0 ps   2,435    +14.4     +3.8      +4.1
b    a, the repair pads only the ends that miss      1,387    +14.4     -0.2      -3.9 (186 input-port ends)
c    b, top margin 5 ps                              1,706    +11.3     +4.7      +1.7
d    c, constraints read after the extraction,       1,509    +11.4     -0.6      -1.2 (30 input-port ends)
     margin 0 ps
e    d, margin 2 ps                                  1,451    +9.9      +1.0      -3.5 committed files,
                                                                                  +1.0 hand-off files
===  ==============================================  =======  ========  ========  ===============================

The partition's try, from bank run 6's routed database: the ECO removed
336 of 1,186 hold buffers and put 3 back on 7 ends, for 853, with setup
(+19.5 ps) and hold (+10.2 ps) as before. Try e went into commit 9c29840
with a top margin of 2 ps.

Part 2: the flow's timing against sign-off's
--------------------------------------------

A clean ``make signoff`` of commit 0d55811, which holds try e, rebuilt both
levels in 7 minutes and ended the top's own sign-off with two misses that
the flow had not seen:

.. code-block:: text

   flow, final report       setup_wns_slow_ps 7.3   hold_wns_fast_ps 1.9   hold_buffers 1655
   FAIL  slack        45 of 48 items passed, 191 s
           fail setup/func/SS: -0.005027 ns (at least 0), fd_drain_ready to u_drain.data_valid$_SDFFE_PP0P_/D; 1 of 13854 endpoints miss, by 0.005027 ns in all
           fail hold/func/FF: -0.003945 ns (at least 0), fd_fill_data[42] to fill_beat_data[42]$_SDFF_PP0_/D; 53 of 13852 endpoints miss, by 0.07049 ns in all

The bank passed (SIGNOFF PASS, 28 checks), and the top's mutant score was
25 of 30 as before. Two causes, found by timing the same layout in the
flow's timer with each side's inputs:

- Extraction. On the setup path, the data path took 324.0 ps in the flow
  and 342.6 ps at sign-off. The router's extraction and sign-off's agree on
  the resistance and capacitance of each net (2,060 and 2,064 ohms, 25.6 and
  25.4 fF on the net into ``hold19872``), but the router cuts long wires
  into resistors of about 50 ohms, and sign-off keeps a long run as one
  resistor with its capacitance at the ends. The hold buffer at the end of
  that net took 78 ps in the flow and 106 ps at sign-off. The flow's timer
  reading sign-off's file gave sign-off's delays to 0.5 ps. Telling the
  router's extraction to lump wires (``-max_res``) still left the path
  12 ps faster; giving the database's cut layers the platform's via
  resistance changed nothing, since the router's extraction takes vias from
  its rules.
- Reference register. The flow's sessions load SS and FF together and take
  the register nearest the mean arrival at both corners
  (``u_rd_xbar.lane_data[422]``); sign-off times each corner alone and takes
  the one nearest that corner's mean (``lane_data[323]`` at SS,
  ``lane_data[423]`` at FF). In the flow's timing they lie 1 to 2 ps apart.

Fix: the timing ECO runs the sign-off command's extraction alone on the
routed layout and repairs on it, and the final stage replaces the level's
final parasitics with sign-off's extraction of the final layout, so that
the final report, the views, the hand-off, flat timing and the model
comparison all read what sign-off reads. The top's hold margin goes from 2
to 5 ps, for the reference register and for the nets that the ECO routes
again (doc/constraints.rst, Hold margins), and the budget views follow it.

Part 3: the timing models
-------------------------

The same build of 0d55811 gave these optimistic arcs (beyond 1 ps, flat
slack less model slack):

.. code-block:: text

   partition in all eight placements   227 arcs at SS, 148 at TT, 73 at FF   (early outputs, and hold on inputs at TT and FF)
   top, own view                       rst_n setup -272.71 ps, presetn setup -40.47 ps, seq_cmd[23] hold -2.95 ps, 19 arcs at SS

- ``rst_n`` and ``presetn``: the views' setup arcs took the internal clock
  latency as credit, which their budget (``set_max_delay
  -ignore_clock_latency``) withholds. ``flow/common/view_latency.tcl`` writes
  them again without it (doc/integration.rst, Reset inputs).
- Inputs: the port buffers stood up to 44 um (partition) and 80 um (top)
  from their pins, and the view's lumped pin capacitance slowed the
  parent's driver against the flat, shielded net. The placement stage now
  fixes each input's buffer beside its pin (``flow/common/port_buffers.tcl``).
- Early outputs of the partition: not fixed (below).

Tries
-----

Each try is a whole build; the top's figures are its final report on
sign-off's extraction from try 4 on, and on the router's before. The model
columns count the partition's optimistic arcs at SS and give the largest.

===  ============================================================  ========  =======  =======  ==========  ============
try  change                                                        setup SS  hold FF  hold     partition   top model
                                                                   top       top      buffers  model, SS   beyond 1 ps
                                                                                      top
===  ============================================================  ========  =======  =======  ==========  ============
0    commit 0d55811 (router's extraction)                          +7.3      +1.9     1,655    227, 1.9    rst_n 272.7
1    reset arcs, input and output port buffers fixed at the pins   -5.2      +1.8     2,597    72, 1.85    scan_out 1.47
     and kept from resizing
2    1, and delay tables written on every load point               -5.2      +1.8     2,597    79, 2.14    scan_out 2.26
3    2, and the platform's via resistance before the extraction    -         -        -        -           -
4    reset arcs, input buffers fixed at the pins, ECO and final    +9.3      +4.3     2,420    80, 1.89    scan_in[6] 1.11
     on sign-off's extraction, top margin 5, budget margin 2
5    4, budget margin 5, and a buffer at the pin for inputs        -24.3     +5.0     2,889    -           -
     without one (scan and test inputs)
C    5 with budget margin 2                                        -19.0     +4.9     2,856    -           -
B    4 with budget margin 5                                        +10.3     +4.8     2,356    105, 1.90   scan_in[6] 1.56,
                                                                                                           scan_out[8] 2.01
D    B, and the partition's output port buffers BUFx6f             +10.5     +4.7     2,370    180, 2.03   none
E    B, and the ECO resizes clock drivers above 95% of the         +12.4     +4.9     2,432    -           -
     clock-path transition limit
===  ============================================================  ========  =======  =======  ==========  ============

- Try 1: output buffers fixed at the pins lengthened the top's scan outputs
  (``u_bank4/scan_out`` to ``scan_out[6]``) by 30 ps, and buffers kept from
  resizing left 533 hold buffers that the ECO could not take out. Output
  buffers went back to where placement puts them.
- Try 2: the script wrote every delay table on every load point of its
  transition table, reproducing the written entries to 0.02 ps, and the
  partition's early outputs stayed optimistic. The interpolation is not the
  cause; the script was dropped.
- Try 3: the router's extraction takes vias from its rules, so the cut
  layers' resistance in the database did not change it.
- Try 4: sign-off's own slack check passed on the top (48 of 48 items).
- Tries 5 and C: a buffer at the pin for the partition's scan and test
  inputs slowed the partition (setup 22.5 ps at SS against 46.4), and the
  top then missed setup on 10 to 13 paths from ``u_bank4``. Not kept.
- Try B is the configuration of commits 56d86b0, 0c4ae15 and 7c69beb, the
  release candidate (Part 4). Sign-off's slack check passed on its top (48
  of 48).
- Try D: stronger output buffers in the partition did not reduce the early
  output optimism. Not kept.
- Try E: see Part 4. The own ``clock_slew`` check passed on its final
  extraction (77.9 ps at worst) and sign-off's slack check on its top (48
  of 48).

Part 4: the release candidate and the clock-path slew
-----------------------------------------------------

A clean ``make signoff`` of commit 7c69beb (try B; bank run 7, top run 12)
passed the bank's sign-off (28 checks, and 29 in the release run) and left
the top's open on its mutant score alone (29 checks pass, setup +61.0 ps at
SS and hold +5.4 ps at FF), and every own check passed but one:

.. code-block:: text

   MISS pmem_bank func SS clk: 1 clock pins over 90 ps, worst 93.6 ps at u_ram_p0b_u_macro_clock_buffer/Y
   FAIL clock_slew: clock-path slew 93.6 ps at u_bank6/u_ram_p0b_u_macro_clock_buffer/Y (pmem func SS, clk) against 90 ps; run build/signoff/pmem with build/signoff/pmem_bank

The tree builder had put a BUFx3 in front of each SRAM's clock pin. On the
router's extraction its output slew was 74 ps, on sign-off's 93.6 ps, and
the final timing now reads sign-off's. The timing ECO, which repairs on
sign-off's extraction, now gives every buffer that drives a clock net with
more than 95% of the constraint files' limit at its output the next
stronger buffer of its kind (commit 7863b31). In the partition it turned
one BUFx3 into a BUFx4 (74.0 ps in the ECO's timing), which moved 8 hold
buffers and gave the top another layout (try E above). Release 1.1 is built
from that commit; the candidate's figures stay in this record and in
runs/runs.csv.

Results
-------

The release build of both levels (bank run 8, top run 13) comes from one
``make signoff`` in a clean checkout of commit 7863b31, which repeats try E;
runs/release_1_1.rst gives its figures. Its cell classes, from ``make
cell-classes-pmem`` and ``make cell-classes-pmem_bank``:

===========================================  ===========  ===========  ===========  ===========
class                                        top run 11   top run 13   bank run 6   bank run 8
===========================================  ===========  ===========  ===========  ===========
synthesized registers                        5,948        5,948        3,249        3,249
synthesized clock gates                      15           15           78           78
synthesized logic                            12,174       12,265       6,646        6,895
clock tree (builder's buffers)               545          431          154          103
clock trunk, taps, roots and delay lines     24           21           0            0
clock gate copies                            37           37           0            0
SRAM clock buffers                           -            0            4            4
hold buffers                                 5,372        2,432        1,186        779
setup buffers                                7,975        7,292        1,131        1,678
slew, load and wire-length buffers           347          380          0            1
remapped gates                               642          636          440          66
port buffers                                 1,656        1,655        398          398
tie cells                                    31           31           0            0
total (the flow's count)                     34,766       31,143       13,286       13,251
===========================================  ===========  ===========  ===========  ===========

The top keeps 2,432 hold buffers, 45% of run 11's 5,372, and 18 of them
have more hold slack at SS and FF than the 5 ps margin needs on every path
through them (the final report's ``hold_buffers_unneeded``); the partition
keeps 779 of 1,186, 2 of them unneeded. The column of top run 11 comes from
runs/pmem_11.rst, which had no row for SRAM clock buffers; that of bank run
6 from a rebuild of the bank at commit f59d741, which gave run 6's 13,286
cells and 1,186 hold buffers again. The partition's setup buffers rose by
547 and its remapped gates fell by 374: the partition is now repaired on
sign-off's extraction and its input buffers stand at the pins.
