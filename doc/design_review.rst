Design review
=============

The plan was reviewed before any design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets, clock and power plans, and the design's own hazards. Each fault below was shown with a failing case. Rows O1 to B4 come from that review. Rows S1 to S3 come from a second review, of the copy ownership and the gate, after those rules had been rewritten. Bench runs are ``+test=NAME`` of ``tb/pmem_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 31 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - Running the reference's span-1-first stage order on coefficients stored in natural order pairs coefficients 0 and 1 in stage 1, so no twiddle choice gives the negacyclic NTT (a 4-point case with q = 17 got at most 2 of 4 outputs right). Bit-reversed storage would mend the NTT but break the automorphism (g = 5 must keep coefficient 2048 in place), and a forward-then-inverse test hides the fault.
     - serious
     - Constant-geometry pattern. Forward stages read coefficients k and k+2048 and write 2k and 2k+1, and inverse stages do the transpose. One bank mapping, with the upper half rotated by four banks, serves all passes, and the automorphism reads word pairs (m, m+1024).
     - ``python3 model/pmem_model.py check`` (forward stages against a direct negacyclic NTT, the mapping of all passes for all 4,096 odd g), ``+test=workload`` (forward result against the direct NTT)
   * - O2
     - Stage 2 accepted in cycle 1 of stage 1 reaches the south port about 264 cycles after its accept, and a boundary wait adds about 12 more, while the butterfly schedule assumes one figure of at most 10.
     - serious
     - A compute command is accepted only in the cycle that lets it start, so accept to first data is always 8 cycles.
     - ``+test=latency``
   * - O3
     - Inverse write-backs and forward reads put a butterfly's two coefficients in the same half of two different words, so a write crossbar that keeps low halves on low lanes writes one output of stage-2 beat 0 into the wrong half.
     - minor
     - Both crossbars work at half-word grain, with the forward swizzle on reads and the inverse swizzle on writes.
     - ``+test=workload`` (data of every forward and inverse stage)
   * - O4
     - The stacked heights 8 + 114 + 40 + 114 + 10 = 286 um exceed the 282 um outline.
     - minor
     - The outline is derived from the synthesized partition, with both strips and the 54 um band in the stack, and comes to 412.128 by 273.24 um with partitions of 92.88 by 99.36 um (doc/specification.rst, Sizes).
     - ``scripts/check_floorplan.py`` (outline within 0.05 of 3:2, channels at most 10 um)
   * - L1
     - A drain of P1 stalls on back-pressure, a fill of P1 finishes, and a forward stage on P1 starts at once because the rule waited only for writes. The stage then writes the copy that the drain still reads, or two engines read one single-port macro in one cycle.
     - serious
     - A pass starts only when its source copy has no writer and its destination no reader or writer, and fill and drain latch their copy at start. S1 tightens the source rule.
     - ``+test=backpressure`` (a drain held off for 2,000 cycles, with a stage of its polynomial waiting behind it)
   * - L2
     - ``seq_ready`` comes from a synchronously reset register and stays high for one cycle after ``rst_n`` falls, so a command counts as accepted and is lost. ``fd_fill_ready`` and ``apb_pready`` fail the same way.
     - serious
     - Every ready and valid output is ANDed after its port register with its domain's reset synchronizer output. That output is a register of the clock, taken through two flops for the fall as for the rise, so the mask acts at the edge before the registers behind the port take the reset, and both sides agree on every handshake.
     - ``+test=resets,reset_ports`` (each reset alone in mid-traffic with every valid held high, and falling just after the edge that raised each handshake output), and the check in every run that a handshake output changes only at a rising edge of its clock
   * - L3
     - The butterfly array is not reset with PMEM. After a core-only reset, write-backs still in flight are taken as beats 0 to 3 of the next pass, and every write of that pass lands four beats off.
     - serious
     - A write-back with no read outstanding is dropped and flagged. The largest butterfly latency is 24 cycles, and ``rst_n`` lasts at least 32 cycles to cover it.
     - ``+test=reset_ntt`` (core reset in mid-transform with the butterfly model still returning beats, at latencies 6 and 24)
   * - L4
     - A modulus register behind a clock gate that only its write strobe enables sees no clock edge during reset, so its synchronous reset never acts and ``apb_prdata`` is unknown after release.
     - serious
     - The clock-gate wrapper's enable includes the domain's reset.
     - ``+test=power_up,apb_request_reset,reset_ntt +seed=2 +verilator+rand+reset+2 +verilator+seed+86`` (random start state), the bench in a four-state simulator (no control output unknown after reset)
   * - L5
     - Forward stage 13 after stage 12 is neither rejected nor safe. Every word then pairs with itself and four banks are named twice.
     - minor
     - A stage outside 1 to 12 is a bad command, sets ``ERROR.bad_command`` and never counts as a stage.
     - ``+test=errors``
   * - L6
     - A chain stitched by location steps from a ``pclk`` register into a ``clk`` register at the west end. With the ``clk`` tree balanced to the partitions, the ``pclk`` launch races the ``clk`` capture in shift.
     - minor
     - Chains never cross clock domains, and the top's ``pclk`` flops have a chain of their own.
     - scan shift simulation through every chain, shift-mode hold in sign-off
   * - B1
     - The band carries about 1,300 horizontal wires at its middle cut. A 40 um band has about 1,370 free M4 and M6 tracks, which leaves almost nothing for local wiring.
     - serious
     - Band of 54 um, where the buses take about 70% of the free tracks, kept in the outline that is derived from the synthesized partition.
     - top-level global route, overflow and congestion map (runs/pmem_5.rst)
   * - B2
     - With a conservative free-entry gate the loop is 3 + 12 + 1 = 16 cycles, so at ``PAIR_DEPTH`` 16 the gate trips at all 11 stage boundaries and ``ntt_cycles`` exceeds 3,072, although 16 is an accepted depth.
     - serious
     - The sequencer gates by an exact count of late write-backs (9 + ``L_bf``, 15 at the planned 6). S3 states what the count leaves out.
     - ``make model``, ``python3 model/pmem_model.py check``, ``make bench-depth`` (``+test=workload`` at ``PAIR_DEPTH`` 16 and 26)
   * - B3
     - Top registers (about 2,700), the drain skid buffer (about 2,000) and two crossbars of 512 output bits, in a library with no two-input multiplexer (8 to 10 cells a bit), make the top about 18,000 to 23,000 cells against 16,000.
     - minor
     - Only the crossbar selects that the passes use are built (doc/bank_mapping.rst lists them). The top synthesizes to 18,492 cells, and the specification gives the sizes of both levels from their synthesis.
     - cell counts of each synthesis (runs/runs.csv)
   * - B4
     - A top mesh at about 2 W/mm2 scales to 1.63% drop with pad-sized sources against a top share of 1.7%, while the partition needs only about 0.2%.
     - minor
     - The limit is split as 0.5% in the partition and 2.0% at the top, with bumps at most 50 um apart per rail, modelled as pad-sized sources.
     - sign-off IR drop at both levels, with the two figures added and held to 2.5% (partition 0.36%, runs/pmem_bank_5.rst)
   * - S1
     - A compute pass could start while a drain still reads the same single-port macros, because the pass's source copy was allowed a reader.
     - serious
     - A pass's source copy must have no other reader, and copies are reserved in command order.
     - ``+test=ordering`` (a stage behind a running drain waits for it), ``+test=backpressure``, ``model/drain_order.m``
   * - S2
     - When filled data become the current copy was not defined, so a drain right behind a fill could read the old copy or a partly written one.
     - serious
     - A fill flips the pointer once its last write is in the macros, and a drain behind a fill waits for it.
     - ``+test=ordering`` (drains behind fills after 0 and 200 cycles of pause), ``model/drain_order.m``
   * - S3
     - A gate on free buffer entries stalls NTT stages at depth 16, because entries still held for the new stage's destination copy look taken.
     - serious
     - The exact gate counts only the write-backs that will be held in the new stage and leaves out entries that forwarding frees during the running stage.
     - ``make bench-depth`` (``+test=workload`` at ``PAIR_DEPTH`` 16 and 26), ``python3 model/pmem_model.py check`` (gate for ``L_bf`` 0 to 24)
