PMEM integration notes
======================

PMEM is one NTT cluster's coefficient store, so the accelerator places it sixteen times. It is a hard block with eight placements of one hardened partition (``pmem_bank``) inside it. The ports, registers and protocols are in doc/interface.rst, and the floorplan and the reasons behind it in doc/specification.rst.

The design is not signed off. The bank partition is routed and passes its sign-off run on every layout, timing and deck check, while its testbench coverage and mutant score are still short. The top level is routed with the banks merged into its GDS, and its sign-off run still fails setup on two scan paths and the top's share of the IR drop. The last section lists what is open, and runs/ holds the figures of every run.

Hand-off views
--------------

The Makefile builds every view from one checkout with the installed tools. All views come from one passing build, and none is committed.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - view
     - level
     - contents
   * - GDS
     - ``pmem``
     - The block with its eight partitions merged in. The ASAP7 platform has no layout for ``fakeram_256x64``, so the macros appear as references without contents, and a real SRAM must take their place.
   * - GDS
     - ``pmem_bank``
     - The partition on its own, as placed eight times.
   * - LEF
     - ``pmem_bank``
     - Abstract with the 402 signal pins on the band-facing edge (M5), supply pins on the M6 straps, and obstructions on M1 to M6.
   * - Liberty
     - ``pmem_bank``
     - Timing models of the routed partition at the slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C) corners, functional mode, each written in a session of its own without input drivers.
   * - netlist
     - both
     - Routed Verilog netlists with the scan chains stitched.
   * - SPEF
     - both
     - Extracted parasitics of each routed level. ASAP7 has one set of RC rules, so there is one SPEF per level.
   * - SDC
     - both
     - ``constraints/pmem.func.sdc``, ``constraints/pmem.shift.sdc``, ``constraints/pmem_bank.func.sdc`` and ``constraints/pmem_bank.shift.sdc``, arranged by clock and interface, with doc/constraints.rst.
   * - mapping
     - both
     - doc/bank_mapping.rst, the word, bank, row and slot tables of all passes, generated from the reference model.
   * - pin order
     - ``pmem``
     - The south-edge pin order for the butterfly array, written from the routed layout (see below).

Flat timing across both levels is closed on the extracted parasitics of both levels, with the partition netlist and SPEF read into each of its eight instances. The partition Liberty is for reading the block at the top level and for budgeting, not a substitute for that flat run.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - signal
     - to provide
   * - ``clk``
     - 1.0 GHz on the west edge, from the cluster's core clock. Port budgets count from the mean clock arrival at PMEM's registers, so the cluster tree should deliver its neighbours' clocks aligned with that mean (sign-off reports it as ``clock_latency_ns``).
   * - ``pclk``
     - 100 MHz on the west edge, from the APB clock. It needs no phase relation to ``clk``.
   * - ``rst_n``
     - Active low, asserted asynchronously, released in any phase. Low for at least 32 ``clk`` cycles with ``clk`` running. It need not be shared with the butterfly array. PMEM's path from ``rst_n`` to its gated outputs is bounded to one ``clk`` period.
   * - ``presetn``
     - Active low, asserted asynchronously, released in any phase. Low for at least 4 ``pclk`` cycles with ``pclk`` running. It is normally the APB master's own reset.
   * - shift mode
     - Both clocks at 100 MHz, ``scan_en`` and ``test_mode`` high, ``rst_n`` and ``presetn`` held high.
   * - functional mode
     - ``scan_en`` and ``test_mode`` tied low.

The butterfly array must return its write-backs in order, one per read beat, within 24 cycles of the read beat. Stages run back to back up to a butterfly latency of 17 cycles with the built pairing-buffer depth of 26, and up to 7 cycles at all accepted depths (the butterfly array is planned at 6).

South-edge pin order
--------------------

The south edge carries ``bf_rd_data``, ``bf_wb_data`` and their two valid signals, 1,026 pins on M5, each on a track. The floorplan places them by this rule, and the file with each pin's position comes with the routed layout:

* Column c (banks c and c+4) carries lanes 2c and 2c+1, that is bits 128c to 128c+127 of both buses, and lanes run west to east in the order 0 to 7.
* In the western half of the column lie ``bf_rd_data[128c]`` to ``bf_rd_data[128c+127]`` in ascending order from west to east, and in the eastern half ``bf_wb_data[128c]`` to ``bf_wb_data[128c+127]`` in the same order. Within each half, lane 2c comes first, and slot 2p of a lane (its bits 0 to 31) comes before slot 2p+1.
* The pins of a half are spread evenly, about 0.36 um apart, between 0.5 um inside the column's edge and 0.25 um from its middle.
* ``bf_rd_valid`` and ``bf_wb_valid`` sit in the channel between columns 1 and 2, between lanes 3 and 4 (x = 207.2 and 211.4 um). No other pins lie in the channels.

The first and last pin of each half, measured from the block's west edge in the placed top:

==========  ==============  ==================  =================
column      lanes           ``bf_rd_data`` x    ``bf_wb_data`` x
==========  ==============  ==================  =================
0           0, 1            11.9 to 57.2 um     58.1 to 103.5 um
1           2, 3            113.0 to 158.3 um   159.2 to 204.5 um
2           4, 5            214.1 to 259.4 um   260.3 to 305.6 um
3           6, 7            315.2 to 360.5 um   361.4 to 406.7 um
==========  ==============  ==================  =================

The north edge follows the same pattern at 64 bits a lane, with fill lane j in the western half of column j, drain lane j in the eastern half, and the four fill and drain handshakes in the channel between columns 1 and 2.

Slot 2p of a beat is butterfly p's top input and slot 2p+1 its bottom input, and the write-back returns the two outputs in the same slots. Which coefficient a slot carries in each beat is in doc/bank_mapping.rst (South port).

Scan chains
-----------

=====  ===========  ============  ========  ===========================================
chain  ``scan_in``  ``scan_out``  clock     flops
=====  ===========  ============  ========  ===========================================
0      bit 0        bit 0         ``clk``   top level, ``clk`` domain
1      bit 1        bit 1         ``pclk``  top level, ``pclk`` domain
2+b    bit 2+b      bit 2+b       ``clk``   partition ``u_bank<b>``, passed through the top
=====  ===========  ============  ========  ===========================================

The scan flops are ASAP7 ``SDFH``, which have only an inverted output, and the chains invert at each flop. In the placed top, chain 0 holds 5,755 flops, chain 1 holds 83, and each bank chain holds 3,249. The chain order comes with the routed netlists. The reset synchronizers are the only flops outside the chains. ``scan_en`` and ``test_mode`` are shared by all chains, and each scan port has 4 ns of the 10 ns shift period outside the block.

Power
-----

PMEM has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal and timed at 0.63 V. The top carries its grid on M8 and M9 and is fed from bumps, each rail on a grid of at most 50 um pitch with VSS offset by half a pitch from VDD, about 54 bumps per rail. Sign-off takes them as pad-sized source points on M9, so the cluster's bump plan must supply at least that density over the block. A partition's supply pins are its M6 straps, which the top joins from M8 through M7 via pads.

Static IR drop is held to 2.0% at the top and 0.5% in the partition, 2.5% in all, with 3 mW assumed in each of the 32 macros (96 mW). The routed partition drops 0.36% at 28.0 mW in its sign-off run. The plan's figure of about 2 W/mm2 gives about 0.23 W (0.36 A) for the block's 0.113 mm2, an estimate until the top's sign-off gives its power from the workload's activity.

Not yet signed off
------------------

The design is not signed off, and these items are open:

* The bank partition (92.88 by 99.36 um, 14,357 cells routed) has GDS and timing views at SS, TT and FF. Its sign-off run passes every layout, timing and deck check: setup +27.9 ps at SS, hold +9.3 ps at FF, IR drop 0.36% against its 0.5%, and DRC and LVS. It misses on the testbench's branch coverage (85.7%, at least 90%) and mutants (46.7%, 14 of 30 caught, at least 85%), with the workload as the only bench run of that configuration. The fast-corner hold margin of 9.3 ps will shrink to a few picoseconds once the bank is timed flat inside the top (runs/pmem_bank_5.rst).
* The top (412.128 by 273.24 um, 29,914 cells placed) meets setup at placement by +71.2 ps with ideal clocks. A trial global route found 61 tracks over in the middle of the band (runs/pmem_5.rst). Routed (runs/pmem_8.rst), it has no overflow and no router violation, and its sign-off run passes DRC and LVS but misses setup by 45.8 ps on the scan paths from the west edge to banks 3 and 7 and the IR drop (3.39% against 2.0%). Flat timing across both levels is still to run.
* The SRAM has only a typical timing view and no layout. Its timing is derated by 10%, and all figures that rest on it are estimates.
* The south-edge pin file, the chain order and the top's power and IR drop come only from the routed top.
* The scan shift simulation through every chain and the four-state simulation after reset have not been run.
* Whatever sign-off finds open will stand in ``signoff/pending`` with its figure.
