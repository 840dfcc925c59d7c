// Four-state run from an unknown start: no control output may be unknown
// once each reset has been held for its minimum length
`timescale 1ns / 1ps

module xprop_tb;

    localparam real CORE_HALF = 6.061;
    localparam int CORE_RESET_CYCLES = 8;
    localparam int AXI_RESET_CYCLES = 8;
    localparam int FRAMES = 3;
    localparam int TIMEOUT_CYCLES = 20000;

    logic        core_clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        axi_rst_n = 1'b0;

    logic        frame_valid = 1'b0;
    logic [8:0]  frame_call = '0;
    logic [79:0] frame_bits = '0;
    logic        sym_ready = 1'b0;
    logic        s_axi_awvalid = 1'b0;
    logic [15:0] s_axi_awaddr = '0;
    logic        s_axi_wvalid = 1'b0;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_bready = 1'b0;
    logic        s_axi_arvalid = 1'b0;
    logic [15:0] s_axi_araddr = '0;
    logic        s_axi_rready = 1'b0;

    wire  [3:0]  scan_out;
    wire         frame_ready;
    wire         sym_valid;
    wire  [8:0]  sym_call;
    wire  [15:0] sym_i;
    wire  [15:0] sym_q;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;

    smp_bank dut (
        .core_clk(core_clk),
        .axi_clk(axi_clk),
        .core_rst_n(core_rst_n),
        .axi_rst_n(axi_rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(4'd0),
        .scan_out(scan_out),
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
        .s_axi_rresp(s_axi_rresp)
    );

    // clocks: axi_clk is core_clk divided by two, rising edges aligned
    always #(CORE_HALF) core_clk = ~core_clk;
    always #(2 * CORE_HALF) axi_clk = ~axi_clk;

    // checks
    bit core_checked = 0;
    bit axi_checked = 0;
    int unknown_cycles = 0;
    int core_cycles = 0;

    always @(negedge core_clk) begin
        core_cycles++;
        if (core_checked && $isunknown({frame_ready, sym_valid})) begin
            $error("frame_ready %b sym_valid %b", frame_ready, sym_valid);
            unknown_cycles++;
        end
        if (axi_checked && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                                       s_axi_bresp, s_axi_rresp})) begin
            $error("awready %b wready %b arready %b bvalid %b bresp %b rvalid %b rresp %b", s_axi_awready,
                   s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp);
            unknown_cycles++;
        end
        if (core_cycles > TIMEOUT_CYCLES) begin
            $fatal(1, "no end after %0d core cycles", TIMEOUT_CYCLES);
        end
    end

    // resets, each for its minimum length from the first edge
    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_checked = 1;
    end

    initial begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        @(negedge axi_clk);
        axi_rst_n = 1'b1;
        axi_checked = 1;
    end

    // AXI master
    int slave_errors = 0;

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
        @(negedge axi_clk);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        do @(posedge axi_clk); while (!(s_axi_awready && s_axi_wready));
        @(negedge axi_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        do @(posedge axi_clk); while (!s_axi_bvalid);
        if (s_axi_bresp != 2'b00) begin
            slave_errors++;
        end
        @(negedge axi_clk);
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
        @(negedge axi_clk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        do @(posedge axi_clk); while (!s_axi_arready);
        @(negedge axi_clk);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        do @(posedge axi_clk); while (!s_axi_rvalid);
        data = s_axi_rdata;
        if (s_axi_rresp != 2'b00) begin
            slave_errors++;
        end
        @(negedge axi_clk);
        s_axi_rready = 1'b0;
    endtask

    // Profile 0 with M = 2 and K = 8, whose count tables are small enough to
    // load here: g4 = 1 4 6 4 1 and g8 = 1 8 28 56 70 56 28 8 1.
    int g4 [5] = '{1, 4, 6, 4, 1};
    int g8 [9] = '{1, 8, 28, 56, 70, 56, 28, 8, 1};
    int symbols = 0;

    always @(posedge core_clk) begin
        if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
            symbols++;
        end
    end

    initial begin
        logic [31:0] data;

        wait (core_rst_n && axi_rst_n);
        repeat (4) @(posedge axi_clk);

        // registers and tables
        // the base revision reads 0x0101 in the low half, the final 0x0201
        axi_read(16'h0000, data);
        if (data !== 32'h534D_0101 && data !== 32'h534D_0201) begin
            $error("ID reads %h", data);
        end
        axi_write(16'h0020, 32'h0000_0802);
        foreach (g8[p]) begin
            axi_write(16'h2000 + 16'(4 * p), g8[p]);
        end
        foreach (g4[p]) begin
            axi_write(16'h2000 + 16'(4 * (128 + p)), g4[p]);
        end
        axi_write(16'h2000 + 16'(4 * 1536), 32'h0040_0040);
        axi_write(16'h2000 + 16'(4 * 1537), 32'h00C0_00C0);

        // contexts: calls 5 and 6 loaded on profile 0, call 7 not valid
        for (int call = 5; call <= 7; call++) begin
            for (int word = 0; word < 6; word++) begin
                axi_write(16'h4000 + 16'(32 * call + 4 * word), (word == 0 && call != 7) ? 32'd1 : 32'd0);
            end
        end
        axi_read(16'h4000 + 16'(32 * 5), data);
        if (data !== 32'd1) begin
            $error("context word 0 of call 5 reads %h", data);
        end
        axi_write(16'h0004, 32'd1);

        // an address that answers SLVERR
        axi_write(16'h1000, 32'd0);
        if (slave_errors != 1) begin
            $error("%0d SLVERR answers, expected 1", slave_errors);
        end

        // frames, with the symbol port stalled now and then
        fork
            begin
                for (int frame = 0; frame < FRAMES; frame++) begin
                    @(negedge core_clk);
                    frame_valid = 1'b1;
                    frame_call = 9'(5 + frame);
                    frame_bits = {$urandom, $urandom, $urandom};
                    do @(posedge core_clk); while (frame_ready !== 1'b1);
                    @(negedge core_clk);
                    frame_valid = 1'b0;
                end
            end
            begin
                while (symbols < 8 * FRAMES) begin
                    @(negedge core_clk);
                    sym_ready = ($urandom % 4) != 0;
                end
            end
        join
        axi_read(16'h0010, data);
        if (data !== FRAMES) begin
            $error("FRAMES reads %h", data);
        end
        axi_read(16'h000C, data);
        if (data !== 32'd1) begin
            $error("ERRORS reads %h", data);
        end

        if (unknown_cycles != 0) begin
            $error("control outputs unknown in %0d cycles", unknown_cycles);
        end else begin
            $display("XPROP %0d symbols, %0d core cycles, control outputs known after reset", symbols, core_cycles);
        end
        $finish;
    end

endmodule
