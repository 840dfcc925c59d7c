// Nonlinear warp of one precoded symbol.
// Two multipliers with registered operands and products are used four times
// per symbol: the squares of x, the gain times the two halves of the energy,
// then x times the low and the high part of t. The shifts of (e x g) and of
// (x x t) by 16 are split over those halves, which is exact for floor division.
module warp (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [7:0]         gain,
    input  logic               x_valid,
    input  logic signed [15:0] x_re_in,
    input  logic signed [15:0] x_im_in,
    output logic               x_take,
    output logic               w_valid,
    output logic signed [15:0] w_re,
    output logic signed [15:0] w_im,
    input  logic               w_take
);

    logic [2:0]         stage;
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic               multiply;
    logic signed [15:0] operand_a0;
    logic signed [15:0] operand_a1;
    logic signed [16:0] operand_b0;
    logic signed [16:0] operand_b1;
    logic signed [32:0] product_0;
    logic signed [32:0] product_1;
    logic [31:0]        energy;
    logic [23:0]        scale;
    logic [7:0]         scale_high;
    logic signed [16:0] fraction_0;
    logic signed [16:0] fraction_1;
    logic signed [24:0] whole_0;
    logic signed [24:0] whole_1;
    logic signed [17:0] partial_re;
    logic signed [17:0] partial_im;
    logic signed [25:0] sum_re;
    logic signed [25:0] sum_im;

    function automatic logic signed [15:0] saturate(input logic signed [25:0] value);
        if (value > 26'sd32767) begin
            saturate = 16'sh7fff;
        end else if (value < -26'sd32768) begin
            saturate = 16'sh8000;
        end else begin
            saturate = value[15:0];
        end
    endfunction

    // e = x_re^2 + x_im^2 reaches 2^31, so it is kept unsigned in 32 bits
    assign energy = product_0[31:0] + product_1[31:0];
    assign scale = product_1[23:0] + {16'd0, product_0[23:16]};

    assign fraction_0 = product_0[32:16];
    assign fraction_1 = product_1[32:16];
    assign whole_0 = product_0[24:0];
    assign whole_1 = product_1[24:0];
    assign sum_re = 26'(partial_re) + 26'(whole_0);
    assign sum_im = 26'(partial_im) + 26'(whole_1);
    assign w_re = saturate(sum_re);
    assign w_im = saturate(sum_im);
    assign w_valid = stage == 3'd7;
    assign x_take = stage == 3'd0 && x_valid;
    assign multiply = stage == 3'd1 || stage == 3'd3 || stage == 3'd5 || stage == 3'd6;

    // stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 3'd0;
        end else if (x_take || (stage != 3'd0 && stage != 3'd7) || (w_valid && w_take)) begin
            stage <= stage + 3'd1;
        end
    end

    // operands, loaded the stage before each multiply
    always_ff @(posedge clk) begin
        if (x_take) begin
            x_re <= x_re_in;
            x_im <= x_im_in;
            operand_a0 <= x_re_in;
            operand_a1 <= x_im_in;
            operand_b0 <= 17'(x_re_in);
            operand_b1 <= 17'(x_im_in);
        end else if (stage == 3'd2) begin
            operand_a0 <= {8'd0, gain};
            operand_a1 <= {8'd0, gain};
            operand_b0 <= {1'b0, energy[15:0]};
            operand_b1 <= {1'b0, energy[31:16]};
        end else if (stage == 3'd4) begin
            operand_a0 <= x_re;
            operand_a1 <= x_im;
            operand_b0 <= {1'b0, scale[15:0]};
            operand_b1 <= {1'b0, scale[15:0]};
            scale_high <= scale[23:16];
        end else if (stage == 3'd5) begin
            operand_b0 <= {9'd0, scale_high};
            operand_b1 <= {9'd0, scale_high};
        end
    end

    // products and the low half of x t
    always_ff @(posedge clk) begin
        if (multiply) begin
            product_0 <= operand_a0 * operand_b0;
            product_1 <= operand_a1 * operand_b1;
        end

        if (stage == 3'd6) begin
            partial_re <= 18'(x_re) + 18'(fraction_0);
            partial_im <= 18'(x_im) + 18'(fraction_1);
        end
    end

endmodule
