Release 2.0 development: spare cells, bank run 15, top runs 25 and 26
======================================================================

Release 2.0 rebuilds both levels from the RTL with ERROR_CMD in it and
with spare cell clusters (specification, Floorplan, Spare cells). These
runs were made in the development build folder at 8 threads. Bank run 15
and top run 25 came from commit 1b02040 (the flow as first written for the
spares), and a clean ``make signoff`` of that commit in a fresh checkout
gave the same final databases (bank sha256 0c849443..., top 3653d3e0...).
Top run 26 is the same flow with the three fixes below, on bank run 15.
Sign-off here means ``signoff run --only logic,layout,timing`` into
folders of their own, and the own checks were run on those folders.

Spare placement
---------------

``flow/common/spares.tcl`` runs before global placement. It finds the
regions as stacks of rows with the same ends and picks one grid pitch for
the count that the area share asks for. Its lines in the two placements:

.. code-block:: text

   [INFO FLW-0966] spares: region 0.216 1.080 92.664 12.420, 9 x 1 clusters
   [INFO FLW-0966] spares: region 18.468 12.420 74.412 98.820, 6 x 9 clusters
   [INFO FLW-0963] spares: 63 clusters of 7 cells (0.758 um2 each, 47.8 um2) in 2 regions, grid pitch 10.15 um
   [INFO FLW-0964] spares: worst reach 11.4 um at 74.412 79.555

   [INFO FLW-0966] spares: region 0.432 1.080 411.696 10.800, 24 x 1 clusters
   [INFO FLW-0966] spares: region 0.432 10.800 6.912 111.240, 1 x 6 clusters
   [INFO FLW-0966] spares: region 0.432 111.240 411.696 164.160, 24 x 3 clusters
   [INFO FLW-0966] spares: region 0.432 164.160 6.912 264.600, 1 x 6 clusters
   [INFO FLW-0966] spares: region 0.432 264.600 411.696 272.160, 24 x 1 clusters
   [INFO FLW-0963] spares: 132 clusters of 7 cells (0.758 um2 each, 100.1 um2) in 5 regions, grid pitch 17.50 um
   [INFO FLW-0964] spares: worst reach 17.4 um at 411.696 146.375

The partition's regions are its south strip and the middle column between
the SRAM stacks. The top's are the two edge strips, the band and the west
end beside each bank row. The grid gives 63 and 132 clusters against the
60 and 130 that 2% asks for, the nearest count one pitch gives. In the
partition the middle column's northern third holds few cells, so 12 of its
clusters stand in rows that are mostly empty (doc/images/pmem_bank_spares.png).
They still serve the reach of the cells at the column's top and the SRAM
hold strips.

The spare check (``make spare-check``) on the final layouts of bank run 15
and top run 25:

=========  ==========  ===========  ============  =============  ===============
level      clusters    spare cells  share         worst reach    spares changed
=========  ==========  ===========  ============  =============  ===============
partition  63 of 63    441          2.103%        10.88 um       0 of 441
top        132 of 132  924          2.002%        17.44 um       0 of 924
=========  ==========  ===========  ============  =============  ===============

The worst cell in the partition is a hold buffer (``hold3785``) at the
north end of the middle column and at the top an ``OR3x1`` in the band.
The clock tree, both repairs and fill left every spare where placement put
it. Placement at 63.4 ps (partition) and 114.2 ps (top) of setup slack
shows no cost of the fixed clusters.

What the first layouts showed
-----------------------------

Both levels signed off on their own (bank run 15: setup +18.4 ps, hold
+6.9 ps; top run 25: setup +31.8 ps, hold +4.48 ps, port skew 47.6 ps).
The own checks then found three faults, none of them in the layouts.

Spare registers in the project's timing checks. Flat timing failed with
"636 of 32618 registers get no clock, first spare_0_dffhqn_1/CLK", and the
clock balance could not run for the same reason. The 636 are the spare
registers of the eight banks and the top (8 x 63 + 132), whose clocks are
tied low as the specification says. Both scripts now leave out a register
whose clock pin is on its cluster's tie net (``spare_<n>_low``) and print
the count. A spare that a fix connects to the clock is timed again.

Flat hold and the hand-off reference. Flat hold was -1.2 ps at
``fd_fill_data[247]``, against +4.48 ps in the top's sign-off on the same
path. The hand-off constraints, which flat timing reads, pick their
reference register in a session with the slow corner alone. That register
(``u_drain.g_entry[4].value[245]``) is near the mean at SS and 5.6 ps
ahead of it at FF, where sign-off picks ``u_rd_xbar.lane_data[371]``.
Every input's hold budget then starts 5.6 ps early in flat timing. The
same cause explains release 1.3's fall from 3.1 to 2.2 ps: its reference
was 2.54 ps ahead at FF, against 1.35 ps in release 1.2. The hand-off
session now loads both corners, and the helper picks the register nearest
the mean at both (``u_rd_xbar.lane_data[366]`` on top run 25). Flat hold
on top run 25 went from -1.2 to +4.4 ps with no change to the layout.

Output hold budgets. The flat check found ``u_bank1`` outputs
``drain_data`` 5.9 ps short of their hold budget at SS. In releases 1.2
and 1.3 every output hold margin was +20 ps or more (the build logs of
both clean builds). A partition view has one arc for each output, and the
budget views that the top is repaired against put it at the latest time
the budget allows, so no hold repair of the top ever saw the earliest time
the budget allows. The margin was left to placement. In top run 25 the path
runs from bank 1 (column 1, registers 306.5 ps after the clock pin at SS)
through one ``AO32`` into ``u_drain.g_entry[7]``, whose gated tree in
column 2 is 65 ps later. The timing ECO now reads hold views of the bank as
each corner's minimum library (``read_liberty -min``). Their output arcs
are the bank's mean insertion behind its pin (``BANK_CLOCK_LATE`` at SS,
``BANK_CLOCK_EARLY`` at FF), plus the hold uncertainty less the budget's
earliest output time, at every load, which is how flat timing judges the
budget. In top run 26 the ECO found 161 ends under its margin, mostly in
the drain entries:

.. code-block:: text

   [INFO FLW-0952] hold buffers: 4617 before, 1934 removed, 2683 left
   worst slack min -18.25
   [INFO RSZ-0046] Found 161 endpoints with hold violations.
       final |      24 |     130 |            0 |    +0.0% |   5.050 |   0.000 | writeback_data\[83\]$_SDFF_PP0_/D
   worst slack min 5.05

Results
-------

======================================  ===============  ===============  ===============
figure                                  release 1.3      top run 25       top run 26
======================================  ===============  ===============  ===============
top setup, sign-off (SS)                +75.7 ps         +31.8 ps         +51.4 ps
top hold, sign-off (FF)                 +4.6 ps          +4.48 ps         +4.86 ps
port skew, sign-off                     39.9 ps          47.6 ps          45.3 ps
flat setup / hold                       +57.5 / +2.2 ps  +18.3 / +4.4 ps  +18.3 / +4.8 ps
placement budgets, least margin         32, +8.5 ps      31, -5.9 ps      32, +5.3 ps
output hold, least margin               +20.2 ps         -5.9 ps          +21.0 ps
clock balance, largest                  7.2 ps           not run          5.8 ps
======================================  ===============  ===============  ===============

Top run 25's flat figures are those with the new hand-off reference. The
least budget margin of top run 26 is the early input budget of
``u_bank6/scan_in`` at FF, which the budget views' input hold arcs keep at
the hold margin (5 ps) by construction. The flat setup figure is the
partition's own path (``u_bank6/auto_word_q[41]`` to ``rd_data[62]``),
which bank run 15 leaves at +18.4 ps against +57.7 ps in bank run 14. The
partition's timing ECO repairs setup to 10 ps, and the bank run 14 figure
came from a placement that happened to leave more.

The least budget margin
-----------------------

The least margin of release 1.2 (+11.9 ps) and release 1.3 (+8.5 ps) was
not an output: in both clean builds it is the early input budget of
``u_bank5/scan_in`` at FF, and in top run 26 it is that of
``u_bank6/scan_in`` at FF (+5.3 ps). Output hold margins were +20.1 ps and
+20.2 ps at the least in those builds. A bank's ``scan_in`` is fed from the
top's ``scan_in`` port through the top, so its earliest arrival counts from
the port's reference register. The top's timing ECO repairs that path
against the budget views' input hold arcs, which ask for the budget less
the hold uncertainty and the 5 ps margin, so the least margin stands a
little above 5 ps wherever the repair's last buffer left it. In flat timing
it also moves with the reference register of the hand-off constraints:
1.35 ps ahead of the FF mean in release 1.2, 2.54 ps in release 1.3 and
0.33 ps behind it in release 2.0. Of the 3.4 ps that release 1.3 lost
against 1.2, 1.2 ps is the reference. The rest is where that build's repair
stopped, which these runs do not break down further.

Top hold against the repair's 5 ps
----------------------------------

The ECO's own timing ends at +5.05 ps (``writeback_data[83]``), and
sign-off reads that end at +5.0 ps. Sign-off's worst is +4.86 ps at
``fill_beat_data[239]``, and a few more input ends lie between 4.9 and
5.0 ps. Two things remain between the ECO and sign-off, both well under a
picosecond: the ECO picks its reference register with both corners loaded
(``fill_beat_data[145]`` on the final layout), while sign-off's FF session
picks ``fill_beat_data[128]`` (207.6 ps), and the ECO times the nets that it
changed on estimated wires, which routing then replaces. The 2.8 ps of
release 1.3, where the ECO read its constraints before the column trim
moved the clock, is gone: the ECO now reads them again once the clock is
final.

Not checked here
----------------

The flat timing and clock balance scripts' new exclusion of spare
registers has no bad case of its own in tests/cases; the checks' existing
bad cases still fail as before. The top's sign-off in these runs read no
partition power (the partition's run was in another folder), so their
power figures are not given. The release build gives the power.
