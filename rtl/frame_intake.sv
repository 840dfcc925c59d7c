// Frame intake: accepts frames, dispatches them to the shell engines and hands
// finished frames to the back end in finishing order. At acceptance only word
// 0 of the call's context is read, for its valid bit and profile code, and
// the back end reads the whole context when it takes the frame. A call is
// busy from acceptance until its write-back, and frame acceptance and the
// grant of a context commit are decided together here, so a frame never sees
// a context that a commit is about to change.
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
    output logic                  commit_grant
);

    // engine records
    logic [ENGINES-1:0] held;
    logic [8:0]         record_call [ENGINES];
    logic [31:0]        record_shell [ENGINES];
    logic [47:0]        record_bits [ENGINES];
    logic [31:0]        record_descriptor [ENGINES];
    logic [ENGINES-1:0] frame_clk;
    logic [ENGINES-1:0] descriptor_clk;

    // acceptance
    logic [8:0]         offered_call;
    logic               offered_busy;
    logic               window_busy;
    logic [ENGINES-1:0] free_select;
    logic               commit_request;

    // word-0 read pipeline
    logic [ENGINES-1:0] read_engine;
    logic [ENGINES-1:0] fetch_engine;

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

    // engine state and word-0 read pipeline
    // The word-0 bits that the context port registers reach the engines
    // with eng_start, three edges after the acceptance.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
            read_engine <= '0;
            fetch_engine <= '0;
            eng_start <= '0;
            frame_pulse <= 1'b0;
        end else begin
            held <= (held | (accept ? free_select : '0)) & ~eng_take;
            read_engine <= accept ? free_select : '0;
            fetch_engine <= read_engine;
            eng_start <= fetch_engine;
            frame_pulse <= accept;
        end
    end

    // dispatch
    always_comb begin
        eng_shell = '0;
        for (int e = 0; e < ENGINES; e++) begin
            eng_shell = eng_shell | (eng_start[e] ? record_shell[e] : 32'd0);
        end
    end

    // The register file selects the descriptor, so that one word crosses the
    // block from the south instead of all six.
    assign profile_code = word0_profile;
    assign eng_descriptor = profile_descriptor;
    assign eng_profile = word0_profile;
    assign eng_pre_error = !word0_valid || word0_profile[2:1] == 2'b11;

    // records, loaded at acceptance and dispatch
    for (genvar e = 0; e < ENGINES; e++) begin : gen_record
        clock_gate u_frame_gate (
            .clk(clk),
            .enable(accept && free_select[e]),
            .test_enable(scan_en),
            .gated_clk(frame_clk[e])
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
        logic [31:0]  descriptor;

        always_ff @(posedge frame_clk[e]) begin
            call <= frame_call;
            shell <= frame_bits[31:0];
            bits <= frame_bits[79:32];
        end

        always_ff @(posedge descriptor_clk[e]) begin
            descriptor <= eng_descriptor;
        end

        assign record_call[e] = call;
        assign record_shell[e] = shell;
        assign record_bits[e] = bits;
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
        rec_descriptor = '0;
        for (int e = 0; e < ENGINES; e++) begin
            rec_call = rec_call | (head[e] ? record_call[e] : 9'd0);
            rec_error = rec_error | (head[e] && eng_error[e]);
            rec_rings = rec_rings | (head[e] ? eng_rings[32 * e +: 32] : 32'd0);
            rec_bits = rec_bits | (head[e] ? record_bits[e] : 48'd0);
            rec_descriptor = rec_descriptor | (head[e] ? record_descriptor[e] : 32'd0);
        end
    end

    // context commit
    // A commit writes all six words of its call at one edge, so it waits
    // while the call is in flight and in a write-back cycle, which has port 0.
    assign commit_request = cw_req && cw_write && cw_word == 3'd5;
    assign commit_grant = commit_request && !wb_valid && !window_busy;

    // checks, off while the reset is low at the pin or inside the domain
    // The pin term covers the first edges from power-up, before the
    // synchronizer has carried the reset in.

    // A write-back always belongs to the frame that the back end holds.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_pin !== 1'b1)
        !wb_valid || (back_end_held && wb_call == back_end_call));

endmodule
