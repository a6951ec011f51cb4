PMEM integration notes
======================

PMEM is one NTT cluster's coefficient store, so the accelerator places it sixteen times. It is a hard block with eight placements of one hardened partition (``pmem_bank``) inside it. The ports, registers and protocols are in doc/interface.rst, and the floorplan and the reasons behind it in doc/specification.rst.

The design is at the trial-netlist stage. Nothing below is signed off yet, and the last section lists what is still open.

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
     - Timing model of the routed partition at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C), functional mode, written without input drivers.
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

The butterfly array must return its write-backs in order, one per read beat, within 24 cycles of the read beat. Stages run back to back up to a butterfly latency of 15 cycles with the built pairing-buffer depth of 24, and up to 7 cycles at all accepted depths (the butterfly array is planned at 6).

South-edge pin order
--------------------

The south edge carries ``bf_rd_data``, ``bf_wb_data`` and their two valid signals, 1,026 pins on M5. The file with each pin's position will be written from the routed layout. The order follows this rule, so that the butterfly array can plan its north edge now:

* Lanes run west to east in the order 0 to 7. Lanes 2c and 2c+1 lie under column c (banks c and c+4), lane 2c in the western half of the partition's width and lane 2c+1 in the eastern half. No pins lie in the gaps between partitions.
* Within a lane p the bits run west to east in ascending order, bit 64p to 64p+63, so slot 2p (bits 0 to 31 of the lane) comes first and slot 2p+1 after it.
* Read and write-back bits of the same position sit side by side, ``bf_rd_data[i]`` west of ``bf_wb_data[i]``, so a lane takes 128 pins.
* ``bf_rd_valid`` and ``bf_wb_valid`` sit together at the middle of the edge, between lanes 3 and 4.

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

The scan flops are ASAP7 ``SDFH``, which have only an inverted output, and the chains invert at each flop. The chain order and lengths come with the routed netlists. The reset synchronizers are the only flops outside the chains. ``scan_en`` and ``test_mode`` are shared by all chains, and each scan port has 4 ns of the 10 ns shift period outside the block.

Power
-----

PMEM has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal and timed at 0.63 V. The top carries its grid on M8 and M9 and is fed from bumps, each rail on a grid of at most 50 um pitch with VSS offset by half a pitch from VDD, about 54 bumps per rail. Sign-off takes them as pad-sized source points on M9, so the cluster's bump plan must supply at least that density over the block. A partition's supply pins are its M6 straps, which the top joins from M8 through M7 via pads.

Static IR drop is held to 2.0% at the top and 0.5% in the partition, 2.5% in all, with 3 mW assumed in each of the 32 macros (96 mW). The plan's figure of about 2 W/mm2 gives about 0.26 W (0.4 A) for the block, an estimate until the workload run gives the activity for power.

Not yet signed off
------------------

The design is at the trial-netlist stage:

* The bank partition has been synthesized and placed on trial. The top level has not been laid out, and there is no routed database, SPEF or Liberty at either level yet.
* The partition's trial netlist has about 8,800 cells, well below the plan's 20,000, so the partition came out about 77 um wide at 53%. The top outline of about 444 by 296 um assumed 96 um, and it will be set when the top floorplan is drawn (see doc/specification.rst, Heights and widths).
* The SRAM has only a typical timing view and no layout. Its timing is derated by 10%, and all figures that rest on it are estimates.
* The south-edge pin file, chain lengths and power figures come only from the routed layout.
* Sign-off has not been run on either level, and whatever it finds open will stand in ``signoff/pending`` with its figure.
