Bank run 2: setup repair at placement
=====================================

Both levels now end the placement stage with one setup repair on placement
parasitics, followed by legal placement. The top needs it (``pmem_3.rst``),
and the bank takes the same step so that both levels are measured alike.
The bank had no violation, and the repair spent slack on area and on
higher thresholds:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0051] Resized 1852 instances: 489 up, 0 up match, 42 down, 1321 VT

The worst path is now the negation of automorphism data against the pass
modulus (``modulus_q[0]`` to ``rd_data[62]``).

=====================  ========  ========
Figure                 Run 1     Run 2
=====================  ========  ========
setup WNS              +89.7 ps  +51.2 ps
setup TNS              0         0
hold WNS (ideal)       -7.2 ps   -11.3 ps
cells                  9,931     9,682
standard cell area     1,820.9   1,810.8 um2
SLVT share             6.2%      2.9%
=====================  ========  ========

This is the run that CI repeats. From an empty build folder, synthesis,
floorplan, placement, the checks and the equivalence check took 52 s on
8 threads. The placed netlist is equal to the RTL with ``scan_en`` held at 0
(mode replace, four SRAMs compared at their pins).

The floorplan check was also run once on a copy of the placed DEF in which
one west SRAM was turned to R0. It failed as it should:

.. code-block:: text

   FAIL u_ram_p0a.u_macro on the west side is R0, the floorplan wants MY
