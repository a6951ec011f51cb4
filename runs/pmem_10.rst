Top run 10: M5 every 5.4 um, ECO hold before setup
==================================================

Run 9 met the drop at the banks' pins but not at the top's own cells. Its
worst points lay along the south edge of the band and in the south strip
(18.2 mV at ``rebuffer4040``, 233.4 by 111.5 um), where the top's M6
straps fall inside the banks' keep-out and the rails reach M5 only every
10.8 um. M5 now runs every 5.4 um. We compared grids on run 9's routed
database with each cell at its sign-off power, in a scratch session that
ripped up and redrew the grid (an estimate that reads a little high):

=========================================  =======  =======
grid                                        VDD      VSS
=========================================  =======  =======
run 9 (M5 and M6 every 10.8 um)            2.94%    2.99%
M6 every 5.4 um                            2.03%    2.06%
M5 every 5.4 um                            1.63%    1.96%
M5 and M6 every 5.4 um                     1.01%    1.41%
=========================================  =======  =======

Denser M6 as well takes 14% of the band's M6 tracks, and in a trial run it
left setup 37 ps short after routing, against 3 ps with M5 alone, so only
M5 changed.

The ECO now repairs hold before setup and keeps to the flow's dont-use
list. With setup first, hold repair padded the ``bf_wb_data`` ports after
it and left them 11 ps short at SS, and the session had used HB1xp67 (a
314 ps slew on ``u_drain.data_valid``).

Results
-------

====================  ==========  ==========  ==========  ==========
figure                placement   route       ECO         sign-off
====================  ==========  ==========  ==========  ==========
setup WNS, SS         +75.9 ps    -3.3 ps     +2.5 ps     +13.5 ps
hold WNS, FF          -6.1 ps     +0.9 ps     +12.5 ps    +12.4 ps
cells                 29,849      43,372      44,839      44,839
drop VDD / VSS                                            1.36% / 1.23%
====================  ==========  ==========  ==========  ==========

The sign-off run (every check but the bench, coverage, mutants and
gate-level runs, which the RTL decides) passes all 23 of its checks once
the ``pmem:ir`` row is gone. DRC ran on 236 of 1,176 windows.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 305 s
   PASS  lvs          7 of 7 items passed, 672 s
   PASS  drc          3 of 3 items passed, 2647 s
   drop/VDD 1.36 %, drop/VSS 1.23 % (at most 2)

The own checks on this run with bank run 5 pass the SLVT share (bank
8.6%, top 3.2%), the channels (8.208 um), the bank's starting utilization
(53.06%) and the drop sum (VDD 1.72%, VSS 1.55%, against 2.5%).

Flat timing
-----------

Flat timing misses: setup by 13.9 ps at func SS on 74 top output ports
(``bf_rd_data[157]``, with +75.9 ps in the top's own sign-off) and hold by
11.1 ps at func FF on 307 ``bf_wb_data`` inputs. In a flat run the port
budgets count from the register nearest the mean of all registers, and
the banks' 26,000 registers, clocked 40 to 54 ps ahead of the top's at SS,
pull that mean forward. The reference that the flat run chose is
``u_bank1/u_pair.g_entry[13].hi_q[24]``, whose early clock (506.7 ps)
lies 123 ps before the late clock of the launching port register
(629.6 ps), and the derates on the paths that the two do not share are
not credited back.

We tried to bring the banks' registers onto the top's mean with one
buffer of chosen size ahead of each bank's clock pin, sized from the
bank's own mean latency (261 ps at SS), once after the clock tree and once
on the routed database before the ECO. Flat timing then read -4.5 and
-11.5 ps of setup, the banks stayed 11 to 40 ps ahead, and the budget
misses did not shrink, so it is not in the flow. The placement budgets are
missed as in run 9: bank outputs up to 111 ps over their share (the
``scan_out`` pins and the read data into the crossbar), ``pass_modulus``
up to 86 ps late at banks 3 and 7, and ``rst_n`` 79 ps late at bank 4.

Whole sign-off run
------------------

The partial run above left out the bank's power: without a whole run of
the bank under ``build/signoff/pmem_bank`` the top counts the banks at 0
mW, so its 1.36% and 1.23% are the top's own cells alone. With the bank's
whole run in place (26 checks pass, mutants open, 28.0 mW), the whole top
run with ``--record`` gives 246.8 mW and:

.. code-block:: text

   PASS  slack        setup +13.5 ps (func SS), hold +12.4 ps (func FF)
   PASS  ir           drop/VDD 1.7184 % (at most 2), 12 mV at u_bank2
                      drop/VSS 1.7969 % (at most 2), 12.6 mV at u_bank7
   PASS  coverage     100 % of lines and branches
   PASS  gatesim, equiv, rtl, crossings, clocks, drc, lvs, routing, grid
   OPEN  mutants      25 of 30 caught (control 19 of 20)
   OPEN  levels       build/signoff/pmem_bank/report.json says OPEN
   FAIL  record       nothing fails under the pending row pmem:record

The pending row ``pmem:record`` was taken out while the run was going, once
it was clear that the run would record, but the command had read the list
at its start, so ``record`` failed on the row alone and the verdict is FAIL.
The 16 figures are in runs/signoff.csv. The own checks on this run give a
drop sum of 2.08% (VDD) and 2.12% (VSS) against 2.5%, and flat timing as
above (setup -13.9 ps, hold -11.1 ps). The scan shift of all ten chains and
the four-state run pass on its netlists.

A second whole run of the same layout and sources, without ``--record``,
passes the ``record`` check against those figures and ends OPEN:

.. code-block:: text

   PASS  record
   SIGNOFF OPEN pmem (not signed off): 29 passed; open: mutants, levels
