// Two-stage reset synchronizer, bypassed in test mode
module reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // Both stages are plain flops, so the internal reset is asserted as well
    // as released on a clock edge and reaches the other domain as a timed path.
    always_ff @(posedge clk) begin
        stage1 <= rst_n_pin;
        stage2 <= stage1;
    end

    assign rst_n = test_mode ? rst_n_pin : stage2;

endmodule
