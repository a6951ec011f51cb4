Top runs 19 to 24, bank runs 13 and 14: column trim and the models' clock pin
=============================================================================

The clean build of f6596f6 (bank run 12, top run 18) met the power goals of
release 1.2 but failed two of the project's own checks: the clock balance
(column 1 +11.1 ps at func SS against 10 ps) and the model comparison
(the partition's early outputs optimistic by up to 2.02 ps at SS, 1.55 at
TT and 1.27 at FF; the top's view by 2.09 ps at ``scan_out[8]`` and 1.66
ps at ``scan_in[6]``; release 1.1 had 1.85, 1.64 and 1.12 ps, and 1.26 and
1.11 ps). The runs below find the causes. Each was made in a copy of that
build's folder, from the first stage that its change touched, on 8 threads;
the checks read each run's own final extraction. None of them was signed
off; the clean build that follows them was (below).

Clock balance: what the flow's sessions measured
------------------------------------------------

The delay lines (``flow/pmem/clock_balance.tcl``) put the banks' registers
``BANK_CLOCK_LATE`` ps (SS) and ``BANK_CLOCK_EARLY`` ps (FF) behind the
bank's clock pin. The figures, 123.0 and 73.7 ps, had come from the clock
balance check, which times both levels flat and reads the pin at its first
loads inside the bank. The flow's sessions time the bank through its view
and read the arrival at the view's pin. On the routed top of run 18 the
two differ: the check's partition means less the view pin's arrival are
126.4 to 127.1 ps at SS and 68.5 to 69.1 ps at FF over the four columns.
With the old figures the flow had put the banks 3.8 ps early at SS and 4.9
ps late at FF. The remaining drift from the tree's estimates to the routed
layout was 1 to 7 ps, banks later, in every column.

The timing ECO now trims each column on sign-off's extraction of the
routed top (``flow/pmem/column_trim.tcl``): it groups the top's registers
as the check does, and swaps the threshold flavour of the column root,
the buffers it drives and the bank delay stages, one cell at a time,
where that makes the column's largest difference smaller. A swap keeps
footprint and pins, so no wire moves and the extraction stands.

=====  ===================================================  ================================================
run    change                                               clock balance check, largest difference
=====  ===================================================  ================================================
18     release candidate (f6596f6)                          +11.1 ps, func SS late, column 1 (fail)
19     trim in the ECO on run 18's routed layout, figures   -5.2 ps, func SS early, column 2 (pass)
       126.8 / 68.8 for the trim alone
20     figures 126.8 / 68.8 at the tree and the trim        -5.1 ps, func SS early, column 1 (pass)
=====  ===================================================  ================================================

In run 19 the trim took each column root from ``BUFx12f_ASAP7_75t_SL`` to
``_R`` and left the columns at 0.1 / 3.2, -2.5 / 1.6, -2.4 / 1.0 and
-0.3 / 1.0 ps (SS late / FF early, its own estimate); the check read -0.6 /
+2.8, -2.8 / +1.3, -2.8 / +0.7 and -0.7 / +0.7 ps for the same means.

Models: the clock pin
---------------------

Every output of the partition's view came out late against the flat
layout by about the same amount: pessimistic late, optimistic early. The
bank's clock pin drove 44 um of wire to the tree's root
(``clkbuf_0_clk``), which the view gives as 7.7 fF of pin capacitance.
In the flat layout the top's driver is shielded from the far end of that
wire, so it switches sooner than through the view. The same had been found
and mended for the data inputs (doc/integration.rst, Input buffers at the
pins).

==========  ===========================================  ===========  ==============  =================
bank run    clock entry                                  skew, SS     insertion, SS   hold buffers
==========  ===========================================  ===========  ==============  =================
12          tree root 44 um inside                       36.1 ps      129.7 ps        997
13          root moved to the pin after the tree         46.9 ps      136.8 ps        1,168
14          ``BUFx12f`` at the pin, tree built behind    25.7 ps      151.2 ps        1,049
==========  ===========================================  ===========  ==============  =================

Skew is the spread of the late arrivals over the registers of column 0's
two banks in the clock balance check, insertion the budget view's at a 20
ps clock slew, hold buffers the bank's after the ECO. Bank run 14 is kept
(``CLOCK_PIN_BUFFER``, ``flow/common/cts.tcl``). Its registers lie 147.7 to
147.9 ps (SS, late) and 82.7 to 82.9 ps (FF, early) behind the view's
pin over the four columns of top run 22, which the top now assumes.

=====  ==================================  =======================================  ===================================
run    on                                  partition view, worst early output       top view
=====  ==================================  =======================================  ===================================
18     bank run 12                         2.02 / 1.55 / 1.27 ps (116 / 28 / 5)     2.09 ps scan_out[8], 1.66 scan_in[6]
21     bank run 13, old figures            1.46 / 1.34 / 1.17 ps (18 / 10 / 2)      2.56 ps scan_in[6] (hold)
23     bank run 14, 147.8 / 82.8           1.52 / 1.35 / 1.14 ps (16 / 8 / 1)       1.83 ps scan_in[6] (hold)
24     run 23 and the scan input buffers   1.85 / 1.60 / 1.57 ps (9 / 8 / 5)        none beyond 1 ps
=====  ==================================  =======================================  ===================================

The partition figures are the worst optimism at SS / TT / FF, with the
count of arcs beyond 1 ps in brackets. Over all 1,240 early output arcs the
mean pessimism at SS went from -0.19 ps (run 18) to +0.26 ps (run 24), so
the common part is gone; what is left lies at single outputs
(``u_bank4/rd_data[14]``, ``u_bank6/rd_lo_dest[2]``) and moves from one top
layout to the next on the same bank, between runs 23 and 24 by up to 0.43
ps. Its cause is not confirmed.

Top run 22 was the top on bank run 14 with the figures of run 20: the
column balance was off by up to +23.6 ps, which gave the new figures.
Top run 23 used them and failed the clock balance check at +10.3 ps (func
FF late, column 0): the trim had judged only the late mean at SS and the
early one at FF, and left column 0 at +7.8 ps early at FF, whose late mean
lay 2.5 ps above. The trim now counts the check's spread between late and
early at one corner (``ECO_CLOCK_TRIM_SS_SPREAD`` 3.0 ps,
``ECO_CLOCK_TRIM_FF_SPREAD`` 2.5 ps, the largest seen in runs 19 to 23),
and may also swap the buffers that the column root drives, which carry a
share of the column and so give finer steps.

Models: the top's scan inputs
-----------------------------

``scan_in[6]`` reached its port buffer through a buffer that placement
repair added for wire length (``max_length13346``), 75 um from the pin.
``port_buffers.tcl`` moved only buffers named as port buffers, so this one
stayed, and the view lumped the wire into the pin. Top run 24 moves such
buffers to the pin too (four of the top's scan inputs, none in the bank),
and the top's view has no port beyond 1 ps.

Top run 24
----------

=====================================  ============================  ============================
figure                                 top run 18 (f6596f6)          top run 24
=====================================  ============================  ============================
clock balance, largest                 +11.1 ps (fail)               +7.2 ps, func FF late, col. 1
flow's final setup, SS (budget views)  +8.2 ps                       +19.0 ps
flow's final hold, FF                  +4.3 ps                       +2.0 ps
cells                                  31,320                        30,746
hold buffers                           2,477                         1,841
=====================================  ============================  ============================

The flow's final figures time the banks by their budget views; sign-off's
are in the clean build below.

The clean build of 60fe004 (release 1.2)
----------------------------------------

One ``make signoff`` from a clean checkout of commit 60fe004, with an
empty build folder, rebuilt both levels; their final DEF files are byte for
byte those of bank run 14 and top run 24, so the sign-off runs of that
build carry these run numbers. runs/release_1_2.rst quotes it and gives the
release runs.

.. code-block:: text

   SIGNOFF PASS pmem_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pmem (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record
   PASS clock_balance: largest difference of column means, partition registers less top registers, -5.4 ps at func SS (column 3), +7.2 ps at func FF (column 1) against at most 10 ps; run build/signoff/pmem with build/signoff/pmem_bank
   OWN CHECKS OPEN: 10 passed; open: model_compare

=====================================  ============================  ============================
figure (sign-off)                      bank run 14                   top run 24
=====================================  ============================  ============================
setup at SS / hold at FF               +57.7 / +8.5 ps               +76.0 / +2.3 ps
power, workload at TT                  23.752 mW                     210.656 mW
port skew, func SS                     11.3 ps                       40.1 ps
drop VDD / VSS                         0.31% / 0.28%                 1.46% / 1.73%
cells (routed)                         13,214                        30,746
=====================================  ============================  ============================

The partition's setup went from +25.7 ps (bank run 12) to +57.7 ps. Its
worst path in bank run 12 ran through the negation adder; the clock pin
buffer made the tree's insertion 21 ps longer, and which paths gained and
how was not traced.
