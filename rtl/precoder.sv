// Three-tap complex precoder with lattice rounding.
// Two 16x14 multipliers with registered operands and products form one pair
// of partial products per cycle. The six pairs of a symbol are selected in
// steps 0 to 5, multiplied one step later and summed two steps later. Step 8
// rounds the sums, subtracts them from y and shifts the history, but only once
// y is there and the warp has taken the last x, so the recursion stalls
// without loss.
module precoder (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic               start,
    input  logic [83:0]        coefficients_init,
    input  logic [95:0]        history_init,
    input  logic               y_valid,
    input  logic signed [16:0] y_re,
    input  logic signed [16:0] y_im,
    output logic               y_take,
    output logic               x_valid,
    output logic signed [15:0] x_re,
    output logic signed [15:0] x_im,
    input  logic               x_take,
    output logic [83:0]        coefficients,
    output logic [95:0]        history
);

    // Rounding is folded in by starting each sum at half a lattice step.
    localparam logic signed [31:0] HALF_STEP = 32'sd4096;

    logic               running;
    logic [3:0]         step;
    logic [2:0]         symbol;
    logic [27:0]        tap_coefficient;
    logic [31:0]        tap_sample;
    logic signed [13:0] c_re;
    logic signed [13:0] c_im;
    logic signed [15:0] sample_first;
    logic signed [15:0] sample_second;
    logic signed [13:0] operand_c_re;
    logic signed [13:0] operand_c_im;
    logic signed [15:0] operand_first;
    logic signed [15:0] operand_second;
    logic signed [29:0] product_a;
    logic signed [29:0] product_b;
    logic signed [31:0] sum_re;
    logic signed [31:0] sum_im;
    logic signed [19:0] rounded_re;
    logic signed [19:0] rounded_im;
    logic signed [20:0] difference_re;
    logic signed [20:0] difference_im;
    logic signed [15:0] x_re_next;
    logic signed [15:0] x_im_next;
    logic               finish;

    function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
        if (value > 21'sd32767) begin
            saturate = 16'sh7fff;
        end else if (value < -21'sd32768) begin
            saturate = 16'sh8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

    // operands of the step
    always_comb begin
        case (step[2:1])
            2'd0: begin
                tap_coefficient = coefficients[27:0];
                tap_sample = history[31:0];
            end
            2'd1: begin
                tap_coefficient = coefficients[55:28];
                tap_sample = history[63:32];
            end
            default: begin
                tap_coefficient = coefficients[83:56];
                tap_sample = history[95:64];
            end
        endcase
    end

    // Even steps form c_re x_re and c_im x_im, odd steps the cross pair.
    assign c_re = tap_coefficient[13:0];
    assign c_im = tap_coefficient[27:14];
    assign sample_first = step[0] ? tap_sample[31:16] : tap_sample[15:0];
    assign sample_second = step[0] ? tap_sample[15:0] : tap_sample[31:16];

    // The six products stay within 6 x 2^28 in magnitude, so 32-bit sums are exact.
    assign rounded_re = {sum_re[31:13], 1'b0};
    assign rounded_im = {sum_im[31:13], 1'b0};
    assign difference_re = 21'(y_re) - 21'(rounded_re);
    assign difference_im = 21'(y_im) - 21'(rounded_im);
    assign x_re_next = saturate(difference_re);
    assign x_im_next = saturate(difference_im);

    assign finish = running && step == 4'd8 && y_valid && !x_valid;
    assign y_take = finish;
    assign x_re = history[15:0];
    assign x_im = history[31:16];

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= 4'd0;
            symbol <= 3'd0;
            x_valid <= 1'b0;
        end else begin
            if (start) begin
                running <= 1'b1;
                step <= 4'd0;
                symbol <= 3'd0;
            end else if (finish) begin
                running <= symbol != 3'd7;
                step <= 4'd0;
                symbol <= symbol + 3'd1;
            end else if (running && step != 4'd8) begin
                step <= step + 4'd1;
            end

            if (finish) begin
                x_valid <= 1'b1;
            end else if (x_take) begin
                x_valid <= 1'b0;
            end
        end
    end

    // multipliers
    always_ff @(posedge clk) begin
        if (running) begin
            operand_c_re <= c_re;
            operand_c_im <= c_im;
            operand_first <= sample_first;
            operand_second <= sample_second;
            product_a <= operand_c_re * operand_first;
            product_b <= operand_c_im * operand_second;
        end
    end

    // sums, coefficients and history
    always_ff @(posedge clk) begin
        if (load) begin
            coefficients <= coefficients_init;
            history <= history_init;
        end else if (finish) begin
            history <= {history[63:0], x_im_next, x_re_next};
        end

        if (start || finish) begin
            sum_re <= HALF_STEP;
            sum_im <= HALF_STEP;
        end else if (running && !step[0] && step >= 4'd2 && step <= 4'd6) begin
            sum_re <= sum_re + 32'(product_a) - 32'(product_b);
        end else if (running && step[0] && step >= 4'd3) begin
            sum_im <= sum_im + 32'(product_a) + 32'(product_b);
        end
    end

endmodule
