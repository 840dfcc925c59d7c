// smp_bank: V.34 shell-mapping and precoder transmit bank
module smp_bank #(
    parameter int ENGINES = 3
) (
    input  logic        core_clk,
    input  logic        axi_clk,
    input  logic        core_rst_n,
    input  logic        axi_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic        frame_valid,
    output logic        frame_ready,
    input  logic [8:0]  frame_call,
    input  logic [79:0] frame_bits,

    output logic        sym_valid,
    input  logic        sym_ready,
    output logic [8:0]  sym_call,
    output logic [15:0] sym_i,
    output logic [15:0] sym_q,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [15:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp
);

    // resets
    logic                  core_early_reset_n;
    logic                  core_reset_n;
    logic                  axi_reset_n;

    // registers
    logic                  enable;
    logic [2:0]            profile_code;
    logic [31:0]           profile_descriptor;
    logic                  frame_pulse;
    logic                  error_pulse;
    logic                  back_end_busy;

    // windows
    logic                  tw_req;
    logic                  tw_write;
    logic [10:0]           tw_addr;
    logic [31:0]           tw_wdata;
    logic [3:0]            tw_wmask;
    logic                  tw_grant;
    logic                  tw_rvalid;
    logic [31:0]           tw_rdata;
    logic                  cw_live;
    logic                  cw_req;
    logic                  cw_write;
    logic [8:0]            cw_call;
    logic [2:0]            cw_word;
    logic [31:0]           cw_wdata;
    logic [3:0]            cw_wmask;
    logic                  cw_grant;
    logic                  cw_rvalid;
    logic [31:0]           cw_rdata;
    logic                  commit_grant;

    // engines
    logic [ENGINES-1:0]    eng_start;
    logic [31:0]           eng_shell;
    logic [31:0]           eng_descriptor;
    logic [2:0]            eng_profile;
    logic                  eng_pre_error;
    logic [ENGINES-1:0]    eng_busy;
    logic [ENGINES-1:0]    eng_done;
    logic [ENGINES-1:0]    eng_take;
    logic [ENGINES-1:0]    eng_error;
    logic [32*ENGINES-1:0] eng_rings;
    logic [ENGINES-1:0]    eng_slot;
    logic [ENGINES-1:0]    eng_rd_req;
    logic [11*ENGINES-1:0] eng_rd_addr;
    logic [32*ENGINES-1:0] eng_rd_data;

    // hand-off and write-back
    logic                  rec_valid;
    logic                  rec_ready;
    logic [8:0]            rec_call;
    logic                  rec_error;
    logic [31:0]           rec_rings;
    logic [47:0]           rec_bits;
    logic [31:0]           rec_descriptor;
    logic                  accept;
    logic                  word0_valid;
    logic [2:0]            word0_profile;
    logic                  handoff_req;
    logic [8:0]            handoff_call;
    logic                  handoff_grant;
    logic                  handoff_rvalid;
    logic [191:0]          handoff_rdata;
    logic                  wb_valid;
    logic [8:0]            wb_call;
    logic [191:0]          wb_context;

    // point reads and symbols
    logic                  pt_req;
    logic [8:0]            pt_addr;
    logic                  pt_grant;
    logic                  pt_rvalid;
    logic [31:0]           pt_rdata;
    logic                  sq_valid;
    logic                  sq_ready;
    logic [8:0]            sq_call;
    logic [15:0]           sq_i;
    logic [15:0]           sq_q;

    // context macros
    logic [5:0]            ctx_csb0;
    logic [5:0]            ctx_web0;
    logic [23:0]           ctx_wmask0;
    logic [53:0]           ctx_addr0;
    logic [191:0]          ctx_din0;
    logic [5:0]            ctx_csb1;
    logic [53:0]           ctx_addr1;
    logic [191:0]          ctx_dout1;

    // table macros
    logic [3:0]            tbl_csb0;
    logic [3:0]            tbl_web0;
    logic [15:0]           tbl_wmask0;
    logic [35:0]           tbl_addr0;
    logic [127:0]          tbl_din0;
    logic [127:0]          tbl_dout0;
    logic [3:0]            tbl_csb1;
    logic [35:0]           tbl_addr1;
    logic [127:0]          tbl_dout1;

    // scan chains are stitched after placement
    assign scan_out = 4'd0;

    // The core reset takes five stages, and the AXI side reads the second, so
    // it stops taking accesses three core cycles before the core enters reset.
    reset_sync #(
        .STAGES(5)
    ) u_core_reset (
        .clk(core_clk),
        .rst_n_pin(core_rst_n),
        .test_mode(test_mode),
        .early_rst_n(core_early_reset_n),
        .rst_n(core_reset_n)
    );

    reset_sync #(
        .STAGES(2)
    ) u_axi_reset (
        .clk(axi_clk),
        .rst_n_pin(axi_rst_n),
        .test_mode(test_mode),
        .early_rst_n(),
        .rst_n(axi_reset_n)
    );

    axi_regfile #(
        .ENGINES(ENGINES)
    ) u_regfile (
        .axi_clk(axi_clk),
        .axi_rst_n(axi_reset_n),
        .core_clk(core_clk),
        .core_early_rst_n(core_early_reset_n),
        .core_rst_n(core_reset_n),
        .scan_en(scan_en),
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
        .s_axi_rresp(s_axi_rresp),
        .enable(enable),
        .profile_code(profile_code),
        .profile_descriptor(profile_descriptor),
        .frame_pulse(frame_pulse),
        .error_pulse(error_pulse),
        .engine_busy(eng_busy),
        .back_end_busy(back_end_busy),
        .queue_not_empty(sym_valid),
        .tw_req(tw_req),
        .tw_write(tw_write),
        .tw_addr(tw_addr),
        .tw_wdata(tw_wdata),
        .tw_wmask(tw_wmask),
        .tw_grant(tw_grant),
        .tw_rvalid(tw_rvalid),
        .tw_rdata(tw_rdata),
        .cw_live(cw_live),
        .cw_req(cw_req),
        .cw_write(cw_write),
        .cw_call(cw_call),
        .cw_word(cw_word),
        .cw_wdata(cw_wdata),
        .cw_wmask(cw_wmask),
        .cw_grant(cw_grant),
        .cw_rvalid(cw_rvalid),
        .cw_rdata(cw_rdata)
    );

    frame_intake #(
        .ENGINES(ENGINES)
    ) u_intake (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .rst_n_pin(core_rst_n),
        .scan_en(scan_en),
        .frame_valid(frame_valid),
        .frame_ready(frame_ready),
        .frame_call(frame_call),
        .frame_bits(frame_bits),
        .enable(enable),
        .profile_code(profile_code),
        .profile_descriptor(profile_descriptor),
        .frame_pulse(frame_pulse),
        .eng_start(eng_start),
        .eng_shell(eng_shell),
        .eng_descriptor(eng_descriptor),
        .eng_profile(eng_profile),
        .eng_pre_error(eng_pre_error),
        .eng_done(eng_done),
        .eng_error(eng_error),
        .eng_rings(eng_rings),
        .eng_take(eng_take),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_call(rec_call),
        .rec_error(rec_error),
        .rec_rings(rec_rings),
        .rec_bits(rec_bits),
        .rec_descriptor(rec_descriptor),
        .accept(accept),
        .word0_valid(word0_valid),
        .word0_profile(word0_profile),
        .wb_valid(wb_valid),
        .wb_call(wb_call),
        .cw_req(cw_req),
        .cw_write(cw_write),
        .cw_call(cw_call),
        .cw_word(cw_word),
        .commit_grant(commit_grant)
    );

    for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
        shell_engine u_engine (
            .clk(core_clk),
            .rst_n(core_reset_n),
            .rst_n_pin(core_rst_n),
            .scan_en(scan_en),
            .start(eng_start[e]),
            .shell(eng_shell),
            .descriptor(eng_descriptor),
            .profile(eng_profile),
            .pre_error(eng_pre_error),
            .busy(eng_busy[e]),
            .done(eng_done[e]),
            .take(eng_take[e]),
            .error(eng_error[e]),
            .rings(eng_rings[32 * e +: 32]),
            .slot(eng_slot[e]),
            .rd_req(eng_rd_req[e]),
            .rd_addr(eng_rd_addr[11 * e +: 11]),
            .rd_data(eng_rd_data[32 * e +: 32])
        );
    end

    table_port #(
        .ENGINES(ENGINES)
    ) u_table_port (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .rst_n_pin(core_rst_n),
        .eng_slot(eng_slot),
        .eng_rd_req(eng_rd_req),
        .eng_rd_addr(eng_rd_addr),
        .eng_rd_data(eng_rd_data),
        .pt_req(pt_req),
        .pt_addr(pt_addr),
        .pt_grant(pt_grant),
        .pt_rvalid(pt_rvalid),
        .pt_rdata(pt_rdata),
        .tw_req(tw_req),
        .tw_write(tw_write),
        .tw_addr(tw_addr),
        .tw_wdata(tw_wdata),
        .tw_wmask(tw_wmask),
        .tw_grant(tw_grant),
        .tw_rvalid(tw_rvalid),
        .tw_rdata(tw_rdata),
        .tbl_csb0(tbl_csb0),
        .tbl_web0(tbl_web0),
        .tbl_wmask0(tbl_wmask0),
        .tbl_addr0(tbl_addr0),
        .tbl_din0(tbl_din0),
        .tbl_dout0(tbl_dout0),
        .tbl_csb1(tbl_csb1),
        .tbl_addr1(tbl_addr1),
        .tbl_dout1(tbl_dout1)
    );

    back_end u_back_end (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .rst_n_pin(core_rst_n),
        .scan_en(scan_en),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_call(rec_call),
        .rec_error(rec_error),
        .rec_rings(rec_rings),
        .rec_bits(rec_bits),
        .rec_descriptor(rec_descriptor),
        .handoff_req(handoff_req),
        .handoff_call(handoff_call),
        .handoff_grant(handoff_grant),
        .handoff_rvalid(handoff_rvalid),
        .handoff_rdata(handoff_rdata),
        .pt_req(pt_req),
        .pt_addr(pt_addr),
        .pt_grant(pt_grant),
        .pt_rvalid(pt_rvalid),
        .pt_rdata(pt_rdata),
        .sq_valid(sq_valid),
        .sq_ready(sq_ready),
        .sq_call(sq_call),
        .sq_i(sq_i),
        .sq_q(sq_q),
        .wb_valid(wb_valid),
        .wb_call(wb_call),
        .wb_context(wb_context),
        .error_pulse(error_pulse),
        .busy(back_end_busy)
    );

    output_queue u_output_queue (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .sq_valid(sq_valid),
        .sq_ready(sq_ready),
        .sq_call(sq_call),
        .sq_i(sq_i),
        .sq_q(sq_q),
        .sym_valid(sym_valid),
        .sym_ready(sym_ready),
        .sym_call(sym_call),
        .sym_i(sym_i),
        .sym_q(sym_q)
    );

    context_port u_context_port (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .rst_n_pin(core_rst_n),
        .scan_en(scan_en),
        .accept(accept),
        .accept_call(frame_call),
        .word0_valid(word0_valid),
        .word0_profile(word0_profile),
        .handoff_req(handoff_req),
        .handoff_call(handoff_call),
        .handoff_grant(handoff_grant),
        .handoff_rvalid(handoff_rvalid),
        .handoff_rdata(handoff_rdata),
        .wb_valid(wb_valid),
        .wb_call(wb_call),
        .wb_context(wb_context),
        .cw_live(cw_live),
        .cw_req(cw_req),
        .cw_write(cw_write),
        .cw_call(cw_call),
        .cw_word(cw_word),
        .cw_wdata(cw_wdata),
        .cw_wmask(cw_wmask),
        .commit_grant(commit_grant),
        .cw_grant(cw_grant),
        .cw_rvalid(cw_rvalid),
        .cw_rdata(cw_rdata),
        .ctx_csb0(ctx_csb0),
        .ctx_web0(ctx_web0),
        .ctx_wmask0(ctx_wmask0),
        .ctx_addr0(ctx_addr0),
        .ctx_din0(ctx_din0),
        .ctx_csb1(ctx_csb1),
        .ctx_addr1(ctx_addr1),
        .ctx_dout1(ctx_dout1)
    );

    // context macros, word n in macro n
    // Port 0 only writes. Port 1 serves the frame reads and the AXI context
    // reads.
    sram_512x32 u_ctx_ram0 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .csb0(ctx_csb0[0]),
        .web0(ctx_web0[0]),
        .wmask0(ctx_wmask0[3:0]),
        .addr0(ctx_addr0[8:0]),
        .din0(ctx_din0[31:0]),
        .dout0(),
        .csb1(ctx_csb1[0]),
        .addr1(ctx_addr1[8:0]),
        .dout1(ctx_dout1[31:0])
    );

    sram_512x32 u_ctx_ram1 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .csb0(ctx_csb0[1]),
        .web0(ctx_web0[1]),
        .wmask0(ctx_wmask0[7:4]),
        .addr0(ctx_addr0[17:9]),
        .din0(ctx_din0[63:32]),
        .dout0(),
        .csb1(ctx_csb1[1]),
        .addr1(ctx_addr1[17:9]),
        .dout1(ctx_dout1[63:32])
    );

    sram_512x32 u_ctx_ram2 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .csb0(ctx_csb0[2]),
        .web0(ctx_web0[2]),
        .wmask0(ctx_wmask0[11:8]),
        .addr0(ctx_addr0[26:18]),
        .din0(ctx_din0[95:64]),
        .dout0(),
        .csb1(ctx_csb1[2]),
        .addr1(ctx_addr1[26:18]),
        .dout1(ctx_dout1[95:64])
    );

    sram_512x32 u_ctx_ram3 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .csb0(ctx_csb0[3]),
        .web0(ctx_web0[3]),
        .wmask0(ctx_wmask0[15:12]),
        .addr0(ctx_addr0[35:27]),
        .din0(ctx_din0[127:96]),
        .dout0(),
        .csb1(ctx_csb1[3]),
        .addr1(ctx_addr1[35:27]),
        .dout1(ctx_dout1[127:96])
    );

    sram_512x32 u_ctx_ram4 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .csb0(ctx_csb0[4]),
        .web0(ctx_web0[4]),
        .wmask0(ctx_wmask0[19:16]),
        .addr0(ctx_addr0[44:36]),
        .din0(ctx_din0[159:128]),
        .dout0(),
        .csb1(ctx_csb1[4]),
        .addr1(ctx_addr1[44:36]),
        .dout1(ctx_dout1[159:128])
    );

    sram_512x32 u_ctx_ram5 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .csb0(ctx_csb0[5]),
        .web0(ctx_web0[5]),
        .wmask0(ctx_wmask0[23:20]),
        .addr0(ctx_addr0[53:45]),
        .din0(ctx_din0[191:160]),
        .dout0(),
        .csb1(ctx_csb1[5]),
        .addr1(ctx_addr1[53:45]),
        .dout1(ctx_dout1[191:160])
    );

    // table macros, bank b in macro b
    sram_512x32 u_tbl_ram0 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .csb0(tbl_csb0[0]),
        .web0(tbl_web0[0]),
        .wmask0(tbl_wmask0[3:0]),
        .addr0(tbl_addr0[8:0]),
        .din0(tbl_din0[31:0]),
        .dout0(tbl_dout0[31:0]),
        .csb1(tbl_csb1[0]),
        .addr1(tbl_addr1[8:0]),
        .dout1(tbl_dout1[31:0])
    );

    sram_512x32 u_tbl_ram1 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .csb0(tbl_csb0[1]),
        .web0(tbl_web0[1]),
        .wmask0(tbl_wmask0[7:4]),
        .addr0(tbl_addr0[17:9]),
        .din0(tbl_din0[63:32]),
        .dout0(tbl_dout0[63:32]),
        .csb1(tbl_csb1[1]),
        .addr1(tbl_addr1[17:9]),
        .dout1(tbl_dout1[63:32])
    );

    sram_512x32 u_tbl_ram2 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .csb0(tbl_csb0[2]),
        .web0(tbl_web0[2]),
        .wmask0(tbl_wmask0[11:8]),
        .addr0(tbl_addr0[26:18]),
        .din0(tbl_din0[95:64]),
        .dout0(tbl_dout0[95:64]),
        .csb1(tbl_csb1[2]),
        .addr1(tbl_addr1[26:18]),
        .dout1(tbl_dout1[95:64])
    );

    sram_512x32 u_tbl_ram3 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .csb0(tbl_csb0[3]),
        .web0(tbl_web0[3]),
        .wmask0(tbl_wmask0[15:12]),
        .addr0(tbl_addr0[35:27]),
        .din0(tbl_din0[127:96]),
        .dout0(tbl_dout0[127:96]),
        .csb1(tbl_csb1[3]),
        .addr1(tbl_addr1[35:27]),
        .dout1(tbl_dout1[127:96])
    );

endmodule
