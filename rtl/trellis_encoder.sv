// Trellis state of the 16-, 32- and 64-state 4D codes
module trellis_encoder (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       load,
    input  logic [5:0] state_init,
    input  logic [1:0] code,
    input  logic       advance,
    input  logic [1:0] label,
    output logic       parity,
    output logic [5:0] state
);

    logic       second;
    logic [1:0] first_label;
    logic [5:0] mask;
    logic [5:0] h0_shifted;
    logic [5:0] h1;
    logic [5:0] h2;
    logic [5:0] current;
    logic       y1;
    logic       y2;
    logic [5:0] state_next;

    // parity-check polynomials
    always_comb begin
        case (code)
            2'd0: begin
                mask = 6'o17;
                h0_shifted = 6'o11;
                h1 = 6'o04;
                h2 = 6'o16;
            end
            2'd1: begin
                mask = 6'o37;
                h0_shifted = 6'o22;
                h1 = 6'o10;
                h2 = 6'o36;
            end
            default: begin
                mask = 6'o77;
                h0_shifted = 6'o41;
                h1 = 6'o24;
                h2 = 6'o56;
            end
        endcase
    end

    // The stored field may carry bits above the code's width, so mask before
    // the shift and leave them untouched in frames that never advance.
    assign current = state & mask;
    assign parity = state[0];
    assign y1 = first_label[0] ^ label[0];
    assign y2 = first_label[1];
    assign state_next = (current >> 1) ^ (parity ? h0_shifted : 6'd0) ^ (y1 ? h1 : 6'd0) ^ (y2 ? h2 : 6'd0);

    // half of the 4D symbol
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second <= 1'b0;
        end else if (load) begin
            second <= 1'b0;
        end else if (advance) begin
            second <= !second;
        end
    end

    // state and first label
    always_ff @(posedge clk) begin
        if (load) begin
            state <= state_init;
        end else if (advance && second) begin
            state <= state_next;
        end

        if (advance && !second) begin
            first_label <= label;
        end
    end

endmodule
