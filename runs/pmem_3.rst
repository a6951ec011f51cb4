Top run 3: lane regions
=======================

Each lane of 64 bits of ``bf_rd_data``, ``bf_wb_data``, ``fd_fill_data``
and ``fd_drain_data``, and the handshakes of each edge, now has a region in
its strip that spans only its pins and holds the lane's port buffers,
registers and gates (26 regions, 4,622 cells). The regions steer global
placement only. The placement stage drops them before the setup repair,
so that repair buffers, and later the clock tree, may use the strips.

Before the repair only two ends failed, and the repair closed them:

.. code-block:: text

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 14166 instances: 3471 up, 0 up match, 6822 down, 3873 VT

The worst path left is the pass-through scan output of bank 3, from the far
east end of the north row to the west edge:

.. code-block:: text

   Startpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[5] (output port clocked by clk)
                              74.0   slack (MET)

=====================  ==========  ==========  ========
Figure                 Run 1       Run 2       Run 3
=====================  ==========  ==========  ========
setup WNS              -389.9 ps   -125.0 ps   +74.0 ps
setup TNS              -1282.5 ps  -6303.4 ps  0
failing ends           17          168         0
hold WNS (ideal)       -7.4 ps     -4.5 ps     -5.4 ps
cells                  28,137      30,549      28,578
standard cell area     4,430.5     4,967.1     4,533.5 um2
SLVT share             3.7%        9.9%        3.1%
=====================  ==========  ==========  ========

The placement estimate still shows the band's middle as its most crowded
part (top 5% of bins at 1.13 of the target, horizontal), which the global
route must confirm. The top's constraints could not pass the flow's check
yet: they derate ``*/fakeram_256x64``, which no library of the top holds,
since the SRAMs are inside the bank views. Clocks are ideal at this stage.
