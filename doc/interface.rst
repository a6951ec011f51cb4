PMEM interface
==============

This is what PMEM shows at its ports and registers. The design behind it is in doc/specification.rst, the word, bank and slot tables in doc/bank_mapping.rst, and the timing constraints in doc/constraints.rst. Cycles are ``clk`` cycles unless a ``pclk`` cycle is named, and a transfer happens at the rising edge that ends the cycle in which both of its handshake signals are high.

Top ports
---------

The budget is the part of the period that the neighbour uses, given as input or output delay against the mean clock arrival of PMEM's registers. Inputs are modelled as driven by ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 4 fF. In shift mode every port gets 4 ns of its 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 8 7 8 44

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     -
     - core reset, active low, asynchronous to ``clk`` and synchronized inside
   * - ``pclk``
     - in
     - 1
     -
     - west
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - west
     -
     - APB reset, active low, asynchronous to ``pclk`` and synchronized inside. While it is low the core takes no request from the bridge.
   * - ``seq_cmd``
     - in
     - 64
     - clk
     - west
     - 450 ps
     - command, see Command format
   * - ``seq_valid``
     - in
     - 1
     - clk
     - west
     - 450 ps
     - command valid
   * - ``seq_ready``
     - out
     - 1
     - clk
     - west
     - 450 ps
     - command accepted in this cycle when ``seq_valid`` is high
   * - ``bf_rd_data``
     - out
     - 512
     - clk
     - south
     - 650 ps
     - read beat, lane p in bits 64p+63:64p, slot 2p in the low and slot 2p+1 in the high 32 bits
   * - ``bf_rd_valid``
     - out
     - 1
     - clk
     - south
     - 650 ps
     - a read beat is on ``bf_rd_data``
   * - ``bf_wb_data``
     - in
     - 512
     - clk
     - south
     - 650 ps
     - write-back beat, same slot layout
   * - ``bf_wb_valid``
     - in
     - 1
     - clk
     - south
     - 650 ps
     - a write-back beat is on ``bf_wb_data``
   * - ``fd_fill_data``
     - in
     - 256
     - clk
     - north
     - 550 ps
     - fill beat, coefficient 8i+q in bits 32q+31:32q
   * - ``fd_fill_valid``
     - in
     - 1
     - clk
     - north
     - 550 ps
     - a fill beat is offered
   * - ``fd_fill_ready``
     - out
     - 1
     - clk
     - north
     - 550 ps
     - PMEM takes a fill beat
   * - ``fd_drain_data``
     - out
     - 256
     - clk
     - north
     - 550 ps
     - drain beat, same layout as fill
   * - ``fd_drain_valid``
     - out
     - 1
     - clk
     - north
     - 550 ps
     - a drain beat is offered
   * - ``fd_drain_ready``
     - in
     - 1
     - clk
     - north
     - 550 ps
     - the network port takes a drain beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - west
     - 5 ns
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - west
     - 5 ns
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - west
     - 5 ns
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - west
     - 5 ns
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - west
     - 5 ns
     - access completes in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - west
     - 5 ns
     - error response, valid with ``apb_pready``
   * - ``scan_in``
     - in
     - 10
     - clk, bit 1 pclk
     - west
     - 500 ps
     - chain inputs: 0 top ``clk`` flops, 1 top ``pclk`` flops, 2+b bank b
   * - ``scan_out``
     - out
     - 10
     - clk, bit 1 pclk
     - west
     - 500 ps
     - chain outputs, same numbering
   * - ``scan_en``
     - in
     - 1
     - clk
     - west
     - 500 ps
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - clk
     - west
     - 500 ps
     - test enable of every clock gate, 0 in functional mode

Every input is captured in a register next to its pin, and each output comes straight from a register. ``fd_fill_valid`` also feeds the next state of the ``fd_fill_ready`` register through one or two gates beside the pin, so that the ready register counts the beat that the pins take in the current cycle. The outputs that start a transfer (``seq_ready``, ``bf_rd_valid``, ``fd_fill_ready``, ``fd_drain_valid``, ``apb_pready``) are ANDed after their register with the output of their domain's reset synchronizer, a register of the same clock, so they are 0 from the second rising edge of their clock after the reset input falls until the release (Resets at the ports).

Partition ports
---------------

``pmem_bank`` has all its pins on one edge, which faces the band in all eight placements. All ports are in ``clk``. Every input is registered at the partition edge (the bank input register) and each output comes from a register. Directions are from the bank, and the budgets are in doc/constraints.rst.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 61

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock, and the core reset already synchronized (active low)
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan chain input, shift enable, clock-gate test enable
   * - ``scan_out``
     - out
     - 1
     - chain output (tied low in RTL, stitched by the flow)
   * - ``bank_id``
     - in
     - 3
     - static strap, 0 to 7
   * - ``rd_valid``
     - in
     - 1
     - compute read beat
   * - ``rd_kind``
     - in
     - 2
     - 0 forward, 1 inverse, 2 automorphism
   * - ``rd_macro``
     - in
     - 2
     - ``{poly, copy}`` of the source copy
   * - ``rd_beat``
     - in
     - 8
     - beat n
   * - ``rd_pair``
     - in
     - 10
     - pair index m_c of the bank's column (automorphism only)
   * - ``pass_galois``
     - in
     - 13
     - g, stable during an automorphism pass
   * - ``pass_modulus``
     - in
     - 32
     - q of the pass's polynomial, stable during the pass
   * - ``wr_macro``
     - in
     - 2
     - destination ``{poly, copy}``
   * - ``wr_lo_valid``, ``wr_hi_valid``
     - in
     - 1 each
     - compute write of the low or high half
   * - ``wr_lo_row``, ``wr_hi_row``
     - in
     - 8 each
     - row of each half
   * - ``wr_lo_data``, ``wr_hi_data``
     - in
     - 32 each
     - data of each half
   * - ``fill_valid``, ``fill_macro``, ``fill_row``, ``fill_data``
     - in
     - 1, 2, 8, 64
     - fill write of one word
   * - ``drain_valid``, ``drain_macro``, ``drain_row``
     - in
     - 1, 2, 8
     - drain read of one word
   * - ``rd_data_valid``
     - out
     - 1
     - NTT read data, 3 cycles after the beat is in the bank input register
   * - ``rd_data_auto``
     - out
     - 1
     - automorphism read data (halves negated, with destinations), 4 cycles after
   * - ``rd_data``
     - out
     - 64
     - read word
   * - ``rd_lo_dest``, ``rd_hi_dest``
     - out
     - 11 each
     - destination word of each half (automorphism)
   * - ``drain_data_valid``, ``drain_data``
     - out
     - 1, 64
     - drain read data, 3 cycles after the request is in the bank input register
   * - ``pair_busy``
     - out
     - 1
     - a pairing-buffer entry is valid, or a compute write is in the bank's pipeline
   * - ``pair_overflow``
     - out
     - 1
     - sticky, an insertion found no free entry (must never happen)

The bank can be verified from these ports alone, and the subsections below give every rule that a testbench of the partition needs. The macro port order and the pairing buffer follow the specification (Macro port and pairing buffer). What the subsections add is the timing in cycles, and the outcome of request combinations that the top never produces.

Bank timing
~~~~~~~~~~~

Every request is counted from cycle t, the cycle in which it sits in the bank input register, that is, the cycle after the rising edge that took it from the pins. In cycle t the bank gives each macro port to one request, and the macro acts at the end of cycle t+1.

=========================================================================  =========
event                                                                      cycle
=========================================================================  =========
request on the input pins                                                  t-1
request in the bank input register, macro port given out                   t
macro read or write                                                        end of t+1
``pair_busy`` and ``pair_overflow`` show the buffer as it was in cycle t   t+1
NTT read word (``rd_data_valid``, ``rd_data``)                             t+3
drain read word (``drain_data_valid``, ``drain_data``)                     t+3
automorphism read word (``rd_data_auto``, ``rd_data``, destinations)       t+4
=========================================================================  =========

Each valid output is high for exactly one cycle per request. A write that is given a macro port in cycle t (a fill write, a compute write or the write that goes with a forwarded read) is returned by a read of that row, compute or drain, in cycle t+1 or later, until a newer write of the row takes its place. In other cycles ``drain_data`` is 0, and ``rd_data`` is 0 as well, except three cycles after an automorphism beat, when it carries that beat's word before negation. ``rd_lo_dest`` and ``rd_hi_dest`` are defined only together with ``rd_data_auto``. ``pass_galois`` is used in cycles t+1 and t+2 of an automorphism beat and ``pass_modulus`` in cycle t+3, so both must hold their values from the beat's cycle t-1 until cycle t+2. ``bank_id`` is a strap and does not change while ``rst_n`` is high.

Reads
~~~~~

A compute read beat (``rd_valid``) reads one word of macro ``rd_macro``. Its row depends on ``rd_kind``, with n = ``rd_beat``, m = ``rd_pair`` and b = ``bank_id``:

==============  ======================================================================  ======================
``rd_kind``     row                                                                     inputs not used
==============  ======================================================================  ======================
0 forward       n >> 1 when b >> 2 equals n mod 2, else 128 + (n >> 1)                  ``rd_pair``
1 inverse       n                                                                       ``rd_pair``
2 automorphism  W[10:3], with source word W = m when m mod 8 = b, else W = m + 1024     ``rd_beat``
==============  ======================================================================  ======================

An NTT beat returns the word as it is on ``rd_data`` with ``rd_data_valid``. An automorphism beat returns it one cycle later with ``rd_data_auto`` and with the destinations of its halves, computed from g = ``pass_galois`` and q = ``pass_modulus``::

    t = W g mod 4096         rd_lo_dest = t[10:0], low half negated when t[11] = 1
    u = (2t + g) mod 8192    rd_hi_dest = u[11:1], high half negated when u[12] = 1
    negated x              = q - x modulo 2^32, and 0 stays 0

For example, bank 2 with m = 614 in a pass with g = 5 reads W = 1638 at row 204. Then t = 4094, so the low half goes to word 2046 negated, and u = 1, so the high half goes to word 0 as it is. The bank applies these formulas to whatever g and q it is given. That the top sends only odd g, and coefficients below q, is a rule of the top.

Both kinds are served from the pairing buffer when it holds a complete entry for the same macro and row (forwarding, below). A drain read (``drain_valid``) returns the word of ``drain_macro`` at ``drain_row`` and never looks into the buffer, so it sees a held write only once that write is in the macro. A fill write (``fill_valid``) writes ``fill_data`` to ``fill_row`` of ``fill_macro`` in its cycle t.

Pairing buffer at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle t each macro serves the compute read, else the drain read, else the fill write, else a compute write, and a macro is called free in t when none of the first three names it. A compute write arrives as up to two halves, a low half (``wr_lo_valid``, ``wr_lo_row``, ``wr_lo_data``) and a high half (``wr_hi_*``), both for macro ``wr_macro``. The buffer has ``PAIR_DEPTH`` entries (26 as built), each with a macro, a row and two halves that are present or not, and it keeps its entries in the order in which they were placed. An entry with both halves is complete. In cycle t the bank applies these rules, all on the buffer as it was at the start of t:

1. A compute read whose macro and row match a complete entry returns that entry (forwarding). The macro writes the entry in the same cycle and the entry leaves. Otherwise the read returns the macro's word, also when an incomplete entry holds the row.
2. The oldest complete entry whose macro is free is written to its macro and leaves. This is one entry per cycle at most, over all four macros.
3. An arriving half whose macro and row match an entry merges into it, and a half that is already present is replaced, so the newer value wins. An entry that takes a merge in the cycle in which it is forwarded or written stays in the buffer with the new half, and is written again later. The read or write of that cycle uses the entry as it was.
4. A complete arriving word (both halves valid on one row) that matches no entry goes straight to its macro when that macro is free and the buffer holds no complete entry of that macro. This can happen in the same cycle as rule 2 on another macro.
5. Every other arriving half takes a new entry, and two halves of one row share one entry. When an arrival places two entries, the low half's entry counts as the older one.
6. A new entry needs an entry that was free at the start of cycle t, so an entry that leaves in t can take a new one only in t+1. When no entry is free, the arrival is lost, and when one is free and two halves need it, the low half takes it and the high half is lost. Either way ``pair_overflow`` rises in cycle t+1 and stays high until reset.

An entry completed by a merge in cycle t is written from cycle t+1 on. An incomplete entry is never written and waits for its partner for as long as it takes. A macro row therefore ends up with the value of its last write in the order in which the writes were given the macro port. A fill of a row whose write is still held is overwritten later by that held write, and a fill given the port after the held write was written stays. ``pair_busy`` is high in cycle t+1 when the buffer held an entry at the start of cycle t or a half was in the input register in cycle t, so a word that goes straight to its macro raises it for exactly one cycle.

For example, let drain reads keep macro 1 busy while complete words for rows 3 and 9 arrive in cycles 10 and 11. Both wait, row 3 in the older entry. Say cycle 20 is the first without a drain of macro 1. Row 3 is written in cycle 20, and a drain read of row 3 in cycle 21 returns the new word. That drain also keeps macro 1 busy in cycle 21, so row 9 goes out in cycle 22, and ``pair_busy`` is low from cycle 24.

Reset of the partition
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is already synchronous to ``clk`` here, and one rising edge with ``rst_n`` low clears the bank. Let R be the first such edge. From the cycle after R on, ``rd_data_valid``, ``rd_data_auto``, ``drain_data_valid``, ``pair_busy`` and ``pair_overflow`` are low, and the buffer is empty. ``rd_data`` and ``drain_data`` may still carry a read word in the cycle right after R and are 0 from the next cycle on. A write given a macro port in a cycle that ends before R still takes place. A request given the port in the cycle that ends at R, and every entry still held at R, are dropped. Inputs at an edge with ``rst_n`` low are ignored. The first edge with ``rst_n`` high takes requests as usual, so an access in the first cycle after reset is served. The macros keep their contents through reset.

Combinations the top never sends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top drives the partition with a narrower set of inputs than the rules above allow. Everything in the previous subsections also holds for inputs that the top never sends, for example merges, replaced halves, a full buffer, fills and drains of rows with held writes, or any mix of read kinds and macros from cycle to cycle. The combinations below are the only ones whose outcome is not fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - combination
     - outcome
   * - two of a compute read, a drain read and a fill write for the same macro in one cycle
     - free, for the words read and for the row written
   * - an NTT beat in the cycle right after an automorphism beat
     - free for the NTT beat, because both words would leave through the ``rd_data`` register in the same cycle. The automorphism beat is served.
   * - ``rd_kind`` = 3
     - free for that beat
   * - ``pass_galois`` or ``pass_modulus`` not held from an automorphism beat's cycle t-1 to t+2
     - free for that beat's destinations and negation
   * - ``bank_id`` changed while ``rst_n`` is high
     - free until the next reset

The top keeps to these rules as follows. Its fill and drain engines and the sequencer work on different copies, so no two of them name one macro in a cycle. Every boundary next to an automorphism pass waits until the earlier pass's writes are in the macros, which leaves many cycles between an automorphism beat and the next NTT beat, and keeps NTT write-backs and automorphism halves apart at a bank's write port.

Command format
--------------

=======  ==========  ============================================================
bits     field       meaning
=======  ==========  ============================================================
3:0      opcode      1 forward stage, 2 inverse stage, 3 automorphism, 4 fill, 5 drain
4        poly        0 for P0, 1 for P1
11:8     stage       1 to 12, checked for opcodes 1 and 2
28:16    galois      Galois element g, checked odd for opcode 3
others               ignored
=======  ==========  ============================================================

A command is bad when its opcode is 0 or 6 to 15, when an NTT stage has a stage field outside 1 to 12, or when an automorphism has an even g. A bad command is accepted as soon as PMEM has decoded it, without waiting for anything else. It changes no pointer, pass or transfer and sets ``ERROR.bad_command``, and from release 1.3 the first bad command after a clear of that bit is kept in ``ERROR_CMD`` (see Registers). The stage field of a good NTT command and the g field of a fill or drain are not used.

Handshakes
----------

Command port
~~~~~~~~~~~~

A command is accepted at the edge at which ``seq_valid`` and ``seq_ready`` are both high. The sender must keep ``seq_valid`` high and ``seq_cmd`` stable from the first cycle it offers a command until that edge. PMEM samples the port each cycle, decodes the sample in the next, and raises ``seq_ready`` for one cycle only when the command can start with its fixed latency. An idle PMEM therefore accepts a command in the fourth cycle it is offered. Commands are accepted strictly in order, and a command that has to wait blocks the ones behind it. If the sender breaks the stability rule, PMEM may act on either command, and the ordering and ownership rules below no longer hold for it. The start decision is taken on an earlier sample of the port than the command that is accepted, so a command that replaces another shortly before the accept can be accepted where only the other could start, for example a drain of a polynomial whose compute pass is still reading.

Read beats
~~~~~~~~~~

The butterfly array takes every beat, so the read port has no ready. For an NTT stage accepted in cycle c, ``bf_rd_valid`` is high from cycle c+8 to c+263 and beat n is on ``bf_rd_data`` in cycle c+8+n. The figure is the same for all banks and slots, whether the stage followed the previous one back to back or after a wait. ``bf_rd_data`` is undefined while ``bf_rd_valid`` is low. Slot contents for each beat are in doc/bank_mapping.rst (South port, Forward NTT stage, Inverse NTT stage). An automorphism pass, a fill and a drain show nothing on the read port.

Write-back beats
~~~~~~~~~~~~~~~~

PMEM takes every ``bf_wb_valid`` cycle. The rules are:

* Write-backs come in read-beat order, one ``bf_wb_valid`` cycle per read beat.
* The butterfly latency ``L_bf`` of a beat is its ``bf_wb_valid`` cycle minus its ``bf_rd_valid`` cycle. It may be any value from 0 to 24 and may change from beat to beat as long as the order holds. The butterfly array is planned at 6.
* A read is outstanding from its ``bf_rd_valid`` cycle until its write-back has been taken, so a write-back in the same cycle as its read (``L_bf`` = 0) is legal.
* A ``bf_wb_valid`` cycle with no read outstanding is dropped without effect on any copy and sets ``ERROR.stray_writeback``.
* An extra ``bf_wb_valid`` cycle while reads are outstanding is matched to the oldest of them. Each write-back behind it is then matched to the read after its own, and one that finds no read outstanding is a stray.
* A missing write-back leaves its pass with writes pending. Every later command that must wait for that pass then waits until ``rst_n``.

Throughput: NTT stages on one polynomial run back to back without a gap as long as 9 + ``L_bf`` is at most ``PAIR_DEPTH``, which holds up to ``L_bf`` = 17 at the built depth of 26 and up to 7 at all accepted depths (16 to 26). For a larger latency each stage boundary waits max(0, 9 + ``L_bf`` - ``PAIR_DEPTH``) cycles, so twelve stages take ``ntt_cycles`` = 3,072 + 11 max(0, 9 + ``L_bf`` - ``PAIR_DEPTH``) cycles from the first to the last read beat, with correct data. The derivation is in doc/specification.rst (Exact gate).

Fill port
~~~~~~~~~

A beat is taken at the edge at which ``fd_fill_valid`` and ``fd_fill_ready`` are both high. A fill takes exactly 512 beats, beat i carrying coefficients 8i to 8i+7 with coefficient 8i+q in bits 32q+31:32q. For a fill accepted in cycle c, ``fd_fill_ready`` is first high in cycle c+3. It stays high until the 512th beat is taken, at the first edge at which ``fd_fill_valid`` is high as for every other beat, and it is low at all other times. With ``fd_fill_valid`` held high a fill takes one beat per cycle. The sender may lower ``fd_fill_valid`` between beats at any time. ``fd_fill_valid`` outside a fill has no effect.

Drain port
~~~~~~~~~~

A beat is handed over at the edge at which ``fd_drain_valid`` and ``fd_drain_ready`` are both high. A drain offers exactly 512 beats in the fill layout and order. Once ``fd_drain_valid`` is high, PMEM keeps it high and ``fd_drain_data`` stable until the beat is handed over. ``fd_drain_ready`` may be low for any number of cycles, and no beat is lost or repeated. For a drain accepted in cycle c, with ``fd_drain_ready`` high, the first beat is offered in cycle c+9, and the drain then delivers one beat per cycle.

APB port
~~~~~~~~

The APB port follows APB3, with a setup phase (``apb_psel`` high, ``apb_penable`` low) and an access phase that lasts until ``apb_pready`` is high. The master holds address, direction and write data until then. ``apb_pready`` is high for one cycle per access, and ``apb_prdata`` and ``apb_pslverr`` are valid only in that cycle. Both are 0 in every other cycle while ``presetn`` is high, and ``apb_prdata`` is also 0 for writes. PMEM starts an access from its access phase (``apb_psel`` and ``apb_penable`` both high), so a setup phase alone starts nothing.

Each access crosses into ``clk`` as a four-phase handshake, and the registers live in the core:

* Every access completes after exactly 5 wait states (``apb_pready`` in the sixth access-phase cycle), whether the handshake was idle or the access follows another one directly. The first access-phase cycle is registered, the next raises the request, the acknowledge returns from the core within about 3 ns, two cycles carry it through its synchronizer, and one more registers ``apb_pready``.
* The count holds with ``clk`` at ten times ``pclk``. Each handshake edge then returns at least 5 ns before the ``pclk`` edge that samples it, so a late resolution in the core's request synchronizer costs one ``clk`` cycle and never a wait state, and the previous access's acknowledge has fallen before the next access raises its request.
* While the ``pclk`` side sees the core in reset, an access completes after 2 wait states with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect.
* An access whose ``apb_pready`` has not yet risen when the core goes into reset, its acknowledge on the way back included, completes with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect if the core had not performed it, with ``apb_pready`` rising at the third rising ``pclk`` edge after ``rst_n`` falls. One that the core performed before its registers took the reset completes with its own response or with that error, whichever reaches the bridge first.

The core acts on a write in one ``clk`` cycle while the access is in its wait states, and a read returns the register value of that cycle.

Registers
---------

Registers are 32 bits wide at byte offsets from 0. Unused bits read as 0 and ignore writes. An address other than the six below, including an unaligned one and every offset from 0x018 up, completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, changes no register and sets ``ERROR.access_error``. A write to ``STATUS`` or ``ERROR_CMD`` has no effect and no error. ``ERROR_CMD`` arrived with ECO 1 in release 1.3 and is part of the RTL from release 2.0. In release 1.2 its offset 0x014 is unmapped like 0x018. ``ERROR.access_error`` arrives with ECO 2 in release 2.1. The release 2.0 layout lacks it, so there bit 4 of ``ERROR`` reads 0 and an unmapped access has no effect at all.

.. list-table::
   :header-rows: 1
   :widths: 9 9 8 7 67

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``MOD0``
     - RW
     - 0
     - 31:0 modulus q of P0. A pass on P0 takes the value held when it is accepted.
   * - 0x004
     - ``MOD1``
     - RW
     - 0
     - 31:0 modulus q of P1, likewise.
   * - 0x008
     - ``LAYOUT``
     - RW
     - 0
     - 0 ``cur[P0]``, 1 ``cur[P1]`` (0 is copy A, 1 is copy B). Each bit follows the copy pointer. A write changes a bit only while that polynomial is idle, and an attempt to change the bit of a busy polynomial leaves it and sets ``ERROR.layout_refused``.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - 0 compute busy (a pass running or with writes pending), 1 fill busy (accepted, last write not yet in the macros), 2 drain busy (accepted, last beat not yet handed over), 3 a command is held at the port and not yet accepted
   * - 0x010
     - ``ERROR``
     - RW1C
     - 0
     - 0 ``bad_command``, 1 ``stray_writeback``, 2 ``layout_refused``, 3 ``pair_overflow``, 4 ``access_error`` (release 2.1). Writing 1 clears a bit, and a bit that is set by an event in the cycle of its clear stays set.
   * - 0x014
     - ``ERROR_CMD``
     - RO
     - 0
     - 31:0 bits 31:0 of the bad command that last set ``ERROR.bad_command`` from clear (release 1.3).

``STATUS`` bit 0 falls in the cycle before the one in which a command that waits for the compute pass is accepted (Where requests meet). Bit 1 falls in cycle F+5, where F is the cycle in which the fill's 512th beat is taken, and ``LAYOUT`` shows the filled copy as current from the same cycle. Bit 2 falls in the cycle after the drain's last beat is handed over.

``ERROR_CMD`` tells firmware which command went wrong. It takes bits 31:0 of a bad command in the cycle in which that command sets ``ERROR.bad_command``, provided the bit is clear at the start of that cycle or is cleared by an ``ERROR`` write in the same cycle (the bit then stays set). While the bit stays set, later bad commands leave ``ERROR_CMD`` as it is, so it always shows the first bad command since the last clear. Good commands never load it, and a clear of the bit leaves it too, so it keeps the old command until the next bad one. Bits 63:32 of the command are not kept. The core reset sets it to 0, and ``presetn`` alone leaves it. A read takes the usual 5 wait states.

For example, with ``ERROR.bad_command`` clear, an automorphism of P1 with the even g = 6 arrives as ``seq_cmd`` = 0x0000_0000_0006_0013. ``ERROR`` then reads 0x1 and ``ERROR_CMD`` reads 0x0006_0013. A stage 13 sent next (0x0000_0000_0000_0D01) leaves ``ERROR_CMD`` at 0x0006_0013. After a write of 0x1 to ``ERROR``, the next bad command replaces it.

``ERROR.access_error`` lets firmware see that an access was refused when it sits behind a bus bridge that does not pass ``apb_pslverr`` on. The bit is set by every read or write that the core answers with ``apb_pslverr`` = 1 because its offset is unmapped or unaligned. It is set in the ``clk`` cycle in which the core performs the access, during the wait states, so a read of ``ERROR`` that follows the access already shows it. Writing 1 to bit 4 clears it, and writes to bits 3:0 alone leave it. Only one APB access is in flight at a time, so a set and a clear of this bit never fall in one cycle. The core reset sets it to 0, and ``presetn`` alone leaves it. An access that completes with ``apb_pslverr`` only because the core is in reset does not set it. While the core is in reset the reset holds the bit at 0, and while the ``pclk`` side still sees the core in reset (see Resets at the ports) the bridge answers the access itself and never passes it to the core.

For example, firmware behind such a bridge clears ``ERROR`` with a write of 0x1F and then programs PMEM, writing ``MOD0`` at 0x000 and ``MOD1`` at 0x006 by mistake instead of 0x004. Both writes look complete at the bridge. A read of ``ERROR`` after the sequence gives 0x10, which tells the firmware that an access was refused, and ``MOD1`` has kept its old value. A write of 0x10 then clears the bit, and bits 3:0 keep whatever they held.

A polynomial is idle when it has no compute pass running or with writes pending, no active fill or drain (a drain is active until it has issued its last read), and no command accepted in the current cycle. A command that waits at the port does not make its polynomial busy.

PMEM uses the modulus only to negate wrapped coefficients in automorphism passes (x to q-x, with 0 kept), so NTT stages don't depend on it. Coefficients must be below q, and PMEM does not check this. ``ERROR.pair_overflow`` is set when a bank first raises its own sticky ``pair_overflow``, and it must never be seen set. No write-back stream can set it, stray, missing and extra write-backs included. Every write-back is matched to the oldest read outstanding, and the gate counts the reads that are still owed a write-back, so a bank never holds more late write-backs than the gate allowed.

Resets at the ports
-------------------

The effect of each reset on the core and the minimum lengths (``rst_n`` at least 32 ``clk`` cycles, ``presetn`` at least 4 ``pclk`` cycles) are in doc/specification.rst (Resets). At the ports:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - when
     - the ports show
   * - ``rst_n`` falls
     - Transfers at the first two rising ``clk`` edges with ``rst_n`` low (E1 and E2 in doc/specification.rst, Resets) take place as usual, and the reset then cuts their work. After E2, ``seq_ready``, ``bf_rd_valid``, ``fd_fill_ready`` and ``fd_drain_valid`` are 0 until the core leaves reset, and from the next edge on ``seq_valid``, ``bf_wb_valid``, ``fd_fill_valid`` and ``fd_drain_ready`` are ignored. APB accesses complete with an error while the ``pclk`` side sees the core in reset.
   * - the core leaves reset
     - on the second rising ``clk`` edge after ``rst_n`` rises. Inputs up to that edge are still ignored, so write-backs in the two cycles after ``rst_n`` rises set no flag, and one in the next cycle is a stray. A command held at the port is accepted once, in the fourth cycle after that edge. The copy pointers are A and all registers hold their reset values.
   * - the ``pclk`` side sees the core in reset
     - from the second rising ``pclk`` edge after ``rst_n`` falls until the second rising ``pclk`` edge after ``rst_n`` rises. An APB access whose second access-phase cycle falls in this time completes with an error.
   * - ``presetn`` falls
     - An access whose ``apb_pready`` is high at one of the first two rising ``pclk`` edges with ``presetn`` low (P1 and P2 in doc/specification.rst, Resets) completes as usual, and ``apb_pready`` is 0 after P2. The core takes no request from the bridge from the instant ``presetn`` falls. The bridge's registers, its request to the core among them, take the reset at P3, and the APB inputs are ignored. The bridge leaves reset on the second rising ``pclk`` edge after ``presetn`` rises. An access phase held after that edge is served normally, even when the master held it through the reset. All ``clk`` ports carry on.

Where requests meet
-------------------

The outcome is fixed wherever two requests meet on one address, copy or resource. Where the order is free, the table says so and gives every allowed outcome.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - compute pass on P accepted, then a drain of P
     - The drain waits until every write of the pass is in the macros and returns the pass's result.
   * - drain of P reading, then a compute pass on P
     - The pass waits until the drain has issued its last read of the macros, then reads the same copy the drain returned. The drained data are the copy as it was when the drain was accepted.
   * - fill of P, then a drain of P
     - The drain waits until the fill's 512th write is in the macros and returns the filled data, with any pause between the two.
   * - drain of P, then a fill of P
     - The fill may start at once and overlap the drain, because it writes the other copy. The drain returns the old data, and the filled copy becomes current when the fill ends.
   * - fill of P, then a compute pass on P
     - The pass waits until the fill's last write is in the macros and reads the filled data.
   * - compute pass on P, then a fill of P
     - The fill waits until the pass has no writes pending and then writes the pass's source copy. When the fill ends, the filled copy is current, and the pass's result stays in the other copy.
   * - drain of P reading copy X, then a fill of P whose destination is X
     - The fill waits until the drain has issued its last read. This arises when an earlier fill of P made the other copy current while the drain was running.
   * - two fills, or two drains
     - In command order. The second waits for the engine, which for a drain is free once its last read is issued, while its skid buffer still empties, and for a fill once its 512th write is in the macros and its copy is current, so a second fill of the same polynomial writes the other copy.
   * - compute pass on P and a fill or drain of the other polynomial
     - Run alongside each other, with no effect on each other's timing or data.
   * - two compute passes on different polynomials
     - The second waits until every write of the first is in the macros.
   * - NTT stage after an NTT stage on the same polynomial
     - Back to back when the gate allows, else after the gate's wait. The new stage reads the previous stage's result.
   * - automorphism pass before or after any compute pass
     - The later pass waits until every write of the earlier one is in the macros.
   * - bad command while passes or transfers run
     - Accepted at once. Nothing else changes, and the command behind it is treated as if the bad one had not been sent.
   * - ``LAYOUT`` write while the polynomial is busy
     - The bit keeps its value and ``ERROR.layout_refused`` is set. A bit written with its current value is no change and is never refused. The other polynomial's bit is changed if that one is idle.
   * - ``LAYOUT`` write while a command on that polynomial waits at the port
     - The write is applied, and the command later uses the new pointer.
   * - ``LAYOUT`` write and the accept of a command on that polynomial in the same ``clk`` cycle
     - The write is refused, and the command uses the old pointer. The bench can't choose that cycle from the APB side, so it checks that the bit was either changed before the accept (no error) or refused (error set).
   * - ``MOD0`` or ``MOD1`` write during a pass on that polynomial
     - The running pass keeps its modulus and the next pass takes the new one. A write in the accept cycle itself leaves the old value to the pass.
   * - ``ERROR`` clear and a new event on the same bit in one cycle
     - The bit stays set.
   * - clear of ``ERROR.bad_command`` and the cycle in which a bad command sets it
     - The bit stays set and ``ERROR_CMD`` takes the new command (release 1.3). A bad command that sets the bit one cycle earlier is handled as if the clear had not come, and the clear then leaves the bit clear.
   * - bad command while ``ERROR.bad_command`` is set
     - ``ERROR_CMD`` keeps the first command (release 1.3).
   * - two writes to one row in the pairing buffer
     - They merge into one entry. A half that is already present is replaced, so the newer write wins.
   * - compute write and a read of the same row in one cycle
     - The read has the port. A complete held entry for that row is returned to the read and written into the macro in the same cycle.
   * - a half arrives for a row in the cycle in which that row's entry is forwarded to a read
     - The read gets the entry as it was before the arrival. The entry takes the newer half, stays in the buffer and is written again when its macro is next free. The passes never produce this case.
   * - a compute read of a row whose only buffer entry is incomplete
     - The read returns the macro's old data, and the entry waits for its partner. The passes never produce this case.
   * - write-back arriving during reset
     - Ignored from E3 on, with no flag. One at E1 or E2 is taken and then cut off with its pass.
   * - write-back after reset with no read outstanding
     - Dropped and ``ERROR.stray_writeback`` set. This happens when ``rst_n`` was shorter than its minimum, or when the butterfly array returns more beats than it was sent.
   * - command offered during reset
     - A command accepted at E1 or E2 counts as accepted and is cut off by the reset. After E2 none is accepted. The sender keeps its command, and PMEM accepts it once after reset.
   * - APB access during a core reset
     - Completes with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect. An unmapped offset does not set ``ERROR.access_error`` in this case (release 2.1).
   * - ``presetn`` during an APB access
     - The access is abandoned unless it completes at P1 or P2, and a write may or may not have taken effect. It has none if its request had not reached the core when ``presetn`` fell. An abandoned access to an unmapped offset may or may not have set ``ERROR.access_error`` (release 2.1). A master that still holds the access phase when the bridge leaves reset has it served from the start, as a new access. Otherwise the access never completes.
   * - ``rst_n`` during a pass, fill or drain
     - All of it stops at E3, the transfers at E1 and E2 included. The copy pointers return to A, and the destination copy keeps whatever was written before the reset.

A command that waits for an earlier pass, fill or drain, and for nothing else, is accepted in a fixed cycle after it:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - the command waits for
     - and is accepted in cycle
   * - an NTT stage whose last write-back is on the port in cycle W
     - W+9
   * - an automorphism pass accepted in cycle c
     - c+285, or c+284 when g is 1 modulo 2048
   * - a fill whose 512th beat is taken in cycle F
     - F+6
   * - a drain accepted in cycle c
     - the fifth after the drain's last read, c+518 with ``fd_drain_ready`` high

The last halves of an automorphism pass reach the banks in cycle c+278. When g is 1 modulo 2048, both halves of every destination word arrive in one beat and go straight to the macro, and for every other g a bank's last two halves can complete two held entries, which take the next two cycles to write. A drain under back-pressure issues its last read later, but the command is still accepted at least two cycles before the last beat is handed over, because that beat needs seven cycles from its read to the port.
