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

  localparam int ENGINES = 3;
  localparam int CORE_RESET_MIN = 8;
  localparam int AXI_RESET_MIN = 8;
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
  longint cycle = 0;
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
    void'($value$plusargs("failure_limit=%d", failure_limit));
    debug = $test$plusargs("debug");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    forever begin
      #(period_ns / 2.0);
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
    path = {"tests/cases/", test_name, ".hex"};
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
  bit debug = 0;
  int worst_error_latency = 0;

  // reset bookkeeping
  int core_low_edges = 0;
  int core_since_rise = 1000;
  int axi_low_edges = 0;
  int axi_since_rise = 1000;
  int core_reset_count = 0;
  int axi_reset_count = 0;
  bit frames_blocked = 1;
  bit symbols_blocked = 1;
  bit checks_on = 0;

  function automatic bit core_in_reset();
    return (!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_since_rise <= 2);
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
    if (!core_rst_n) begin
      core_low_edges++;
      core_since_rise = 0;
    end else begin
      core_low_edges = 0;
      if (core_since_rise < 1000) core_since_rise++;
    end

    if (!core_rst_n && core_low_edges == 3) drop_in_flight();

    if (checks_on) begin
      if (core_in_reset() && frame_ready === 1'b1) fail("frame_ready high while the core domain is in reset");
      if (core_in_reset() && sym_valid === 1'b1) fail("sym_valid high while the core domain is in reset");
      if (sym_valid === 1'b1 && symbols_blocked)
        fail("sym_valid high after a core reset before any frame was accepted");
      if (held_sym_valid && core_rst_n && core_since_rise > 2 && !core_in_reset()) begin
        if (sym_valid !== 1'b1) fail("sym_valid fell before sym_ready");
        else if ({sym_call, sym_i, sym_q} !== held_symbol) fail("symbol changed while sym_valid waited for sym_ready");
      end
      if (frame_valid && frame_ready === 1'b1) accept_frame();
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

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    int generation;
    int waited = 0;
    axi_acquire();
    axi_step();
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

  // AXI-side monitor
  int writes_open = 0;
  int reads_open = 0;
  logic held_bvalid = 0;
  logic held_rvalid = 0;
  logic [1:0] held_bresp;
  logic [33:0] held_read;

  function automatic bit axi_in_reset();
    return (!axi_rst_n && axi_low_edges >= 3) || (axi_rst_n && axi_since_rise <= 2);
  endfunction

  always @(posedge axi_clk) begin
    bit aw;
    bit w;
    bit ar;
    if (!axi_rst_n) begin
      axi_low_edges++;
      axi_since_rise = 0;
    end else begin
      axi_low_edges = 0;
      if (axi_since_rise < 1000) axi_since_rise++;
    end
    if (!axi_rst_n && axi_low_edges == 3) begin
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
      if ((aw || ar) && (!core_rst_n && core_low_edges >= 6 || core_rst_n && core_since_rise <= 1))
        fail($sformatf("AXI %s 0x%04h taken while the core domain was in reset (%0d core edges low, %0d since release)",
                       aw ? "write to" : "read of", aw ? s_axi_awaddr : s_axi_araddr, core_low_edges, core_since_rise));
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
  // except a context write to a busy call. A frame of the call taken in the
  // first AXI cycles after the write can still win the cycle, so the write is
  // also exempt then. The count is of edges since the take, and a valid raised
  // at edge n is seen at edge n + 1.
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
        response_call = context_call(s_axi_awaddr);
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

  // Both pins fall together and rise together when lengths allow it.
  task automatic both_reset_pulse(input int core_length, input int axi_length);
    axi_step();
    pause_frames = 1;
    core_rst_n = 0;
    axi_rst_n = 0;
    axi_reset_count++;
    drop_axi_outputs();
    for (int i = 1; i <= 2 * axi_length; i++) begin
      core_step();
      if (i == core_length) core_rst_n = 1;
    end
    core_rst_n = 1;
    axi_rst_n = 1;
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
        axi_write(16'(address), value, strobe, response);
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
        if (response == OKAY && data !== 32'h534D_0100) fail($sformatf("ID reads 0x%08h", data));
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
          read_expect(ADDR_ID, 32'h534D_0100);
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
        axi_write(16'(context_address(entry_call(e), step_word(s))), step_data(s), step_strobe(s), response);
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
    core_rst_n = 0;
    axi_rst_n = 0;
    repeat (24) core_step();
    axi_step();
    core_rst_n = 1;
    axi_rst_n = 1;
    checks_on = 1;
    read_expect(ADDR_ID, 32'h534D_0100);
    read_expect(ADDR_CONFIG, ENGINES);
    check_reset_values();
    load_tables();
    load_contexts();
    init_scratch();
    write_settings();
    pause_frames = 0;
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
    axi_write(address, value, strobe, response);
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
          axi_write(16'(context_address(entry_call(h), step_word(s + 1))), step_data(s + 1), step_strobe(s + 1), response);
          finished = 1;
        end
      join_none
      while (aw_taken == taken) axi_step();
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
    final_checks(0, entries - 1);
  endtask

  task automatic test_reset_sweep();
    int target_call = scratch_calls[0];
    logic [15:0] targets [2];
    ready_mode = READY_HIGH;
    targets[0] = 16'(context_address(target_call, 2));
    targets[1] = 16'(ADDR_TABLE + 4 * (256 * scratch_profile + 23));
    scratch[targets[0]] = 32'h1111_0000;
    scratch[targets[1]] = 32'h2222_0000;
    write_expect(targets[0], scratch[targets[0]]);
    write_expect(targets[1], scratch[targets[1]]);

    // every reset kind, in every core cycle of a window write and read, and
    // accesses offered while a reset is already low
    for (int kind = 0; kind < 3; kind++)
      for (int target = 0; target < 2; target++)
        for (int is_read = 0; is_read < 2; is_read++)
          for (int offset = -10; offset < 24; offset++)
            sweep_once(kind, targets[target], is_read, offset);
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
    string kinds [3] = '{"core reset", "AXI reset", "both resets"};
    string where = offset < 0 ?
        $sformatf("window %s offered %0d cycles into a %s", is_read ? "read" : "write", -offset, kinds[kind]) :
        $sformatf("%s %0d cycles into a window %s", kinds[kind], offset, is_read ? "read" : "write");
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
          default: both_reset_pulse(CORE_RESET_MIN, AXI_RESET_MIN);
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
            axi_write(16'(context_address(entry_call(e), step_word(s + 1))), step_data(s + 1), step_strobe(s + 1), response);
            finished = 1;
          end
        join_none
        while (aw_taken == taken) axi_step();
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
        write_expect(16'(context_address(entry_call(e), step_word(s))), step_data(s), OKAY, step_strobe(s));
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

  task automatic race(input int e, input int offset);
    int s = entry_first(e) + 1;
    int response;
    axi_step();
    fork
      begin
        core_step(offset > 0 ? offset : 0);
        directed.push_back(s);
      end
      begin
        core_step(offset < 0 ? -offset : 0);
        axi_write(16'(context_address(entry_call(e), step_word(s))), step_data(s), step_strobe(s), response);
      end
    join
    if (response != OKAY) fail($sformatf("racing write to call %0d answered %0d", entry_call(e), response));
    while (in_flight()) core_step();
    next_step[e] = 3;
    done_step[e] = 3;
  endtask

  task automatic test_table_rewrite();
    bit stop = 0;
    traffic_first = 0;
    traffic_last = entries - 1;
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
        wait_chains(0, entries - 1, 400000);
        stop = 1;
      end
    join
    final_checks(0, entries - 1);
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

  // watchdog
  initial begin
    longint limit = 600000;
    #1;
    forever begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail("watchdog: the run did not finish");
        finish_run();
      end
    end
  end

  initial begin
    #1;
    start_up();
    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_sweep": test_reset_sweep();
      "collisions": test_collisions();
      "table_rewrite": test_table_rewrite();
      "errors": test_errors();
      default: fail({"unknown test ", test_name});
    endcase
    $display("%s: %0d frames, %0d symbols, %0d cycles", test_name, frames_accepted, symbols_seen, cycle);
    $display("slowest AXI response: %0d AXI cycles after the access was taken", response_worst);
    finish_run();
  end

endmodule
