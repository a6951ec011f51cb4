Release 2.2 development: top run 27 from the mended RTL
=====================================================

Release 2.2 lays the top out again from the RTL, which now holds
``ERROR.access_error`` (ECO 2 of release 2.1, folded in from
``eco/eco2/eco2.patch``) and three mends. The bank partition is bank run 15,
unchanged: its final database came out byte for byte as in releases 2.0 and
2.1 (sha256 0c849443...). The runs were made in the development build folder
at 8 threads and then repeated in a clean checkout (runs/release_2_2.rst),
which gave the same top database (sha256 dbb311ba...).

The three faults
----------------

Last fill beat. The next state of ``fd_fill_ready``'s register assumed that
the pins took a beat whenever ready was high, since a beat taken at the pins
is seen one cycle later through the north input register. With one beat
left, ready therefore dropped after every cycle in which it was high and
rose again once the engine saw that nothing was taken. A source offering a
beat every second cycle in the other phase, or every fourth cycle in any
phase, never had its 512th beat taken, and the fill, ``STATUS`` bit 1 and
every later command on that polynomial hung. The next state now counts the
beat that the pins take in the current cycle (``fd_fill_valid`` with ready),
one gate beside the pin on the north edge.

APB request after a core reset. The bridge's ``request`` register resets
synchronously on ``pclk``, so at power-up with ``pclk`` idle it keeps its
power-up value, and the core performed an access with it as soon as it left
reset (``ERROR`` read 0x10 on half of the random starts, or ``MOD0``,
``MOD1`` and ``LAYOUT`` took random data). The core now serves only a
request that rises after it leaves reset (``request_armed`` in
``rtl/pmem_regs.sv``), and its request synchronizer has no reset, so that it
shows a request held from before. A first version held the request low with
the ``presetn`` pin in front of the synchronizer. It mended the power-up case
but not a request that the bridge still holds when a short core reset ends,
which the third mend makes possible, since the bridge now sees a core reset
up to four ``pclk`` cycles late. That version was laid out once (below) and
then replaced.

Reset race at the transfer outputs. The reset synchronizers asserted at
once, and ``seq_ready``, ``bf_rd_valid``, ``fd_fill_ready``,
``fd_drain_valid`` and ``apb_pready`` were their port registers ANDed with
the synchronizer output. The outputs fell between clock edges, untimed
against the synchronous resets of the registers behind them, so the
sequencer could count a command as accepted at the edge at which PMEM took
the reset instead. Every reset synchronizer is now a plain two-flop
synchronizer of its clock: the outputs fall at the second edge after the
reset input falls and the registers take the reset at the third, all timed
paths. The core's APB response registers lost their reset, because the
bridge, which now sees a core reset a few ``pclk`` cycles late, may still
take the response of an access acknowledged before it.

Each mend has a bench test that fails on the release 2.1 RTL
(``fill_pacing``, ``power_up`` on 15 of 30 random starts,
``apb_request_reset``, ``reset_ports``) and a planted fault that reverts it
(``tests/faults/fill_ready_assumes_beat.patch``,
``apb_request_unarmed.patch``, ``reset_sync_async_assert.patch``).

Synthesis and scan
------------------

Synthesis gives 18,751 cells and 5,992 registers (FLOW-040), against 18,836
and 5,991 for the ECO 2 copy of release 2.1: one register more
(``request_armed``). Its longest path estimate still runs from the core
reset synchronizer to a masked output (``fd_drain_valid``), met by 1 ps. The
reset synchronizers and the request synchronizer are plain ``DFFHQN`` now,
and the floorplan's scan swap leaves them off the chains by name
(``SCAN_EXCLUDE`` in ``flow/pmem/config.mk``): 5,982 flops swapped and 8
kept.

Layouts
-------

Two layouts were made, each from synthesis to GDS in about 20 minutes. The
first, from the version with the ``presetn`` gate, met sign-off's timing
(setup +52.5 ps, hold +4.83 ps) and passed crossings, equivalence, the RTL
match, routing and LVS in runs with those checks alone. Its DRC run was not
counted, since the second layout replaced the first's files while it ran. Top run 27 is
the second, from the RTL as committed. Its stage reports, in the flow's view
(the final stage on sign-off's extraction):

==========  ===========  ==========  =========  ========  ================
stage       setup (SS)   hold (FF)   failing    cells     hold buffers
==========  ===========  ==========  =========  ========  ================
placement   +81.9        -5.5        0          31,170
clock tree  -48.9        +7.2        5          34,038    3,360
routing     -25.2        +3.6        132        35,688    5,175
timing ECO  0.0          +3.0        0          33,400    2,887
final       +11.2        +5.0        0          33,400    2,887
==========  ===========  ==========  =========  ========  ================

After routing, the worst setup paths run from the south write-back inputs
(``bf_wb_data``, 650 ps input budget) into their port registers, with 5,175
hold buffers in the layout. The timing ECO, which also removes hold buffers
that no hold check needs, left 2,887 and no setup or hold miss.

Sign-off
--------

``make signoff`` in the development build (bank run 15 and top run 27)
ended with the bank at SIGNOFF PASS (28 checks) and the top at SIGNOFF OPEN
on its mutant score alone, with 30 checks passed, the 19 planted faults
among them (the eight of ``ERROR_CMD``, the eight of ``ERROR.access_error``
and the three mends). The top's figures beside release 2.1's:

=================================  ==================  ==================
figure                             release 2.1         top run 27
=================================  ==================  ==================
setup, worst (sign-off, SS)        +51.4 ps            +28.9 ps
hold, worst (sign-off, FF)         +4.83 ps            +5.60 ps
flat setup / hold                  +18.3 / +4.7 ps     +18.3 / +5.0 ps
placement budgets, least margin    +5.3 ps             +7.6 ps
port skew (sign-off)               45.3 ps             38.4 ps
clock-path slew, worst             81.9 ps             78.2 ps
clock balance, largest column      -5.8 / +4.7 ps      -6.9 / +6.1 ps
IR drop, top VDD / VSS             1.61 / 1.80%        1.46 / 1.67%
power on the workload (TT)         211.15 mW           211.24 mW
cells (top, routed)                33,072              33,400
SLVT share, top                    12.2%               14.9%
spare share, worst reach           1.999%, 25.52 um    2.011%, 17.47 um
mutants, all and control           25 and 19 of 30/20  25 and 19 of 30/20
=================================  ==================  ==================

The top's worst setup path is now the drain's ready input, ``fd_drain_ready``
(550 ps input budget) into the skid buffer register ``u_drain.stored[3]``,
+28.9 ps at SS; it was not traced further. The worst hold end is
``bf_wb_data[202]`` into ``writeback_data[202]`` at FF, +5.6 ps at sign-off
and +5.0 ps in flat timing. The worst output path at SS is the mask of
``bf_rd_valid`` from the core reset synchronizer, +73.7 ps. The only
recovery and removal checks left are those of the acknowledge
synchronizer's clear, from the APB reset synchronizer's output, +9.8 ns and
+41.9 ps at their worst.
In flat timing, with the hand-off constraints, the worst setup from
``u_core_reset.rst_sync_n`` is +54.0 ps at SS into ``bf_rd_valid`` and its
worst hold +30.2 ps at FF (``make flat-paths``).

The scan chains are those of release 2.0 with chain 0 two flops longer
(5,899: the ``access_error`` bit and ``request_armed``); the eight
synchronizer flops stay off the chains. The four-state run passes on the RTL
and the routed netlist.

The one own check that stays open is the comparison of the timing models
with the flat layout. The partition's early clock-to-output is optimistic by
up to 1.25 ps at SS (5 arcs beyond 1 ps, worst ``u_bank4/rd_data[63]``) and
1.16 ps at TT (3), none beyond 1 ps at FF, against 1.47, 1.31 and 1.03 ps in
release 2.1. The top's own view, within 1 ps at every port in release 2.1,
is now 1.62 ps optimistic at the early output of ``scan_out[8]`` at SS, its
one port beyond 1 ps. Neither was traced.
