// 512x32 SRAM with one read-write and one read port, each port on a clock
// gate of its own
//
// The macro's clock pins draw the same energy on every edge, selected or not,
// so each port's clock runs only in the cycles that need it:
// - port 0 in a cycle that selects it, and in the cycle after a write, so
//   that the macro registers the deselect that ends the write;
// - port 1 in a cycle that selects it;
// - both ports throughout a reset of the core domain, so that the macro
//   registers the idle selects that the reset sets;
// - both ports throughout scan shift, through the gates' test enable.
// The selects come from registers or from logic on registers, so each gate's
// enable is settled well ahead of the edge that it lets through.
module sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    logic port0_clk;
    logic port1_clk;
    logic wrote;

    // a port-0 write at the last edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wrote <= 1'b0;
        end else begin
            wrote <= !csb0 && !web0;
        end
    end

    clock_gate u_port0_gate (
        .clk(clk),
        .enable(!csb0 || wrote || !rst_n),
        .test_enable(scan_en),
        .gated_clk(port0_clk)
    );

    clock_gate u_port1_gate (
        .clk(clk),
        .enable(!csb1 || !rst_n),
        .test_enable(scan_en),
        .gated_clk(port1_clk)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0(port0_clk),
        .csb0(csb0),
        .web0(web0),
        .wmask0(wmask0),
        .addr0(addr0),
        .din0(din0),
        .dout0(dout0),
        .clk1(port1_clk),
        .csb1(csb1),
        .addr1(addr1),
        .dout1(dout1)
    );

endmodule
