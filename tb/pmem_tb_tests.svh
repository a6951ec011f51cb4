// Test sequences of pmem_tb, included inside the module

  // Background APB reads with psel held high between accesses
  bit apb_traffic_on = 1'b0;
  bit apb_traffic_running = 1'b0;
  realtime traffic_start [$];
  realtime traffic_end [$];
  bit traffic_done [$];
  bit traffic_slverr [$];
  logic [31:0] traffic_data [$];

  task automatic apb_traffic(input logic [11:0] address);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    bit setup_now;
    realtime started;
    apb_traffic_running = 1'b1;
    setup_now = 1'b0;
    traffic_start.delete();
    traffic_end.delete();
    traffic_done.delete();
    traffic_slverr.delete();
    traffic_data.delete();
    while (apb_traffic_on) begin
      if (!setup_now)
        @(negedge pclk);
      started = $realtime;
      apb_access(1'b0, address, '0, rdata, slverr, done, 1'b1, 1'b1);
      traffic_start.push_back(started);
      traffic_end.push_back($realtime);
      traffic_done.push_back(done);
      traffic_slverr.push_back(slverr);
      traffic_data.push_back(rdata);
      setup_now = 1'b0;
      // An APB reset aborts the access; the next one starts in the first cycle after it
      if (!done) begin
        wait (presetn === 1'b1);
        setup_now = 1'b1;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_traffic_running = 1'b0;
  endtask

  task automatic stop_apb_traffic();
    apb_traffic_on = 1'b0;
    wait (!apb_traffic_running);
  endtask

  // Sort the background reads by their place around a core reset
  task automatic judge_traffic(input realtime reset_start, input realtime reset_end, input logic [31:0] value_before,
                               input logic [31:0] value_after, input string what);
    realtime margin;
    int during_reset;
    margin = pclk_period;
    during_reset = 0;
    for (int i = 0; i < traffic_done.size(); i++) begin
      if (!traffic_done[i])
        continue;
      if (traffic_end[i] + margin < reset_start) begin
        if (traffic_slverr[i] || traffic_data[i] !== value_before)
          fail($sformatf("%s: read before the reset gave %08h, pslverr %b", what, traffic_data[i], traffic_slverr[i]));
      end else if (traffic_start[i] > reset_start && traffic_end[i] + 0.5 * pclk_period < reset_end) begin
        during_reset++;
        if (!traffic_slverr[i])
          fail($sformatf("%s: read during the core reset completed without pslverr", what));
      end else if (traffic_start[i] > reset_end + 4 * pclk_period) begin
        if (traffic_slverr[i] || traffic_data[i] !== value_after)
          fail($sformatf("%s: read after the reset gave %08h, pslverr %b", what, traffic_data[i], traffic_slverr[i]));
      end else if (!traffic_slverr[i] && traffic_data[i] !== value_before && traffic_data[i] !== value_after) begin
        fail($sformatf("%s: read across the reset edge gave %08h", what, traffic_data[i]));
      end
    end
    if (reset_end - reset_start > 6 * pclk_period && during_reset == 0)
      fail($sformatf("%s: no APB access fell inside the core reset", what));
  endtask

  // Twelve forward stages, a drain of the spectrum, twelve inverse stages
  task automatic test_workload();
    poly_t x;
    poly_t spectrum;
    int first_tag;
    int last_tag;
    int tag;
    int side_tags [$];
    int forward_cycles;
    int inverse_cycles;
    int expected_cycles;

    program_moduli();
    random_poly(0, x);
    fill_source = x;
    void'(fill_staged(0));
    void'(fill_random(1));
    wait_quiet();
    direct_ntt(x, Q0, PSI0, spectrum);

    // Forward transform, with P1 filled and drained alongside
    for (int stage = 1; stage <= 12; stage++) begin
      tag = forward(0, stage);
      if (stage == 1)
        first_tag = tag;
      if (stage == 12)
        last_tag = tag;
      if (stage % 4 == 1)
        side_tags.push_back(fill_random(1));
      if (stage % 4 == 3)
        side_tags.push_back(drain(1));
    end
    wait_quiet();
    compare_model(0, spectrum, "forward transform against the direct NTT");
    forward_cycles = pass_cycles(first_tag, last_tag);
    foreach (side_tags[i])
      if (accepted_at[side_tags[i]] > last_beat_at[last_tag])
        fail("a fill or drain of P1 did not run alongside the forward transform");
    void'(drain(0));
    wait_quiet();

    // Inverse transform back to the input
    side_tags.delete();
    for (int stage = 12; stage >= 1; stage--) begin
      tag = inverse(0, stage);
      if (stage == 12)
        first_tag = tag;
      if (stage == 1)
        last_tag = tag;
      if (stage % 4 == 0)
        side_tags.push_back(fill_random(1));
      if (stage % 4 == 2)
        side_tags.push_back(drain(1));
    end
    wait_quiet();
    compare_model(0, x, "inverse transform against the input");
    inverse_cycles = pass_cycles(first_tag, last_tag);
    foreach (side_tags[i])
      if (accepted_at[side_tags[i]] > last_beat_at[last_tag])
        fail("a fill or drain of P1 did not run alongside the inverse transform");
    void'(drain(0));
    wait_quiet();
    check_error("the workload");
    check_layout("the workload");

    note($sformatf("forward transform %0d cycles, inverse %0d, write-backs %0d", forward_cycles, inverse_cycles,
                   writebacks_sent));
    // The cycle count is a figure only at the planned butterfly latency. Where 9 + L_bf exceeds
    // PAIR_DEPTH, every boundary waits the excess.
    if (bf_latency <= 6)
      $display("FIGURE ntt_cycles %0d", forward_cycles);
    print_latency_figures();
    expected_cycles = 12 * BEATS + 11 * (9 + bf_latency > pair_depth ? 9 + bf_latency - pair_depth : 0);
    if (forward_cycles != expected_cycles)
      fail($sformatf("forward transform took %0d cycles, not %0d", forward_cycles, expected_cycles));
    if (inverse_cycles != expected_cycles)
      fail($sformatf("inverse transform took %0d cycles, not %0d", inverse_cycles, expected_cycles));
  endtask

  // Automorphisms of P0 with P1 filled and drained alongside, each checked by a drain
  task automatic test_automorphism();
    int galois [5];
    int reset_at [4] = '{3, 16, 80, 268};
    int e;
    int tag;
    logic [31:0] status;

    // Chains C = 1024, 1, 1024, 4 and 8
    galois[0] = 1;
    galois[1] = 8191;
    galois[2] = 4097;
    galois[3] = inverse_mod8192(9);
    galois[4] = inverse_mod8192(17);
    program_moduli();
    void'(fill_random(0));
    void'(fill_random(1));
    wait_quiet();

    foreach (galois[i]) begin
      if (((galois[i] * inverse_mod8192(galois[i])) & 8191) != 1)
        fail("bench inverse mod 8192 is wrong");
      void'(fill_random(1));
      tag = auto_pass(0, galois[i]);
      void'(drain(0));
      void'(drain(1));
      wait_accepted(tag);
      apb_read(REG_STATUS, status);
      if (!status[STATUS_COMPUTE])
        fail($sformatf("STATUS %08h shows no compute pass during the automorphism with g = %0d", status, galois[i]));
      wait_quiet();
      note($sformatf("automorphism g = %0d checked", galois[i]));
    end

    // Two passes back to back, then a random odd g
    void'(auto_pass(0, 3));
    void'(auto_pass(0, 5));
    void'(auto_pass(0, 2 * random_below(4096) + 1));
    void'(drain(0));
    wait_quiet();

    // Every chain count, twice: e = 2^v times an odd number gives 2^v chains, and e mod 1024 = 0 gives 1,024
    for (int round = 0; round < 2; round++) begin
      for (int v = 0; v <= 10; v++) begin
        if (v == 10)
          e = 1024 * random_below(4);
        else
          e = (2 * random_below(2048 >> v) + 1) << v;
        void'(auto_pass(0, inverse_mod8192(2 * e + 1)));
      end
      void'(drain(0));
      wait_quiet();
    end

    // P1 negates modulo its own prime
    void'(fill_random(0));
    void'(auto_pass(1, inverse_mod8192(33)));
    void'(drain(0));
    void'(drain(1));
    wait_quiet();
    check_error("automorphisms");
    check_layout("automorphisms");

    // MOD0 rewritten while a pass on P0 runs: that pass keeps the old modulus and the next one takes the new
    tag = auto_pass(0, 8191);
    wait_accepted(tag);
    clock_cycles(30);
    set_modulus(0, 32'hFFFF_FFFB);
    apb_read(REG_STATUS, status);
    if (!status[STATUS_COMPUTE])
      fail("the MOD0 write did not fall inside the automorphism pass");
    void'(auto_pass(0, 3));
    void'(drain(0));
    wait_quiet();
    program_moduli();
    check_error("a modulus change during a pass");

    // Core reset while h is computed, at the first reads, with halves waiting and after the last read
    foreach (reset_at[i]) begin
      void'(fill_random(0));
      wait_quiet();
      tag = auto_pass(0, galois[i]);
      wait_accepted(tag);
      clock_cycles(reset_at[i]);
      core_reset();
      check_after_reset($sformatf("a core reset %0d cycles into an automorphism", reset_at[i]));
      void'(fill_random(1));
      void'(auto_pass(0, galois[(i + 1) % 5]));
      void'(auto_pass(1, galois[i]));
      void'(drain(0));
      void'(drain(1));
      wait_quiet();
      check_error($sformatf("automorphisms after a core reset %0d cycles into one", reset_at[i]));
    end
  endtask

  // Accept to first data across every kind of boundary
  task automatic test_latency();
    int count;
    int cycles;
    int tags [$];

    // An idle PMEM accepts each kind of command in the fourth cycle it is offered
    program_moduli();
    tags.push_back(fill_random(0));
    wait_quiet();
    tags.push_back(fill_random(1));
    wait_quiet();
    tags.push_back(drain(1));
    wait_quiet();
    tags.push_back(forward(0, 9));
    wait_quiet();
    tags.push_back(auto_pass(0, 4097));
    wait_quiet();
    tags.push_back(inverse(0, 9));
    wait_quiet();
    foreach (tags[i])
      if (accepted_at[tags[i]] - presented_at[tags[i]] != 3)
        fail($sformatf("command %0d was accepted in cycle %0d of its offer, not 4", i,
                       accepted_at[tags[i]] - presented_at[tags[i]] + 1));

    // Forward and inverse back to back
    void'(forward(0, 1));
    void'(forward(0, 2));
    void'(inverse(0, 2));
    void'(inverse(0, 1));
    void'(forward(0, 7));

    // After an automorphism boundary
    void'(auto_pass(0, 5));
    void'(forward(0, 1));
    void'(inverse(0, 12));
    void'(auto_pass(0, 8191));
    void'(inverse(0, 3));

    // After a fill and after a drain of the same polynomial
    void'(fill_random(0));
    void'(forward(0, 4));
    void'(drain(0));
    void'(inverse(0, 4));

    // Across polynomials, with transfers of the other one alongside
    void'(forward(1, 1));
    void'(forward(0, 5));
    void'(fill_random(1));
    void'(inverse(0, 5));
    void'(inverse(1, 1));
    void'(auto_pass(1, 4097));
    void'(forward(1, 12));
    void'(drain(0));
    void'(forward(1, 6));
    wait_quiet();
    void'(drain(0));
    void'(drain(1));
    wait_quiet();

    // Four stages of P1 back to back, so that writes held at the boundaries go to both of its copies
    void'(fill_random(0));
    for (int stage = 1; stage <= 4; stage++)
      void'(forward(1, stage));
    void'(drain(0));
    wait_quiet();
    void'(drain(1));
    wait_quiet();

    // The same at the largest butterfly latency, where the gate lets the buffers fill to their depth
    bf_latency = 24;
    for (int stage = 5; stage <= 8; stage++)
      void'(forward(1, stage));
    void'(inverse(1, 8));
    void'(inverse(1, 7));
    wait_quiet();
    bf_latency = 6;
    void'(drain(1));
    wait_quiet();

    // Twelve stages at the largest latency that costs no cycle, with the butterfly holding back one cycle
    // near each boundary in turn. A hold-up in the gate's decision cycle leaves every entry of the buffers
    // taken, and the gate must still keep them from overflowing.
    bf_latency = pair_depth - 9;
    tags.delete();
    for (int stage = 1; stage <= 12; stage++)
      tags.push_back(forward(1, stage));
    for (int boundary = 0; boundary < 11; boundary++) begin
      wait_accepted(tags[boundary]);
      hold_at.push_back(accepted_at[tags[boundary]] + BEATS - 4 + boundary);
    end
    wait_quiet();
    cycles = pass_cycles(tags[0], tags[11]);
    if (cycles < 12 * BEATS || cycles > 12 * BEATS + 11)
      fail($sformatf("twelve stages with one hold-up at each boundary took %0d cycles", cycles));
    check_error("hold-ups around the stage boundaries");

    // Stages whose butterfly latency changes from beat to beat, in order and within 0 to 24
    bf_latency = 0;
    hold_percent = 20;
    void'(inverse(1, 12));
    void'(inverse(1, 11));
    void'(forward(1, 11));
    void'(forward(1, 12));
    void'(auto_pass(1, 5));
    void'(forward(1, 1));
    void'(inverse(1, 1));
    wait_quiet();
    hold_percent = 0;
    bf_latency = 6;
    void'(drain(1));
    wait_quiet();
    note($sformatf("butterfly held back %0d times", holds_done));

    count = latency_seen.size();
    foreach (latency_seen[i])
      if (latency_seen[i] != latency_seen[0])
        fail($sformatf("pass %0d has read latency %0d, pass 0 has %0d", i, latency_seen[i], latency_seen[0]));
    if (count != pass_tail || count != 46)
      fail($sformatf("%0d passes gave read data, %0d were accepted, 46 were sent", count, pass_tail));
    note($sformatf("%0d passes, read latency %0d", count, count != 0 ? latency_seen[0] : -1));
    check_error("the latency passes");
    print_latency_figures();
  endtask

  // One LAYOUT write of poly raced against a stage, a drain or a fill of poly (kind 0, 1, 2) sent offset
  // cycles after the write's pclk edge. With flip_other the same write also moves the pointer of the other
  // polynomial, which is idle and must always take it.
  task automatic layout_race(input int poly, input int offset, input int kind, input bit flip_other,
                             output bit taken);
    int old_copy;
    int other;
    int written_at;
    int stage;
    int ended_at;
    bit refused;
    logic [1:0] layout_value;
    logic [31:0] data;
    string what;
    old_copy = current[poly];
    other = 1 - poly;
    race_other = copy_data[poly][1 - old_copy];
    race_read = -1;
    stage = 1 + offset % 12;
    what = kind == 0 ? "stage" : kind == 1 ? "drain" : "fill";
    if (!copy_known[poly][0] || !copy_known[poly][1])
      fail($sformatf("bench lost track of a copy of P%0d before the layout race", poly));
    layout_value = {current[1][0], current[0][0]};
    layout_value[poly] = ~layout_value[poly];
    if (flip_other)
      layout_value[other] = ~layout_value[other];
    @(negedge pclk);
    fork
      begin
        apb_write(REG_LAYOUT, {30'd0, layout_value});
        written_at = cycle;
      end
      begin
        clock_cycles(offset);
        case (kind)
          0: race_tag = forward(poly, stage);
          1: race_tag = drain(poly);
          default: race_tag = fill_random(poly);
        endcase
      end
    join
    if (flip_other)
      current[other] = 1 - current[other];
    wait_quiet();
    apb_read(REG_ERROR, data);
    refused = data[ERR_LAYOUT_REFUSED];

    // A fill shows its target only in the pointer it leaves behind
    if (kind == 2) begin
      apb_read(REG_LAYOUT, data);
      race_read = data[poly] == old_copy[0] ? 1 : 0;
      apb_read(REG_ERROR, data);
    end
    ended_at = kind == 0 ? last_beat_at[race_tag] : kind == 1 ? drain_first_at[race_tag] + FILL_BEATS - 1 :
               fill_last_at[race_tag];
    taken = race_read == 1;
    if (written_at > ended_at)
      fail($sformatf("the layout write of the race ended after the %s", what));
    else if (race_read != 0 && race_read != 1)
      fail($sformatf("the %s of P%0d raced by a layout write at %0d cycles used neither copy", what, poly, offset));
    else if (race_read == 0 && !refused)
      fail($sformatf("a layout change of P%0d at %0d cycles was taken, but the %s used the old copy", poly, offset,
                     what));
    else if (race_read == 1 && refused)
      fail($sformatf("a layout change of P%0d at %0d cycles was refused, but the %s used the new copy", poly,
                     offset, what));
    if (taken && kind == 0) begin
      copy_data[poly][1 - old_copy] = race_other;
      forward_stage(race_other, stage, prime(poly), root(poly), copy_data[poly][old_copy]);
      current[poly] = old_copy;
    end
    if (taken && kind == 1)
      current[poly] = 1 - old_copy;
    if (taken && kind == 2) begin
      copy_data[poly][old_copy] = copy_data[poly][1 - old_copy];
      copy_data[poly][1 - old_copy] = race_other;
      current[poly] = old_copy;
    end
    race_tag = -1;
    if ({data[31:5], data[ERR_ACCESS_ERROR], data[1:0]} !== {27'd0, error_expect[ERR_ACCESS_ERROR], error_expect[1:0]} ||
        data[ERR_PAIR_OVERFLOW])
      fail($sformatf("ERROR %08h after a layout write at %0d cycles into the race", data, offset));
    if (refused)
      clear_error(4'b0100);
    check_layout($sformatf("a layout write at %0d cycles into the race of a %s on P%0d", offset, what, poly));
  endtask

  // Bad commands, stray write-backs, layout changes and the register map
  task automatic test_errors();
    logic [11:0] address;
    bit p1_copy;
    logic [63:0] bad [$];
    logic [63:0] word;
    logic [63:0] junk;
    logic [31:0] data;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int tag;
    int first;
    int second;
    int low;
    int high;
    bit taken;
    int tags [$];

    program_moduli();
    void'(fill_random(0));
    void'(fill_random(0));
    void'(fill_random(1));
    void'(fill_random(1));
    wait_quiet();
    check_error("setup");

    // Unknown opcodes, even g, stages outside 1 to 12
    bad.push_back(command_word(4'd0, 0, 1, 1));
    bad.push_back(command_word(4'd6, 0, 1, 1));
    bad.push_back(command_word(4'd7, 1, 1, 1));
    bad.push_back(command_word(4'd15, 0, 1, 1));
    bad.push_back(command_word(OP_AUTO, 0, 1, 0));
    bad.push_back(command_word(OP_AUTO, 0, 1, 2));
    bad.push_back(command_word(OP_AUTO, 1, 1, 4096));
    bad.push_back(command_word(OP_AUTO, 0, 1, 8190));
    bad.push_back(command_word(OP_FORWARD, 0, 0));
    bad.push_back(command_word(OP_FORWARD, 0, 13));
    bad.push_back(command_word(OP_FORWARD, 1, 14));
    bad.push_back(command_word(OP_FORWARD, 0, 15));
    bad.push_back(command_word(OP_INVERSE, 0, 0));
    bad.push_back(command_word(OP_INVERSE, 1, 13));
    bad.push_back(command_word(OP_INVERSE, 0, 15));
    foreach (bad[i]) begin
      word = bad[i];
      word[63:32] = random32();
      tag = send(word);
      wait_accepted(tag, 100);
      if (accepted_at.exists(tag) && accepted_at[tag] - presented_at[tag] > 4)
        fail($sformatf("bad command %016h waited %0d cycles at the port head", word,
                       accepted_at[tag] - presented_at[tag]));
      clock_cycles(20);
      check_error($sformatf("bad command %016h", word));
      apb_expect(REG_ERROR_CMD, word[31:0], $sformatf("ERROR_CMD after bad command %016h", word));
      clear_error(4'b0001);
      check_error("clearing bad_command");
      check_layout($sformatf("bad command %016h", word));
    end
    void'(drain(0));
    void'(drain(1));
    wait_quiet();

    // A bad command between two stages takes no beat from them
    first = forward(0, 1);
    void'(send(command_word(OP_FORWARD, 0, 0)));
    second = forward(0, 2);
    void'(fill_random(1));
    void'(send(command_word(4'd9, 1)));
    void'(drain(1));
    wait_quiet();
    if (bf_latency <= 6 && pass_cycles(first, second) != 2 * BEATS)
      fail($sformatf("a bad command between two stages cost %0d cycles", pass_cycles(first, second) - 2 * BEATS));
    check_error("bad commands among passes");
    clear_error(4'b0001);

    // Fields outside the command format are ignored
    word = command_word(OP_FORWARD, 0, 3);
    word[63:29] = {random32(), 3'b101};
    word[28:16] = 13'h1234;
    word[15:12] = 4'hF;
    word[7:5] = 3'b111;
    void'(send(word));
    word = command_word(OP_AUTO, 0, 0, 77);
    word[63:29] = {random32(), 3'b011};
    word[11:8] = 4'hD;
    word[15:12] = 4'hA;
    void'(send(word));
    junk = {random32(), random32()};
    word = command_word(OP_DRAIN, 0);
    word[63:5] = junk[58:0];
    void'(send(word));
    wait_quiet();
    check_error("commands with ignored fields");

    // Stray write-backs: alone, a burst during a fill, right after a pass
    stray_count = 1;
    clock_cycles(20);
    error_expect[ERR_STRAY_WRITEBACK] = 1'b1;
    check_error("one stray write-back");
    clear_error(4'b0010);
    check_error("clearing stray_writeback");
    tag = fill_random(1);
    wait_accepted(tag);
    stray_count = 5;
    wait_quiet();
    error_expect[ERR_STRAY_WRITEBACK] = 1'b1;
    check_error("stray write-backs during a fill");
    clear_error(4'b0010);
    tag = forward(0, 4);
    wait_accepted(tag);
    stray_count = 1;
    wait_quiet();
    if (!last_writeback_at.exists(tag))
      fail("the pass before the stray write-back sent no write-back");
    error_expect[ERR_STRAY_WRITEBACK] = 1'b1;
    check_error("a stray write-back after a pass");
    clear_error(4'b0010);
    void'(drain(0));
    void'(drain(1));
    wait_quiet();

    // LAYOUT while idle moves the current copy
    current[0] = 1 - current[0];
    apb_write(REG_LAYOUT, {30'd0, current[1][0], current[0][0]});
    check_layout("an idle layout change");
    void'(drain(0));
    wait_quiet();
    current[0] = 1 - current[0];
    apb_write(REG_LAYOUT, {30'd0, current[1][0], current[0][0]});
    check_layout("the layout change back");
    check_error("idle layout changes");

    // LAYOUT while a pass runs: the change of its polynomial is refused
    tag = forward(0, 5);
    wait_accepted(tag);
    clock_cycles(20);
    apb_write(REG_LAYOUT, {30'd0, current[1][0], current[0][0]});
    error_expect[ERR_LAYOUT_REFUSED] = 1'b1;
    wait_quiet();
    check_layout("a layout change during a stage");
    check_error("a layout change during a stage");
    clear_error(4'b0100);

    // LAYOUT while a drain is held: an unchanged bit is no error, the idle polynomial moves
    drain_mode = 1;
    tag = drain(0);
    wait_accepted(tag);
    apb_write(REG_LAYOUT, {30'd0, current[1][0], current[0][0]});
    check_error("a layout write that changes nothing");
    current[1] = 1 - current[1];
    apb_write(REG_LAYOUT, {30'd0, current[1][0], current[0][0]});
    check_error("a layout change of the idle polynomial");
    apb_write(REG_LAYOUT, {30'd0, current[1][0], ~current[0][0]});
    error_expect[ERR_LAYOUT_REFUSED] = 1'b1;
    check_error("a layout change of the draining polynomial");
    drain_mode = 0;
    wait_quiet();
    check_layout("layout changes during a drain");
    clear_error(4'b0100);

    // LAYOUT while a fill of the polynomial runs
    tag = fill_random(1);
    wait_accepted(tag);
    clock_cycles(20);
    apb_write(REG_LAYOUT, {30'd0, current[1][0], current[0][0]});
    error_expect[ERR_LAYOUT_REFUSED] = 1'b1;
    wait_quiet();
    check_layout("a layout change during a fill");
    check_error("a layout change during a fill");
    clear_error(4'b0100);
    void'(drain(0));
    void'(drain(1));
    wait_quiet();

    // LAYOUT of P0 changed while a stage of P0 waits behind a stage of P1. A waiting command leaves its
    // polynomial idle, so the change is taken. The P1 bit is written with the value it keeps until the
    // stage of P1 issues its last read, because the model has flipped it at the accept.
    p1_copy = current[1][0];
    first = forward(1, 6);
    second = forward(0, 6);
    wait_accepted(first);
    clock_cycles(20);
    current[0] = 1 - current[0];
    apb_write(REG_LAYOUT, {30'd0, p1_copy, current[0][0]});
    if (accepted_at.exists(second))
      fail("the stage of P0 did not wait behind the stage of P1");
    wait_quiet();
    check_layout("a layout change with a stage of its polynomial waiting");
    check_error("a layout change with a stage of its polynomial waiting");
    void'(drain(0));
    void'(drain(1));
    wait_quiet();

    // Unused bits of LAYOUT and ERROR read as 0 and ignore writes
    apb_write(REG_LAYOUT, {30'h3FFF_FFFF, current[1][0], current[0][0]});
    check_layout("a layout write with its unused bits set");
    void'(send(command_word(4'd13, 1)));
    wait_quiet();
    error_expect[ERR_BAD_COMMAND] = 1'b1;
    apb_write(REG_ERROR, 32'hFFFF_FFF0);
    check_error("an ERROR write to its unused bits");
    clear_error(4'b0001);

    // ERROR clears only the bits written as one
    void'(send(command_word(4'd0, 0)));
    stray_count = 1;
    wait_quiet();
    error_expect[3:0] = 4'b0011;
    check_error("two error causes");
    apb_write(REG_ERROR, 32'h0);
    check_error("writing zero to ERROR");
    clear_error(4'b0010);
    check_error("clearing stray_writeback alone");
    clear_error(4'b0001);
    check_error("clearing bad_command");

    // Register map
    data = random32();
    apb_write(REG_MOD0, data);
    apb_expect(REG_MOD0, data, "MOD0 read back");
    data = ~data;
    apb_write(REG_MOD1, data);
    apb_expect(REG_MOD1, data, "MOD1 read back");
    apb_write(REG_MOD0, 32'hFFFF_FFFF);
    apb_expect(REG_MOD0, 32'hFFFF_FFFF, "MOD0 all ones");
    apb_write(REG_MOD0, 32'h0);
    apb_expect(REG_MOD0, 32'h0, "MOD0 zero");
    program_moduli();
    for (int address = 12'h018; address < 12'h040; address += 4) begin
      apb_read(address[11:0], rdata, 1'b1);
    end
    apb_read(12'h100, rdata, 1'b1);
    apb_read(12'h800, rdata, 1'b1);
    apb_read(12'hFFC, rdata, 1'b1);
    apb_write(12'h018, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h400, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'hFF0, 32'hFFFF_FFFF, 1'b1);

    // Unaligned offsets of every register, and each register with one more address bit set. A bad command
    // first sets ERROR, which no write among them may clear.
    void'(send(command_word(4'd11, 0)));
    wait_quiet();
    error_expect[ERR_BAD_COMMAND] = 1'b1;
    for (int offset = 1; offset < 24; offset++)
      if (offset % 4 != 0) begin
        apb_read(offset[11:0], rdata, 1'b1);
        apb_write(offset[11:0], 32'hFFFF_FFFF, 1'b1);
      end
    for (int address_bit = 2; address_bit < 12; address_bit++)
      for (int offset = 0; offset <= 20; offset += 4) begin
        address = offset[11:0] | 12'(1 << address_bit);
        if (address <= 12'h014)
          continue;
        apb_read(address, rdata, 1'b1);
        apb_write(address, 32'hFFFF_FFFF, 1'b1);
      end
    check_error("unaligned and aliased accesses");
    clear_error(4'b0001);
    apb_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, rdata, slverr, done);
    apb_expect(REG_STATUS, 32'h0, "STATUS after a write");
    apb_expect(REG_MOD0, Q0, "MOD0 after unmapped writes");
    apb_expect(REG_MOD1, Q1, "MOD1 after unmapped writes");
    check_layout("unmapped writes");
    check_error("unmapped accesses");

    // LAYOUT changes racing the acceptance of a stage. The write starts on a pclk edge, so it lands in the
    // core at one fixed cycle, and the command is moved across it. A binary search finds the offset from
    // which the change lands first, and every offset around it is then tried on both polynomials.
    low = 0;
    high = 96;
    layout_race(0, low, 0, 1'b0, taken);
    if (taken)
      fail("a layout change was taken although the stage came first");
    layout_race(0, high, 0, 1'b0, taken);
    if (!taken)
      fail("a layout change was refused although it came long before the stage");
    while (high - low > 1) begin
      layout_race(0, (low + high) / 2, 0, 1'b0, taken);
      if (taken)
        high = (low + high) / 2;
      else
        low = (low + high) / 2;
    end
    note($sformatf("a layout write lands before a stage sent %0d cycles after it starts", high));
    for (int poly = 0; poly < 2; poly++)
      for (int offset = high - 6; offset < high + 6; offset++)
        layout_race(poly, offset, 0, poly == 1, taken);

    // Drains and fills are accepted with the same timing, so the same offsets carry their races
    for (int kind = 1; kind <= 2; kind++)
      for (int offset = high - 4; offset < high + 2; offset++)
        layout_race(offset % 2, offset, kind, 1'b1, taken);

    // The data survived all of the above
    void'(drain(0));
    void'(drain(1));
    wait_quiet();

    // Four stages at the full gate, with an extra write-back in the cycle before, in and after the gate's
    // decision cycle at the three boundaries. Each extra is matched to the oldest read outstanding, so the
    // data move by one word and the last three write-backs are strays, but no bank holds more late
    // write-backs than the gate counted.
    copy_known[1][0] = 1'b0;
    copy_known[1][1] = 1'b0;
    bf_latency = pair_depth - 9;
    first = holds_done;
    tags.delete();
    for (int stage = 1; stage <= 4; stage++)
      tags.push_back(forward(1, stage));
    for (int boundary = 0; boundary < 3; boundary++) begin
      wait_accepted(tags[boundary]);
      extra_at.push_back(accepted_at[tags[boundary]] + BEATS - 2 + boundary);
    end
    wait_quiet();
    if (holds_done - first != 3)
      fail($sformatf("%0d of 3 extra write-backs were sent", holds_done - first));
    bf_latency = 6;
    error_expect[ERR_STRAY_WRITEBACK] = 1'b1;
    check_error("extra write-backs at the full gate");
    clear_error(4'b0010);
    void'(fill_random(1));
    void'(forward(1, 1));
    void'(drain(1));
    wait_quiet();
    check_error("a stage after the extra write-backs");
  endtask

  // A bad command of kind 0 to 15 (opcode 0, opcodes 6 to 15, stages 0 and 13 of both NTT opcodes, even g),
  // with every other bit random
  function automatic logic [63:0] bad_command_word(input int kind);
    logic [63:0] word;
    word = {random32(), random32()};
    case (kind)
      0: word[3:0] = 4'd0;
      11: begin
        word[3:0] = OP_FORWARD;
        word[11:8] = 4'd0;
      end
      12: begin
        word[3:0] = OP_INVERSE;
        word[11:8] = 4'd13;
      end
      13: begin
        word[3:0] = OP_FORWARD;
        word[11:8] = 4'd13;
      end
      14: begin
        word[3:0] = OP_INVERSE;
        word[11:8] = 4'd0;
      end
      15: begin
        word[3:0] = OP_AUTO;
        word[16] = 1'b0;
      end
      default: word[3:0] = 4'(kind + 5);
    endcase
    return word;
  endfunction

  // A good command with random bits wherever the opcode allows them
  function automatic logic [63:0] good_command_word(input logic [3:0] op, input int poly);
    logic [63:0] word;
    word = {random32(), random32()};
    word[3:0] = op;
    word[4] = poly[0];
    if (op == OP_FORWARD || op == OP_INVERSE)
      word[11:8] = 4'(1 + random_below(12));
    if (op == OP_AUTO)
      word[16] = 1'b1;
    return word;
  endfunction

  // A bad command sent offset cycles after the pclk edge from which ERROR.bad_command is cleared, with the
  // bit set before. The new command must be in ERROR_CMD exactly when the bit is still set afterwards.
  task automatic clear_race(input int offset, output bit kept);
    logic [63:0] word;
    logic [31:0] old;
    logic [31:0] data;
    logic [31:0] value;
    int tag;
    if (!error_expect[ERR_BAD_COMMAND]) begin
      tag = send(bad_command_word(random_below(16)));
      wait_accepted(tag, 100);
      clock_cycles(4);
    end
    old = error_cmd_expect;
    word = bad_command_word(random_below(16));
    @(negedge pclk);
    fork
      apb_write(REG_ERROR, 32'h1);
      begin
        clock_cycles(offset);
        tag = send(word);
      end
    join
    wait_accepted(tag, 100);
    clock_cycles(4);
    apb_read(REG_ERROR, data);
    apb_read(REG_ERROR_CMD, value);
    kept = data[ERR_BAD_COMMAND];
    if (data[31:1] !== {27'd0, error_expect[4:1]} || kept && value !== word[31:0] || !kept && value !== old)
      fail($sformatf("a bad command %0d cycles into a clear: ERROR %08h, ERROR_CMD %08h, old %08h, new %08h",
                     offset, data, value, old, word[31:0]));
    error_expect[ERR_BAD_COMMAND] = kept;
    error_cmd_expect = kept ? word[31:0] : old;
  endtask

  // ERROR_CMD: the first bad command after a clear, in every kind, against clears, good commands, both
  // resets and its neighbours in the register map
  task automatic test_error_cmd();
    logic [63:0] word;
    logic [31:0] rdata;
    logic [11:0] beyond [$];
    int tag;
    int low;
    int high;
    bit kept;

    program_moduli();
    void'(fill_random(0));
    void'(fill_random(1));
    wait_quiet();
    clear_error(4'b1111);
    check_error("setup");
    check_error_cmd("setup");

    // Every kind of bad command is captured whole, a second one leaves it, a clear keeps it, and the next
    // kind is captured after the clear
    for (int kind = 0; kind < 16; kind++) begin
      word = bad_command_word(kind);
      tag = send(word);
      wait_accepted(tag, 100);
      tag = send(bad_command_word(random_below(16)));
      wait_accepted(tag, 100);
      clock_cycles(4);
      check_error($sformatf("two bad commands, the first %016h", word));
      apb_expect(REG_ERROR_CMD, word[31:0], $sformatf("ERROR_CMD after bad commands %016h and one more", word));
      clear_error(4'b0001);
      if (kind == 0) begin
        check_error("a clear of bad_command");
        apb_expect(REG_ERROR_CMD, word[31:0], "ERROR_CMD after a clear of bad_command");
      end
    end

    // Good commands of every opcode, with random unused bits, leave it while bad_command is clear
    void'(send(good_command_word(OP_FORWARD, 0)));
    void'(send(good_command_word(OP_INVERSE, 0)));
    void'(send(good_command_word(OP_AUTO, 0)));
    void'(fill_random(1));
    command_queue[$].word = good_command_word(OP_FILL, 1);
    void'(send(good_command_word(OP_DRAIN, 0)));
    void'(send(good_command_word(OP_DRAIN, 1)));
    wait_quiet();
    check_error("good commands");
    apb_expect(REG_ERROR_CMD, word[31:0], "ERROR_CMD after good commands");

    // An APB reset alone leaves it, and writes to it do nothing and complete without error
    word = bad_command_word(random_below(16));
    tag = send(word);
    wait_accepted(tag, 100);
    clock_cycles(4);
    apb_reset_assert();
    apb_reset_release_after(4);
    apb_expect(REG_ERROR_CMD, word[31:0], "ERROR_CMD after an APB reset alone");
    check_error("an APB reset alone");
    apb_write(REG_ERROR_CMD, ~word[31:0]);
    apb_write(REG_ERROR_CMD, 32'h0);
    apb_expect(REG_ERROR_CMD, word[31:0], "ERROR_CMD after writes to it");
    check_error("writes to ERROR_CMD");

    // The addresses above it, its unaligned offsets and its aliases with one more address bit set fail
    beyond = '{12'h018, 12'h01C, 12'h020, 12'h015, 12'h016, 12'h017};
    for (int address_bit = 5; address_bit < 12; address_bit++)
      beyond.push_back(REG_ERROR_CMD | 12'(1 << address_bit));
    foreach (beyond[i]) begin
      apb_read(beyond[i], rdata, 1'b1);
      apb_write(beyond[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(REG_ERROR_CMD, word[31:0], "ERROR_CMD after unmapped accesses");
    check_error("unmapped accesses");

    // A bad command moved cycle by cycle across a clear. A binary search finds the first offset at which the
    // command is kept, which is the one whose bit is set in the cycle of the clear, and the offsets around it
    // follow.
    low = 0;
    high = 96;
    clear_race(low, kept);
    if (kept)
      fail("a bad command whose bit was set before the clear was kept");
    clear_race(high, kept);
    if (!kept)
      fail("a bad command long after the clear was not kept");
    while (high - low > 1) begin
      clear_race((low + high) / 2, kept);
      if (kept)
        high = (low + high) / 2;
      else
        low = (low + high) / 2;
    end
    note($sformatf("a bad command sent %0d cycles after a clear starts sets bad_command in the cycle of the clear",
                   high));
    for (int offset = high - 2; offset <= high + 2; offset++) begin
      clear_race(offset, kept);
      if (kept != (offset >= high))
        fail($sformatf("a bad command %0d cycles into a clear was %s", offset, kept ? "kept" : "not kept"));
    end

    // A core reset in mid-traffic, with a read of ERROR_CMD inside it, clears it
    clear_error(4'b0001);
    tag = forward(0, 1 + random_below(12));
    void'(drain(1));
    word = bad_command_word(random_below(16));
    tag = send(word);
    wait_accepted(tag, 300);
    check_error_cmd("a bad command beside a stage and a drain");
    if (!(pass_head != pass_tail && drain_head != drain_tail))
      fail("the stage and the drain ended before the core reset");
    fork
      core_reset(80);
      begin
        clock_cycles(30);
        apb_read(REG_ERROR_CMD, rdata, 1'b1);
      end
    join
    wait_quiet();
    check_error("a core reset in mid-traffic");
    apb_expect(REG_ERROR_CMD, 32'h0, "ERROR_CMD after a core reset in mid-traffic");

    // A bad command held at the port through a core reset is taken once after it
    program_moduli();
    word = bad_command_word(random_below(16));
    tag = send(word);
    core_reset();
    wait_accepted(tag, 100);
    clock_cycles(4);
    check_error("a bad command held through a core reset");
    apb_expect(REG_ERROR_CMD, word[31:0], "ERROR_CMD after a bad command held through a core reset");
    clear_error(4'b0001);
    check_error("the last clear");
  endtask

  // ERROR as this test expects it, which the bench model must agree with
  task automatic access_error_check(input logic [31:0] expected, input string what);
    apb_expect(REG_ERROR, expected, {"ERROR after ", what});
    if ({27'd0, error_expect} !== expected)
      fail($sformatf("bench model holds ERROR %02h after %s, the test expects %08h", error_expect, what, expected));
  endtask

  // ERROR.access_error: set by an access that the core refuses for its offset, cleared by a one in bit 4 and by
  // the core reset, and by nothing else
  task automatic test_access_error();
    logic [11:0] mapped [6];
    logic [31:0] values [6];
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int tag;
    int refused;
    int served;
    string name;

    program_moduli();
    wait_quiet();
    clear_error(5'b11111);
    access_error_check(32'h00, "setup");

    // Set from clear by an unmapped read, an unmapped write and unaligned offsets, with bits 3:0 as they were
    apb_read(12'h018, rdata, 1'b1);
    access_error_check(32'h10, "an unmapped read");
    clear_error(5'b10000);
    access_error_check(32'h00, "a clear of access_error");
    tag = send(command_word(4'd9, 0));
    wait_accepted(tag, 100);
    clock_cycles(4);
    access_error_check(32'h01, "a bad command");
    apb_write(12'hFFC, 32'hFFFF_FFFF, 1'b1);
    access_error_check(32'h11, "an unmapped write");
    clear_error(5'b10000);
    stray_count = 1;
    clock_cycles(20);
    error_expect[ERR_STRAY_WRITEBACK] = 1'b1;
    access_error_check(32'h03, "a stray write-back");
    apb_read(12'h012, rdata, 1'b1);
    access_error_check(32'h13, "an unaligned read");
    clear_error(5'b10000);
    apb_write(12'h011, 32'hFFFF_FFFF, 1'b1);
    access_error_check(32'h13, "an unaligned write of ones next to ERROR");
    apb_expect(REG_ERROR_CMD, error_cmd_expect, "ERROR_CMD after access errors");

    // Only bit 4 clears it
    clear_error(5'b10000);
    access_error_check(32'h03, "clearing access_error alone");
    apb_read(12'h100, rdata, 1'b1);
    access_error_check(32'h13, "an unmapped read with bits 1:0 set");
    clear_error(5'b01111);
    access_error_check(32'h10, "clearing bits 3:0");
    apb_write(REG_ERROR, 32'hFFFF_FFE0);
    access_error_check(32'h10, "a write of ones above bit 4");
    apb_write(REG_ERROR, 32'h0);
    access_error_check(32'h10, "a write of zero");
    clear_error(5'b10000);
    access_error_check(32'h00, "clearing access_error");

    // No mapped offset sets it, read or written
    mapped = '{REG_MOD0, REG_MOD1, REG_LAYOUT, REG_STATUS, REG_ERROR, REG_ERROR_CMD};
    values = '{modulus[0], modulus[1], {30'd0, current[1][0], current[0][0]}, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF};
    foreach (mapped[i]) begin
      apb_read(mapped[i], rdata);
      access_error_check(32'h00, $sformatf("a read of 0x%03h", mapped[i]));
      apb_write(mapped[i], values[i]);
      access_error_check(32'h00, $sformatf("a write of 0x%03h", mapped[i]));
    end
    check_layout("writes to every register");
    apb_expect(REG_ERROR_CMD, error_cmd_expect, "ERROR_CMD after writes to every register");

    // An APB reset alone in mid-traffic leaves it, and the first access after it is served
    apb_read(12'h018, rdata, 1'b1);
    access_error_check(32'h10, "an unmapped read before an APB reset");
    tag = forward(0, 1);
    void'(drain(1));
    wait_accepted(tag);
    fork
      apb_access(1'b1, REG_MOD1, modulus[1], rdata, slverr, done, 1'b1);
      begin
        @(negedge pclk);
        #(27.5);
        apb_reset_assert();
      end
    join
    if (done)
      fail("the APB write completed before the APB reset; the case was not exercised");
    apb_reset_release_after(4);
    apb_access(1'b0, REG_ERROR, '0, rdata, slverr, done, 1'b0, 1'b1);
    if (!done || slverr || rdata !== 32'h10)
      fail($sformatf("ERROR read in the first cycle after an APB reset: done %b pslverr %b ERROR %08h", done, slverr,
                     rdata));
    wait_quiet();
    access_error_check(32'h10, "an APB reset alone");
    clear_error(5'b10000);
    apb_reset_assert();
    apb_reset_release_after(4);
    apb_access(1'b0, REG_MOD0, '0, rdata, slverr, done, 1'b0, 1'b1);
    if (!done || slverr || rdata !== modulus[0])
      fail($sformatf("MOD0 read in the first cycle after an APB reset: done %b pslverr %b MOD0 %08h", done, slverr,
                     rdata));
    access_error_check(32'h00, "a mapped read in the first cycle after an APB reset");
    apb_reset_assert();
    apb_reset_release_after(4);
    apb_access(1'b0, 12'h018, '0, rdata, slverr, done, 1'b0, 1'b1);
    if (!done || !slverr)
      fail($sformatf("unmapped read in the first cycle after an APB reset: done %b pslverr %b", done, slverr));
    access_error_check(32'h10, "an unmapped read in the first cycle after an APB reset");

    // A core reset alone in mid-traffic clears it, and an unmapped access inside the reset leaves it clear
    tag = forward(0, 2);
    void'(drain(1));
    wait_accepted(tag);
    fork
      core_reset(80);
      begin
        clock_cycles(30);
        apb_read(12'h018, rdata, 1'b1);
      end
    join
    wait_quiet();
    access_error_check(32'h00, "a core reset in mid-traffic");
    apb_expect(REG_ERROR_CMD, 32'h0, "ERROR_CMD after a core reset");

    // Accesses moved one pclk cycle at a time across the release of a core reset. Those that the bridge still
    // refuses for the reset set nothing, and the first that reaches the core is served exactly.
    for (int kind = 0; kind < 2; kind++) begin
      name = kind == 0 ? "unmapped read" : "MOD0 read";
      refused = 0;
      served = 0;
      for (int offset = 0; offset < 6; offset++) begin
        fork
          core_reset(32);
          begin
            repeat (offset)
              @(negedge pclk);
            apb_access(1'b0, kind == 0 ? 12'h018 : REG_MOD0, '0, rdata, slverr, done);
          end
        join
        if (apb_reached_core)
          served++;
        else
          refused++;
        if (!done || kind == 0 && !slverr || kind == 1 && (slverr == apb_reached_core || rdata !== 32'h0))
          fail($sformatf("%s %0d pclk cycles into a core reset: done %b pslverr %b prdata %08h", name, offset, done,
                         slverr, rdata));
        access_error_check({27'd0, kind == 0 && apb_reached_core, 4'd0},
                           $sformatf("%s %0d pclk cycles into a core reset", name, offset));
        if (error_expect[ERR_ACCESS_ERROR])
          clear_error(5'b10000);
      end
      if (refused == 0 || served == 0)
        fail($sformatf("%s across a core reset release: %0d refused, %0d served", name, refused, served));
      note($sformatf("%s across a core reset release: %0d refused for the reset, %0d served", name, refused, served));
    end
    program_moduli();
    check_error("the last core reset");
  endtask

  // Drain held off for 2,000 cycles with a stage of the same polynomial behind it
  task automatic test_backpressure();
    int held;
    int other_first;
    int other_second;
    int stage_tag;
    int beats_before;
    logic [31:0] status;

    program_moduli();
    void'(fill_random(0));
    void'(fill_random(1));
    wait_quiet();

    drain_mode = 1;
    held = drain(0);
    other_first = forward(1, 1);
    other_second = inverse(1, 1);
    stage_tag = forward(0, 1);
    wait_accepted(held);
    beats_before = drain_beats_seen;
    wait_accepted(other_second, 1000);
    if (accepted_at.exists(other_first) && accepted_at[other_first] - accepted_at[held] > 20)
      fail("a stage of P1 waited for the held drain of P0");
    while (cycle < accepted_at[held] + 1000)
      @(posedge clk);
    apb_read(REG_STATUS, status);
    if (status != 32'h0000_000C)
      fail($sformatf("STATUS %08h with the drain held and a stage waiting, expected 0000000c", status));
    while (cycle < accepted_at[held] + 2000)
      @(posedge clk);
    if (accepted_at.exists(stage_tag))
      fail("the stage of P0 was accepted while its drain was held");
    if (drain_beats_seen != beats_before)
      fail("drain beats moved while fd_drain_ready was low");

    // Random ready, then the stage runs on the drained copy
    drain_mode = 2;
    drain_percent = 50;
    wait_quiet();
    if (!drain_first_at.exists(held))
      fail("the held drain gave no data");
    else if (accepted_at[stage_tag] <= drain_first_at[held] + 255)
      fail($sformatf("the stage of P0 was accepted %0d cycles after its drain restarted",
                     accepted_at[stage_tag] - drain_first_at[held]));
    void'(drain(0));
    wait_quiet();

    // Drains under sparse ready alongside compute of the other polynomial
    drain_percent = 15;
    void'(drain(1));
    void'(forward(0, 2));
    void'(forward(0, 3));
    void'(fill_random(1));
    void'(drain(1));
    wait_quiet();
    drain_percent = 85;
    void'(drain(0));
    void'(drain(1));
    wait_quiet();
    drain_mode = 0;
    check_error("back-pressure");
  endtask

  // Order between compute passes and transfers of one polynomial
  task automatic test_ordering();
    int first;
    int second;
    int third;
    logic [31:0] status;

    program_moduli();
    void'(fill_random(0));
    void'(fill_random(1));
    wait_quiet();

    // A stage behind a running drain waits for it
    first = drain(0);
    second = forward(0, 1);
    wait_quiet();
    if (accepted_at[second] < accepted_at[first] + FILL_BEATS - 8)
      fail($sformatf("the stage was accepted %0d cycles after the drain of its polynomial",
                     accepted_at[second] - accepted_at[first]));

    // A drain behind a running stage, an inverse stage and an automorphism returns their result
    first = forward(0, 2);
    second = drain(0);
    wait_quiet();
    if (drain_first_at[second] <= last_writeback_at[first])
      fail("the drain gave data before the write-backs of the stage ahead of it were in");
    first = inverse(0, 2);
    second = drain(0);
    wait_quiet();
    if (drain_first_at[second] <= last_writeback_at[first])
      fail("the drain gave data before the write-backs of the inverse stage ahead of it were in");
    void'(auto_pass(0, 8191));
    void'(drain(0));
    wait_quiet();

    // A drain behind a fill, with 0 and with 200 cycles of pause in fd_fill_valid
    for (int pause = 0; pause <= 200; pause += 200) begin
      first = fill_random(1, 300, pause);
      second = drain(1);
      wait_quiet();
      if (drain_first_at[second] <= fill_last_at[first])
        fail($sformatf("the drain began before the fill with %0d cycles of pause had ended", pause));
    end

    // A pause before the first fill beat, and random gaps
    first = fill_random(1, 0, 200);
    second = drain(1);
    wait_quiet();
    fill_gap_percent = 30;
    first = fill_random(1);
    second = drain(1);
    wait_quiet();
    fill_gap_percent = 0;

    // Two fills in a row, then a drain of the second
    first = fill_random(1);
    second = fill_random(1);
    third = drain(1);
    wait_quiet();
    if (accepted_at[second] < fill_last_at[first])
      fail("the second fill was accepted while the first still took beats");

    // A fill accepted behind a drain may overlap it; each returns its own data
    void'(drain(1));
    void'(fill_random(1));
    void'(drain(1));
    wait_quiet();

    // A drain held by back-pressure while a fill behind it ends makes the drained copy the fill target
    // of the next fill, which must then wait for the drain's last read
    drain_mode = 1;
    first = drain(1);
    second = fill_random(1);
    third = fill_random(1);
    wait_accepted(second);
    while (fill_head != fill_tail - 1)
      @(posedge clk);
    clock_cycles(300);
    apb_read(REG_STATUS, status);
    if (status != 32'h0000_000C)
      fail($sformatf("STATUS %08h with a drain held and a fill waiting for it, expected 0000000c", status));
    if (accepted_at.exists(third))
      fail("a fill was accepted into the copy that a held drain still reads");
    drain_mode = 0;
    wait_quiet();
    if (accepted_at[third] < drain_first_at[first])
      fail("the second fill did not wait for the drain of its target copy");
    void'(drain(1));
    wait_quiet();

    // STATUS during a fill held at its first beat, and during a stage
    first = fill_random(0, 0, 400);
    wait_accepted(first);
    clock_cycles(100);
    apb_read(REG_STATUS, status);
    if (status != 32'h0000_0002)
      fail($sformatf("STATUS %08h during a fill, expected 00000002", status));
    wait_quiet();
    first = forward(0, 2);
    wait_accepted(first);
    clock_cycles(30);
    apb_read(REG_STATUS, status);
    if (status != 32'h0000_0001)
      fail($sformatf("STATUS %08h during a stage, expected 00000001", status));
    wait_quiet();

    // A stage behind a fill reads the filled data
    void'(fill_random(1));
    void'(forward(1, 1));
    void'(fill_random(0));
    void'(inverse(0, 1));
    void'(drain(1));
    void'(drain(0));
    wait_quiet();
    check_error("ordering");
    check_layout("ordering");
  endtask

  // Fill P1 twice so that copy A holds known data and is current
  task automatic prepare_p1_copy_a();
    void'(fill_random(1));
    wait_quiet();
    if (current[1] != 0) begin
      void'(fill_random(1));
      wait_quiet();
    end
    if (current[1] != 0 || !copy_known[1][0])
      fail("bench could not place P1 in copy A");
  endtask

  // After a reset: a fresh fill, stages, an automorphism and drains of both polynomials
  task automatic check_after_reset(input string what);
    wait_quiet();
    check_error(what);
    check_layout(what);
    apb_expect(REG_MOD0, modulus[0], {"MOD0 after ", what});
    apb_expect(REG_MOD1, modulus[1], {"MOD1 after ", what});
    program_moduli();
    void'(fill_random(0));
    void'(forward(0, 1));
    void'(forward(0, 2));
    void'(auto_pass(0, 5));
    void'(drain(0));
    void'(drain(1));
    wait_quiet();
    check_error({"passes after ", what});
  endtask

  // Core traffic for the reset cases: a stage running, a drain and a fill of P1, and a drain of P1
  // waiting behind the fill. With aligned set, the next stage is queued ahead of that drain and the
  // caller's reset comes in the cycle of its acceptance, when seq_ready is high. The stage is then
  // accepted in the reset's first cycle and cut, and the drain waits through the reset.
  int reset_target;
  int reset_stage;

  task automatic start_reset_traffic(input bit aligned, output int waiting);
    int stage;
    void'(fill_random(0));
    wait_quiet();
    void'(forward(0, 1));
    void'(drain(1));
    void'(fill_random(1));
    stage = forward(0, 2);
    reset_stage = aligned ? forward(0, 3) : -1;
    waiting = drain(1);
    wait_accepted(stage);
    if (aligned)
      while (cycle < accepted_at[stage] + BEATS - 2 - 60)
        @(posedge clk);
    else
      clock_cycles(100);
    if (!(command_busy && fill_head != fill_tail && drain_head != drain_tail && pass_head != pass_tail &&
          fd_fill_valid && fd_drain_ready && bf_wb_valid))
      fail("reset traffic is not running as planned");
    reset_target = aligned ? accepted_at[stage] + BEATS : cycle + 62;
  endtask

  // Wait for the rising edge before the given cycle, so that a reset asserted next falls in it
  task automatic wait_for_cycle(input int target);
    while (cycle < target - 2)
      @(posedge clk);
  endtask

  // The FILL lost with the reset is sent again for the fill data still offered
  task automatic resume_after_core_reset(input int waiting);
    wait_accepted(waiting, 200);
    stop_apb_traffic();
    if (fill_head != fill_tail)
      void'(send(command_word(OP_FILL, 1)));
    wait_quiet();
  endtask

  // The core synchronizer holds reset for two more edges after rst_n rises, so write-backs in those
  // cycles are ignored. With stray set, one more in the cycle after them must be flagged.
  task automatic writebacks_after_release(input bit stray);
    repeat (2)
      @(posedge clk);
    if (!stray)
      writeback_force = 1'b0;
    @(posedge clk);
    writeback_force = 1'b0;
    if (stray)
      error_expect[ERR_STRAY_WRITEBACK] = 1'b1;
  endtask

  task automatic test_resets();
    int tag;
    int waiting;
    int first;
    int last;
    realtime reset_start;
    realtime reset_end;
    logic [31:0] rdata;
    bit slverr;
    bit done;

    // Core reset alone, every valid high
    program_moduli();
    prepare_p1_copy_a();
    start_reset_traffic(1'b1, waiting);
    apb_traffic_on = 1'b1;
    fork
      apb_traffic(REG_MOD0);
    join_none
    wait_for_cycle(reset_target);
    writeback_force = 1'b1;
    core_reset_assert();
    reset_start = $realtime;
    repeat (79)
      @(posedge clk);
    core_reset_release();
    reset_end = $realtime;
    writebacks_after_release(1'b1);
    resume_after_core_reset(waiting);
    judge_traffic(reset_start, reset_end, Q0, 32'h0, "core reset alone");
    check_error("a write-back in the first cycle out of core reset");
    clear_error(4'b0010);
    check_after_reset("core reset alone");
    note("core reset alone checked");

    // APB reset alone during six back-to-back stages, with a write in progress
    prepare_p1_copy_a();
    void'(fill_random(0));
    wait_quiet();
    first = forward(0, 1);
    void'(fill_random(1));
    for (int stage = 2; stage <= 5; stage++)
      void'(forward(0, stage));
    void'(drain(1));
    last = forward(0, 6);
    wait_accepted(first + 2);
    clock_cycles(50);
    fork
      apb_access(1'b1, REG_MOD1, 32'h1234_5678, rdata, slverr, done, 1'b1);
      begin
        @(negedge pclk);
        #(27.5);
        apb_reset_assert();
      end
    join
    if (done)
      fail("the APB write completed before the APB reset; the case was not exercised");
    if (apb_psel !== 1'b1 || apb_penable !== 1'b1)
      fail("APB access phase not held during the reset");
    apb_reset_release_after(4);
    apb_access(1'b0, REG_MOD0, '0, rdata, slverr, done, 1'b0, 1'b1);
    if (!done || slverr || rdata !== Q0)
      fail($sformatf("first access after the APB reset: done %b pslverr %b MOD0 %08h", done, slverr, rdata));
    apb_read(REG_MOD1, rdata);
    if (rdata !== Q1 && rdata !== 32'h1234_5678)
      fail($sformatf("MOD1 %08h after an aborted write", rdata));
    set_modulus(1, Q1);
    apb_expect(REG_MOD1, Q1, "MOD1 after the APB reset");
    wait_quiet();
    if (bf_latency <= 6 && pass_cycles(first, last) != 6 * BEATS)
      fail($sformatf("stages during the APB reset took %0d cycles, not %0d", pass_cycles(first, last), 6 * BEATS));
    void'(drain(0));
    wait_quiet();
    check_error("APB reset alone");
    note("APB reset alone checked");

    // Both resets: together, core first, APB first
    for (int order = 0; order < 3; order++) begin
      prepare_p1_copy_a();
      start_reset_traffic(order == 0, waiting);
      apb_traffic_on = 1'b1;
      fork
        apb_traffic(REG_MOD0);
      join_none
      wait_for_cycle(reset_target);
      writeback_force = 1'b1;
      fork
        begin
          if (order == 2)
            #(15.0);
          core_reset_assert();
          reset_start = $realtime;
          repeat (31)
            @(posedge clk);
          core_reset_release();
          reset_end = $realtime;
          writebacks_after_release(1'b0);
        end
        begin
          @(posedge clk);
          #(0.25 * clk_period);
          if (order == 1)
            #(10.0);
          apb_reset_assert();
          apb_reset_release_after(4);
        end
      join
      resume_after_core_reset(waiting);
      judge_traffic(reset_start, reset_end, Q0, 32'h0, $sformatf("both resets, order %0d", order));
      check_after_reset($sformatf("both resets, order %0d", order));
      note($sformatf("both resets in order %0d checked", order));
    end

    // A stage whose last write-back never comes keeps its writes pending, so a drain of its polynomial
    // waits until the core reset
    tag = forward(0, 3);
    waiting = drain(0);
    wait_accepted(tag);
    while (!last_beat_at.exists(tag))
      @(posedge clk);
    if (writeback_queue.size() == 0 || writeback_queue[$].tag != tag || writeback_queue[$].beat != BEATS - 1)
      fail("the last write-back of the stage was not queued");
    else
      void'(writeback_queue.pop_back());
    clock_cycles(1000);
    apb_read(REG_STATUS, rdata);
    if (rdata != 32'h0000_0009)
      fail($sformatf("STATUS %08h with a write-back missing and a drain waiting, expected 00000009", rdata));
    if (accepted_at.exists(waiting))
      fail("a drain started while its polynomial still had a write-back missing");
    core_reset();
    wait_accepted(waiting, 200);
    check_after_reset("a missing write-back");
  endtask

  // Core reset in mid-transform with the butterfly model still returning beats
  task automatic test_reset_ntt();
    int latencies [2];
    int tags [$];
    int held;
    int sent;
    poly_t x;

    latencies = '{6, 24};
    foreach (latencies[round]) begin
      bf_latency = latencies[round];
      program_moduli();
      prepare_p1_copy_a();
      void'(fill_random(0));
      wait_quiet();
      tags.delete();
      for (int stage = 1; stage <= 12; stage++)
        tags.push_back(forward(0, stage));
      wait_accepted(tags[2]);
      clock_cycles(100);
      if (!command_busy)
        fail("no stage was waiting at the port when the reset came");
      held = command_now.tag;
      sent = writebacks_sent;
      core_reset_assert();
      command_queue.delete();
      repeat (31)
        @(posedge clk);
      if (writebacks_sent == sent)
        fail("the butterfly model returned nothing during the reset");
      core_reset_release();
      wait_accepted(held, 100);
      wait_quiet();
      check_error($sformatf("a core reset in mid-transform at latency %0d", bf_latency));

      // A new transform on fresh data, and P1 untouched
      program_moduli();
      random_poly(0, x);
      fill_source = x;
      void'(fill_staged(0));
      void'(forward(0, 1));
      void'(forward(0, 2));
      void'(inverse(0, 2));
      void'(inverse(0, 1));
      void'(drain(0));
      void'(drain(1));
      wait_quiet();
      compare_model(0, x, "round trip after the reset");
      check_error($sformatf("passes after a core reset at latency %0d", bf_latency));
      note($sformatf("core reset in mid-transform at butterfly latency %0d checked", bf_latency));
    end
    bf_latency = 6;
  endtask

  // Each reset asserted in every cycle of an APB access
  task automatic test_reset_sweep();
    int span;
    realtime started;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] previous;
    bit slverr;
    bit done;
    bit write;
    bit completed;

    // The sweep spans a whole access, measured here with its idle cycles before and after
    program_moduli();
    started = $realtime;
    apb_read(REG_MOD0, rdata);
    span = int'(($realtime - started) / clk_period) + 4;
    note($sformatf("an APB access takes %0.1f ns; the reset sweeps %0d steps", $realtime - started, span));

    // Core reset in every cycle of an access, writes and reads taking turns. A write hit by the reset may
    // complete either way but never lands after it; a read gives the old value, or 0, or pslverr.
    for (int delay = 0; delay < span; delay++) begin
      write = delay % 2 == 0;
      value = 32'hA5A5_0000 + delay;
      if (!write)
        apb_write(REG_MOD1, Q1);
      fork
        if (write)
          apb_access(1'b1, REG_MOD0, value, rdata, slverr, done);
        else
          apb_access(1'b0, REG_MOD1, '0, rdata, slverr, done);
        begin
          @(negedge pclk);
          repeat (delay)
            @(posedge clk);
          core_reset(32);
        end
      join
      if (!done)
        fail($sformatf("%s with a core reset %0d cycles in did not complete", write ? "write" : "read", delay));
      else if (!write && !slverr && rdata !== Q1 && rdata !== 32'h0)
        fail($sformatf("read with a core reset %0d cycles in gave %08h", delay, rdata));
      repeat (4)
        @(posedge pclk);
      apb_expect(write ? REG_MOD0 : REG_MOD1, 32'h0,
                 $sformatf("%s after a core reset %0d cycles into an access", write ? "MOD0" : "MOD1", delay));
    end

    // Single accesses that start and end inside a long core reset fail, with psel low around each
    fork
      core_reset(400);
      begin
        repeat (3)
          @(negedge pclk);
        for (int i = 0; i < 4; i++) begin
          write = i % 2 == 1;
          apb_access(write, write ? REG_MOD1 : REG_ERROR, 32'h1357_9BDF, rdata, slverr, done);
          if (!done || !slverr || rdata !== '0)
            fail($sformatf("%s inside a core reset: done %b pslverr %b prdata %08h", write ? "write" : "read", done,
                           slverr, rdata));
          @(negedge pclk);
        end
        if (rst_n !== 1'b0)
          fail("the accesses meant for the core reset outlasted it");
      end
    join
    repeat (4)
      @(posedge pclk);
    apb_expect(REG_MOD1, 32'h0, "MOD1 after a write inside a core reset");
    program_moduli();

    // APB reset in every cycle of an access, then an access in the first cycle after it. The aborted write
    // has taken effect or not; the read after the reset must be exact.
    previous = Q0;
    for (int delay = 0; delay < span; delay++) begin
      write = delay % 2 == 0;
      value = 32'h5A5A_0000 + delay;
      fork
        begin
          if (write)
            apb_access(1'b1, REG_MOD0, value, rdata, slverr, done, 1'b1);
          else
            apb_access(1'b0, REG_MOD1, '0, rdata, slverr, done, 1'b1);
          if (done) begin
            @(negedge pclk);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
          end
        end
        begin
          @(negedge pclk);
          #(1.0 * delay + 0.3);
          apb_reset_assert();
        end
      join
      completed = done;
      if (presetn)
        wait (!presetn);
      apb_reset_release_after(4);
      apb_access(1'b0, REG_MOD0, '0, rdata, slverr, done, 1'b0, 1'b1);
      if (!done || slverr || rdata !== previous && !(write && rdata === value))
        fail($sformatf("first read after an APB reset %0d ns into a %s: done %b pslverr %b MOD0 %08h", delay,
                       write ? "write" : "read", done, slverr, rdata));
      else if (write && completed && rdata !== value)
        fail($sformatf("a write completed %0d ns into an APB reset, but MOD0 reads %08h", delay, rdata));
      previous = rdata;
    end
    apb_expect(REG_MOD1, Q1, "MOD1 after the APB reset sweep");

    // Both resets at their minimum lengths in every cycle of an access. The pclk side sees the core out of
    // reset before the access that starts with the APB release reaches its second access-phase cycle, so
    // that access is exact and reads the reset value.
    for (int delay = 0; delay < span; delay++) begin
      write = delay % 2 == 0;
      value = 32'hC3C3_0000 + delay;
      fork
        begin
          if (write)
            apb_access(1'b1, REG_MOD0, value, rdata, slverr, done, 1'b1);
          else
            apb_access(1'b0, REG_MOD1, '0, rdata, slverr, done, 1'b1);
          if (done) begin
            @(negedge pclk);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
          end
        end
        begin
          @(negedge pclk);
          repeat (delay)
            @(posedge clk);
          fork
            core_reset(32);
            begin
              @(posedge clk);
              #(0.25 * clk_period);
              apb_reset_assert();
              apb_reset_release_after(4);
            end
          join
        end
      join
      apb_access(1'b0, write ? REG_MOD0 : REG_MOD1, '0, rdata, slverr, done, 1'b0, 1'b1);
      if (!done || slverr || rdata !== 32'h0)
        fail($sformatf("first read after both resets %0d cycles into a %s: done %b pslverr %b data %08h", delay,
                       write ? "write" : "read", done, slverr, rdata));
    end
    program_moduli();

    set_modulus(0, Q0);
    apb_expect(REG_MOD0, Q0, "MOD0 after the sweep");
    void'(fill_random(0));
    void'(forward(0, 1));
    void'(drain(0));
    wait_quiet();
    check_error("the reset sweep");
  endtask

  // Fills from paced sources: valid every second cycle in both phases, every fourth cycle in all four
  // phases, and a source that offers one beat in the cycle after it saw fd_fill_ready high. Once a
  // fill's ready is up, every beat offered must be taken at that edge, the 512th as well.
  task automatic test_fill_pacing();
    int periods [7] = '{2, 2, 4, 4, 4, 4, 0};
    int phases [7] = '{0, 1, 0, 1, 2, 3, 0};
    int tag;
    int limit;
    int waited;
    string source;

    program_moduli();
    wait_quiet();
    fill_strict = 1'b1;
    foreach (periods[i]) begin
      fill_period = periods[i];
      fill_phase = phases[i];
      fill_reactive = periods[i] == 0;
      source = fill_reactive ? "a source that answers ready" :
               $sformatf("valid every %0d cycles in phase %0d", periods[i], phases[i]);
      tag = fill_random(0);
      limit = (fill_reactive ? 2 : periods[i]) * FILL_BEATS + 100;
      waited = 0;
      while (!fill_last_at.exists(tag) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      fill_period = 0;
      fill_reactive = 1'b0;

      // A fill that hangs is cleared by a core reset, so that the next source is still tried
      if (!fill_last_at.exists(tag)) begin
        fail($sformatf("a fill from %s took %0d of %0d beats in %0d cycles", source, fill_beat, FILL_BEATS, limit));
        core_reset();
        fill_head = fill_tail;
        program_moduli();
        continue;
      end
      void'(drain(0));
      wait_quiet();
      check_layout(source);
      note($sformatf("fill from %s taken in %0d cycles", source, fill_last_at[tag] - accepted_at[tag]));
    end
    fill_strict = 1'b0;
    check_error("paced fills");
  endtask

  // The bench's own traffic ends, with no APB read of STATUS
  task automatic wait_traffic(input int limit, input string what);
    int waited;
    waited = 0;
    while (!bench_quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!bench_quiet())
      fail($sformatf("%s still running after %0d cycles", what, limit));
    clock_cycles(20);
  endtask

  // Every register at its reset value, with the copy pointers at A
  task automatic check_reset_values(input string what);
    apb_expect(REG_MOD0, 32'h0, {"MOD0 after ", what});
    apb_expect(REG_MOD1, 32'h0, {"MOD1 after ", what});
    apb_expect(REG_LAYOUT, 32'h0, {"LAYOUT after ", what});
    apb_expect(REG_STATUS, 32'h0, {"STATUS after ", what});
    apb_expect(REG_ERROR, 32'h0, {"ERROR after ", what});
    apb_expect(REG_ERROR_CMD, 32'h0, {"ERROR_CMD after ", what});
    if (error_expect != 0 || modulus[0] != 0 || modulus[1] != 0 || current[0] != 0 || current[1] != 0)
      fail($sformatf("bench model holds non-reset registers after %s", what));
  endtask

  // Power-up with pclk idle. The core leaves reset and works while the bridge has seen no pclk edge,
  // then pclk starts with presetn held for four of its cycles. No access has been made, so every
  // register must read its reset value.
  task automatic test_power_up();
    if (pclk_run) begin
      fail("the power-up test must be the first of its run");
      return;
    end
    void'(fill_random(0));
    void'(fill_random(0));
    void'(drain(0));
    wait_traffic(5000, "core traffic with pclk idle");
    pclk_run = 1'b1;
    apb_reset_release_after(4);
    check_reset_values("power-up with pclk idle");
  endtask

  // An access left in the bridge with its request high. pclk stops just after the bridge raises the
  // request, and a core reset of 32 cycles starts and ends before pclk runs again. presetn is asserted
  // before the core reset in the first two rounds, and after it in the last two, so that the request
  // is still high when the core leaves reset. pclk then restarts with 4 cycles of presetn. The core
  // has performed the access before the reset and must not perform it again after it. The access is
  // a write of MOD1 in the even rounds and an unmapped read in the odd ones.
  task automatic test_apb_request_reset();
    string what;
    program_moduli();
    wait_quiet();
    check_error("setup");
    for (int round = 0; round < 4; round++) begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = round % 2 == 0;
      apb_paddr = round % 2 == 0 ? REG_MOD1 : 12'h018;
      apb_pwdata = 32'h2468_ACE1;
      @(negedge pclk);
      apb_penable = 1'b1;
      repeat (2)
        @(posedge pclk);
      pclk_run = 1'b0;
      clock_cycles(20);
      if (round < 2) begin
        apb_reset_assert();
        clock_cycles(10);
      end
      core_reset(32);
      clock_cycles(40);
      if (round >= 2) begin
        apb_reset_assert();
        clock_cycles(10);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      pclk_run = 1'b1;
      apb_reset_release_after(4);
      what = round % 2 == 0 ? "a MOD1 write left in the bridge across both resets" :
             "an unmapped read left in the bridge across both resets";
      check_reset_values({what, round < 2 ? ", presetn first" : ", the core reset first"});
      program_moduli();
    end
  endtask

  // Handshakes around the assertion of each reset. rst_n falls a quarter cycle after the edge that
  // raised seq_ready, with bf_rd_valid, fd_fill_ready and fd_drain_valid high and every transfer
  // offered. The edges E1 and E2 after the fall take their transfers on both sides, the reset then cuts
  // their work, no transfer happens until the core leaves reset, and the drain held at the port is
  // accepted once after it. presetn then falls while apb_pready is high, for a write and a read.
  task automatic test_reset_ports();
    int waiting;
    int asserted_at;
    int released_at;
    int counted_before [4];
    int counted_first [4];
    int counted_second [4];
    int counted_held [4];
    string names [4] = '{"command", "read beat", "fill beat", "drain beat"};
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    bit write;
    int waited;

    program_moduli();
    prepare_p1_copy_a();
    start_reset_traffic(1'b1, waiting);
    wait_for_cycle(reset_target);
    @(posedge clk);
    #(0.25 * clk_period);
    if ({seq_ready, bf_rd_valid, fd_fill_ready, fd_drain_valid} !== 4'b1111 || !seq_valid || !fd_fill_valid ||
        !fd_drain_ready)
      fail($sformatf("at the core reset seq_ready %b bf_rd_valid %b fd_fill_ready %b fd_drain_valid %b", seq_ready,
                     bf_rd_valid, fd_fill_ready, fd_drain_valid));
    rst_n = 1'b0;
    asserted_at = cycle;
    counted_before = transfers;
    @(posedge clk);
    counted_first = transfers;
    @(posedge clk);
    counted_second = transfers;
    repeat (29)
      @(posedge clk);
    core_reset_release();
    released_at = cycle;
    repeat (2)
      @(posedge clk);
    counted_held = transfers;
    for (int port = 0; port < 4; port++) begin
      if (counted_first[port] - counted_before[port] != 1)
        fail($sformatf("%0d transfers of %s at the first edge after rst_n fell, not 1",
                       counted_first[port] - counted_before[port], names[port]));
      if (counted_second[port] - counted_first[port] != (port == 0 ? 0 : 1))
        fail($sformatf("%0d transfers of %s at the second edge after rst_n fell, not %0d",
                       counted_second[port] - counted_first[port], names[port], port == 0 ? 0 : 1));
      if (counted_held[port] != counted_second[port])
        fail($sformatf("%0d transfers of %s while the core was held in reset",
                       counted_held[port] - counted_second[port], names[port]));
    end
    if (!accepted_at.exists(reset_stage) || accepted_at[reset_stage] != asserted_at + 1)
      fail("the stage offered as rst_n fell was not accepted at the first edge after it");
    resume_after_core_reset(waiting);
    if (accepted_at[waiting] < released_at + 6)
      fail($sformatf("the drain held through the reset was accepted %0d cycles after rst_n rose",
                     accepted_at[waiting] - released_at));
    check_after_reset("a core reset with every handshake output high");

    // APB reset a quarter cycle after the edge that raised apb_pready
    for (int kind = 0; kind < 2; kind++) begin
      write = kind == 0;
      value = 32'h1357_2468 + kind;
      fork
        apb_access(write, write ? REG_MOD1 : REG_MOD0, value, rdata, slverr, done, 1'b1);
        begin
          waited = 0;
          do begin
            @(posedge pclk);
            #(0.25 * pclk_period);
            waited++;
          end while (apb_pready !== 1'b1 && waited < 20);
          apb_reset_assert();
        end
      join
      if (!done || slverr || !write && rdata !== modulus[0])
        fail($sformatf("%s completing as presetn fell: done %b pslverr %b prdata %08h", write ? "write" : "read",
                       done, slverr, rdata));
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_reset_release_after(4);

      // A write that completed has taken effect, and one abandoned may have
      apb_read(REG_MOD1, rdata);
      if (rdata !== (write && done ? value : modulus[1]) && !(write && rdata === value))
        fail($sformatf("MOD1 %08h after a %s that %s as presetn fell", rdata, write ? "write" : "read",
                       done ? "completed" : "was abandoned"));
      modulus[1] = rdata;
    end
    program_moduli();
    check_error("resets with every handshake output high");
  endtask
