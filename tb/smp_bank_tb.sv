// Self-checking top-level testbench of smp_bank


module smp_bank_tb;

  localparam int IMAGE_WORDS = 16384;
  localparam int CALLS = 512;
  localparam int TAG = 32'h534D_5442;

  localparam int FRAME = 0;
  localparam int WRITE = 1;
  localparam int RACE = 2;
  localparam int ALTERNATE = 3;
  localparam int CANCELLED = 4;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;
  localparam int HUNG = -2;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_ERRORS = 16'h000C;
  localparam logic [15:0] ADDR_FRAMES = 16'h0010;
  localparam logic [15:0] ADDR_CONFIG = 16'h0014;
  localparam logic [15:0] ADDR_PROFILE = 16'h0020;
  localparam logic [15:0] ADDR_TABLE = 16'h2000;
  localparam logic [15:0] ADDR_CONTEXT = 16'h4000;
  localparam logic [31:0] ID_VALUE = 32'h534D_0101;

  localparam int ENGINES = 3;
  localparam int CORE_RESET_MIN = 8;
  localparam int AXI_RESET_MIN = 8;
  localparam int CORE_STAGES = 5;
  localparam int AXI_STAGES = 2;
  localparam int CORE_LAST_HANDSHAKE = 4;
  localparam int CORE_FIRST_HANDSHAKE = 10;
  localparam int ERROR_FRAME_LIMIT = 640;
  localparam int AXI_TIMEOUT = 20000;
  localparam int RESPONSE_LIMIT = 20;

  // ports
  logic core_clk = 0;
  logic axi_clk = 0;
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic frame_valid = 0;
  logic frame_ready;
  logic [8:0] frame_call = 0;
  logic [79:0] frame_bits = 0;
  logic sym_valid;
  logic sym_ready = 0;
  logic [8:0] sym_call;
  logic [15:0] sym_i;
  logic [15:0] sym_q;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = 0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = 0;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] scan_in = 0;
  logic [3:0] scan_out;

  smp_bank dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_call(frame_call),
    .frame_bits(frame_bits),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_call(sym_call),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 12.121;
  string cases_folder = "tests/cases";
  string then_name = "";
  longint cycle = 0;
  longint core_edges = 0;
  longint axi_edges = 0;
  int failures = 0;
  int failure_limit = 10;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (failures >= failure_limit) finish_run();
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  // clocks: axi_clk rises with every second core_clk rising edge
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    debug = $test$plusargs("debug");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    forever begin
      #(period_ns / 2.0);
      core_edges++;
      if (!axi_clk) axi_edges++;
      core_clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // drive points: core inputs change at the falling core edge, AXI inputs
  // at the falling core edge inside the high half of axi_clk
  task automatic core_step(input int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic axi_step();
    do @(negedge core_clk); while (axi_clk !== 1'b1);
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // case image
  logic [31:0] image [IMAGE_WORDS];
  int entries;
  bit store_after;
  int call_base;
  int step_base;
  int symbol_base;
  int after_base;
  int pool_base;
  int table_base;
  logic [31:0] descriptors [6];
  int scratch_profile;
  logic [31:0] case_parameter;
  int entry_of [CALLS];
  logic [31:0] table_expect [int];

  function automatic int entry_call(input int e);
    return int'(image[call_base + 2 * e][8:0]);
  endfunction

  function automatic int entry_pool(input int e);
    return int'(image[call_base + 2 * e][31:16]);
  endfunction

  function automatic int entry_first(input int e);
    return int'(image[call_base + 2 * e + 1][15:0]);
  endfunction

  function automatic int entry_count(input int e);
    return int'(image[call_base + 2 * e + 1][31:16]);
  endfunction

  function automatic logic [79:0] step_bits(input int s);
    return {image[step_base + 4 * s + 2][15:0], image[step_base + 4 * s + 1], image[step_base + 4 * s]};
  endfunction

  function automatic int step_kind(input int s);
    return int'(image[step_base + 4 * s + 2][19:16]);
  endfunction

  function automatic bit step_error(input int s);
    return image[step_base + 4 * s + 2][20];
  endfunction

  function automatic int step_word(input int s);
    return int'(image[step_base + 4 * s + 2][23:21]);
  endfunction

  function automatic logic [3:0] step_strobe(input int s);
    return image[step_base + 4 * s + 2][27:24];
  endfunction

  function automatic logic [31:0] step_data(input int s);
    return image[step_base + 4 * s + 3];
  endfunction

  function automatic logic [31:0] step_symbol(input int s, input int n);
    return image[symbol_base + 8 * s + n];
  endfunction

  function automatic logic [31:0] context_address(input int call, input int word);
    return ADDR_CONTEXT + 32 * call + 4 * word;
  endfunction

  task automatic load_image();
    string path;
    path = {cases_folder, "/", test_name, ".hex"};
    for (int a = 0; a < 32; a++) image[a] = 0;
    $readmemh(path, image);
    if (image[0] !== TAG) begin
      fail({"case image missing or unreadable: ", path});
      finish_run();
      return;
    end
    entries = image[1];
    store_after = image[3][0];
    call_base = image[4];
    step_base = image[5];
    symbol_base = image[6];
    after_base = image[7];
    pool_base = image[8];
    table_base = image[9];
    for (int p = 0; p < 6; p++) descriptors[p] = image[10 + p];
    scratch_profile = image[16];
    case_parameter = image[17];
    foreach (entry_of[c]) entry_of[c] = -1;
    for (int e = 0; e < entries; e++) entry_of[entry_call(e)] = e;
    begin
      int a = table_base;
      while (a < IMAGE_WORDS && image[a] !== 32'hFFFF_FFFF) begin
        int start = image[a][31:16];
        int length = image[a][15:0];
        for (int i = 0; i < length; i++) table_expect[start + i] = image[a + 1 + i];
        a += 1 + length;
      end
    end
  endtask

  // per-call state, by entry
  int next_step [];
  int done_step [];
  bit locked [];
  bit resync [];
  int resync_low [];
  int race_choice [];
  longint last_done_cycle [];
  int expect_steps [CALLS][$];
  longint expect_accept [CALLS][$];
  int symbol_count [CALLS];
  int open_call = -1;

  int last_latency [];
  int pending_resolve [$];
  logic [31:0] pending_value [int];

  function automatic logic [31:0] chain_word(input int e, input int k, input int word);
    int s;
    if (k == 0) return image[pool_base + 6 * entry_pool(e) + word];
    s = entry_first(e) + k - 1;
    if (step_kind(s) == ALTERNATE && race_choice[e] != 2) s = s - 1;
    return image[after_base + 6 * s + word];
  endfunction

  // counters that the bench expects
  longint frames_accepted = 0;
  longint frames_since_reset = 0;
  longint errors_since_reset = 0;
  longint symbols_seen = 0;
  longint first_accept_cycle = -1;
  longint last_symbol_cycle = 0;
  int race_seen [3] = '{0, 0, 0};
  int frames_open = 0;
  bit check_error_latency = 0;
  longint frame_waits = 0;
  bit debug = 0;
  int worst_error_latency = 0;

  // reset bookkeeping
  // Edges of a reset are counted from 1 at the first edge of its clock that
  // samples the pin at its present level. The clock loop counts the edges
  // before any block sees them, so monitors on either clock agree.
  longint core_pin_edge = 0;
  longint axi_pin_edge = 0;
  int core_reset_count = 0;
  int axi_reset_count = 0;
  bit frames_blocked = 1;
  bit symbols_blocked = 1;
  bit checks_on = 0;

  always @(core_rst_n) core_pin_edge = core_edges;
  always @(axi_rst_n) axi_pin_edge = axi_edges;

  function automatic int core_low_edges();
    return core_rst_n ? 0 : int'(core_edges - core_pin_edge);
  endfunction

  function automatic int core_since_rise();
    return !core_rst_n ? 0 : core_edges - core_pin_edge > 100000 ? 100000 : int'(core_edges - core_pin_edge);
  endfunction

  function automatic int axi_low_edges();
    return axi_rst_n ? 0 : int'(axi_edges - axi_pin_edge);
  endfunction

  function automatic int axi_since_rise();
    return !axi_rst_n ? 0 : axi_edges - axi_pin_edge > 100000 ? 100000 : int'(axi_edges - axi_pin_edge);
  endfunction

  function automatic bit core_in_reset();
    return core_low_edges() > CORE_STAGES || (core_rst_n && core_since_rise() <= CORE_STAGES);
  endfunction

  // frame driver
  localparam int FRAMES_DIRECTED = 0;
  localparam int FRAMES_RANDOM = 1;
  int frame_mode = FRAMES_DIRECTED;
  int frame_gap = 0;
  int traffic_first = 0;
  int traffic_last = -1;
  bit pause_frames = 0;
  bit idle_calls_only = 0;
  bit offering = 0;
  bit frame_taken = 0;
  int offer_entry;
  int offer_step;
  int directed [$];

  function automatic bit eligible(input int e);
    int s;
    if (locked[e] || resync[e] || next_step[e] >= entry_count(e)) return 0;
    if (idle_calls_only && expect_steps[entry_call(e)].size() > 0) return 0;
    s = entry_first(e) + next_step[e];
    return step_kind(s) == FRAME;
  endfunction

  function automatic bit pick_entry(output int e);
    int span = traffic_last - traffic_first + 1;
    int start;
    if (span <= 0) return 0;
    start = $urandom_range(span - 1);
    for (int i = 0; i < span; i++) begin
      e = traffic_first + (start + i) % span;
      if (eligible(e)) return 1;
    end
    return 0;
  endfunction

  always @(negedge core_clk) begin
    if (frame_taken) begin
      frame_taken = 0;
      offering = 0;
      frame_valid = 0;
    end
    if (offering && pause_frames) begin
      offering = 0;
      frame_valid = 0;
      locked[offer_entry] = 0;
    end
    if (!offering && !pause_frames) begin
      int e;
      int s;
      e = -1;
      s = -1;
      if (directed.size() > 0) begin
        s = directed.pop_front();
        e = entry_of[entry_call_of_step(s)];
      end else if (frame_mode == FRAMES_RANDOM && !chance(frame_gap)) begin
        if (pick_entry(e)) s = entry_first(e) + next_step[e];
        else e = -1;
      end
      if (e >= 0) begin
        offering = 1;
        offer_entry = e;
        offer_step = s;
        locked[e] = 1;
        frame_valid = 1;
        frame_call = entry_call(e);
        frame_bits = step_bits(s);
      end
    end
  end

  function automatic int entry_call_of_step(input int s);
    for (int e = 0; e < entries; e++)
      if (s >= entry_first(e) && s < entry_first(e) + entry_count(e)) return entry_call(e);
    return 0;
  endfunction

  // symbol ready driver
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_DIRECT = 3;
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int stall_left = 0;

  always @(negedge core_clk) begin
    case (ready_mode)
      READY_LOW: sym_ready = 0;
      READY_HIGH: sym_ready = 1;
      READY_DIRECT: ;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          sym_ready = 0;
        end else if (chance(1) && chance(30)) begin
          stall_left = $urandom_range(300, 20);
          sym_ready = 0;
        end else begin
          sym_ready = chance(ready_percent);
        end
      end
    endcase
  end

  // core-side monitor
  logic held_sym_valid = 0;
  logic [40:0] held_symbol;

  always @(posedge core_clk) begin
    cycle++;
    if (core_low_edges() == CORE_STAGES + 1) drop_in_flight();

    if (checks_on) begin
      if (core_in_reset() && frame_ready === 1'b1) fail("frame_ready high while the core domain is in reset");
      if (core_in_reset() && sym_valid === 1'b1) fail("sym_valid high while the core domain is in reset");
      if (sym_valid === 1'b1 && symbols_blocked)
        fail("sym_valid high after a core reset before any frame was accepted");
      if (held_sym_valid && core_rst_n && !core_in_reset()) begin
        if (sym_valid !== 1'b1) fail("sym_valid fell before sym_ready");
        else if ({sym_call, sym_i, sym_q} !== held_symbol) fail("symbol changed while sym_valid waited for sym_ready");
      end
      if (frame_valid && frame_ready === 1'b1) accept_frame();
      else if (frame_valid) frame_waits++;
      if (sym_valid === 1'b1 && sym_ready) take_symbol();
    end
    held_sym_valid = sym_valid === 1'b1 && !sym_ready && core_rst_n;
    held_symbol = {sym_call, sym_i, sym_q};
  end

  task automatic accept_frame();
    int e = offer_entry;
    int s = offer_step;
    int call = entry_call(e);
    if (frames_blocked) fail($sformatf("frame of call %0d accepted while the core was in reset or enable was 0", call));
    if (debug) $display("%0d: accepted call %0d step %0d", cycle, call, s - entry_first(e));
    expect_steps[call].push_back(s);
    expect_accept[call].push_back(cycle);
    if (next_step[e] <= s - entry_first(e)) next_step[e] = s - entry_first(e) + 1;
    locked[e] = 0;
    frame_taken = 1;
    frames_accepted++;
    frames_since_reset++;
    frames_open++;
    symbols_blocked = 0;
    if (first_accept_cycle < 0) first_accept_cycle = cycle;
  endtask

  task automatic take_symbol();
    int call = sym_call;
    int e;
    int s;
    int n;
    logic [31:0] expected;
    e = entry_of[call];
    if (e < 0) begin
      fail($sformatf("symbol for call %0d, which was sent no frame", call));
      return;
    end
    if (expect_steps[call].size() == 0) begin
      fail($sformatf("symbol for call %0d with no frame of that call in flight", call));
      return;
    end
    s = expect_steps[call][0];
    n = symbol_count[call];
    if (open_call >= 0 && open_call != call)
      fail($sformatf("symbol of call %0d inside the eight symbols of call %0d", call, open_call));
    open_call = n == 7 ? -1 : call;
    if (step_kind(s) == RACE) begin
      if (race_choice[e] == 0 && n == 0) begin
        if ({sym_i, sym_q} == step_symbol(s, 0)) race_choice[e] = 1;
        else if ({sym_i, sym_q} == step_symbol(s + 1, 0)) race_choice[e] = 2;
        else race_choice[e] = 1;
        race_seen[race_choice[e]]++;
      end
      if (race_choice[e] == 2) s = s + 1;
    end
    expected = step_symbol(s, n);
    if ({sym_i, sym_q} !== expected)
      fail($sformatf("call %0d step %0d symbol %0d: expected (%0d, %0d), seen (%0d, %0d)",
                     call, s - entry_first(e), n, $signed(expected[31:16]), $signed(expected[15:0]),
                     $signed(sym_i), $signed(sym_q)));
    symbols_seen++;
    last_symbol_cycle = cycle;
    symbol_count[call]++;
    if (symbol_count[call] == 8) begin
      longint latency = cycle - expect_accept[call][0];
      frames_open--;
      last_latency[e] = int'(latency);
      symbol_count[call] = 0;
      void'(expect_steps[call].pop_front());
      void'(expect_accept[call].pop_front());
      if (step_kind(s) != RACE && step_kind(s) != ALTERNATE && done_step[e] <= s - entry_first(e))
        done_step[e] = s - entry_first(e) + 1;
      last_done_cycle[e] = cycle;
      if (step_error(s)) begin
        errors_since_reset++;
        if (latency > worst_error_latency) worst_error_latency = int'(latency);
        if (check_error_latency && latency > ERROR_FRAME_LIMIT)
          fail($sformatf("error frame of call %0d took %0d cycles", call, latency));
      end
    end
  endtask

  // A core reset drops every frame in flight, so each such call is read back
  // afterwards and must hold the context from before or after one of them.
  task automatic drop_in_flight();
    for (int call = 0; call < CALLS; call++) begin
      int e = entry_of[call];
      if (e < 0) continue;
      if (expect_steps[call].size() > 0 || cycle - last_done_cycle[e] < 8) begin
        resync[e] = 1;
        resync_low[e] = done_step[e];
        if (cycle - last_done_cycle[e] < 8 && resync_low[e] > 0) resync_low[e]--;
      end
      expect_steps[call].delete();
      expect_accept[call].delete();
      symbol_count[call] = 0;
    end
    frames_blocked = 1;
    symbols_blocked = 1;
    open_call = -1;
    frames_since_reset = 0;
    errors_since_reset = 0;
    frames_open = 0;
    core_reset_count++;
  endtask

  // AXI master
  bit axi_lock = 0;
  int axi_ready_percent = 100;
  int axi_skew = 0;
  int aw_taken = 0;
  int accesses_taken = 0;

  task automatic axi_acquire();
    while (axi_lock) @(posedge axi_clk);
    axi_lock = 1;
  endtask

  task automatic axi_release();
    axi_lock = 0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output int response);
    int generation;
    int waited = 0;
    int lag;
    axi_acquire();
    axi_step();
    generation = axi_reset_count;
    response = HUNG;
    lag = axi_skew ? $urandom_range(2) : 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    if (axi_skew && chance(50)) begin
      s_axi_awvalid = 1;
      s_axi_wvalid = lag == 0;
    end else begin
      s_axi_wvalid = 1;
      s_axi_awvalid = lag == 0;
    end
    forever begin
      @(posedge axi_clk);
      if (axi_reset_count != generation || !axi_rst_n) begin
        response = ABORTED;
        break;
      end
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) break;
      if (++waited > AXI_TIMEOUT) break;
      axi_step();
      if (lag > 0) begin
        lag--;
        if (lag == 0) begin
          s_axi_awvalid = 1;
          s_axi_wvalid = 1;
        end
      end
    end
    axi_step();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    if (response == HUNG && waited <= AXI_TIMEOUT) begin
      waited = 0;
      s_axi_bready = chance(axi_ready_percent);
      forever begin
        @(posedge axi_clk);
        if (axi_reset_count != generation || !axi_rst_n) begin
          response = ABORTED;
          break;
        end
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          response = s_axi_bresp;
          break;
        end
        if (++waited > AXI_TIMEOUT) break;
        axi_step();
        s_axi_bready = chance(axi_ready_percent);
      end
      axi_step();
      s_axi_bready = 0;
    end
    if (response == HUNG) fail($sformatf("AXI write to 0x%04h got no response", address));
    axi_release();
  endtask

  // With at_once set, the read is offered at the present drive point when it
  // lies in the high half of axi_clk.
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response,
                          input bit at_once = 0);
    int generation;
    int waited = 0;
    axi_acquire();
    if (!at_once || axi_clk !== 1'b1) axi_step();
    generation = axi_reset_count;
    response = HUNG;
    data = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    forever begin
      @(posedge axi_clk);
      if (axi_reset_count != generation || !axi_rst_n) begin
        response = ABORTED;
        break;
      end
      if (s_axi_arready === 1'b1) break;
      if (++waited > AXI_TIMEOUT) break;
    end
    axi_step();
    s_axi_arvalid = 0;
    if (response == HUNG && waited <= AXI_TIMEOUT) begin
      waited = 0;
      s_axi_rready = chance(axi_ready_percent);
      forever begin
        @(posedge axi_clk);
        if (axi_reset_count != generation || !axi_rst_n) begin
          response = ABORTED;
          break;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          response = s_axi_rresp;
          data = s_axi_rdata;
          break;
        end
        if (++waited > AXI_TIMEOUT) break;
        axi_step();
        s_axi_rready = chance(axi_ready_percent);
      end
      axi_step();
      s_axi_rready = 0;
    end
    if (response == HUNG) fail($sformatf("AXI read of 0x%04h got no response", address));
    axi_release();
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data,
                              input int expected = OKAY, input logic [3:0] strobe = 4'hF);
    int response;
    axi_write(address, data, strobe, response);
    if (response != expected && response != HUNG)
      fail($sformatf("AXI write to 0x%04h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input int expected_response = OKAY);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response == HUNG) return;
    if (response != expected_response)
      fail($sformatf("AXI read of 0x%04h: response %0d, expected %0d", address, response, expected_response));
    else if (data !== expected)
      fail($sformatf("AXI read of 0x%04h: 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // Context words 0 to 4 are staged and land with the next write of word 5,
  // so one word is written as itself and then word 5 of the same call with no
  // strobes. The lock keeps other context writes out of the pair. A pair that
  // a reset meets answers OKAY only when no reset came between its two writes,
  // and ABORTED when it may or may not have landed.
  bit load_lock = 0;

  task automatic context_write(input logic [15:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, output int response);
    int core_generation = core_reset_count;
    int axi_generation = axi_reset_count;
    int commit;
    while (load_lock) axi_step();
    load_lock = 1;
    if (address[4:2] == 3'd5) begin
      axi_write(address, data, strobe, response);
    end else begin
      axi_write(address, data, strobe, response);
      if (response == OKAY) begin
        axi_write({address[15:5], 5'h14}, 32'd0, 4'h0, commit);
        if (commit != OKAY) response = commit;
        else if (core_reset_count != core_generation || axi_reset_count != axi_generation) response = ABORTED;
      end
    end
    load_lock = 0;
  endtask

  // AXI-side monitor
  int writes_open = 0;
  int reads_open = 0;
  logic held_bvalid = 0;
  logic held_rvalid = 0;
  logic [1:0] held_bresp;
  logic [33:0] held_read;

  function automatic bit axi_in_reset();
    return axi_low_edges() > AXI_STAGES || (axi_rst_n && axi_since_rise() <= AXI_STAGES);
  endfunction

  // No handshake may complete after core edge 4 of core_rst_n low, one edge
  // before the core domain enters reset, until core edge 10 of the pin high.
  function automatic bit core_refuses();
    return core_low_edges() > CORE_LAST_HANDSHAKE ||
           (core_rst_n && core_since_rise() < CORE_FIRST_HANDSHAKE);
  endfunction

  longint take_edge = 0;
  longint answer_edge = 0;
  bit answer_due = 0;
  string write_text = "write to";
  string read_text = "read from";
  string high_text = "high";
  string low_text = "low";

  always @(posedge axi_clk) begin
    bit aw;
    bit w;
    bit ar;
    if (axi_low_edges() == AXI_STAGES + 1) begin
      writes_open = 0;
      reads_open = 0;
    end

    aw = s_axi_awvalid && s_axi_awready === 1'b1;
    w = s_axi_wvalid && s_axi_wready === 1'b1;
    ar = s_axi_arvalid && s_axi_arready === 1'b1;

    if (checks_on && axi_in_reset()) begin
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1 ||
          s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
        fail("AXI ready or valid output high while the AXI domain is in reset");
    end

    if (checks_on && !axi_in_reset() && axi_rst_n) begin
      if (s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
      if (aw != w) fail("write address and write data taken in different cycles");
      if ((aw || ar) && core_refuses())
        fail($sformatf("AXI %s 0x%04h taken at core edge %0d of core_rst_n %s", aw ? write_text : read_text,
                       aw ? s_axi_awaddr : s_axi_araddr, core_rst_n ? core_since_rise() : core_low_edges(),
                       core_rst_n ? high_text : low_text));
      if (s_axi_bvalid === 1'b1 && writes_open == 0) fail("write response without a write");
      if (s_axi_rvalid === 1'b1 && reads_open == 0) fail("read response without a read");
      if (held_bvalid && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
        fail("write response changed before s_axi_bready");
      if (held_rvalid && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== held_read))
        fail("read response changed before s_axi_rready");
      if (s_axi_bvalid === 1'b1 && s_axi_bready && writes_open > 0) writes_open--;
      if (s_axi_rvalid === 1'b1 && s_axi_rready && reads_open > 0) reads_open--;
      if ((aw || ar) && writes_open + reads_open > 0) fail("AXI access taken before the previous one was answered");
      if (ar && s_axi_awvalid && s_axi_wvalid && !aw) fail("read taken ahead of a write offered with it");
      if (s_axi_bvalid === 1'b1 && answer_due) begin
        answer_edge = core_edges;
        answer_due = 0;
      end
      if (aw || ar) begin
        accesses_taken++;
        take_edge = core_edges;
        answer_due = aw;
      end
      if (aw) begin
        writes_open++;
        aw_taken++;
        if (s_axi_awaddr[15:2] == ADDR_CTRL[15:2] && s_axi_wdata[0] && !core_in_reset()) frames_blocked = 0;
      end
      if (ar) reads_open++;
    end
    held_bvalid = checks_on && axi_rst_n && s_axi_bvalid === 1'b1 && !s_axi_bready;
    held_rvalid = checks_on && axi_rst_n && s_axi_rvalid === 1'b1 && !s_axi_rready;
    held_bresp = s_axi_bresp;
    held_read = {s_axi_rresp, s_axi_rdata};
  end

  // response time
  // Every access is answered within RESPONSE_LIMIT AXI cycles of being taken,
  // except a context commit (word 5) to a busy call. A frame of the call taken
  // in the first AXI cycles after the commit can still win the cycle, so the
  // commit is also exempt then. The count is of edges since the take, and a
  // valid raised at edge n is seen at edge n + 1.
  int response_wait = -1;
  int response_call;
  bit response_exempt;
  bit response_loaded;
  int response_worst = 0;
  int idle_writes_loaded = 0;

  function automatic int context_call(input logic [15:0] address);
    if (address[15:14] != 2'b01 || address[4:2] > 3'd5) return -1;
    return int'(address[13:5]);
  endfunction

  // The write-back follows the last symbol by a cycle or two.
  function automatic bit call_busy(input int call);
    int e;
    if (call < 0) return 0;
    e = entry_of[call];
    if (e < 0) return 0;
    return expect_steps[call].size() > 0 || cycle - last_done_cycle[e] <= 4;
  endfunction

  always @(posedge axi_clk) begin
    if (!checks_on || !axi_rst_n) begin
      response_wait = -1;
    end else if (response_wait >= 0) begin
      response_wait++;
      if (response_wait <= 4 && call_busy(response_call)) response_exempt = 1;
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) begin
        if (!response_exempt && response_wait - 1 > response_worst) response_worst = response_wait - 1;
        if (!response_exempt && response_call >= 0 && response_loaded) idle_writes_loaded++;
        response_wait = -1;
      end else if (response_wait > RESPONSE_LIMIT && !response_exempt) begin
        fail($sformatf("no AXI response %0d cycles after the access was taken", RESPONSE_LIMIT));
        response_wait = -1;
      end
    end

    if (checks_on && axi_rst_n && !axi_in_reset()) begin
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        response_wait = 0;
        response_call = s_axi_awaddr[4:2] == 3'd5 ? context_call(s_axi_awaddr) : -1;
        response_exempt = call_busy(response_call);
        response_loaded = frames_open >= ENGINES;
        if (debug && response_call >= 0)
          $display("%0d: context write to call %0d taken, %0d frames open, exempt %0d",
                   cycle, response_call, frames_open, response_exempt);
      end else if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        response_wait = 0;
        response_call = -1;
        response_exempt = 0;
        response_loaded = 0;
      end
    end
  end

  // resets: pins change at drive points, the AXI pin on axi_clk's high half
  task automatic core_reset_pulse(input int length);
    core_step();
    pause_frames = 1;
    core_rst_n = 0;
    core_step(length);
    core_rst_n = 1;
  endtask

  task automatic axi_reset_pulse(input int length);
    axi_step();
    axi_rst_n = 0;
    axi_reset_count++;
    drop_axi_outputs();
    repeat (length) axi_step();
    axi_rst_n = 1;
  endtask

  // Both pins fall together. Lengths are in cycles of each pin's own clock,
  // so a core length of twice the AXI length releases both pins together.
  task automatic both_reset_pulse(input int core_length, input int axi_length);
    int last = core_length > 2 * axi_length ? core_length : 2 * axi_length;
    axi_step();
    pause_frames = 1;
    core_rst_n = 0;
    axi_rst_n = 0;
    axi_reset_count++;
    drop_axi_outputs();
    for (int i = 1; i <= last; i++) begin
      core_step();
      if (i == core_length) core_rst_n = 1;
      if (i == 2 * axi_length) axi_rst_n = 1;
    end
  endtask

  task automatic drop_axi_outputs();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
  endtask

  // settings
  bit enable_expect = 0;

  task automatic write_settings();
    for (int p = 0; p < 6; p++) write_expect(ADDR_PROFILE + 4 * p, descriptors[p]);
    set_enable(1);
  endtask

  task automatic set_enable(input bit value);
    int response;
    axi_write(ADDR_CTRL, {31'h5A5A_5A5A, value}, 4'hF, response);
    if (response != OKAY) fail($sformatf("CTRL write answered %0d", response));
    enable_expect = value;
    if (!value) frames_blocked = 1;
  endtask

  task automatic check_reset_values();
    read_expect(ADDR_CTRL, 0);
    read_expect(ADDR_STATUS, 0);
    read_expect(ADDR_ERRORS, 0);
    read_expect(ADDR_FRAMES, 0);
    for (int p = 0; p < 6; p++) read_expect(ADDR_PROFILE + 4 * p, 0);
  endtask

  task automatic load_tables();
    int a = table_base;
    while (a < IMAGE_WORDS && image[a] !== 32'hFFFF_FFFF) begin
      int start = image[a][31:16];
      int length = image[a][15:0];
      for (int i = 0; i < length; i++) write_expect(ADDR_TABLE + 4 * (start + i), image[a + 1 + i]);
      a += 1 + length;
    end
  endtask

  task automatic load_contexts();
    for (int e = 0; e < entries; e++)
      for (int w = 0; w < 6; w++) write_expect(context_address(entry_call(e), w), chain_word(e, 0, w));
  endtask

  // scratch words: contexts of calls without a chain, a profile region nobody names
  logic [31:0] scratch [int];
  int scratch_calls [$];

  task automatic init_scratch();
    for (int call = CALLS - 1; call >= 0 && scratch_calls.size() < 4; call--)
      if (entry_of[call] < 0) scratch_calls.push_back(call);
    foreach (scratch_calls[j])
      for (int w = 0; w < 6; w++) scratch[context_address(scratch_calls[j], w)] = $urandom;
    if (scratch_profile < 6)
      for (int i = 0; i < 12; i++) scratch[ADDR_TABLE + 4 * (256 * scratch_profile + 23 * i)] = $urandom;
    foreach (scratch[address]) write_expect(16'(address), scratch[address]);
  endtask

  function automatic int random_scratch();
    int keys [$];
    foreach (scratch[address]) keys.push_back(address);
    return keys[$urandom_range(keys.size() - 1)];
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result = old;
    for (int b = 0; b < 4; b++) if (strobe[b]) result[8 * b +: 8] = data[8 * b +: 8];
    return result;
  endfunction

  task automatic check_scratch();
    foreach (scratch[address]) read_expect(16'(address), scratch[address]);
  endtask

  // A context word read while its call may be busy must be one of the chain's
  // contexts between the last finished step and the last accepted one.
  task automatic check_context_word(input int e, input int word);
    logic [31:0] data;
    int response;
    int low;
    int high;
    int generation = core_reset_count;
    bit found = 0;
    low = done_step[e] > 0 ? done_step[e] - 1 : 0;
    axi_read(context_address(entry_call(e), word), data, response);
    high = next_step[e];
    if (response == ABORTED || response == HUNG || resync[e]) return;
    if (core_reset_count != generation) return;
    if (response != OKAY) begin
      fail($sformatf("context read of call %0d answered %0d", entry_call(e), response));
      return;
    end
    for (int k = low; k <= high && k <= entry_count(e); k++)
      if (data === chain_word(e, k, word)) found = 1;
    if (!found)
      fail($sformatf("call %0d context word %0d reads 0x%08h, which no step from %0d to %0d leaves",
                     entry_call(e), word, data, low, high));
  endtask

  task automatic check_final_contexts(input int first, input int last);
    for (int e = first; e <= last; e++)
      for (int w = 0; w < 6; w++)
        read_expect(context_address(entry_call(e), w), chain_word(e, done_step[e], w));
  endtask

  // Read back each call that lost frames to a core reset and find the step
  // whose context it holds as a whole.
  task automatic resync_calls();
    for (int e = 0; e < entries; e++) begin
      logic [31:0] words [6];
      int response;
      int match = -1;
      if (!resync[e]) continue;
      for (int w = 0; w < 6; w++) begin
        axi_read(context_address(entry_call(e), w), words[w], response);
        if (response != OKAY) fail($sformatf("context read of call %0d answered %0d", entry_call(e), response));
      end
      for (int k = resync_low[e]; k <= next_step[e] && match < 0; k++) begin
        bit same = 1;
        for (int w = 0; w < 6; w++) if (words[w] !== chain_word(e, k, w)) same = 0;
        if (same) match = k;
      end
      if (match < 0) begin
        fail($sformatf("call %0d after core reset holds a context of no step from %0d to %0d (word 0 0x%08h, 3 0x%08h)",
                       entry_call(e), resync_low[e], next_step[e], words[0], words[3]));
        match = next_step[e];
      end
      next_step[e] = match;
      done_step[e] = match;
      resync[e] = 0;
    end
  endtask

  task automatic restore_after_core_reset();
    check_reset_values();
    resync_calls();
    write_settings();
  endtask

  // background AXI traffic on scratch words, registers and chain calls
  bit background_on = 0;
  bit background_busy = 0;

  task automatic background_access();
    logic [31:0] data;
    int response;
    int generation = core_reset_count;
    int axi_generation = axi_reset_count;
    int choice = $urandom_range(9);
    int address;
    background_busy = 1;
    case (choice)
      0, 1: begin
        logic [3:0] strobe = chance(50) ? 4'hF : 4'($urandom_range(15));
        logic [31:0] value = $urandom;
        address = random_scratch();
        if (context_call(16'(address)) >= 0) context_write(16'(address), value, strobe, response);
        else axi_write(16'(address), value, strobe, response);
        if (response == OKAY) scratch[address] = merge(scratch[address], value, strobe);
        else if (response == ABORTED) resolve_scratch(address, merge(scratch[address], value, strobe));
        else if (!(response == SLVERR && core_reset_count != generation))
          fail($sformatf("scratch write to 0x%04h answered %0d", address, response));
      end
      2, 3: begin
        address = random_scratch();
        axi_read(16'(address), data, response);
        if (response == OKAY && data !== scratch[address])
          fail($sformatf("scratch word 0x%04h reads 0x%08h, expected 0x%08h", address, data, scratch[address]));
        else if (response == SLVERR && (core_reset_count == generation || data !== 0))
          fail($sformatf("scratch read of 0x%04h answered SLVERR with 0x%08h", address, data));
      end
      4, 5: begin
        int e = traffic_first + $urandom_range(traffic_last - traffic_first);
        if (store_after && traffic_last >= traffic_first) check_context_word(e, $urandom_range(5));
      end
      6: begin
        int keys [$];
        foreach (table_expect[a]) keys.push_back(a);
        address = keys[$urandom_range(keys.size() - 1)];
        axi_read(ADDR_TABLE + 16'(4 * address), data, response);
        if (response == OKAY && data !== table_expect[address])
          fail($sformatf("table word %0d reads 0x%08h, expected 0x%08h", address, data, table_expect[address]));
      end
      7: register_check();
      8: begin
        logic [15:0] unmapped [8] = '{16'h0018, 16'h001C, 16'h0038, 16'h0080, 16'h0100, 16'h1FFC, 16'h8000, 16'hFFFC};
        if (chance(40)) address = context_address($urandom_range(511), $urandom_range(7, 6));
        else address = unmapped[$urandom_range(7)];
        if (chance(50)) begin
          axi_write(16'(address), $urandom, 4'hF, response);
          if (response == OKAY) fail($sformatf("write to unmapped 0x%04h answered OKAY", address));
        end else begin
          axi_read(16'(address), data, response);
          if (response == OKAY || data !== 0)
            if (response != ABORTED) fail($sformatf("read of unmapped 0x%04h answered %0d with 0x%08h", address, response, data));
        end
      end
      default: begin
        address = 16'h0040 + 4 * $urandom_range(15);
        if (chance(50)) begin
          axi_write(16'(address), $urandom, 4'hF, response);
          if (response == SLVERR && core_reset_count == generation) fail("write to a reserved register answered SLVERR");
        end else begin
          axi_read(16'(address), data, response);
          if (response == OKAY && data !== 0) fail($sformatf("reserved register 0x%04h reads 0x%08h", address, data));
        end
      end
    endcase
    background_busy = 0;
  endtask

  // A write cut off by an AXI reset may or may not have landed.
  task automatic resolve_scratch(input int address, input logic [31:0] landed);
    pending_resolve.push_back(address);
    pending_value[address] = landed;
  endtask

  task automatic resolve_pending();
    while (pending_resolve.size() > 0) begin
      int address = pending_resolve.pop_front();
      logic [31:0] data;
      int response;
      axi_read(16'(address), data, response);
      if (response != OKAY) fail($sformatf("scratch read of 0x%04h answered %0d", address, response));
      else if (data !== scratch[address] && data !== pending_value[address])
        fail($sformatf("scratch word 0x%04h holds 0x%08h, neither before nor after a cancelled write", address, data));
      else scratch[address] = data;
    end
  endtask

  task automatic register_check();
    logic [31:0] data;
    int response;
    int generation = core_reset_count;
    longint previous = frames_since_reset;
    int which = $urandom_range(5);
    case (which)
      0: begin
        axi_read(ADDR_ID, data, response);
        if (response == OKAY && data !== ID_VALUE) fail($sformatf("ID reads 0x%08h", data));
      end
      1: begin
        axi_read(ADDR_CONFIG, data, response);
        if (response == OKAY && data !== ENGINES) fail($sformatf("CONFIG reads 0x%08h", data));
      end
      2: begin
        axi_read(ADDR_CTRL | 16'($urandom_range(3)), data, response);
        if (response == OKAY && core_reset_count == generation && data !== 32'(enable_expect))
          fail($sformatf("CTRL reads 0x%08h", data));
      end
      3: begin
        int p = $urandom_range(5);
        axi_read(ADDR_PROFILE + 16'(4 * p), data, response);
        if (response == OKAY && core_reset_count == generation && !frames_blocked && data !== descriptors[p])
          fail($sformatf("PROFILE%0d reads 0x%08h, expected 0x%08h", p, data, descriptors[p]));
      end
      4: begin
        axi_read(ADDR_FRAMES, data, response);
        if (response == OKAY && core_reset_count == generation &&
            (longint'(data) + 2 < previous || longint'(data) > frames_since_reset))
          fail($sformatf("FRAMES reads %0d while %0d to %0d frames had been accepted", data, previous, frames_since_reset));
      end
      default: begin
        axi_read(ADDR_STATUS, data, response);
        if (response == OKAY && (data & ~32'h0001_0107) != 0) fail($sformatf("STATUS reads 0x%08h", data));
        if (chance(50)) begin
          axi_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, response);
          read_expect(ADDR_ID, ID_VALUE);
        end
      end
    endcase
  endtask

  initial begin
    wait (checks_on);
    forever begin
      if (background_on) begin
        background_access();
        repeat ($urandom_range(12)) axi_step();
      end else begin
        axi_step();
      end
    end
  end

  // chain writes issue context writes in chain order during random traffic
  bit chain_writes_on = 0;

  initial begin
    wait (checks_on);
    forever begin
      int e;
      e = -1;
      axi_step();
      if (!chain_writes_on) continue;
      for (int i = traffic_first; i <= traffic_last; i++)
        if (!locked[i] && !resync[i] && next_step[i] < entry_count(i) &&
            step_kind(entry_first(i) + next_step[i]) == WRITE) e = i;
      if (e >= 0) begin
        int s;
        int response;
        s = entry_first(e) + next_step[e];
        locked[e] = 1;
        context_write(16'(context_address(entry_call(e), step_word(s))), step_data(s), step_strobe(s), response);
        if (debug) $display("%0d: chain write call %0d word %0d data %08h strobe %h answered %0d",
                            cycle, entry_call(e), step_word(s), step_data(s), step_strobe(s), response);
        if (response == OKAY) begin
          next_step[e]++;
          done_step[e] = next_step[e];
        end else if (response != ABORTED) begin
          fail($sformatf("context write of call %0d answered %0d", entry_call(e), response));
        end
        locked[e] = 0;
      end
    end
  end

  function automatic bit chains_done(input int first, input int last);
    for (int e = first; e <= last; e++) if (next_step[e] < entry_count(e) || resync[e]) return 0;
    return 1;
  endfunction

  function automatic bit in_flight();
    for (int call = 0; call < CALLS; call++) if (expect_steps[call].size() > 0) return 1;
    return offering || directed.size() > 0;
  endfunction

  task automatic drain(input int limit = 100000);
    int waited = 0;
    while (in_flight() && waited < limit) begin
      core_step();
      waited++;
    end
    if (in_flight()) fail("frames still in flight when the bank should have drained");
    core_step(16);
  endtask

  task automatic wait_chains(input int first, input int last, input int limit);
    longint start = cycle;
    while (!chains_done(first, last) && cycle - start < limit) core_step(8);
    if (!chains_done(first, last)) fail("traffic did not complete");
  endtask

  task automatic stop_background();
    background_on = 0;
    chain_writes_on = 0;
    while (axi_lock || background_busy) axi_step();
  endtask

  task automatic final_checks(input int first, input int last);
    stop_background();
    frame_mode = FRAMES_DIRECTED;
    drain();
    read_expect(ADDR_STATUS, 0);
    read_expect(ADDR_FRAMES, 32'(frames_since_reset));
    read_expect(ADDR_ERRORS, 32'(errors_since_reset > 16'hFFFF ? 16'hFFFF : errors_since_reset));
    if (store_after) check_final_contexts(first, last);
    check_scratch();
  endtask

  // start-up: both resets from time 0, then load the image over AXI
  task automatic start_up();
    load_image();
    next_step = new[entries];
    done_step = new[entries];
    locked = new[entries];
    resync = new[entries];
    resync_low = new[entries];
    race_choice = new[entries];
    last_done_cycle = new[entries];
    last_latency = new[entries];
    for (int e = 0; e < entries; e++) begin
      next_step[e] = 0;
      done_step[e] = 0;
      locked[e] = 0;
      resync[e] = 0;
      resync_low[e] = 0;
      race_choice[e] = 0;
      last_latency[e] = 0;
      last_done_cycle[e] = -100;
    end
    foreach (symbol_count[call]) symbol_count[call] = 0;
    if (test_name == "reset_random") begin
      random_start_release();
    end else begin
      core_rst_n = 0;
      axi_rst_n = 0;
      repeat (24) core_step();
      axi_step();
      core_rst_n = 1;
      axi_rst_n = 1;
      checks_on = 1;
    end
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CONFIG, ENGINES);
    check_reset_values();
    load_tables();
    load_contexts();
    init_scratch();
    write_settings();
    pause_frames = 0;
  endtask

  // From a random start both pins are low from time 0 and rise after their
  // minimum lengths. The seed picks the order: the core pin first, both pins
  // together, or the core pin one cycle later so that both synchronizers
  // release on the same edge. Time 0 lies in the low half of axi_clk, so the
  // AXI pin here rises in that half. The outputs are checked from the edge at
  // which the core domain enters reset, and a frame is offered throughout.
  task automatic random_start_release();
    int axi_length = 2 * AXI_RESET_MIN;
    int core_length;
    int last;
    case ((seed - 1) % 3)
      0: core_length = CORE_RESET_MIN;
      1: core_length = axi_length;
      default: core_length = axi_length + 1;
    endcase
    last = core_length > axi_length ? core_length : axi_length;
    directed.push_back(entry_first(entries - 1));
    $display("random start: core pin low for %0d core cycles, AXI pin for %0d", core_length, AXI_RESET_MIN);
    for (int i = 1; i <= last; i++) begin
      core_step();
      if (i == CORE_STAGES) checks_on = 1;
      if (i == core_length) core_rst_n = 1;
      if (i == axi_length) axi_rst_n = 1;
    end
  endtask

  function automatic int pick_range(input int low, input int high);
    return low + $urandom_range(high - low);
  endfunction

  // tests
  task automatic test_workload();
    real per_frame;
    ready_mode = READY_HIGH;
    for (int e = 0; e < entries; e++) directed.push_back(entry_first(e));
    drain(400000);
    per_frame = real'(last_symbol_cycle - first_accept_cycle + 1) / real'(entries);
    $display("FIGURE cycles_per_frame %0.1f", per_frame);
    read_expect(ADDR_FRAMES, entries);
    read_expect(ADDR_ERRORS, 0);
    read_expect(ADDR_STATUS, 0);
  endtask

  task automatic test_traffic();
    traffic_first = 0;
    traffic_last = entries - 1;
    frame_gap = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    axi_ready_percent = 60;
    axi_skew = 1;
    write_and_read_together();
    frame_mode = FRAMES_RANDOM;

    // context writes to idle calls while frames keep every engine busy
    frame_gap = 0;
    idle_calls_only = 1;
    ready_mode = READY_HIGH;
    core_step(300);
    for (int i = 0; i < 24; i++) begin
      idle_context_write();
      repeat ($urandom_range(8)) axi_step();
    end
    $display("context writes to idle calls under load: %0d", idle_writes_loaded);
    if (idle_writes_loaded < 16) fail("too few context writes to idle calls met sustained traffic");
    idle_calls_only = 0;
    frame_gap = 30;
    ready_mode = READY_RANDOM;
    background_on = 1;
    chain_writes_on = 1;

    // enable cleared with frames in flight
    core_step(1500);
    stop_background();
    begin
      longint accepted;
      set_enable(0);
      accepted = frames_accepted;
      core_step(200);
      if (frames_accepted != accepted) fail("frames accepted after CTRL.enable was cleared");
      set_enable(1);
    end
    background_on = 1;
    chain_writes_on = 1;

    // a long stall at the symbol port must back up to frame_ready
    core_step(1000);
    begin
      longint accepted;
      ready_mode = READY_LOW;
      core_step(800);
      accepted = frames_accepted;
      core_step(800);
      if (frames_accepted != accepted) fail("frames still accepted 800 cycles into a symbol port stall");
      ready_mode = READY_RANDOM;
    end
    wait_chains(0, entries - 1, 200000);
    final_checks(0, entries - 1);
  endtask

  task automatic idle_context_write();
    int call = scratch_calls[$urandom_range(scratch_calls.size() - 1)];
    logic [15:0] address = 16'(context_address(call, $urandom_range(5)));
    logic [31:0] value = $urandom;
    logic [3:0] strobe = chance(50) ? 4'hF : 4'($urandom_range(1, 15));
    int response;
    context_write(address, value, strobe, response);
    if (response != OKAY) fail($sformatf("context write to idle call %0d answered %0d", call, response));
    else scratch[address] = merge(scratch[address], value, strobe);
  endtask

  // A write and a read offered in the same cycle: the write must go first.
  task automatic write_and_read_together();
    int address = random_scratch();
    logic [31:0] value = $urandom;
    bit wrote = 0;
    bit done = 0;
    int waited = 0;
    if (context_call(16'(address)) >= 0) address[4:2] = 3'd5;
    axi_acquire();
    axi_step();
    s_axi_awaddr = 16'(address);
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = 16'(address);
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_arvalid = 1;
    s_axi_bready = 1;
    s_axi_rready = 1;
    while (!done && waited < 1000) begin
      bit aw;
      bit ar;
      @(posedge axi_clk);
      aw = s_axi_awvalid && s_axi_awready === 1'b1;
      ar = s_axi_arvalid && s_axi_arready === 1'b1;
      waited++;
      if (ar && (s_axi_awvalid || !wrote)) fail("read taken before the write offered with it had been answered");
      if (s_axi_bvalid === 1'b1) wrote = 1;
      if (s_axi_rvalid === 1'b1) begin
        if (s_axi_rdata !== value) fail($sformatf("read after write together gave 0x%08h, expected 0x%08h", s_axi_rdata, value));
        done = 1;
      end
      axi_step();
      if (aw) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
      end
      if (ar) s_axi_arvalid = 0;
    end
    if (!done) fail("write and read offered together: no read response");
    drop_axi_outputs();
    scratch[address] = value;
    axi_release();
  endtask

  task automatic test_core_reset();
    int sweep_first;
    traffic_first = 0;
    traffic_last = 23;
    sweep_first = 24;
    frame_gap = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    frame_mode = FRAMES_RANDOM;
    background_on = 1;

    // resets in mid-traffic, each followed by an access in its first cycle
    for (int round = 0; round < 4; round++) begin
      core_step(pick_range(600, 1400));
      case (round)
        0: core_reset_pulse(CORE_RESET_MIN);
        1: core_reset_pulse(pick_range(9, 40));
        2: both_reset_pulse(CORE_RESET_MIN, AXI_RESET_MIN);
        default: core_reset_pulse(CORE_RESET_MIN);
      endcase
      pause_frames = 0;
      stop_background();
      resolve_pending();
      restore_after_core_reset();
      background_on = 1;
    end
    wait_chains(0, 23, 200000);
    final_checks(0, 23);
    read_expect(ADDR_TABLE + 16'(4 * 256), table_expect[256]);

    // core reset in each cycle around one call's context write-back
    write_back_sweep(sweep_first, entries - 1);

    setting_sweep();
    write_settings();
  endtask

  // A setting write offered in each core cycle from before a core reset to
  // after it. One taken up to edge 4 of the pin low is done and answered
  // OKAY, then cleared by the reset. None is taken from edge 5 of the pin low
  // to edge 9 of the pin high, and one taken after that stays.
  task automatic setting_sweep();
    for (int offset = -6; offset <= CORE_RESET_MIN + CORE_FIRST_HANDSHAKE + 2; offset++) begin
      int p = (offset + 6) % 7;
      logic [15:0] address = p == 6 ? ADDR_CTRL : ADDR_PROFILE + 16'(4 * p);
      logic [31:0] value = p == 6 ? 32'd1 : $urandom | 32'd1;
      logic [31:0] data;
      int response;
      longint taken;
      longint fall;
      longint rise;
      int low_edge;
      axi_step();
      fork
        begin
          if (offset > 0) core_step(offset);
          axi_write(address, value, 4'hF, response);
          taken = take_edge;
        end
        begin
          if (offset < 0) core_step(-offset);
          core_reset_pulse(CORE_RESET_MIN);
          rise = core_edges;
          fall = rise - CORE_RESET_MIN;
        end
      join
      pause_frames = 0;
      low_edge = int'(taken - fall);
      if (response != OKAY) fail($sformatf("setting 0x%04h taken %0d core edges after core_rst_n fell answered %0d",
                                           address, low_edge, response));
      axi_read(address, data, response);
      if (response != OKAY) fail($sformatf("read of setting 0x%04h answered %0d", address, response));
      if (low_edge <= CORE_LAST_HANDSHAKE) begin
        if (data !== 0)
          fail($sformatf("setting 0x%04h taken %0d core edges after core_rst_n fell reads 0x%08h after the reset",
                         address, low_edge, data));
      end else if (taken > rise && data !== value) begin
        fail($sformatf("setting 0x%04h taken at core edge %0d after core_rst_n rose reads 0x%08h, written 0x%08h",
                       address, taken - rise, data, value));
      end
      if (debug) $display("%0d: setting 0x%04h taken at edge %0d of the reset, reads 0x%08h", cycle, address, low_edge, data);
    end
  endtask

  task automatic write_back_sweep(input int first, input int last);
    int latency;
    int outcome [$];
    ready_mode = READY_HIGH;
    frame_mode = FRAMES_DIRECTED;
    directed.push_back(entry_first(first));
    while (done_step[first] == 0) core_step();
    latency = last_latency[first];
    for (int e = first + 1; e <= last; e++) begin
      int offset = latency - 16 + (e - first);
      logic [31:0] words [6];
      int response;
      int k = -1;
      longint accepted;
      directed.push_back(entry_first(e));
      while (next_step[e] == 0) core_step();
      accepted = cycle;
      while (cycle < accepted + offset - 1) core_step();
      core_reset_pulse(CORE_RESET_MIN);
      pause_frames = 0;
      if (e == first + 1) check_reset_values();
      for (int w = 0; w < 6; w++) begin
        axi_read(context_address(entry_call(e), w), words[w], response);
        if (response != OKAY) fail($sformatf("context read answered %0d", response));
      end
      for (int j = 0; j <= 1; j++) begin
        bit same = 1;
        for (int w = 0; w < 6; w++) if (words[w] !== chain_word(e, j, w)) same = 0;
        if (same && k < 0) k = j;
      end
      if (k < 0) begin
        fail($sformatf("call %0d: core reset %0d cycles after acceptance left a mixed context",
                       entry_call(e), offset));
      end else begin
        if (outcome.size() > 0 && outcome[outcome.size() - 1] > k)
          fail($sformatf("call %0d: write-back kept with an earlier reset but lost at offset %0d", entry_call(e), offset));
        outcome.push_back(k);
      end
      next_step[e] = k < 0 ? 1 : k;
      done_step[e] = next_step[e];
      resync[e] = 0;
      for (int w = 0; w < 6; w++)
        read_expect(context_address(entry_call(e - 1), w), chain_word(e - 1, done_step[e - 1], w));
      write_settings();
    end
    $display("write-back sweep: %0d cycles to the last symbol, resets from %0d to %0d cycles after acceptance",
             latency, latency - 15, latency - 16 + last - first);
    if (outcome.size() == 0 || outcome[0] != 0 || outcome[outcome.size() - 1] != 1)
      fail("the write-back sweep did not straddle the write-back");
    check_final_contexts(first, last);
  endtask

  task automatic test_axi_reset();
    traffic_first = 4;
    traffic_last = entries - 1;
    frame_gap = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    axi_ready_percent = 70;
    frame_mode = FRAMES_RANDOM;
    background_on = 1;
    chain_writes_on = 1;
    for (int h = 0; h < 4; h++) begin
      int s = entry_first(h);
      int response;
      int taken;
      bit finished;
      core_step(pick_range(300, 900));
      directed.push_back(s);
      while (next_step[h] == 0) core_step();
      stop_background();
      taken = aw_taken;
      finished = 0;
      fork
        begin
          context_write(16'(context_address(entry_call(h), step_word(s + 1))), step_data(s + 1), step_strobe(s + 1), response);
          finished = 1;
        end
      join_none
      while (aw_taken < taken + (step_word(s + 1) == 5 ? 1 : 2)) axi_step();
      core_step(6);
      axi_reset_pulse(h == 1 ? AXI_RESET_MIN + 7 : AXI_RESET_MIN);
      while (!finished) axi_step();
      if (response != ABORTED) fail($sformatf("held write of call %0d answered %0d across an AXI reset", entry_call(h), response));
      read_expect(ADDR_CTRL, 1);
      for (int p = 0; p < 6; p++) read_expect(ADDR_PROFILE + 4 * p, descriptors[p]);
      next_step[h] = 2;
      done_step[h] = 1;
      directed.push_back(s + 2);
      resolve_pending();
      background_on = 1;
      chain_writes_on = 1;
    end
    wait_chains(0, entries - 1, 200000);
    stop_background();
    drain();
    abandoned_writes();
    final_checks(0, entries - 1);
  endtask

  // writes abandoned by a master in reset
  // The slave raises its readies at one AXI edge (A0), and the master drops
  // its valids as axi_rst_n falls before the next (A1), so no handshake ever
  // takes the write. A slave that makes the access at A0 already does it
  // there, so each target is read back afterwards.
  localparam int ABANDON_TABLE_WORD = 1866;
  localparam logic [31:0] ABANDON_PROFILE_BEFORE = 32'h0013_0A27;

  task automatic abandoned_writes();
    int call = scratch_calls[0];
    logic [15:0] targets [3];
    logic [31:0] values [3] = '{32'hDEAD_BEEF, 32'h00FF_0F3F, 32'hBEEF_0000};
    targets[0] = ADDR_TABLE + 16'(4 * ABANDON_TABLE_WORD);
    targets[1] = ADDR_PROFILE + 16'(4 * 5);
    targets[2] = 16'(context_address(call, 5));
    if (scratch_profile != 5) fail("case image names profile 5, which the abandoned writes use as scratch");
    descriptors[5] = ABANDON_PROFILE_BEFORE;
    for (int both = 0; both < 2; both++)
      for (int k = 0; k < 3; k++) abandon_once(both, targets, k, values[k], call);
  endtask

  task automatic abandon_once(input bit both, input logic [15:0] targets [3], input int k, input logic [31:0] value,
                              input int call);
    string kinds [2] = '{"an AXI reset", "both resets"};
    string where = $sformatf("write of 0x%08h to 0x%04h abandoned in %s", value, targets[k], kinds[both]);
    bit answered = 0;

    // known values before, and for the load its first five words staged
    core_step(200);
    scratch[targets[0]] = $urandom;
    write_expect(targets[0], scratch[targets[0]]);
    write_expect(targets[1], descriptors[5]);
    for (int w = 0; w < 6; w++) begin
      scratch[context_address(call, w)] = $urandom;
      write_expect(16'(context_address(call, w)), scratch[context_address(call, w)]);
    end
    if (k == 2)
      for (int w = 0; w < 5; w++) write_expect(16'(context_address(call, w)), 32'hA000_0000 + w);

    // offer before A0, readies after it
    axi_acquire();
    axi_step();
    s_axi_awaddr = targets[k];
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    @(posedge axi_clk);
    axi_step();
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
      fail($sformatf("%s: readies not raised at the edge after the offer", where));

    // reset pins and dropped valids together, then minimum lengths
    if (both) begin
      pause_frames = 1;
      core_rst_n = 0;
    end
    axi_rst_n = 0;
    axi_reset_count++;
    drop_axi_outputs();
    for (int i = 1; i <= 2 * (AXI_RESET_MIN + RESPONSE_LIMIT); i++) begin
      core_step();
      if (s_axi_bvalid === 1'b1) answered = 1;
      if (i == CORE_RESET_MIN) core_rst_n = 1;
      if (i == 2 * AXI_RESET_MIN) axi_rst_n = 1;
    end
    axi_release();
    pause_frames = 0;
    if (answered) fail($sformatf("%s: write response given", where));

    // nothing done
    abandon_check(targets[0], scratch[targets[0]], where);
    abandon_check(targets[1], both ? 32'd0 : descriptors[5], where);
    check_load(call, where);
    if (both) restore_after_core_reset();

    // no staged word left for the next commit
    if (k == 2) begin
      write_expect(targets[2], 32'd0, OKAY, 4'h0);
      check_load(call, {where, ", then a commit"});
    end
  endtask

  task automatic abandon_check(input logic [15:0] address, input logic [31:0] expected, input string where);
    logic [31:0] data;
    int response;
    axi_read(address, data, response);
    if (response != OKAY || data !== expected)
      fail($sformatf("%s: 0x%04h reads 0x%08h (response %0d), expected 0x%08h", where, address, data, response, expected));
    if (scratch.exists(address)) scratch[address] = data;
  endtask

  task automatic check_load(input int call, input string where);
    logic [31:0] words [6];
    string seen = "";
    string stored = "";
    bit same = 1;
    for (int w = 0; w < 6; w++) begin
      int response;
      axi_read(16'(context_address(call, w)), words[w], response);
      if (response != OKAY || words[w] !== scratch[context_address(call, w)]) same = 0;
      seen = {seen, $sformatf(" %08h", words[w])};
      stored = {stored, $sformatf(" %08h", scratch[context_address(call, w)])};
    end
    if (!same) fail($sformatf("%s: call %0d context reads%s, expected%s", where, call, seen, stored));
    for (int w = 0; w < 6; w++) scratch[context_address(call, w)] = words[w];
  endtask

  // Every reset kind below the given one, in every core cycle of a window
  // write and read, and accesses offered while a reset is already low.
  task automatic window_sweep(input int kinds);
    int target_call = scratch_calls[0];
    logic [15:0] targets [2];
    targets[0] = 16'(context_address(target_call, 5));
    targets[1] = 16'(ADDR_TABLE + 4 * (256 * scratch_profile + 23));
    scratch[targets[0]] = 32'h1111_0000;
    scratch[targets[1]] = 32'h2222_0000;
    write_expect(targets[0], scratch[targets[0]]);
    write_expect(targets[1], scratch[targets[1]]);
    for (int kind = 0; kind < kinds; kind++)
      for (int target = 0; target < 2; target++)
        for (int is_read = 0; is_read < 2; is_read++)
          for (int offset = -10; offset < 24; offset++)
            sweep_once(kind, targets[target], is_read, offset);
  endtask

  task automatic test_reset_sweep();
    ready_mode = READY_HIGH;
    window_sweep(3);
    write_settings();
    check_scratch();
    for (int e = 0; e < entries; e++)
      for (int w = 0; w < 6; w++) read_expect(context_address(entry_call(e), w), chain_word(e, 0, w));
    foreach (table_expect[a]) if (a % 7 == 0) read_expect(ADDR_TABLE + 16'(4 * a), table_expect[a]);

    // resets at their minimum length from a random traffic state
    traffic_first = 0;
    traffic_last = entries - 1;
    frame_gap = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    frame_mode = FRAMES_RANDOM;
    background_on = 1;
    for (int round = 0; round < 3; round++) begin
      core_step(pick_range(200, 700));
      case (round)
        0: both_reset_pulse(CORE_RESET_MIN, AXI_RESET_MIN);
        1: axi_reset_pulse(AXI_RESET_MIN);
        default: core_reset_pulse(CORE_RESET_MIN);
      endcase
      pause_frames = 0;
      stop_background();
      resolve_pending();
      if (round != 1) restore_after_core_reset();
      background_on = 1;
    end

    // both released together with a frame offered in the first cycle
    core_step(400);
    stop_background();
    both_reset_pulse(2 * AXI_RESET_MIN, AXI_RESET_MIN);
    pause_frames = 0;
    restore_after_core_reset();
    wait_chains(0, entries - 1, 200000);
    final_checks(0, entries - 1);
  endtask

  // One access with one reset kind started a given number of core cycles
  // after the access; checks the answer, then the word.
  task automatic sweep_once(input int kind, input logic [15:0] address, input bit is_read, input int offset);
    logic [31:0] previous = scratch[address];
    logic [31:0] value = $urandom;
    logic [31:0] data;
    int response = HUNG;
    string kinds [5] = '{"a core reset", "an AXI reset", "both resets", "both resets released together",
                         "both resets ending on one edge"};
    string accesses [2] = '{"write", "read"};
    string where = offset < 0 ?
        $sformatf("window %s offered %0d cycles into %s", accesses[is_read], -offset, kinds[kind]) :
        $sformatf("%s %0d cycles into a window %s", kinds[kind], offset, accesses[is_read]);
    if (debug) $display("%0d: %s", cycle, where);
    fork
      begin
        if (offset < 0) core_step(-offset);
        if (is_read) axi_read(address, data, response);
        else axi_write(address, value, 4'hF, response);
      end
      begin
        axi_step();
        if (offset > 0) core_step(offset);
        case (kind)
          0: core_reset_pulse(CORE_RESET_MIN);
          1: axi_reset_pulse(AXI_RESET_MIN);
          2: both_reset_pulse(CORE_RESET_MIN, AXI_RESET_MIN);
          3: both_reset_pulse(2 * AXI_RESET_MIN, AXI_RESET_MIN);
          default: both_reset_pulse(2 * AXI_RESET_MIN + 2, AXI_RESET_MIN);
        endcase
      end
    join
    pause_frames = 0;
    if (kind == 0 && response != OKAY && response != SLVERR) fail($sformatf("%s: answered %0d", where, response));
    if (is_read && response == OKAY && data !== previous)
      fail($sformatf("%s: read of 0x%04h gave 0x%08h, expected 0x%08h", where, address, data, previous));
    if (is_read && response == SLVERR && data !== 0) fail($sformatf("%s: SLVERR with data 0x%08h", where, data));
    begin
      logic [31:0] stored;
      int answer;
      axi_read(address, stored, answer);
      if (answer != OKAY) fail($sformatf("%s: read of 0x%04h after the reset answered %0d", where, address, answer));
      else if (is_read && stored !== previous)
        fail($sformatf("%s: word 0x%04h changed by a read", where, address));
      else if (!is_read && response == OKAY && stored !== value)
        fail($sformatf("%s: write to 0x%04h answered OKAY but did not land", where, address));
      else if (!is_read && response == SLVERR && stored !== previous)
        fail($sformatf("%s: write to 0x%04h answered SLVERR but landed (0x%08h before, 0x%08h written, 0x%08h read)",
                       where, address, previous, value, stored));
      else if (!is_read && response == ABORTED && stored !== previous && stored !== value)
        fail($sformatf("%s: word 0x%04h holds 0x%08h after a cancelled write", where, address, stored));
      scratch[address] = stored;
    end
  endtask

  // Resets at their minimum lengths in traffic, alone and together, with the
  // request toggles at 0 and at 1. Each reset follows a write whose replay
  // would show: a descriptor write before a core reset (the descriptor must
  // read 0 afterwards) and an ERRORS clear before an AXI reset, with error
  // frames counted in between.
  localparam int EVENT_CORE = 0;
  localparam int EVENT_AXI = 1;
  localparam int EVENT_BOTH = 2;
  localparam int EVENT_RELEASE = 3;

  task automatic test_reset_random();
    int events [$];
    traffic_first = 0;
    traffic_last = entries - 1;
    frame_gap = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    axi_ready_percent = 70;
    frame_mode = FRAMES_RANDOM;
    background_on = 1;
    chain_writes_on = 1;

    for (int toggle = 0; toggle < 2; toggle++) begin
      for (int kind = EVENT_CORE; kind <= EVENT_BOTH; kind++) events.push_back(kind | toggle << 4);
      for (int lag = -3; lag <= 3; lag++) events.push_back(EVENT_RELEASE | toggle << 4 | (lag + 8) << 8);
    end
    events.shuffle();
    foreach (events[i]) reset_event(events[i] & 15, events[i] >> 4 & 1, (events[i] >> 8) - 8);

    // window accesses cut by every reset kind
    pause_frames = 1;
    drain();
    stop_background();
    frame_mode = FRAMES_DIRECTED;
    ready_mode = READY_HIGH;
    pause_frames = 0;
    window_sweep(5);
    write_settings();
    check_scratch();
    foreach (table_expect[a]) read_expect(ADDR_TABLE + 16'(4 * a), table_expect[a]);

    frame_mode = FRAMES_RANDOM;
    ready_mode = READY_RANDOM;
    background_on = 1;
    chain_writes_on = 1;
    wait_chains(0, entries - 1, 300000);
    final_checks(0, entries - 1);
  endtask

  // Both toggles are 0 after both resets and flip once for each access, so
  // one extra read sets the value that they hold after the write that comes
  // next.
  int toggle_base = 0;

  task automatic last_write(input int toggle, input logic [15:0] address, input logic [31:0] data);
    if ((accesses_taken - toggle_base + 1) % 2 != toggle) read_expect(ADDR_ID, ID_VALUE);
    write_expect(address, data);
  endtask

  task automatic reset_event(input int kind, input int toggle, input int lag);
    string names [4] = '{"core reset", "AXI reset", "both resets", "both resets, core pin released late by"};
    core_step(pick_range(300, 900));
    if (kind == EVENT_RELEASE) $display("%0d: %s %0d, toggle %0d", cycle, names[kind], lag, toggle);
    else $display("%0d: %s, toggle %0d", cycle, names[kind], toggle);

    if (kind == EVENT_AXI) begin
      longint start;
      pause_frames = 1;
      drain();
      stop_background();
      last_write(toggle, ADDR_ERRORS, $urandom);
      errors_since_reset = 0;
      pause_frames = 0;
      start = cycle;
      while (errors_since_reset < 2 && cycle - start < 40000) core_step();
      if (errors_since_reset < 2) fail("too few error frames before the AXI reset");
      core_step(pick_range(0, 100));
      axi_reset_pulse(AXI_RESET_MIN);
      read_expect(ADDR_CTRL, 1);
      for (int p = 0; p < 6; p++) read_expect(ADDR_PROFILE + 4 * p, descriptors[p]);
      pause_frames = 1;
      drain();
      read_expect(ADDR_ERRORS, 32'(errors_since_reset));
      pause_frames = 0;
    end else begin
      int p = $urandom_range(4);
      stop_background();
      last_write(toggle, ADDR_PROFILE + 16'(4 * p), descriptors[p]);
      core_step(pick_range(0, 100));
      case (kind)
        EVENT_CORE: core_reset_pulse(CORE_RESET_MIN);
        EVENT_BOTH: both_reset_pulse(CORE_RESET_MIN, AXI_RESET_MIN);
        default: both_reset_pulse(2 * AXI_RESET_MIN + lag, AXI_RESET_MIN);
      endcase
      if (kind != EVENT_CORE) toggle_base = accesses_taken;
      pause_frames = 0;
      restore_after_core_reset();
    end
    background_on = 1;
    chain_writes_on = 1;
  endtask

  task automatic test_collisions();
    int race_offset = -6;
    ready_mode = READY_HIGH;
    frame_mode = FRAMES_DIRECTED;

    // same call back to back, and two calls interleaved
    for (int f = 0; f < 4; f++) directed.push_back(entry_first(0) + f);
    for (int f = 0; f < 4; f++) directed.push_back(entry_first(1) + f);
    for (int f = 0; f < 4; f++) begin
      directed.push_back(entry_first(2) + f);
      directed.push_back(entry_first(3) + f);
    end
    while (in_flight()) begin
      check_context_word($urandom_range(3), $urandom_range(5));
    end

    // frame, then a write to the busy call, then a frame offered while the write waits
    for (int e = 4; e < 10; e++) begin
      int first = entry_first(e);
      directed.push_back(first);
      for (int round = 0; round < 2; round++) begin
        int s = first + 2 * round;
        int response;
        int taken;
        bit finished;
        while (next_step[e] <= 2 * round) core_step();
        taken = aw_taken;
        finished = 0;
        fork
          begin
            context_write(16'(context_address(entry_call(e), step_word(s + 1))), step_data(s + 1), step_strobe(s + 1), response);
            finished = 1;
          end
        join_none
        while (aw_taken < taken + (step_word(s + 1) == 5 ? 1 : 2)) axi_step();
        core_step(4);
        if (expect_steps[entry_call(e)].size() == 0)
          fail($sformatf("frame of call %0d finished before the write could be held", entry_call(e)));
        directed.push_back(s + 2);
        while (!finished) axi_step();
        if (response != OKAY) fail($sformatf("write to busy call %0d answered %0d", entry_call(e), response));
      end
      while (next_step[e] < entry_count(e)) core_step();
    end
    drain();

    // write to an idle call, then its frame
    for (int e = 10; e < 16; e++) begin
      int first = entry_first(e);
      for (int round = 0; round < 2; round++) begin
        int s = first + 2 * round;
        int response;
        context_write(16'(context_address(entry_call(e), step_word(s))), step_data(s), step_strobe(s), response);
        if (response != OKAY) fail($sformatf("write to idle call %0d answered %0d", entry_call(e), response));
        next_step[e] = 2 * round + 1;
        directed.push_back(s + 1);
      end
    end
    drain();

    // frame and write offered together, one call per offset
    for (int e = 16; e < entries - 3; e++) begin
      int first = entry_first(e);
      int response;
      directed.push_back(first);
      drain();
      race(e, race_offset);
      race_offset++;
    end
    drain();
    $display("race outcomes: write first %0d, frame first %0d", race_seen[1], race_seen[2]);
    if (race_seen[1] == 0 || race_seen[2] == 0) fail("the race sweep did not reach both orders");
    for (int e = 0; e < entries - 3; e++) done_step[e] = entry_count(e);

    // context reads of a call across its write-back
    read_sweep(entries - 3, entries - 2, entries - 1);
    final_checks(0, entries - 1);
  endtask

  // Each target frame is stopped with its eighth symbol pending: two filler
  // frames fill the 16-symbol queue, seven symbols leave, and the target's
  // first seven take their places. A read of the target is then offered, and
  // sym_ready rises one core cycle later at each step, which lets the eighth
  // symbol in and so releases the write-back. Early releases must give the new
  // word and late ones the old. Both are required, so some step put the
  // write-back in the read's own cycle.
  task automatic read_sweep(input int filler_a, input int filler_b, input int target);
    int call = entry_call(target);
    int first_offset = 0;
    int last_new = -1000;
    int first_old = 1000;
    string line = "";
    ready_mode = READY_DIRECT;
    sym_ready = 0;
    for (int k = 0; k < entry_count(target); k++) begin
      int word = (k + 1) % 6;
      logic [31:0] old_word = chain_word(target, k, word);
      logic [31:0] new_word = chain_word(target, k + 1, word);
      logic [31:0] data;
      int response;
      int offered = -1;
      int released = -1;
      int answered = -1;
      longint symbols;

      // fillers into the queue, then the target behind them
      directed.push_back(entry_first(filler_a) + k);
      directed.push_back(entry_first(filler_b) + k);
      while (next_step[filler_b] <= k) core_step();
      core_step(ERROR_FRAME_LIMIT);
      directed.push_back(entry_first(target) + k);
      while (next_step[target] <= k) core_step();
      core_step(ERROR_FRAME_LIMIT);

      // seven symbols out, then one frame time for the back end to refill
      symbols = symbols_seen;
      sym_ready = 1;
      while (symbols_seen < symbols + 7) core_step();
      sym_ready = 0;
      core_step(320);
      if (symbols_seen != symbols + 7) fail("symbols left with sym_ready low");

      // read offered, sym_ready released k core cycles into the sweep window
      axi_step();
      fork
        begin
          core_step(4);
          axi_read(context_address(call, word), data, response);
        end
        begin
          core_step(k);
          sym_ready = 1;
        end
        begin
          int edges = 0;
          while (answered < 0 || released < 0) begin
            @(posedge core_clk);
            if (offered < 0 && s_axi_arvalid) offered = edges;
            if (released < 0 && sym_ready) released = edges;
            if (s_axi_rvalid === 1'b1 && s_axi_rready) answered = edges;
            edges++;
          end
        end
      join
      if (k == 0) first_offset = released - offered;
      if (released - offered != first_offset + k) fail("read sweep offsets are not one core cycle apart");

      // old or new word, whole
      if (response != OKAY) begin
        fail($sformatf("context read of call %0d answered %0d", call, response));
      end else if (data !== old_word && data !== new_word) begin
        fail($sformatf("call %0d word %0d read with sym_ready rising %0d cycles after it: 0x%08h, old 0x%08h, new 0x%08h",
                       call, word, released - offered, data, old_word, new_word));
      end else if (old_word !== new_word) begin
        if (data === new_word) last_new = k;
        else if (first_old > k) first_old = k;
      end
      line = {line, $sformatf(" %0d:%s%0d", released - offered,
                              data !== old_word && data !== new_word ? "X" : old_word === new_word ? "=" :
                              data === new_word ? "N" : "O", answered - offered)};

      ready_mode = READY_HIGH;
      drain();
      ready_mode = READY_DIRECT;
      sym_ready = 0;
      if (last_done_cycle[filler_a] > last_done_cycle[target] || last_done_cycle[filler_b] > last_done_cycle[target])
        fail($sformatf("step %0d of call %0d left ahead of a filler frame", k, call));
      check_final_contexts(target, target);
    end
    ready_mode = READY_HIGH;
    $display("read sweep (sym_ready after arvalid:outcome read latency):%s", line);
    if (last_new < 0 || first_old >= entry_count(target) || last_new > first_old)
      fail("the read sweep did not straddle the write-back");
  endtask

  // The staged word goes first, and the commit races the frame.
  task automatic race(input int e, input int offset);
    int s = entry_first(e) + 1;
    int word = step_word(s);
    int response;
    if (word != 5) write_expect(16'(context_address(entry_call(e), word)), step_data(s), OKAY, step_strobe(s));
    axi_step();
    fork
      begin
        core_step(offset > 0 ? offset : 0);
        directed.push_back(s);
      end
      begin
        core_step(offset < 0 ? -offset : 0);
        axi_write(16'(context_address(entry_call(e), 5)), word == 5 ? step_data(s) : 32'd0,
                  word == 5 ? step_strobe(s) : 4'h0, response);
      end
    join
    if (response != OKAY) fail($sformatf("racing write to call %0d answered %0d", entry_call(e), response));
    while (in_flight()) core_step();
    next_step[e] = 3;
    done_step[e] = 3;
  endtask

  task automatic table_rewrite(input int first, input int last);
    bit stop = 0;
    traffic_first = first;
    traffic_last = last;
    ready_mode = READY_HIGH;
    frame_gap = 0;
    frame_mode = FRAMES_RANDOM;
    fork
      begin
        int keys [$];
        int index = 0;
        foreach (table_expect[a]) if (a < 256 * 2 && (a % 256) < 200) keys.push_back(a);
        while (!stop) begin
          int a = keys[index];
          write_expect(ADDR_TABLE + 16'(4 * a), table_expect[a]);
          index = (index + 1) % keys.size();
        end
      end
      begin
        wait_chains(first, last, 400000);
        stop = 1;
      end
    join
    frame_mode = FRAMES_DIRECTED;
    drain();
  endtask

  // The image's first chains run under table rewrites. Each later chain is
  // one frame racing a whole load of its call's six words, with the frame
  // offered one core cycle later for each call.
  localparam int LOAD_LEAD = 6;

  task automatic test_context_atomic();
    int rewrite_calls = int'(case_parameter);
    table_rewrite(0, rewrite_calls - 1);

    ready_mode = READY_HIGH;
    for (int e = rewrite_calls; e < entries; e++) load_race(e, e - rewrite_calls - LOAD_LEAD);
    $display("load sweep outcomes: new context %0d, old context %0d", race_seen[1], race_seen[2]);
    if (race_seen[1] == 0 || race_seen[2] == 0) fail("the load sweep did not reach both outcomes");
    for (int e = rewrite_calls; e < entries; e++) begin
      next_step[e] = 2;
      done_step[e] = 2;
    end

    staging_checks();
    final_checks(0, entries - 1);
  endtask

  task automatic load_race(input int e, input int offset);
    int s = entry_first(e);
    int load = int'(step_data(s));
    axi_step();
    fork
      begin
        if (offset > 0) core_step(offset);
        directed.push_back(s);
      end
      begin
        if (offset < 0) core_step(-offset);
        for (int w = 0; w < 6; w++) write_expect(16'(context_address(entry_call(e), w)), image[pool_base + 6 * load + w]);
      end
    join
    while (in_flight()) core_step();
    if (debug) $display("%0d: call %0d frame offered %0d cycles into its load: %s context", cycle, entry_call(e),
                        offset, race_choice[e] == 1 ? "new" : "old");
  endtask

  task automatic check_call(input int call);
    for (int w = 0; w < 6; w++) read_expect(16'(context_address(call, w)), scratch[context_address(call, w)]);
  endtask

  // Staging rules on calls without frames, each checked on the stored words
  task automatic staging_checks();
    int x = scratch_calls[0];
    int y = scratch_calls[1];
    int z = scratch_calls[2];
    logic [31:0] a = $urandom;
    logic [31:0] b = $urandom;
    logic [31:0] c = $urandom;
    logic [31:0] load [6];

    // a staged word reads as stored until the commit
    write_expect(16'(context_address(x, 2)), a);
    read_expect(16'(context_address(x, 2)), scratch[context_address(x, 2)]);
    write_expect(16'(context_address(x, 5)), 32'd0, OKAY, 4'h0);
    scratch[context_address(x, 2)] = a;
    check_call(x);

    // the commit names the call, not the staged write
    write_expect(16'(context_address(x, 1)), b);
    write_expect(16'(context_address(y, 5)), 32'd0, OKAY, 4'h0);
    scratch[context_address(y, 1)] = b;
    check_call(x);
    check_call(y);

    // a rewrite replaces data and strobes, and word 5 keeps its own strobes
    write_expect(16'(context_address(y, 3)), a);
    write_expect(16'(context_address(y, 3)), c, OKAY, 4'h1);
    write_expect(16'(context_address(y, 5)), b, OKAY, 4'h6);
    scratch[context_address(y, 3)] = merge(scratch[context_address(y, 3)], c, 4'h1);
    scratch[context_address(y, 5)] = merge(scratch[context_address(y, 5)], b, 4'h6);
    check_call(y);

    // the commit empties the buffer
    write_expect(16'(context_address(z, 5)), 32'd0, OKAY, 4'h0);
    check_call(z);

    // a whole load with byte strobes
    for (int w = 0; w < 6; w++) begin
      logic [3:0] strobe = 4'($urandom_range(15));
      load[w] = $urandom;
      write_expect(16'(context_address(z, w)), load[w], OKAY, strobe);
      scratch[context_address(z, w)] = merge(scratch[context_address(z, w)], load[w], strobe);
    end
    check_call(z);

    // a load cut short by any reset leaves the stored words
    for (int kind = 0; kind < 3; kind++) begin
      for (int w = 0; w < 5; w++) write_expect(16'(context_address(z, w)), $urandom);
      case (kind)
        0: axi_reset_pulse(AXI_RESET_MIN);
        1: core_reset_pulse(CORE_RESET_MIN);
        default: both_reset_pulse(CORE_RESET_MIN, AXI_RESET_MIN);
      endcase
      pause_frames = 0;
      write_expect(16'(context_address(z, 5)), 32'd0, OKAY, 4'h0);
      check_call(z);
      if (kind > 0) write_settings();
    end
  endtask

  task automatic test_errors();
    int good_first = 8;
    int variant = entries - 1;
    int bad [$];
    int good [$];
    longint start;
    int frames;
    ready_mode = READY_HIGH;
    check_error_latency = 1;

    // error frames interleaved with worst-case frames of other calls
    for (int e = 0; e < good_first; e++)
      for (int f = 0; f < entry_count(e); f++) bad.push_back(entry_first(e) + f);
    for (int f = 0; f < 2; f++)
      for (int e = good_first; e < variant; e++) good.push_back(entry_first(e) + f);
    frames = bad.size() + good.size();
    while (bad.size() + good.size() > 0) begin
      if (good.size() > 0) directed.push_back(good.pop_front());
      if (bad.size() > 0) directed.push_back(bad.pop_front());
    end
    while (first_accept_cycle < 0) core_step();
    start = first_accept_cycle;
    drain();
    $display("error frames: slowest %0d cycles, %0d frames in %0d cycles",
             worst_error_latency, frames, last_symbol_cycle - start);
    if (last_symbol_cycle - start > 320 * frames + ERROR_FRAME_LIMIT)
      fail($sformatf("%0d frames with error frames among them took %0d cycles", frames, last_symbol_cycle - start));

    // invalid descriptors written to the profile of the last call
    for (int f = 0; f < entry_count(variant); f++) begin
      descriptors[4] = image[18 + f];
      write_expect(ADDR_PROFILE + 16, descriptors[4]);
      directed.push_back(entry_first(variant) + f);
      drain();
    end

    read_expect(ADDR_ERRORS, 32'(errors_since_reset));
    write_expect(ADDR_ERRORS, $urandom);
    errors_since_reset = 0;
    read_expect(ADDR_ERRORS, 0);
    final_checks(0, entries - 1);
  endtask

  // resets across the back end's context read and write-back
  // A group is four calls whose frames take one search time. The fourth
  // frame waits at the port for an engine, so it is accepted at the edge
  // after the target's hand-off edge. The read takes the hand-off cycle and
  // the two after it, and the write edge follows the target's eighth symbol
  // at the port by WRITE_LAG edges. The engines' table slots alternate from
  // the core reset, so both marks depend on the parity of the target's
  // acceptance against the last release of core_rst_n. Two groups without a
  // reset measure them for each parity.
  localparam int HANDOFF_CORE = 0;
  localparam int HANDOFF_AXI = 1;
  localparam int HANDOFF_BOTH = 2;
  localparam int GROUP = 4;
  localparam int READ_CYCLES = 3;
  localparam int WRITE_CYCLES = 2;
  localparam int WRITE_LAG = 1;
  localparam int READ_FIRST = -2;
  localparam int READ_LAST = 4;
  localparam int WRITE_FIRST = -3;
  localparam int WRITE_LAST = 2;
  localparam longint NEVER = 64'd1 << 40;

  int handoff_lead [2];
  int symbol_lead [2];
  longint core_release = 0;
  int axi_rising_parity;
  int read_hits [READ_CYCLES];
  int write_hits [WRITE_CYCLES];
  longint fourth_taken;
  longint domain_entry;

  always @(posedge core_rst_n) core_release = cycle;

  // One core cycle, noting the fourth frame's acceptance before the reset
  task automatic group_step(input int fourth);
    core_step();
    if (fourth_taken < 0 && next_step[fourth] > 0 && cycle < domain_entry) fourth_taken = cycle;
  endtask

  task automatic read_words(input int e, output logic [31:0] words [6]);
    int response;
    for (int w = 0; w < 6; w++) begin
      axi_read(context_address(entry_call(e), w), words[w], response);
      if (response != OKAY) fail($sformatf("context read of call %0d answered %0d", entry_call(e), response));
    end
  endtask

  task automatic expect_context(input int e, input int k, input string where);
    logic [31:0] words [6];
    read_words(e, words);
    for (int w = 0; w < 6; w++)
      if (words[w] !== chain_word(e, k, w))
        fail($sformatf("%s: call %0d word %0d reads 0x%08h, expected 0x%08h (chain context %0d)",
                       where, entry_call(e), w, words[w], chain_word(e, k, w), k));
  endtask

  // A core reset between groups, released on the other parity
  task automatic shift_slot_phase();
    int length;
    core_step();
    length = (cycle + CORE_RESET_MIN) % 2 == core_release % 2 ? CORE_RESET_MIN + 1 : CORE_RESET_MIN;
    core_rst_n = 0;
    core_step(length);
    core_rst_n = 1;
    write_settings();
  endtask

  // One group. With a reset, its domain enters reset at the given number of
  // edges after the hand-off (window 0) or after the write edge (window 1).
  task automatic handoff_group(input int kind, input int group, input bit with_reset, input int window,
                               input int offset, input string where);
    int e = GROUP * group;
    int fall_lead = kind == HANDOFF_AXI ? 2 * AXI_STAGES + 2 : CORE_STAGES + 1;
    int core_length = kind == HANDOFF_AXI ? 0 : CORE_RESET_MIN;
    int axi_length = kind == HANDOFF_CORE ? 0 : 2 * AXI_RESET_MIN;
    int parity = -1;
    int phase;
    int entry;
    bit landed;
    longint accepted;
    longint fall = -1;
    longint last;
    longint write_edge;
    logic [31:0] data;
    int response;

    // The pin of an AXI reset changes in the high half of axi_clk only, so
    // the target is accepted on the parity that puts the wanted edge there.
    // The hand-off keeps to one slot phase, so half the edges need the slot
    // phase moved against axi_clk first. A timing group takes the slot phase
    // of its own number.
    for (int attempt = 0; attempt < 2 && parity < 0; attempt++) begin
      if (attempt > 0) shift_slot_phase();
      for (int option = 0; option < 2 && parity < 0; option++) begin
        int candidate = (group + option) % 2;
        phase = int'((candidate - core_release % 2 + 2) % 2);
        if (!with_reset) begin
          if (phase == group) parity = candidate;
        end else begin
          entry = window == 0 ? handoff_lead[phase] - 1 + offset : symbol_lead[phase] + WRITE_LAG + offset;
          if (kind == HANDOFF_CORE || (candidate + entry - fall_lead) % 2 == axi_rising_parity) parity = candidate;
        end
      end
    end
    if (parity < 0) fail($sformatf("%s: no acceptance parity reaches the wanted edge", where));

    fourth_taken = -1;
    domain_entry = NEVER;
    @(posedge core_clk);
    #1;
    if (cycle % 2 != parity) begin
      @(posedge core_clk);
      #1;
    end
    for (int k = 0; k < GROUP; k++) directed.push_back(entry_first(e + k));
    while (next_step[e] == 0) group_step(e + 3);
    accepted = cycle;
    if (accepted % 2 != parity) fail($sformatf("%s: target accepted on the wrong parity", where));

    // reset
    if (with_reset) begin
      fall = accepted + entry - fall_lead;
      domain_entry = kind == HANDOFF_AXI ? NEVER : fall + CORE_STAGES + 1;
      if (fall <= cycle) fail($sformatf("%s: reset due before the target was seen", where));
      while (cycle < fall) group_step(e + 3);
      if (kind != HANDOFF_CORE && axi_clk !== 1'b1) fail($sformatf("%s: AXI pin would change in the low half", where));
      write_edge = accepted + symbol_lead[phase] + WRITE_LAG;
      landed = kind == HANDOFF_AXI || write_edge < domain_entry;
      if (kind != HANDOFF_AXI) core_rst_n = 0;
      if (kind != HANDOFF_CORE) begin
        axi_rst_n = 0;
        axi_reset_count++;
        drop_axi_outputs();
      end

      // The next frame of the target is offered in the first cycle after
      // the core reset ends, or of the AXI reset alone.
      for (int i = 1; i <= (core_length > axi_length ? core_length : axi_length); i++) begin
        if (i == (kind == HANDOFF_AXI ? axi_length : core_length)) begin
          @(posedge core_clk);
          #1;
          directed.push_back(entry_first(e) + (landed ? 1 : 2));
        end
        group_step(e + 3);
        if (i == core_length) core_rst_n = 1;
        if (i == axi_length) axi_rst_n = 1;
      end

      // first AXI access, offered in the first AXI cycle after the last release
      if (kind == HANDOFF_AXI) begin
        axi_read(ADDR_PROFILE + 16, data, response, 1);
        if (response != OKAY || data !== descriptors[4])
          fail($sformatf("%s: first read after the reset answered %0d with 0x%08h", where, response, data));
        while (next_step[e + 3] == 0 || last_done_cycle[e] < accepted) group_step(e + 3);
      end else begin
        logic [31:0] expected = chain_word(e, landed ? 1 : 0, 1);
        axi_read(context_address(entry_call(e), 1), data, response, 1);
        if (response != OKAY || data !== expected)
          fail($sformatf("%s: first read after the reset answered %0d with 0x%08h, expected 0x%08h",
                         where, response, data, expected));
      end
      last = last_done_cycle[e];
    end else begin
      while (next_step[e + 3] == 0 || last_done_cycle[e] < accepted) group_step(e + 3);
      last = last_done_cycle[e];
      landed = 1;
      directed.push_back(entry_first(e) + 1);
    end

    // port marks against the timing groups
    if (!with_reset) begin
      handoff_lead[phase] = int'(fourth_taken - accepted);
      symbol_lead[phase] = int'(last - accepted);
      $display("%s: hand-off %0d edges and eighth symbol %0d edges after the target's acceptance",
               where, handoff_lead[phase] - 1, symbol_lead[phase]);
    end else begin
      longint fourth_due = accepted + handoff_lead[phase];
      longint last_due = accepted + symbol_lead[phase];
      if (fourth_due < domain_entry && fourth_taken != fourth_due)
        fail($sformatf("%s: fourth frame taken %0d edges after the target, %0d expected",
                       where, fourth_taken - accepted, handoff_lead[phase]));
      if (fourth_due >= domain_entry && fourth_taken >= 0)
        fail($sformatf("%s: fourth frame taken while the core domain entered reset", where));
      if (last_due < domain_entry && last != last_due)
        fail($sformatf("%s: eighth symbol %0d edges after the target, %0d expected",
                       where, last - accepted, symbol_lead[phase]));
      if (last_due >= domain_entry && last >= accepted)
        fail($sformatf("%s: eighth symbol taken while the core domain was in reset", where));
    end

    // cycles of the read and the write that the reset's first edge fell on
    if (with_reset) begin
      longint first_edge = kind == HANDOFF_AXI ? fall + 2 * AXI_STAGES + 2 : domain_entry;
      longint read_edge = accepted + handoff_lead[phase] - 1;
      if (first_edge >= read_edge && first_edge < read_edge + READ_CYCLES) read_hits[first_edge - read_edge]++;
      if (first_edge <= write_edge && first_edge > write_edge - WRITE_CYCLES)
        write_hits[first_edge - write_edge + WRITE_CYCLES - 1]++;
      if (debug) $display("%0d: %s: first edge in reset %0d after the hand-off, %0d after the write, %s",
                          cycle, where, first_edge - read_edge, first_edge - write_edge, landed ? "written" : "lost");
    end

    // contexts: the target as the rule says, the others untouched by a core reset
    if (with_reset && kind != HANDOFF_AXI) begin
      expect_context(e, landed ? 1 : 0, where);
      for (int k = 1; k < GROUP; k++) expect_context(e + k, 0, where);
      if (fourth_taken >= 0) directed.push_back(entry_first(e + 3));
      write_settings();
    end
    drain();
    expect_context(e, landed ? 2 : 3, where);
    for (int k = 1; k < GROUP; k++) begin
      if (with_reset && kind != HANDOFF_AXI && k < GROUP - 1) begin
        next_step[e + k] = 0;
        done_step[e + k] = 0;
      end else begin
        next_step[e + k] = 1;
        done_step[e + k] = 1;
      end
      resync[e + k] = 0;
      expect_context(e + k, done_step[e + k], where);
    end
    next_step[e] = entry_count(e);
    done_step[e] = landed ? 2 : 3;
    resync[e] = 0;
  endtask

  task automatic test_handoff(input int kind);
    string kinds [3] = '{"core reset", "AXI reset", "both resets"};
    int group = 2;
    int points = (READ_LAST - READ_FIRST + 1) + (WRITE_LAST - WRITE_FIRST + 1);
    ready_mode = READY_HIGH;
    frame_mode = FRAMES_DIRECTED;
    if (entries < GROUP * (points + 2)) begin
      fail("case image has too few groups for the sweep");
      return;
    end
    foreach (read_hits[k]) read_hits[k] = 0;
    foreach (write_hits[k]) write_hits[k] = 0;
    @(posedge axi_clk);
    #1;
    axi_rising_parity = int'(cycle % 2);

    // timing groups, one for each slot phase
    handoff_group(kind, 0, 0, 0, 0, "timing group 0");
    handoff_group(kind, 1, 0, 0, 0, "timing group 1");

    for (int d = READ_FIRST; d <= READ_LAST; d++) begin
      handoff_group(kind, group, 1, 0, d, $sformatf("%s entering %0d edges after the hand-off", kinds[kind], d));
      group++;
    end
    for (int d = WRITE_FIRST; d <= WRITE_LAST; d++) begin
      handoff_group(kind, group, 1, 1, d, $sformatf("%s entering %0d edges after the write edge", kinds[kind], d));
      group++;
    end

    $display("%s: first edges in reset per cycle of the context read %0d %0d %0d, of the write-back %0d %0d",
             kinds[kind], read_hits[0], read_hits[1], read_hits[2], write_hits[0], write_hits[1]);
    foreach (read_hits[k]) if (read_hits[k] == 0) fail($sformatf("no reset entered in cycle %0d of the context read", k));
    foreach (write_hits[k]) if (write_hits[k] == 0) fail($sformatf("no reset entered in cycle %0d of the write-back", k));
    for (int e = GROUP * group; e < entries; e++) begin
      next_step[e] = entry_count(e);
      done_step[e] = 0;
    end
    final_checks(0, entries - 1);
  endtask

  // ERRORS saturation and errors_lost
  // An error frame is counted at its write edge, which the ports show only
  // through its eighth symbol, and an ERRORS write lands at an edge that the
  // ports do not show at all. A write is therefore swept across single error
  // frames while the count is small, and the offset at which the write wins
  // is then used once on a saturated count.
  // A round is 65,536 error frames or more, so the rounds take most of the
  // run. The first checks the count at saturation, the lost bit, an AXI reset
  // and the write at the write edge. The second ends in a plain write and the
  // third in a core reset. +lost_rounds=N stops after round N.
  int lost_rounds = 3;
  localparam int SATURATED = 16'hFFFF;
  localparam int LOST_BIT = 24;
  localparam int ERROR_FRAME_CYCLES = 40;
  localparam longint ROUND_CYCLES = 65540 * ERROR_FRAME_CYCLES;

  int lost_rotation = 1;
  int same_edge = 0;
  int aim_frame_delay = 0;
  int aim_write_delay = 0;

  // ERRORS and errors_lost against the error frames since the last clear
  task automatic check_count(input string where);
    int errors = errors_since_reset < SATURATED ? int'(errors_since_reset) : SATURATED;
    bit lost = errors_since_reset > SATURATED;
    logic [31:0] data;
    int response;
    axi_read(ADDR_ERRORS, data, response);
    if (response != OKAY || data !== 32'(errors))
      fail($sformatf("%s: ERRORS reads 0x%08h (response %0d), expected 0x%08h", where, data, response, errors));
    axi_read(ADDR_STATUS, data, response);
    if (response != OKAY || data !== 32'(lost) << LOST_BIT)
      fail($sformatf("%s: STATUS reads 0x%08h (response %0d), expected errors_lost %0d and the bank idle",
                     where, data, response, lost));
  endtask

  task automatic clear_errors();
    write_expect(ADDR_ERRORS, $urandom);
    errors_since_reset = 0;
  endtask

  // Error frames on the image's calls in turn, from entry 1 on, as fast as
  // the port takes them. Entry 0 is kept for the write sweep.
  task automatic send_error_frames(input int count, input bit report = 0);
    longint start = cycle;
    longint accepted = frames_accepted;
    longint waits = frame_waits;
    longint first = -1;
    int sent = 0;
    int busy = 0;
    while (sent < count && cycle - start < longint'(count) * ERROR_FRAME_CYCLES + 2000) begin
      while (directed.size() < 2 && sent < count) begin
        if (expect_steps[entry_call(lost_rotation)].size() > 0) busy++;
        directed.push_back(entry_first(lost_rotation));
        lost_rotation = lost_rotation % (entries - 1) + 1;
        sent++;
      end
      core_step();
      if (first < 0 && frames_accepted > accepted) first = cycle;
    end
    if (sent < count) fail($sformatf("only %0d of %0d error frames offered", sent, count));
    drain();
    if (report && first >= 0) begin
      longint span = last_symbol_cycle - first + 1;
      $display("errors_lost: %0d error frames in %0d cycles from the first acceptance to the last symbol (%0.2f each)",
               count, span, real'(span) / real'(count));
      $display("errors_lost: frame_valid waited for frame_ready in %0d of those cycles, %0d frames offered while their call was busy",
               frame_waits - waits, busy);
    end
  endtask

  // One error frame of entry 0 offered frame_delay core cycles into the
  // attempt and one ERRORS write offered after write_delay AXI cycles. The
  // offset is the edge of the frame's eighth symbol less the edge that took
  // the write, and the answer the edge that saw its response less that edge.
  // A frame of another call goes first, so the port always holds entry 0's
  // frame for the one cycle that a change of call costs.
  task automatic write_at_frame(input int frame_delay, input int write_delay, output int offset, output int answer);
    int response;
    longint written;
    longint done = last_done_cycle[0];
    send_error_frames(1);
    check_count("error frame ahead of the write");
    axi_step();
    fork
      begin
        core_step(frame_delay);
        directed.push_back(entry_first(0));
      end
      begin
        repeat (write_delay) axi_step();
        axi_write(ADDR_ERRORS, $urandom, 4'hF, response);
        written = take_edge;
        answer = int'(answer_edge - written);
        if (response != OKAY) fail($sformatf("ERRORS write answered %0d", response));
      end
    join
    while (last_done_cycle[0] == done && cycle < written + ERROR_FRAME_LIMIT + 100) core_step();
    if (last_done_cycle[0] == done) fail("the error frame of the write sweep did not finish");
    offset = int'(last_done_cycle[0] - written);
  endtask

  // One try of the write sweep. A write landing before the frame's write
  // edge leaves 1, one landing at that edge or after it leaves 0. The count
  // is at least 1 before the write, so a write that lost to the frame reads
  // as neither.
  task automatic sweep_try(input int frame_delay, input int write_delay, output int offset, output int answer,
                           output int result);
    logic [31:0] data;
    int response;
    write_at_frame(frame_delay, write_delay, offset, answer);
    axi_read(ADDR_ERRORS, data, response);
    result = -1;
    if (response != OKAY || (data !== 0 && data !== 1)) begin
      fail($sformatf("ERRORS reads 0x%08h after a write with an error frame's eighth symbol %0d edges later",
                     data, offset));
      return;
    end
    result = int'(data);
    errors_since_reset = result;
    check_count("write sweep");
  endtask

  task automatic find_same_edge();
    int probe;
    int answer;
    int result;
    int outcome [int];
    int frame_delays [int];
    int write_delays [int];
    int last_zero = -1000;
    int first_one = 1000;
    string line = "";

    // a write offered with the frame sets the scale, then one try per edge
    // from before the write is taken to after its response
    sweep_try(0, 0, probe, answer, result);
    for (int target = -WRITE_LAG - 1; target <= answer - WRITE_LAG; target++) begin
      int shift = target - probe;
      int write_delay = shift < 0 ? (1 - shift) / 2 : 0;
      int frame_delay = shift + 2 * write_delay;
      int offset;
      int lag;
      sweep_try(frame_delay, write_delay, offset, lag, result);
      if (debug) $display("%0d: write sweep: frame after %0d core cycles, write after %0d AXI cycles: offset %0d, ERRORS %0d",
                          cycle, frame_delay, write_delay, offset, result);
      if (result < 0) continue;
      if (outcome.exists(offset) && outcome[offset] != result)
        fail($sformatf("write sweep: two outcomes with the eighth symbol %0d edges after the write", offset));
      outcome[offset] = result;
      frame_delays[offset] = frame_delay;
      write_delays[offset] = write_delay;
      line = {line, $sformatf(" %0d:%0d", offset, result)};
    end
    $display("errors_lost: write sweep (edges from the write to the eighth symbol:ERRORS)%s", line);

    foreach (outcome[offset]) begin
      if (outcome[offset] == 0 && offset > last_zero) last_zero = offset;
      if (outcome[offset] == 1 && offset < first_one) first_one = offset;
    end
    if (first_one != last_zero + 1) begin
      fail("the write sweep did not find the edge at which an ERRORS write wins");
      return;
    end
    same_edge = last_zero;
    aim_frame_delay = frame_delays[same_edge];
    aim_write_delay = write_delays[same_edge];
    $display("errors_lost: an ERRORS write lands %0d core edges after it is taken, and its response is seen %0d edges after",
             same_edge + WRITE_LAG, answer);
    if (same_edge + WRITE_LAG < 1 || same_edge + WRITE_LAG >= answer)
      fail($sformatf("an ERRORS write lands %0d edges after it is taken, not between the take and the response",
                     same_edge + WRITE_LAG));
  endtask

  // From a clear to 0xFFFF with errors_lost 0, then to errors_lost 1
  task automatic saturate(input int round);
    send_error_frames(SATURATED - int'(errors_since_reset), round == 1);
    check_count($sformatf("round %0d, 65,535 error frames", round));
    send_error_frames(1);
    check_count($sformatf("round %0d, 65,536 error frames", round));
  endtask

  task automatic test_errors_lost();
    int offset;
    int answer;
    ready_mode = READY_HIGH;
    frame_mode = FRAMES_DIRECTED;
    void'($value$plusargs("lost_rounds=%d", lost_rounds));
    watchdog_limit += longint'(lost_rounds) * ROUND_CYCLES + 100000;

    // revision, and writes to ID and STATUS ignored
    read_expect(ADDR_ID, ID_VALUE);
    write_expect(ADDR_ID, ~ID_VALUE);
    read_expect(ADDR_ID, ID_VALUE);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF);
    check_count("after reset");

    find_same_edge();
    clear_errors();
    check_count("ERRORS written");

    // round 1: the lost bit stays set, an AXI reset alone keeps both, and a
    // write at the write edge of a saturated error frame wins
    saturate(1);
    send_error_frames(1);
    check_count("65,537 error frames");
    axi_reset_pulse(AXI_RESET_MIN);
    check_count("AXI reset");
    read_expect(ADDR_CTRL, 1);
    write_at_frame(aim_frame_delay, aim_write_delay, offset, answer);
    $display("errors_lost: ERRORS written at a saturated error frame's write edge, its eighth symbol %0d edges later", offset);
    if (offset != same_edge)
      fail($sformatf("the saturated error frame's eighth symbol came %0d edges after the write, %0d aimed at",
                     offset, same_edge));
    errors_since_reset = 0;
    check_count("ERRORS written at the write edge of a saturated error frame");
    send_error_frames(1);
    check_count("first error frame after the write at the write edge");

    // round 2: a plain write clears both
    if (lost_rounds >= 2) begin
      saturate(2);
      clear_errors();
      check_count("ERRORS written while saturated");
      send_error_frames(1);
      check_count("first error frame after the write");
    end

    // round 3: a core reset clears both
    if (lost_rounds >= 3) begin
      saturate(3);
      core_reset_pulse(CORE_RESET_MIN);
      pause_frames = 0;
      restore_after_core_reset();
      send_error_frames(1);
      check_count("first error frame after a core reset");
    end

    final_checks(0, entries - 1);
  endtask

  // A second test in the same run starts over on its own image, with both
  // resets and the bench's per-image state cleared.
  task automatic start_again(input string name);
    stop_background();
    frame_mode = FRAMES_DIRECTED;
    ready_mode = READY_HIGH;
    axi_skew = 0;
    axi_ready_percent = 100;
    check_error_latency = 0;
    idle_calls_only = 0;
    scratch.delete();
    scratch_calls.delete();
    table_expect.delete();
    pending_resolve.delete();
    pending_value.delete();
    test_name = name;
    start_up();
  endtask

  // watchdog
  longint watchdog_limit = 600000;

  initial begin
    #1;
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_limit) begin
        fail("watchdog: the run did not finish");
        finish_run();
      end
    end
  end

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_sweep": test_reset_sweep();
      "reset_random": test_reset_random();
      "collisions": test_collisions();
      "context_atomic": test_context_atomic();
      "errors": test_errors();
      "handoff_core": test_handoff(HANDOFF_CORE);
      "handoff_axi": test_handoff(HANDOFF_AXI);
      "handoff_both": test_handoff(HANDOFF_BOTH);
      "errors_lost": test_errors_lost();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    #1;
    start_up();
    run_test();
    if (then_name != "") begin
      $display("%s: %0d frames, %0d symbols, %0d cycles", test_name, frames_accepted, symbols_seen, cycle);
      start_again(then_name);
      run_test();
    end
    $display("%s: %0d frames, %0d symbols, %0d cycles", test_name, frames_accepted, symbols_seen, cycle);
    $display("slowest AXI response: %0d AXI cycles after the access was taken", response_worst);
    finish_run();
  end

endmodule
