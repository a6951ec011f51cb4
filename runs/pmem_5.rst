Top runs 5 to 7: outline closed up to the smaller bank
======================================================

The top keeps its structure (two rows of four banks about a 54 um band,
a butterfly strip of 10.26 um in the south and a fill/drain strip of
8.1 um in the north), but its outline now follows the bank of
``pmem_bank_3.rst``, where the sizes of both levels are derived. The old
outline of 448 x 299 um had kept the plan's height and left an empty
column of about 110 um west of the banks. The top is now
412.128 x 273.24 um (1.508:1), with a west end of 10.8 um for the command
port, the APB registers and the synchronizers. The APB interface also
changed: an access now starts from its access phase.

The top synthesizes to 18,492 cells beside the eight banks, with 5,848
registers and 15 clock gates.

Run 5 placed the banks 0.432 um too far west. The bank grid floors the
west end to the 0.432 um step, and 11.232 / 0.432 came out just below 26
in floating point, so the west end was 10.368 um and the east margin
4.752 um. A small term in the floor fixes it, and run 6 placed the rows as
drawn. Run 7 took the bank at its final width of 92.88 um (53.1% at the
start, against 53.6% in runs 5 and 6).

Before the setup repair of run 7, 9 ends failed, and the repair closed
them:

.. code-block:: text

   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0051] Resized 23183 instances: 5941 up, 0 up match, 9331 down, 7911 VT

The worst paths after it are the reset gate of ``bf_rd_valid`` and the
pass-through scan output of bank 3, the same ends as in run 3:

.. code-block:: text

   Startpoint: u_core_reset.rst_sync_n$_DFF_PN0_
   Endpoint: bf_rd_valid (output port clocked by clk)
                              71.2   slack (MET)
   Startpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[5] (output port clocked by clk)
                              73.8   slack (MET)

In run 5 the worst path was the automorphism loop, from a bank's
destination index through the write crossbar's selects to its lane
register (``u_bank2/rd_lo_dest[10]`` to ``u_wr_xbar.wr_lo_data[154]``,
+69.8 ps). In run 7 the write crossbar ends meet by 146 ps or more.

=====================  ==========  ==========  ==========  ==========
Figure                 Run 4       Run 5       Run 6       Run 7
=====================  ==========  ==========  ==========  ==========
outline                447.984 x   408.672 x   408.672 x   412.128 x
                       298.62      273.24      273.24      273.24 um
west end               about 110   10.368      10.8        10.8 um
setup WNS              +44.5 ps    +69.8 ps    +93.0 ps    +71.2 ps
setup TNS              0           0           0           0
hold WNS (ideal)       -5.1 ps     -4.0 ps     -5.2 ps     -4.5 ps
overflow (placement)   0.0820      0.0860      0.0913      0.0929
cells                  28,511      29,677      29,780      29,914
standard cell area     4,527.7     4,723.8     4,744.8     4,726.2 um2
utilization            55.4%       70.4%       70.5%       70.5%
SLVT share             2.6%        1.5%        2.2%        3.3%
=====================  ==========  ==========  ==========  ==========

The banks now fill most of the core, so the top's utilization (70.5%) is
set by the outline. The floorplan setting was raised to 0.70 to match, and
the floorplan check holds it there.

The floorplan check now also holds the channels and the outline. For each
bank it takes the nearest bank east of it in the same row and fails on a
gap over the specification's 10 um. The band between the rows holds rows
of cells and is not a channel. The outline must be within 0.05 of 3:2.
Run 7 passes with channels of 8.208 um, the 15 clock gates in place, a
``clk`` chain of 5,755 flops, a ``pclk`` chain of 83, and the eight bank
chains passing through. A copy of the placed DEF with ``u_bank1`` moved
2 um east failed as it should:

.. code-block:: text

   FAIL channel of 10.208 um between u_bank0 and u_bank1, the limit is 10.0 um

A trial global route of run 7, outside the flow and without a clock tree,
kept the setup slack (+85.9 ps on global-route parasitics) but found 61
tracks over on 61 gcell edges, one track each: 45 on M4, 8 on M2 and 8 on
M6. All of them lie in the middle of the band (x = 180 to 240 um,
y = 110 to 130 um), between columns 1 and 2, where the crossbars and the
sequencer meet. Run 4 had 40 such edges in the wider band. This is left
for the routing stage, where a lower placement density in the middle of
the band is the first thing to try. Clocks are ideal and hold is not
repaired at this stage.
