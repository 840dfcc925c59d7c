// Frame intake, engine 0 and the table port, for the mutant proofs
// Engines 1 and 2 are left out, and their signals are ports of this unit.
module engine_unit #(
    parameter int ENGINES = 3
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  rst_n_pin,
    input  logic                  scan_en,

    input  logic                  frame_valid,
    output logic                  frame_ready,
    input  logic [8:0]            frame_call,
    input  logic [79:0]           frame_bits,
    input  logic                  enable,
    output logic [2:0]            profile_code,
    input  logic [31:0]           profile_descriptor,
    output logic                  frame_pulse,
    output logic                  rec_valid,
    input  logic                  rec_ready,
    output logic [8:0]            rec_call,
    output logic                  rec_error,
    output logic [31:0]           rec_rings,
    output logic [47:0]           rec_bits,
    output logic [31:0]           rec_descriptor,
    output logic                  accept,
    input  logic                  word0_valid,
    input  logic [2:0]            word0_profile,
    input  logic                  wb_valid,
    input  logic [8:0]            wb_call,
    input  logic                  cw_req,
    input  logic                  cw_write,
    input  logic [8:0]            cw_call,
    input  logic [2:0]            cw_word,
    output logic                  commit_grant,

    output logic [ENGINES-1:0]    eng_start,
    output logic [31:0]           eng_shell,
    output logic [31:0]           eng_descriptor,
    output logic [2:0]            eng_profile,
    output logic                  eng_pre_error,
    input  logic [ENGINES-1:1]    other_done,
    input  logic [ENGINES-1:1]    other_error,
    input  logic [32*ENGINES-1:32] other_rings,
    output logic [ENGINES-1:0]    eng_take,
    output logic                  engine_busy,
    output logic [ENGINES-1:0]    eng_slot,
    input  logic [ENGINES-1:1]    other_rd_req,
    input  logic [11*ENGINES-1:11] other_rd_addr,
    output logic [32*ENGINES-1:0] eng_rd_data,

    input  logic                  pt_req,
    input  logic [8:0]            pt_addr,
    output logic                  pt_grant,
    output logic                  pt_rvalid,
    output logic [31:0]           pt_rdata,
    input  logic                  tw_req,
    input  logic                  tw_write,
    input  logic [10:0]           tw_addr,
    input  logic [31:0]           tw_wdata,
    input  logic [3:0]            tw_wmask,
    output logic                  tw_grant,
    output logic                  tw_rvalid,
    output logic [31:0]           tw_rdata,
    output logic [3:0]            tbl_csb0,
    output logic [3:0]            tbl_web0,
    output logic [15:0]           tbl_wmask0,
    output logic [35:0]           tbl_addr0,
    output logic [127:0]          tbl_din0,
    input  logic [127:0]          tbl_dout0,
    output logic [3:0]            tbl_csb1,
    output logic [35:0]           tbl_addr1,
    input  logic [127:0]          tbl_dout1
);

    logic [ENGINES-1:0]    eng_done;
    logic [ENGINES-1:0]    eng_error;
    logic [32*ENGINES-1:0] eng_rings;
    logic [ENGINES-1:0]    eng_rd_req;
    logic [11*ENGINES-1:0] eng_rd_addr;

    assign eng_done[ENGINES-1:1] = other_done;
    assign eng_error[ENGINES-1:1] = other_error;
    assign eng_rings[32*ENGINES-1:32] = other_rings;
    assign eng_rd_req[ENGINES-1:1] = other_rd_req;
    assign eng_rd_addr[11*ENGINES-1:11] = other_rd_addr;

    frame_intake #(
        .ENGINES(ENGINES)
    ) u_intake (
        .clk(clk),
        .rst_n(rst_n),
        .rst_n_pin(rst_n_pin),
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

    shell_engine u_engine (
        .clk(clk),
        .rst_n(rst_n),
        .rst_n_pin(rst_n_pin),
        .scan_en(scan_en),
        .start(eng_start[0]),
        .shell(eng_shell),
        .descriptor(eng_descriptor),
        .profile(eng_profile),
        .pre_error(eng_pre_error),
        .busy(engine_busy),
        .done(eng_done[0]),
        .take(eng_take[0]),
        .error(eng_error[0]),
        .rings(eng_rings[31:0]),
        .slot(eng_slot[0]),
        .rd_req(eng_rd_req[0]),
        .rd_addr(eng_rd_addr[10:0]),
        .rd_data(eng_rd_data[31:0])
    );

    table_port #(
        .ENGINES(ENGINES)
    ) u_table_port (
        .clk(clk),
        .rst_n(rst_n),
        .rst_n_pin(rst_n_pin),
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

endmodule
