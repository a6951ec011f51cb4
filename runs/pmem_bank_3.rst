Bank runs 3 and 4: partition sized from the new synthesis
=========================================================

The pairing buffer now has 26 entries, and the bank synthesizes to 10,355
cells, 3,249 of them registers, with 78 clock gates (three for each buffer
entry):

.. code-block:: text

   Note: [FLOW-040] 10355 cells, 3249 of them registers, area 4500.3; the clock
   of 1000 ps is met with 6 ps to spare, by an estimate of the layout

The old partition (76.9 x 112.05 um) had been drawn to the plan's 112 um
height, which left the top with an empty column of about 110 um at its
west end. Both levels are now sized together from this netlist.

Sizes
-----

The partition must start at 53%. After the scan swap the floorplan netlist
holds 1,985.3 um2 of standard cells (the swap adds 294 um2, or 0.090 um2 a
flop) beside 2,809.0 um2 of SRAMs, so the bank core needs
4,794.3 / 0.53 = 9,046 um2.

The top stacks, from south to north, a core margin of 1.08 um, the
butterfly strip (10.26 um), the south bank row, the band (54 um), the north
bank row, the fill/drain strip (8.1 um) and 1.08 um again. Across it lie a
core margin of 0.432 um, the west end (10.8 um, below), four banks with
three gaps of 8.208 um, the 4.32 um keep-out east of the last bank and
0.432 um. For a bank of w by h:

.. code-block:: text

   top height  H = 2h + 74.52
   top width   W = 4w + 40.608
   3:2         W = 1.5 H, so 4w = 3h + 71.17
   bank core   (w - 0.432) (h - 1.62) >= 9,046 um2

These give h = 99.2 um and w = 92.2 um. On the row height (0.27 um) and
the 0.432 um step that keeps the bank pins on the top's M5 tracks, the bank
is 92.88 x 99.36 um (core 92.448 x 97.74 um, 53.1%) and the top
412.128 x 273.24 um (1.508:1). The first estimate of 89 x 97 um would have
given the bank a core of 8,400 um2 and 57% at the start.

The SRAM stacks keep their place against the north edge on the 2.16 um
grid (rows at y = 12.96 and 56.16 um). That leaves a south strip of
11.3 um under them for the port registers, and a middle column of 56 um
between the keep-outs. The 404 pins fit along the 92.88 um south edge.

The west end of the top holds the command port, the APB registers and the
synchronizers. In top run 4 they took 128 um2 with the buffers of the west
pins. At the placement density of 0.6 that is 4 um of the band's 54 um
height, so we give it 6.48 um of rows (1.6 times the need) beside the
4.32 um keep-out of banks 0 and 4, which is 10.8 um. The rows of that
width beside the banks still get a tap at each end. The 8.208 um gaps are
below twice the keep-out, so the channels hold no rows, and stay under the
specification's limit of 10 um.

Runs
----

Run 3 used a width of 92.016 um, from an estimate of the swap (0.073 um2 a
flop), and started at 53.6%. Run 4 has the width above and starts at
53.1%.

The legal placement of run 3 first failed, because a tap column now fell
inside the east hold strip:

.. code-block:: text

   [WARNING DPL-9532] 158 of them are fixed and lie under a placement
   blockage, first TAP_TAPCELL_ROW_45_2_792.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The strips were drawn with the SRAMs, before the taps existed, at a fixed
distance from the keep-out. They are now drawn after the taps
(``hold_strips.tcl``), start behind the end cap at the pin edge and stop
at the next tap column. In run 4 both are 5.0 um wide
(18.576 to 23.576 um and 69.304 to 74.304 um).

The worst path is still the negation against the pass modulus
(``modulus_q[0]`` to ``rd_data[15]``, 25 cells with nine full adders in
its carry chain), and the write port arbitration is next
(``rd_kind_q[0]`` to ``ram_wdata_q[58]``, +65.6 ps). The setup repair
found nothing to do.

=====================  ========  ========  ========
Figure                 Run 2     Run 3     Run 4
=====================  ========  ========  ========
die                    76.896 x  92.016 x  92.88 x
                       112.05    99.36     99.36 um
utilization (start)    53.7%     53.6%     53.1%
setup WNS              +51.2 ps  +75.3 ps  +65.0 ps
setup TNS              0         0         0
hold WNS (ideal)       -11.3 ps  -9.9 ps   -11.1 ps
cells                  9,682     11,743    11,740
standard cell area     1,810.8   2,083.1   2,092.2 um2
SLVT share             2.9%      6.5%      4.5%
clock gates            72        78        78
=====================  ========  ========  ========

The 78 gates are three for each of the 26 buffer entries (placement,
low half, high half), so the count follows ``PAIR_DEPTH``. All 78 clock
gates of the netlist are in the placed database, although
``ICG*`` is on the list of cells that the flow may not use. The chain
holds all 3,249 flops, every one on ``clk``. A trial global route of run 4,
outside the flow and without a clock tree, ended without overflow at
+50.5 ps (M4 30% and M6 20% used). Clocks are ideal, and hold is left to
the clock tree stage.

Run 4 is now the run that CI repeats. From an empty build folder,
``make ci-flow ci-early`` took 4 min 25 s on 8 threads: the bank flow with
its checks and the equivalence proof (equal to the RTL with ``scan_en``
held at 0) in under a minute, then the early sign-off of the bank on its
placed DEF and of the top on its netlist. The top's sign-off reads the
bank at the slow, typical and fast corners, and the flow wrote only the
slow view, so its early run first stopped:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 0 s
           error run: corner TT: there is no file build/pmem_bank/views/pmem_bank_TT.lib

The views are now written at all three corners, each in a session of its
own with the libraries of that corner, and the early runs of both levels
pass (4 and 3 checks, the lock comparison not applicable in the scratch
copy, which had no lock folder beside it).
