Timing constraints
==================

PMEM is timed at two levels. The top level ``pmem`` holds the crossbar band, the sequencer, the fill and drain path and the APB registers, and it places the bank partition ``pmem_bank`` eight times, as ``u_bank0`` to ``u_bank7``. Each level has one constraint file for each mode, written in the units of the ASAP7 libraries (ps and fF).

====================================  =====  ==========
file                                  level  mode
====================================  =====  ==========
``constraints/pmem.func.sdc``         top    functional
``constraints/pmem.shift.sdc``        top    scan shift
``constraints/pmem_bank.func.sdc``    bank   functional
``constraints/pmem_bank.shift.sdc``   bank   scan shift
====================================  =====  ==========

The limits that these files must meet are the specification's, in ``signoff/pmem.limits.toml`` for the top. The partition budgets below are ours and stand in ``signoff/pmem_bank.toml``.

Clocks and modes
----------------

The core clock ``clk`` runs at 1.0 GHz and is timed at SS, 0.63 V and 100 C. The APB clock ``pclk`` runs at 100 MHz and is asynchronous to it. The partition sees only ``clk``. In scan shift the tester drives both clocks at 100 MHz, and the two stay asynchronous there too, because every chain stays within one clock.

========  =====  ===========  ============  =================  ================
clock     level  func period  shift period  setup uncertainty  hold uncertainty
========  =====  ===========  ============  =================  ================
``clk``   both   1000 ps      10000 ps      30 ps              10 ps
``pclk``  top    10000 ps     10000 ps      30 ps              10 ps
========  =====  ===========  ============  =================  ================

The two modes differ only in their clocks, their port budgets and the test controls, which are held by case analysis in both.

=====  ===========  =============  ===============================================
mode   ``scan_en``  ``test_mode``  meaning
=====  ===========  =============  ===============================================
func   0            0              normal operation, clock gates enabled by logic
shift  1            1              every flop shifts, every clock gate is open
=====  ===========  =============  ===============================================

Every file derates cells and nets by 5% early and late for on-chip variation. The SRAM ``fakeram_256x64`` has a typical timing view only, so its delays are derated by 10% each way instead. Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and every output drives 4 fF.

Clock transition
----------------

Every file limits the transition on clock paths to 90 ps (``set_max_transition -clock_path``), 9% of the ``clk`` period, at every corner and in both modes. The limit is set by the slowest stages that the trees have by design, with room for a rebuilt tree. The figures below are the worst slews at SS in top run 11 with bank run 6, timed flat.

=====  ===============================================================  =========
level  stage                                                            worst
=====  ===============================================================  =========
top    trunk, branches and column taps (BUFx12f on wide M6 and M7)      44 ps
top    column register trees, at a buffer input                         54 ps
top    register clock pins                                              34 ps
top    clock gate copies (ICGx4 outputs) and the gated roots they feed  70 ps
top    gated leaves, at a leaf buffer across the column from its root   84 ps
bank   register clock pins                                              48 ps
bank   clock gates, at the ICGx4 input                                  52 ps
bank   SRAM clock buffers (BUFx4f beside the macro pin)                 74 ps
=====  ===============================================================  =========

The gated leaves are the slowest stage, because one copy of a gate serves registers along the whole height of its column. Registers and SRAM pins see far less. A tree that is built again, or an ECO that loads a clock net more, must keep within the limit, and the project's own clock slew check measures every pin of both levels' trees against it at SS, TT and FF in both modes (Own sign-off checks, section Clock-path slew).

Clock tree and port delays
--------------------------

All port delays count from the mean clock arrival at the registers of the level, not from the clock pin. Each file sources the sign-off helper ``/opt/signoff/sdc.tcl`` after its clocks, case analysis, derates and loads, and takes the clock argument of every port delay from ``at_mean_arrival``. Before the clock tree is built the helper gives plain ``-clock clk``, so the budget counts from the ideal edge. After the tree it adds a ``-reference_pin`` at the register whose arrival is nearest the mean at every corner.

The flow reads the same file twice. It reads it at the start with ideal clocks, and again between clock tree synthesis and timing repair, after setting ``::clock_tree_built`` to 1. Each file then also marks its clocks propagated. Because OpenSTA can't replace a port delay that has a reference pin, a file gives each port exactly one clock, and a session must not read the file a third time after the tree.

Two Tcl variables change what a file sets. Both are unset at sign-off.

.. list-table::
   :header-rows: 1

   * - variable
     - effect when set to 1
   * - ``free_test_controls``
     - ``scan_en`` and ``test_mode`` are left free in the functional files, so the flow builds the scan enable tree and repairs hold on the shift paths
   * - ``writing_timing_views``
     - the partition files set no driving cell, so the partition's timing views don't count the clock port's driver into every arc

Top-level budgets
-----------------

The specification gives the outside share of every interface. The rest of the cycle, less the 30 ps setup uncertainty, is left for the path from the pin to its register or from the register to the pin. Every top port is registered next to its pin, so the inside share only has to cover a clock-to-output, a port buffer and a few microns of wire. The exception is ``fd_fill_valid``, which also passes one or two gates into the ``fd_fill_ready`` register beside the pin, a small part of the north edge's 420 ps. On the kit's cells at SS (RVT, with the 5% derate) a flop's clock-to-output is 79 ps, and a ``BUFx4`` stage driving about 37 um of wire takes 57 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside
     - inside
   * - ``bf_wb_data``, ``bf_wb_valid`` (in), ``bf_rd_data``, ``bf_rd_valid`` (out)
     - south
     - ``clk``
     - 650 ps
     - 320 ps
   * - ``seq_cmd``, ``seq_valid`` (in), ``seq_ready`` (out)
     - west
     - ``clk``
     - 450 ps
     - 520 ps
   * - ``fd_fill_data``, ``fd_fill_valid``, ``fd_drain_ready`` (in), ``fd_fill_ready``, ``fd_drain_data``, ``fd_drain_valid`` (out)
     - north
     - ``clk``
     - 550 ps
     - 420 ps
   * - ``apb_*``
     - west
     - ``pclk``
     - 5000 ps
     - 4970 ps
   * - ``scan_in``, ``scan_out`` except bit 1, ``scan_en`` and ``test_mode`` when free
     - any
     - ``clk``
     - 500 ps
     - 470 ps
   * - ``scan_in[1]``, ``scan_out[1]``
     - any
     - ``pclk``
     - 500 ps
     - 9470 ps

The south edge is the tight one. Its butterfly array keeps 650 ps for its modular reduction, which leaves 350 ps inside and 320 ps after uncertainty. A south output register gives 79 ps of clock-to-output and one port buffer about 60 ps, so the path needs about 140 ps of the 320 ps, provided the registers stand in the south strip right at the pins. The west sequencer port keeps 450 ps and the north fill and drain port 550 ps, which leave 550 ps and 450 ps inside. APB gets 5 ns of the 10 ns ``pclk`` cycle.

Scan chain 1 holds the ``pclk`` flops, so ``scan_in[1]`` and ``scan_out[1]`` count from ``pclk``. All other chains are in ``clk``. In scan shift every port gets 4 ns outside, against ``clk`` or ``pclk`` as in functional mode.

The minimum delay is 0 ps on every port. That treats a path from the neighbour's register as if it could arrive right at the clock edge, so the flow repairs hold at the port registers without relying on the neighbour's clock-to-output.

Partition budgets
-----------------

Every partition port is registered at both ends (the bank input and output registers inside, the band registers outside), so each port path runs from a register on one side to a register on the other, across the channel and, for outputs, through a crossbar. We split the cycle so that each side keeps a margin of a few hundred picoseconds, a little more for the top.

For an input, the outside part starts at a band register of the column. Its clock-to-output is 79 ps, and the wire to the farthest partition pin that it serves runs across up to about 100 um of band and a channel of at most 10 um. Three ``BUFx4`` stages carry it in 172 ps, so the outside path takes about 250 ps. The inside part runs from the pin to the input register, a few microns and perhaps one buffer, plus a setup time of up to 30 ps, so about 90 ps.

For an output, the inside part is the output register's clock-to-output and its port buffer, about 140 ps. The outside part carries the same 110 um of wire (about 180 ps) and then the read or write crossbar, whose 16-way select takes three gate levels (an ``AO22``, an ``OR4`` and an ``OR2`` take 184 ps together at SS), before the band register's setup. That adds up to about 380 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - outside
     - inside
     - estimated need outside, inside
   * - band inputs: ``rd_valid``, ``rd_kind``, ``rd_macro``, ``rd_beat``, ``rd_pair``, ``pass_*``, ``wr_*``, ``fill_*``, ``drain_valid``, ``drain_macro``, ``drain_row``, ``bank_id``
     - func
     - 600 ps
     - 370 ps
     - 250 ps, 90 ps
   * - band outputs: ``rd_data*``, ``rd_lo_dest``, ``rd_hi_dest``, ``drain_data*``, ``pair_busy``, ``pair_overflow``
     - func
     - 600 ps
     - 370 ps
     - 380 ps, 140 ps
   * - ``rst_n``
     - func
     - 400 ps
     - 570 ps
     - 250 ps, 280 ps before wiring
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - func
     - 700 ps
     - 270 ps
     - 500 ps and the top's wiring, 140 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 5000 ps
     - 4970 ps
     -
   * - all other ports
     - shift
     - 4000 ps
     - 5970 ps
     -

A 600 ps outside share leaves the top 350 ps of margin on the inputs and 220 ps on the outputs, and the partition 280 ps and 230 ps. The top gets the larger share because its wires cross the crowded band and its column taps carry the skew between the band registers and the partition's clock pin.

``rst_n`` is the exception to the even split. It is already synchronous, but it feeds the synchronous reset of every register in the partition without an input register of its own, so the partition needs time for a reset tree of about 3,000 sinks. On the synthesized partition the reset takes 280 ps from the pin to the farthest register before any wiring. It gets 570 ps inside, and the top must launch it from a register in the band next to the column, which keeps the outside part at the 250 ps of the other inputs. A single reset synchronizer at the west end could not reach the east columns within 400 ps.

``bank_id`` is a static strap that the top ties to the partition's number. It is registered at the edge like the other inputs and timed with their budget, and it is not held by case analysis, so the partition is timed for every value and not for one placement.

The scan chain of a partition runs to the top's own scan pins (chain ``2+b`` for bank ``b``), and so do the top's scan enable and test mode. Their outside share is the top's 500 ps budget plus 200 ps of top wiring from the partition pin to the top pin, which holds when the top places the pins of a chain at the edge next to its column. In shift it is the top's 4 ns plus 1 ns. A free ``scan_en`` in the flow has 270 ps inside for its tree, and the sign-off modes hold it at a constant, so its own transition is not timed in either mode.

Why the budgets hold in every placement
---------------------------------------

One constraint set serves all eight placements, because each placement presents the same boundary to the band.

- The north row is placed R0 with its pins on its south edge, and the south row MX with the same pins facing north. The mirror keeps every pin-to-register distance inside the partition, and all eight copies are the same layout, so the inside delays are the same in all of them.
- Each column has its own band registers and clock tap, which serve the north and the south partition of that column. The farthest pin that a band register serves is at most about 100 um of band and 10 um of channel away in every placement, and the outside share covers that worst case. A nearer placement has more margin, never less.
- The budgets count from the mean clock arrival at the partition's registers. Each column's tap drives both of the column's partitions and the column's own tree, and a delay line per column brings the column's top registers onto the partitions' mean arrival (doc/specification.rst, Clock tree), so the band registers and the partition's registers see the same mean arrival in each column, within 7 ps on top run 11. Sign-off also holds the port registers close to that mean, and the margins above cover what is left of the skew.
- The top is repaired against budget views of the partition (``flow/common/budget_view.py``), whose port arcs are the budgets themselves: each output leaves the partition at the end of its inside share (at the budget's 4 fF load), and each input must arrive by the end of its outside share and not before the mean arrival. The top's repair therefore closes every placement against the budgets, not against the routed partition's faster arcs. Sign-off and flat timing read the real views and netlists.
- No case analysis in the partition files depends on the placement. ``bank_id`` is timed like data.

Exceptions
----------

Every exception in the four files has its reason written beside it. There is no clock group and no false path that covers setup.

.. list-table::
   :header-rows: 1

   * - exception
     - files
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - func
     - functional mode has scan shift off and the clock gates' test enable low
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - shift
     - shift selects the scan input of every flop and opens every clock gate
   * - ``set_max_delay -ignore_clock_latency 1000`` from ``rst_n`` and ``presetn``
     - top
     - both resets are asynchronous at the pins and reach only the first flop of each two-flop synchronizer that takes them into ``clk`` or ``pclk``, and ``presetn`` also the first flop of the core's APB request synchronizer, through the gate by which it masks the request, so they get no input budget and their paths are only bounded, to one ``clk`` period across the die. Everything behind the synchronizer outputs is timed as ordinary paths of their clocks
   * - ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - top
     - only the first flops of the synchronizers see the raw edge, where an early or late arrival only moves the reset by one edge
   * - ``set_max_delay -ignore_clock_latency 1000`` from ``pclk`` to ``clk`` and from ``clk`` to ``pclk``
     - top
     - the APB handshake holds its request data stable while the request is high, so one ``clk`` period lets the data settle before the synchronized request or acknowledge uses it
   * - ``set_false_path -hold`` between ``pclk`` and ``clk``, both ways
     - top
     - hold is cut across the two-flop synchronizers

The APB bound is one ``clk`` period (1 ns, the longest ``set_max_delay`` that the specification allows). The synchronized request reaches the core logic two ``clk`` edges after it is first sampled, so the held data has at least one more period than the bound gives it. The same bound applies toward ``pclk``, whose 10 ns period leaves far more room. Shift keeps the functional bounds, because the handshake paths stay in the netlist there.

The sign-off configuration names the same crossings for the structural check.

.. list-table::
   :header-rows: 1

   * - scheme
     - registers or ports
     - modes
   * - synchronizer
     - ``u_apb.request`` (into ``clk``), ``u_regs.acknowledge`` (into ``pclk``)
     - both
   * - qualified
     - ``u_apb.request_write``, ``u_apb.request_address``, ``u_apb.request_data`` (by the synchronized request), ``u_regs.response_data``, ``u_regs.response_error`` (by the synchronized acknowledge)
     - both
   * - reset
     - ``rst_n``, ``presetn``
     - func, and a separate entry for shift

The APB input registers double as the request data, since the APB master holds address, direction and write data until ``apb_pready``. The reset synchronizers are left off the scan chains and have no test bypass, so in shift as well both resets reach only the first flops of synchronizers. The shift entry stays separate so that it can change on its own if scan ever adds a bypass.

Hold margins
------------

Sign-off checks hold with the specification's 10 ps of hold uncertainty and nothing more. The flow repairs hold to a small margin above that, at each level, and only where a margin covers something that the level's own sign-off does not see.

=====  ======  =====================================================================================
level  margin  what it covers
=====  ======  =====================================================================================
top    5 ps    The port budgets count from one reference register. The flow's sessions load SS and FF together and take the register nearest the mean at both corners; sign-off times each corner alone and takes the register nearest that corner's own mean, 1 to 2 ps away in top run 12. The timing ECO also routes the nets that it changes again and times them by estimate until the final extraction. With 2 ps, the clean build of commit 0d55811 ended sign-off with hold -3.9 ps at FF on 53 input ends (runs/pmem_12.rst).
bank   10 ps   A placed copy of the partition is clocked from the top's column tap, with another slew at its clock pin than the partition's own sign-off assumes. Flat timing loses 4 to 6 ps of hold inside a placed copy against the partition alone.
=====  ======  =====================================================================================

The budget views that the top is repaired against leave the top's margin out of their hold arcs, so that each partition pin is held to its budget exactly (``BUDGET_HOLD_MARGIN``, equal to the top's margin).

Every session that repairs or reports timing on a routed layout reads the constraint file after the extraction, so that the port budgets count from the reference register that the routed clock gives, as at sign-off. Read before it, as until top run 12, the file took a register chosen on wires of no delay, up to 4 ps from the routed mean, and the ECO repaired the top's input ports against that.

The timing ECO and the final timing read sign-off's own extraction of the layout, a run of the sign-off command with its parasitics check alone. The router's extraction agreed with it on each net's resistance and capacitance but cut long wires into short segments, and timed some paths up to 19 ps faster than sign-off: the clean build of commit 0d55811 closed at +7.3 ps of setup at SS in the flow and ended sign-off at -5.0 ps. Read with sign-off's file, the flow's timer gives sign-off's delays to 0.5 ps.

The flow repairs hold three times: after the clock tree, during global routing and in the timing ECO on the routed database. The first two work on estimated wires and against a mean arrival that routing moves, so many of their buffers are not needed once the layout is routed. The ECO therefore first removes every hold buffer whose paths keep the margin at SS and FF, with the test controls free so that shift paths count, without the whole delay from its driver to its loads (flow/common/hold_prune.tcl). It then repairs the ends that miss, and only those. Each stage report counts the hold buffers and those that the timing would still let go, a handful after the ECO, where the final extraction differs a little from the timing the ECO worked with. runs/pmem_12.rst gives the counts of each try and of the release build.

Flat timing
-----------

Each level is signed off alone, the top with the partition's timing views, which leave out the paths inside the partition. Flat timing joins them. It reads each level's final netlist, links the top, reads the top's parasitics and each partition's parasitics under its instance (``read_spef -path u_bank3``, and so on), and applies the top's hand-off constraint file of each mode at the slow, typical and fast corners. The hand-off file names the top's own reference register for the port budgets, as the top's sign-off counts them. It checks setup and hold on every path, and then holds each placement to the partition budgets. Times are counted from the mean clock arrival at that placement's registers, and the uncertainty is counted once, inside the partition.

- Input pins: the late arrival at the pin is at most the outside share (600 ps, 400 ps for ``rst_n``, 700 ps for the scan and test pins), and the early arrival is at least 0.
- Output pins: the required time at the pin, counted back from the band register that captures it, is at least the inside share (370 ps, 270 ps for ``scan_out``). That is the same as saying that the part from the pin to the band register, with its setup time, takes at most 600 ps. The hold requirement at the pin is at most 0.

For example, a path from ``u_bank6/rd_data[17]`` to its band lane register meets the budget when the pin-to-register part takes at most 600 ps, whatever slack the whole path has. A placement that misses its budget while the whole path passes is still reported, because the partition's own sign-off assumed the budget.

What has been checked
---------------------

The early sign-off run (``signoff run CONFIG --early NETLIST``) has been run on synthesized netlists of both levels, with ideal clocks and no parasitics. It checks the four files against the limits, looks for unconstrained paths and unbounded crossings, and checks that every exception has a reason and matches paths, in both modes at the slow, typical and fast corners. For the top, the partition was given timing views written from its synthesized netlist, so that the paths into the partitions were judged too. The crossings were checked on a floorplan of the synthesized top with the same views, with a one-flop stand-in for the partition's scan chain.

Slack, clock latencies, the reference pins chosen after the tree and the port skew against the measured mean arrival are judged by sign-off runs on the routed layouts. The flat run above (``make own-checks``, scripts/flat_timing.tcl) passes on top run 11 with bank run 6: setup +14.8 ps at func SS, hold +10.5 ps at func FF, and every placement within every budget.

Until top run 10 it did not. The tree builder lined each bank's clock pin up with the longest insertion delay of the bank's view, so the banks' registers were clocked 40 to 54 ps ahead of the top's, and a flat run, whose port budgets count from the mean over all registers, missed by 13.9 ps of setup and 11.1 ps of hold on top ports. Every placement also missed some budgets, because the top was repaired against the bank's real views, whose output part is well inside its share: bank outputs into the crossbars took up to 110 ps more than their outside share through weak repeaters and hold buffers, ``pass_modulus`` came up to 86 ps late at banks 3 and 7 from one register in ``u_seq``, and ``rst_n`` 79 ps late at bank 4 from the tree that resets every top register. Top run 11 fixed these at their causes: a clock of our own balanced to the banks' mean in every column, a ``pass_modulus`` copy and a reset register per column placed next to the column, and repair against the budget views (runs/pmem_11.rst).
