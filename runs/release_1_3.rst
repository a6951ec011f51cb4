Release 1.3: ECO 1 in one clean build of ea87ef7
================================================

Release 1.3 is release 1.2 with ECO 1, the register ``ERROR_CMD`` at 0x014
(runs/eco1.rst). It comes from one ``make signoff`` in a clean checkout of
commit ea87ef7 with an empty build folder and the locked limits beside it,
followed by ``make release`` in the same checkout. The partition is bank
run 14 and the start of the ECO is top run 24, both as release 1.2 built
them. The design is not signed off: the top's mutant score is open, and so
is the comparison of the partition's timing model with the layouts.

``make signoff``
----------------

It took 77 minutes on 8 threads and exited 0: both levels of release 1.2
from synthesis to GDS, the synthesis of the patched RTL, ECO 1's three
stages, the hand-off, the sign-off runs of the partition and of the ECO'd
top with ``--record``, the own checks, the scan and four-state simulations
and the model comparison. Each stage ran once. The lines below are quoted
as the run printed them, with the paths, the pending reasons and the
flat check's line cut where ``[...]`` stands.

.. code-block:: text

   # pmem_bank: bank run 14, final database finished 2026-12-27 06:33 UTC, sha256 859bb9c3a7d94212ef2798aae7d037b8ead003d8ab1a4a20ae905d1756a22d8b
   # pmem: ECO 1 run not yet in runs/runs.csv (30987 cells, 4707.9 um2), final database finished 2026-12-27 06:45 UTC, sha256 30103c60aa61a14b4c09529853e1333206993f98700b0fe44be2d2200bdd45b9
   # pmem start before its ECO: top run 24, final database finished 2026-12-27 06:40 UTC, sha256 c4122dfde8561e15832a5bbf72d6148169bf182b0c069d8b7806a29128d16d10
   SIGNOFF PASS pmem_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 2224 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see [...]
   SIGNOFF OPEN pmem_eco1 (not signed off): 31 passed; open: mutants; not applicable: antenna, record
   PASS flat_timing: setup 57.5 ps worst at func SS (u_bank5/fill_macro_q[0]$_DFF_P_/QN to u_bank5/ram_addr_q[25]$_DFF_P_/D), 0 endpoints failing; hold 2.2 ps worst at func FF (bf_wb_data[41] to writeback_data[41]$_SDFF_PP0_/D), 0 endpoints failing; 32 of 32 placement budgets met, least margin +8.5 ps [...]
   PASS slvt_share: SLVT share pmem_bank 4.1% (543 of 13214), pmem 12.5% (3870 of 30987) against at most 35% at each level; [...]
   PASS channel_width: widest channel 8.208 um between u_bank5 and u_bank6 against at most 10 um; [...]
   PASS start_utilization: pmem_bank starts at 53.10% utilization against 53% +- 1 points; [...]
   PASS clock_slew: clock-path slew 79.3 ps at clkbuf_1_0__f__07203_/A (pmem func SS, clk) against 90 ps; [...]
   PASS ir_drop_sum: static IR drop of pmem_eco1 and pmem_bank added: VDD 1.77% (1.46 + 0.31), VSS 2.01% (1.73 + 0.28) against 2.5% per rail; [...]
   PASS clock_balance: largest difference of column means, partition registers less top registers, -5.4 ps at func SS (column 3), +7.2 ps at func FF (column 1) against at most 10 ps; [...]
   SCAN PASS pmem_bank: chain lengths 3249 (build/signoff/pmem_bank/layout/final.v)
   SCAN PASS pmem: chain lengths 5897, 83, 3249, 3249, 3249, 3249, 3249, 3249, 3249, 3249 (build/signoff/pmem_eco1/layout/final.v)
   FOUR-STATE PASS rtl, netlist
   OPEN  model_compare  The partition's timing model is optimistic against the flat layout at a few outputs [...]
   OWN CHECKS OPEN: 10 passed; open: model_compare
   sign-off of pmem_bank: PASS
   sign-off of pmem_eco1: OPEN
   make signoff exit 0 after 77 min

The ECO's sign-off run also passed its ``frozen`` check (ports, pins, pin
order, outline and placement: 0 changes; 241 cells added, 0 removed, 267
resized, 0 moved, 417 nets routed again), ``equiv`` against the patched
RTL's synthesis (18,809 cells), the patched bench with ``+test=errors,error_cmd``,
the eight planted faults of ``[[fault]]`` (each caught by that run) and its
goals (cells added 241 of at most 338, removed 0 of 169, moved 0 of 0,
210.68 mW of at most 235.6). Its figures went to runs/signoff.csv, which is
committed as the run left it. The partition's layout, database and sign-off
are those of release 1.2 (the same database checksum), and its bench now
catches 30 of 30 mutants.

Release runs
------------

``make release`` in the same checkout ran the release runs one after the
other: the partition, the ECO'd top and the 1.2 top.

.. code-block:: text

   SIGNOFF PASS pmem_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 2199 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see [...]
   SIGNOFF FAIL pmem_eco1 (not signed off): 32 passed; failed: mutants; not applicable: antenna
   SIGNOFF FAIL pmem (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults
   release run of pmem_bank: SIGNOFF PASS pmem_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release run of pmem_eco1: SIGNOFF FAIL pmem_eco1 (not signed off): 32 passed; failed: mutants; not applicable: antenna
   release run of pmem: SIGNOFF FAIL pmem (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults
   make release exit 2 after 94 min

The partition passed its release bars, as in release 1.2. The ECO'd top's
release run failed on its mutant score alone, which allows nothing open;
its 32 passing checks include ``frozen``, ``equiv``, ``faults``, ``levels``
(the partition's run on the same GDS and RTL) and ``record`` against the
figures that ``make signoff`` recorded. The 1.2 top, rebuilt here as the ECO's start, failed on
its mutant score alone as in release 1.2 (30 checks pass, its record among
them against release 1.2's figures). make exits 2 because two runs failed.

Release 1.3 beside release 1.2
------------------------------

==================================  ========================  ========================
figure                              release 1.2 (60fe004)     release 1.3 (ea87ef7)
==================================  ========================  ========================
registers                           ERROR_CMD unmapped        ERROR_CMD at 0x014
power, partition (workload, TT)     23.75 mW                  23.75 mW
power, whole block (workload, TT)   210.66 mW                 210.68 mW
leakage, partition, TT / SS         0.530 / 0.621 mW          0.530 / 0.621 mW
leakage, whole block, TT / SS       4.315 / 5.492 mW          4.312 / 5.478 mW
partition setup SS / hold FF        +57.7 / +8.5 ps           +57.7 / +8.5 ps
top setup SS / hold FF              +76.0 / +2.3 ps           +75.7 / +4.6 ps
flat setup SS / hold FF             +57.5 / +3.1 ps           +57.5 / +2.2 ps
placement budgets                   32 of 32, least +11.9 ps  32 of 32, least +8.5 ps
clock balance, largest column       7.2 ps                    7.2 ps
clock-path slew, worst              79.3 ps                   79.3 ps
port skew, top                      40.1 ps (limit 50)        39.9 ps
SLVT share, bank / top              4.1% / 13.5%              4.1% / 12.5%
drop, top VDD / VSS                 1.46% / 1.73%             1.46% / 1.73%
cells, top (routed)                 30,746                    30,987
hold buffers, top                   1,841                     1,907
scan chain 0                        5,855 flops               5,897 flops
mutants, partition (all, control)   29, 19 of 30, 20          30, 19 of 30, 20
mutants, top (all, control)         25, 19 of 30, 20          25, 19 of 30, 20
model comparison, partition         1.85 / 1.60 / 1.57 ps     1.85 / 1.60 / 1.57 ps
==================================  ========================  ========================

The top's hold rose with the timing stage of ECO 1 (runs/eco1.rst). The
flat check's worst hold fell by 0.9 ps, at the same kind of end (an input
port of ``bf_wb_data``). The hand-off constraint files, which that check
reads, name a reference register 2.54 ps ahead of the mean clock arrival at
FF, against 1.35 ps in release 1.2, and the 42 new registers moved the mean
by 0.8 to 1.2 ps (doc/integration.rst, Clocks and port budgets). The least
budget margin fell from +11.9 to +8.5 ps, on the early input budget of
``scan_in`` at ``u_bank5``. That was not traced; the same reference is the
likely cause. The SLVT share of the top fell with the threshold swaps, and
the leakage of the whole block with it (4.312 mW at TT, 5.478 mW at SS, from ``make leakage`` in the same build).

The start of the ECO
--------------------

The manifest of the build names the database that ECO 1 started from:
``sha256 c4122dfde8561e15832a5bbf72d6148169bf182b0c069d8b7806a29128d16d10``,
the top's final database of release 1.2 as its own manifest gives it
(runs/release_1_2.rst). The partition's database checksum also equals
release 1.2's. The final DEF files of both levels of 1.2 in this build are
byte for byte those of the release 1.2 build, and the ECO's route, timing
and final DEF files are those of try 10 in runs/eco1.rst.

Review findings of release 1.2
------------------------------

The top's hold margin
~~~~~~~~~~~~~~~~~~~~~

runs/eco1.rst (Where the top's hold margin went in release 1.2) traces it
to the frozen timing ECO of 1.2, which read its constraints before its
column trim moved the clock. ECO 1's timing stage mends the ends that 1.2
left under the margin, and the top's worst hold goes from +2.3 to +4.6 ps
at FF.

Partition mutants after the SRAM clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 left the partition's mutant score at 29 of 30, and 19 of 20 in
control logic, against 30 and 20 in release 1.1. Both pass the bars of 85%
and 70%. The clock gates added expressions to the bank, which moved the
default draw; a mutant run on release 1.1's RTL (commit 7863b31) draws
neither survivor. The lines below come from ``signoff run
signoff/pmem_bank.toml -j 4 --only lock,design,bench,mutants`` on release
1.2's RTL and bench.

.. code-block:: text

   pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 2 set aside)
   pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 3 set aside)
   note: survivor 33 (all): rtl/pmem_bank_pair.sv:81: 'entry_macro[i] == in_macro' stuck at 0, in the logic of u_pair.complete_in_macro
   note: survivor 110 (control): rtl/pmem_bank.sv:207: drain_request[1] stuck at 0 as the condition of 'else if (drain_request[m]) begin', in the logic of g_port[1].u_wdata_gate.enable

Mutant 33 takes entry 11 out of the check for a complete entry of the
arriving word's macro. A complete word for a free macro then goes straight
to it, even while entry 11 holds that macro's only complete entry, and both
claim the macro port in the same cycle: the held word's row is written with
the arriving word, and the arriving row is never written. The PMEM
interface (Partition ports) says that the arrival must take an entry of its
own and follow the held word out. The bench had checked this rule with the
held word in entry 0 only. The ``pairing`` run now ends with a case that
puts the held word in each of the 26 positions in turn, with lone halves
below it, and sends the arrival in the macro's first free cycle. The
mutant now fails the run at entry 11:

.. code-block:: text

   ERROR cycle 1293: drain_data is 1c78ca955c3fac6a, the case expects 258a0dbc82400dc9

Mutant 110 cannot be seen at the partition's ports. It takes the drain term
out of the enable of macro 1's write data clock gate, so the write data
register also loads in a drain cycle. A drain makes the macro busy, so in
that cycle only a fill of the same macro can ask for a write, which the top
never sends together with a drain. Even then the macro only reads, because
``ram_we_q`` stays 0, and every cycle that gives the macro a write loads the
register again. The sign-off command cuts the macro out of its proof and
sees its write data pins change, so it cannot prove the mutant equivalent.

=================================  ======================  ==========================
figure                             release 1.2 bench       with the new case
=================================  ======================  ==========================
mutants, all modules               29 of 30 (33 survives)  30 of 30
mutants, control                   19 of 20 (110)          19 of 20 (110)
mutants at ``--seed 2``            not run                 30 of 30, control 20 of 20
``pairing`` run                    2,176 cycles, 5         2,519 cycles, 26 entries
                                   entries at most         at most
=================================  ======================  ==========================

The new case was not run on the netlists (gatesim) in that check; the
release run of the partition below runs the whole bench on them.

The run table
~~~~~~~~~~~~~

Sixteen older rows of ``runs/runs.csv`` had notes with unquoted commas.
They are quoted now, with every value unchanged, and ``make runs-csv``
(part of ``make ci``) fails on any row whose field count is not the
header's; it is seen to fail on ``tests/cases/runs_csv/unquoted_comma.csv``.

Release runs one after the other
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` runs the partition's release run, then the delivered
top's, then the 1.2 top's, one at a time, each going on after a failure,
with each log kept beside the run's folder (``build/signoff/NAME.release.log``)
and a line of each verdict at the end.
