Pairing-buffer and command-order models
=======================================

Each bank arbitrates its four single-port macros in one stage, the cycle after a request enters the bank input register. A compute read, a drain read, a fill write and a compute write can compete for a macro there, and the pairing buffer keeps the compute writes that lose, together with automorphism halves whose partner has not arrived yet. The sequencer's exact gate decides when an NTT stage may start while the write-backs of the previous stage are still on their way to the copy it reads. The rules are those of the specification (Macro port and pairing buffer, Commands and ordering).

We check these rules with two Murphi models before the buffer's RTL is trusted. ``model/pair_buffer.m`` follows one bank cycle by cycle, with its buffer, its macro port and the gate. ``model/drain_order.m`` follows the ordering of compute passes, fill and drain on one polynomial at the level of messages between the sequencer and its engines. ``make model`` (``model/murphi.mk``) translates each model with rumur, compiles the checker with ``-O2 -mcx16`` and runs it on four threads. The target fails on any violation, on a cover that is never hit and on a tool that is missing. It installs nothing, and CI does not run it.

Bank model
----------

The bank model is the design at a smaller scale. Reads and writes reach the arbitration stage through one register each instead of three, which keeps the two paths equal, and the butterfly latency absorbs the path from the port to the south pin. The gate still decides one cycle before the accept, because ``seq_ready`` is a register, and so its count is one higher than the number of writes that the bank must hold, as in the design.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - model
   * - rows per copy, beats per pass
     - 256
     - 12
   * - copies (one polynomial)
     - 2
     - 2
   * - pairing-buffer entries
     - 16 to 26
     - 4
   * - accept to arbitration (R)
     - 3 cycles
     - 1
   * - arbitration to the south pin (S)
     - 5 cycles
     - 0
   * - butterfly latency (L)
     - 0 to 24
     - 0 to 4, free for every beat
   * - south pin to arbitration (W)
     - 3 cycles
     - 1
   * - gate count at a back-to-back boundary, R + S + L + 1
     - 9 + L
     - 2 + L
   * - writes held at that boundary, S + L + W
     - 8 + L
     - 1 + L
   * - shortest distance from a row's write to its next read across an NTT boundary
     - 128 beats
     - 6 beats

A model pass has twelve beats and reads and writes every row of its copies once. A forward stage writes rows in order and reads the two halves of the bank interleaved (row n/2 on the bank's own side of the beat, row 6 + n/2 on the other), and an inverse stage does the transpose, exactly as the design's patterns do at 256 rows. The bank's side (north or south) is a free choice at reset. An automorphism pass reads rows in order and writes the low half of row n in beat n, with the high half of row n, n-1 or n+1 (modulo 12). This gives halves that arrive together, one beat late and one beat early, and at most two entries waiting for a partner, as for the real Galois elements.

Four entries are the fewest with which the model's automorphism shapes pass under the buffer's rules. In the one-beat-early shape every arrival completes the entry of the beat before and places a new one. The completed entry is written in the next cycle, and its entry takes a new half only in the cycle after that, so three entries are held at the end of every cycle and a fourth must be free at its start. With four entries the gate also waits at latencies 3 and 4, where its count of 2 + L is above the depth.

The sender may offer a forward stage, an inverse stage, one of the three automorphism shapes or nothing in any cycle in which the port is free. The butterfly returns the oldest outstanding beat in any cycle, one beat a cycle and in order, and must return it once it is 4 cycles old. A written half carries the pass number (modulo 4), its row and whether it is the high half, so a stale, misplaced or swapped half is told apart from the right one. Unused buffer entries, empty registers and finished passes are undefined in every state, which keeps each state canonical.

.. list-table::
   :header-rows: 1

   * - check
     - meaning
   * - read returns the last value written
     - every compute read, from the macro or forwarded, returns the value of the previous pass for both halves of its row
   * - no write lost and a newer write wins
     - a half whose macro value differs from the last value generated for it has a write pending in the buffer or the input register
   * - one pending write per half
     - legal traffic never holds two writes to the same half at once
   * - one entry per row
     - the buffer never holds two entries for one macro and row
   * - only complete words reach the macro
     - every macro write has both halves
   * - insertion finds a free entry
     - ``pair_overflow`` would never be set
   * - every pass eventually starts
     - a command waits at most 21 cycles (one pass, the latency and the drain of its writes)
   * - every held write reaches the macro
     - a half waits in the buffer for at most 16 cycles (a partner one pass and the latency away)
   * - covers
     - the buffer fills, two entries wait for a partner at once, a stage starts back to back, a read is forwarded

Both bounds are tight, since one cycle less fails. A bounded wait is stronger than a liveness property here, because the butterfly's latency is bounded and the gate must open for every behaviour of it. An entry that is written or forwarded in a cycle in which it also takes a merge stays in the buffer, and its age starts again, because its older halves are then in the macro.

Command-order model
-------------------

The command-order model has the sequencer, the current-copy pointer, the two copies of one polynomial with two rows each, and four engines: the compute pass that reads, the pass before it whose writes may still be in flight, the fill and the drain. Every step of every engine interleaves freely with the others, so all relative speeds are covered, including a drain held by back-pressure for any time. Engines report to the sequencer by message (writes of a pass in the macros, fill done, drain done), and a message that the sequencer's state does not expect is an error. The ``LAYOUT`` register can be written at any time and takes its value only while the polynomial is idle.

A second copy of every result is kept in command order, as if each command ran alone when it was accepted. A compute read and a drain read must return that data, and whenever nothing runs, the pointer and both copies must agree with it. No copy may be read or written by two engines at once. The one exception is a stage that reads the copy into which the stage before it still writes, which the pairing buffer resolves by forwarding. Every accepted command must be able to start from every state (a liveness property).

What the models leave out
-------------------------

The bank model has one polynomial, so the macros of the other polynomial, fill and drain at the bank port and the top's choice between polynomials are absent. Fill and drain never share a macro with compute traffic, and the command-order model covers when they may run. Negation, the real automorphism index sequences, the crossbars, the other seven banks, resets and stray write-backs are out, as are the real sizes. The reference model covers the automorphism occupancy for all odd g and the gate with all eight banks at the real sizes.

The model's sequencer is the rule of the specification, not the RTL's pipeline. A boundary that waits for all writes opens when the gate's counter is zero and ``pair_busy`` is low, while the RTL also holds it for its own write registers and samples ``pair_busy`` once more at the top. The RTL's wait is therefore longer than the model's, and the model's bound of 21 cycles is not a figure of the design. The buffer is a list in placement order, so the RTL's entry positions, its free-entry search from both ends and its age matrix are left to the partition's bench.

The command-order model has no cycle timing. It takes from the bank model that a stage reads a row only after the previous stage's write-back of that row has reached the bank, and that at most two passes have writes outstanding. It has one polynomial, so fill and drain of the other polynomial running alongside compute passes are not checked.

Decisions
---------

These are the rules of the buffer and the gate as the RTL implements them, and both models follow them.

* A read and a write are arbitrated in the same stage, so the order in which requests reach a macro is their order at the bank input register.
* The buffer is a list in insertion order, so slot numbers and the RTL's age tracking are not part of the model.
* An arriving half that completes a held entry makes the entry complete, and the entry is written from the next cycle on, oldest first.
* The bank writes one buffer entry per cycle over all its macros, the oldest complete entry whose macro is free.
* An entry freed in a cycle, by forwarding or by a write, takes a new insertion only from the next cycle.
* When the two halves of one arrival complete two different words, both words wait and leave oldest first.
* A complete arriving word goes straight to its macro only when the macro is free, holds no complete entry and has no entry for the row. A complete word for a row that has an older entry merges into that entry, and the entry is written later.
* An arrival for a row whose entry leaves in the same cycle merges into the leaving entry, which then stays.
* The gate counts every write-back not yet registered at the south pin, from any pass, plus the unissued beats of the running stage, which is one up/down counter.
* ``pair_busy`` is registered from the buffer's valid bits and the write input register, so the top sees it one cycle late.
* A boundary that waits for all writes uses the gate's counter at zero and every ``pair_busy`` low, and needs nothing from the top's own write registers, because the read path from accept to arbitration is as long as the write path from the south pin.
* A model of two rows per copy would be too small, because with fewer rows than the write-back round trip no stage order keeps writes in flight across a boundary and still reads each row after its write.

The first version of the bank model had six of these rules in an earlier form: a completing half written in its arrival cycle, a freed entry taken in its own cycle, the low word of a double completion written at once, a complete word superseding an older entry, a leaving entry replaced by a new one, and one buffer write per copy instead of one per bank. With those rules two entries were enough. The model now has the RTL's rules, and the findings below come from it. The command-order model needed no change, since none of these rules is visible at the level of its messages.

Findings
--------

The traces come from the model at the scale of the table unless a smaller run is named. Each line is one cycle and shows the read at the macro port (pass, kind, beat, row), the write arriving at the port (pass and rows of its low and high halves), the buffer entries at the start of the cycle (copy, row and the half present, or the row alone when both are), the gate's count of late write-backs and ``seq_ready``.

Buffer depth of the model
~~~~~~~~~~~~~~~~~~~~~~~~~

With the RTL's rules and two entries, the one-beat-early automorphism overflows at its second write-back. The low half of row 1 completes entry B1, which is written only in the next cycle, and the high half of row 2 finds no free entry::

    cycle  read            write        buffer            late  ready
        3  P1 auto b0 r0   -            -                 12    0
        4  P1 auto b1 r1   P1 r0 r1     -                 11    0
        5  P1 auto b2 r2   P1 r1 r2     B0:lo B1:hi       10    0      row 2 high finds no free entry

This came from the model's scale, not from the design. The earlier form wrote the completed word at once and gave its entry to row 2 in the same cycle. Three entries still fail, as the model's early shape needs three held entries and one free at the start of each cycle. A copy of the model that lets a freed entry take a new half in its own cycle passes with three. The design's automorphism passes hold at most 3 entries at the end of a cycle for any odd g (reference model), far below 16 to 26, so the model was given four entries. The partition's bench has the case at the built depth in its ``full`` run, with the stream beside 22 and 23 lone halves.

Wait after an automorphism pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the earlier bound of 20 cycles, a forward stage offered during a one-beat-early automorphism waits 21 cycles. The last write-back completes B0 and B11 at once, both wait and leave one a cycle, and ``pair_busy`` falls a cycle later than with the earlier form::

    cycle  read            write        buffer            late  ready
       19  -               P1 r11 r0    B0:lo B10 B11:hi  0     0      completes B0 and B11
       20  -               -            B0 B11            0     0
       21  -               -            B11               0     0
       22  -               -            -                 0     0      pair_busy still high
       23  -               -            -                 0     0
       24  -               -            -                 0     1

The bound is now 21 cycles and tight again. The partition's bench checks that such an arrival keeps ``pair_busy`` high for exactly three cycles (``pairing`` run).

Distance from write to read
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a small run of eight rows, where the shortest distance is 4 beats, a latency of up to 3 lets a forward stage read row 4 in the cycle in which the previous stage's write of row 4 arrives at the port. The write is not yet in the buffer, and the read gets the stale macro word::

    cycle  read            write        buffer            late  ready
        7  P1 fwd b4 r6    P1 r1 r1     -                 6     0      beat 4 read, returns 3 cycles later
        8  P1 fwd b5 r2    P1 r2 r2     -                 5     0
        9  P1 fwd b6 r7    P1 r3 r3     -                 4     0      gate decides
       10  P1 fwd b7 r3    -            -                 4     1      accept
       11  P2 fwd b0 r4    P1 r4 r4     -                 11    0      read of row 4 is stale

Rule: a row must be read no earlier than S + L + W + 1 cycles after the previous stage's read beat that writes it. With the design's 128 beats this holds for ``L_bf`` up to 119, so the data limit is far above the supported 24, and the gate is what limits throughput. The same run at latency 0 to 2 passes.

Gate margin
~~~~~~~~~~~

A gate that admits a count of one more than the depth fails when the butterfly skips the cycle in which the gate decides. Here the gate admits pass 2 with 5 write-backs late, none returns in cycle 13, and all five arrive while pass 2 reads copy B::

    cycle  read            write        buffer            late  ready
       13  P1 fwd b10 r5   P1 r6 r6     -                 5     0      gate decides, no write-back
       14  P1 fwd b11 r11  -            -                 5     1      accept
       15  P2 inv b0 r0    P1 r7 r7     -                 16    0
       16  P2 inv b1 r1    P1 r8 r8     B7                15    0
       17  P2 inv b2 r2    P1 r9 r9     B7 B8             14    0
       18  P2 inv b3 r3    P1 r10 r10   B7 B8 B9          13    0
       19  P2 inv b4 r4    P1 r11 r11   B7 B8 B9 B10      12    0      row 11 finds no free entry

Rule: the count must treat the write-back due in the decision cycle as late. In the design the count is 9 + ``L_bf`` and the bank holds at most 8 + ``L_bf`` words, so the margin of one is needed and exact. A steady latency never shows the fault, because the write-back of the decision cycle then arrives in time.

Newer write
~~~~~~~~~~~

No legal traffic holds two writes to the same half at once. A stage reads every row of its source copy before any later pass writes that copy again, and the boundary rules keep automorphism halves out of the way, so the merge that replaces a held half is never used by the top. A copy of the model whose merge keeps the older half passes every check. The case appears only with traffic the decoder rejects, for example a map that writes one half twice in a pass, as an even g would. Here the high half of row 1 comes in beats 0 and 2, and the second one arrives while the first is still held in entry B1::

    cycle  read            write        buffer            late  ready
        5  P1 auto b2 r2   P1 r1 r2     B0:lo B1:hi       10    0
        6  P1 auto b3 r3   P1 r2 r1     B0:lo B1 B2:hi    9     0      second write of row 1 high, first still held

Rule: the replace path stays, as the specification asks. The top can't reach it, and the partition's bench drives it at the bank's ports (``pairing`` run).

Rules that proved stronger than needed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are observations about the model, and the specification keeps every rule. Four relaxed copies pass every check:

* Forwarding that leaves its entry in the buffer, to be written when its macro is next free.
* Writing a complete arriving word ahead of an older complete entry of its macro, because the model's automorphism shapes complete two words in one beat only at the end of a pass. Real Galois elements can do so in mid-pass, so the oldest-first order stays.
* A merge that keeps the older half (see above).
* A freed entry that takes a new half in its own cycle, which also passes with three entries.

The wait for every ``pair_busy`` low between two compute passes is needed with the RTL's rules, although the first version of the model found it redundant. Without it, an automorphism pass starts while B11 of the double completion above is still held. The new pass reads copy B in every cycle, so B11 stays until the pass reads row 11, and the new pass's halves overflow the three entries left::

    cycle  read            write        buffer               late  ready
       15  -               P1 r11 r0    B0:lo B10 B11:hi     0     0
       16  -               -            B0 B11               0     1      accept without pair_busy low
       17  P2 auto b0 r0   -            B11                  12    0
       18  P2 auto b1 r1   P2 r0 r11    B11                  11    0
       19  P2 auto b2 r2   P2 r1 r0     B11 A0:lo A11:hi     10    0
       20  P2 auto b3 r3   P2 r2 r1     B11 A0 A11:hi A1:lo  9     0      row 2 low finds no free entry

The RTL waits for ``pair_busy`` at these boundaries, as the specification asks, so the design has no fault here. The wait is also needed before a fill or drain, whose reads and writes never look into the buffer.

Checks against faulty models
----------------------------

Each check was shown to fail by a copy of a model with one fault put in. The faulty copies are not kept. The first table is from the model as it is now, at the scale of the table except for the distance case (eight rows, latency 0 to 3). It names the fault, the check that failed first and the rule that the passing model relies on.

.. list-table::
   :header-rows: 1

   * - fault
     - first failing check
     - rule
   * - a compute read never takes a complete entry
     - read returns the last value written
     - forwarding from complete entries
   * - forwarding returns the entry but does not write it
     - no write lost and a newer write wins
     - a forwarded entry still reaches the macro
   * - the oldest entry is written even when incomplete
     - only complete words reach the macro
     - only complete entries are written
   * - the gate ignores late write-backs
     - insertion finds a free entry
     - the exact count
   * - the gate admits a count one over the depth
     - insertion finds a free entry
     - the write-back of the decision cycle counts as late
   * - the gate counts the new stage's own write-backs
     - every pass eventually starts
     - only the running stage's write-backs count
   * - an automorphism boundary waits only for ``pair_busy``
     - insertion finds a free entry
     - the counter must also reach zero
   * - a boundary between compute passes waits only for the counter
     - insertion finds a free entry
     - every ``pair_busy`` must also be low
   * - held entries are written only by forwarding
     - insertion finds a free entry
     - a complete entry is written when its macro is free
   * - a written entry stays in the buffer
     - insertion finds a free entry
     - a write frees the entry
   * - a second half takes a new entry instead of merging
     - one entry per row
     - merge on macro and row
   * - a map that writes one half twice in a pass
     - one pending write per half
     - even g is rejected
   * - latency 3 with a distance of 4 beats
     - read returns the last value written
     - distance from write to read
   * - two buffer entries
     - insertion finds a free entry
     - four entries for the model's shapes
   * - the bound on a held half one cycle lower
     - every held write reaches the macro
     - the bound of 16 cycles is tight
   * - the bound on a command's wait one cycle lower
     - every pass eventually starts
     - the bound of 21 cycles is tight

The faults of the command-order model below were shown with the model as it still is, since it did not change.

.. list-table::
   :header-rows: 1

   * - fault in the command-order model
     - first failing check
     - rule
   * - a compute pass ignores an active drain
     - no two engines use one copy
     - no compute pass while a drain of its polynomial is active
   * - a compute pass ignores fill and drain
     - no two engines use one copy
     - no compute pass while a fill or drain of its polynomial is active
   * - fill reports done at its last beat, before the write is in the macros
     - pointer follows command order when idle
     - the pointer flips when the last fill write is in the macros
   * - a drain ignores pending compute writes
     - no two engines use one copy
     - a drain waits for every write of the pass before it
   * - a drain ignores an active fill
     - drain returns the data of command order
     - a drain behind a fill waits for it
   * - a fill ignores the drain's copy
     - no two engines use one copy
     - a fill waits while a drain reads the copy it would write
   * - a fill ignores pending compute writes
     - no two engines use one copy
     - a fill waits for every write of the pass before it
   * - ``LAYOUT`` is written while busy
     - no two engines use one copy
     - the pointer changes only while the polynomial is idle
   * - a drain reads the current pointer instead of its latched copy
     - drain returns the data of command order
     - a drain latches its copy at the start
   * - the pointer flips when the pass's writes are in, not at its last read
     - no two engines use one copy
     - the flip comes with the last read beat
   * - a stage does not see the write-backs held for it
     - compute read returns the data of command order
     - forwarding
   * - the sequencer tracks outstanding passes with one flag
     - a third pass overlaps two others
     - one counter of passes with writes outstanding
   * - the fill-done message leaves the fill marked busy
     - every command starts
     - liveness
   * - fill reports done at its last beat and again when its last write lands
     - pointer follows command order when idle, then fill done without a fill and fill done sent twice when the checker goes on past its first error
     - one message per event

The command-order model finds the faults of rows S1 and S2 of the design review. Without the rule that a compute pass waits for an active drain, the shortest trace is a drain accepted and a stage accepted right after it, and both read the current copy. Without the same rule for a fill, a stage accepted right behind a fill writes the copy that the fill is writing. Without a defined flip time, the shortest trace is a fill whose last write is still on its way when the pointer flips::

    offer fill, accept fill, fill beat 0, fill beat 1, fill done received
    pointer points at the filled copy, which does not yet hold beat 1

A drain that starts in this state returns stale data for the last beat. A fill that overlaps a drain, finishes and flips the pointer while the drain still reads, followed by a second fill, shows why a fill must check the copy the drain reads and why a drain must latch its copy::

    offer drain, accept drain (copy A), offer fill, accept fill (copy B),
    fill beats, fill done received (pointer to B), second fill would write A

Results
-------

Both models pass. The figures are from ``make model`` on four threads with the models of commit f6883ef, and the checker printed::

    1525226 states, 2665462 rules fired in 42s.
    87200 states, 297088 rules fired in 0s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - memory
   * - ``pair_buffer.m``
     - 1,525,226
     - 2,665,462
     - 40 to 46 s
     - 243 MB
   * - ``drain_order.m``
     - 87,200
     - 297,088
     - under 1 s
     - 6 MB

The times are those of four runs of the bank model on the same machine, and the memory is the peak resident size of one run of each checker. The first version of the bank model, with two entries and the earlier rules, had 1,113,662 states and took 24 s in the same build. The small run used for the distance case (eight rows, latency 0 to 2) has 183,710 states and takes 4 s. A larger run with 14 rows and latency 0 to 5 has 3,613,862 states, takes 112 s and also passes. The faulty copies fail after 496 to 233,194 states, in 6 s or less, and the relaxed copies pass with 1,495,486 to 2,165,814 states.
