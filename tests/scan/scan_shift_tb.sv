// Scan shift through the four chains of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 4;
    localparam real PERIOD = 40.0;

    // Longest chain that the run can measure, and the bits checked behind it
    int max_length = 2000;
    int checked_bits = 500;
    int seed = 1;

    // The clock rises once before the first bit is driven, so the scan inputs
    // start unknown and that edge loads nothing known.
    logic        shift_clk = 1'b0;
    logic [3:0]  scan_in = 'x;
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

    // shift mode: both clock pins on one shift clock, resets released
    smp_bank dut (
        .core_clk(shift_clk),
        .axi_clk(shift_clk),
        .core_rst_n(1'b1),
        .axi_rst_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .frame_valid(1'b0),
        .frame_ready(frame_ready),
        .frame_call(9'd0),
        .frame_bits(80'd0),
        .sym_valid(sym_valid),
        .sym_ready(1'b0),
        .sym_call(sym_call),
        .sym_i(sym_i),
        .sym_q(sym_q),
        .s_axi_awvalid(1'b0),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(16'd0),
        .s_axi_wvalid(1'b0),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(32'd0),
        .s_axi_wstrb(4'd0),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(1'b0),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(16'd0),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(1'b0),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp)
    );

    always #(PERIOD / 2) shift_clk = ~shift_clk;

    // Every flop starts unknown, so a chain's output turns known exactly when
    // the first bit shifted in reaches it. That cycle is the chain's length.
    // The bits behind it must be the input delayed by that length.
    logic [3:0] sent [$];
    int length [CHAINS];
    int matched [CHAINS];
    int failures = 0;

    initial begin
        // The chains drive the macro pins with shifted data, so the macros
        // see random accesses, and their model's collision check means
        // nothing here.
        $assertoff(0, dut);
        void'($value$plusargs("max_length=%d", max_length));
        void'($value$plusargs("checked_bits=%d", checked_bits));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
            matched[chain] = 0;
        end

        for (int cycle = 0; cycle < max_length + checked_bits; cycle++) begin
            // drive away from the rising edge
            @(negedge shift_clk);
            scan_in = 4'($urandom);
            sent.push_back(scan_in);
            @(posedge shift_clk);
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (length[chain] == 0) begin
                    if (!$isunknown(scan_out[chain])) begin
                        length[chain] = cycle + 1;
                    end
                end
                if (length[chain] != 0 && matched[chain] < checked_bits) begin
                    if (scan_out[chain] !== sent[cycle + 1 - length[chain]][chain]) begin
                        $display("chain %0d: bit %0d out as %b, in as %b", chain, cycle + 1 - length[chain],
                                 scan_out[chain], sent[cycle + 1 - length[chain]][chain]);
                        failures++;
                    end
                    matched[chain]++;
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0) begin
                $error("chain %0d: no known bit within %0d cycles", chain, max_length);
            end else if (matched[chain] < checked_bits) begin
                $error("chain %0d: only %0d of %0d bits checked", chain, matched[chain], checked_bits);
            end else begin
                $display("SCAN chain %0d length %0d", chain, length[chain]);
            end
        end
        if (failures != 0) begin
            $error("%0d shifted bits differ", failures);
        end
        $finish;
    end

endmodule
