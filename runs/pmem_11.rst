Top run 11: a clock of our own, balanced to the banks, and repair against the budgets
=====================================================================================

Run 10 passed the top's own sign-off but not flat timing, and every placement
missed some partition budgets. The clock report that we wrote for this
(``make check-clock-balance``) showed the cause on run 10 with bank run 5: in
every column the banks' registers were clocked 23 to 56 ps ahead of the top's.

.. code-block:: text

   func SS  column 2  partition 570.8 ps  top 627.0 ps  partition less top -56.2 ps (late)
   FAIL clock_balance: largest difference of column means -56.2 ps at func SS (column 2)
   FAIL flat_timing: setup -13.9 ps (74 endpoints), hold -11.1 ps (307 endpoints), 13 budgets missed

The tree builder took each bank's clock pin as a sink with the largest
insertion of the bank's view (about 300 ps) and balanced the band registers
against that, while the bank's registers sit on average 260 ps behind the
pin. It also spread the top's registers over 13 levels, so they were clocked
610 to 660 ps after the pin.

Fix
---

We replaced the top's tree by one of our own (``flow/pmem/clock_trunk.tcl``,
``flow/pmem/clock_balance.tcl``, described in the specification's Clock
tree section): an H-tree from the west pin to one tap per column, each tap
driving its column's two bank pins and the column's own tree, clock gates
copied into each column that holds their registers, and a delay line per
column that brings the column's registers onto the banks' mean arrival. The
same run took in the RTL change of a ``pass_modulus`` copy and a reset
register for each column (placed by region next to the column), and the top
is now repaired against budget views of the bank (``flow/common/budget_view.py``),
so that each placement keeps to its budgets.

The clock took five layout runs to settle. Each was judged on the routed
top with the clock report and flat timing.

===  ==============================================================  ==============================================
try  change                                                          result
===  ==============================================================  ==============================================
a    H-tree with LVT buffers, RVT delay lines, bank taken at its      flat timing passes (+2.9 / +10.2 ps), columns
     own insertion (261 ps late at SS, bank alone)                    -13.5 to +11 ps apart, 12 budgets missed
b    copies placed by region, pclk tree built again                   pclk had no tree in try a (clock check)
c    repair against the budget views                                 budgets seen, but bank-side delay stages of
                                                                      BUFx4 gave 100 ps of slew at the bank pins
d    bank-side stages of BUFx12f                                      flow at -13 ps against the budgets (scan_out)
e    both levels' trees of SLVT buffers behind ICGx4 (bank run 6)     every check below passes
===  ==============================================================  ==============================================

Try a balanced the columns at SS, but at FF the top's registers came 10 to
35 ps late, because the bank's tree was RVT behind ICGx1 gates and the top's
was SLVT (the tree builder's choice) with more wire. An all-RVT top tree, tried
at the clock-tree stage only, matched the scaling better but put the top's
registers back at 555 to 631 ps there.
Building both levels of SLVT behind ICGx4 gates both matched them and cut the
bank's own insertion from 254-263 ps to 134-146 ps (bank run 6).

Results
-------

Clock report (top run 11 try e with bank run 6, late arrival at SS):

.. code-block:: text

   func SS  column 0  partition 378.2  top 382.5  partition less top  -4.3 late  -7.0 early
   func SS  column 1  partition 335.2  top 339.8                      -4.6       -6.3
   func SS  column 2  partition 368.7  top 370.9                      -2.2       -5.2
   func SS  column 3  partition 338.4  top 338.1                      +0.3       -2.6
   func FF  largest column difference -1.0 ps late, -2.5 ps early (column 0)
   PASS clock_balance: -7.0 ps at func SS (column 0), -2.5 ps at func FF (column 0) against at most 10 ps

========================================  ==============  ==============
figure                                    run 10          run 11
========================================  ==============  ==============
top registers, SS late                    610 to 660 ps   338 to 383 ps
partition less top, worst column          -56.2 ps        -7.0 ps
flat setup / hold                         -13.9 / -11.1   +14.8 / +10.5
placement budgets missed                  13              0
sign-off setup (SS) / hold (FF)           +13.5 / +12.4   +23.8 / +12.4
cells                                     44,839          34,766
hold buffers                              15,904          5,372
========================================  ==============  ==============

The sign-off figures of run 11 come from ``signoff run --only
slack,clocks,electrical`` (slack 48 of 48, clocks 16 of 16, electrical 13 of
13); the whole run is recorded in runs/signoff.csv.

Where the top's cells come from
-------------------------------

``make cell-classes-pmem`` (scripts/cell_classes.py) sorts every instance of
the routed top into one class.

===========================================  ===========  ===========
class                                        run 10       run 11
===========================================  ===========  ===========
synthesized registers                        5,848        5,948
synthesized clock gates                      15           15
synthesized logic                            12,032       12,174
clock tree (builder's buffers)               498          545
clock trunk, taps, roots and delay lines     0            24
clock gate copies                            0            37
hold buffers                                 15,904       5,372
setup buffers                                7,705        7,975
slew, load and wire-length buffers           544          347
remapped gates                               602          642
port buffers                                 1,660        1,656
tie cells                                    31           31
total (the flow's count)                     44,839       34,766
===========================================  ===========  ===========

Taps (2,128) and row ends (2,008) are counted apart, as are decap and fill.
The 100 more registers of run 11 are the modulus copies and the column reset
registers. In run 10 most hold buffers sat on paths that the skew made
short: 3,866 on bank outputs into the read crossbar and the drain entries,
5,218 on scan links between the drain entries behind their own gates, and
2,516 on the ``bf_wb_data`` inputs, which counted from a mean that the banks
pulled early. Run 11 keeps 5,372, which is about one for each top register.
The rest stand on short scan links in the drain entries and on port inputs,
whose minimum delay of 0 ps against the mean arrival the fast corner turns
into a hold requirement; we did not break them down further.

Not checked in this record
--------------------------

The whole sign-off of this layout (DRC, LVS, power and the rest) is the
clean run recorded in runs/signoff.csv and the README. The balance holds in
the routed layouts above; the flow's own figures at the clock tree
(``FLW-0966``) are estimates from placement and differ from the routed ones
by a few picoseconds.
