Release 2.3 development: top runs 28 and 29
===========================================

Release 2.3 mends two faults of release 2.2 and lays the top out again from
the RTL. The bank partition is bank run 15, unchanged: its final database
came out byte for byte as in releases 2.0 to 2.2 (sha256 0c849443...). Both
top runs were made in the development build folder at 8 threads; top run 29
was then repeated in a clean checkout (runs/release_2_3.rst), which gave the
same top database (sha256 5f301071...).

The two faults
--------------

APB access from a bridge that has not taken its reset. The reset
synchronizers of release 2.2 are plain two-flop synchronizers, so the
bridge's registers take ``presetn`` only at the third ``pclk`` edge with it
low (P3) and run from the state they held at P1 and P2. At power-up that is
any state. When ``pclk`` started after the core had left reset, a bridge
that powered up in ``STATE_IDLE`` with ``select_q`` set, its view of the
core reset high and its acknowledge synchronizer low raised ``request`` at
P1, with the address, direction and data on the bus in its request
registers, and held it until P3. The core had seen the request low after
its own reset, so ``request_armed`` was set and it performed the access:
``ERROR.access_error`` for an unmapped address, or a write of ``MOD0``,
``MOD1`` or ``LAYOUT`` with the bus's data. ``request_armed`` refuses only a
request that is already high when the core leaves reset. The core's request
synchronizer now takes the request ANDed with the ``presetn`` pin
(``rtl/pmem_regs.sv``), so the core sees no request from the instant
``presetn`` falls until it rises, and the bridge has taken its reset before
then; ``request_armed`` stays for a request that the bridge holds through a
core reset.

The test is the bench's ``power_up`` run. Its start now leaves a write of
``MOD1`` on the bus with ``apb_psel`` low, as APB allows a master in reset,
and the run pins the simulator's seed to 86. No port can set the bridge's
start state, so the seed was chosen by sweeping seeds 1 to 600 of
``+test=power_up`` on the release 2.2 RTL with this bench: seeds 86 and 232
gave the failing state (``MOD1`` read 0x13579BDF). All 600 pass on the new
RTL. The planted fault ``request_presetn_mask`` removes the mask and is
caught by that run.

With the mask in place, the old ``apb_request_reset`` rounds (``presetn``
asserted before a core reset while ``pclk`` is stopped with the request
high) no longer needed ``request_armed``, and sign-off's fault
``apb_request_unarmed`` was not caught in a first fault run on the new RTL.
The test now has two more rounds that assert ``presetn`` after the core
reset, so that the request is still high when the core leaves reset; the
fault fails there (``MOD1`` read 0x2468ACE1 and ``ERROR`` 0x10).

The top's own view at ``scan_out[8]``. ``scan_out[2]`` to ``[9]`` pass the
banks' chains through the top. A bank's scan output faces the crossbar band,
while its chain's top pin lies on the die's outer edge, so the net crosses
the bank. In top run 27, bank 6's scan output drove 100 um of M7 over the
bank to the port's buffer (1.25 kOhm, 20 fF of which 17 fF to neighbours);
the other banks' outputs had a buffer within a few microns of the pin, or
10 fF. The bank's view gives its outputs one delay table by lumped load. The
wire's resistance shields the bank's last cell from the far end in the flat
layout, so the cell switches sooner than the lumped load says and the view's
early times come out late: 1.55 ps optimistic at ``u_bank6/scan_out``
against 0.01 to 0.08 ps at banks 0, 4 and 5, whose outputs drove a buffer
beside the pin, and 1.62 ps at ``scan_out[8]`` in the top's own view, which
inherits the bank's arc. The top's placement now puts a buffer beside each
bank's scan output pin, outside the bank, and keeps the stub from repair
(``flow/common/block_output_buffers.tcl``, sourced for the top by
``flow/pmem/place_repair.tcl`` ahead of the common placement repair); the
buffer drives the long wire.

The layouts
-----------

Top run 28 used the port buffers' cell for the new buffers (``BUFx2`` RVT).
Repair left them at that size and strung three or four ``BUFx12f`` behind
them. Against the banks' budget views the scan outputs of the west column
(``scan_out[2]`` and ``[6]``) then missed their budget, -23.7 ps at SS after
the timing ECO, which could not mend them, and the budget view's hold at
``scan_in[4]`` and ``[5]`` was -3.1 ps at FF. Top run 29 uses ``BUFx6f``
SLVT (``BLOCK_OUTPUT_BUFFER_CELL``). Stage reports, in the flow's view (the
banks' budget views; the final stage on sign-off's extraction):

==========  ===========  ==========  ==========  ========  ============
top run 29  setup (SS)   hold (FF)   failing     cells     hold buffers
==========  ===========  ==========  ==========  ========  ============
placement   +95.0        -5.7        0           31,254
clock tree  -16.2        +7.0        2           32,729    2,458
routing     +23.1        -1.2        2 (hold)    33,856    3,925
timing ECO  +24.7        -0.2        1 (hold)    32,474    2,543
final       +22.1        -0.5        1 (hold)    32,474    2,543
==========  ===========  ==========  ==========  ========  ============

==========  ===========  ==========  ==========  ========  ============
top run 28  setup (SS)   hold (FF)   failing     cells     hold buffers
==========  ===========  ==========  ==========  ========  ============
placement   +95.0        -5.7        0           31,262
clock tree  -80.4        +6.3        62          32,842    2,446
routing     -29.3        +6.4        76          34,999    4,571
timing ECO  -20.9        -4.6        3           33,158    2,379
final       -23.7        -3.1        3           33,158    2,379
==========  ===========  ==========  ==========  ========  ============

The one hold end that run 29 leaves in the flow's view is ``scan_in[4]``
into ``u_bank2`` through the long wire from its port buffer, -0.5 ps at FF
against the budget view's hold time of 84.5 ps at the bank's pin; the timing
ECO's estimate had it at +5.1 ps before its nets were routed again. Sign-off,
which times the banks by their own views, puts the top's worst hold at
+5.75 ps (``fd_fill_data[21]``), and the project's budget check judges the
budgets by flat timing (below). It was not mended further.

The synthesis report of the new RTL gives 19,069 cells and 5,992
registers, against 18,751 for release 2.2: the one AND gate moved the
mapping, with 8.5 um2 more area. That count includes the eight partition
instances of the netlist; sign-off's, which leaves them out, is 19,061
(18,743 for release 2.2). Run 29 adds the eight pin buffers, and routed it
has 32,474 cells against 33,400 in run 27.

Model comparison
----------------

``make model-compare`` on run 29: the top's own view is within 0.39 ps of
the flat layout at every port at SS, TT and FF (worst ``scan_in[0]`` hold,
0.39 ps optimistic at SS); ``scan_out[8]`` is within 0.02 ps at SS. The
banks' scan outputs are within 0.12 ps at every corner. The partition's view
is still optimistic at single outputs: 1.17 ps at SS (5 arcs beyond 1 ps,
worst ``u_bank6/rd_data[20]``), 1.18 ps at TT (1, ``u_bank2/rd_lo_dest[0]``),
none beyond 1 ps at FF (worst 0.72 ps). That miss stays open.

Sign-off
--------

The clean ``make signoff`` of commit c159e2d (runs/release_2_3.rst) signed
off bank run 15 (SIGNOFF PASS, 28 checks) and ended the top's run SIGNOFF
OPEN on mutants alone, with 30 checks passed, the 20 planted faults among
them. Top run 29 against top run 27, both from clean builds:

======================================  ====================  ====================
figure                                  top run 27 (2.2)      top run 29 (2.3)
======================================  ====================  ====================
setup, worst (SS)                       +28.9 ps              +61.6 ps
hold, worst (FF)                        +5.60 ps              +5.75 ps
port skew                               38.4 ps               34.1 ps
flat setup / hold                       +18.3 / +5.0 ps       +18.3 / +4.8 ps
placement budgets, least margin         32 of 32, +7.6 ps     32 of 32, +7.0 ps
clock balance, largest column           -6.9 / +6.1 ps        -6.5 / +5.7 ps
clock-path slew, worst                  78.2 ps               74.6 ps
IR drop, top VDD / VSS                  1.46 / 1.67%          1.45 / 1.59%
power on the workload (TT)              211.24 mW             210.49 mW
cells routed / std-cell area            33,400 / 4975.8 um2   32,474 / 4836.9 um2
SLVT share                              14.9%                 15.2%
spare share, worst reach                2.011%, 17.47 um      2.069%, 17.44 um
======================================  ====================  ====================

The worst setup path at SS is now ``fd_fill_valid`` into
``u_fill.ready_q``, the gate that release 2.2 put beside the pin; the path
of run 27 from ``fd_drain_ready`` into ``u_drain.stored[3]`` is no longer
the worst. The worst hold end is ``fd_fill_data[21]`` into its port
register. Neither was traced further.
