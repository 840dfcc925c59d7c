// Reset synchronizer of STAGES flops, bypassed in test mode
module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic test_mode,
    output logic early_rst_n,
    output logic rst_n
);

    logic [STAGES-1:0] stage;

    // Every stage is a plain flop, so the internal reset is asserted as well
    // as released on a clock edge and reaches the other domain as a timed path.
    always_ff @(posedge clk) begin
        stage <= {stage[STAGES-2:0], rst_n_pin};
    end

    // The second stage is the first one past the metastable flop. With more
    // than two stages it announces the reset to the other domain early.
    assign early_rst_n = test_mode ? rst_n_pin : stage[1];
    assign rst_n = test_mode ? rst_n_pin : stage[STAGES-1];

endmodule
