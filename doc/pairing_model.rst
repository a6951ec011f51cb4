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
     - 2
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
     - a command waits at most 20 cycles (one pass, the latency and the drain of its writes)
   * - every held write reaches the macro
     - an entry stays in the buffer for at most 16 cycles (a partner one pass and the latency away)
   * - covers
     - the buffer fills, two halves wait at once, a stage starts back to back, a read is forwarded

Both bounds are tight, since one cycle less fails. A bounded wait is stronger than a liveness property here, because the butterfly's latency is bounded and the gate must open for every behaviour of it.

Command-order model
-------------------

The command-order model has the sequencer, the current-copy pointer, the two copies of one polynomial with two rows each, and four engines: the compute pass that reads, the pass before it whose writes may still be in flight, the fill and the drain. Every step of every engine interleaves freely with the others, so all relative speeds are covered, including a drain held by back-pressure for any time. Engines report to the sequencer by message (writes of a pass in the macros, fill done, drain done), and a message that the sequencer's state does not expect is an error. The ``LAYOUT`` register can be written at any time and takes its value only while the polynomial is idle.

A second copy of every result is kept in command order, as if each command ran alone when it was accepted. A compute read and a drain read must return that data, and whenever nothing runs, the pointer and both copies must agree with it. No copy may be read or written by two engines at once. The one exception is a stage that reads the copy into which the stage before it still writes, which the pairing buffer resolves by forwarding. Every accepted command must be able to start from every state (a liveness property).

What the models leave out
-------------------------

The bank model has one polynomial, so the macros of the other polynomial, fill and drain at the bank port and the top's choice between polynomials are absent. Fill and drain never share a macro with compute traffic, and the command-order model covers when they may run. Negation, the real automorphism index sequences, the crossbars, the other seven banks, resets and stray write-backs are out, as are the real sizes. The reference model covers the automorphism occupancy for all odd g and the gate with all eight banks at the real sizes.

The command-order model has no cycle timing. It takes from the bank model that a stage reads a row only after the previous stage's write-back of that row has reached the bank, and that at most two passes have writes outstanding. It has one polynomial, so fill and drain of the other polynomial running alongside compute passes are not checked.

Decisions
---------

These are the rules of the buffer and the gate as the RTL implements them.

* A read and a write are arbitrated in the same stage, so the order in which requests reach a macro is their order at the bank input register.
* The buffer is a list in insertion order, so slot numbers and the RTL's age tracking are not part of the model.
* An arriving half that completes a held entry makes the entry complete, and the entry is written from the next cycle on, oldest first.
* An entry freed in a cycle, by forwarding or by a write, takes a new insertion only from the next cycle, which matters only when the buffer is full.
* When the two halves of one arrival complete two different words, both words wait and leave oldest first.
* A complete arriving word for a row that has an older entry merges into that entry, and the entry is written later.
* An arrival for a row whose entry leaves in the same cycle merges into the leaving entry, which then stays.
* The gate counts every write-back not yet registered at the south pin, from any pass, plus the unissued beats of the running stage, which is one up/down counter.
* ``pair_busy`` is registered from the buffer's valid bits and the write input register, so the top sees it one cycle late.
* A boundary that waits for all writes uses the gate's counter at zero and every ``pair_busy`` low, and needs nothing from the top's own write registers, because the read path from accept to arbitration is as long as the write path from the south pin.
* A model of two rows per copy would be too small, because with fewer rows than the write-back round trip no stage order keeps writes in flight across a boundary and still reads each row after its write.

The models were written with five of these rules in an earlier form: a completing half written in its arrival cycle, a freed entry taken in its own cycle, the low word of a double completion written at once, a complete word superseding an older entry, and a leaving entry replaced by a new one. The RTL does what the list above says, and the partition's own bench (tb/bank/) checks that at the ports. The models have not been rerun with the RTL's rules, so their findings below are for the earlier form.

Findings
--------

The traces below come from a smaller run of the bank model (eight rows, latency 0 to 2), in which the shortest write-to-read distance is 4 beats. Each line is one cycle and shows the read at the macro port (pass, kind, beat, row), the write arriving at the port (pass and rows of its low and high halves), the buffer entries (copy, row and the halves present), the gate's count of late write-backs and ``seq_ready``.

Distance from write to read
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a latency of up to 3 in the small run, an inverse stage reads row 3 in the cycle in which the previous stage's write of row 3 reaches the port. The write is held, and the read gets the stale macro word::

    cycle  read           write        buffer   late  ready
      8    P1 inv b6 r6   P1 r2 r2     -        2     0      gate decides, butterfly stalls
      9    P1 inv b7 r7   -            -        2     1      accept
     10    P2 inv b0 r0   -            -        10
     11    P2 inv b1 r1   -            -        10
     12    P2 inv b2 r2   P1 r7 r7     -        9
     13    P2 inv b3 r3   P1 r3 r3     B7       8             read of row 3 is stale

Rule: a row must be read no earlier than S + L + W + 1 cycles after the previous stage's read beat that writes it. With the design's 128 beats this holds for ``L_bf`` up to 119, so the data limit is far above the supported 24, and the gate is what limits throughput.

Gate margin
~~~~~~~~~~~

A gate that admits a count of one more than the depth fails when the butterfly skips the cycle in which the gate decides. Here the gate admits pass 3 with 3 write-backs late, none returns in cycle 21, and all three arrive while pass 3 reads copy A::

    cycle  read           write        buffer   late  ready
     21    P2 fwd b6 r3   P2 r4 r4     -        3     0      gate decides, no write-back
     22    P2 fwd b7 r7   -            -        3     1      accept
     23    P3 fwd b0 r0   P2 r5 r5     -        10
     24    P3 fwd b1 r4   P2 r6 r6     A5       9
     25    P3 fwd b2 r1   P2 r7 r7     A5 A6    8             row 7 finds no free entry

Rule: the count must treat the write-back due in the decision cycle as late. In the design the count is 9 + ``L_bf`` and the bank holds at most 8 + ``L_bf`` words, so the margin of one is needed and exact. A steady latency never shows the fault, because the write-back of the decision cycle then arrives in time.

Pairing in one cycle
~~~~~~~~~~~~~~~~~~~~

With two entries, an automorphism whose high halves arrive one beat early overflows at the write-back of its second beat unless a half that completes an entry is written at once and the freed entry is reused in the same cycle::

    cycle  read            write        buffer          late
      3    P1 auto b1 r1   P1 r0 r1     -               7
      4    P1 auto b2 r2   P1 r1 r2     B0:lo B1:hi     6     lo of row 1 completes B1, hi of row 2 needs a new entry

Rule: a bank must either pair and write in the arrival cycle and reuse freed entries at once, or have more entries than the peak of waiting halves. At the design's depth either is enough.

Newer write
~~~~~~~~~~~

No legal traffic holds two writes to the same half at once. A stage reads every row of its source copy before any later pass writes that copy again, and the boundary rules keep automorphism halves out of the way, so the merge that replaces a held half is never used. A model whose merge keeps the older half passes every check. The case appears only with traffic the decoder rejects, for example a map that writes one half twice in a pass, as an even g would::

    cycle  read            write        buffer
      4    P1 auto b2 r2   P1 r1 r1     B0:lo B1:hi     second write of row 1 high, first still held

Rule: the replace path stays, as the specification asks, but it can't be reached in a testbench and belongs in the coverage exclusions.

Rules that proved stronger than needed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three rules can be relaxed without any check failing in the bank model. These are observations about the model, and the specification keeps the rules.

* Between two compute passes, the wait for all ``pair_busy`` low adds nothing to the wait for the gate's counter at zero, because every entry left at that point is complete and is forwarded to the next pass's read. The wait is still needed before a fill or drain, whose reads and writes never look into the buffer.
* Forwarding that leaves its entry in the buffer, to be written when its macro is next free, is also correct.
* Writing a complete arriving word ahead of an older complete entry changes nothing, because the model's automorphism shapes complete two words in one beat only at the end of a pass. Real Galois elements can do so in mid-pass, so the oldest-first order stays.

Checks against faulty models
----------------------------

Each check was shown to fail by a copy of a model with one fault put in. The faulty copies are not kept. The table names the fault, the check that failed first in the small run and the rule that the passing model relies on.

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
   * - held entries are written only by forwarding
     - every held write reaches the macro
     - a complete entry is written when its macro is free
   * - a completed half leaves its entry behind
     - insertion finds a free entry
     - pairing frees the entry
   * - a second half takes a new entry instead of merging
     - one entry per row
     - merge on macro and row
   * - a map that writes one half twice in a pass
     - one pending write per half
     - even g is rejected
   * - latency 3 with a distance of 4 beats
     - read returns the last value written
     - distance from write to read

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

The command-order model finds the faults of rows S1 and S2 of doc/design_review.rst. Without the rule that a compute pass waits for an active drain, the shortest trace is a drain accepted and a stage accepted right after it, and both read the current copy. Without the same rule for a fill, a stage accepted right behind a fill writes the copy that the fill is writing. Without a defined flip time, the shortest trace is a fill whose last write is still on its way when the pointer flips::

    offer fill, accept fill, fill beat 0, fill beat 1, fill done received
    pointer points at the filled copy, which does not yet hold beat 1

A drain that starts in this state returns stale data for the last beat. A fill that overlaps a drain, finishes and flips the pointer while the drain still reads, followed by a second fill, shows why a fill must check the copy the drain reads and why a drain must latch its copy::

    offer drain, accept drain (copy A), offer fill, accept fill (copy B),
    fill beats, fill done received (pointer to B), second fill would write A

Results
-------

Both models pass. The figures are from ``make model`` on four threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - memory
   * - ``pair_buffer.m``
     - 1,113,662
     - 1,993,174
     - 28 to 36 s
     - 173 MB
   * - ``drain_order.m``
     - 87,200
     - 297,088
     - under 1 s
     - 6 MB

The small run of the bank model used for the traces (eight rows, latency 0 to 2) has 158,886 states and takes about 3 s. A larger run with 14 rows and latency 0 to 5 has 2,384,082 states, takes 65 to 78 s and also passes. The faulty copies fail after 40 to 140,000 states, in about a second or less except for the distance case (about 3 s).
