--- a/rtl/axi_regfile.sv
+++ b/rtl/axi_regfile.sv
@@ -71,7 +71,7 @@
     input  logic [31:0]        cw_rdata
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h534D_0200;
+    localparam logic [31:0] ID_VALUE = 32'h534D_0201;
 
     localparam logic [1:0] AXI_IDLE = 2'd0;
     localparam logic [1:0] AXI_WAIT = 2'd1;
@@ -123,6 +123,7 @@
     logic        errors_write;
     logic        errors_clk;
     logic [15:0] errors;
+    logic        errors_lost;
     logic        frames_clk;
     logic [31:0] frames;
 
@@ -230,7 +231,7 @@
     assign context_hit = access_word[13:12] == 2'b01 && access_word[2:1] != 2'b11;
     assign register_access = pending && !table_hit && !context_hit;
 
-    assign status = {15'd0, queue_not_empty, 7'd0, back_end_busy, 8'(engine_busy)};
+    assign status = {7'd0, errors_lost, 7'd0, queue_not_empty, 7'd0, back_end_busy, 8'(engine_busy)};
 
     always_comb begin
         read_value = 32'd0;
@@ -439,6 +440,19 @@
         end
     end
 
+    // lost error count
+    // It runs on the free clock, so that it can take a spare flop of the
+    // layout, and a clearing write wins over an error frame as for ERRORS.
+    always_ff @(posedge core_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            errors_lost <= 1'b0;
+        end else if (errors_write) begin
+            errors_lost <= 1'b0;
+        end else if (error_pulse && errors == 16'hFFFF) begin
+            errors_lost <= 1'b1;
+        end
+    end
+
     // frame counter
     clock_gate u_frames_gate (
         .clk(core_clk),
diff --git a/model/smp_model.py b/model/smp_model.py
index 7cab65f..0277841 100644
--- a/model/smp_model.py
+++ b/model/smp_model.py
@@ -5,7 +5,7 @@ POINT_BASE = 1536
 CALLS = 512
 CONTEXT_WORDS = 6
 PROFILES = 6
-ID_VALUE = 0x534D0200
+ID_VALUE = 0x534D0201
 
 OKAY = 0
 SLVERR = 2
@@ -460,23 +460,41 @@ class Bank:
         self.level_steps = [UNITY_GAIN] * LEVEL_STEPS
         self.enable = 0
         self.errors = 0
+        self.errors_lost = 0
         self.frames = 0
 
+    def reset_axi(self):
+        """AXI-domain reset alone: nothing that the model holds changes."""
+
+    def count_edge(self, error, clear):
+        """ERRORS and errors_lost at one core edge.
+
+        An ERRORS write that lands at the write edge of an error frame wins,
+        and that frame is not counted.
+        """
+        if clear:
+            self.errors = 0
+            self.errors_lost = 0
+        elif error and self.errors == MASK16:
+            self.errors_lost = 1
+        elif error:
+            self.errors += 1
+
     def gain(self, call):
         return self.level_steps[self.span_levels[span_of(call)]]
 
-    def frame(self, call, bits):
+    def frame(self, call, bits, errors_write=False):
         """An accepted frame of `call`; returns its eight (call, i, q) symbols.
 
         The gain is the one in force when the frame is taken here, which
-        stands for the moment its first symbol enters the level stage.
+        stands for the moment its first symbol enters the level stage. With
+        errors_write set, an ERRORS write lands at the frame's write edge.
         """
         symbols, words, error = process_frame(
             self.contexts[call], bits, self.descriptors, self.table)
         self.contexts[call] = words
         self.frames = (self.frames + 1) & MASK32
-        if error:
-            self.errors = min(self.errors + 1, MASK16)
+        self.count_edge(error, errors_write)
         gain = self.gain(call)
         return [(call, *level_symbol(symbol, gain)) for symbol in symbols]
 
@@ -528,7 +546,7 @@ class Bank:
         elif kind == "ctrl":
             self.enable = data & 1
         elif kind == "errors":
-            self.errors = 0
+            self.count_edge(False, True)
         return OKAY
 
     def axi_read(self, addr):
@@ -538,7 +556,7 @@ class Bank:
         values = {
             "id": ID_VALUE,
             "ctrl": self.enable,
-            "status": 0,
+            "status": self.errors_lost << 24,
             "errors": self.errors,
             "frames": self.frames,
             "config": self.engines & 0x3,
diff --git a/model/test_model.py b/model/test_model.py
index 13da4ff..28d952f 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -286,7 +286,7 @@ class Pipeline(unittest.TestCase):
 class Registers(unittest.TestCase):
     def test_map(self):
         bank = m.Bank(engines=3)
-        self.assertEqual(bank.axi_read(0x0000), (0x534D0200, m.OKAY))
+        self.assertEqual(bank.axi_read(0x0000), (0x534D0201, m.OKAY))
         self.assertEqual(bank.axi_read(0x0014), (3, m.OKAY))
         self.assertEqual(bank.axi_write(0x0004, 0xFFFFFFFF, 0x0), m.OKAY)
         self.assertEqual(bank.axi_read(0x0004), (1, m.OKAY))
@@ -296,7 +296,7 @@ class Registers(unittest.TestCase):
             self.assertEqual(bank.axi_read(addr), (0, m.SLVERR), hex(addr))
             self.assertEqual(bank.axi_write(addr, 1), m.SLVERR, hex(addr))
         self.assertEqual(bank.axi_write(0x0000, 5), m.OKAY)
-        self.assertEqual(bank.axi_read(0x0000), (0x534D0200, m.OKAY))
+        self.assertEqual(bank.axi_read(0x0000), (0x534D0201, m.OKAY))
 
     def test_windows(self):
         bank = m.Bank()
@@ -333,6 +333,71 @@ class Registers(unittest.TestCase):
         self.assertEqual(bank.frames, 0)
 
 
+class ErrorsLost(unittest.TestCase):
+    def setUp(self):
+        self.bank = m.Bank()
+        self.bank.axi_write(0x0004, 1)
+        self.bad = [0] * m.CONTEXT_WORDS
+        self.bank.contexts[4] = list(self.bad)
+
+    def read(self):
+        errors, _ = self.bank.axi_read(0x000C)
+        status, _ = self.bank.axi_read(0x0008)
+        return errors, status >> 24
+
+    def test_saturation(self):
+        for _ in range(0xFFFE):
+            self.bank.frame(4, 0)
+        self.assertEqual(self.read(), (0xFFFE, 0))
+        self.bank.frame(4, 0)
+        self.assertEqual(self.read(), (0xFFFF, 0))
+        self.assertEqual(self.bank.frame(4, 0), [(4, 0, 0)] * 8)
+        self.assertEqual(self.read(), (0xFFFF, 1))
+        self.assertEqual(self.bank.axi_read(0x0008), (1 << 24, m.OKAY))
+        self.bank.frame(4, 0)
+        self.assertEqual(self.read(), (0xFFFF, 1))
+        self.assertEqual(self.bank.contexts[4], self.bad)
+
+    def test_clears(self):
+        self.bank.errors = 0xFFFF
+        self.bank.frame(4, 0)
+        self.bank.reset_axi()
+        self.assertEqual(self.read(), (0xFFFF, 1))
+        self.assertEqual(self.bank.axi_write(0x0008, 0), m.OKAY)
+        self.assertEqual(self.read(), (0xFFFF, 1))
+        self.assertEqual(self.bank.axi_write(0x000C, 0xFFFFFFFF, 0x0), m.OKAY)
+        self.assertEqual(self.read(), (0, 0))
+        self.bank.frame(4, 0)
+        self.assertEqual(self.read(), (1, 0))
+        self.bank.errors = 0xFFFF
+        self.bank.frame(4, 0)
+        self.bank.reset_core()
+        self.assertEqual(self.read(), (0, 0))
+
+    def test_write_at_write_edge(self):
+        # saturated with and without the lost bit, and below saturation
+        for errors, lost in ((0xFFFF, 1), (0xFFFF, 0), (5, 0)):
+            self.bank.errors = errors
+            self.bank.errors_lost = lost
+            self.bank.frame(4, 0, errors_write=True)
+            self.assertEqual(self.read(), (0, 0), (errors, lost))
+            self.bank.frame(4, 0)
+            self.assertEqual(self.read(), (1, 0))
+
+    def test_good_frames_do_not_count(self):
+        self.bank.errors = 0xFFFF
+        self.bank.table = m.build_table_space(PROFILE_RINGS)
+        for address, value in enumerate([m.descriptor(M, 1, 0, 8, 64)
+                                         for M in PROFILE_RINGS.values()]):
+            self.bank.axi_write(0x0020 + 4 * address, value)
+        self.bank.contexts[3] = m.pack_context(1, 0, (100, 0), (0, 0), (0, 0),
+                                               0, 0, (0, 0), (0, 0), (0, 0))
+        self.bank.frame(3, frame_bits(17))
+        self.assertEqual(self.read(), (0xFFFF, 0))
+        self.bank.frame(3, frame_bits(17), errors_write=True)
+        self.assertEqual(self.read(), (0, 0))
+
+
 class Level(unittest.TestCase):
     def test_hand_values(self):
         cases = [(1000, 2900, 708), (3, 2048, 2), (-3, 2048, -1), (-32768, 4096, -32768),
diff --git a/tb/smp_bank_tb.sv b/tb/smp_bank_tb.sv
index 4188f82..ccf0551 100644
--- a/tb/smp_bank_tb.sv
+++ b/tb/smp_bank_tb.sv
@@ -29,7 +29,7 @@ module smp_bank_tb;
   localparam logic [15:0] ADDR_CONTEXT = 16'h4000;
   localparam logic [15:0] ADDR_SPAN_LEVEL = 16'h0040;
   localparam logic [15:0] ADDR_LEVEL_STEP = 16'h0080;
-  localparam logic [31:0] ID_VALUE = 32'h534D_0200;
+  localparam logic [31:0] ID_VALUE = 32'h534D_0201;
 
   localparam int ENGINES = 3;
   localparam int CORE_RESET_MIN = 8;
@@ -409,6 +409,7 @@ module smp_bank_tb;
   int race_seen [3] = '{0, 0, 0};
   int frames_open = 0;
   bit check_error_latency = 0;
+  longint frame_waits = 0;
   bit debug = 0;
   int worst_error_latency = 0;
 
@@ -569,6 +570,7 @@ module smp_bank_tb;
         else if ({sym_call, sym_i, sym_q} !== held_symbol) fail("symbol changed while sym_valid waited for sym_ready");
       end
       if (frame_valid && frame_ready === 1'b1) accept_frame();
+      else if (frame_valid) frame_waits++;
       if (sym_valid === 1'b1 && sym_ready) take_symbol();
     end
     held_sym_valid = sym_valid === 1'b1 && !sym_ready && core_rst_n;
@@ -891,6 +893,8 @@ module smp_bank_tb;
   endfunction
 
   longint take_edge = 0;
+  longint answer_edge = 0;
+  bit answer_due = 0;
   string write_text = "write to";
   string read_text = "read from";
   string high_text = "high";
@@ -932,9 +936,14 @@ module smp_bank_tb;
       if (s_axi_rvalid === 1'b1 && s_axi_rready && reads_open > 0) reads_open--;
       if ((aw || ar) && writes_open + reads_open > 0) fail("AXI access taken before the previous one was answered");
       if (ar && s_axi_awvalid && s_axi_wvalid && !aw) fail("read taken ahead of a write offered with it");
+      if (s_axi_bvalid === 1'b1 && answer_due) begin
+        answer_edge = core_edges;
+        answer_due = 0;
+      end
       if (aw || ar) begin
         accesses_taken++;
         take_edge = core_edges;
+        answer_due = aw;
       end
       if (aw) begin
         writes_open++;
@@ -2662,6 +2671,250 @@ module smp_bank_tb;
     final_checks(0, entries - 1);
   endtask
 
+  // ERRORS saturation and errors_lost
+  // An error frame is counted at its write edge, which the ports show only
+  // through its eighth symbol, and an ERRORS write lands at an edge that the
+  // ports do not show at all. A write is therefore swept across single error
+  // frames while the count is small, and the offset at which the write wins
+  // is then used once on a saturated count.
+  // A round is 65,536 error frames or more, so the rounds take most of the
+  // run. The first checks the count at saturation, the lost bit, an AXI reset
+  // and the write at the write edge, which also clears a set bit. The second
+  // ends in a core reset and the third in a plain write. The level stage
+  // holds each symbol four cycles, so an error frame takes 34 cycles here
+  // against 13 in the base revision, so the sign-off runs stop after two
+  // rounds to stay within their time. +lost_rounds=3 runs all three.
+  int lost_rounds = 2;
+  localparam int SATURATED = 16'hFFFF;
+  localparam int LOST_BIT = 24;
+  localparam int ERROR_FRAME_CYCLES = 40;
+  localparam longint ROUND_CYCLES = 65540 * ERROR_FRAME_CYCLES;
+
+  int lost_rotation = 1;
+  int same_edge = 0;
+  int aim_frame_delay = 0;
+  int aim_write_delay = 0;
+
+  // ERRORS and errors_lost against the error frames since the last clear
+  task automatic check_count(input string where);
+    int errors = errors_since_reset < SATURATED ? int'(errors_since_reset) : SATURATED;
+    bit lost = errors_since_reset > SATURATED;
+    logic [31:0] data;
+    int response;
+    axi_read(ADDR_ERRORS, data, response);
+    if (response != OKAY || data !== 32'(errors))
+      fail($sformatf("%s: ERRORS reads 0x%08h (response %0d), expected 0x%08h", where, data, response, errors));
+    axi_read(ADDR_STATUS, data, response);
+    if (response != OKAY || data !== 32'(lost) << LOST_BIT)
+      fail($sformatf("%s: STATUS reads 0x%08h (response %0d), expected errors_lost %0d and the bank idle",
+                     where, data, response, lost));
+  endtask
+
+  task automatic clear_errors();
+    write_expect(ADDR_ERRORS, $urandom);
+    errors_since_reset = 0;
+  endtask
+
+  // Error frames on the image's calls in turn, from entry 1 on, as fast as
+  // the port takes them. Entry 0 is kept for the write sweep.
+  task automatic send_error_frames(input int count, input bit report = 0);
+    longint start = cycle;
+    longint accepted = frames_accepted;
+    longint waits = frame_waits;
+    longint first = -1;
+    int sent = 0;
+    int busy = 0;
+    while (sent < count && cycle - start < longint'(count) * ERROR_FRAME_CYCLES + 2000) begin
+      while (directed.size() < 2 && sent < count) begin
+        if (expect_steps[entry_call(lost_rotation)].size() > 0) busy++;
+        directed.push_back(entry_first(lost_rotation));
+        lost_rotation = lost_rotation % (entries - 1) + 1;
+        sent++;
+      end
+      core_step();
+      if (first < 0 && frames_accepted > accepted) first = cycle;
+    end
+    if (sent < count) fail($sformatf("only %0d of %0d error frames offered", sent, count));
+    drain();
+    if (report && first >= 0) begin
+      longint span = last_symbol_cycle - first + 1;
+      $display("errors_lost: %0d error frames in %0d cycles from the first acceptance to the last symbol (%0.2f each)",
+               count, span, real'(span) / real'(count));
+      $display("errors_lost: frame_valid waited for frame_ready in %0d of those cycles, %0d frames offered while their call was busy",
+               frame_waits - waits, busy);
+    end
+  endtask
+
+  // One error frame of entry 0 offered frame_delay core cycles into the
+  // attempt and one ERRORS write offered after write_delay AXI cycles. The
+  // offset is the edge of the frame's eighth symbol less the edge that took
+  // the write, and the answer the edge that saw its response less that edge.
+  // A frame of another call goes first, so the port always holds entry 0's
+  // frame for the one cycle that a change of call costs.
+  task automatic write_at_frame(input int frame_delay, input int write_delay, output int offset, output int answer);
+    int response;
+    longint written;
+    longint done = last_done_cycle[0];
+    send_error_frames(1);
+    check_count("error frame ahead of the write");
+    axi_step();
+    fork
+      begin
+        core_step(frame_delay);
+        directed.push_back(entry_first(0));
+      end
+      begin
+        repeat (write_delay) axi_step();
+        axi_write(ADDR_ERRORS, $urandom, 4'hF, response);
+        written = take_edge;
+        answer = int'(answer_edge - written);
+        if (response != OKAY) fail($sformatf("ERRORS write answered %0d", response));
+      end
+    join
+    while (last_done_cycle[0] == done && cycle < written + ERROR_FRAME_LIMIT + 100) core_step();
+    if (last_done_cycle[0] == done) fail("the error frame of the write sweep did not finish");
+    offset = int'(last_done_cycle[0] - written);
+  endtask
+
+  // One try of the write sweep. A write landing before the frame's write
+  // edge leaves 1, one landing at that edge or after it leaves 0. The count
+  // is at least 1 before the write, so a write that lost to the frame reads
+  // as neither.
+  task automatic sweep_try(input int frame_delay, input int write_delay, output int offset, output int answer,
+                           output int result);
+    logic [31:0] data;
+    int response;
+    write_at_frame(frame_delay, write_delay, offset, answer);
+    axi_read(ADDR_ERRORS, data, response);
+    result = -1;
+    if (response != OKAY || (data !== 0 && data !== 1)) begin
+      fail($sformatf("ERRORS reads 0x%08h after a write with an error frame's eighth symbol %0d edges later",
+                     data, offset));
+      return;
+    end
+    result = int'(data);
+    errors_since_reset = result;
+    check_count("write sweep");
+  endtask
+
+  task automatic find_same_edge();
+    int probe;
+    int answer;
+    int result;
+    int outcome [int];
+    int frame_delays [int];
+    int write_delays [int];
+    int last_zero = -1000;
+    int first_one = 1000;
+    string line = "";
+
+    // a write offered with the frame sets the scale, then one try per edge
+    // from before the write is taken to after its response
+    sweep_try(0, 0, probe, answer, result);
+    for (int target = -WRITE_LAG - 1; target <= answer - WRITE_LAG; target++) begin
+      int shift = target - probe;
+      int write_delay = shift < 0 ? (1 - shift) / 2 : 0;
+      int frame_delay = shift + 2 * write_delay;
+      int offset;
+      int lag;
+      sweep_try(frame_delay, write_delay, offset, lag, result);
+      if (debug) $display("%0d: write sweep: frame after %0d core cycles, write after %0d AXI cycles: offset %0d, ERRORS %0d",
+                          cycle, frame_delay, write_delay, offset, result);
+      if (result < 0) continue;
+      if (outcome.exists(offset) && outcome[offset] != result)
+        fail($sformatf("write sweep: two outcomes with the eighth symbol %0d edges after the write", offset));
+      outcome[offset] = result;
+      frame_delays[offset] = frame_delay;
+      write_delays[offset] = write_delay;
+      line = {line, $sformatf(" %0d:%0d", offset, result)};
+    end
+    $display("errors_lost: write sweep (edges from the write to the eighth symbol:ERRORS)%s", line);
+
+    foreach (outcome[offset]) begin
+      if (outcome[offset] == 0 && offset > last_zero) last_zero = offset;
+      if (outcome[offset] == 1 && offset < first_one) first_one = offset;
+    end
+    if (first_one != last_zero + 1) begin
+      fail("the write sweep did not find the edge at which an ERRORS write wins");
+      return;
+    end
+    same_edge = last_zero;
+    aim_frame_delay = frame_delays[same_edge];
+    aim_write_delay = write_delays[same_edge];
+    $display("errors_lost: an ERRORS write lands %0d core edges after it is taken, and its response is seen %0d edges after",
+             same_edge + WRITE_LAG, answer);
+    if (same_edge + WRITE_LAG < 1 || same_edge + WRITE_LAG >= answer)
+      fail($sformatf("an ERRORS write lands %0d edges after it is taken, not between the take and the response",
+                     same_edge + WRITE_LAG));
+  endtask
+
+  // From a clear to 0xFFFF with errors_lost 0, then to errors_lost 1
+  task automatic saturate(input int round);
+    send_error_frames(SATURATED - int'(errors_since_reset), round == 1);
+    check_count($sformatf("round %0d, 65,535 error frames", round));
+    send_error_frames(1);
+    check_count($sformatf("round %0d, 65,536 error frames", round));
+  endtask
+
+  task automatic test_errors_lost();
+    int offset;
+    int answer;
+    ready_mode = READY_HIGH;
+    frame_mode = FRAMES_DIRECTED;
+    void'($value$plusargs("lost_rounds=%d", lost_rounds));
+    watchdog_limit += longint'(lost_rounds) * ROUND_CYCLES + 100000;
+
+    // revision, and writes to ID and STATUS ignored
+    read_expect(ADDR_ID, ID_VALUE);
+    write_expect(ADDR_ID, ~ID_VALUE);
+    read_expect(ADDR_ID, ID_VALUE);
+    write_expect(ADDR_STATUS, 32'hFFFF_FFFF);
+    check_count("after reset");
+
+    find_same_edge();
+    clear_errors();
+    check_count("ERRORS written");
+
+    // round 1: the lost bit stays set, an AXI reset alone keeps both, and a
+    // write at the write edge of a saturated error frame wins
+    saturate(1);
+    send_error_frames(1);
+    check_count("65,537 error frames");
+    axi_reset_pulse(AXI_RESET_MIN);
+    check_count("AXI reset");
+    read_expect(ADDR_CTRL, 1);
+    write_at_frame(aim_frame_delay, aim_write_delay, offset, answer);
+    $display("errors_lost: ERRORS written at a saturated error frame's write edge, its eighth symbol %0d edges later", offset);
+    if (offset != same_edge)
+      fail($sformatf("the saturated error frame's eighth symbol came %0d edges after the write, %0d aimed at",
+                     offset, same_edge));
+    errors_since_reset = 0;
+    check_count("ERRORS written at the write edge of a saturated error frame");
+    send_error_frames(1);
+    check_count("first error frame after the write at the write edge");
+
+    // round 2: a core reset clears both
+    if (lost_rounds >= 2) begin
+      saturate(2);
+      core_reset_pulse(CORE_RESET_MIN);
+      pause_frames = 0;
+      restore_after_core_reset();
+      send_error_frames(1);
+      check_count("first error frame after a core reset");
+    end
+
+    // round 3: a plain write clears both
+    if (lost_rounds >= 3) begin
+      saturate(3);
+      clear_errors();
+      check_count("ERRORS written while saturated");
+      send_error_frames(1);
+      check_count("first error frame after the write");
+    end
+
+    final_checks(0, entries - 1);
+  endtask
+
   // A second test in the same run starts over on its own image, with both
   // resets and the bench's per-image state cleared.
   task automatic start_again(input string name);
@@ -2935,12 +3187,13 @@ module smp_bank_tb;
   endtask
 
   // watchdog
+  longint watchdog_limit = 600000;
+
   initial begin
-    longint limit = 600000;
     #1;
     forever begin
       @(posedge core_clk);
-      if (cycle > limit) begin
+      if (cycle > watchdog_limit) begin
         fail("watchdog: the run did not finish");
         finish_run();
       end
@@ -2962,6 +3215,7 @@ module smp_bank_tb;
       "handoff_axi": test_handoff(HANDOFF_AXI);
       "handoff_both": test_handoff(HANDOFF_BOTH);
       "level": test_level();
+      "errors_lost": test_errors_lost();
       default: fail({"unknown test ", test_name});
     endcase
   endtask
diff --git a/tests/cases/errors_lost.hex b/tests/cases/errors_lost.hex
new file mode 100644
index 0000000..25d57b7
--- /dev/null
+++ b/tests/cases/errors_lost.hex
@@ -0,0 +1,1687 @@
+// Generated by python3 tests/cases/gen_cases.py from the reference model; do not edit.
+// case image errors_lost: 64 calls, 64 steps
+@0
+534d5442
+00000040
+00000040
+00000001
+00000020
+000000a0
+000001a0
+000003a0
+00000520
+000006a0
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000007
+00000000
+@20
+0000000a
+00010000
+0001001c
+00010001
+00020047
+00010002
+0003004a
+00010003
+00040055
+00010004
+0005005b
+00010005
+0006005f
+00010006
+00070060
+00010007
+00080061
+00010008
+00090068
+00010009
+000a006d
+0001000a
+000b0072
+0001000b
+000c0074
+0001000c
+000d0079
+0001000d
+000e007c
+0001000e
+000f007d
+0001000f
+00100099
+00010010
+001100a4
+00010011
+001200a5
+00010012
+001300a8
+00010013
+001400ac
+00010014
+001500b9
+00010015
+001600c6
+00010016
+001700d1
+00010017
+001800df
+00010018
+001900e4
+00010019
+001a00fc
+0001001a
+001b0104
+0001001b
+001c0105
+0001001c
+001d0106
+0001001d
+001e010a
+0001001e
+001f010d
+0001001f
+00200115
+00010020
+00210118
+00010021
+00220119
+00010022
+0023011d
+00010023
+0024011f
+00010024
+00250120
+00010025
+0026012a
+00010026
+00270136
+00010027
+0028013c
+00010028
+00290143
+00010029
+002a0159
+0001002a
+002b016e
+0001002b
+002c0171
+0001002c
+002d0174
+0001002d
+002e0187
+0001002e
+002f018b
+0001002f
+00300193
+00010030
+00310196
+00010031
+0032019d
+00010032
+003301a5
+00010033
+003401ab
+00010034
+003501b3
+00010035
+003601bf
+00010036
+003701c1
+00010037
+003801cc
+00010038
+003901cf
+00010039
+003a01d2
+0001003a
+003b01d6
+0001003b
+003c01dd
+0001003c
+003d01eb
+0001003d
+003e01f0
+0001003e
+003f01f2
+0001003f
+d34a2c3c
+67db15ca
+0010f1a5
+00000000
+186984a4
+190b6895
+001008e7
+00000000
+0074bfa3
+4012b491
+0010df7b
+00000000
+5dd0f901
+62550ba7
+00103eaf
+00000000
+cea169e6
+21411b96
+0010335d
+00000000
+6b3013b9
+71e237ec
+001038e9
+00000000
+77e850b5
+f58f24e6
+00107848
+00000000
+d43143bb
+ee652582
+00102bbd
+00000000
+4bda02f2
+f8af9766
+0010457d
+00000000
+65d30cd2
+7206aa0f
+00104b1a
+00000000
+e693feb4
+11d4a477
+0010ffc4
+00000000
+3e95a2cf
+d06408ba
+00108509
+00000000
+acd8c70e
+afad4b3d
+00109a92
+00000000
+62732c50
+9a3af75e
+00105d23
+00000000
+e6e5eff8
+d1e1cda7
+00104664
+00000000
+abba6327
+bd40b1fe
+00102ca8
+00000000
+59f6c0e0
+da7ca2fc
+0010dcf9
+00000000
+1d441d8b
+d9758195
+0010bd25
+00000000
+0f2a2124
+8b184ed3
+0010349d
+00000000
+df3bd605
+94f1e1b4
+00103b12
+00000000
+d9166487
+2a4fa4ae
+0010746a
+00000000
+8a48e5b4
+5a7858f6
+001082fd
+00000000
+c3df6d85
+8eebfcaf
+00108aa6
+00000000
+24bb2e3a
+64845e67
+001040c3
+00000000
+f70cf8f3
+3acd6202
+00100d4b
+00000000
+e2aec22f
+7474c556
+001035c1
+00000000
+fce53e58
+51a15099
+00104a73
+00000000
+eff00e8c
+631329e5
+0010c2d8
+00000000
+b6d4b35a
+744eae2c
+00105497
+00000000
+d0be3056
+ed9b760c
+0010d4f9
+00000000
+de4effa7
+2d54b063
+00106288
+00000000
+c1f5a87d
+8fa0af1f
+0010688a
+00000000
+e6d2ef28
+0d6af03c
+0010067e
+00000000
+c514f8fb
+527f73ba
+00102f44
+00000000
+45db273b
+7a4616ac
+00102914
+00000000
+c6b0b020
+57ffb538
+0010000e
+00000000
+9ae12666
+619b676c
+0010bc35
+00000000
+1f8a8737
+e76b0898
+0010b7b1
+00000000
+1c2ed562
+e342a8a0
+00101dd2
+00000000
+7ca41d43
+7513de35
+0010ebe3
+00000000
+16a319c9
+72efd8f0
+001078b5
+00000000
+c0aebce9
+9a52fb33
+0010de0d
+00000000
+3bb8fe66
+fa0a32dc
+00102b98
+00000000
+f59a6035
+774b228e
+0010d3c5
+00000000
+498b55bf
+f82f2e1c
+00101bc3
+00000000
+93391873
+b086aff3
+0010deec
+00000000
+7e8a0c38
+2ac5a44e
+0010bc8a
+00000000
+d84d184a
+c3241f9a
+00103d20
+00000000
+99251c39
+b4155dba
+00108db5
+00000000
+20445b55
+b58206dd
+001066e1
+00000000
+937bd6fc
+457b82f0
+0010774a
+00000000
+9b546865
+daa55243
+0010c6a0
+00000000
+bad11085
+2ae4c5b3
+0010c9fd
+00000000
+9567f7ba
+d448379e
+001093a4
+00000000
+916a0919
+57323e5b
+001048d4
+00000000
+cd7eb0ba
+7cdaaf20
+0010739e
+00000000
+81198052
+c62ee541
+001047e1
+00000000
+a0387a9b
+3b785f19
+0010526c
+00000000
+000439d2
+8e8ae054
+00100217
+00000000
+e44acf98
+3a5909a2
+001040ea
+00000000
+8b43fbba
+0fcb6ba1
+0010929a
+00000000
+df826b1c
+4a249c77
+0010bf0d
+00000000
+80f4ba20
+7e8f6856
+0010d2bd
+00000000
+0d96712d
+626e921d
+0010841e
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+f93c0d66
+11801b88
+ee6025bc
+edd30914
+11ad03f4
+093af5bb
+005fadd6
+01ac3a4c
+fafc211e
+f800fb6a
+f0bb0694
+0cdfe765
+ebbff872
+0fa3a892
+fc342a35
+18260609
+f4c1fb95
+e6e7ebf0
+f5cfec38
+f76fe824
+15a44315
+f74df9e7
+156512d3
+e6acfc41
+0d8c3446
+095bf8fb
+ec244552
+0dd1f47b
+02aa0023
+fa611629
+f7abcc80
+094beabf
+f2281b0b
+fd020784
+16e6e7e8
+f517eb76
+f523ce00
+eb3bce05
+f8545383
+0eac0e0f
+fb471922
+0eb00ac3
+0187bc24
+15a7b85e
+13944cc0
+1956075f
+e90bead9
+1a64fff1
+156fa880
+ecfff6af
+0263cb1c
+ee3f0a58
+016fe4f7
+16d902a7
+15b7f0a2
+1374406e
+ea282a90
+17a007c0
+130cf3b9
+fb96e526
+ebfffdd4
+f2e3e918
+0e63f0bc
+15d81845
+f88d11d7
+062bf27f
+0f0fff86
+109c0af0
+fa2014af
+15831036
+f16dff76
+e69816b5
+f937e150
+fa73da73
+f9ebbbb1
+ea72174d
+0f0401ac
+e7df0862
+0543f0fa
+f8841e2a
+1223b9fd
+11b2e96a
+f068129d
+fc82129c
+15bfe056
+ff7c01aa
+0c5027fd
+f88919ae
+efe7e7d8
+0d660bad
+0c4bf686
+f3ffb4b5
+0b7bb6ba
+1056e69b
+03c4f849
+0d4efc04
+f787ae92
+ee602a5c
+0fcbca39
+f873f341
+fe6f1afc
+031f0a7a
+00ac4b08
+0b87fe59
+f1301725
+e739e5a1
+f616f832
+f7e3efa7
+fc200bc2
+066440a9
+02d3c531
+ebe01641
+15f400b7
+158e0b4b
+0fc03258
+f69808fa
+ef4830f0
+fbeded11
+032e0cbe
+ec4419cd
+f2afc3b2
+0da8219f
+fe682102
+0563fd5a
+0dd1e8c9
+fbc20f49
+129bc1c6
+eca80339
+070031a5
+e59bf902
+e8a014ba
+fcbe06e5
+fc1fd2da
+ed501597
+ee63d62d
+0cc8ffbf
+0379fa9b
+f0c61967
+fd60147a
+fd1fe6f7
+f503dfe1
+0e7e1138
+f4f1ec4b
+0568f430
+f8c7e460
+f6b7ab1c
+145054d6
+f8811620
+f64ee6dd
+f4140874
+ea4fd6c4
+050c3526
+0a444b03
+03e0f629
+15bf018f
+1469f41f
+fac44c9a
+0a6bdbbd
+141c3dde
+ec9bf847
+0d940440
+e67bfea1
+0c87fb28
+1417ba48
+0017ac2f
+f470e8b8
+f0bdeef8
+f4be00bf
+03afa966
+f9443a9d
+fc7fbc5f
+0542eaa5
+093d0b34
+15b9f1ea
+0e700a64
+fb1821bf
+fc140bb3
+f082fc0a
+ecc6e5ce
+f7341363
+1494251a
+f907b696
+eb902115
+ed82e823
+0daaff0e
+1ac21539
+fd1fde50
+ecabc93a
+fef3fc70
+052ce8c1
+e5d5f1d5
+1327eb7c
+ff9bb5a2
+0e9ffe1d
+04f043ec
+ff330c3a
+0bce19d6
+0caee5b3
+f66c1650
+10484778
+1317ac17
+eb3cecb1
+f95bf7e8
+e757e5ec
+fb9bf112
+04ac220f
+093fda1d
+14831004
+f27816f1
+f08b056f
+153fbd50
+ff8c0c34
+f5ac273b
+1764f045
+06500a2f
+f8e40042
+ec9c03c0
+0ac830a4
+ebf7e7b6
+e5c207b3
+f9bae898
+0694e979
+f2783b36
+038bfd09
+f1ebd986
+187bed15
+fcd2071b
+1b2cfe3d
+ee644934
+fde840b5
+0a544a83
+0f8ef5d5
+f6fa0869
+f4550135
+ff700c36
+ff73c6dd
+fcf3bef2
+14820dee
+f889f325
+f27f195c
+0d9bf060
+0d7bf330
+0d5bf3bb
+fa89ed17
+19290890
+f84d10aa
+fd4fa8a4
+02804e25
+fe83f015
+1040126d
+ee9dedb7
+f5e3ea22
+03c83082
+02f7efa9
+fe201248
+eb05193b
+07a9eb36
+034c04ad
+ec0c1b16
+145c39a3
+010fe8fe
+12690ba5
+02cff8a1
+14370028
+fd0bd696
+072fde65
+026c1113
+08470f3f
+0154099e
+f09ef642
+ec53e098
+f51fae1e
+f1f43c7d
+edbc0a79
+ec5818ea
+f3dc07ce
+0887b252
+f22bfbf5
+0e7faf84
+11661867
+0157ff0d
+ec10096f
+fe33dc78
+fff4236c
+f297d207
+f592fc59
+f58c040d
+168d0556
+0b4402a4
+14543064
+eee42988
+f0dae713
+fe0900cc
+08d41af9
+15105240
+09742045
+090c4e1c
+12c51abf
+f13bf2ae
+fc7ae9a6
+fcfc4024
+ecfc1712
+ede3aa04
+e6bdfd9e
+00f8e883
+e6dcf431
+f20beb52
+151fcee9
+0d7ff011
+f953eb86
+f3a817a6
+18d4f792
+072033e6
+fcdfabb4
+0ec82d38
+0ed70021
+097deb13
+189907b8
+107bff38
+0633b574
+047fc45c
+e92e18cf
+ee760736
+ee3c0a1a
+ed13ba7a
+f91453cc
+0e180525
+f383f40e
+0d05ed4e
+f444e982
+f7842418
+f5dc3a0b
+edcbb4bc
+fd8811eb
+fe42eb56
+f65d191a
+010fadb4
+0c07e553
+f2d3b22c
+f91afab7
+ff73e64f
+05dcf206
+eddfb092
+f993dd1e
+f073c212
+05a214bc
+f195f322
+f94715ac
+f7e448d8
+063c3d9b
+07f7bd58
+0e4a036a
+ec1e1921
+139fe928
+ed3baf70
+024c20e4
+f5a43f87
+129403a0
+e4ef0aea
+fe001898
+067bd39a
+0108186c
+fa683212
+0df9182a
+ec480b0a
+03151891
+0b601842
+002c340b
+ff1c2b1b
+0a18fd52
+073ff28c
+081a17a0
+0b3fb758
+0ea7c416
+02f00748
+07ff10a6
+ea41eb04
+1823eeb0
+eb57bfea
+148fe74b
+fe8050f7
+f0551611
+fbfa0263
+175503fa
+f93c0d66
+11801b88
+ee6025bc
+edd30914
+11ad03f4
+093af5bb
+005fadd6
+01ac3a4c
+fafc211e
+f800fb6a
+f0bb0694
+0cdfe765
+ebbff872
+0fa3a892
+fc342a35
+18260609
+f4c1fb95
+e6e7ebf0
+f5cfec38
+f76fe824
+15a44315
+f74df9e7
+156512d3
+e6acfc41
+0d8c3446
+095bf8fb
+ec244552
+0dd1f47b
+02aa0023
+fa611629
+f7abcc80
+094beabf
+f2281b0b
+fd020784
+16e6e7e8
+f517eb76
+f523ce00
+eb3bce05
+f8545383
+0eac0e0f
+fb471922
+0eb00ac3
+0187bc24
+15a7b85e
+13944cc0
+1956075f
+e90bead9
+1a64fff1
+156fa880
+ecfff6af
+0263cb1c
+ee3f0a58
+016fe4f7
+16d902a7
+15b7f0a2
+1374406e
+ea282a90
+17a007c0
+130cf3b9
+fb96e526
+ebfffdd4
+f2e3e918
+0e63f0bc
+15d81845
+f88d11d7
+062bf27f
+0f0fff86
+109c0af0
+fa2014af
+15831036
+f16dff76
+e69816b5
+f937e150
+fa73da73
+f9ebbbb1
+ea72174d
+0f0401ac
+e7df0862
+0543f0fa
+f8841e2a
+1223b9fd
+11b2e96a
+f068129d
+fc82129c
+15bfe056
+ff7c01aa
+0c5027fd
+f88919ae
+efe7e7d8
+0d660bad
+0c4bf686
+f3ffb4b5
+0b7bb6ba
+1056e69b
+03c4f849
+0d4efc04
+f787ae92
+ee602a5c
+0fcbca39
+f873f341
+fe6f1afc
+031f0a7a
+00ac4b08
+0b87fe59
+f1301725
+e739e5a1
+f616f832
+f7e3efa7
+fc200bc2
+066440a9
+02d3c531
+ebe01641
+15f400b7
+158e0b4b
+0fc03258
+f69808fa
+ef4830f0
+fbeded11
+032e0cbe
+ec4419cd
+f2afc3b2
+0da8219f
+fe682102
+0563fd5a
+0dd1e8c9
+fbc20f49
+129bc1c6
+eca80339
+070031a5
+e59bf902
+e8a014ba
+fcbe06e5
+fc1fd2da
+ed501597
+ee63d62d
+0cc8ffbf
+0379fa9b
+f0c61967
+fd60147a
+fd1fe6f7
+f503dfe1
+0e7e1138
+f4f1ec4b
+0568f430
+f8c7e460
+f6b7ab1c
+145054d6
+f8811620
+f64ee6dd
+f4140874
+ea4fd6c4
+050c3526
+0a444b03
+03e0f629
+15bf018f
+1469f41f
+fac44c9a
+0a6bdbbd
+141c3dde
+ec9bf847
+0d940440
+e67bfea1
+0c87fb28
+1417ba48
+0017ac2f
+f470e8b8
+f0bdeef8
+f4be00bf
+03afa966
+f9443a9d
+fc7fbc5f
+0542eaa5
+093d0b34
+15b9f1ea
+0e700a64
+fb1821bf
+fc140bb3
+f082fc0a
+ecc6e5ce
+f7341363
+1494251a
+f907b696
+eb902115
+ed82e823
+0daaff0e
+1ac21539
+fd1fde50
+ecabc93a
+fef3fc70
+052ce8c1
+e5d5f1d5
+1327eb7c
+ff9bb5a2
+0e9ffe1d
+04f043ec
+ff330c3a
+0bce19d6
+0caee5b3
+f66c1650
+10484778
+1317ac17
+eb3cecb1
+f95bf7e8
+e757e5ec
+fb9bf112
+04ac220f
+093fda1d
+14831004
+f27816f1
+f08b056f
+153fbd50
+ff8c0c34
+f5ac273b
+1764f045
+06500a2f
+f8e40042
+ec9c03c0
+0ac830a4
+ebf7e7b6
+e5c207b3
+f9bae898
+0694e979
+f2783b36
+038bfd09
+f1ebd986
+187bed15
+fcd2071b
+1b2cfe3d
+ee644934
+fde840b5
+0a544a83
+0f8ef5d5
+f6fa0869
+f4550135
+ff700c36
+ff73c6dd
+fcf3bef2
+14820dee
+f889f325
+f27f195c
+0d9bf060
+0d7bf330
+0d5bf3bb
+fa89ed17
+19290890
+f84d10aa
+fd4fa8a4
+02804e25
+fe83f015
+1040126d
+ee9dedb7
+f5e3ea22
+03c83082
+02f7efa9
+fe201248
+eb05193b
+07a9eb36
+034c04ad
+ec0c1b16
+145c39a3
+010fe8fe
+12690ba5
+02cff8a1
+14370028
+fd0bd696
+072fde65
+026c1113
+08470f3f
+0154099e
+f09ef642
+ec53e098
+f51fae1e
+f1f43c7d
+edbc0a79
+ec5818ea
+f3dc07ce
+0887b252
+f22bfbf5
+0e7faf84
+11661867
+0157ff0d
+ec10096f
+fe33dc78
+fff4236c
+f297d207
+f592fc59
+f58c040d
+168d0556
+0b4402a4
+14543064
+eee42988
+f0dae713
+fe0900cc
+08d41af9
+15105240
+09742045
+090c4e1c
+12c51abf
+f13bf2ae
+fc7ae9a6
+fcfc4024
+ecfc1712
+ede3aa04
+e6bdfd9e
+00f8e883
+e6dcf431
+f20beb52
+151fcee9
+0d7ff011
+f953eb86
+f3a817a6
+18d4f792
+072033e6
+fcdfabb4
+0ec82d38
+0ed70021
+097deb13
+189907b8
+107bff38
+0633b574
+047fc45c
+e92e18cf
+ee760736
+ee3c0a1a
+ed13ba7a
+f91453cc
+0e180525
+f383f40e
+0d05ed4e
+f444e982
+f7842418
+f5dc3a0b
+edcbb4bc
+fd8811eb
+fe42eb56
+f65d191a
+010fadb4
+0c07e553
+f2d3b22c
+f91afab7
+ff73e64f
+05dcf206
+eddfb092
+f993dd1e
+f073c212
+05a214bc
+f195f322
+f94715ac
+f7e448d8
+063c3d9b
+07f7bd58
+0e4a036a
+ec1e1921
+139fe928
+ed3baf70
+024c20e4
+f5a43f87
+129403a0
+e4ef0aea
+fe001898
+067bd39a
+0108186c
+fa683212
+0df9182a
+ec480b0a
+03151891
+0b601842
+002c340b
+ff1c2b1b
+0a18fd52
+073ff28c
+081a17a0
+0b3fb758
+0ea7c416
+02f00748
+07ff10a6
+ea41eb04
+1823eeb0
+eb57bfea
+148fe74b
+fe8050f7
+f0551611
+fbfa0263
+175503fa
+ffffffff
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index b663a4e..3b8c693 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -38,6 +38,10 @@ LOAD_OFFSETS = 88
 # a race step's word field when the race is with a whole six-word load
 WHOLE_LOAD = 7
 
+# calls that the errors_lost run sends error frames on in turn, enough that
+# each call is idle again before its next frame at the highest frame rate
+LOST_CALLS = 64
+
 # frame groups of each hand-off reset run: two timing passes and one group
 # for each reset offset of the sweep, with a spare
 HANDOFF_GROUPS = 16
@@ -604,12 +608,24 @@ def errors():
     return image
 
 
+def errors_lost():
+    """Calls with invalid contexts, one error frame each, which the bench
+    repeats until ERRORS saturates."""
+    rng = random.Random(14)
+    image = Image("errors_lost", {}, [], scratch=NO_PROFILE)
+    for call in spread_calls(rng, LOST_CALLS):
+        chain = image.chain(call, random_context(rng, rng.randrange(6), valid=0))
+        if not chain.frame(random_bits(rng, rng.getrandbits(32))):
+            raise RuntimeError("a frame on an invalid context did not fail")
+    return image
+
+
 def main():
     OUTPUT.mkdir(parents=True, exist_ok=True)
     for build in (workload, lambda: traffic_image("traffic", 2, 40, 6, 0.12),
                   core_reset, axi_reset, reset_sweep, reset_random, collisions, context_atomic, errors,
                   lambda: handoff("handoff_core", 11), lambda: handoff("handoff_axi", 12),
-                  lambda: handoff("handoff_both", 13)):
+                  lambda: handoff("handoff_both", 13), errors_lost):
         build().write()
 
 
--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -182,9 +182,9 @@
         repeat (4) @(posedge axi_clk);
 
         // registers and tables
-        // the base revision reads 0x0100 in the low half, the final 0x0200
+        // with ECO 1 the base revision reads 0x0101 in the low half, the final 0x0201
         axi_read(16'h0000, data);
-        if (data !== 32'h534D_0100 && data !== 32'h534D_0200) begin
+        if (data !== 32'h534D_0101 && data !== 32'h534D_0201) begin
             $error("ID reads %h", data);
         end
         axi_write(16'h0020, 32'h0000_0802);
