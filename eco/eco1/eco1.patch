diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -58,7 +58,7 @@
       "+test=workload",
       "+test=automorphism",
       "+test=latency",
-      "+test=errors",
+      "+test=errors,error_cmd",
       "+test=backpressure",
       "+test=ordering",
       "+test=resets",
diff -ruN a/rtl/pmem.sv b/rtl/pmem.sv
--- a/rtl/pmem.sv
+++ b/rtl/pmem.sv
@@ -86,6 +86,7 @@
   logic [1:0]  layout;
   logic [3:0]  status;
   logic        bad_command;
+  logic [31:0] peek_word;
   logic        stray_writeback;
   logic        layout_refused;
   logic [7:0]  bank_pair_overflow;
@@ -129,6 +130,7 @@
     .layout          (layout),
     .status          (status),
     .bad_command     (bad_command),
+    .peek_word       (peek_word),
     .stray_writeback (stray_writeback),
     .layout_refused  (layout_refused),
     .pair_overflow   (bank_pair_overflow)
@@ -173,6 +175,7 @@
     .layout_data       (layout_data),
     .layout            (layout),
     .bad_command       (bad_command),
+    .peek_word         (peek_word),
     .layout_refused    (layout_refused),
     .status            (status),
     .pass_start        (pass_start),
diff -ruN a/rtl/pmem_cmd.sv b/rtl/pmem_cmd.sv
--- a/rtl/pmem_cmd.sv
+++ b/rtl/pmem_cmd.sv
@@ -15,6 +15,7 @@
   input  logic [1:0]  layout_data,
   output logic [1:0]  layout,
   output logic        bad_command,
+  output logic [31:0] peek_word,
   output logic        layout_refused,
   output logic [3:0]  status,
   output logic        pass_start,
@@ -56,6 +57,7 @@
   logic        peek_poly;
   logic [3:0]  peek_stage;
   logic [12:0] peek_galois;
+  logic [9:0]  peek_other;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -64,6 +66,7 @@
       peek_poly <= 1'b0;
       peek_stage <= '0;
       peek_galois <= '0;
+      peek_other <= '0;
     end
     else begin
       peek_valid <= seq_valid && !ready_q;
@@ -71,9 +74,13 @@
       peek_poly <= seq_cmd[4];
       peek_stage <= seq_cmd[11:8];
       peek_galois <= seq_cmd[28:16];
+      peek_other <= {seq_cmd[31:29], seq_cmd[15:12], seq_cmd[7:5]};
     end
   end
 
+  // Low command word for ERROR_CMD
+  assign peek_word = {peek_other[9:7], peek_galois, peek_other[6:3], peek_stage, peek_other[2:0], peek_poly, peek_opcode};
+
   // Decode
   logic stage_ok;
   logic is_forward;
diff -ruN a/rtl/pmem_pkg.sv b/rtl/pmem_pkg.sv
--- a/rtl/pmem_pkg.sv
+++ b/rtl/pmem_pkg.sv
@@ -21,6 +21,7 @@
   localparam logic [11:0] ADDR_LAYOUT = 12'h008;
   localparam logic [11:0] ADDR_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_ERROR  = 12'h010;
+  localparam logic [11:0] ADDR_ERROR_CMD = 12'h014;
 
   // Error bits
   localparam int ERR_BAD_COMMAND     = 0;
diff -ruN a/rtl/pmem_regs.sv b/rtl/pmem_regs.sv
--- a/rtl/pmem_regs.sv
+++ b/rtl/pmem_regs.sv
@@ -20,6 +20,7 @@
   input  logic [1:0]  layout,
   input  logic [3:0]  status,
   input  logic        bad_command,
+  input  logic [31:0] peek_word,
   input  logic        stray_writeback,
   input  logic        layout_refused,
   input  logic [7:0]  pair_overflow
@@ -57,6 +58,7 @@
   logic select_layout;
   logic select_status;
   logic select_error;
+  logic select_error_cmd;
   logic mapped;
 
   assign select_modulus0 = request_address == ADDR_MOD0;
@@ -64,7 +66,8 @@
   assign select_layout = request_address == ADDR_LAYOUT;
   assign select_status = request_address == ADDR_STATUS;
   assign select_error = request_address == ADDR_ERROR;
-  assign mapped = select_modulus0 || select_modulus1 || select_layout || select_status || select_error;
+  assign select_error_cmd = request_address == ADDR_ERROR_CMD;
+  assign mapped = select_modulus0 || select_modulus1 || select_layout || select_status || select_error || select_error_cmd;
 
   // Moduli
   logic modulus0_clk;
@@ -133,6 +136,32 @@
     end
   end
 
+  // First bad command since the last clear
+  // A command accepted at edge T is still the peek sample in the next cycle, in which bad_command
+  // is high, so the register loads it at the same edge that sets the sticky bit.
+  logic        error_cmd_load;
+  logic        error_cmd_clk;
+  logic [31:0] error_cmd;
+
+  assign error_cmd_load = bad_command && (!error_q[ERR_BAD_COMMAND] || error_clear[ERR_BAD_COMMAND]);
+
+  pmem_clock_gate u_error_cmd_gate (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .enable    (error_cmd_load),
+    .test_mode (test_mode),
+    .gclk      (error_cmd_clk)
+  );
+
+  always_ff @(posedge error_cmd_clk) begin
+    if (!rst_n) begin
+      error_cmd <= '0;
+    end
+    else begin
+      error_cmd <= peek_word;
+    end
+  end
+
   // Response
   logic [31:0] read_value;
   logic        response_clk;
@@ -155,6 +184,9 @@
       if (select_error) begin
         read_value[3:0] = error_q;
       end
+      if (select_error_cmd) begin
+        read_value = error_cmd;
+      end
     end
   end
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -59,7 +59,8 @@
 - A drain beat that is offered and not taken stays on the port, unchanged, in the next cycle.
 - An APB access that ends with ``pslverr`` reads 0, a write completes with ``apb_prdata`` at 0, and
   ``apb_prdata`` and ``apb_pslverr`` are 0 in every ``pclk`` cycle without ``apb_pready``. ERROR, LAYOUT
-  and STATUS read what the model expects after each step, and ``pair_overflow`` is never set.
+  and STATUS read what the model expects after each step, and ``pair_overflow`` is never set. The model
+  keeps ERROR_CMD too, which the error tests read.
 - A watchdog ends the run with ``BENCH FAIL`` after 300,000 ``clk`` cycles.
 
 The last line is ``BENCH PASS`` only when no check failed.
@@ -67,9 +68,10 @@
 Runs
 ----
 
-Each run is selected by ``+test=NAME``. The twelve entries below are the bench's plusargs in
-design.json, and together take about 30 s of simulation on the RTL (about 304,000 ``clk``
-cycles) in the sign-off bench check.
+Each run is selected by ``+test=NAME``, or by several names separated by commas, which then run in
+turn in one simulation. Sign-off takes twelve runs at most, so the ERROR_CMD test shares a run with the
+error test. The twelve entries below are the bench's plusargs in design.json, and together take about
+25 s of simulation on the RTL (about 320,000 ``clk`` cycles) in the sign-off bench check of ECO 1.
 
 ====================================================== ==========================================================
 plusargs                                               checks
@@ -105,36 +107,55 @@
                                                        entry taken), and seven passes with hold-ups in 20% of
                                                        the cycles. All 46 passes must show the same latency,
                                                        and the drained data must be exact.
-``+test=errors``                                       Unknown opcodes, even g and stages 0 and 13 to 15 are
+``+test=errors,error_cmd``                             Unknown opcodes, even g and stages 0 and 13 to 15 are
                                                        accepted within 4 cycles of reaching the port, change
-                                                       neither data nor LAYOUT, and set ERROR.bad_command; one
-                                                       between two stages costs them no cycle. Fields outside the
-                                                       format are ignored. Stray write-backs (alone, during a
-                                                       fill, right after a pass) are dropped and set
-                                                       ERROR.stray_writeback. LAYOUT changes are taken while idle
-                                                       and refused during a stage, a drain or a fill, where an
-                                                       unchanged bit is no error. A LAYOUT change of P0 with a
-                                                       stage of P0 waiting at the port behind a stage of P1 is
-                                                       taken, and the stage reads the new copy. Unused bits of
-                                                       LAYOUT and ERROR ignore writes, and ERROR clears bit by
-                                                       bit. Unmapped and unaligned addresses, and registers with
-                                                       one more address bit set, give ``pslverr`` and change no
-                                                       register. Then a stage is moved cycle by cycle across a
-                                                       LAYOUT write to its polynomial, on both polynomials,
-                                                       around the cycle in which the write lands: a change that
-                                                       is taken must have come before the stage, which then reads
-                                                       the new copy, and a refused one during it, when the stage
-                                                       reads the old copy. Drains and fills are raced in the same
-                                                       way (a fill shows its target copy in the pointer it
-                                                       leaves). On P1, and in the drain and fill races, the write
-                                                       also moves the pointer of the other polynomial, which is
-                                                       idle and must take it. Last, four stages at the full gate
-                                                       (L_bf = PAIR_DEPTH - 9) with an extra write-back in the
-                                                       cycle before, in and after the gate's decision cycle at
-                                                       the three boundaries. Each extra is matched to the
-                                                       oldest read outstanding, the last three write-backs are
-                                                       strays, ``pair_overflow`` must stay clear, and a fresh
-                                                       stage on P1 follows.
+                                                       neither data nor LAYOUT, set ERROR.bad_command and are
+                                                       read back from ERROR_CMD; one between two stages costs
+                                                       them no cycle. Fields outside the format are ignored.
+                                                       Stray write-backs (alone, during a fill, right after a
+                                                       pass) are dropped and set ERROR.stray_writeback. LAYOUT
+                                                       changes are taken while idle and refused during a stage, a
+                                                       drain or a fill, where an unchanged bit is no error. A
+                                                       LAYOUT change of P0 with a stage of P0 waiting at the port
+                                                       behind a stage of P1 is taken, and the stage reads the new
+                                                       copy. Unused bits of LAYOUT and ERROR ignore writes, and
+                                                       ERROR clears bit by bit. Unmapped and unaligned addresses,
+                                                       and registers with one more address bit set, give
+                                                       ``pslverr`` and change no register. Then a stage is moved
+                                                       cycle by cycle across a LAYOUT write to its polynomial, on
+                                                       both polynomials, around the cycle in which the write
+                                                       lands: a change that is taken must have come before the
+                                                       stage, which then reads the new copy, and a refused one
+                                                       during it, when the stage reads the old copy. Drains and
+                                                       fills are raced in the same way (a fill shows its target
+                                                       copy in the pointer it leaves). On P1, and in the drain
+                                                       and fill races, the write also moves the pointer of the
+                                                       other polynomial, which is idle and must take it. Last,
+                                                       four stages at the full gate (L_bf = PAIR_DEPTH - 9) with
+                                                       an extra write-back in the cycle before, in and after the
+                                                       gate's decision cycle at the three boundaries. Each extra
+                                                       is matched to the oldest read outstanding, the last three
+                                                       write-backs are strays, ``pair_overflow`` must stay clear,
+                                                       and a fresh stage on P1 follows.
+
+                                                       The ``error_cmd`` test follows. Each kind of bad command
+                                                       (opcode 0, opcodes 6 to 15, NTT stages 0 and 13, even g)
+                                                       is sent with all other bits random and must read back
+                                                       whole from ERROR_CMD. A second bad command while
+                                                       ERROR.bad_command is set leaves it, and so does the clear,
+                                                       after which the next one is captured. Good commands of
+                                                       every opcode, with random unused bits, never load it. An
+                                                       APB reset alone leaves it. Writes to 0x014 complete
+                                                       without ``pslverr`` and change nothing, while 0x018 to
+                                                       0x020, 0x015 to 0x017 and 0x014 with one more address bit
+                                                       set give ``pslverr``. A bad command is then moved cycle by
+                                                       cycle across a clear of ERROR.bad_command: ERROR_CMD must
+                                                       hold it exactly when the bit is still set after the clear,
+                                                       and the first offset that keeps it is the one that sets
+                                                       the bit in the cycle of the clear. Last, a core reset in
+                                                       mid-traffic clears ERROR_CMD (a read of it inside the
+                                                       reset gives ``pslverr``), and a bad command held at the
+                                                       port through a core reset is captured once after it.
 ``+test=backpressure``                                 A drain of P0 held off for 2,000 cycles: stages of P1 run
                                                        past it, a stage of P0 waits behind it, and STATUS reads
                                                        drain busy with a command waiting. The drain then ends
@@ -305,18 +326,19 @@
 the count of inverting stages is odd. Each SDFH passes SI to QN inverted, and each inverter on the path
 counts once. Every scan flop must be on exactly one chain, and no chain may mix clock domains.
 
-In the clean sign-off run of commit f59d741 (bank run 6, top run 11, runs/release_1.rst):
+In the scan run of the top after ECO 1 (runs/eco1.rst):
 
 =====  =======  =============  =================  ================  ========
 chain  clock    flops shifted  flops in domain    inverting stages  output
 =====  =======  =============  =================  ================  ========
-0      clk      5,855          5,855              5,857             inverted
+0      clk      5,897          5,897              5,899             inverted
 1      pclk     83             83                 83                inverted
-2      clk      3,249          3,249 in the bank  3,267             inverted
-3-9    clk      3,249 each     3,249 each bank    3,265 each        inverted
+2, 6   clk      3,249 each     3,249 each bank    3,309 each        inverted
+3-5    clk      3,249 each     3,249 each bank    3,307 each        inverted
+7-9    clk      3,249 each     3,249 each bank    3,307 each        inverted
 =====  =======  =============  =================  ================  ========
 
-The partition alone gives the same 3,249 flops and 3,265 inverting stages. Chain 0 holds 100 flops more than in top run 10, the column copies of the pass modulus and the column reset registers. The ten flops of the five
+The partition alone gives the same 3,249 flops. Chain 0 holds 100 flops more than in top run 10, the column copies of the pass modulus and the column reset registers, and 42 more with ECO 1 (the ten new peek flops and ``ERROR_CMD``). The ten flops of the five
 synchronizers (core and APB reset, core reset seen from ``pclk``, APB request and acknowledge) have no
 scan input and are on no chain. Each run takes a few seconds.
 
@@ -326,7 +348,7 @@
 ``make four-state`` runs ``tb/xstate/xstate_tb.sv`` twice in four states, on the RTL and on the routed
 top with the partition's netlist in its banks, each from an unknown start with no initial value in the
 design. The resets are asserted together at the specification's minimum lengths (32 ``clk`` and 4
-``pclk`` cycles). After 300 idle cycles, the bench reads every register, writes and reads ``MOD0``, and
+``pclk`` cycles). After 300 idle cycles, the bench reads every register up to ``ERROR_CMD`` (0x014), writes and reads ``MOD0``, and
 runs a fill of P0, one forward stage with write-backs returned 6 cycles after each read, and a drain of
 P0, about 2,500 ``clk`` cycles in all.
 
diff -ruN a/tb/pmem_tb.sv b/tb/pmem_tb.sv
--- a/tb/pmem_tb.sv
+++ b/tb/pmem_tb.sv
@@ -9,6 +9,7 @@
   import pmem_tb_pkg::*;
 
   // Run options
+  string test_names = "workload";
   string test_name = "workload";
   int seed = 1;
   int bf_latency = 6;
@@ -158,6 +159,7 @@
   int current [2];
   coeff_t modulus [2];
   bit [3:0] error_expect = '0;
+  logic [31:0] error_cmd_expect = '0;
 
   // Command port
   typedef struct packed {
@@ -402,8 +404,12 @@
       start_fill(command, poly);
     else if (op == OP_DRAIN)
       start_drain(command, poly);
-    else
+    else begin
+      // ERROR_CMD keeps the first bad command after bad_command was clear
+      if (!error_expect[ERR_BAD_COMMAND])
+        error_cmd_expect = command.word[31:0];
       error_expect[ERR_BAD_COMMAND] = 1'b1;
+    end
   endfunction
 
   // Core reset: the design forgets every transfer, the butterfly model keeps running
@@ -429,6 +435,7 @@
       modulus[poly] = 0;
     end
     error_expect = '0;
+    error_cmd_expect = '0;
   endfunction
 
   // Read port and butterfly model
@@ -1031,6 +1038,10 @@
     apb_expect(REG_ERROR, {28'd0, error_expect}, {"ERROR after ", when});
   endtask
 
+  task automatic check_error_cmd(input string when);
+    apb_expect(REG_ERROR_CMD, error_cmd_expect, {"ERROR_CMD after ", when});
+  endtask
+
   task automatic check_layout(input string when);
     apb_expect(REG_LAYOUT, {30'd0, current[1][0], current[0][0]}, {"LAYOUT after ", when});
   endtask
@@ -1150,84 +1161,115 @@
   `include "pmem_tb_tests.svh"
 
   // Each test runs in a process of its own, which keeps the generated functions small
-  bit test_started = 1'b0;
+  event test_go;
   bit test_finished = 1'b0;
 
-  initial begin
-    wait (test_started);
-    if (test_name == "workload") begin
-      test_workload();
-      test_finished = 1'b1;
+  initial
+    forever begin
+      @(test_go);
+      if (test_name == "workload") begin
+        test_workload();
+        test_finished = 1'b1;
+      end
     end
-  end
 
-  initial begin
-    wait (test_started);
-    if (test_name == "automorphism") begin
-      test_automorphism();
-      test_finished = 1'b1;
+  initial
+    forever begin
+      @(test_go);
+      if (test_name == "automorphism") begin
+        test_automorphism();
+        test_finished = 1'b1;
+      end
     end
-  end
 
-  initial begin
-    wait (test_started);
-    if (test_name == "latency") begin
-      test_latency();
-      test_finished = 1'b1;
+  initial
+    forever begin
+      @(test_go);
+      if (test_name == "latency") begin
+        test_latency();
+        test_finished = 1'b1;
+      end
     end
-  end
 
-  initial begin
-    wait (test_started);
-    if (test_name == "errors") begin
-      test_errors();
-      test_finished = 1'b1;
+  initial
+    forever begin
+      @(test_go);
+      if (test_name == "errors") begin
+        test_errors();
+        test_finished = 1'b1;
+      end
     end
-  end
 
-  initial begin
-    wait (test_started);
-    if (test_name == "backpressure") begin
-      test_backpressure();
-      test_finished = 1'b1;
+  initial
+    forever begin
+      @(test_go);
+      if (test_name == "backpressure") begin
+        test_backpressure();
+        test_finished = 1'b1;
+      end
     end
-  end
 
-  initial begin
-    wait (test_started);
-    if (test_name == "ordering") begin
-      test_ordering();
-      test_finished = 1'b1;
+  initial
+    forever begin
+      @(test_go);
+      if (test_name == "ordering") begin
+        test_ordering();
+        test_finished = 1'b1;
+      end
     end
-  end
 
-  initial begin
-    wait (test_started);
-    if (test_name == "resets") begin
-      test_resets();
-      test_finished = 1'b1;
+  initial
+    forever begin
+      @(test_go);
+      if (test_name == "resets") begin
+        test_resets();
+        test_finished = 1'b1;
+      end
     end
-  end
 
-  initial begin
-    wait (test_started);
-    if (test_name == "reset_ntt") begin
-      test_reset_ntt();
-      test_finished = 1'b1;
+  initial
+    forever begin
+      @(test_go);
+      if (test_name == "reset_ntt") begin
+        test_reset_ntt();
+        test_finished = 1'b1;
+      end
     end
-  end
 
-  initial begin
-    wait (test_started);
-    if (test_name == "reset_sweep") begin
-      test_reset_sweep();
-      test_finished = 1'b1;
+  initial
+    forever begin
+      @(test_go);
+      if (test_name == "reset_sweep") begin
+        test_reset_sweep();
+        test_finished = 1'b1;
+      end
+    end
+
+  initial
+    forever begin
+      @(test_go);
+      if (test_name == "error_cmd") begin
+        test_error_cmd();
+        test_finished = 1'b1;
+      end
     end
-  end
+
+  // +test= names one test, or several separated by commas, which then run in turn
+  string test_queue [$];
+
+  function automatic void split_test_names();
+    int start;
+    start = 0;
+    for (int i = 0; i <= test_names.len(); i++)
+      if (i == test_names.len() || test_names[i] == ",") begin
+        test_queue.push_back(test_names.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
 
   // Run selection
   initial begin
-    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("test=%s", test_names));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("bf_latency=%d", bf_latency));
     void'($value$plusargs("pair_depth=%d", pair_depth));
@@ -1243,25 +1285,30 @@
       end
     for (int ring = 0; ring < RING; ring++)
       probe_active[ring] = 1'b0;
-    note($sformatf("test %s, seed %0d, butterfly latency %0d", test_name, seed, bf_latency));
+    note($sformatf("test %s, seed %0d, butterfly latency %0d", test_names, seed, bf_latency));
 
     start_run();
-    if (!(test_name inside {"workload", "automorphism", "latency", "errors", "backpressure", "ordering", "resets",
-                            "reset_ntt", "reset_sweep"}))
-      fail($sformatf("no test named %s", test_name));
-    else begin
-      test_started = 1'b1;
-      wait (test_finished);
-    end
+    split_test_names();
+    foreach (test_queue[i])
+      if (!(test_queue[i] inside {"workload", "automorphism", "latency", "errors", "backpressure", "ordering", "resets",
+                                  "reset_ntt", "reset_sweep", "error_cmd"}))
+        fail($sformatf("no test named %s", test_queue[i]));
+    if (errors == 0)
+      foreach (test_queue[i]) begin
+        test_name = test_queue[i];
+        test_finished = 1'b0;
+        -> test_go;
+        wait (test_finished);
+      end
 
     clock_cycles(20);
     if (writeback_queue.size() != 0 || stray_count != 0)
       fail("butterfly model still holds write-backs at the end");
     if (errors == 0) begin
-      $display("cycle %0d: test %s done", cycle, test_name);
+      $display("cycle %0d: test %s done", cycle, test_names);
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
+      $display("BENCH FAIL %0d errors in test %s", errors, test_names);
     end
     $finish;
   end
diff -ruN a/tb/pmem_tb_pkg.svh b/tb/pmem_tb_pkg.svh
--- a/tb/pmem_tb_pkg.svh
+++ b/tb/pmem_tb_pkg.svh
@@ -27,6 +27,7 @@
   localparam logic [11:0] REG_LAYOUT = 12'h008;
   localparam logic [11:0] REG_STATUS = 12'h00C;
   localparam logic [11:0] REG_ERROR = 12'h010;
+  localparam logic [11:0] REG_ERROR_CMD = 12'h014;
 
   // ERROR and STATUS bits
   localparam int ERR_BAD_COMMAND = 0;
diff -ruN a/tb/pmem_tb_tests.svh b/tb/pmem_tb_tests.svh
--- a/tb/pmem_tb_tests.svh
+++ b/tb/pmem_tb_tests.svh
@@ -517,6 +517,7 @@
                        accepted_at[tag] - presented_at[tag]));
       clock_cycles(20);
       check_error($sformatf("bad command %016h", word));
+      apb_expect(REG_ERROR_CMD, word[31:0], $sformatf("ERROR_CMD after bad command %016h", word));
       clear_error(4'b0001);
       check_error("clearing bad_command");
       check_layout($sformatf("bad command %016h", word));
@@ -691,13 +692,13 @@
     apb_write(REG_MOD0, 32'h0);
     apb_expect(REG_MOD0, 32'h0, "MOD0 zero");
     program_moduli();
-    for (int address = 12'h014; address < 12'h040; address += 4) begin
+    for (int address = 12'h018; address < 12'h040; address += 4) begin
       apb_read(address[11:0], rdata, 1'b1);
     end
     apb_read(12'h100, rdata, 1'b1);
     apb_read(12'h800, rdata, 1'b1);
     apb_read(12'hFFC, rdata, 1'b1);
-    apb_write(12'h014, 32'hFFFF_FFFF, 1'b1);
+    apb_write(12'h018, 32'hFFFF_FFFF, 1'b1);
     apb_write(12'h400, 32'hFFFF_FFFF, 1'b1);
     apb_write(12'hFF0, 32'hFFFF_FFFF, 1'b1);
 
@@ -706,15 +707,15 @@
     void'(send(command_word(4'd11, 0)));
     wait_quiet();
     error_expect[ERR_BAD_COMMAND] = 1'b1;
-    for (int offset = 1; offset < 20; offset++)
+    for (int offset = 1; offset < 24; offset++)
       if (offset % 4 != 0) begin
         apb_read(offset[11:0], rdata, 1'b1);
         apb_write(offset[11:0], 32'hFFFF_FFFF, 1'b1);
       end
     for (int address_bit = 2; address_bit < 12; address_bit++)
-      for (int offset = 0; offset <= 16; offset += 4) begin
+      for (int offset = 0; offset <= 20; offset += 4) begin
         address = offset[11:0] | 12'(1 << address_bit);
-        if (address <= 12'h010)
+        if (address <= 12'h014)
           continue;
         apb_read(address, rdata, 1'b1);
         apb_write(address, 32'hFFFF_FFFF, 1'b1);
@@ -790,6 +791,220 @@
     check_error("a stage after the extra write-backs");
   endtask
 
+  // A bad command of kind 0 to 15 (opcode 0, opcodes 6 to 15, stages 0 and 13 of both NTT opcodes, even g),
+  // with every other bit random
+  function automatic logic [63:0] bad_command_word(input int kind);
+    logic [63:0] word;
+    word = {random32(), random32()};
+    case (kind)
+      0: word[3:0] = 4'd0;
+      11: begin
+        word[3:0] = OP_FORWARD;
+        word[11:8] = 4'd0;
+      end
+      12: begin
+        word[3:0] = OP_INVERSE;
+        word[11:8] = 4'd13;
+      end
+      13: begin
+        word[3:0] = OP_FORWARD;
+        word[11:8] = 4'd13;
+      end
+      14: begin
+        word[3:0] = OP_INVERSE;
+        word[11:8] = 4'd0;
+      end
+      15: begin
+        word[3:0] = OP_AUTO;
+        word[16] = 1'b0;
+      end
+      default: word[3:0] = 4'(kind + 5);
+    endcase
+    return word;
+  endfunction
+
+  // A good command with random bits wherever the opcode allows them
+  function automatic logic [63:0] good_command_word(input logic [3:0] op, input int poly);
+    logic [63:0] word;
+    word = {random32(), random32()};
+    word[3:0] = op;
+    word[4] = poly[0];
+    if (op == OP_FORWARD || op == OP_INVERSE)
+      word[11:8] = 4'(1 + random_below(12));
+    if (op == OP_AUTO)
+      word[16] = 1'b1;
+    return word;
+  endfunction
+
+  // A bad command sent offset cycles after the pclk edge from which ERROR.bad_command is cleared, with the
+  // bit set before. The new command must be in ERROR_CMD exactly when the bit is still set afterwards.
+  task automatic clear_race(input int offset, output bit kept);
+    logic [63:0] word;
+    logic [31:0] old;
+    logic [31:0] data;
+    logic [31:0] value;
+    int tag;
+    if (!error_expect[ERR_BAD_COMMAND]) begin
+      tag = send(bad_command_word(random_below(16)));
+      wait_accepted(tag, 100);
+      clock_cycles(4);
+    end
+    old = error_cmd_expect;
+    word = bad_command_word(random_below(16));
+    @(negedge pclk);
+    fork
+      apb_write(REG_ERROR, 32'h1);
+      begin
+        clock_cycles(offset);
+        tag = send(word);
+      end
+    join
+    wait_accepted(tag, 100);
+    clock_cycles(4);
+    apb_read(REG_ERROR, data);
+    apb_read(REG_ERROR_CMD, value);
+    kept = data[ERR_BAD_COMMAND];
+    if (data[31:1] !== '0 || kept && value !== word[31:0] || !kept && value !== old)
+      fail($sformatf("a bad command %0d cycles into a clear: ERROR %08h, ERROR_CMD %08h, old %08h, new %08h",
+                     offset, data, value, old, word[31:0]));
+    error_expect[ERR_BAD_COMMAND] = kept;
+    error_cmd_expect = kept ? word[31:0] : old;
+  endtask
+
+  // ERROR_CMD: the first bad command after a clear, in every kind, against clears, good commands, both
+  // resets and its neighbours in the register map
+  task automatic test_error_cmd();
+    logic [63:0] word;
+    logic [31:0] rdata;
+    logic [11:0] beyond [$];
+    int tag;
+    int low;
+    int high;
+    bit kept;
+
+    program_moduli();
+    void'(fill_random(0));
+    void'(fill_random(1));
+    wait_quiet();
+    clear_error(4'b1111);
+    check_error("setup");
+    check_error_cmd("setup");
+
+    // Every kind of bad command is captured whole, a second one leaves it, a clear keeps it, and the next
+    // kind is captured after the clear
+    for (int kind = 0; kind < 16; kind++) begin
+      word = bad_command_word(kind);
+      tag = send(word);
+      wait_accepted(tag, 100);
+      tag = send(bad_command_word(random_below(16)));
+      wait_accepted(tag, 100);
+      clock_cycles(4);
+      check_error($sformatf("two bad commands, the first %016h", word));
+      apb_expect(REG_ERROR_CMD, word[31:0], $sformatf("ERROR_CMD after bad commands %016h and one more", word));
+      clear_error(4'b0001);
+      if (kind == 0) begin
+        check_error("a clear of bad_command");
+        apb_expect(REG_ERROR_CMD, word[31:0], "ERROR_CMD after a clear of bad_command");
+      end
+    end
+
+    // Good commands of every opcode, with random unused bits, leave it while bad_command is clear
+    void'(send(good_command_word(OP_FORWARD, 0)));
+    void'(send(good_command_word(OP_INVERSE, 0)));
+    void'(send(good_command_word(OP_AUTO, 0)));
+    void'(fill_random(1));
+    command_queue[$].word = good_command_word(OP_FILL, 1);
+    void'(send(good_command_word(OP_DRAIN, 0)));
+    void'(send(good_command_word(OP_DRAIN, 1)));
+    wait_quiet();
+    check_error("good commands");
+    apb_expect(REG_ERROR_CMD, word[31:0], "ERROR_CMD after good commands");
+
+    // An APB reset alone leaves it, and writes to it do nothing and complete without error
+    word = bad_command_word(random_below(16));
+    tag = send(word);
+    wait_accepted(tag, 100);
+    clock_cycles(4);
+    apb_reset_assert();
+    apb_reset_release_after(4);
+    apb_expect(REG_ERROR_CMD, word[31:0], "ERROR_CMD after an APB reset alone");
+    check_error("an APB reset alone");
+    apb_write(REG_ERROR_CMD, ~word[31:0]);
+    apb_write(REG_ERROR_CMD, 32'h0);
+    apb_expect(REG_ERROR_CMD, word[31:0], "ERROR_CMD after writes to it");
+    check_error("writes to ERROR_CMD");
+
+    // The addresses above it, its unaligned offsets and its aliases with one more address bit set fail
+    beyond = '{12'h018, 12'h01C, 12'h020, 12'h015, 12'h016, 12'h017};
+    for (int address_bit = 5; address_bit < 12; address_bit++)
+      beyond.push_back(REG_ERROR_CMD | 12'(1 << address_bit));
+    foreach (beyond[i]) begin
+      apb_read(beyond[i], rdata, 1'b1);
+      apb_write(beyond[i], 32'hFFFF_FFFF, 1'b1);
+    end
+    apb_expect(REG_ERROR_CMD, word[31:0], "ERROR_CMD after unmapped accesses");
+    check_error("unmapped accesses");
+
+    // A bad command moved cycle by cycle across a clear. A binary search finds the first offset at which the
+    // command is kept, which is the one whose bit is set in the cycle of the clear, and the offsets around it
+    // follow.
+    low = 0;
+    high = 96;
+    clear_race(low, kept);
+    if (kept)
+      fail("a bad command whose bit was set before the clear was kept");
+    clear_race(high, kept);
+    if (!kept)
+      fail("a bad command long after the clear was not kept");
+    while (high - low > 1) begin
+      clear_race((low + high) / 2, kept);
+      if (kept)
+        high = (low + high) / 2;
+      else
+        low = (low + high) / 2;
+    end
+    note($sformatf("a bad command sent %0d cycles after a clear starts sets bad_command in the cycle of the clear",
+                   high));
+    for (int offset = high - 2; offset <= high + 2; offset++) begin
+      clear_race(offset, kept);
+      if (kept != (offset >= high))
+        fail($sformatf("a bad command %0d cycles into a clear was %s", offset, kept ? "kept" : "not kept"));
+    end
+
+    // A core reset in mid-traffic, with a read of ERROR_CMD inside it, clears it
+    clear_error(4'b0001);
+    tag = forward(0, 1 + random_below(12));
+    void'(drain(1));
+    word = bad_command_word(random_below(16));
+    tag = send(word);
+    wait_accepted(tag, 300);
+    check_error_cmd("a bad command beside a stage and a drain");
+    if (!(pass_head != pass_tail && drain_head != drain_tail))
+      fail("the stage and the drain ended before the core reset");
+    fork
+      core_reset(80);
+      begin
+        clock_cycles(30);
+        apb_read(REG_ERROR_CMD, rdata, 1'b1);
+      end
+    join
+    wait_quiet();
+    check_error("a core reset in mid-traffic");
+    apb_expect(REG_ERROR_CMD, 32'h0, "ERROR_CMD after a core reset in mid-traffic");
+
+    // A bad command held at the port through a core reset is taken once after it
+    program_moduli();
+    word = bad_command_word(random_below(16));
+    tag = send(word);
+    core_reset();
+    wait_accepted(tag, 100);
+    clock_cycles(4);
+    check_error("a bad command held through a core reset");
+    apb_expect(REG_ERROR_CMD, word[31:0], "ERROR_CMD after a bad command held through a core reset");
+    clear_error(4'b0001);
+    check_error("the last clear");
+  endtask
+
   // Drain held off for 2,000 cycles with a stage of the same polynomial behind it
   task automatic test_backpressure();
     int held;
diff -ruN a/tb/xstate/xstate_tb.sv b/tb/xstate/xstate_tb.sv
--- a/tb/xstate/xstate_tb.sv
+++ b/tb/xstate/xstate_tb.sv
@@ -247,7 +247,7 @@
     repeat (IDLE_CYCLES) @(negedge clk);
 
     // Registers, a fill, one forward stage and a drain
-    for (int offset = 0; offset <= 'h10; offset += 4) begin
+    for (int offset = 0; offset <= 'h14; offset += 4) begin
       apb_access(1'b0, 12'(offset), '0);
     end
     apb_access(1'b1, 12'h000, MODULUS);
