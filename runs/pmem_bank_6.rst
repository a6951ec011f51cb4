Bank run 6: SLVT tree behind ICGx4 gates, and a bench of the partition's own ports
==================================================================================

The top's new clock (runs/pmem_11.rst) balances each column's registers to
the banks' mean arrival. With bank run 5 a column balanced at SS stayed 10
to 35 ps apart at FF, because the bank's tree was RVT behind ICGx1 gates and
moved more between the corners than the top's. The bank's own insertion was
also most of the top's: its registers lay 254 to 263 ps behind the clock
pin at SS.

The bank now sizes its 78 clock gates up to ``ICGx4_ASAP7_75t_SL`` ahead of
the tree (``CLOCK_GATE_CELL`` in flow/pmem_bank/post_place.mk, applied in
flow/common/cts.tcl) and builds the tree of SLVT buffers only (``-buf_list``),
as the top does.

=====================================  ==============  ==============
figure                                 bank run 5      bank run 6
=====================================  ==============  ==============
insertion at the clock tree, SS        253.8-263.0 ps  133.6-145.9 ps
registers behind the pin, SS late      261.3 ps        144.4 ps
registers behind the pin, FF early     118.8 ps        74.6 ps
setup at SS / hold at FF (sign-off)    +27.9 / +9.3    +24.4 / +8.2
cells                                  14,357          13,286
power (sign-off, own workload)         28.0 mW         28.8 mW
drop                                   0.36%           0.37%
=====================================  ==============  ==============

The two arrival figures behind the pin are the bank alone, timed on its own
extraction with its own constraints; in the top the banks' registers lie
a few picoseconds less behind the pin (sharper clock), which the clock
report measures.

The partition's sign-off now runs the bench of its own ports (tb/bank/,
tb/bank/README.rst) instead of the top's bench seen through ``u_bank0``.
It reaches what the top never sends, so the mutants are caught:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed            (lines 100%, branches 100%)
   PASS  mutants      30 of 30 caught, control 20 of 20 (also at --seed 2)
   PASS  drc, lvs, slack, ir, power, equiv, gatesim, crossings and the rest
   SIGNOFF PASS pmem_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power figure moved from 28.0 to 28.8 mW because the workload is now the
bank bench's (a transform and an automorphism pass as one bank sees them),
not the top's. Its figures are recorded in runs/signoff.csv.
