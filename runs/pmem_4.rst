Top run 4: SRAM view at the top
===============================

The flow's check of the top failed on its constraints, which derate the
SRAM by its library cell. The top's libraries held no such cell, since the
SRAMs are seen only through the bank views:

.. code-block:: text

   [WARNING STA-0354] cell '*/fakeram_256x64' not found.
   FAIL pmem: the constraints name objects that do not exist

Sign-off reads the Liberty of every listed macro at the top, the SRAM's
among them, and its early run passed these constraints. The flow now reads
the SRAM view at the top as well, so both see the same cells. The bank
views are now named by the sign-off corner (``pmem_bank_SS.lib``).

This run also took new RTL (5,848 registers instead of 5,819, and 18,452
cells at synthesis). The worst path is now a chain of nine full adders in
the automorphism scheduler (``u_auto_sched.wrap_q`` to
``u_auto_sched.pair_q[2][9]``, 15 cells), which meets.

=====================  ========  ========
Figure                 Run 3     Run 4
=====================  ========  ========
setup WNS              +74.0 ps  +44.5 ps
setup TNS              0         0
hold WNS (ideal)       -5.4 ps   -5.1 ps
overflow (placement)   0.0875    0.0820
cells                  28,578    28,511
standard cell area     4,533.5   4,527.7 um2
SLVT share             3.1%      2.6%
=====================  ========  ========

The floorplan check now passes at the top: 8 banks with their sides and
orientations, 1,717 pins on their edges, a clk chain of 5,755 flops, a pclk
chain of 83, and the eight bank chains passing through.

A trial global route of the placed database, outside the flow and without
a clock tree, found 40 tracks of overflow on 40 gcell edges, none over by
more than one track, and kept the setup slack at +45.0 ps on global-route
parasitics. The band's horizontal layers were 13% (M4) and 14% (M6) used on
average. The bank routed without overflow in the same trial (+40.5 ps).
