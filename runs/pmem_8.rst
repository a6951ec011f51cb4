Top run 8: clock tree, routing and GDS
======================================

The top of run 7 now goes on from placement to a routed database and a GDS
with the eight banks merged in. From the clock tree on, the banks are timed
by the views of the routed bank (``pmem_bank_5.rst``). Its abstract is the
same as that of the placed bank, so the placed top stands as it was.
Repair runs at the slow and the fast corner in one session, with a hold
margin of 10 ps, after the constraints are read again with the tree built.

Clock tree
----------

The banks keep their clock pins on ``clk``, and the tree builder balances
the top's 5,767 other sinks against the insertion delay in the banks'
views. It reaches the bank pins at about 300 ps and the top's registers at
610 to 660 ps (slow corner, placement estimates), and ``pclk`` gets a tree
of its own at the west end:

.. code-block:: text

   [INFO CTS-0901]  Latency 358.2 - 656.9 ps, skew 298.8 ps, largest slew at a register 45.5 ps, wire 21525 um
   [INFO CTS-0901]  Latency 81.1 - 81.8 ps, skew 0.7 ps, largest slew at a register 19.2 ps, wire 107 um
   [WARNING CTS-0928] By the timer the registers of clk lie 144.3 ps apart, over all ways and edges, derates included.

The top's registers therefore come about 70 ps after the banks' own
registers, which the views place 255 to 265 ps behind the pins. The tree
was left to the tree builder. A trunk of our own along the band was not
tried.

Grid and routing
----------------

The first route left 32 router violations, all between the VDD and VSS
straps on M8 (13) and M9 (19). Straps of 1.6 um need 1.0 um of spacing by
the technology LEF, and the grid had 0.4 um. With 1.0 um the top was
floorplanned and placed again, and the router closes with no violation.

At global routing the repair buffered 10,204 nets that cross the banks
against switching neighbours, which no limit asks for, and the overflow
rose to 2,449 tracks before rerouting:

.. code-block:: text

   [INFO RSZ-9972] Found 10445 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 10204 buffers in 9671 nets.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 2449.

With those cures off, the top ends with 41,600 cells instead of 51,683.

The remaining shortage is the one of the trial route of run 7: one
horizontal track on about 60 gcell edges in the south half of the band
between columns 1 and 2 (x = 180 to 230 um, y = 110 to 130 um), where the
crossbar wires turn onto the pins of banks 5 and 6. Padding the 5,465
cells in that box by two sites and legalizing them apart changed nothing
(64 edges over), because the band's rows are not full there. The wires
run along the band, and the shortage is in tracks, not in row space. A
smaller track reserve in that box alone moved the shortage to the box's
edges (112 edges). The global router now keeps 10% of M2, M4 and M6 back
instead of 25%. The congestion report of the last global route keeps one
gcell edge at its capacity (24 tracks of 24), and the router's final
report counts no overflow on any layer:

=========================  =========  =========  =========  =========
Reserve of M2, M4 and M6   25%        20%        15%        10%
=========================  =========  =========  =========  =========
edges in the report        64         5          1          1
tracks over (GRT-0096)                                      0
router violations          0          0          0          0
=========================  =========  =========  =========  =========

Antenna repair found nothing to repair at either routing step.

Timing
------

=====================  ==========  ==========  ==========
Figure                 Tree        Route       Final
=====================  ==========  ==========  ==========
setup WNS, slow        -105.4 ps   -45.5 ps    -45.5 ps
setup TNS, slow        -372.9 ps   -74.6 ps    -74.6 ps
setup WNS, fast        +136.9 ps   +158.1 ps   +158.1 ps
hold WNS, slow         +13.7 ps    +24.8 ps    +24.8 ps
hold WNS, fast         +6.3 ps     +7.1 ps     +7.1 ps
failing setup ends     14          5           5
overflow                           0
router violations                  0
cells                  35,754      41,600      41,600
standard cell area     4,977.1     5,493.6     5,493.6 um2
=====================  ==========  ==========  ==========

The tree stage is timed on placement estimates, the routed stages on the
extraction, read once for each corner. Repair put in 6,649 hold buffers
after the tree and 5,863 more at global routing. Hold at the fast corner
ends at +7.1 ps, short of the 10 ps margin, so paths into the banks keep
1 to 3 ps once the banks are timed flat.

Two of the five failing ends are the scan pass-through chains into the
east banks, from the west edge to ``u_bank3`` and ``u_bank7``:

.. code-block:: text

   Startpoint: scan_in[5] (input port clocked by clk)
   Endpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
                      632.9  632.9   clock network delay (propagated)
                      500.0 1132.9 v input external delay
                            1345.7   data arrival time
                      293.0 1293.0   clock network delay (propagated)
                            1263.0 ^ u_bank3/clk (pmem_bank)
                       37.1 1300.1   library setup time
                             -45.5   slack (VIOLATED)

The input budget counts from the mean arrival at the top's registers
(633 ps), while the bank captures at its pin, which the tree reaches
340 ps earlier. The wire from the pin at x = 0 to bank 3 is about 410 um
and takes about 190 ps through six buffers. Moving the bank's clock later
would not help. In an earlier route of this run the way back out of bank 3
to ``scan_out[5]`` had +25.8 ps against -48.0 ps on the way in, so the two
together missed by 22 ps at any clock offset.
Wider wires for long late nets, a setting of the router's repair, left
these paths as they were. These ports need pins near their banks, or a
shorter route. The other three ends are lane registers of ``bf_wb_data``
(-0.9 ps at most).

Sign-off
--------

The full run reads ``build/pmem/final/final.def``, ``final.gds`` and
``build/pmem/synth/synth.v``, and the banks from
``build/pmem_bank/final/``. Layout, routing, LVS, grid, power, clocks,
constraints, structure, equivalence and the deck pass. Six checks fail,
four of them on the layout or the bench:

=============  ==========================================================
Check          Finding
=============  ==========================================================
slack          setup/func/SS -45.8 ps, ``scan_in[5]`` to ``u_bank3/scan_in``
               (2 of 13,618 ends miss, -74.2 ps in all); hold passes
ir             drop 3.39% on VDD and 3.12% on VSS (limit 2%), at the
               supply pins of ``u_bank0`` and ``u_bank4``, fed over all
               19 M9 straps of each net
coverage       86.5% of branches (at least 90)
mutants        12 of 30 caught (at least 85%)
=============  ==========================================================

This drop is read with every M9 strap as a source, before the bumps are
named. All of it lies between the M9 straps and the banks' M6 pins: M8
carries the current up to 10.8 um sideways to the M7 straps, which reach each bank's M6 straps every
21.6 um. Straps at half the pitch on M7, M8 and M9 are the next step, and
the drop must then be read again with the bumps of
``build/pmem/final/power_sources.toml`` (60 a net, 43.2 x 45.2 um apart),
which will add to it.

The deck passes on 236 of the die's 1,176 windows (84,526 markers lie in
the 16 rules that stock blocks break too). ``levels`` fails because the
bank's own run says FAIL, and ``record`` because ``runs/signoff.csv`` has
no row for the top yet. Hold keeps +4.8 ps at sign-off, and the top draws
246.6 mW with the banks at their own 28.0 mW each.
