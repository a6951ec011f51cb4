Top run 1: first placement
==========================

The first synthesis of the top gave 18,621 cells, of which 8 are the bank
instances, and 5,819 registers. Its estimate met the clock by 4 ps, and its
report by ideal clocks showed the automorphism scheduler's multiply as the
longest cone (-109 ps, 20 cells with a chain of full adders). In placement
that path met (+18 ps); the failures lay elsewhere:

.. code-block:: text

   fd_drain_data[4] (output)             420.00  809.86 -389.86 (VIOLATED)
   fd_drain_data[6] (output)             420.00  559.35 -139.35 (VIOLATED)
   scan_out[8] (output)                  470.00  579.59 -109.59 (VIOLATED)
   u_drain.stored[3]$_SDFF_PP0_/D        928.59 1027.30  -98.71 (VIOLATED)
   writeback_data[19]$_SDFF_PP0_/D       929.83  988.12  -58.29 (VIOLATED)
   scan_out[0] (output)                  470.00  479.70   -9.70 (VIOLATED)
   bf_rd_data[281]$_SDFF_PP0_/SI         927.87  933.25   -5.38 (VIOLATED)

Three causes were behind the 17 failing ends.

The port registers sat in the band, next to the logic that feeds them, and
not in the strips at their pins. ``u_drain.fd_drain_data[4]`` was placed at
(105, 236) and its pin is on the north edge, across the north bank row. The
write-back register ``writeback_data[19]`` sat at y = 125, above bank 4, with
its pin on the south edge. Their ports leave 350 to 450 ps inside the block,
which a wire across a bank row does not fit into.

The drain control sat at the west end, pulled there by the fill/drain
handshake pins, which had been placed west of column 0. Bank 7's
``drain_data_valid`` then crossed 300 um of band before the skid logic.

The scan chain was stitched in west-to-east bands from the south-west
corner, so its first flop lay about 150 um from ``scan_in[0]`` and its last
one as far from ``scan_out[0]``. The pass-through chains of the far banks
(``scan_out[8]``, ``scan_in[9]``) were only buffered for slew.

Fixes in run 2: regions in the south and north strips for the port
registers, the handshake pins moved to the gap between columns 1 and 2, a
U-shaped chain order that starts and ends at the ports, and a setup repair
after legal placement.
