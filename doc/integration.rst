PMEM integration notes
======================

PMEM is the coefficient store of one NTT cluster, so the accelerator places it sixteen times. It is a hard block of about 412 by 273 um (top run 11) with one supply, two clocks and all its ports on three edges. Inside it the top level ``pmem`` places one hardened partition, ``pmem_bank``, eight times (``u_bank0`` to ``u_bank3`` in the north row at R0, ``u_bank4`` to ``u_bank7`` in the south row mirrored). What the ports and registers do is given in the PMEM interface, and the floorplan and clocking in the PMEM specification.

The design is not signed off yet. The README's table of targets gives the status of every target with the run that measured it. The notes below give each release's figures where its layout moved them, and release 2.0's elsewhere.

Release 2.3
-----------

Release 2.3 lays the top out again from the RTL (top run 29) on the partition of releases 2.0 to 2.2, whose layout is unchanged (runs/pmem_29.rst). For the integrator it changes the following:

* While ``presetn`` is low the core takes no APB request from the bridge. The pin reaches, besides the first flop of the APB reset synchronizer, the first flop of the core's request synchronizer in ``clk``, through the gate that ANDs it with the bridge's request. Like the reset pins it has no input budget there and is bounded to one ``clk`` period (doc/constraints.rst). ``pclk`` may start after ``rst_n`` is released, and no APB access reaches the core before the bridge has taken ``presetn`` (PMEM specification, Resets).
* Each bank's scan output drives a ``BUFx6f`` (SLVT) beside its pin at the top, placed and fixed before the placement repair, so that the long wire to the scan port hangs on that buffer and not on the bank's output. Scan chain lengths are unchanged (chain 0 5,899 flops).

The ports, the pins, the south pin order, the outline, the supply bumps and the partition are those of release 2.0. The top is placed and routed anew.

The top's sign-off figures:

==========================  ==================  ==================
sign-off, top               release 2.2         release 2.3
==========================  ==================  ==================
setup, worst (SS)           +28.9 ps            +61.6 ps
hold, worst (FF)            +5.60 ps            +5.75 ps
port skew                   38.4 ps             34.1 ps
power on the workload (TT)  211.24 mW           210.49 mW
==========================  ==================  ==================

The worst setup path runs from ``fd_fill_valid`` into the register behind ``fd_fill_ready``, and the worst hold end is ``fd_fill_data[21]`` into its port register. The top's own timing view is within 0.39 ps of the flat layout at every port and corner (release 2.2: 1.62 ps at ``scan_out[8]``); the partition's view stays up to 1.17 ps (SS) and 1.18 ps (TT) optimistic at single early outputs, none beyond 1 ps at FF. The release 2.3 figures come from the clean ``make signoff`` of commit c159e2d (runs/release_2_3.rst).

Release 2.2
-----------

Release 2.2 lays the top out again from the RTL (top run 27) on the partition of releases 2.0 and 2.1, whose layout is unchanged. The RTL holds ``ERROR.access_error`` and three mends (runs/pmem_27.rst). For the integrator they change the following:

* Resets take two ``clk`` edges to act. Transfers at the first two rising edges after ``rst_n`` falls take place on both sides, the handshake outputs are 0 after the second, and the registers take the reset at the third (PMEM specification, Resets). ``presetn`` works the same way in ``pclk``. Every handshake output now changes only at a rising edge of its clock, so a neighbour's register never sees it fall between edges.
* ``fd_fill_valid`` also reaches the register behind ``fd_fill_ready`` through one gate beside the pin. Its input budget is unchanged.
* ``pclk`` may start after ``rst_n`` is released, with ``presetn`` low until ``pclk`` has run 4 cycles.

The ports, the pins, the south pin order, the outline, the supply bumps and the partition are those of release 2.0. The top is placed and routed anew, so it is no metal-only change of release 2.1. The chains keep their structure, with chain 0 two flops longer (5,899).

The top's sign-off figures:

==========================  ==================  ==================
sign-off, top               release 2.1         release 2.2
==========================  ==================  ==================
setup, worst (SS)           +51.4 ps            +28.9 ps
hold, worst (FF)            +4.83 ps            +5.60 ps
port skew                   45.3 ps             38.4 ps
power on the workload (TT)  211.15 mW           211.24 mW
==========================  ==================  ==================

The worst setup path runs from ``fd_drain_ready`` into the drain's skid buffer, and the worst hold end is ``bf_wb_data[202]`` into its port register. The release 2.2 figures come from the clean ``make signoff`` of commit ade1402 (runs/release_2_2.rst).

Release 2.1
-----------

Release 2.1 is ECO 2 on the routed top of release 2.0, made from the top's spare cells in the metal and via layers alone (runs/eco2.rst). It adds bit 4 of ``ERROR``, ``access_error``, which is set by an APB access that completes with ``apb_pslverr`` for an unmapped or unaligned offset and cleared by writing 1 to it (PMEM interface, Registers). Firmware behind a bus bridge that drops ``apb_pslverr`` can read it to see that an access was refused. The ports, the pins, the south pin order, the outline and the partition are those of release 2.0.

The register change for the integrator is one flop. The new bit's register is the spare ``DFFHQNx1`` ``spare_57_dffhqn_1`` of the top, clocked by the leaf ``clknet_leaf_17_clock_column_0`` of column 0, which now has 21 sinks. It has no scan input, so it is on no chain, and the chains keep their lengths (chain 0 5,897 flops). Eight more spares of clusters 54 and 57 make its next state and its read path. The hand-off's ``pmem_spares.csv`` marks these nine as used, with the nets on their pins.

Sign-off's frozen check compares the ECO'd top with the 2.0 top's final layout. No cell is added, removed, moved or resized, and the ports, pins, pin order, outline and base layers (cells, their places and the fill) are unchanged, so the masks of the front end stay. The router rerouted 21 nets (the 20 that the gate list touches and a short jog of one neighbour) on the signal layers, so the masks of M1 to M7 and V1 to V6 change and those of V7, M8, V8 and M9 do not (frozen check with every layer held, runs/eco2.rst).

The top's sign-off figures of the two releases:

==========================  ==================  ==================
sign-off, top               release 2.0         release 2.1
==========================  ==================  ==================
setup, worst (SS)           +51.4 ps            +51.4 ps
hold, worst (FF)            +4.86 ps            +4.83 ps
power on the workload (TT)  211.14 mW           211.15 mW
==========================  ==================  ==================

The release 2.1 figures come from the clean ``make signoff`` of commit 3e1ef3c, whose rebuild of the 2.0 layouts gave the same DEFs as release 2.0's. The worst hold end is still ``fd_fill_data[239]`` into ``fill_beat_data[239]``. The register's leaf arrives 3.1 ps later at SS and 1.7 ps later at FF than in release 2.0, and the column balance stays at -5.8 ps (SS) and +4.7 ps (FF).

Release 2.0
-----------

Release 2.0 is a new base layout of both levels, bank run 15 and top run 26. The read-only register ``ERROR_CMD`` at 0x014 holds bits 31:0 of the first bad command since ``ERROR.bad_command`` was last cleared, so firmware that finds the bit set can read which command was refused (PMEM interface, Registers). An access to 0x018 or above still ends with ``apb_pslverr``. Release 1.3 added the register as ECO 1 on the routed top of release 1.2 (runs/eco1.rst). Since release 2.0 it is part of the RTL, and both levels are built with it from synthesis, along with their spare cells (Spare cells, below). The ports and the south pin order are those of release 1.3.

The top's sign-off figures of the two releases:

==========================  ==================  ==================
sign-off, top               release 1.3         release 2.0
==========================  ==================  ==================
setup, worst (SS)           +75.7 ps            +51.4 ps
hold, worst (FF)            +4.6 ps             +4.9 ps
power on the workload (TT)  210.68 mW           211.14 mW
==========================  ==================  ==================

The release 1.3 figures are those of the top after ECO 1 (runs/release_1_3.rst). The release 2.0 figures come from the clean ``make signoff`` of commit af41303 (release 2.0: bank run 15, top run 26). The worst hold end is ``fd_fill_data[239]`` into ``fill_beat_data[239]``, just under the 5 ps to which the timing ECO repairs hold, and runs/pmem_2_0.rst traces the rest.

Hand-off files
--------------

``make handoff`` builds both levels up to date and collects their files in ``build/handoff/``, one folder per level. ``make handoff-routed`` collects them from the routed databases as they stand and redoes no stage. The hand-off itself writes the top's timing models, both levels' constraint files, the pin order and the bank mapping, each from the level's final database or the reference model, and runs the spare check on each level's final layout for its spare list (``LEVEL_spares.csv``). Everything else is copied from what the flow wrote for the level. Layouts, views and netlists are never committed.

``build/handoff/manifest.txt`` lists every file with its SHA-256, the commit and the source files changed since, and for each level the run that made its layout, the date of its final database and that database's checksum. The run is the row of ``runs/runs.csv`` that has the layout's cell count and cell area. The top's row is one of level ``pmem``. A layout that is not recorded yet is marked so, or it is named on the command line (``make handoff RUN_pmem=26``). The manifest is written only when every copy still equals its source, every view and constraint file is newer than its database, the bank's database and GDS are older than the top's, and no constraint file calls the sign-off helper. ``sha256sum -c manifest.txt`` in that folder checks the files.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - file (both levels unless named)
     - corners, modes
     - contents
   * - ``LEVEL.gds``
     -
     - Final layout. The top's GDS holds the eight banks, merged in from the bank's GDS. The platform's ``fakeram_256x64`` has no layout, so the 32 macros are empty cells that a real SRAM must fill.
   * - ``LEVEL.lef``
     -
     - Abstract with every layer in use blocked over the whole block. The top has 1,715 signal pins on M4 and M5 and its supply pins on the M9 straps. The bank has 402 signal pins on M5 along its band-facing edge and its supply pins on the M6 straps.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - SS, TT, FF, functional mode
     - Timing model of the routed level on its final extraction, each corner written in a session of its own. The top's model of a corner reads the bank's model of the same corner.
   * - ``LEVEL.v``
     -
     - Routed netlist with the scan chains stitched. The top instantiates ``pmem_bank`` eight times.
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - all corners
     - The final extraction, written by the sign-off command's own extraction of the final layout (doc/constraints.rst, Hold margins). ASAP7 has one set of extraction rules, so the three names are links to one file.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - functional, shift
     - The mode's constraints read on the final database and written back out by the timer. Every port delay names the register clock pin that stands for the mean clock arrival (below), so the files need no procedure of the sign-off helper. The reasons behind each constraint are in the source files and in Timing constraints.
   * - ``south_pin_order.csv``, ``south_pin_order.rst`` (top)
     -
     - Every south-edge pin with its position, layer, lane and slot, from the routed top's DEF.
   * - ``bank_mapping.rst`` (top)
     -
     - The bank-mapping specification, generated by the reference model.
   * - ``LEVEL_spares.csv``
     -
     - Every spare cell of the level (name, master, placement origin in um, orientation, whether a fix uses it, and the nets on its pins if so) from its final layout, written by the spare check.

The pin order and the bank mapping are also committed in ``doc/``, and sign-off fails when a build writes them differently. ``make pin-order-doc`` refreshes the committed pin order after a top run that moves pins.

Spare cells
-----------

Both levels carry clusters of spare cells for fixes in the metal and via layers alone. Each cluster holds a ``TIELOx1``, two ``INVx2``, a ``NAND2x1``, a ``NOR2x1``, an ``AO22x1`` and a ``DFFHQNx1``, all LVT, abutted in one row. Every input of a cluster, the register's clock and data included, is tied to the cluster's ``TIELO`` through the net ``spare_<n>_low``, and every output is open. The partition has 63 clusters, the same in each of its eight placements, and the top has 132 of its own. The mix, count and spacing are derived in the PMEM specification (Floorplan, Spare cells), and ``LEVEL_spares.csv`` gives every cell with its place.

A fix that uses a spare:

* picks the nearest complete cluster from the list. Every logic cell of either level lies within 30 um (Manhattan) of a cluster centre, and ``make spare-check`` gives the worst distance of each level.
* cuts each input it needs from ``spare_<n>_low`` and routes the new connections. The cells' pins are on M1, as for every cell of the kit, and ECO 2's router took the touched nets on M1 to M7.
* for a register, connects the clock pin to the nearest leaf net of the register tree (one sink more on that leaf's buffer, about 0.6 fF) and builds a hold or a synchronous reset from the cluster's ``AO22`` or ``NOR2``. A spare register has no scan input, so it stays off the chains.
* times the changed paths again at SS and FF. Unused spares are left out of the project's flat timing and clock reports, so a register that is connected to the clock is counted again.

The partition is one layout in eight placements, so a fix inside it changes all eight banks, and its views must be written again.

Timing views
------------

======  ======  ===========  =================================
corner  supply  temperature  timing models
======  ======  ===========  =================================
SS      0.63 V  100 C        ``pmem_SS.lib``, ``pmem_bank_SS.lib``
TT      0.70 V  25 C         ``pmem_TT.lib``, ``pmem_bank_TT.lib``
FF      0.77 V  0 C          ``pmem_FF.lib``, ``pmem_bank_FF.lib``
======  ======  ===========  =================================

The models describe the functional mode, and the shift mode is given by its constraint files alone. Each constraint file serves every corner. Path exceptions with ``-through`` or ``-to`` are left out of the models, and the SRAM inside them is timed by its typical view with a 10% derate each way, so figures that rest on the SRAM are estimates.

Clocks and port budgets
-----------------------

``clk`` (1.0 GHz) and ``pclk`` (100 MHz, asynchronous to ``clk``) both enter on the west edge. Every port budget in the PMEM interface counts from the mean clock arrival at PMEM's own registers, not from the clock pin. The chip's clock tree should therefore deliver the clock of each neighbour's port register at that arrival, counted from PMEM's clock pin. The hand-off constraint files name the register whose arrival is nearest the mean, picked in a session with the slow and the fast corner loaded so that it lies near the mean at both.

The mean below is taken midway between early and late arrival over the top's registers (5,901 on ``clk``, 89 on ``pclk``), with the partitions timed by their models as at the top's sign-off. It comes from the model sessions of ``make model-compare`` in the clean ``make signoff`` of commit af41303 (release 2.0: bank run 15, top run 26), whose session files hold it as ``mean`` rows. The unused spare registers have no clock and are not counted. The ``clk`` mean lies 5.4 to 6.2 ps later than in release 1.3 (329.5, 255.7 and 216.7 ps at SS, TT and FF), and the ``pclk`` mean within 0.1 ps of release 1.3's.

=====  ======  =================  ==================
mode   corner  ``clk`` arrival    ``pclk`` arrival
=====  ======  =================  ==================
func   SS      335.7 ps           51.3 ps
func   TT      261.3 ps           38.4 ps
func   FF      222.1 ps           31.6 ps
shift  SS      335.7 ps           51.3 ps
shift  TT      261.3 ps           38.4 ps
shift  FF      222.1 ps           31.6 ps
=====  ======  =================  ==================

Inside PMEM every column's partition registers are clocked within 5.8 ps of the column's own registers (the clock report of the same run), so the same mean holds for the partitions' registers.

``clk`` may stop while ``STATUS`` reads 0 and no APB access is in progress, and ``pclk`` between APB accesses.

Resets
------

Both resets are active low and may fall and rise in any phase, since each enters its domain through a two-flop synchronizer of that domain's clock, in both directions. Transfers at the first two rising edges of its clock with the reset low still take place, and from then on the ready and valid outputs of that domain are 0, so no port accepts or offers a transfer. The PMEM specification (section Resets) gives the exact edges and the reasons for the lengths below, and the PMEM interface (section Resets at the ports) what each port shows.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 32 ``clk`` cycles with ``clk`` running
     - Clears all core state, the APB registers included, while the macros keep their contents. A pass cut off by the reset leaves its destination copy partly written. Write-backs that arrive during the reset are ignored, so the butterfly array need not be reset with PMEM as long as it returns every write-back within 24 cycles. The APB side answers every access with an error until it sees the core out of reset. The core leaves reset on the second rising ``clk`` edge after ``rst_n`` rises, and the banks one cycle later, and the core accepts a command in the fourth cycle after that edge.
   * - ``presetn``
     - 4 ``pclk`` cycles with ``pclk`` running
     - Clears only the APB bridge. An access in progress is abandoned, and a write in progress may or may not take effect. The core and every ``clk`` port carry on.

In shift mode both resets are held high. ``scan_en`` and ``test_mode`` are high in shift and tied low in functional use.

Pins and edges
--------------

=====  ================================================================================================================  =====
edge   pins                                                                                                              layer
=====  ================================================================================================================  =====
south  ``bf_rd_data``, ``bf_rd_valid``, ``bf_wb_data``, ``bf_wb_valid``, scan chains 6 to 9                              M5
north  ``fd_fill_*``, ``fd_drain_*``, scan chains 2 to 5                                                                 M5
west   ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``seq_*``, ``apb_*``, ``scan_en``, ``test_mode``, scan chains 0 and 1  M4
=====  ================================================================================================================  =====

The south edge carries 1,026 butterfly pins, each on a track. They follow the rule below, and the South-edge pin order document lists every run of pins in the routed top (the CSV lists every pin).

* Column c (banks c and c+4) carries lanes 2c and 2c+1, that is bits 128c to 128c+127 of both buses, and lanes run west to east in the order 0 to 7.
* The western half of the column holds ``bf_rd_data[128c]`` to ``bf_rd_data[128c+127]`` in ascending order from west to east, and the eastern half ``bf_wb_data`` over the same bits in the same order. Within each half, lane 2c comes first, and slot 2p of a lane (its bits 0 to 31) comes before slot 2p+1.
* The pins of a half are spread evenly, about 0.35 um apart, between 0.5 um inside the column's edge and 0.75 um from its middle.
* The middle of column c holds the scan ports of the south bank's chain (``scan_in[6+c]`` and ``scan_out[6+c]``), straight across the edge strip from that bank's own scan pins.
* ``bf_rd_valid`` and ``bf_wb_valid`` sit in the channel between columns 1 and 2. No other pins lie in the channels.

The north edge follows the same pattern at 64 bits a lane, with fill lane j in the western half of column j, drain lane j in the eastern half, the four handshakes in the channel between columns 1 and 2, and the north banks' scan ports in the middle of each column. Slot 2p of a read beat is butterfly p's top input and slot 2p+1 its bottom input, and the write-back returns the two outputs in the same slots. Which coefficient each slot carries in each beat is in the bank-mapping specification (section South port).

Scan chains
~~~~~~~~~~~

=====  ===========  ============  ========  ===============================================
chain  ``scan_in``  ``scan_out``  clock     flops
=====  ===========  ============  ========  ===============================================
0      bit 0        bit 0         ``clk``   top level, ``clk`` domain
1      bit 1        bit 1         ``pclk``  top level, ``pclk`` domain
2+b    bit 2+b      bit 2+b       ``clk``   partition ``u_bank<b>``, passed through the top
=====  ===========  ============  ========  ===============================================

The scan flops are ASAP7 ``SDFH``, which have only an inverted output, so the chains invert at each flop. In the top of release 2.0, chain 0 holds 5,897 flops, chain 1 holds 83 and each bank chain 3,249, the same counts as in release 1.3 (the scan simulation of the clean ``make signoff`` of commit af41303, release 2.0: bank run 15, top run 26). The order of each chain comes with the routed netlists. The only flops outside the chains are the ten synchronizer flops and the spare registers (132 at the top and 63 in each bank), which have no scan input. Each scan port has 4 ns of the 10 ns shift period outside the block.

Power
-----

PMEM has one supply, ``VDD`` and ``VSS``, at 0.70 V nominal and timed at 0.63 V. The testbench's workload run (twelve forward and twelve inverse stages while the other polynomial is filled and drained, functional mode, TT) draws 211.1 mW in the top's sign-off run of the clean ``make signoff`` of commit af41303 (release 2.0: bank run 15, top run 26), of which the eight banks take 189.7 mW (23.71 mW each in the partition's sign-off of the same build, from the partition bench's own workload) and the top's own cells 21.4 mW. Release 1.3 drew 210.68 mW (23.75 mW a bank) and release 1.2 210.66 mW. Release 1.1 drew 251.1 mW, 28.8 mW in each bank, before each SRAM had a clock gate of its own. Each rail carries about 302 mA at 0.70 V. The sign-off counts no glitch power, and takes the SRAM's power from its model plus the 3.0 mW per macro of the specification, so these are estimates. A chip's budget takes the block sixteen times.

Leakage (``make leakage``, the static timer on the final netlists at the Liberty's default signal probabilities) is given below. The SRAM model has one corner, so the macros' part is the same at SS and TT.

=========  ======  ==========  ===========  ==========
level      corner  cells, mW   macros, mW   total, mW
=========  ======  ==========  ===========  ==========
pmem_bank  TT      0.0147      0.5156       0.5303
pmem_bank  SS      0.1091      0.5156       0.6247
pmem       TT      0.1987      4.1248       4.3235
pmem       SS      1.4283      4.1248       5.5531
=========  ======  ==========  ===========  ==========

The figures are those of the clean ``make signoff`` of commit af41303 (release 2.0: bank run 15, top run 26), as ``make leakage`` prints them. The top's figures hold its eight partitions. Of that, the 636 spare clusters of the whole block leak about 0.003 mW at TT, 5.1 nW each (PMEM specification, Floorplan, Spare cells). In release 1.3 the partition's figures were 0.530 mW at TT and 0.621 mW at SS, and the top's 4.312 and 5.478 mW. In release 1.2 the top's were 4.315 mW at TT and 5.492 mW at SS; ECO 1's threshold swaps took more than its new cells add. In release 1.1 they were 4.350 mW at TT and 5.712 mW at SS (runs/power_1_1.rst), and the partition's 0.535 and 0.655 mW; release 1.2 has fewer SLVT cells in the partition (4.1% against 7.5%) and fewer hold buffers at the top (1,841 against 2,432).

The top is fed from the bump plan in ``signoff/pmem.bumps.toml``, a 16 um bump on every fourth M9 strap of its rail, 43.2 um apart along a row and 38.7 um between rows, with the VSS array offset by half a step in both directions. Static drop is held to 2.0% at the top and 0.5% in the partition, 2.5% in all.

====  =====  ========  ===============  ===================  ====================  =====
rail  bumps  current   mean per bump    drop at the top      drop in a partition   sum
====  =====  ========  ===============  ===================  ====================  =====
VDD   70     302 mA    4.3 mA           1.61%                0.31%                 1.92%
VSS   54     302 mA    5.6 mA           1.80%                0.28%                 2.08%
====  =====  ========  ===============  ===================  ====================  =====

The drops are those of the clean ``make signoff`` of commit af41303 (release 2.0: bank run 15, top run 26), and the sum is the project's own check. In releases 1.2 and 1.3 the top dropped 1.46% on VDD and 1.73% on VSS, with the same partition figures. The package must give each rail at least this bump density over the block, because sign-off takes every bump as an ideal source on M9.

Models against the flat layout
------------------------------

The top is signed off with the partition's timing model, and a chip team that places PMEM times it through the top's model. ``make model-compare`` holds both models against the layouts they stand for, in functional mode at SS, TT and FF. For the partition it times the top twice for each corner, once with the partition's model in all eight placements and once flat with the partition's netlist and extraction under each instance. For every partition pin it takes the worst path through the pin on both sides, late and early, and compares their slacks. Inputs give setup and hold (the path to the first register inside), and outputs give the late and early clock-to-output (the path from the last register to the top's register). For the top's own model it places ``pmem_CORNER.lib`` once in a netlist with the top's ports (``scripts/model_context.py``) and compares it with the top flat, both levels' netlists and extraction, by the worst slack from every input port and to every output port. Both sides leave out the credit for common clock paths, which belongs to one launch and capture pair.

Both sides read the hand-off constraint files, whose port budgets count from one named register. The project's constraint files find that register anew in each session from the mean clock arrival of the registers the session sees. With the partition's model that is a top register (``fill_beat_data[145]``, 311.27 ps early at SS), and flat it is a register inside a bank (``u_bank2/forward2_q[37]``, 302.70 ps), so an earlier form of this comparison moved every path from a top port by 8.6 ps and showed it as hold optimism on ``scan_in``. The top's own comparison takes the reference pin off the hand-off file, since that register lies inside the top's model, so its port delays count from the clock's edge at ``clk``. Its slacks are meaningful only as differences between the two sides.

The comparison uses path slacks because a hierarchical pin has no timing point of its own in the flat layout. The timer reports the arrival and required time of the net's driver there, so a comparison at the pin leaves out the wire between the driver and the pin (26 to 29 ps into ``u_bank4/wr_hi_data[21]`` in top run 11).

A check fails on a pin or port that one side times and the other does not, on a partition pin whose worst path leaves the placement, and on any arc whose model slack is larger than the flat slack by more than 1 ps. A failed session keeps its rows in ``build/checks/model_compare/flat_func_CORNER.rejected`` (``top/`` for the top's model). ``make model-compare-selftest`` shows each failure once: a model session that lacks a pin, one that stops short, a partition view whose setup arcs on ``drain_row[3]`` are 2 ps shorter than written, hand-off constraints that count ``clk`` from a ``pclk`` register, and a top view whose setup arcs on ``fd_fill_valid`` are 2 ps shorter. Each of the five fails as expected.

Joint inputs behind the partition's outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer counts the inputs of a gate that carry one signal as switching together, which makes the gate's early edge sooner and its late edge later. Flat, it sees that ``drain_data_valid`` of the four banks of one row come from equal registers (the drain engine's ``bank_valid`` bits of one row are equal, and each bank delays its bit by four registers), and so do ``rd_data_auto`` of all eight banks. The top's OR trees that join them are then timed with the spread. ``report_dcalc`` on ``remap16061``, the OR2 behind ``u_bank6/drain_data_valid`` and ``u_bank7/drain_data_valid``, shows it at SS:

==========================  =================  =================
timing of B to Y in ps      rise, early/late   fall, early/late
==========================  =================  =================
flat                        28.84 / 43.09      43.45 / 49.50
with the view as written    42.64 / 43.09      43.67 / 44.13
==========================  =================  =================

The flat report adds the line ``Inputs that switch together: delay -13.682, slew -15.152`` to the early rise. A view hides its registers, and ``write_timing_model`` marks an output as carrying the signal of another pin (``same_signal``) only where no register lies between them, so the top timed 20 such gates one input at a time. That was most of the output optimism, up to 28.0 ps early on ``u_bank6/drain_data_valid`` at SS.

``flow/common/final_views.tcl`` now runs ``flow/common/view_signals.tcl`` after writing each view. It marks every clocked output that no memory feeds with ``same_signal`` naming one input of its registers' cone (``drain_data_valid`` follows ``drain_valid``, ``rd_data_auto`` follows ``rd_kind[0]``). It takes the input that feeds the fewest outputs, never names one input for two outputs, and never names a clock, an input held by case analysis or ``bank_id``, which the top ties in every placement. Two placements whose named inputs carry one signal then have outputs that carry one signal. The mark can also join outputs that differ by another input of their cone. That only widens the top's timing: with the marked views 266 top gates are joint that are not joint flat (the output pessimism of up to 34 ps below), and the top's worst setup and hold slack at SS are unchanged. All 20 gates that are joint flat are joint with the marked views.

Reset inputs
~~~~~~~~~~~~

``rst_n`` and ``presetn`` have no input budget: their constraint is ``set_max_delay -ignore_clock_latency 1000`` to the first flops of the reset synchronizers (doc/constraints.rst). ``write_timing_model`` writes every setup arc as the data delay to the register, less the clock latency to it, plus the register's check, which is the requirement at the view's clock pin for a budget that counts from the clock edge. The parent's timer leaves the latency out of this budget too, so the top's view promised the whole internal latency of about 270 ps more setup on ``rst_n`` than the layout gives (283.1 ps at SS in top run 11, 272.7 ps in the clean build of commit 0d55811) and 40 to 42 ps on ``presetn``. The constraint files now name these inputs and their limit (``latency_free_inputs``, ``latency_free_limit``), and ``flow/common/view_latency.tcl`` writes their setup arcs again in each view: every entry becomes the largest data delay plus setup check over the registers of the arc's clock that the input reaches, at the entry's input transition, timed in the view's session with the budget's own exception.

Input buffers at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~

A view gives each input one lumped pin capacitance. The inputs' port buffers stood up to 44 um from their pins in the partition and up to 80 um at the top (``seq_cmd``), so the parent's driver saw a resistive net in the flat layout, shielded from its far end, and a lumped load through the view. With the same driving cell the flat driver switched sooner: on ``seq_cmd[23]`` the driving cell took 13.8 ps flat and 16.7 ps through the view, and the view's hold arc came out 2.95 ps optimistic at SS. The partition's inputs showed the same, up to 1.4 ps at FF. The placement stage now moves each input's port buffer beside its pin and fixes it there (``flow/common/port_buffers.tcl``), and no buffered input is optimistic since. Four of the top's scan inputs (``scan_in[3]``, ``[4]``, ``[6]`` and ``[9]``) reach their port buffer through a buffer that placement repair adds for wire length; that buffer is now the pin's first cell and moves to the pin the same way. Left 75 um inside, it had made the top's view optimistic for hold at ``scan_in[6]`` by 1.7 to 2.5 ps. Giving the unbuffered scan inputs a new buffer at the pin instead had moved the layouts so that the top missed setup by 19 ps, and was not kept.

The clock pin is an input too. In the partition it drove 44 um of wire to the tree's root, which the view gave as 7.7 fF of pin capacitance; the top's driver switched later through the view than in the flat layout, so every clock-to-output arc of the view came out late, pessimistic for setup and optimistic for hold, by about the same amount on every output. The partition's clock pin now drives one buffer beside it, and the tree is built behind it (``flow/common/cts.tcl``).

Extraction
~~~~~~~~~~

Both sides of the comparison read the final extraction of each level, which is now sign-off's own (doc/constraints.rst, Hold margins). The comparison was not run on one layout with both extractions.

Tried and not kept
~~~~~~~~~~~~~~~~~~

``write_timing_model`` keeps only some load points in each clock-to-output delay table (five of seven, say). A script that timed the missing points in the view's session and wrote every table on every load point reproduced the written entries to 0.02 ps, and left the early output figures as they were, so the interpolation is not their cause and the script was dropped. Output buffers fixed beside their pins did not change them either, and lengthened the top's scan outputs by 30 ps.

Early times at the partition's outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before release 1.2 the partition's early clock-to-output arcs were up to about 2 ps optimistic at SS, 1.6 ps at TT and 1.3 ps at FF, and nearly every output was a little late through the view. The common part came from the clock pin's 44 um of wire into the tree (Input buffers at the pins), and the clock pin buffer of release 1.2 took the mean early pessimism over the 1,240 output arcs at SS from -0.19 to +0.26 ps and the setup and hold arcs to within 0.1 ps. What remains lies at single outputs that drive long top nets. In release 1.3 the worst arcs were 1.85 ps at ``u_bank4/rd_data[14]`` (SS) and 1.60 and 1.57 ps at ``u_bank6/rd_lo_dest[2]`` (TT, FF), whose buffer drives 14 um inside the partition and 70 um of top wire to one gate. In release 2.0 they are 1.47, 1.31 and 1.03 ps, all at ``u_bank4/rd_data[36]`` (SS, TT and FF, Results). On the same partition layout these figures moved by up to 0.43 ps between two top layouts (runs/pmem_19.rst). The view's table is right for a lumped load: it reproduces the partition's own timing at every load point to 0.02 ps. At the parent, the timer reduces the top net to a pi model and works out an effective capacitance from the driver's tables; in release 1.1 it got 13.77 fF through the view for ``u_bank6/rd_data[25]``, where flat timing got 13.06 fF for the output buffer on the same net. That difference in the effective load is the lead we have, but not a confirmed cause: output port buffers of BUFx6f, whose delay rises about a third as fast with the load, left the figures as they were. The item stays open: ``make model-compare`` fails on these arcs.

Results
~~~~~~~

The table gives, for the clean ``make signoff`` of commit af41303 (release 2.0: bank run 15, top run 26), the range of the flat slack less the model slack over the timed pins of each placement, and over the top's ports, in ps. A negative figure means the model promises more than the layout gives. The session files are ``build/checks/model_compare/flat_func_CORNER.rejected`` for the partition, whose sessions failed, and ``top/flat_func_CORNER.tsv`` for the top, whose sessions passed, and ``scripts/model_compare_table.py`` wrote the table from their ``compare`` rows.

=========  ======  ================  ===============  ===============  ===============
placement  corner  setup             hold             output late      output early
=========  ======  ================  ===============  ===============  ===============
u_bank0    SS      -0.0 to +0.0      +0.0 to +0.0     +0.2 to +30.1    -0.8 to +7.6   
u_bank1    SS      +0.0 to +0.1      -0.0 to +0.0     +0.3 to +30.4    -0.5 to +6.4   
u_bank2    SS      -0.0 to +0.0      -0.0 to +0.0     +0.2 to +29.8    -1.1 to +39.0  
u_bank3    SS      -0.1 to +0.0      -0.0 to +0.0     +0.3 to +29.9    -0.5 to +36.8  
u_bank4    SS      -0.0 to +0.0      +0.0 to +0.1     +0.4 to +32.4    -1.5 to +10.9  
u_bank5    SS      +0.0 to +0.1      -0.0 to +0.0     +0.4 to +32.4    -0.8 to +10.1  
u_bank6    SS      -0.0 to +0.0      +0.0 to +0.1     +0.5 to +31.8    -1.1 to +39.0  
u_bank7    SS      -0.1 to +0.0      +0.0 to +0.1     +0.3 to +30.5    -0.9 to +36.5  
top        SS      -0.2 to +0.3      -0.2 to +0.2     +0.3 to +1.1     -0.2 to +1.0   
u_bank0    TT      -0.0 to +0.1      -0.0 to +0.0     +0.1 to +22.7    -0.7 to +6.7   
u_bank1    TT      -0.0 to +0.1      -0.1 to +0.0     +0.0 to +23.1    -0.4 to +7.7   
u_bank2    TT      -0.0 to +0.1      -0.0 to +0.0     +0.1 to +21.8    -1.0 to +22.7  
u_bank3    TT      -0.0 to +0.1      -0.0 to +0.0     +0.1 to +21.4    -0.4 to +22.6  
u_bank4    TT      -0.0 to +0.0      -0.0 to +0.0     +0.1 to +24.4    -1.3 to +8.1   
u_bank5    TT      -0.0 to +0.1      -0.1 to +0.0     +0.1 to +24.4    -1.0 to +7.3   
u_bank6    TT      -0.0 to +0.1      -0.0 to +0.0     +0.1 to +23.8    -1.0 to +22.7  
u_bank7    TT      -0.0 to +0.1      -0.0 to +0.1     +0.1 to +23.1    -0.8 to +22.5  
top        TT      -0.1 to +0.2      -0.2 to +0.2     +0.2 to +0.6     -0.2 to +0.8   
u_bank0    FF      +0.0 to +0.1      -0.1 to +0.0     +0.0 to +19.5    -0.7 to +7.0   
u_bank1    FF      -0.0 to +0.1      -0.0 to +0.0     +0.0 to +19.7    -0.3 to +7.1   
u_bank2    FF      +0.0 to +0.1      -0.1 to -0.0     +0.0 to +18.4    -0.7 to +19.7  
u_bank3    FF      +0.0 to +0.1      -0.1 to -0.0     -0.2 to +18.0    -0.4 to +19.5  
u_bank4    FF      -0.0 to +0.0      -0.0 to +0.0     +0.1 to +20.9    -1.0 to +6.1   
u_bank5    FF      -0.0 to +0.1      -0.0 to +0.0     +0.1 to +21.0    -0.7 to +6.6   
u_bank6    FF      -0.0 to +0.0      -0.0 to +0.0     -0.1 to +20.3    -0.7 to +19.6  
u_bank7    FF      -0.0 to +0.0      -0.0 to +0.0     +0.0 to +21.0    -0.7 to +19.3  
top        FF      -0.1 to +0.2      -0.1 to +0.2     +0.1 to +0.4     -0.1 to +0.8   
=========  ======  ================  ===============  ===============  ===============

The comparison fails at every corner, on the partition alone. Its sessions reported 9 arcs beyond 1 ps at SS, 6 at TT and 2 at FF, all of them early clock-to-output arcs, at most 1.47, 1.31 and 1.03 ps, each time at ``u_bank4/rd_data[36]``. Their cause is not confirmed (Early times at the partition's outputs). Release 1.3 had 9, 8 and 5 such arcs, at most 1.85, 1.60 and 1.57 ps, and release 1.1 had 99, 59 and 4, at most 1.85, 1.64 and 1.12 ps, so release 2.0 is lower than both at every corner. No setup or hold arc of the partition is beyond 0.1 ps. The top's own model is nowhere more than 0.2 ps optimistic, at any port or corner, where release 1.1 had ``scan_out[8]`` 1.26 ps early at SS and the hold of ``scan_in[6]`` 1.02 and 1.11 ps optimistic at TT and FF.

The flat timing check across both levels (Own sign-off checks, section Flat timing) times the whole design without the models, so the optimism above does not hide a miss there. It matters wherever a model stands in for its layout: in the top's own sign-off, and in any chip-level run through the top's model.

The model sessions also check the reference pin that the hand-off constraint files name for the port budgets. Its clock arrival, midway between early and late, must lie within 5% of the period or 30 ps of the mean arrival, whichever is less, at every corner (the limit of the clock check for ASAP7 in the sign-off's timing help). In the build of af41303 the ``clk`` reference (``fill_beat_data[145]``) is 0.71 ps late against the mean at SS, 0.62 ps late at TT and 0.33 ps early at FF, and the ``pclk`` reference (``u_apb.request_data[9]``) within 0.05 ps, in both modes. Release 1.3 (ea87ef7) picked its reference at the slow corner alone, and its ``clk`` reference (``u_wr_xbar.wr_lo_data[35]``) was 2.54 ps early at FF. In release 1.2 (60fe004) the ``clk`` reference was ``bf_rd_data[404]``, 1.35 ps from the mean at FF. The flat check's worst hold, at the input port ``fd_fill_data[239]``, is 4.8 ps, where the top's own sign-off, which takes each corner's own mean, reads 4.9 ps at the same end. In release 1.3 they were 2.2 and 4.6 ps, and the reference's 2.54 ps at FF accounted for most of that difference. The self-test gives ``clk`` a ``pclk`` register as its reference, and the session fails.

What was not checked
--------------------

* Both models were compared in functional mode only. The views are written from the functional constraint files, because a Liberty view holds one mode and the flow writes one view a corner, so they have no arcs of ``scan_en`` and ``test_mode``, which that mode holds at 0. The shift mode is given by its constraint files alone. The ``scan_in`` and ``scan_out`` arcs are in the models and are compared in functional mode.
* ``bank_id``, ``scan_en`` and ``test_mode`` are constant in functional mode on both sides, and ``rd_data_valid`` drives nothing at the top, so these pins have no figure. At the top, ``scan_en`` and ``test_mode`` have none either.
* The views of the build of af41303 were written by its own ``make signoff``, whose view rules list every script that the view session sources.
* The partition model's early output optimism at single outputs is not fixed, so ``make model-compare`` fails (Results).
* The SRAM has a typical timing view and no layout, so the GDS holds empty macros and every figure that rests on the SRAM is an estimate.
* The reference pin of the top's hand-off constraint files is checked against the mean at every corner (above). The partition's hand-off files name a pin inside the partition, and that pin was not checked against the partition's own mean.
* The pin order and edges above are those of top run 11. Sign-off's ``rebuilt`` check found the pin order of top run 26 equal to the committed one in the clean ``make signoff`` of commit af41303. A later top run may move pins, and the committed pin order then differs from the build until ``make pin-order-doc`` runs.
