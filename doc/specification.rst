PMEM specification
==================

PMEM is the coefficient store of one NTT cluster. It holds two polynomials, P0 and P1, of 4,096 32-bit residues each, and keeps each polynomial in two copies, A and B. The data sit in 32 single-port ``fakeram_256x64`` macros. Eight identical bank partitions (``pmem_bank``, instances ``u_bank0`` to ``u_bank7``) hold four macros each, one per polynomial and copy. The top level (``pmem``) holds the 8x8 read and write crossbars, the command decoder and pass sequencer, the fill and drain datapath, and the APB registers.

The butterfly array of the cluster sits on the south edge. In each cycle of a pass PMEM sends it 16 coefficients (eight butterflies) and takes 16 coefficients back. While one polynomial runs NTT stages or automorphism passes, the other can be filled and drained through the north port at 8 coefficients per cycle.

The two copies come from the out-of-place form of the constant-geometry NTT in section 1.2 (Algorithm 1) of "Accelerating homomorphic ReLU via segmented lookup table and dynamic CG-NTT reuse". Section 2.2 of the same paper notes that this form needs twice the storage, one polynomial for the input and one for the output. We use the constant-geometry address pattern, in which butterfly k of each stage reads coefficients k and k+2048 and writes coefficients 2k and 2k+1. Because that pattern is the same in all twelve stages, the address generation has no stage-dependent strides. Section 2.1 of "A Survey of the Hardware Implementations for Improving Performance of Fully Homomorphic Encryption" explains how the NTT turns the negacyclic products of the ring into element-wise products, and its section 2.2 names the NTT and its inverse among the longest operations of a scheme, which is why PMEM is built around these passes.

Port names, widths, the command format, the registers and the outcome of each collision are in doc/interface.rst. The per-beat tables and the crossbar selects are in doc/bank_mapping.rst, which is generated from the reference model. The budgets and constraints are in doc/constraints.rst.

Data flow
---------

Every pass reads all 2,048 words of the polynomial's current copy in 256 beats, one word from each bank per beat, and writes the other copy. When the pass is done, the other copy becomes the current one. A word holds two coefficients, and a beat moves 16 coefficients each way.

An NTT stage sends the read words through the read crossbar to the south port, and the butterfly array returns the results one beat per read beat, in order, a latency ``L_bf`` later (planned 6 cycles). The write crossbar puts them into the other copy. An automorphism pass has no south traffic. Each bank reads a word, computes where its two halves go, negates the halves that wrap, and the write crossbar carries the halves straight to their destination banks.

The macros have no write mask, so only complete 64-bit words can be written. Each bank therefore has a write pairing buffer that holds automorphism halves until their partners arrive, holds writes whose macro is busy with a read, and forwards held words to reads of the same row.

Fill writes the non-current copy of a polynomial from the north port, and drain reads the current copy out through it. Fill and drain bypass the crossbars, because fill lane j serves only banks j and j+4.

Data layout and bank mapping
----------------------------

Word w (0 to 2047) of a copy holds coefficient 2w in bits 31:0 (``lo``) and coefficient 2w+1 in bits 63:32 (``hi``). Its place is::

    bank(w) = w[2:0] xor {w[10], 2'b00}
    row(w)  = w[10:3]

The upper half of the polynomial is rotated by four banks, so words w and w+1024 always sit in banks b and b xor 4. Bank b lies in column b mod 4. Banks 0 to 3 form the north row (west to east) and banks 4 to 7 the south row. Inside a bank the macro is selected by ``{poly, copy}``: 0 is P0A, 1 is P0B, 2 is P1A and 3 is P1B.

For example, word 13 (coefficients 26 and 27) lies in bank 5 at row 1, and word 1037 in bank 1 at row 129. Fill, drain and all compute passes use this one mapping. The rotation keeps the eight words of a beat in eight different banks for all the patterns below, which the reference model proves.

Passes
------

A compute pass accepted in cycle c issues beat n (0 to 255) in cycle c+n. Its read data are on the south port in cycle c+8+n, and the write-back of beat n arrives in cycle c+8+n+``L_bf``. The per-beat words, rows, slots and crossbar selects of the patterns below are tabulated in doc/bank_mapping.rst.

Forward NTT stage
~~~~~~~~~~~~~~~~~

Beat n carries butterflies k = 8n to 8n+7. Butterfly k reads coefficients k and k+2048, which makes the beat read words 4n+i and 1024+4n+i (i = 0 to 3). In bank b the read is::

    side = b >> 2
    word = 4n + (b mod 4)          when side = n mod 2  (row n >> 1)
    word = 1024 + 4n + (b mod 4)   otherwise            (row 128 + (n >> 1))

Butterfly k returns coefficients 2k and 2k+1, which form word k of the other copy. Beat n therefore writes words 8n to 8n+7, bank b taking word 8n + (b xor 4[n >= 128]) at row n.

For example, beat 1 reads words 4 to 7 from banks 4 to 7 at row 0 and words 1028 to 1031 from banks 0 to 3 at row 128. It writes words 8 to 15 into banks 0 to 7 at row 1. Twelve forward stages take coefficients in natural order to the negacyclic NTT in bit-reversed order.

Inverse NTT stage
~~~~~~~~~~~~~~~~~

The inverse stage is the transpose. Beat n reads words 8n to 8n+7, bank b taking word 8n + (b xor 4[n >= 128]) at row n. Butterfly k = 8n+p thus gets coefficients 2k and 2k+1 as one word. It writes coefficients k and k+2048. In column c the write goes to::

    word 4n + c          in the bank with (b >> 2) = n mod 2   (row n >> 1)
    word 1024 + 4n + c   in the other bank of the column       (row 128 + (n >> 1))

For example, beat 129 reads words 1032 to 1039 at row 129, word 1036 from bank 0 and word 1032 from bank 4. It writes words 516 to 519 into banks 4 to 7 at row 64 and words 1540 to 1543 into banks 0 to 3 at row 192.

Because a butterfly's two inputs sit in the same half of two words in one pattern and in the two halves of one word in the other, both crossbars work at half-word grain. The read crossbar applies the forward swizzle and the write crossbar the inverse one.

Automorphism
~~~~~~~~~~~~

An automorphism pass with odd Galois element g (1 to 8191) moves coefficient i to position t = i g mod 8192 when t is below 4096, and to t-4096 negated otherwise. Negation maps x to q-x and keeps 0, where q is the modulus of the pass's polynomial. In word form, source word W sends its halves to::

    t = W g mod 4096         lo to word t[10:0], negated when t[11] = 1
    u = (2t + g) mod 8192    hi to word u[11:1], negated when u[12] = 1

With h = g^-1 mod 8192 and e = (h-1)/2, the low half of word m and the high half of word m+e complete one destination word, and word m+1024 lands 1024 words after word m. We therefore read pairs (m, m+1024) and walk along the chains m, m+E, m+2E and so on, with E = e mod 1024. Let v be the number of trailing zeros of E (v = 10 when E = 0) and C = 2^v the number of chains, each of length L = 1024/C. The four pairs of beat n are:

======  ===========================================================
chains  pair indices of beat n
======  ===========================================================
C = 1   m = (4n + s) E mod 1024, s = 0 to 3
C = 2   m = r + (2n + s) E mod 1024, r and s = 0 or 1
C = 4   m = r + n E mod 1024, r = 0 to 3
C >= 8  m = 4a + i + j E mod 1024, a = n / L, j = n mod L, i = 0 to 3
======  ===========================================================

Each slot keeps one value of m mod 4 over the whole pass and therefore belongs to one column. The sequencer keeps a pair index m_c per column. It starts at m_c(0) and adds a fixed step every beat: (4/C) E for C up to 4, and E for C of 8 or more, with 4 more at the start of each new group of chains ((n+1) mod L = 0). Bank b of column c reads word W = m_c when m_c mod 8 = b and W = m_c + 1024 otherwise, at row W[10:3].

Every beat reads eight distinct banks, and every destination bank receives exactly one low and one high half in every beat. The model proves both for all 4,096 odd g, together with the fact that each destination word is written exactly once.

Take g = 5 as an example. Then h = 3277, e = 1638, E = 614 and C = 2. Beat 0 reads pairs m = 0, 614, 1 and 615 (columns 0, 2, 1 and 3), and the step is 2E mod 1024 = 204.

====  ======  ===  ======================  ======================
bank  word W  row  lo goes to word         hi goes to word
====  ======  ===  ======================  ======================
0     0       0    0 (bank 0)              2 (bank 2)
1     1       0    5 (bank 5)              7 (bank 7)
2     1638    204  2046 (bank 2), negated  0 (bank 0)
3     1639    204  3 (bank 3)              5 (bank 5)
4     1024    128  1024 (bank 4)           1026 (bank 6)
5     1025    128  1029 (bank 1)           1031 (bank 3)
6     614     76   1022 (bank 6), negated  1024 (bank 4), negated
7     615     76   1027 (bank 7), negated  1029 (bank 1), negated
====  ======  ===  ======================  ======================

Words 0, 5, 1024 and 1029 are complete after this beat and are written at once. The other eight halves wait in their banks' pairing buffers. For any g a bank holds at most three entries, and at most two of them wait for a partner (doc/bank_mapping.rst gives the peak for each chain count).

Fill and drain
~~~~~~~~~~~~~~

Fill beat c (0 to 511) carries coefficients 8c to 8c+7, and lane j of the north port is word 4c+j. It goes to bank (4(c mod 2) + j) xor 4[c >= 256] at row c >> 1. Drain reads the same words in the same order. For example, beat 1 writes words 4 to 7 into banks 4 to 7 at row 0, beat 256 writes words 1024 to 1027 into banks 4 to 7 at row 128, and beat 511 writes words 2044 to 2047 into banks 0 to 3 at row 255. Lane j stays in column j throughout.

Macro port and pairing buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top guarantees that compute reads, drain reads and fill writes never meet on one macro (see Commands and ordering). In each cycle each macro serves, in this order:

1. A compute read. If a complete buffer entry holds the same macro and row, the read returns that entry and the macro writes it in the same cycle, which frees the entry (forwarding). Otherwise the macro reads.
2. A drain read.
3. A fill write.
4. A compute write. The bank writes one buffer entry per cycle, the oldest complete entry whose macro is free after items 1 to 3, and a complete word arriving in this cycle goes straight to its macro when that macro is free and holds no complete entry.

Arrivals that can't be written in their cycle, and automorphism halves without their partner, go into the buffer. An arrival whose macro and row match an entry merges into it, and a half that is already present is replaced, so the newer write wins. The buffer has ``PAIR_DEPTH`` entries, 26 as built (``rtl/pmem_pkg.sv``) in an accepted range of 16 to 26. An insertion that finds no free entry sets the bank's sticky ``pair_overflow``, which the gate below rules out. Two cases that the passes never produce have a fixed outcome all the same, and doc/interface.rst (Where requests meet) gives them: an arrival that merges into an entry in the cycle in which that entry is forwarded, and a read of a row whose only entry is incomplete.

Commands and ordering
---------------------

Acceptance
~~~~~~~~~~

PMEM samples ``seq_cmd`` into a register each cycle and decodes it there. It raises ``seq_ready`` (a register) only in a cycle in which the command it holds can start with the fixed latency, and commands leave the port strictly in order. A compute command accepted in cycle c therefore always has its beat 0 on the south port in cycle c+8, whether it followed the previous pass back to back or after a wait. A waiting command blocks the port. A bad command (unknown opcode, stage outside 1 to 12 for an NTT stage, even g) is accepted as soon as it has been decoded and does nothing but set ``ERROR.bad_command``, and from release 1.3 load ``ERROR_CMD`` (see Error command register).

PMEM's addressing is the same in every stage, so the stage number serves only as a check. A stage outside 1 to 12 means the sequencer has lost count (stage 13 after stage 12 would pair each word with itself), and such a command never counts as a stage.

Error command register
~~~~~~~~~~~~~~~~~~~~~~

``ERROR_CMD`` at offset 0x014 keeps bits 31:0 of the first bad command since ``ERROR.bad_command`` was last cleared, and its rules at the APB port are in the PMEM interface document (Registers). Release 1.3 added it to the routed top as ECO 1 (runs/eco1.rst), and from release 2.0 on it is part of the RTL.

We take the word from the peek register of the command port and add no pipeline for it. The peek register samples ``seq_cmd`` in every cycle and already held the opcode, poly, stage and g fields for the decoder. Ten more flops (``peek_other``) hold bits 31:29, 15:12 and 7:5, and together they give the whole low word (``peek_word``). The timing works out as follows:

* A command accepted at edge T is the sample that the peek register takes at T, because the sender holds ``seq_cmd`` until the accept. The register keeps that sample through the next cycle.
* ``bad_command`` is a register set at T from the accept and the decode, so it is high in exactly that next cycle and sets the sticky bit at edge T+1.
* ``ERROR_CMD`` loads the peek word at the same edge T+1, behind a clock gate enabled by ``bad_command`` while the sticky bit is clear or is being cleared in that cycle.

For a bad command accepted at edge 100, the sticky bit and ``ERROR_CMD`` both change at edge 101. The testbench checks this claim, including the cycle of a clear, by moving a bad command across a clear one cycle at a time. The register costs 42 flops (10 in the peek register and 32 in ``ERROR_CMD``) and one clock gate.

Access error bit
~~~~~~~~~~~~~~~~

Bit 4 of ``ERROR`` (``access_error``) is set by every APB read or write whose offset is unmapped or unaligned, the accesses that already end with ``apb_pslverr``, so that firmware behind a bus bridge that drops ``apb_pslverr`` can still see that an access was refused. Its rules at the APB port are in the PMEM interface document (Registers). It arrives with ECO 2 in release 2.1, which builds it from the top's spare cells in the metal and via layers of the routed release 2.0 layout. Release 2.0 lacks it.

The bit sits with the other sticky bits in the core's register file. It is set in the ``clk`` cycle in which the core performs the access, by the same decode that gives the response its error, and a write of 1 to bit 4 of ``ERROR`` clears it. The core performs one access per handshake, so a set and a clear never meet. The bit costs one flop, and its read goes out through the ``ERROR`` read path like the other four.

Copy pointers and ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each polynomial P has a current-copy pointer cur[P] (``LAYOUT`` bits 0 and 1, A after reset). Commands reserve copies in command order, because they are accepted in order. The rules are:

* A compute pass on P reads cur[P] and writes the other copy. It flips cur[P] in the cycle in which it issues its last read beat, so a pass that follows back to back reads the new data.
* A compute pass on P starts only when no fill of P is active and no drain of P is still reading. Its source copy then has no other reader and its destination no other writer.
* A fill of Q starts when the fill engine is free, no compute pass on Q is running or has writes pending, and no drain of Q still reads the copy the fill would write. It latches the non-current copy of Q as its destination, and flips cur[Q] to it once its 512th write is in the macros.
* A drain of Q starts when the drain engine is free, no compute pass on Q is running or has writes pending, and no fill of Q is active. It latches cur[Q] at its start. A drain behind a fill therefore waits for the fill and returns the filled data. A fill accepted after a drain may overlap it, since it writes the other copy.
* Fill and drain of one polynomial run alongside compute passes on the other, and fill and drain run alongside each other.

The second rule closes a hazard in which a drain held off by back-pressure still reads the source copy when a compute pass on the same polynomial starts. Both would then read one single-port macro in the same cycle.

Boundaries and waits
~~~~~~~~~~~~~~~~~~~~

Between two NTT stages on one polynomial, in either direction, each word is read at least 128 beats after it was written (doc/bank_mapping.rst lists the distance for each pair of stage kinds). Such a stage can therefore start back to back, as soon as the exact gate below allows, and its reads find the late write-backs of the previous stage either in the macros or in the pairing buffers.

Every other boundary waits until every write of the earlier pass is in the macros, that is, until nothing is in flight and all banks' ``pair_busy`` are low. This covers an automorphism pass on either side of the boundary, a pass on the other polynomial (the crossbars and the south port are shared), and a compute pass after a fill or drain of its polynomial.

Exact gate
~~~~~~~~~~

When a stage follows a stage on the same polynomial back to back, the write-backs of the running stage that arrive after the new stage's first read go to the copy that the new stage reads in each cycle. Each bank takes one word per beat and must hold these late write-backs until the new stage reads their rows and frees them by forwarding.

The gate decides in the cycle before the accept (d = c2-1 for an accept in c2), because ``seq_ready`` is a register. It counts the write-backs of the running stage that will reach the bank input register no earlier than the new stage's first read. Write-backs not yet registered at the south pin count as late, those already inside PMEM's write pipeline are timed exactly, and read beats not yet issued count as late. The new stage starts when the count is at most ``PAIR_DEPTH``, and otherwise the gate waits cycle by cycle until it is. Entries still held for the new stage's destination copy are not counted. Each of them is freed by forwarding when the running stage reads its row, which happens at least 128 beats after it was written, and any others drain once reads of that copy stop.

With the running stage accepted in c1, its beat n returns in cycle c1+8+n+``L_bf``. Back to back means c2 = c1+256, so d = c1+255, and the write-backs not yet registered at d are those with c1+8+n+``L_bf`` >= d, that is n >= 247-``L_bf``. Every write-back registered before d reaches its bank before the new first read. The count is therefore::

    count = 9 + L_bf

and each cycle of waiting lowers it by one, so each stage boundary stalls for max(0, 9 + ``L_bf`` - ``PAIR_DEPTH``) cycles. The count is one higher than the entries a bank actually needs (8 + ``L_bf``), because the write-back on the pin in the decision cycle is still written before the new stage's first read.

Take ``L_bf`` = 6 and the first stage accepted in cycle 0. Its write-backs arrive in cycles 14 to 269, and the gate decides in cycle 255. Beats 0 to 240 have returned by then and beats 241 to 255 have not, which gives a count of 15. That is within all accepted depths. The second stage is accepted in cycle 256, and depths 16 to 26 all run the twelve stages in exactly 3,072 beats. The largest latency without a stall is ``PAIR_DEPTH`` - 9 cycles, which is 7 at depth 16 and 17 at the built depth of 26. At ``L_bf`` = 24 and depth 26 the count is 33, the gate waits 7 cycles at each of the 11 boundaries, and the transform takes 3,149 cycles with correct data. The RTL's gate counts exactly these 9 + ``L_bf`` write-backs. The model's simulation of all eight banks gives the same stalls at depths 16 and 26 for every latency from 0 to 24, and 3,072 beats at every depth from 16 to 26 at ``L_bf`` = 6 (doc/bank_mapping.rst, section Stage boundaries).

Resets
------

Each reset input enters its domain through a two-flop synchronizer of that domain's clock, for the fall as for the rise, so the synchronizer output is an ordinary register of the clock. Every other flop resets synchronously from that output, because the ASAP7 scan flops have no asynchronous reset. The only flops with an asynchronous reset are the two of the APB acknowledge synchronizer in ``pclk``, which the bridge's synchronized reset clears through it. The core's APB request synchronizer has no reset at all (below). Every clock gate in front of registers with a reset is enabled while its domain is in reset, which gives each synchronously reset flop clock edges during reset.

Every output that starts a transfer (``seq_ready``, ``bf_rd_valid``, ``fd_fill_ready``, ``fd_drain_valid``, ``apb_pready``) comes from a register next to its pin and is then ANDed with the output of its domain's reset synchronizer. Because that output is a register of the clock, the mask acts one edge before the registers behind the port take their reset.

Take a core reset, and let E1 be the first rising ``clk`` edge at which the synchronizer's first flop takes ``rst_n`` low. A fall of ``rst_n`` inside the setup and hold window of an edge may be taken at that edge or at the next one. The edges from E1 on are:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - what happens
   * - E1
     - The first flop goes low. Transfers at this edge take place on both sides as in normal operation.
   * - E2
     - The synchronizer output goes low. Transfers at this edge still take place. After it ``seq_ready``, ``bf_rd_valid``, ``fd_fill_ready`` and ``fd_drain_valid`` are 0.
   * - E3
     - Every top register takes its reset, which cuts the work of the transfers at E1 and E2 like that of any running pass. Inputs are ignored from this edge on. Nothing has been offered to the inputs that start a transfer since E2, and a write-back at E3 or later sets no flag.
   * - E4
     - The banks take the reset through their column reset registers (below).

The APB side goes through the same steps in ``pclk``. With P1 the first rising ``pclk`` edge at which its synchronizer's first flop takes ``presetn`` low, ``apb_pready`` is 0 from P2 on, and the bridge's registers take their reset at P3.

The bridge's request to the core is one of those registers. Until P3 the bridge runs on from the state that it held, which after power-up is any state, so a request that it raises then is no access of a master. The core's request synchronizer therefore takes the request ANDed with the ``presetn`` pin: from the instant ``presetn`` falls until it rises the core sees no request, and the bridge has taken its reset before the pin can rise. The core also serves only a request that rises after it leaves its own reset. Its request synchronizer has no reset, and a request that it shows high when the core leaves reset is served only after it has fallen once. Such a request was raised before the core reset, and the bridge drops it when it answers the access or takes its own reset. The bridge sees the core's reset through a synchronizer of the same kind, which takes ``rst_n`` into ``pclk``. It sees the core in reset from the second rising ``pclk`` edge after ``rst_n`` falls until the second rising ``pclk`` edge after it rises, and answers the accesses that it takes in that time with an error.

Every synchronizer releases its domain on the second rising edge of its clock after the reset input rises.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears all core state: the registers (``MOD0``, ``MOD1``, ``LAYOUT``, ``ERROR`` with, from release 2.1, its ``access_error`` bit and, from release 1.3, ``ERROR_CMD``), the copy pointers, running passes and the command held at the port (the sender still offers it), fill and drain, the pairing buffers, the skid buffer, flags and counts. Write-backs that arrive during reset are ignored. The ``pclk`` side answers all APB accesses with an error and no effect while it sees the core in reset. Such an access sets no ``ERROR`` bit, not even ``access_error`` for an unmapped offset, because the core is held in reset or never sees it. The macros keep whatever was written last, and a pass cut off by reset leaves its destination copy partly written.
   * - ``presetn`` alone
     - Clears only the APB bridge. An access in progress is abandoned, and a write in progress may or may not take effect, as may the ``access_error`` of an abandoned access to an unmapped offset. Only an access whose request reached the core before ``presetn`` fell can take effect. The core, its registers and all core ports carry on, and ``ERROR.access_error`` keeps its value.
   * - both
     - Clears everything. The two domains leave reset independently, and the APB side keeps answering with errors until it sees the core out of reset.

The core's APB response registers (read data and error) have no reset and are written by accesses alone. The bridge sees a core reset a few ``pclk`` cycles late and may still take the response of an access whose acknowledge left the core before the reset, so the reset must not clear that response under it. The PMEM interface (APB port) gives the outcome of such an access.

``pclk`` may start after ``rst_n`` is released. ``presetn`` then stays low until ``pclk`` has run 4 cycles, and the core sees no APB access before that.

Minimum lengths:

* ``rst_n`` must stay low for at least 32 ``clk`` cycles. The butterfly array is not reset with PMEM and returns the write-back of the last beat that PMEM offered up to 24 cycles later (the largest supported ``L_bf``). All of these must arrive while PMEM still ignores its inputs, because a stale write-back that arrives after the next pass's first read would be taken as that pass's write-back. The last beat is offered at E2 at the latest, so its write-back comes by E2+24. A reset of 32 cycles keeps the inputs ignored up to the edge at which the synchronizer output rises, E2+31 or later, which leaves 7 cycles to spare. After a shorter reset, a stale write-back that arrives with no read outstanding is dropped and sets ``ERROR.stray_writeback``, but one that arrives after the next pass has started can't be told apart from a real one. With ``pclk`` running, the 32 cycles also let the ``pclk`` side see the reset while the core is still in it. The bridge sees it from the second ``pclk`` edge after ``rst_n`` falls, at most 20 ``clk`` cycles later, and may raise a request up to that edge. The core leaves reset at least 33 cycles after ``rst_n`` fell, so such a request reaches it while it is in reset and is not served, and the bridge answers it with an error. A reset too short for the ``pclk`` side to see would leave an access that waits for its acknowledge without an answer.
* ``presetn`` must stay low for at least 4 ``pclk`` cycles, so that the handshake is cleared, and the bridge has taken its reset, while the pin still masks the request. The bridge's registers, its request to the core among them, take the reset at P3, the third ``pclk`` edge in reset, or the fourth when ``presetn`` falls inside the setup and hold window of the first. The core drops its acknowledge within three ``clk`` cycles after the request falls, long before the bridge's acknowledge synchronizer, which is held clear from P2 until the release, samples it again.

The banks take the core reset from one register for each column, placed in the band next to the column and loaded from the core synchronizer, so they enter and leave reset one ``clk`` cycle after the top. Writes that reach a bank's input registers up to E2 still go into the macros (doc/interface.rst, Reset of the partition), so the copy that a pass or a fill was writing ends up partly written. At the release nothing reaches a bank in the cycle in which it is still held, because the top accepts a command in the fourth cycle after it leaves reset, and a write-back then finds no read outstanding.

Clocks and modes
----------------

``clk`` runs at 1.0 GHz and is timed at SS, 0.63 V and 100 C with 30 ps setup and 10 ps hold uncertainty and 5% OCV. ``pclk`` runs at 100 MHz and is asynchronous to ``clk``. The only crossings are the APB handshake (a four-phase request and acknowledge, each through a two-flop synchronizer, with the request data held stable while the request is high), and the reset synchronizers. The crossing paths are bounded to one ``clk`` period, as doc/constraints.rst gives with its reasons.

======  =====================  =====================  ===========  ===========
mode    ``clk``                ``pclk``               ``scan_en``  ``test_mode``
======  =====================  =====================  ===========  ===========
func    1.0 GHz                100 MHz                0            0
shift   100 MHz                100 MHz                1            1
======  =====================  =====================  ===========  ===========

Scan and clock gating
---------------------

Both levels have full scan with mux-D scan flops (ASAP7 ``SDFH``). These have only an inverted output, and the chains invert at each flop. Chains are stitched by location after the first global placement and never mix clock domains, since a ``pclk`` launch into a ``clk`` capture would race in shift once the ``clk`` tree is balanced to the partitions. There are ten chains: chain 0 holds the top's ``clk`` flops, chain 1 the top's ``pclk`` flops, and chain 2+b bank b's flops, which the top passes from its pins to the partition and back. The ten synchronizer flops (those of the two reset synchronizers, of the synchronizer that shows the core's reset to the ``pclk`` side, and of the APB request and acknowledge) are not on a chain, and ``rst_n`` and ``presetn`` are held high during shift. The top pins of chain 2+b sit in the middle of bank b's column, on the north edge for banks 0 to 3 and on the south edge for banks 4 to 7, across the edge strip from the bank's own scan pins. Chains 0 and 1 have their pins on the west edge.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``pmem_clock_gate`` wrapper in the RTL, at both levels, and the layout sizes every gate up to ``ICGx4_ASAP7_75t_SL`` ahead of the clock tree. The wrapper's enable is ``enable | ~rst_n``, so gated registers are clocked during reset and their synchronous reset acts, and ``test_mode`` drives the gate's test enable so that every gate is open in shift. The gate of the core's APB response registers, which have no reset, takes a constant high in place of ``rst_n``.

In the partition, each SRAM sits behind a gate of its own inside its wrapper (``pmem_sram``), enabled by the macro's ``ce``. The macro's clock pin draws 1.345 pJ on each edge whether ``ce`` is high or not, 2.69 mW at 1 GHz, and on the workload ``ce`` is high in 40 to 73% of the cycles. The address registers of each macro port load only in a cycle with an access and the write data registers only for a write, behind two more gates for each port, since the macro ignores both otherwise. The partition thus has 90 gates, 12 of them for its macros and their ports.

The synchronizer flops are off the chains, so no pattern loads them. Both reset pins are held high during shift, which leaves every synchronizer output high after the first two shift edges. A reset pin pulled low in capture passes the two flops of its synchronizer like any other input, and reaches the synchronous reset terms of its domain's top registers at the third capture edge. These terms are therefore tested only by patterns with at least three capture cycles. The banks take their reset from the four column reset registers, which are plain scan flops on chain 0, so a pattern sets or clears each column's bank reset directly. The synchronizers have no ``test_mode`` bypass.

Floorplan
---------

The top outline is 412.128 by 273.24 um (1.508:1), with its long side on the south edge, facing the butterfly array. From south to north it stacks a south strip for the butterfly port registers, the south row of partitions (banks 4 to 7), the crossbar band, the north row (banks 0 to 3) and a north strip for the fill and drain port registers. A west end of 10.8 um holds the command port, the APB bridge and registers and the synchronizers, next to their pins. The decoder and the sequencer are placed in the band with the crossbars. The core reset synchronizer has a small region of its own in the middle of the band, because its output gates ``bf_rd_valid`` in the middle of the south strip and feeds all four columns. At the west end it would lie about 300 um from that gate, too far for the 350 ps that the south edge leaves inside the block.

Sizes
~~~~~

Both levels are sized together from the synthesized bank, since the partition's height sets the outline's height and the 3:2 outline then sets the partition's width.

The plan estimated 20,000 cells a partition and 16,000 at the top, about 176,000 cells placed. The estimate assumed about 2,600 scan flops and about 17,400 other cells in each bank. The bank has somewhat more registers than that (3,249), but far less other logic (about 7,100 cells). The top came out larger than its estimate, with 5,848 registers, as row B3 of doc/design_review.rst expected from its port and pipeline registers, the drain skid buffer and two crossbars in a library without a two-input multiplexer. Nothing was padded and nothing was cut to reach either figure.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - level
     - plan
     - synthesis
     - placed
     - routed
   * - bank, cells
     - 20,000
     - 10,355
     - 11,740
     - 14,357
   * - bank, registers
     - about 2,600
     - 3,249
     -
     -
   * - top, cells beside the banks
     - 16,000
     - 18,492
     - 29,914
     - 41,600
   * - top, registers
     -
     - 5,848
     -
     -
   * - block, eight banks and the top
     - 176,000
     -
     - about 123,800
     -

The bank figures are at ``PAIR_DEPTH`` 26. The first synthesis, at 24 entries, gave 8,756 cells with 3,048 registers. Placement adds port and repair buffers, taps and end caps, and the routed bank has about 2,600 cells more than the placed one, mostly the 1,878 hold buffers that repair put in after the clock tree and after global routing. The block total is 8 x 11,740 + 29,914, about 123,800 placed cells.

The partition must start at 53% utilization. After the scan swap the bank netlist holds 1,985.3 um2 of standard cells beside 2,809.0 um2 of SRAMs, so the bank core needs at least 4,794.3 / 0.53 = 9,046 um2. The top stacks, from south to north, a core margin of 1.08 um, the butterfly strip (10.26 um), the south bank row, the band (54 um), the north bank row, the fill and drain strip (8.1 um) and 1.08 um again. Across it lie a core margin of 0.432 um, the west end (10.8 um), four banks with three channels of 8.208 um, the 4.32 um keep-out east of the last bank and 0.432 um. For a bank of w by h (um):

.. code-block:: text

   top height  H = 2h + 74.52
   top width   W = 4w + 40.608
   3:2         W = 1.5 H, so 4w = 3h + 71.17
   bank core   (w - 0.432) (h - 1.62) >= 9,046 um2

These give h = 99.2 um and w = 92.2 um. Rounded up to the row height (0.27 um) and to the 0.432 um step that keeps the bank pins on the top's M5 tracks, the bank is 92.88 by 99.36 um, with a core of 92.448 by 97.74 um at 53.1%, and the top is 412.128 by 273.24 um.

The channels of 8.208 um stay under the 10 um limit. The keep-out of 4.32 um on each side of a bank is more than half a channel, so the channels hold no rows, and rows that short would get no taps anyway. The band between the rows holds rows of cells and is a placement region of the top, not a channel. The west end is sized for the cells it holds. In the first top placement these took 128 um2 with the buffers of the west pins, which at the placement density of 0.6 is about 4 um of the band's height. The west end gives them 6.48 um of rows (1.6 times the need) beside the 4.32 um keep-out of banks 0 and 4, 10.8 um in all.

Partition
~~~~~~~~~

A partition holds four macros of 16.72 by 42 um. Two are stacked on each side wall against the north edge, on a 2.16 um grid, the common step of the 0.27 um rows and the 48 nm M4 tracks, so that every macro pin lands on a track. The rows of the macros are at y = 12.96 and 56.16 um, with 1.2 um between the two macros of a stack. That leaves a strip of about 11.3 um along the south edge, which faces the band, for the port registers, and a middle column of about 56 um between the keep-outs. With the west stack placed MY and the east stack R0, all four pin edges (M4) face the middle column, where address generation, negation and the pairing buffer sit. A strip of 5.0 um beside each stack's pins is kept at 40% density for the hold buffers of the macro inputs. The strips are drawn after the tap cells and stop at the next tap column.

A north-row partition is placed R0 with its pins on its south edge, and a south-row partition MX with the same pins facing north, so all eight placements see the same boundary and one constraint set holds for all of them.

Band width
~~~~~~~~~~

The band's height is set by the horizontal wires at its middle cut, between columns 1 and 2, where all buses that span the width cross:

===================================================================  ===========
wires at the middle cut                                              count
===================================================================  ===========
bank read data, 8 banks by 64 (read crossbar and automorphism loop)  512
write-back lanes, 8 lanes by 64                                      512
automorphism destinations, 16 halves by 11 bits                      176
pass broadcast, pair indices of the east columns, transfer control   about 100
total                                                                about 1,300
===================================================================  ===========

Horizontal wires in the band run on M4 (48 nm pitch) and M6 (64 nm pitch), which give 20.8 plus 15.6 = 36.5 tracks per um of band height. M2 is left to the cells and M8 carries power. About 6% of M4 and M6 is lost to the via stacks of the power grid (an estimate), which leaves about 34.3 tracks per um. A 54 um band has about 1,850 free tracks, of which the buses take about 70%. The rest is left for the crossbar's local wiring. A 40 um band would have about 1,370 and be 95% full.

A trial global route of the placed top, without a clock tree, used 24% of M4 on average but found 61 tracks over, one on each of 61 gcell edges, all in the middle of the band between columns 1 and 2, where the crossbars and the sequencer meet (runs/pmem_5.rst). The routing stage has to clear them, and a lower placement density there is the first remedy.

Strips
~~~~~~

The south strip holds the 1,026 butterfly port registers and the north strip the 516 fill and drain port registers. Each lane of 64 bits of ``bf_rd_data``, ``bf_wb_data``, ``fd_fill_data`` and ``fd_drain_data``, and the handshakes of each edge, has a region in its strip that spans only its pins and holds the lane's port buffers, its registers and the one gate between register and pin (26 regions). The regions steer global placement only and are removed before the setup repair, so that repair buffers and the clock tree may use the strips too. Without them, global placement pulls the port registers into the band next to the logic that feeds them, and their paths then cross a bank row within the 350 ps that the south edge leaves inside the block.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells, so that a logic fix after the base layers are made can be done in the metal and via layers alone. A fix on this block is most likely an inverted or gated condition, a changed select, or one more register bit (a sticky flag, a pipeline stage or a held enable). A cluster therefore holds:

========================  =====  ============================================================
cell                      count  serves as
========================  =====  ============================================================
``INVx2_ASAP7_75t_L``     2      inversion, a select's complement, a driver for a longer wire
``NAND2x1_ASAP7_75t_L``   1      two-input AND or OR, with the inverters in either polarity
``NOR2x1_ASAP7_75t_L``    1      two-input OR or AND, or a register's synchronous reset
``AO22x1_ASAP7_75t_L``    1      2:1 select with one inverter, or a register's hold path
``DFFHQNx1_ASAP7_75t_L``  1      register bit (QN, so an inverter follows)
``TIELOx1_ASAP7_75t_L``   1      ties every input of the cluster low
========================  =====  ============================================================

The cells are LVT, the flavour that synthesis gives the registers and most of the logic, so that a spare put into a path behaves like the cell it stands in for. Their leakage is small either way: about 5.1 nW a cluster at TT with the inputs low, against 0.54 nW in RVT and 52 nW in SLVT (the kit's Liberty at TT). The gates and the register are the smallest sizes that the flow allows (``*xp*`` cells are kept out), and the inverters are x2 so that one can drive a cluster-to-cell wire of up to 30 um and back. A cluster is 2.808 um wide (52 sites) and 0.758 um2, and its cells abut in one row.

The count follows from an area share of 2% of each level's standard-cell area (fill and taps aside, spares included). Release 1.3 routed 2,221.9 um2 of standard cells in the partition and 4,832.1 um2 at the top, so a level needs N = 0.02 A / (0.98 x 0.758 um2), 60 clusters in the partition and 130 at the top (``SPARE_CLUSTERS``). The placement script spreads them over the level's logic regions, which it finds as stacks of rows with the same west and east ends: the middle column and the south strip of the partition, and the band, both edge strips and the two rows of the west end at the top. It picks one grid pitch for all regions that gives the nearest count and puts each cluster in the free row span nearest its grid point. With a pitch of p in both directions no point of a region lies further than p from a centre (Manhattan), so the 30 um reach that a fix needs holds for any pitch up to 30 um, and the area share, not the reach, sets the count. The pitch comes out at 10.15 um in the partition (63 clusters) and 17.5 um at the top (132), and the script fails when a row site is further than 30 um from a cluster centre (``SPARE_REACH_UM``). One partition layout serves all eight placements, so each bank has the same 63 clusters.

The clusters are placed and fixed ahead of global placement (``flow/common/spares.tcl``), named ``spare_<n>_<cell>_<k>`` with the tie net ``spare_<n>_low``. Placement, the clock tree, repair and fill then work around them. The gates and ties are ``dont_touch``, so that no repair sizes or removes them. The registers are not, since the tree builder stops on a ``dont_touch`` register, but with a tied clock and no timed path no repair has reason to touch them.

A spare register has its clock and data tied low and no reset. It is not on the clock tree, so it adds no sink to the tree, no load to the clock-path slew check and no clock power, and it is not on a scan chain, since ``DFFHQN`` has no scan input. A fix that uses it connects its clock pin to the nearest leaf net of the register tree, which adds one sink of about 0.6 fF to that leaf's buffer, and builds a synchronous reset or a hold from the cluster's ``NOR2`` or ``AO22``. Such a register then stays off the scan chains, and the fix must say so in its record. Until it is used, a spare drives nothing: the structure check sees tie nets and open outputs, equivalence finds no path from a spare to an output, and its power is leakage alone.

Pins and layers
~~~~~~~~~~~~~~~

=============  =====================================================================
edge           top pins
=============  =====================================================================
south          ``bf_rd_data``, ``bf_rd_valid``, ``bf_wb_data``, ``bf_wb_valid``
north          ``fd_fill_*``, ``fd_drain_*``
west           ``clk``, ``rst_n``, ``seq_*``, ``pclk``, ``presetn``, ``apb_*``, ``scan_*``, ``test_mode``
=============  =====================================================================

South pins lie under the columns that feed them (lanes 2c and 2c+1 under column c), with the order in doc/integration.rst. North pins follow the same pattern, fill lane j in the western half of column j and drain lane j in the eastern half. The handshakes of both edges sit in the channel between columns 1 and 2. The west pins lie across the band, with ``clk`` in its middle, the command port north of it and the APB, reset, test controls and the pins of scan chains 0 and 1 south of it. The pins of each bank's scan chain are in the middle of its column. Pins on the north and south edges are on M5 and those on the west edge on M4, each on a routing track.

A partition has 402 signal pins on its band-facing edge, on M5. Inputs lie west of the clock pin in the order the data arrive (fill, write-back, read command and pass settings, control) and outputs east of it (read data, destinations, drain data, status). At 92.88 um the edge has about 1,930 M5 tracks. Partitions route on M2 to M6 and have their supply pins on M6. The top routes up to M7 and carries its lane data across the partitions on M7, which the partitions leave free. Each column sends 256 bits across the south partition and 128 across the north one, against about 1,450 M7 tracks over a partition.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the west edge, on the centre line of the band, and runs as an H-tree of our own along that line (``flow/pmem/clock_trunk.tcl``). A trunk of four buffers reaches the middle of the band (209 um), two branches reach the middles of columns 0 and 1 and of columns 2 and 3 (101 um each), and four legs reach one tap per column (50.5 um each), midway between the column's two bank clock pins. Every tap thus lies 361 um of wire and six buffers from the pin. The trunk and the branches route on M6 and M7 at twice the width and spacing, and the two branches and the four legs are matched in length.

Each tap drives the clock pins of its column's north and south banks, 27 um away on either side, and the root of the column's own tree, which reaches the column's band registers and its part of both strips. The west end counts with column 0. A clock gate whose registers lie in several columns gets a copy in each of them, with the same enable and test enable, so that no gated tree crosses a column (15 gates, 37 copies), and every gate is an ``ICGx4``. The tree builder builds the gated trees first and then the column trees, so that it balances each column's free registers against its gates with the gated trees' delay counted, and it builds nothing above the column roots.

In each column the banks' registers and the top's registers must have the same mean clock arrival, at SS and at FF, within 10 ps, because a bank's outputs are captured and its inputs launched by the column's top registers. The banks' registers lie a fixed time behind their clock pin as the top's sessions time it through the bank's view (147.8 ps late at SS and 82.8 ps early at FF for bank run 14, ``BANK_CLOCK_LATE`` and ``BANK_CLOCK_EARLY``), so ``flow/pmem/clock_balance.tcl`` puts delay stages in front of the column root, or a strong buffer in front of the two bank pins where the column's own registers come later, one at a time until the SS and FF differences sum to less than half a stage, and then sizes the last stage. That is done on placement estimates, and routing moved the banks 1 to 10 ps later against the top's registers. The timing ECO therefore measures each column again on sign-off's extraction of the routed top and swaps the threshold flavour of the column root, of the buffers the root drives and of the bank delay stages, one cell at a time, where that brings the column closer (``flow/pmem/column_trim.tcl``). A flavour swap keeps the cell's footprint and pins, so no wire moves. Both levels build their trees of SLVT buffers behind ``ICGx4`` gates, so that the two sides move alike between the corners. With RVT buffers in the bank and LVT or SLVT at the top, a column balanced at SS was 20 to 35 ps apart at FF.

The project's clock report (``make check-clock-balance``, doc/own_checks.rst) measures the result on the routed layouts of both levels. On top run 11 with bank run 6:

======  =========================  =========================  ===========================
column  bank registers, SS late    top registers, SS late     banks less top, SS / FF
======  =========================  =========================  ===========================
0       378.2 ps                   382.5 ps                   -7.0 / -2.5 ps (early)
1       335.2 ps                   339.8 ps                   -6.3 / -2.1 ps (early)
2       368.7 ps                   370.9 ps                   -5.2 / -2.4 ps (early)
3       338.4 ps                   338.1 ps                   -2.6 / +0.1 ps (early)
======  =========================  =========================  ===========================

The top's registers are clocked 338 to 383 ps after the pin at SS (late), against 624 to 629 ps with the tree builder's own tree in top run 10, so each picosecond of the path that two registers do not share, and its 5% OCV, is about 40% shorter. Columns 0 and 2 have their bank pins about 40 ps later than columns 1 and 3, because their column trees come out longer. ``pclk`` feeds only the west end and has its own tree.

Inside the partition the clock pin drives one ``BUFx12f`` beside it, and the tree is built behind that buffer, so that the pin's capacitance in the bank's view is one buffer input and the top's driver sees the same load through the view as in the flat layout. The tree reaches all 3,249 registers, the branches behind the clock gates included, with a skew bound of 25 ps, and puts them 148 ps behind the clock pin on average at SS (bank run 14; 134 to 146 ps without the pin buffer in bank run 6, and 254 to 263 ps with RVT buffers and ICGx1 gates in bank run 5). The four SRAM gates are taken off the clock net while the tree is built and then hung on the register tree, each beside its SRAM's clock pin. Left on the net, they would get a macro tree of their own that clocks them well ahead of the registers and costs hold buffers.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

A partition has M1 and M2 rails under the cell rows, vertical M5 straps and horizontal M6 straps every 5.4 um, which are also its supply pins. The macros' M4 supply pins connect to the M5 straps above them.

The top has M1 and M2 rails in the band and the strips, vertical M5 straps every 5.4 um and horizontal M6 straps every 10.8 um for its own cells, vertical M7 straps every 5.4 um, and its main grid on M8 (horizontal) and M9 (vertical), each every 10.8 um with 1.6 um straps. M7 crosses every partition as densely as the partition's own M6 straps run and lands on them through via arrays, because the partitions draw nine tenths of the power. The M5 pitch follows from the top's own cells, which are densest in the edge strips and along the band's edges, where the M6 straps fall inside the partitions' keep-out.

Supply comes from a bump array, written by ``flow/pmem/bumps.py`` from the floorplan and committed as ``signoff/pmem.bumps.toml``. Each rail has a bump on every fourth of its M9 straps (43.2 um apart) in rows 38.7 um apart, and the VSS array is offset by half a step from the VDD array in both directions, 70 VDD and 54 VSS bumps in all. Sign-off takes each bump as a 16 um pad, five source points along its strap.

The static IR-drop limit is 2.5% per rail, and the drops of the two levels add. We give the partition 0.5% (3.2 mV at 0.63 V) and the top 2.0% (12.6 mV). The routed partition drops 0.36% (2.5 mV) at 28.0 mW in sign-off (runs/pmem_bank_5.rst). The top's drop from the bumps is given in runs/ for each top run from run 9 on, and the project's own check adds the two levels' worst drops per rail.

Read latency
~~~~~~~~~~~~

Every bank and every slot has the same register chain from the accept in cycle c to the south port. Each row of the table is a register that loads at the end of the given cycle.

=====  ===================================  ======================  ==========================================================
cycle  register                             placed in               path into it
=====  ===================================  ======================  ==========================================================
c      command register                     west end                ``seq_cmd`` pins, 450 ps outside
c+1    broadcast register                   band                    decode, copy rules and gate
c+2    bank input register                  partition, band edge    broadcast along the band, buffered
c+3    row register into the macro          partition, middle       rotation and row select
c+4    macro input                          macro                   address setup, 50 ps
c+5    bank output register                 partition, band edge    macro access, 218 ps, up to about 90 um
c+6    band lane register                   band, lane's column     read crossbar, up to the full band width
c+7    south output register                south strip             M7 across the south partition, about 110 um
=====  ===================================  ======================  ==========================================================

Beat 0 is on ``bf_rd_data`` in cycle c+8, two cycles inside the 10-cycle limit. The macro figures come from a typical-only model and are estimates, which is why the constraints derate the macro by 10%. The longest single-cycle wires are the broadcast and the crossbar buses across the band.

South edge
~~~~~~~~~~

The butterfly array uses 650 ps of each cycle on both directions, which leaves 350 ps inside PMEM. With 30 ps of setup uncertainty, 320 ps remain. On the output side the south output register (``SDFHx1``, RVT, SS) takes about 85 ps from clock to output into the pin buffer, and a ``BUFx4`` takes about 45 ps into the 4 fF port load, about 130 ps in all. About 190 ps remain for the register's clock offset from the tree's mean arrival and for the wire to the pin. On the input side the pin buffer and the setup of the south input register take about 80 ps and leave about 240 ps. No logic fits between these registers and the pins. The 1,024 crossbar bits therefore converge on the band lane registers one cycle earlier, and only register-to-pin wiring lies inside the 350 ps.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

``model/pmem_model.py`` holds the bank mapping, the schedules of all passes, the crossbar selects and the automorphism maps, and computes expected data, including a direct negacyclic NTT to compare the forward result against. ``python3 model/pmem_model.py check`` proves, exhaustively:

* the mapping, with eight distinct banks in each beat of all passes, fill and drain,
* the automorphism rules above for all 4,096 odd g, with the pairing-buffer occupancy per g,
* the distance of at least 128 beats at every NTT stage boundary,
* the exact gate, with all eight banks simulated cycle by cycle for ``L_bf`` from 0 to 24,
* the forward transform against the direct NTT, and the round trip, through the bank rows and crossbars.

It also writes doc/bank_mapping.rst (``python3 model/pmem_model.py mapping-doc``).

Pairing-buffer and command-order models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model`` runs two Murphi models, described with their findings in doc/pairing_model.rst. ``model/pair_buffer.m`` follows one bank cycle by cycle, with its pairing buffer, its macro port and the sequencer's gate, and the stalls and bypasses described above and nothing more. It has 12 rows a copy (12 beats a pass), two copies, four buffer entries and a butterfly latency of 0 to 4 that is free for every beat, with forward and inverse stages and automorphism passes whose halves arrive in the same beat, one beat early or one beat late. It checks that every read returns the last value written, that no write is lost and a newer write wins, that a row has at most one entry, that only complete words reach the macro, that no insertion overflows, and that every command and every held write is served within a fixed number of cycles. ``model/drain_order.m`` follows compute passes, fill and drain of one polynomial as messages between the sequencer and its engines, with every relative speed of the engines and ``LAYOUT`` writes at any time, and checks the copy ownership rules above and that every command can start. Both pass.

The models leave out the other polynomial, the other seven banks, the real sizes, negation and the real automorphism sequences, the crossbars and the resets. The reference model covers the real sizes and sequences. The bank model showed that the gate must count the write-back due in its decision cycle as late, which gives the count of 9 + ``L_bf`` above. It also showed that the path by which a newer half replaces a held one can't be reached by legal traffic from the top. The path is kept, and the partition's bench drives it at the bank's ports.

Testbench
~~~~~~~~~

``tb/pmem_tb.sv`` is self-checking and written from this specification and doc/interface.rst, and tb/README.rst describes it. Its butterfly model computes the constant-geometry butterflies with a fixed latency set by ``+bf_latency=N`` (default 6). Each run is selected with ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it covers
   * - ``workload``
     - Twelve forward stages back to back, compared with a direct negacyclic NTT, and twelve inverse stages back to the input, each in exactly 3,072 cycles, while the other polynomial is filled and drained three times. Prints the figures below and gives the activity for power.
   * - ``automorphism``
     - Passes for Galois elements with every chain count from 1 to 1,024, g = -1 among them, each compared with the index map, the first five with a fill and a drain of the other polynomial alongside, one pass that negates modulo the second prime, ``MOD0`` rewritten during a pass, and a core reset 3, 16, 80 and 268 cycles after an accept.
   * - ``latency``
     - Accept to data across every kind of boundary (back to back, after an automorphism, a fill, a drain and a pass on the other polynomial) and at butterfly latencies 6 and 24, every kind of command accepted in the fourth cycle it is offered to an idle PMEM, twelve stages at latency 17 with a butterfly hold-up moved across each stage boundary (one of them fills all 26 buffer entries), and passes with hold-ups in a fifth of the cycles.
   * - ``errors``
     - Every bad command, stray write-backs, refused and accepted ``LAYOUT`` changes, a ``LAYOUT`` write moved across the accept of a stage, a fill and a drain, a ``LAYOUT`` change while a command of that polynomial waits, ``ERROR`` clears bit by bit, unused register bits, and unmapped, unaligned and aliased addresses. The run is ``errors,error_cmd,access_error`` and goes on with the ``ERROR_CMD`` test: every kind of bad command read back whole with random unused bits, a second bad command and a clear that leave it, good commands of every opcode that never load it, a core reset in mid-traffic that clears it and an APB reset that leaves it, writes to 0x014 without error, errors from 0x018 up and at unaligned offsets, and a bad command moved cycle by cycle across a clear. The ``access_error`` test then checks the set, the clear and both resets of ``ERROR.access_error`` as the PMEM testbench document (Runs) describes.
   * - ``backpressure``
     - A drain held off for 2,000 cycles while passes on the other polynomial run and a stage on its own waits, then drains under random ready.
   * - ``ordering,fill_pacing``
     - The ownership rules: a stage behind a running drain, drains behind each kind of pass, drains behind fills with 0 and 200 cycles of pause, two fills, a fill overlapping a drain, a stage behind a fill, a held drain whose copy becomes the next fill's target, and ``STATUS`` during a fill and a stage. Then fills from sources that offer a beat every second or fourth cycle in every phase, each of whose beats must be taken at the first edge it is offered, the 512th included.
   * - ``resets,reset_ports``
     - Each reset alone in mid-traffic with every valid held high, and both together in either order, then a command and an APB access in the first cycle after reset, and a stage that loses its last write-back, whose polynomial's drain then waits for ``rst_n``. Then each reset falling just after the edge that raised every handshake output of its domain, with the transfers at E1 and E2 (P1 for APB) checked on both sides.
   * - ``reset_ntt``
     - A core reset of the minimum length in mid-transform while the butterfly model keeps returning beats, at latencies 6 and 24. It runs again, from random register values, behind the two tests below.
   * - ``power_up,apb_request_reset`` (with ``+seed=2 +verilator+rand+reset+2 +verilator+seed+86``)
     - The core released and used while ``pclk`` is still stopped at power-up and the APB master leaves a ``MOD1`` write on the bus with ``apb_psel`` low, then ``pclk`` started with 4 cycles of ``presetn``, after which every register must read its reset value. The simulator's seed gives a start state in which the bridge raises its request at the first ``pclk`` edge. Then a core reset of 32 cycles while ``pclk`` is stopped with the bridge's request high, with ``presetn`` asserted before it or after it, after which the core must not perform that access again.
   * - ``reset_sweep``
     - Each reset asserted in every ``clk`` cycle of an APB access, then an access in the first cycle after it, and accesses during a 400-cycle core reset, which must end with ``pslverr``.

The workload also runs with ``+bf_latency=0 +seed=3`` (write-backs in the cycle of their read) and with ``+bf_latency=24 +seed=4``, where stalls are allowed and the data must be exact. It prints:

=======================  ==================================================================  ======
figure                   meaning                                                             target
=======================  ==================================================================  ======
``ntt_cycles``           first to last read beat of the twelve-stage transform               3,072
``read_latency``         accept to beat 0 on the south port, worst bank (planned 8)          10
``read_latency_spread``  largest difference in read latency between banks                    0
=======================  ==================================================================  ======

``make bench-depth`` runs the workload at ``PAIR_DEPTH`` 16 and 26 and requires ``ntt_cycles`` of 3,072 at both. The bench's butterfly model can hold up its returns in chosen cycles or at random, so its latency changes from beat to beat, in order and never above 24, and the model's gate-margin case (a write-back that skips the decision cycle) is run in ``latency``. Every run also checks that ``seq_ready`` is high only while a command is offered and never in two cycles in a row, that ``fd_fill_ready`` is high only while fill beats remain, that a drain beat not taken stays on the port unchanged, and that ``apb_prdata`` is 0 outside a read response. The workload checks each stage's time against 3,072 + 11 max(0, 9 + ``L_bf`` - ``PAIR_DEPTH``) cycles at every latency. The count of APB wait states is not checked by the bench either. Two simulations of the project's own complete it (tb/README.rst). ``make scan-sim`` shifts a random stream through every chain of both routed levels, and ``make four-state`` runs the RTL and the routed top from unknown values through reset and some traffic and fails on any unknown control output. Neither simulation has cell delays, so shift-mode timing, hold included, is left to sign-off.

The partition has a bench of its own ports (``tb/bank/pmem_bank_tb.sv``, tb/bank/README.rst), written from the Partition ports section of doc/interface.rst with a model of its own, and it is the bench of the partition's sign-off. Its workload run is the traffic that one bank sees in a transform and an automorphism pass, with fill and drain beside it, and gives the partition's activity for power. Its other runs reach what the top never sends: two high halves waiting at once, merges, oldest-entry writes with a full buffer from every pair of positions, idle drain of the buffer, ``rd_data_valid``, reset in mid-traffic and random legal traffic with a scoreboard of the four macros.

Status
~~~~~~

The design is not signed off. ``python3 model/pmem_model.py check`` passes all ten of its proofs, and the gate and occupancy figures above are its results. Both Murphi models pass. In the clean ``make signoff`` of commit 60fe004 (release 1.2) the bank partition ends SIGNOFF PASS (bank run 14: setup +57.7 ps at SS, hold +8.5 ps at FF, a drop of 0.31%, 23.75 mW on the workload at TT) and the top ends SIGNOFF OPEN on its mutant score alone (top run 24: setup +76.0 ps at SS, hold +2.3 ps at FF, a drop of 1.73% from the bumps, 210.66 mW, mutants 25 of 30 against 26). Flat timing across the levels meets setup by 57.5 ps and hold by 3.1 ps with every placement within its budgets, the clock report puts each column's bank and top registers within 7.2 ps of each other, every clock pin of both levels sees 79.3 ps of slew or less, and the scan shift of every chain and the four-state run from reset pass. The partition's timing model stays optimistic by up to 1.85 ps at single outputs. Figures above that rest on the typical-only SRAM model or on cell estimates are marked as estimates.
