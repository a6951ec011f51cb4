Bank run 5: clock tree, routing and final views
===============================================

The bank of run 4 (92.88 x 99.36 um, 11,740 cells) now goes on from
placement to a routed database, GDS and timing views at SS, TT and FF. The
tree is built with a skew bound of 25 ps on all 3,249 registers, the
clock gates' branches included, and with clock wires estimated on M5. The
four SRAM clock pins are taken off the clock net before the tree and get a
buffer each afterwards, on the same net as the nearest leaf buffer. Timing
repair then runs at the slow and the fast corner in one session, with a
hold margin of 10 ps and with scan enable and test mode left free, so
that the shift paths are repaired too.

A first tree that named every gated branch to the tree builder left those
branches unbalanced, and the registers lay 169 ps apart by the timer. The
tree builder balances them itself when they are not named:

.. code-block:: text

   [INFO CTS-0901]  Latency 253.8 - 263.0 ps, skew 9.1 ps, largest slew at a register 38.3 ps, wire 8671 um
   [WARNING CTS-0928] By the timer the registers of clk lie 54.9 ps apart, over all ways and edges, derates included.

The second reading of the constraints kept the case analysis of the first,
so the first repair after the tree never saw the shift paths. The case
analysis is now taken off the inputs before the constraints are read
again. The scan output was driven straight from the last flop of the
chain, which sign-off rejects (``port_buffers``), so an output without a
buffer gets one before the tree.

=====================  ==========  ==========  ==========
Figure                 Tree        Route       Final
=====================  ==========  ==========  ==========
setup WNS, slow        +8.1 ps     +23.5 ps    +23.5 ps
setup WNS, fast        +184.4 ps   +169.9 ps   +169.9 ps
hold WNS, slow         +28.1 ps    +29.8 ps    +29.8 ps
hold WNS, fast         +8.6 ps     +8.8 ps     +8.8 ps
TNS, both corners      0           0           0
overflow                           0
router violations                  0
cells                  14,042      14,357      14,357
standard cell area     2,312.5     2,352.5     2,352.5 um2
=====================  ==========  ==========  ==========

The tree stage is timed on placement estimates, the routed stages on the
extraction, read once for each corner. Repair put in 1,512 hold buffers
after the tree and 366 more after global routing. The hold strips beside
the SRAM pins stayed almost empty, and the buffers went into the middle
column.

Sign-off passes every layout, timing and deck check on the final
database. It fails on the bench's branch coverage (85.7%, at least 90)
and mutants (46.7%, at least 85, and 55% of control mutants, at least 70),
and it has no recorded run yet.

=====================  =========  =========  =========
Sign-off figure        SS         TT         FF
=====================  =========  =========  =========
setup slack, func      +27.9 ps   +132.2 ps  +169.7 ps
hold slack, func       +29.0 ps   +16.5 ps   +9.3 ps
setup slack, shift     +4.76 ns   +4.83 ns   +4.87 ns
port skew              5.9 ps     3.4 ps     2.8 ps
=====================  =========  =========  =========

The clock skew is 24.9 ps and the clock slew at TT 29.6 ps. The static
drop is 0.36% at 28.0 mW, and the router's checker and the deck find
nothing to judge (17,678 markers fall in rules that stock blocks break).
Hold at the fast corner keeps 9.3 ps, which leaves 3 to 5 ps once the
bank is timed flat inside the top.

Sign-off with the current bench
-------------------------------

The same layout was signed off again with the bench of the mutant work
(butterfly hold-ups, a full buffer, more register and reset cases). All 26
other checks pass with the figures above, and runs/signoff.csv is
unchanged. Mutants stay open:

.. code-block:: text

   OPEN  mutants      20 of 30 caught (2 others proved equivalent, 2 set aside), control 19 of 20
   SIGNOFF OPEN pmem_bank (not signed off): 26 passed; open: mutants

Every survivor lies in logic that traffic at the top's ports never reaches
(signoff/pending). A bench of the partition's own ports, which could reach
them, is not written.
