// Ports, read registers and write register of the six context macros.
// Port 1 reads word 0 of a call at frame acceptance, all six words when the
// back end takes a finished frame, and AXI context words in the cycles left,
// in that order of priority. Port 0 writes a frame's context back ahead of the
// context commits, which bring the words staged over AXI to all six macros at
// one edge.
module context_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_n_pin,
    input  logic         scan_en,

    input  logic         accept,
    input  logic [8:0]   accept_call,
    output logic         word0_valid,
    output logic [2:0]   word0_profile,

    input  logic         handoff_req,
    input  logic [8:0]   handoff_call,
    output logic         handoff_grant,
    output logic         handoff_rvalid,
    output logic [191:0] handoff_rdata,

    input  logic         wb_valid,
    input  logic [8:0]   wb_call,
    input  logic [191:0] wb_context,

    input  logic         cw_live,
    input  logic         cw_req,
    input  logic         cw_write,
    input  logic [8:0]   cw_call,
    input  logic [2:0]   cw_word,
    input  logic [31:0]  cw_wdata,
    input  logic [3:0]   cw_wmask,
    input  logic         commit_grant,
    output logic         cw_grant,
    output logic         cw_rvalid,
    output logic [31:0]  cw_rdata,

    output logic [5:0]   ctx_csb0,
    output logic [5:0]   ctx_web0,
    output logic [23:0]  ctx_wmask0,
    output logic [53:0]  ctx_addr0,
    output logic [191:0] ctx_din0,
    output logic [5:0]   ctx_csb1,
    output logic [53:0]  ctx_addr1,
    input  logic [191:0] ctx_dout1
);

    // port 1
    logic         window_read_grant;
    logic [5:0]   read_select_n;
    logic [8:0]   read_call;
    logic         handoff_read;
    logic         handoff_fetch;
    logic         window_read;
    logic [2:0]   window_word;

    // context staging
    logic         stage_write;
    logic [4:0]   stage_clk;
    logic [159:0] staged_data;
    logic [19:0]  staged_mask;

    // port 0
    logic         port0_clk;
    logic [5:0]   write_select_n;
    logic [23:0]  write_mask;
    logic [8:0]   write_address;
    logic [191:0] write_data;

    // port 1 arbitration
    // An acceptance reads word 0 alone, so only macro 0 is selected for it.
    // A window read waits in a write-back cycle, because the write-back
    // writes all six words of its call on port 0 at the edge where port 1
    // would sample, and the macro returns undefined data for a word read and
    // written together. The hand-off read never falls in that cycle, since
    // the back end takes its next frame after the write-back.
    assign handoff_grant = handoff_req && !accept;
    assign window_read_grant = cw_req && !cw_write && !accept && !handoff_req && !wb_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select_n <= 6'h3F;
            read_call <= 9'd0;
            handoff_read <= 1'b0;
            handoff_fetch <= 1'b0;
            window_read <= 1'b0;
            cw_rvalid <= 1'b0;
            window_word <= 3'd0;
        end else begin
            if (accept) begin
                read_select_n <= 6'h3E;
            end else if (handoff_grant || window_read_grant) begin
                read_select_n <= 6'h00;
            end else begin
                read_select_n <= 6'h3F;
            end

            if (accept) begin
                read_call <= accept_call;
            end else if (handoff_grant) begin
                read_call <= handoff_call;
            end else if (window_read_grant) begin
                read_call <= cw_call;
            end

            handoff_read <= handoff_grant;
            handoff_fetch <= handoff_read;
            window_read <= window_read_grant;
            cw_rvalid <= window_read;
            if (window_read_grant) begin
                window_word <= cw_word;
            end
        end
    end

    // Port 1 stays off on a macro whose port 0 writes the word that it would
    // read. Arbitration never selects both in one cycle once the reset has
    // acted, but from power-up until then the registers hold any value and
    // drive the macros, which leave that read undefined.
    assign ctx_csb1 = read_select_n | (~write_select_n & {6{write_address == read_call}});
    assign ctx_addr1 = {6{read_call}};

    // word 0 for dispatch
    always_ff @(posedge clk) begin
        word0_valid <= ctx_dout1[0];
        word0_profile <= ctx_dout1[3:1];
    end

    // hand-off words, taken by the back end at the edge that ends the cycle
    assign handoff_rvalid = handoff_fetch;
    assign handoff_rdata = ctx_dout1;

    // AXI context window
    assign cw_grant = window_read_grant || stage_write || commit_grant;

    always_comb begin
        case (window_word)
            3'd0: cw_rdata = ctx_dout1[31:0];
            3'd1: cw_rdata = ctx_dout1[63:32];
            3'd2: cw_rdata = ctx_dout1[95:64];
            3'd3: cw_rdata = ctx_dout1[127:96];
            3'd4: cw_rdata = ctx_dout1[159:128];
            default: cw_rdata = ctx_dout1[191:160];
        endcase
    end

    // context staging
    // Words 0 to 4 of a load wait here and reach the macros together with
    // word 5, so that a frame never reads a half-loaded context. The intake
    // grants the commit against the calls in flight.
    assign stage_write = cw_req && cw_write && cw_word != 3'd5;

    // Each staged word keeps its strobes, and a commit empties the buffer.
    // So does an AXI reset, so that a load cut short by it never lands in part.
    for (genvar n = 0; n < 5; n++) begin : gen_stage
        clock_gate u_stage_gate (
            .clk(clk),
            .enable(stage_write && cw_word == 3'(n)),
            .test_enable(scan_en),
            .gated_clk(stage_clk[n])
        );

        logic [31:0] word;
        logic [3:0]  strobes;

        always_ff @(posedge stage_clk[n]) begin
            word <= cw_wdata;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                strobes <= 4'd0;
            end else if (commit_grant || !cw_live) begin
                strobes <= 4'd0;
            end else if (stage_write && cw_word == 3'(n)) begin
                strobes <= cw_wmask;
            end
        end

        assign staged_data[32 * n +: 32] = word;
        assign staged_mask[4 * n +: 4] = strobes;
    end

    // port 0: write-back first, then context commits
    // Port 0 only writes, so the write enable follows the chip select. A
    // commit selects all six macros, and a word that was not staged has no
    // byte enabled.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select_n <= 6'h3F;
        end else if (wb_valid || commit_grant) begin
            write_select_n <= 6'h00;
        end else begin
            write_select_n <= 6'h3F;
        end
    end

    // The gate is also open during reset, so that a simulation starting with
    // the reset already low still clears these flops on a clock edge.
    clock_gate u_port0_gate (
        .clk(clk),
        .enable(wb_valid || commit_grant || !rst_n),
        .test_enable(scan_en),
        .gated_clk(port0_clk)
    );

    always_ff @(posedge port0_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_mask <= 24'd0;
            write_address <= 9'd0;
            write_data <= 192'd0;
        end else begin
            write_mask <= wb_valid ? 24'hFF_FFFF : {cw_wmask, staged_mask};
            write_address <= wb_valid ? wb_call : cw_call;
            write_data <= wb_valid ? wb_context : {cw_wdata, staged_data};
        end
    end

    assign ctx_csb0 = write_select_n;
    assign ctx_web0 = write_select_n;
    assign ctx_wmask0 = write_mask;
    assign ctx_addr0 = {6{write_address}};
    assign ctx_din0 = write_data;

    // checks, off while the reset is low at the pin or inside the domain
    // The pin term covers the first edges from power-up, before the
    // synchronizer has carried the reset in.

    // A port-1 read must never meet a port-0 write of its word in one cycle,
    // because the macro would return undefined data.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_pin !== 1'b1)
        !((~write_select_n & ~read_select_n) != 6'h00 && write_address == read_call));

    // The hand-off read never meets a port-0 write of its own call, which
    // the busy rule and the single frame in the back end must ensure.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_pin !== 1'b1)
        !(handoff_read && write_select_n != 6'h3F && write_address == read_call));

    // The hand-off read is of the call that the back end holds, and the
    // back end keeps that call until the write-back.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_pin !== 1'b1)
        !handoff_read || read_call == handoff_call);

    // One hand-off read per frame, so the request drops once granted.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_pin !== 1'b1)
        !(handoff_read && handoff_req));

endmodule
