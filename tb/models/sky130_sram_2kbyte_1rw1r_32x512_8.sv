// Behavioural model of the 1RW+1R 512x32 SRAM macro
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    inout  wire         vccd1,
    inout  wire         vssd1,
`endif
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    logic [31:0] memory [0:511];

    logic        csb0_reg;
    logic        web0_reg;
    logic [3:0]  wmask0_reg;
    logic [8:0]  addr0_reg;
    logic [31:0] din0_reg;
    logic        csb1_reg;
    logic [8:0]  addr1_reg;
    logic        checked;
    logic        collision;
    logic [31:0] old_word;

    // input registers
    always @(posedge clk0) begin
        csb0_reg <= csb0;
        web0_reg <= web0;
        wmask0_reg <= wmask0;
        addr0_reg <= addr0;
        din0_reg <= din0;
    end

    always @(posedge clk1) begin
        csb1_reg <= csb1;
        addr1_reg <= addr1;
    end

    // port 0 write and read
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            for (int b = 0; b < 4; b++) begin
                if (wmask0_reg[b]) begin
                    memory[addr0_reg][8 * b +: 8] <= din0_reg[8 * b +: 8];
                end
            end
        end
        if (!csb0_reg && web0_reg) begin
            dout0 <= memory[addr0_reg];
        end
    end

    // port 1 read
    // Both ports run on one clock in this design, so a port-0 write sampled
    // at the same edge as a port-1 read of its word is a collision. The pins
    // are undefined until the first edge has reset their registers, so that
    // edge is not checked.
    initial begin
        checked = 1'b0;
    end

    always @(negedge clk1) begin
        checked <= 1'b1;
    end

    assign collision = checked && !csb0_reg && !web0_reg && addr0_reg == addr1_reg;
    assign old_word = memory[addr1_reg];

    always @(negedge clk1) begin
        if (!csb1_reg) begin
            if (collision) begin
                dout1 <= {old_word[15:0], old_word[31:16]} ^ din0_reg ^ 32'h5A3C_C3A5;
                assert (0) else $error("port-0 write and port-1 read of word %0d in one cycle", addr1_reg);
            end else begin
                dout1 <= old_word;
            end
        end
    end

endmodule
