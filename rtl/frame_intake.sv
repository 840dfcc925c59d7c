// Frame intake: accepts frames, reads their contexts, dispatches them to the
// shell engines and hands finished frames to the back end in finishing order.
// A call is busy from acceptance until its write-back, and frame acceptance
// and the grant of a context commit are decided together here, so a frame
// never reads a context that a commit is about to change. Port 1 of the
// six context macros serves the frame reads and, in other cycles, the AXI
// context reads. Port 0 serves the write-back ahead of the context commits,
// which write the words staged over AXI to all six macros at one edge.
module frame_intake #(
    parameter int ENGINES = 2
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

    output logic [ENGINES-1:0]    eng_start,
    output logic [31:0]           eng_shell,
    output logic [31:0]           eng_descriptor,
    output logic [2:0]            eng_profile,
    output logic                  eng_pre_error,
    input  logic [ENGINES-1:0]    eng_done,
    input  logic [ENGINES-1:0]    eng_error,
    input  logic [32*ENGINES-1:0] eng_rings,
    output logic [ENGINES-1:0]    eng_take,

    output logic                  rec_valid,
    input  logic                  rec_ready,
    output logic [8:0]            rec_call,
    output logic                  rec_error,
    output logic [31:0]           rec_rings,
    output logic [47:0]           rec_bits,
    output logic [191:0]          rec_context,
    output logic [31:0]           rec_descriptor,

    input  logic                  wb_valid,
    input  logic [8:0]            wb_call,
    input  logic [191:0]          wb_context,

    input  logic                  cw_live,
    input  logic                  cw_req,
    input  logic                  cw_write,
    input  logic [8:0]            cw_call,
    input  logic [2:0]            cw_word,
    input  logic [31:0]           cw_wdata,
    input  logic [3:0]            cw_wmask,
    output logic                  cw_grant,
    output logic                  cw_rvalid,
    output logic [31:0]           cw_rdata,

    output logic [5:0]            ctx_csb0,
    output logic [5:0]            ctx_web0,
    output logic [23:0]           ctx_wmask0,
    output logic [53:0]           ctx_addr0,
    output logic [191:0]          ctx_din0,
    output logic [5:0]            ctx_csb1,
    output logic [53:0]           ctx_addr1,
    input  logic [191:0]          ctx_dout1
);

    // engine records
    logic [ENGINES-1:0] held;
    logic [8:0]         record_call [ENGINES];
    logic [31:0]        record_shell [ENGINES];
    logic [47:0]        record_bits [ENGINES];
    logic [191:0]       record_context [ENGINES];
    logic [31:0]        record_descriptor [ENGINES];
    logic [ENGINES-1:0] frame_clk;
    logic [ENGINES-1:0] context_clk;
    logic [ENGINES-1:0] descriptor_clk;

    // acceptance
    logic [8:0]         offered_call;
    logic               offered_busy;
    logic               window_busy;
    logic [ENGINES-1:0] free_select;
    logic               accept;

    // read pipeline
    logic               read_idle;
    logic [8:0]         read_call;
    logic [ENGINES-1:0] read_engine;
    logic [ENGINES-1:0] fetch_engine;
    logic               dispatch_context_valid;
    logic [2:0]         dispatch_profile;

    // hand-off order
    logic [1:0]         position [ENGINES];
    logic [1:0]         position_next [ENGINES];
    logic [1:0]         queued_count;
    logic [1:0]         rank;
    logic [ENGINES-1:0] queued;
    logic [ENGINES-1:0] finished;
    logic [ENGINES-1:0] head;
    logic               handoff;
    logic               back_end_held;
    logic [8:0]         back_end_call;

    // context staging
    logic               stage_write;
    logic               commit_request;
    logic               commit_grant;
    logic [4:0]         stage_clk;
    logic [159:0]       staged_data;
    logic [19:0]        staged_mask;

    // port 0
    logic               port0_clk;
    logic [5:0]         write_select_n;
    logic [23:0]        write_mask;
    logic [8:0]         write_address;
    logic [191:0]       write_data;

    // port 1
    logic               window_read_grant;
    logic               window_read;
    logic [2:0]         window_word;

    // busy calls
    // The call offered at the port is registered, and its check against the
    // calls in flight runs from registers only. frame_ready then needs just
    // one compare of frame_call with the registered copy, which keeps the
    // path from frame_call to frame_ready inside the frame port's budget. A
    // newly offered call therefore waits one cycle before it can be taken.
    always_comb begin
        offered_busy = back_end_held && back_end_call == offered_call;
        offered_busy = offered_busy || (commit_request && cw_call == offered_call);
        window_busy = back_end_held && back_end_call == cw_call;
        for (int e = 0; e < ENGINES; e++) begin
            offered_busy = offered_busy || (held[e] && record_call[e] == offered_call);
            window_busy = window_busy || (held[e] && record_call[e] == cw_call);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offered_call <= 9'd0;
        end else begin
            offered_call <= frame_call;
        end
    end

    assign free_select = ~held & (held + ENGINES'(1));
    assign frame_ready = enable && !(&held) && !offered_busy && frame_call == offered_call;
    assign accept = frame_valid && frame_ready;

    // engine state and read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
            read_idle <= 1'b1;
            read_call <= 9'd0;
            read_engine <= '0;
            fetch_engine <= '0;
            eng_start <= '0;
            frame_pulse <= 1'b0;
        end else begin
            held <= (held | (accept ? free_select : '0)) & ~eng_take;
            read_idle <= !accept && !window_read_grant;
            if (accept) begin
                read_call <= frame_call;
            end else if (window_read_grant) begin
                read_call <= cw_call;
            end
            read_engine <= accept ? free_select : '0;
            fetch_engine <= read_engine;
            eng_start <= fetch_engine;
            frame_pulse <= accept;
        end
    end

    assign ctx_csb1 = {6{read_idle}};
    assign ctx_addr1 = {6{read_call}};

    // dispatch
    always_ff @(posedge clk) begin
        dispatch_context_valid <= ctx_dout1[0];
        dispatch_profile <= ctx_dout1[3:1];
    end

    always_comb begin
        eng_shell = '0;
        for (int e = 0; e < ENGINES; e++) begin
            eng_shell = eng_shell | (eng_start[e] ? record_shell[e] : 32'd0);
        end
    end

    // The register file selects the descriptor, so that one word crosses the
    // block from the south instead of all six.
    assign profile_code = dispatch_profile;
    assign eng_descriptor = profile_descriptor;
    assign eng_profile = dispatch_profile;
    assign eng_pre_error = !dispatch_context_valid || dispatch_profile[2:1] == 2'b11;

    // records, loaded at acceptance, context arrival and dispatch
    for (genvar e = 0; e < ENGINES; e++) begin : gen_record
        clock_gate u_frame_gate (
            .clk(clk),
            .enable(accept && free_select[e]),
            .test_enable(scan_en),
            .gated_clk(frame_clk[e])
        );

        clock_gate u_context_gate (
            .clk(clk),
            .enable(fetch_engine[e]),
            .test_enable(scan_en),
            .gated_clk(context_clk[e])
        );

        clock_gate u_descriptor_gate (
            .clk(clk),
            .enable(eng_start[e]),
            .test_enable(scan_en),
            .gated_clk(descriptor_clk[e])
        );

        logic [8:0]   call;
        logic [31:0]  shell;
        logic [47:0]  bits;
        logic [191:0] words;
        logic [31:0]  descriptor;

        always_ff @(posedge frame_clk[e]) begin
            call <= frame_call;
            shell <= frame_bits[31:0];
            bits <= frame_bits[79:32];
        end

        always_ff @(posedge context_clk[e]) begin
            words <= ctx_dout1;
        end

        always_ff @(posedge descriptor_clk[e]) begin
            descriptor <= eng_descriptor;
        end

        assign record_call[e] = call;
        assign record_shell[e] = shell;
        assign record_bits[e] = bits;
        assign record_context[e] = words;
        assign record_descriptor[e] = descriptor;
    end

    // hand-off in finishing order, lowest engine first on a tie
    // Each queued engine keeps its place in the queue, and the head is the
    // one at place 0, so the record multiplexers are one-hot.
    assign finished = eng_done & ~queued;
    assign rec_valid = |queued && !back_end_held;
    assign handoff = rec_valid && rec_ready;
    assign eng_take = handoff ? head : '0;

    always_comb begin
        queued_count = 2'd0;
        for (int e = 0; e < ENGINES; e++) begin
            queued_count = queued_count + 2'(queued[e]);
            head[e] = queued[e] && position[e] == 2'd0;
        end
    end

    always_comb begin
        rank = queued_count - 2'(handoff);
        for (int e = 0; e < ENGINES; e++) begin
            position_next[e] = position[e] - 2'(handoff);
            if (finished[e]) begin
                position_next[e] = rank;
                rank = rank + 2'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < ENGINES; e++) begin
                position[e] <= 2'd0;
            end
            queued <= '0;
            back_end_held <= 1'b0;
            back_end_call <= 9'd0;
        end else begin
            position <= position_next;
            queued <= (queued | finished) & ~eng_take;
            if (handoff) begin
                back_end_held <= 1'b1;
                back_end_call <= rec_call;
            end else if (wb_valid) begin
                back_end_held <= 1'b0;
            end
        end
    end

    always_comb begin
        rec_call = '0;
        rec_error = 1'b0;
        rec_rings = '0;
        rec_bits = '0;
        rec_context = '0;
        rec_descriptor = '0;
        for (int e = 0; e < ENGINES; e++) begin
            rec_call = rec_call | (head[e] ? record_call[e] : 9'd0);
            rec_error = rec_error | (head[e] && eng_error[e]);
            rec_rings = rec_rings | (head[e] ? eng_rings[32 * e +: 32] : 32'd0);
            rec_bits = rec_bits | (head[e] ? record_bits[e] : 48'd0);
            rec_context = rec_context | (head[e] ? record_context[e] : 192'd0);
            rec_descriptor = rec_descriptor | (head[e] ? record_descriptor[e] : 32'd0);
        end
    end

    // AXI context window
    assign cw_grant = window_read_grant || stage_write || commit_grant;

    // port 1: frame reads first, then AXI context reads
    // A read waits in a write-back cycle. The write-back writes all six words
    // of its call on port 0 at the edge where port 1 would sample, and the
    // macro returns undefined data for a word read and written together.
    assign window_read_grant = cw_req && !cw_write && !accept && !wb_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_read <= 1'b0;
            cw_rvalid <= 1'b0;
            window_word <= 3'd0;
        end else begin
            window_read <= window_read_grant;
            cw_rvalid <= window_read;
            if (window_read_grant) begin
                window_word <= cw_word;
            end
        end
    end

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
    // word 5, so that a frame never reads a half-loaded context. Only the
    // commit meets the frames, and the busy check applies to it alone.
    assign stage_write = cw_req && cw_write && cw_word != 3'd5;
    assign commit_request = cw_req && cw_write && cw_word == 3'd5;
    assign commit_grant = commit_request && !wb_valid && !window_busy;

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
        !(write_select_n != 6'h3F && !read_idle && write_address == read_call));

    // A write-back always belongs to the frame that the back end holds.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_pin !== 1'b1)
        !wb_valid || (back_end_held && wb_call == back_end_call));

endmodule
