Bank run 1: first synthesis and placement
=========================================

The first synthesis of the bank gave 8,756 cells, 3,048 of them registers,
and 1,447.6 um2 of standard cells beside the four SRAMs (2,809 um2). That is
well under half of the 20,000 cells that the plan assumed, so the partition
was sized from this netlist rather than from the plan:

.. code-block:: text

   Note: [FLOW-040] 8756 cells, 3048 of them registers, area 4256.8; the clock
   of 1000 ps is met with 4 ps to spare, by an estimate of the layout

The SRAM stacks fix the height. Two macros of 42 um and a 1.2 um gap, on the
2.16 um step that puts every SRAM pin on an M4 track, leave a south strip of
about 24 um for the port registers in a die of 112.05 um (415 rows). The
width then follows from the starting utilization. With the scan flops in
(SDFH is 0.073 um2 larger than DFFHQN) the floorplan netlist holds
1,727 um2 of cells, and a core of 76.46 x 110.43 um gives 53.7%. The die is
76.896 x 112.05 um, a multiple of 0.432 um in width, so the top can place the
bank with its pins on the M5 tracks.

Placement met the clock with room to spare. The worst path runs through the
port arbitration of the SRAM write data (26 cells):

.. code-block:: text

   Startpoint: fill_macro_q[0]$_DFF_P_
   Endpoint: ram_wdata_q[135]$_DFF_P_
                              847.2   data arrival time
                               89.7   slack (MET)

The picture shows the logic packed at the placement density of 0.6 into the
lower two thirds of the middle column and the south strip. The strips of
40% density beside the SRAM pins stayed empty, as intended for hold buffers.
The upper SRAMs are fed over 20 to 30 um of wire, which the timing allows.

A first try put the low-density strips right against the keep-outs. The
legal placement then failed (DPL-0033), since 632 end caps of the cut rows
lay under the strips. The strips now begin two end-cap widths away.

=====================  ========
Figure                 Run 1
=====================  ========
setup WNS              +89.7 ps
setup TNS              0
hold WNS (ideal)       -7.2 ps
overflow (placement)   0.0999
cells                  9,931
standard cell area     1,820.9 um2
utilization            54.8%
SLVT share             6.2%
=====================  ========

Clocks are ideal at this stage; hold is left to the clock tree stage.
