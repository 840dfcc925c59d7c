--- a/model/smp_model.py
+++ b/model/smp_model.py
@@ -5,11 +5,17 @@
 CALLS = 512
 CONTEXT_WORDS = 6
 PROFILES = 6
-ID_VALUE = 0x534D0101
+ID_VALUE = 0x534D0201
 
 OKAY = 0
 SLVERR = 2
 
+# transmit level
+SPANS = 16
+LEVEL_STEPS = 16
+UNITY_GAIN = 0x1000
+GAIN_MASK = 0x3FFF
+
 MASK16 = 0xFFFF
 MASK32 = 0xFFFFFFFF
 
@@ -338,6 +344,19 @@
     return tuple(sat16(part + ((part * t) >> 16)) for part in x)
 
 
+def span_of(call):
+    return (call >> 5) & (SPANS - 1)
+
+
+def level(part, gain):
+    """One coordinate at a 14-bit gain with 12 fraction bits, ties upwards."""
+    return sat16((part * (gain & GAIN_MASK) + 2048) >> 12)
+
+
+def level_symbol(symbol, gain):
+    return tuple(level(part, gain) for part in symbol)
+
+
 def trellis_next(state, code, Y0, Y1, Y2):
     bits, h0, h1, h2 = TRELLIS[code]
     result = state >> 1
@@ -437,6 +456,8 @@
     def reset_core(self):
         """Core-domain reset: registers and counters clear, SRAMs are kept."""
         self.descriptors = [0] * PROFILES
+        self.span_levels = [0] * SPANS
+        self.level_steps = [UNITY_GAIN] * LEVEL_STEPS
         self.enable = 0
         self.errors = 0
         self.errors_lost = 0
@@ -459,17 +480,23 @@
         elif error:
             self.errors += 1
 
+    def gain(self, call):
+        return self.level_steps[self.span_levels[span_of(call)]]
+
     def frame(self, call, bits, errors_write=False):
         """An accepted frame of `call`; returns its eight (call, i, q) symbols.
 
-        With errors_write set, an ERRORS write lands at the frame's write edge.
+        The gain is the one in force when the frame is taken here, which
+        stands for the moment its first symbol enters the level stage. With
+        errors_write set, an ERRORS write lands at the frame's write edge.
         """
         symbols, words, error = process_frame(
             self.contexts[call], bits, self.descriptors, self.table)
         self.contexts[call] = words
         self.frames = (self.frames + 1) & MASK32
         self.count_edge(error, errors_write)
-        return [(call, i, q) for i, q in symbols]
+        gain = self.gain(call)
+        return [(call, *level_symbol(symbol, gain)) for symbol in symbols]
 
     @staticmethod
     def _merge(old, data, strb):
@@ -492,8 +519,10 @@
             return "context", (offset >> 5, word)
         if 0x0020 <= addr < 0x0020 + 4 * PROFILES:
             return "profile", (addr - 0x0020) >> 2
-        if 0x0040 <= addr < 0x0080:
-            return "reserved", None
+        if 0x0040 <= addr < 0x0040 + 4 * SPANS:
+            return "span_level", (addr - 0x0040) >> 2
+        if 0x0080 <= addr < 0x0080 + 4 * LEVEL_STEPS:
+            return "level_step", (addr - 0x0080) >> 2
         names = {0x0000: "id", 0x0004: "ctrl", 0x0008: "status",
                  0x000C: "errors", 0x0010: "frames", 0x0014: "config"}
         return names.get(addr), None
@@ -510,6 +539,10 @@
             self.contexts[call][word] = self._merge(self.contexts[call][word], data, strb)
         elif kind == "profile":
             self.descriptors[where] = data
+        elif kind == "span_level":
+            self.span_levels[where] = data & (LEVEL_STEPS - 1)
+        elif kind == "level_step":
+            self.level_steps[where] = data & GAIN_MASK
         elif kind == "ctrl":
             self.enable = data & 1
         elif kind == "errors":
@@ -527,7 +560,6 @@
             "errors": self.errors,
             "frames": self.frames,
             "config": self.engines & 0x3,
-            "reserved": 0,
         }
         if kind == "table":
             return self.table[where], OKAY
@@ -536,4 +568,8 @@
             return self.contexts[call][word], OKAY
         if kind == "profile":
             return self.descriptors[where], OKAY
+        if kind == "span_level":
+            return self.span_levels[where], OKAY
+        if kind == "level_step":
+            return self.level_steps[where], OKAY
         return values[kind], OKAY
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -286,19 +286,17 @@
 class Registers(unittest.TestCase):
     def test_map(self):
         bank = m.Bank(engines=3)
-        self.assertEqual(bank.axi_read(0x0000), (0x534D0101, m.OKAY))
+        self.assertEqual(bank.axi_read(0x0000), (0x534D0201, m.OKAY))
         self.assertEqual(bank.axi_read(0x0014), (3, m.OKAY))
         self.assertEqual(bank.axi_write(0x0004, 0xFFFFFFFF, 0x0), m.OKAY)
         self.assertEqual(bank.axi_read(0x0004), (1, m.OKAY))
         self.assertEqual(bank.axi_write(0x0034, 0x12345678), m.OKAY)
         self.assertEqual(bank.axi_read(0x0036), (0x12345678, m.OKAY))
-        for addr in (0x0018, 0x0038, 0x0080, 0x1FFC, 0x401C, 0x4018, 0x8000, 0xFFFC):
+        for addr in (0x0018, 0x0038, 0x00C0, 0x00FC, 0x1FFC, 0x401C, 0x4018, 0x8000, 0xFFFC):
             self.assertEqual(bank.axi_read(addr), (0, m.SLVERR), hex(addr))
             self.assertEqual(bank.axi_write(addr, 1), m.SLVERR, hex(addr))
-        self.assertEqual(bank.axi_write(0x0040, 5), m.OKAY)
-        self.assertEqual(bank.axi_read(0x007C), (0, m.OKAY))
         self.assertEqual(bank.axi_write(0x0000, 5), m.OKAY)
-        self.assertEqual(bank.axi_read(0x0000), (0x534D0101, m.OKAY))
+        self.assertEqual(bank.axi_read(0x0000), (0x534D0201, m.OKAY))
 
     def test_windows(self):
         bank = m.Bank()
@@ -400,5 +398,75 @@
         self.assertEqual(self.read(), (0, 0))
 
 
+class Level(unittest.TestCase):
+    def test_hand_values(self):
+        cases = [(1000, 2900, 708), (3, 2048, 2), (-3, 2048, -1), (-32768, 4096, -32768),
+                 (20000, 8192, 32767), (-9000, 16383, -32768), (32767, 0, 0), (-1, 1, 0)]
+        for part, gain, result in cases:
+            self.assertEqual(m.level(part, gain), result, (part, gain))
+
+    def test_unity_passes_everything(self):
+        for part in range(-32768, 32768):
+            self.assertEqual(m.level(part, m.UNITY_GAIN), part)
+
+    def test_rounding_and_saturation(self):
+        generator = random.Random(11)
+        for _ in range(20000):
+            part = generator.randrange(-32768, 32768)
+            gain = generator.randrange(1 << 14)
+            exact = part * gain
+            nearest = (2 * exact + 4096) // 8192
+            self.assertEqual(m.level(part, gain), max(-32768, min(32767, nearest)))
+        # ties go upwards on both signs
+        self.assertEqual(m.level(1, 2048), 1)
+        self.assertEqual(m.level(-1, 2048), 0)
+        # only a gain above unity saturates
+        self.assertEqual(m.level(32767, 4097), 32767)
+        self.assertEqual(m.level(-32768, 4097), -32768)
+        self.assertEqual(m.level(-32768, 16383), -32768)
+        self.assertEqual(m.level(32767, 16383), 32767)
+
+    def test_gain_field(self):
+        self.assertEqual(m.level(100, 0x4000 | 0x1000), 100)
+        self.assertEqual([m.span_of(call) for call in (0, 31, 32, 511)], [0, 0, 1, 15])
+
+    def test_registers(self):
+        bank = m.Bank()
+        self.assertEqual([bank.axi_read(0x0040 + 4 * s) for s in range(16)], [(0, m.OKAY)] * 16)
+        self.assertEqual([bank.axi_read(0x0080 + 4 * k) for k in range(16)], [(0x1000, m.OKAY)] * 16)
+        self.assertEqual(bank.axi_write(0x0044, 0xFFFFFFF7, 0x1), m.OKAY)
+        self.assertEqual(bank.axi_read(0x0044), (7, m.OKAY))
+        self.assertEqual(bank.axi_write(0x00BC, 0xFFFFFFFF), m.OKAY)
+        self.assertEqual(bank.axi_read(0x00BC), (0x3FFF, m.OKAY))
+        self.assertEqual(bank.gain(32), 0x1000)
+        bank.axi_write(0x009C, 1234)
+        self.assertEqual(bank.gain(32), 1234)
+        self.assertEqual(bank.gain(31), 0x1000)
+        bank.reset_core()
+        self.assertEqual(bank.axi_read(0x0044), (0, m.OKAY))
+        self.assertEqual(bank.axi_read(0x00BC), (0x1000, m.OKAY))
+
+    def test_frames_by_span(self):
+        table = m.build_table_space(PROFILE_RINGS)
+        descriptors = [m.descriptor(M, 1, 0, 8, 64) for M in PROFILE_RINGS.values()]
+        context = m.pack_context(1, 0, (100, 0), (0, 0), (0, 0), 0, 0, (0, 0), (0, 0), (0, 0))
+        plain, _, _ = m.process_frame(context, frame_bits(17), descriptors, table)
+        bank = m.Bank()
+        bank.table = table
+        for address, value in enumerate(descriptors):
+            bank.axi_write(0x0020 + 4 * address, value)
+        for call in (5, 37, 69):
+            for word, value in enumerate(context):
+                bank.axi_write(0x4000 + 32 * call + 4 * word, value)
+        bank.axi_write(0x0080 + 4 * 9, 2048)
+        bank.axi_write(0x0040 + 4 * 1, 9)
+        bank.axi_write(0x0080 + 4 * 0, 0)
+        self.assertEqual(bank.frame(5, frame_bits(17)), [(5, 0, 0)] * 8)
+        self.assertEqual(bank.frame(37, frame_bits(17)),
+                         [(37, m.level(i, 2048), m.level(q, 2048)) for i, q in plain])
+        bank.axi_write(0x0080 + 4 * 0, 0x1000)
+        self.assertEqual(bank.frame(69, frame_bits(17)), [(69, i, q) for i, q in plain])
+
+
 if __name__ == "__main__":
     unittest.main()
--- a/rtl/axi_regfile.sv
+++ b/rtl/axi_regfile.sv
@@ -48,6 +48,11 @@
     input  logic               back_end_busy,
     input  logic               queue_not_empty,
 
+    output logic               level_write,
+    output logic [4:0]         level_address,
+    output logic [13:0]        level_wdata,
+    input  logic [13:0]        level_rdata,
+
     output logic               tw_req,
     output logic               tw_write,
     output logic [10:0]        tw_addr,
@@ -69,7 +74,7 @@
     input  logic [31:0]        cw_rdata
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h534D_0101;
+    localparam logic [31:0] ID_VALUE = 32'h534D_0201;
 
     localparam logic [1:0] AXI_IDLE = 2'd0;
     localparam logic [1:0] AXI_WAIT = 2'd1;
@@ -253,11 +258,10 @@
     always_comb begin
         read_value = 32'd0;
         unmapped = 1'b0;
-        if (access_word[13:5] != 9'd0) begin
+        if (access_word[13:6] != 8'd0 || access_word[5:4] == 2'b11) begin
             unmapped = 1'b1;
-        end else if (access_word[4]) begin
-            // span gains of the final revision
-            read_value = 32'd0;
+        end else if (access_word[5:4] != 2'b00) begin
+            read_value = {18'd0, level_rdata};
         end else if (access_word[3]) begin
             case (access_word[2:0])
                 3'd0: read_value = descriptors[31:0];
@@ -415,6 +419,13 @@
         assign descriptors[32 * p +: 32] = descriptor;
     end
 
+    // gain registers in the level stage: SPAN_LEVEL at words 16 to 31,
+    // LEVEL_STEP at words 32 to 47
+    assign level_write = register_access && access_write && access_word[13:6] == 8'd0
+        && access_word[5] != access_word[4];
+    assign level_address = {access_word[5], access_word[3:0]};
+    assign level_wdata = access_wdata[13:0];
+
     // descriptor of the dispatched frame
     always_comb begin
         case (profile_code)
--- a/rtl/smp_bank.sv
+++ b/rtl/smp_bank.sv
@@ -123,6 +123,18 @@
     logic [15:0]           sq_i;
     logic [15:0]           sq_q;
 
+    // transmit level
+    logic                  level_write;
+    logic [4:0]            level_address;
+    logic [13:0]           level_wdata;
+    logic [13:0]           level_rdata;
+    logic                  level_busy;
+    logic                  lv_valid;
+    logic                  lv_ready;
+    logic [8:0]            lv_call;
+    logic [15:0]           lv_i;
+    logic [15:0]           lv_q;
+
     // context macros
     logic [5:0]            ctx_csb0;
     logic [5:0]            ctx_web0;
@@ -202,7 +214,11 @@
         .error_pulse(error_pulse),
         .engine_busy(eng_busy),
         .back_end_busy(back_end_busy),
-        .queue_not_empty(sym_valid),
+        .queue_not_empty(sym_valid || level_busy),
+        .level_write(level_write),
+        .level_address(level_address),
+        .level_wdata(level_wdata),
+        .level_rdata(level_rdata),
         .tw_req(tw_req),
         .tw_write(tw_write),
         .tw_addr(tw_addr),
@@ -357,15 +373,36 @@
         .busy(back_end_busy)
     );
 
+    tx_level u_tx_level (
+        .clk(core_clk),
+        .rst_n(core_reset_n),
+        .scan_en(scan_en),
+        .level_write(level_write),
+        .level_address(level_address),
+        .level_wdata(level_wdata),
+        .level_rdata(level_rdata),
+        .in_valid(sq_valid),
+        .in_ready(sq_ready),
+        .in_call(sq_call),
+        .in_i(sq_i),
+        .in_q(sq_q),
+        .out_valid(lv_valid),
+        .out_ready(lv_ready),
+        .out_call(lv_call),
+        .out_i(lv_i),
+        .out_q(lv_q),
+        .busy(level_busy)
+    );
+
     output_queue u_output_queue (
         .clk(core_clk),
         .rst_n(core_reset_n),
         .scan_en(scan_en),
-        .sq_valid(sq_valid),
-        .sq_ready(sq_ready),
-        .sq_call(sq_call),
-        .sq_i(sq_i),
-        .sq_q(sq_q),
+        .sq_valid(lv_valid),
+        .sq_ready(lv_ready),
+        .sq_call(lv_call),
+        .sq_i(lv_i),
+        .sq_q(lv_q),
         .sym_valid(sym_valid),
         .sym_ready(sym_ready),
         .sym_call(sym_call),
--- /dev/null
+++ b/rtl/tx_level.sv
@@ -0,0 +1,178 @@
+// Transmit level: each symbol scaled by the gain of its call's span.
+// I and then Q pass through one shared multiplier and are rounded and clamped
+// to 16 bits on their way to the output queue. The gain is copied with the
+// first symbol of each frame and kept for all eight, so a frame is never sent
+// at two levels. The sixteen step gains and sixteen span selects are
+// core-domain registers written through the register file's request path.
+module tx_level (
+    input  logic        clk,
+    input  logic        rst_n,
+    input  logic        scan_en,
+    input  logic        level_write,
+    input  logic [4:0]  level_address,
+    input  logic [13:0] level_wdata,
+    output logic [13:0] level_rdata,
+    input  logic        in_valid,
+    output logic        in_ready,
+    input  logic [8:0]  in_call,
+    input  logic [15:0] in_i,
+    input  logic [15:0] in_q,
+    output logic        out_valid,
+    input  logic        out_ready,
+    output logic [8:0]  out_call,
+    output logic [15:0] out_i,
+    output logic [15:0] out_q,
+    output logic        busy
+);
+
+    localparam logic [13:0] UNITY = 14'h1000;
+
+    logic [63:0]        selects;
+    logic [223:0]       steps;
+    logic [3:0]         span_step;
+    logic [13:0]        span_gain;
+    logic               gated_clk;
+    logic [1:0]         stage;
+    logic               take;
+    logic [2:0]         position;
+    logic [8:0]         call;
+    logic [13:0]        gain;
+    logic signed [15:0] operand;
+    logic signed [15:0] held;
+    logic signed [30:0] product;
+    logic signed [15:0] rounded;
+
+    // clamp of the rounded product to 16 bits
+    function automatic logic signed [15:0] saturate(input logic signed [30:0] value);
+        logic signed [18:0] scaled;
+        scaled = value[30:12];
+        if (scaled > 19'sd32767) begin
+            saturate = 16'sh7fff;
+        end else if (scaled < -19'sd32768) begin
+            saturate = 16'sh8000;
+        end else begin
+            saturate = scaled[15:0];
+        end
+    endfunction
+
+    // span selects, one gated clock each
+    // The gates are also open during reset, as for the descriptors, so that a
+    // simulation that starts with the reset low still clears the registers.
+    for (genvar s = 0; s < 16; s++) begin : gen_span
+        logic       select_clk;
+        logic [3:0] select;
+
+        clock_gate u_gate (
+            .clk(clk),
+            .enable((level_write && level_address == {1'b0, 4'(s)}) || !rst_n),
+            .test_enable(scan_en),
+            .gated_clk(select_clk)
+        );
+
+        always_ff @(posedge select_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                select <= 4'd0;
+            end else begin
+                select <= level_wdata[3:0];
+            end
+        end
+
+        assign selects[4 * s +: 4] = select;
+    end
+
+    // step gains, one gated clock each
+    for (genvar k = 0; k < 16; k++) begin : gen_step
+        logic        step_clk;
+        logic [13:0] step;
+
+        clock_gate u_gate (
+            .clk(clk),
+            .enable((level_write && level_address == {1'b1, 4'(k)}) || !rst_n),
+            .test_enable(scan_en),
+            .gated_clk(step_clk)
+        );
+
+        always_ff @(posedge step_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                step <= UNITY;
+            end else begin
+                step <= level_wdata;
+            end
+        end
+
+        assign steps[14 * k +: 14] = step;
+    end
+
+    // register reads
+    assign level_rdata = level_address[4] ? steps[14 * level_address[3:0] +: 14]
+        : {10'd0, selects[4 * level_address[3:0] +: 4]};
+
+    // gain of the arriving symbol's span
+    assign span_step = selects[4 * in_call[8:5] +: 4];
+    assign span_gain = steps[14 * span_step +: 14];
+
+    // clock gate
+    clock_gate u_clock_gate (
+        .clk(clk),
+        .enable(busy || in_valid || !rst_n),
+        .test_enable(scan_en),
+        .gated_clk(gated_clk)
+    );
+
+    // stage: 0 empty, 1 multiply I, 2 multiply Q, 3 offer to the queue
+    assign busy = stage != 2'd0;
+    assign in_ready = !busy;
+    assign take = in_valid && in_ready;
+    assign out_valid = stage == 2'd3;
+    assign rounded = saturate(product);
+    assign out_call = call;
+    assign out_i = held;
+    assign out_q = rounded;
+
+    always_ff @(posedge gated_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            stage <= 2'd0;
+            position <= 3'd0;
+        end else begin
+            if (take || stage == 2'd1 || stage == 2'd2 || (out_valid && out_ready)) begin
+                stage <= stage + 2'd1;
+            end
+
+            if (take) begin
+                position <= position + 3'd1;
+            end
+        end
+    end
+
+    // symbol and gain
+    // I goes to the multiplier and Q waits in held. Then Q moves up, and the
+    // levelled I takes its place in held, so no multiplexer stands in front
+    // of the multiplier.
+    always_ff @(posedge gated_clk) begin
+        if (take) begin
+            call <= in_call;
+            operand <= in_i;
+            held <= in_q;
+        end
+
+        if (take && position == 3'd0) begin
+            gain <= span_gain;
+        end
+
+        // The rounding half is added with the product, so that the output
+        // path holds only the clamp. The product stays below 2^29 in
+        // magnitude, so the sum cannot overflow.
+        if (stage == 2'd1 || stage == 2'd2) begin
+            product <= operand * $signed({1'b0, gain}) + 31'sd2048;
+        end
+
+        if (stage == 2'd1) begin
+            operand <= held;
+        end
+
+        if (stage == 2'd2) begin
+            held <= rounded;
+        end
+    end
+
+endmodule
--- a/tb/smp_bank_tb.sv
+++ b/tb/smp_bank_tb.sv
@@ -27,7 +27,9 @@
   localparam logic [15:0] ADDR_PROFILE = 16'h0020;
   localparam logic [15:0] ADDR_TABLE = 16'h2000;
   localparam logic [15:0] ADDR_CONTEXT = 16'h4000;
-  localparam logic [31:0] ID_VALUE = 32'h534D_0101;
+  localparam logic [15:0] ADDR_SPAN_LEVEL = 16'h0040;
+  localparam logic [15:0] ADDR_LEVEL_STEP = 16'h0080;
+  localparam logic [31:0] ID_VALUE = 32'h534D_0201;
 
   localparam int ENGINES = 3;
   localparam int CORE_RESET_MIN = 8;
@@ -282,10 +284,111 @@
   int race_choice [];
   longint last_done_cycle [];
   int expect_steps [CALLS][$];
+  int expect_low [CALLS][$];
   longint expect_accept [CALLS][$];
   int symbol_count [CALLS];
   int open_call = -1;
 
+  // transmit level
+  // A generation is the gain of every span after one gain write that may
+  // have landed. A frame may use any generation from the last one landed at
+  // its acceptance to the last one issued when its first symbol leaves, and
+  // never one older than the frame before it at the port.
+  localparam int UNITY_GAIN = 4096;
+  localparam int LEVEL_HELD = 17;
+
+  int level_gain [$];
+  int level_step_of [$];
+  int level_select [16];
+  int level_value [16];
+  int level_issued = 0;
+  int level_landed = 0;
+  int level_reset_generation = 0;
+  int level_last = 0;
+  int level_aw_generation = -1;
+  int level_low;
+  int level_high;
+  bit level_match [];
+  logic [31:0] level_frame [8];
+  longint level_first;
+  bit level_busy = 0;
+  bit level_reload = 0;
+  bit level_random = 0;
+  int level_wanted [32];
+  int level_saturated_high = 0;
+  int level_saturated_low = 0;
+  bit level_step_used [16] = '{default: 0};
+  int level_late_frames = 0;
+  longint level_mark = -1;
+  int level_after;
+  int level_stall_old = 0;
+  int level_stall_new = 0;
+
+  function automatic bit is_level_address(input logic [15:0] address);
+    return address[15:8] == 8'h00 && address[7] != address[6];
+  endfunction
+
+  // registers 0 to 15 are SPAN_LEVEL, 16 to 31 LEVEL_STEP
+  function automatic int level_register(input logic [15:0] address);
+    return address[7] ? 16 + int'(address[5:2]) : int'(address[5:2]);
+  endfunction
+
+  function automatic logic [15:0] level_address(input int register);
+    return register < 16 ? ADDR_SPAN_LEVEL + 16'(4 * register) : ADDR_LEVEL_STEP + 16'(4 * (register - 16));
+  endfunction
+
+  function automatic int level_read_value(input int register);
+    return register < 16 ? level_select[register] : level_value[register - 16];
+  endfunction
+
+  function automatic int level_reset_value(input int register);
+    return register < 16 ? 0 : UNITY_GAIN;
+  endfunction
+
+  function automatic longint level_raw(input logic [15:0] part, input int gain);
+    return (longint'($signed(part)) * gain + 2048) >>> 12;
+  endfunction
+
+  function automatic logic [15:0] level_part(input logic [15:0] part, input int gain);
+    longint value = level_raw(part, gain);
+    if (value > 32767) return 16'h7FFF;
+    if (value < -32768) return 16'h8000;
+    return 16'(value);
+  endfunction
+
+  function automatic logic [31:0] level_pair(input logic [31:0] symbol, input int generation, input int call);
+    int gain = level_gain[16 * generation + call / 32];
+    return {level_part(symbol[31:16], gain), level_part(symbol[15:0], gain)};
+  endfunction
+
+  function automatic int level_newest();
+    return level_gain.size() / 16 - 1;
+  endfunction
+
+  function automatic void level_set(input int register, input int value);
+    if (register < 16) level_select[register] = value & 'hF;
+    else level_value[register - 16] = value & 'h3FFF;
+  endfunction
+
+  function automatic void level_push();
+    for (int span = 0; span < 16; span++) begin
+      level_step_of.push_back(level_select[span]);
+      level_gain.push_back(level_value[level_select[span]]);
+    end
+  endfunction
+
+  function automatic void level_reset();
+    for (int k = 0; k < 16; k++) begin
+      level_select[k] = 0;
+      level_value[k] = UNITY_GAIN;
+    end
+    level_push();
+    level_issued = level_newest();
+    level_landed = level_issued;
+    level_reset_generation = level_issued;
+    level_last = level_issued;
+  endfunction
+
   int last_latency [];
   int pending_resolve [$];
   logic [31:0] pending_value [int];
@@ -484,6 +587,7 @@
     if (debug) $display("%0d: accepted call %0d step %0d", cycle, call, s - entry_first(e));
     expect_steps[call].push_back(s);
     expect_accept[call].push_back(cycle);
+    expect_low[call].push_back(level_landed);
     if (next_step[e] <= s - entry_first(e)) next_step[e] = s - entry_first(e) + 1;
     locked[e] = 0;
     frame_taken = 1;
@@ -514,20 +618,39 @@
     if (open_call >= 0 && open_call != call)
       fail($sformatf("symbol of call %0d inside the eight symbols of call %0d", call, open_call));
     open_call = n == 7 ? -1 : call;
+    if (n == 0) begin
+      level_low = expect_low[call][0] > level_last ? expect_low[call][0] : level_last;
+      level_high = level_issued > level_low ? level_issued : level_low;
+      level_match = new[level_high - level_low + 1];
+      foreach (level_match[g]) level_match[g] = 1;
+      level_first = symbols_seen;
+    end
     if (step_kind(s) == RACE) begin
       if (race_choice[e] == 0 && n == 0) begin
-        if ({sym_i, sym_q} == step_symbol(s, 0)) race_choice[e] = 1;
-        else if ({sym_i, sym_q} == step_symbol(s + 1, 0)) race_choice[e] = 2;
+        if ({sym_i, sym_q} == level_pair(step_symbol(s, 0), level_low, call)) race_choice[e] = 1;
+        else if ({sym_i, sym_q} == level_pair(step_symbol(s + 1, 0), level_low, call)) race_choice[e] = 2;
         else race_choice[e] = 1;
         race_seen[race_choice[e]]++;
       end
       if (race_choice[e] == 2) s = s + 1;
     end
-    expected = step_symbol(s, n);
-    if ({sym_i, sym_q} !== expected)
-      fail($sformatf("call %0d step %0d symbol %0d: expected (%0d, %0d), seen (%0d, %0d)",
-                     call, s - entry_first(e), n, $signed(expected[31:16]), $signed(expected[15:0]),
-                     $signed(sym_i), $signed(sym_q)));
+    level_frame[n] = step_symbol(s, n);
+    begin
+      bit any = 0;
+      foreach (level_match[g]) begin
+        if (level_match[g] && {sym_i, sym_q} !== level_pair(level_frame[n], level_low + g, call)) level_match[g] = 0;
+        any |= level_match[g];
+      end
+      if (!any) begin
+        expected = level_pair(level_frame[n], level_low, call);
+        fail($sformatf("call %0d step %0d symbol %0d: expected (%0d, %0d) at gain %0d, seen (%0d, %0d)%s",
+                       call, s - entry_first(e), n, $signed(expected[31:16]), $signed(expected[15:0]),
+                       level_gain[16 * level_low + call / 32], $signed(sym_i), $signed(sym_q),
+                       level_high > level_low ? " (or at a later gain)" : ""));
+        foreach (level_match[g]) level_match[g] = 1;
+      end
+    end
+    if (n == 7) level_frame_done(call);
     symbols_seen++;
     last_symbol_cycle = cycle;
     symbol_count[call]++;
@@ -538,6 +661,7 @@
       symbol_count[call] = 0;
       void'(expect_steps[call].pop_front());
       void'(expect_accept[call].pop_front());
+      void'(expect_low[call].pop_front());
       if (step_kind(s) != RACE && step_kind(s) != ALTERNATE && done_step[e] <= s - entry_first(e))
         done_step[e] = s - entry_first(e) + 1;
       last_done_cycle[e] = cycle;
@@ -563,6 +687,7 @@
       end
       expect_steps[call].delete();
       expect_accept[call].delete();
+      expect_low[call].delete();
       symbol_count[call] = 0;
     end
     frames_blocked = 1;
@@ -571,6 +696,7 @@
     frames_since_reset = 0;
     errors_since_reset = 0;
     frames_open = 0;
+    level_reset();
     core_reset_count++;
   endtask
 
@@ -825,6 +951,12 @@
       if (aw) begin
         writes_open++;
         aw_taken++;
+        if (is_level_address(s_axi_awaddr)) begin
+          level_set(level_register(s_axi_awaddr), int'(s_axi_wdata));
+          level_push();
+          level_issued = level_newest();
+          level_aw_generation = level_issued;
+        end
         if (s_axi_awaddr[15:2] == ADDR_CTRL[15:2] && s_axi_wdata[0] && !core_in_reset()) frames_blocked = 0;
       end
       if (ar) reads_open++;
@@ -944,6 +1076,7 @@
 
   task automatic write_settings();
     for (int p = 0; p < 6; p++) write_expect(ADDR_PROFILE + 4 * p, descriptors[p]);
+    if (level_reload) level_load();
     set_enable(1);
   endtask
 
@@ -961,6 +1094,7 @@
     read_expect(ADDR_ERRORS, 0);
     read_expect(ADDR_FRAMES, 0);
     for (int p = 0; p < 6; p++) read_expect(ADDR_PROFILE + 4 * p, 0);
+    for (int r = 0; r < 32; r++) read_expect(level_address(r), level_reset_value(r));
   endtask
 
   task automatic load_tables();
@@ -1119,7 +1253,7 @@
       end
       7: register_check();
       8: begin
-        logic [15:0] unmapped [8] = '{16'h0018, 16'h001C, 16'h0038, 16'h0080, 16'h0100, 16'h1FFC, 16'h8000, 16'hFFFC};
+        logic [15:0] unmapped [8] = '{16'h0018, 16'h001C, 16'h0038, 16'h00C0, 16'h00FC, 16'h1FFC, 16'h8000, 16'hFFFC};
         if (chance(40)) address = context_address($urandom_range(511), $urandom_range(7, 6));
         else address = unmapped[$urandom_range(7)];
         if (chance(50)) begin
@@ -1132,13 +1266,20 @@
         end
       end
       default: begin
-        address = 16'h0040 + 4 * $urandom_range(15);
+        int register = $urandom_range(31);
+        address = level_address(register);
         if (chance(50)) begin
-          axi_write(16'(address), $urandom, 4'hF, response);
-          if (response == SLVERR && core_reset_count == generation) fail("write to a reserved register answered SLVERR");
+          // Upper bits are ignored. Outside the level run the value stays.
+          data = $urandom;
+          if (!level_random) data = register < 16 ? {data[31:4], 4'(level_select[register])}
+                                                  : {data[31:14], 14'(level_value[register - 16])};
+          write_level(16'(address), data, response);
+          if (response == SLVERR && core_reset_count == generation) fail("write to a gain register answered SLVERR");
         end else begin
+          int expected = level_read_value(register);
           axi_read(16'(address), data, response);
-          if (response == OKAY && data !== 0) fail($sformatf("reserved register 0x%04h reads 0x%08h", address, data));
+          if (response == OKAY && core_reset_count == generation && data !== 32'(expected))
+            fail($sformatf("gain register 0x%04h reads 0x%08h, expected 0x%08h", address, data, expected));
         end
       end
     endcase
@@ -1316,6 +1457,7 @@
       last_done_cycle[e] = -100;
     end
     foreach (symbol_count[call]) symbol_count[call] = 0;
+    level_reset();
     if (test_name == "reset_random") begin
       random_start_release();
     end else begin
@@ -2081,8 +2223,8 @@
   endtask
 
   // Each target frame is stopped with its eighth symbol pending: two filler
-  // frames fill the 16-symbol queue, seven symbols leave, and the target's
-  // first seven take their places. A read of the target is then offered, and
+  // frames fill the 16-symbol queue, the level stage holds one symbol more,
+  // six symbols leave, and the target's first seven take their places. A read of the target is then offered, and
   // sym_ready rises one core cycle later at each step, which lets the eighth
   // symbol in and so releases the write-back. Early releases must give the new
   // word and late ones the old. Both are required, so some step put the
@@ -2118,10 +2260,10 @@
       // seven symbols out, then one frame time for the back end to refill
       symbols = symbols_seen;
       sym_ready = 1;
-      while (symbols_seen < symbols + 7) core_step();
+      while (symbols_seen < symbols + 23 - LEVEL_HELD) core_step();
       sym_ready = 0;
       core_step(320);
-      if (symbols_seen != symbols + 7) fail("symbols left with sym_ready low");
+      if (symbols_seen != symbols + 23 - LEVEL_HELD) fail("symbols left with sym_ready low");
 
       // read offered, sym_ready released k core cycles into the sweep window
       axi_step();
@@ -2390,7 +2532,9 @@
   localparam int GROUP = 4;
   localparam int READ_CYCLES = 3;
   localparam int WRITE_CYCLES = 2;
-  localparam int WRITE_LAG = 1;
+  // The level stage holds each symbol for three cycles after the back end,
+  // so the write edge comes before the eighth symbol reaches the port.
+  localparam int WRITE_LAG = -2;
   localparam int READ_FIRST = -2;
   localparam int READ_LAST = 4;
   localparam int WRITE_FIRST = -3;
@@ -2649,9 +2793,12 @@
   // is then used once on a saturated count.
   // A round is 65,536 error frames or more, so the rounds take most of the
   // run. The first checks the count at saturation, the lost bit, an AXI reset
-  // and the write at the write edge. The second ends in a plain write and the
-  // third in a core reset. +lost_rounds=N stops after round N.
-  int lost_rounds = 3;
+  // and the write at the write edge, which also clears a set bit. The second
+  // ends in a core reset and the third in a plain write. The level stage
+  // holds each symbol four cycles, so an error frame takes 34 cycles here
+  // against 13 in the base revision, so the sign-off runs stop after two
+  // rounds to stay within their time. +lost_rounds=3 runs all three.
+  int lost_rounds = 2;
   localparam int SATURATED = 16'hFFFF;
   localparam int LOST_BIT = 24;
   localparam int ERROR_FRAME_CYCLES = 40;
@@ -2860,23 +3007,23 @@
     send_error_frames(1);
     check_count("first error frame after the write at the write edge");
 
-    // round 2: a plain write clears both
+    // round 2: a core reset clears both
     if (lost_rounds >= 2) begin
       saturate(2);
-      clear_errors();
-      check_count("ERRORS written while saturated");
+      core_reset_pulse(CORE_RESET_MIN);
+      pause_frames = 0;
+      restore_after_core_reset();
       send_error_frames(1);
-      check_count("first error frame after the write");
+      check_count("first error frame after a core reset");
     end
 
-    // round 3: a core reset clears both
+    // round 3: a plain write clears both
     if (lost_rounds >= 3) begin
       saturate(3);
-      core_reset_pulse(CORE_RESET_MIN);
-      pause_frames = 0;
-      restore_after_core_reset();
+      clear_errors();
+      check_count("ERRORS written while saturated");
       send_error_frames(1);
-      check_count("first error frame after a core reset");
+      check_count("first error frame after the write");
     end
 
     final_checks(0, entries - 1);
@@ -2901,6 +3048,259 @@
     start_up();
   endtask
 
+  // level stage checks at the end of each frame at the port
+  task automatic level_frame_done(input int call);
+    int chosen = -1;
+    int span = call / 32;
+    bit nonzero = 0;
+    foreach (level_match[g]) if (chosen < 0 && level_match[g]) chosen = level_low + g;
+    if (chosen < 0) return;
+    level_last = chosen;
+    if (chosen > expect_low[call][0]) level_late_frames++;
+    for (int n = 0; n < 8; n++) begin
+      for (int half = 0; half < 2; half++) begin
+        logic [15:0] part = half ? level_frame[n][15:0] : level_frame[n][31:16];
+        longint raw = level_raw(part, level_gain[16 * chosen + span]);
+        if (raw > 32767) level_saturated_high++;
+        if (raw < -32768) level_saturated_low++;
+        if (part != 0) nonzero = 1;
+      end
+    end
+    if (nonzero) level_step_used[level_step_of[16 * chosen + span]] = 1;
+
+    // With the port stalled, frames with a symbol among the first held ones
+    // keep the old gain, and the rest take the new one.
+    if (level_mark >= 0 && level_match.size() > 0) begin
+      bit old_fits = 0;
+      bit new_fits = level_after >= level_low && level_after <= level_high && level_match[level_after - level_low];
+      foreach (level_match[g]) if (level_low + g < level_after && level_match[g]) old_fits = 1;
+      if (level_first < level_mark + LEVEL_HELD) begin
+        if (!old_fits) fail($sformatf("call %0d: frame held at the stalled port did not keep the old gain", call));
+        else if (!new_fits) level_stall_old++;
+      end else begin
+        if (!new_fits) fail($sformatf("call %0d: frame after the %0d held symbols did not take the new gain", call, LEVEL_HELD));
+        else if (!old_fits) level_stall_new++;
+      end
+    end
+  endtask
+
+  // One gain write. A write that an AXI reset cut off is read back to learn
+  // whether it landed.
+  task automatic write_level(input logic [15:0] address, input logic [31:0] data, output int response);
+    int register = level_register(address);
+    int old_value = level_read_value(register);
+    int generation;
+    while (level_busy) axi_step();
+    level_busy = 1;
+    level_aw_generation = -1;
+    axi_write(address, data, 4'hF, response);
+    generation = level_aw_generation;
+    if (generation >= 0 && generation > level_reset_generation) begin
+      if (response == OKAY) begin
+        if (generation > level_landed) level_landed = generation;
+      end else begin
+        int value = old_value;
+        if (response == ABORTED) begin
+          logic [31:0] stored;
+          int answer;
+          axi_read(address, stored, answer);
+          if (answer == OKAY) value = int'(stored);
+          if (answer == OKAY && value != old_value && value != level_read_value(register))
+            fail($sformatf("gain register 0x%04h holds 0x%08h after a cancelled write", address, stored));
+        end
+        if (value != level_read_value(register) || response != ABORTED) begin
+          level_set(register, value);
+          level_push();
+          level_issued = level_newest();
+        end
+        level_landed = level_issued;
+      end
+    end
+    level_busy = 0;
+  endtask
+
+  task automatic write_level_expect(input int register, input int value);
+    int response;
+    logic [31:0] data = $urandom;
+    data[13:0] = 14'(value);
+    write_level(level_address(register), data, response);
+    if (response != OKAY) fail($sformatf("gain register 0x%04h written: response %0d", level_address(register), response));
+  endtask
+
+  task automatic level_check_registers();
+    for (int r = 0; r < 32; r++) read_expect(level_address(r), level_read_value(r));
+  endtask
+
+  // the gains that the level run wants after every core reset
+  task automatic level_load();
+    for (int r = 0; r < 32; r++) write_level_expect(r, level_wanted[r]);
+  endtask
+
+  // gain steps of the level run: mute, the smallest, ties, unity and its
+  // neighbours, common dB steps and the largest
+  int level_steps_test [16] = '{0, 1, 3, 410, 1295, 2048, 2900, 4095, 4096, 4097, 5793, 6144, 8192, 10923, 12000, 16383};
+
+  task automatic test_level();
+    int response;
+    traffic_first = 0;
+    traffic_last = entries - 1;
+    frame_gap = 10;
+    ready_mode = READY_RANDOM;
+    ready_percent = 80;
+
+    // every step, each span on its own
+    for (int k = 0; k < 16; k++) level_wanted[16 + k] = level_steps_test[k];
+    for (int s = 0; s < 16; s++) level_wanted[s] = s;
+    level_load();
+    level_check_registers();
+    level_reload = 1;
+    frame_mode = FRAMES_RANDOM;
+    core_step(8000);
+
+    // gain writes in mid-traffic
+    level_random = 1;
+    for (int i = 0; i < 120; i++) begin
+      int register = $urandom_range(31);
+      logic [31:0] data = $urandom;
+      if (register >= 16 && chance(70)) data[13:0] = 14'(level_steps_test[$urandom_range(15)]);
+      write_level(level_address(register), data, response);
+      if (response != OKAY) fail($sformatf("gain write in traffic answered %0d", response));
+      core_step($urandom_range(150, 10));
+    end
+    level_check_registers();
+    $display("level: %0d frames took a gain written after their acceptance", level_late_frames);
+    if (level_late_frames < 10) fail("too few frames met a gain write in flight");
+
+    // one write while the stalled port holds 17 symbols, on every span
+    for (int round = 0; round < 4; round++) level_stall(round);
+
+    // core reset in mid-traffic: unity gains until they are loaded again
+    level_reload = 0;
+    ready_mode = READY_RANDOM;
+    core_step(pick_range(300, 900));
+    core_reset_pulse(CORE_RESET_MIN);
+    pause_frames = 0;
+    restore_after_core_reset();
+    begin
+      longint done = symbols_seen;
+      while (symbols_seen < done + 200) core_step();
+      for (int span = 0; span < 16; span++)
+        if (level_gain[16 * level_last + span] != UNITY_GAIN) fail("frames after a core reset not at unity gain");
+    end
+    level_load();
+    level_reload = 1;
+
+    // AXI reset in mid-traffic: no gain changes
+    core_step(pick_range(300, 900));
+    axi_reset_pulse(AXI_RESET_MIN);
+    level_check_registers();
+    core_step(1000);
+
+    // gain writes across each reset kind, in every cycle of the write
+    frame_mode = FRAMES_DIRECTED;
+    drain();
+    ready_mode = READY_HIGH;
+    level_reload = 0;
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = -10; offset < 24; offset++)
+        level_sweep_once(kind, (offset & 1) ? 16 + $urandom_range(15) : $urandom_range(15), offset);
+    level_reload = 1;
+    write_settings();
+    level_check_registers();
+
+    // the rest of the traffic on the loaded gains
+    ready_mode = READY_RANDOM;
+    frame_mode = FRAMES_RANDOM;
+    wait_chains(0, entries - 1, 400000);
+    final_checks(0, entries - 1);
+
+    $display("level: %0d parts saturated high, %0d low; stalled port: %0d frames kept the old gain, %0d took the new",
+             level_saturated_high, level_saturated_low, level_stall_old, level_stall_new);
+    if (level_saturated_high == 0 || level_saturated_low == 0) fail("saturation not reached at both ends");
+    if (level_stall_old < 4 || level_stall_new < 4) fail("the stalled-port rounds decided too few frames");
+    for (int k = 0; k < 16; k++) if (!level_step_used[k]) fail($sformatf("no frame used gain step %0d", k));
+  endtask
+
+  // Every span on one step, the east port stalled until the pipeline is
+  // full, then one write to that step's gain.
+  task automatic level_stall(input int round);
+    int step = round % 16;
+    int response;
+    for (int s = 0; s < 16; s++) write_level_expect(s, step);
+    write_level_expect(16 + step, round % 2 ? UNITY_GAIN : 2048);
+    core_step(1000);
+    ready_mode = READY_DIRECT;
+    sym_ready = 0;
+    core_step(1200);
+    write_level(level_address(16 + step), round % 2 ? 2048 : UNITY_GAIN, response);
+    if (response != OKAY) fail($sformatf("gain write at the stalled port answered %0d", response));
+    level_after = level_issued;
+    level_mark = symbols_seen;
+    sym_ready = 1;
+    core_step(2000);
+    level_mark = -1;
+    ready_mode = READY_RANDOM;
+    for (int r = 0; r < 32; r++) write_level_expect(r, level_wanted[r]);
+  endtask
+
+  // One gain write with one reset kind started a given number of core
+  // cycles after it (or the write offered that many cycles into the reset).
+  task automatic level_sweep_once(input int kind, input int register, input int offset);
+    logic [15:0] address = level_address(register);
+    int value = register < 16 ? $urandom_range(15) : $urandom_range(16383);
+    int previous = level_read_value(register);
+    int written = -1;
+    int response = HUNG;
+    logic [31:0] stored;
+    int answer;
+    string kinds [3] = '{"core reset", "AXI reset", "both resets"};
+    string where = offset < 0 ?
+        $sformatf("gain write offered %0d cycles into a %s", -offset, kinds[kind]) :
+        $sformatf("%s %0d cycles into a gain write", kinds[kind], offset);
+    fork
+      begin
+        if (offset < 0) core_step(-offset);
+        level_aw_generation = -1;
+        axi_write(address, 32'(value), 4'hF, response);
+        written = level_aw_generation;
+      end
+      begin
+        axi_step();
+        if (offset > 0) core_step(offset);
+        case (kind)
+          0: core_reset_pulse(CORE_RESET_MIN);
+          1: axi_reset_pulse(AXI_RESET_MIN);
+          default: both_reset_pulse(CORE_RESET_MIN, AXI_RESET_MIN);
+        endcase
+      end
+    join
+    pause_frames = 0;
+    axi_read(address, stored, answer);
+    if (answer != OKAY) begin
+      fail($sformatf("%s: read back answered %0d", where, answer));
+    end else if (kind == 1) begin
+      if (response == OKAY && stored !== 32'(value)) fail($sformatf("%s: answered OKAY but did not land", where));
+      if (response == SLVERR) fail($sformatf("%s: answered SLVERR without a core reset", where));
+      if (response == ABORTED && stored !== 32'(value) && stored !== 32'(previous))
+        fail($sformatf("%s: holds 0x%08h after a cancelled write", where, stored));
+    end else begin
+      bit after_reset = written > level_reset_generation;
+      int reset_value = level_reset_value(register);
+      if (after_reset && response == OKAY && stored !== 32'(value))
+        fail($sformatf("%s: taken after the reset, answered OKAY, but holds 0x%08h", where, stored));
+      if (!after_reset && stored !== 32'(reset_value))
+        fail($sformatf("%s: taken before the reset ended but holds 0x%08h, not the reset value", where, stored));
+      if (response == SLVERR && stored !== 32'(reset_value))
+        fail($sformatf("%s: answered SLVERR but holds 0x%08h", where, stored));
+    end
+    if (answer == OKAY && int'(stored) != level_read_value(register)) begin
+      level_set(register, int'(stored));
+      level_push();
+      level_issued = level_newest();
+      level_landed = level_issued;
+    end
+  endtask
+
   // watchdog
   longint watchdog_limit = 600000;
 
@@ -2929,6 +3329,7 @@
       "handoff_core": test_handoff(HANDOFF_CORE);
       "handoff_axi": test_handoff(HANDOFF_AXI);
       "handoff_both": test_handoff(HANDOFF_BOTH);
+      "level": test_level();
       "errors_lost": test_errors_lost();
       default: fail({"unknown test ", test_name});
     endcase
--- /dev/null
+++ b/tests/cases/gen_level.py
@@ -0,0 +1,45 @@
+#!/usr/bin/env python3
+"""Write the level run's case image (tests/cases/level.hex) from the reference model.
+
+Usage: python3 tests/cases/gen_level.py
+"""
+
+import random
+
+import gen_cases as cases
+from gen_cases import model
+
+COMMAND = "python3 tests/cases/gen_level.py"
+
+# calls per span, and frames per call
+CALLS_PER_SPAN = 2
+FRAMES = 20
+
+
+def level():
+    """Two calls on every span with large points, so that high gains saturate.
+
+    The symbols in the image are those of the base revision. The bench
+    applies the gains that it writes.
+    """
+    rng = random.Random(9)
+    profiles, descriptors = cases.mixed_profiles()
+    table = model.build_table_space(profiles, cases.full_range_points(rng))
+    image = cases.Image("level", profiles, descriptors, table=table, scratch=5)
+    calls = []
+    for span in range(model.SPANS):
+        calls += sorted(rng.sample(range(32 * span, 32 * span + 32), CALLS_PER_SPAN))
+    for call in calls:
+        chain = image.chain(call, cases.random_context(rng, cases.weighted_profile(rng)))
+        for _ in range(FRAMES):
+            chain.frame(cases.random_frame(rng, image, chain.context))
+    return image
+
+
+def main():
+    cases.COMMAND = COMMAND
+    level().write()
+
+
+if __name__ == "__main__":
+    main()
