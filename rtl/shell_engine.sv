// Shell-mapping engine. One engine turns a frame's residue into eight ring
// indices: phase A walks the eight-ring counts g8 and phase B the pairs of
// four-ring counts g4, one table read per slot, then phases C and D divide and
// split the residue on registered operands, one step per cycle. Every read
// address and request comes straight from registers, so the residue compare
// never reaches the table macros and a stop costs one spare slot instead.
module shell_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        scan_en,

  input  logic        start,
  input  logic [31:0] shell,
  input  logic [31:0] descriptor,
  input  logic [2:0]  profile,
  input  logic        pre_error,
  output logic        busy,
  output logic        done,
  input  logic        take,
  output logic        error,
  output logic [31:0] rings,

  input  logic        slot,
  output logic        rd_req,
  output logic [10:0] rd_addr,
  input  logic [31:0] rd_data
);

  localparam logic [3:0] IDLE         = 4'd0;
  localparam logic [3:0] SEARCH_A     = 4'd1;
  localparam logic [3:0] ENTER_B      = 4'd2;
  localparam logic [3:0] SEARCH_B     = 4'd3;
  localparam logic [3:0] DIVIDE       = 4'd4;
  localparam logic [3:0] ENTER_SPLIT  = 4'd5;
  localparam logic [3:0] SPLIT        = 4'd6;
  localparam logic [3:0] SPLIT_DIVIDE = 4'd7;
  localparam logic [3:0] SPLIT_CHECK  = 4'd8;
  localparam logic [3:0] FINISHED     = 4'd9;

  // 2D count g2(p) for p inside 0 to 2(M-1). Outside that range the value is
  // junk, and it is never used.
  function automatic logic [3:0] count2(input logic [5:0] p, input logic [3:0] m_less);
    logic [3:0] count;
    if (p <= {2'b00, m_less}) begin
      count = p[3:0] + 4'd1;
    end else begin
      count = {m_less[2:0], 1'b1} - p[3:0];
    end
    return count;
  endfunction

  // ring pair {rb, ra} of a cost and an index
  function automatic logic [7:0] ring_pair(input logic [5:0] cost_in, input logic [3:0] position, input logic [3:0] m_less);
    logic [7:0] pair;
    if (cost_in <= {2'b00, m_less}) begin
      pair = {cost_in[3:0] - position, position};
    end else begin
      pair = {m_less - position, cost_in[3:0] - m_less + position};
    end
    return pair;
  endfunction

  logic        engine_clk;
  logic        gate_enable;

  logic [3:0]  phase;
  logic        rd_req_q;
  logic [2:0]  profile_q;
  logic [7:0]  low_offset;
  logic [7:0]  high_offset;
  logic        issue_high;
  logic        pending;
  logic        pending_high;
  logic        product_due;
  logic        compare_due;
  logic [3:0]  step;
  logic        half;
  logic        error_q;

  logic [3:0]  m_less;
  logic [31:0] rem;
  logic [31:0] operand;
  logic [6:0]  a_cost;
  logic [5:0]  cost;
  logic [5:0]  index;
  logic [15:0] g_low;
  logic [15:0] g_high;
  logic [11:0] quotient;
  logic [3:0]  ring_quotient;
  logic [3:0]  factor_a;
  logic [31:0] rings_q;

  // clock gate
  // Held open in reset, so that the clear also reaches these registers when
  // the reset is already low at the first edge.
  assign gate_enable = start | take | (phase != IDLE && phase != FINISHED) | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // frame checks
  logic        reject;
  logic [31:0] residue_mask;

  assign reject = pre_error | (descriptor[3:0] < 4'd2) | (descriptor[3:0] > 4'd12) | (descriptor[7:6] == 2'd3);
  assign residue_mask = ~(32'hFFFF_FFFF << descriptor[12:8]);

  // profile bounds
  // Each loop index is also the loop's step counter. The bounds follow from M,
  // which is checked at start, so no loop runs past the worst case of M = 12.
  logic [6:0]  last_a;
  logic [5:0]  last_b;
  logic [5:0]  last_split;

  assign last_a = {m_less, 3'b000};
  assign last_b = {m_less, 2'b00};
  assign last_split = {1'b0, m_less, 1'b0};

  // phase A index, one behind the issue address
  logic [6:0]  cost_a;

  assign cost_a = low_offset[6:0] - 7'd1;

  // phase B range of k
  logic        a_over;
  logic [5:0]  k_min;
  logic [5:0]  k_max;

  assign a_over = a_cost > {1'b0, last_b};
  assign k_min = a_over ? a_cost[5:0] - last_b : 6'd0;
  assign k_max = a_over ? last_b : a_cost[5:0];

  // phase D range of j and the next product
  logic        split_over;
  logic [5:0]  split_min;
  logic [5:0]  split_max;
  logic [5:0]  split_next;
  logic [3:0]  count_low;
  logic [3:0]  count_high;
  logic [7:0]  split_product;

  assign split_over = cost > last_split;
  assign split_min = split_over ? cost - last_split : 6'd0;
  assign split_max = split_over ? last_split : cost;
  assign split_next = (phase == ENTER_SPLIT) ? split_min : index + 6'd1;
  assign count_low = count2(split_next, m_less);
  assign count_high = count2(cost - split_next, m_less);
  assign split_product = count_low * count_high;

  // compare-subtract
  // Phase A compares the read word itself; every other phase compares the
  // operand register, which was loaded a cycle ahead.
  logic [31:0] compare_operand;
  logic [32:0] difference;
  logic        below;

  assign compare_operand = (phase == SEARCH_A) ? rd_data : operand;
  assign difference = {1'b0, rem} - {1'b0, compare_operand};
  assign below = difference[32];

  // ring pairs of one half
  logic [7:0]  pair_d;
  logic [7:0]  pair_e;

  assign pair_d = ring_pair(index, rem[3:0], m_less);
  assign pair_e = ring_pair(cost - index, ring_quotient, m_less);

  // control and read address
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      rd_req_q <= 1'b0;
      profile_q <= 3'd0;
      low_offset <= 8'd0;
      high_offset <= 8'd0;
      issue_high <= 1'b0;
      pending <= 1'b0;
      pending_high <= 1'b0;
      product_due <= 1'b0;
      compare_due <= 1'b0;
      step <= 4'd0;
      half <= 1'b0;
      error_q <= 1'b0;
    end else if (start) begin
      profile_q <= profile;
      low_offset <= 8'd0;
      issue_high <= 1'b0;
      pending <= 1'b0;
      rd_req_q <= ~reject;
      error_q <= reject;
      phase <= reject ? FINISHED : SEARCH_A;
    end else begin
      // reads stay inside the profile's own g8 and g4 tables
      // The checks wait for the reset pin too, which covers the first edges
      // from power-up.
      if (rst_n_pin && slot && rd_req_q && phase == SEARCH_A) begin
        assert (low_offset[6:0] <= last_a);
      end
      if (rst_n_pin && slot && rd_req_q && phase == SEARCH_B) begin
        assert (low_offset >= 8'd128 && high_offset <= 8'd128 + {2'b00, last_b});
      end

      case (phase)
        SEARCH_A: begin
          if (slot) begin
            pending <= rd_req_q;
            if (rd_req_q) begin
              low_offset <= low_offset + 8'd1;
              rd_req_q <= low_offset[6:0] != last_a;
            end
            if (pending && below) begin
              phase <= ENTER_B;
            end
            if (pending && !below && cost_a == last_a) begin
              error_q <= 1'b1;
              phase <= FINISHED;
            end
          end
        end

        // The stop slot has already issued the next g8 read, so its data is
        // dropped here by clearing pending.
        ENTER_B: begin
          low_offset <= 8'd128 + {2'b00, k_min};
          high_offset <= 8'd128 + {2'b00, k_max};
          rd_req_q <= 1'b1;
          pending <= 1'b0;
          phase <= SEARCH_B;
        end

        SEARCH_B: begin
          if (slot) begin
            pending <= rd_req_q;
            pending_high <= issue_high;
            if (rd_req_q) begin
              issue_high <= ~issue_high;
              if (issue_high) begin
                low_offset <= low_offset + 8'd1;
                high_offset <= high_offset - 8'd1;
                rd_req_q <= low_offset[5:0] != k_max;
              end
            end
          end
          product_due <= slot && pending && pending_high;
          compare_due <= product_due;
          if (compare_due && below) begin
            rd_req_q <= 1'b0;
            step <= 4'd12;
            phase <= DIVIDE;
          end
          if (compare_due && !below && index == k_max) begin
            error_q <= 1'b1;
            phase <= FINISHED;
          end
        end

        // The first step tries 4096 d, so a zero divisor or a quotient of
        // more than 12 bits ends the frame here.
        DIVIDE: begin
          step <= step - 4'd1;
          if (step == 4'd12 && !below) begin
            error_q <= 1'b1;
            phase <= FINISHED;
          end
          if (step == 4'd0) begin
            half <= 1'b0;
            phase <= ENTER_SPLIT;
          end
        end

        ENTER_SPLIT: begin
          phase <= SPLIT;
        end

        SPLIT: begin
          if (below) begin
            step <= 4'd3;
            phase <= SPLIT_DIVIDE;
          end
          if (!below && index == split_max) begin
            error_q <= 1'b1;
            phase <= FINISHED;
          end
        end

        SPLIT_DIVIDE: begin
          step <= step - 4'd1;
          if (step == 4'd0) begin
            phase <= SPLIT_CHECK;
          end
        end

        // No Q6 >= g2(E) check is built: the loop stops only with
        // Q < g2(D) g2(E), so Q6 < g2(E) and the 4-bit quotient never
        // overflows.
        SPLIT_CHECK: begin
          half <= 1'b1;
          phase <= half ? FINISHED : ENTER_SPLIT;
        end

        FINISHED: begin
          if (take) begin
            phase <= IDLE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // residue datapath
  always_ff @(posedge engine_clk) begin
    if (start) begin
      m_less <= descriptor[3:0] - 4'd1;
      rem <= shell & residue_mask;
    end else begin
      case (phase)
        SEARCH_A: begin
          a_cost <= cost_a;
          if (slot && pending && !below) begin
            rem <= difference[31:0];
          end
        end

        ENTER_B: begin
          index <= k_min;
        end

        // g_low still holds g4(k) in the compare cycle: the low word of k+1
        // arrives in that slot and lands at its closing edge.
        SEARCH_B: begin
          if (slot && pending && !pending_high) begin
            g_low <= rd_data[15:0];
          end
          if (slot && pending && pending_high) begin
            g_high <= rd_data[15:0];
          end
          if (product_due) begin
            operand <= g_low * g_high;
          end
          if (compare_due && below) begin
            operand <= {4'd0, g_low, 12'd0};
            cost <= index;
          end
          if (compare_due && !below) begin
            rem <= difference[31:0];
            index <= index + 6'd1;
          end
        end

        DIVIDE: begin
          if (!below) begin
            rem <= difference[31:0];
          end
          quotient <= {quotient[10:0], !below};
          operand <= operand >> 1;
        end

        ENTER_SPLIT: begin
          index <= split_next;
          factor_a <= count_low;
          operand <= {24'd0, split_product};
        end

        SPLIT: begin
          if (below) begin
            operand <= {25'd0, factor_a, 3'd0};
          end else begin
            rem <= difference[31:0];
            index <= split_next;
            factor_a <= count_low;
            operand <= {24'd0, split_product};
          end
        end

        SPLIT_DIVIDE: begin
          if (!below) begin
            rem <= difference[31:0];
          end
          ring_quotient <= {ring_quotient[2:0], !below};
          operand <= operand >> 1;
        end

        // The second half takes cost A - B and residue R4. After the second
        // half these loads are harmless.
        SPLIT_CHECK: begin
          rings_q <= {pair_e, pair_d, rings_q[31:16]};
          cost <= a_cost[5:0] - cost;
          rem <= {20'd0, quotient};
        end

        default: begin
        end
      endcase
    end
  end

  assign busy = phase != IDLE;
  assign done = phase == FINISHED;
  assign error = error_q;
  assign rings = rings_q;
  assign rd_req = rd_req_q;
  assign rd_addr = {profile_q, issue_high ? high_offset : low_offset};

endmodule
