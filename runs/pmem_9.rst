Top run 9: scan pins at their banks, a denser upper grid, bumps, timing ECO
============================================================================

Run 8 failed its sign-off on two things that the layout decides: setup on
the scan pass-through from the west edge to the east banks, and the top's
share of the static drop. This run moves the pins, rebuilds the grid above
M6 and feeds it from a bump plan, and adds a timing ECO after routing. The
RTL, the bank and the constraints are those of run 8.

Scan pins
---------

``scan_in[5]`` and ``scan_in[9]`` ran about 410 um from the west edge to
banks 3 and 7 and missed setup at SS by 45.8 and 28 ps, behind six
buffers. Each bank's chain now has its two top pins in the middle of its
column, on the north edge for banks 0 to 3 and on the south edge for
banks 4 to 7, straight across the edge strip from the bank's own scan pins.
The data lanes of each column close up by 0.5 um to make room. The top's
own chains (0 and 1) stay on the west edge. In the sign-off run no scan
path is among the 19 worst paths of the report.

Grid and bumps
--------------

In run 8 the drop was 3.39% fed over every M9 strap, nearly all of it
between M9 and the banks' M6 pins: M7 crossed each bank every 21.6 um, and
M8 and M9 stood 21.6 um apart. M7 now runs every 5.4 um, as densely as the
banks' own M6 straps, and M8 and M9 every 10.8 um.

The supplies are now fed from a bump plan (``flow/pmem/bumps.py``,
committed as ``signoff/pmem.bumps.toml``): 70 VDD and 54 VSS bumps, 43.2 um
apart on each rail along x and 38.7 um along y, the VSS array half a step
off the VDD array, each a 16 um pad given as five points on its strap. A
drop estimate at the floorplan (``make ir-estimate-pmem``, each bank at its
28.0 mW, no top cells) gave:

=============================================  =======  =======
grid and feed                                   VDD      VSS
=============================================  =======  =======
run 8 grid, fed over every M9 strap             2.07%    1.80%
run 9 grid, fed from the bumps                  0.40%    0.69%
=============================================  =======  =======

The estimate reads about 0.6 of sign-off's figure for the old grid (3.39%
and 3.12%), so it is used to compare grids, not to sign off.

Timing ECO
----------

After routing, setup missed by 15.2 ps at SS on nine ends, all port paths:
``fd_drain_ready`` into the drain's read pointer and ``bf_wb_data`` into
its lane registers. Hold repair at the fast corner had put two to five
buffers on each of them (40 ps apiece at SS), because the reference
register that the port budgets count from is clocked 46 ps ahead of these
port registers at FF, and 67 ps behind them at SS, mostly the 5% derate on
a 520 ps tree. A new stage (``flow/common/eco.tcl``) repairs the routed
database: setup with the test controls held as in functional mode, hold
with them free, unchanged cells held in place, and only touched nets
routed again. A first try with scan enable free let its tree to the pclk
flops (-184 ps, a path that only shifts at 100 MHz) take the repair, and
nothing else moved.

.. code-block:: text

   [INFO RSZ-0051] Resized 6 instances: 2 up, 0 up match, 4 down, 0 VT
   [INFO FLW-0950] 1538 cells new, resized or moved; 2105 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Results
-------

====================  ==========  ==========  ==========  ==========
figure                placement   route       ECO         sign-off
====================  ==========  ==========  ==========  ==========
setup WNS, SS         +71.5 ps    -15.2 ps    +0.9 ps     +2.7 ps
hold WNS, FF          -7.1 ps     +10.2 ps    +12.1 ps    +11.9 ps
cells                 29,951      39,511      39,864      39,864
drop VDD / VSS                                            2.60% / 2.28%
====================  ==========  ==========  ==========  ==========

The sign-off run (``--only`` every layout, timing and deck check; the bench,
coverage, mutants and gate-level runs left out) passed everything but the
drop, and DRC ran on 236 of the 1,176 windows. The worst drop is no longer
at the banks (1.5% at their pins) but at the top's own cells along the
south edge of the band and in the south strip, 18.2 mV at ``rebuffer4040``
(233.4, 111.5). There the M6 straps fall inside the banks' keep-out and the
rails reach M5 only every 10.8 um. Run 10 follows with M5 every 5.4 um.

Flat timing and budgets
-----------------------

The first flat run (``make own-checks`` on this layout and bank run 5) met
setup by +5.1 ps (func SS) and hold by +3.8 ps (func FF), but 14 of the
placements miss their partition budgets. The worst are bank outputs into
the read crossbar, up to 108 ps over their 600 ps outside share: their
paths run through four weak repeaters and up to six hold buffers, which
the whole path can afford because the bank's own part is 130 ps inside its
share. ``pass_modulus`` misses by up to 82 ps at banks 3 and 7, since one
register in ``u_seq`` feeds all eight banks. The banks' registers are
clocked 24 to 37 ps ahead of the top's at SS, because the tree builder
lines each bank's clock pin up with the longest insertion delay of its
view.

We tried one buffer ahead of each bank's clock pin (35 to 46 ps at SS) in
a copy of the flow. The banks then came 8 to 20 ps behind the top's
registers, the input budgets moved but did not close (``rd_beat`` at bank
3 now 103 ps late), the outputs stayed 70 to 100 ps over, and flat setup
fell to -12.8 ps on the ``bf_wb_data`` ports. The change was not kept.
