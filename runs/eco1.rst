ECO 1: ERROR_CMD on the routed top of release 1.2
==================================================

ECO 1 adds the read-only register ``ERROR_CMD`` at 0x014, which holds the
first bad command since ``ERROR.bad_command`` was last cleared
(doc/interface.rst, Registers). It is made on the routed top of release
1.2 (commit 60fe004, top run 24) without a new port, a moved pin or a
change to the partition. The RTL and bench change is the patch
``eco/eco1/eco1.patch``, which make applies to a copy under
``build/eco1/``. The layout change is three scripted stages on the top's
final database (``eco/eco1/``), and ``signoff/pmem_eco1.toml`` signs off
the result with the same locked limits, a ``[frozen]`` table and goals of
its own.

The attempts below ran on the clean build of release 1.2 (the checkout of
60fe004 in which the release runs were made), so that every start database
is release 1.2's own.

Plan
----

Synthesis of the patched RTL with the 1.2 settings gives 18,817 cells
against 18,765 for release 1.2 (52 more, 42 of them flops). Synthesis
folds ``ERROR_CMD`` into a new read multiplexer (one ``OA332`` and an
inverter for most bits). The ECO instead keeps every start cell of the
read path and adds one OR term per bit, since replacing the multiplexer
would remove as many start cells as it adds. The patch therefore brings
in the fan-in cones of the changed registers as follows.

==================================================  =====  ==========================================
part                                                cells  next to
==================================================  =====  ==========================================
``peek_other[9:0]``: port buffer, AND2 reset, flop  30     the ``seq_cmd`` pins (bits 5 to 7, 12 to
                                                           15, 29 to 31, unread until now)
``ERROR_CMD`` D: NOR2 of peek bit and reset         32     each peek flop
reset inverters for those gates                     2      the peek register's reset buffer, and the
                                                           sticky error bit's gate
load enable (OA21, OAI21)                           2      the ``ERROR.bad_command`` gate (OA331)
``ERROR_CMD`` flops and their ICGx4 gate            33     east of the response register
decode of 0x014 (2 AND5), read select (NAND3)       3      the address decode, the response register
response error: INV and AND2                        2      the decode, ``response_error``
read path: NOR2 and OR2 per bit                     64     each ``response_data`` flop
scan enable buffer                                  1      the new flops
total                                               169
==================================================  =====  ==========================================

The decode reuses the start's AND4 of address bits 11:8 and its inverters
of bits 4 and 2. The load enable takes its terms from the sticky bit's
OA331 (``(bad | bit) & (bad | ~clear) & reset_n``): the gate enable is
``bad & ~(bit & ~clear) | ~reset_n``, two cells. The script checks that
structure and stops if the database differs. The new flops join chain 0
ahead of the chain element nearest their middle, in nearest-neighbour
order, which makes chain 0 5,897 flops long (5,855 before). The flops of
``peek_other`` take the nearest leaf of the west column's tree, and the
gate takes the leaf nearest to it (``clkbuf_leaf_13_clock_column_0``). The
leaves were chosen by distance alone. Their arrival was checked afterwards:
the clock-path slew stays at 79.3 ps at worst, the column balance at 7.2
ps, sign-off's clock checks pass, and the timing stage repaired hold on
every path between the new flops and the registers they talk to. The peek
bits from ``seq_cmd``, which share that leaf, came out about 3 ps closer to
their hold limit than in release 1.2 (``peek_opcode[3]`` at -0.8 ps before
the timing stage), most likely from the gate's load on the leaf; the timing
stage mended them.

The goals in ``signoff/pmem_eco1.toml`` follow from the plan: at most 338
cells added (the patch and as many again for the timing repair), at most
169 removed (none are meant to be) and none moved.

Stages
------

========  =====================================================  ==========================
stage     what it does                                           database (results, eco1/)
========  =====================================================  ==========================
route     netlist patch, legal places for the new cells with     ``eco1_1_netlist.odb``,
          every start cell locked, incremental global and        ``eco1_2_route.odb``
          detailed routing of the touched nets, antenna check,
          fill
timing    sign-off's extraction of the routed ECO, hold and      ``5_route.odb``
          setup repair of the new paths with every start cell
          and net held, threshold swaps for the ends that the
          1.2 ECO left under the hold margin, delay buffers for
          those that no swap mends, legal places, routing, fill
final     the flow's finishing and GDS merge, sign-off's         ``6_final.odb``
          extraction, report
========  =====================================================  ==========================

Attempts
--------

Each attempt ran the stages from the one that changed. The first sign-off
figures come from ``signoff run signoff/pmem_eco1.toml --only`` with the
layout checks (frozen, equivalence, structure, crossings, placement,
routing, slack, clocks, electrical) on the final stage.

===  =================================================  ==================================================
try  change                                             result
===  =================================================  ==================================================
1    first patch and routing script                     stopped at the start: the route reserve hook
                                                        needs the flow's own procedures (util.tcl)
2    patch of 171 cells, routed                         0 routing violations, 0 antenna violations, 255
                                                        nets routed again. Three decode cells were built
                                                        anew, since a lookup fault missed the start's.
                                                        Sign-off's extraction: 151 nets without complete
                                                        parasitics, the new flops being named with bare
                                                        bit brackets where synthesis escapes them
3    flop names escaped, decode cells reused (168)      64 nets without complete parasitics: nets named
                                                        like the cell that drives them, which share one
                                                        name table in the parasitics file
4    net names of their own; timing stage               extraction complete. 64 hold buffers on the new
                                                        paths (RSZ-0032). The threshold swaps went SLVT,
                                                        RVT, LVT, but LVT is faster than RVT: 528 swaps,
                                                        worst hold in the flow's view -6.1 ps at FF
5    swaps SLVT, LVT, RVT, buffers in front of the pin  0 swaps: the ends were looked up by a name form
                                                        that the database does not hold
6    ends looked up by cell and pin                     0 swaps: the buffers in front of these pins are
                                                        RVT already
7    swaps along the cells of each end's worst path     388 swaps; 255 of 261 ends mended, 6 short
                                                        (``peek_opcode[3]`` 2.16 ps, four ``peek_stage``
                                                        bits 3.7 to 3.9 ps, ``error_cmd[28]/SI`` 4.33 ps)
8    hold repair with the start nets free for those 6   2,095 hold buffers at ends across the top that
                                                        met the margin narrowly: not kept
9    a delay buffer (BUFx2, RVT) at each short end      70 cells from the timing stage. Sign-off: frozen
                                                        pass, but equivalence failed on the 32
                                                        ``response_data`` bits (the new read term was not
                                                        held in reset, which the register's sync reset
                                                        needs), and electrical on 33 pins (374.7 ps at
                                                        the reset gates' B inputs against 320 ps: one
                                                        INVx2 drove 32 gates over 110 um)
10   reset in the read select (NAND3), the reset for    169 cells in the patch, 72 from the timing stage
     the ERROR_CMD gates from two inverters, one at     (66 hold buffers, 6 delay buffers, 399 swaps).
     each end of the peek register                      Sign-off with every layout check (frozen,
                                                        equivalence, RTL, structure, crossings,
                                                        placement, macros, grid, routing, power, drop,
                                                        slack, clocks, electrical, constraints, DRC,
                                                        LVS) passed all 19; goals failed only for the
                                                        bench figures, which that run left out
===  =================================================  ==================================================


Where the top's hold margin went in release 1.2
-----------------------------------------------

Release 1.2's timing ECO repairs hold to 5 ps (``HOLD_SLACK_MARGIN``) on
sign-off's extraction of the routed stage, yet the top's sign-off ended at
+2.3 ps at FF. All 261 ends under 5 ps at func FF are input-port ends:
``fd_fill_data`` into ``fill_beat_data``, ``bf_wb_data`` into
``writeback_data``, and one each from ``bf_wb_valid`` and ``seq_cmd``.
Shift mode gives the same ends, since every port has a minimum delay of 0
in both modes.

We replayed that build's timing ECO on its routed stage with a hold report
at FF after each step. The replay wrote a ``5_route.odb`` byte for byte
equal to the build's, so the reports changed nothing. We then timed the
same ends on the final database with the final extraction.

The cause is in the frozen script ``flow/common/eco.tcl``. It reads the
constraints right after the extraction and only then runs the column trim
(``flow/pmem/column_trim.tcl``), which swapped four clock buffers of three
columns from SL to R or L. The port budgets' reference register was picked
on the untrimmed clock: ``fill_beat_data[113]``, at 199.54 ps (early, FF).
The trim put it at 204.24 ps, while the register nearest the trimmed mean,
``u_wr_xbar.wr_lo_data[110]``, sits at 201.43 ps. The hold prune and the
hold repair therefore timed every input from a reference 2.81 ps late and
left each such end at 5 ps in that view, about 2.2 ps in truth. The ECO's
own log shows it: when the constraints are read again for the setup
repair, the reference moves and the worst hold drops from 5.06 to 2.24 ps
before any cell changes, and nothing repairs hold after that read.

=======================  =====  =====  =====  ======  =====  ======  ========
end (``$_SDFF_PP0_/D``)  read   trim   prune  repair  read   routed  sign-off
                                                      again
=======================  =====  =====  =====  ======  =====  ======  ========
``fill_beat_data[103]``  22.41  21.53  5.06   5.06    2.24   2.24    2.26
``writeback_data[263]``  33.45  38.15  5.18   5.18    2.37   2.37    2.32
``fill_beat_data[123]``  15.28  16.35  5.10   5.10    2.28   2.28    2.39
``writeback_data[351]``  34.45  39.15  5.15   5.15    2.34   2.34    2.40
=======================  =====  =====  =====  ======  =====  ======  ========

The other candidates are small. Over the 282 ends followed, the rerouted
nets with routing and fill moved hold by -0.10 ps at the median (-0.22 ps at
the worst end), sign-off's own reference register gave 0.25 ps back, and
both read the same 5% derates. The 1.2 scripts stay as they are. ECO 1's
timing stage starts from the trimmed database and changes no clock cell,
so it reads the constraints once after the extraction, and it mends the
ends that 1.2 left under the margin: threshold swaps of the cells on each
end's worst path (SLVT to LVT to RVT, same footprint and wires, undone where
setup would fall under its margin), and a delay buffer at the pin of each
end that no swap mends.

Not checked: a rebuild of release 1.2 with the read moved (a replay with
one more read after the trim held hold at +5.13 ps in the ECO's view, an
estimate only), the bank's ECO, and the TT corner.

Result
------

Try 10 is the ECO of release 1.3. Its sign-off on the final stage (``signoff
run signoff/pmem_eco1.toml --only`` with the checks of try 10, 34 minutes
on 8 threads) printed these lines among its 19 passes:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  drc          3 of 3 items passed, 2050 s

Its report gives the frozen check's items as 0 changes each (ports, pins,
pin_order, outline, placement) and its figures as cells_added 241,
cells_removed 0, cells_resized 267, cells_moved 0 and nets_rerouted 417.
The clean build's sign-off gave the same.

The resized cells are the threshold swaps (267 cells; 399 swaps, some cells
going SLVT to LVT to RVT). The 241 added cells are the patch's 169, 66 hold
buffers on the new paths and 6 delay buffers. Before the repair the new
paths missed hold by up to 49 ps at SS in the flow's view of the routed ECO
(10 ends), the peek bits from their ports and ERROR_CMD's D pins, whose gate
clocks them after the peek flops.

=====================================  ===================  ===================
figure (sign-off)                      release 1.2 top      ECO 1 top (try 10)
=====================================  ===================  ===================
cells (flow report)                    30,746               30,987
setup, worst (SS)                      +76.0 ps             +75.7 ps
hold, worst (FF)                       +2.3 ps              +4.6 ps
power on the workload (TT)             210.656 mW           210.68 mW
DRC, LVS                               pass                 pass
=====================================  ===================  ===================

The worst hold end is now ``bf_wb_data[41]`` into ``writeback_data[41]``
(+4.6 ps), which the timing stage mended to the margin in the flow's view
of sign-off's extraction. Sign-off reads it 0.4 ps lower, within what the
margin's derivation allows for (doc/constraints.rst, Hold margins).

The clean build of the release reproduces these layouts
(runs/release_1_3.rst).
