// Back end: symbol pipeline of one frame at a time.
// A finished frame is taken from the intake, its call's context is read from
// the six context macros and loaded at one edge into the point mapper,
// precoder and trellis encoder, and the eight symbols leave in order through
// the output register. The precoder and trellis recursion runs one symbol at a
// time while the warp works on the symbol before. The context is written back
// once the eighth symbol has been handed to the queue. An error frame waits
// for its context too, then skips the pipeline and sends eight (0, 0) symbols.
module back_end (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_n_pin,
    input  logic         scan_en,
    input  logic         rec_valid,
    output logic         rec_ready,
    input  logic [8:0]   rec_call,
    input  logic         rec_error,
    input  logic [31:0]  rec_rings,
    input  logic [47:0]  rec_bits,
    input  logic [31:0]  rec_descriptor,
    output logic         handoff_req,
    output logic [8:0]   handoff_call,
    input  logic         handoff_grant,
    input  logic         handoff_rvalid,
    input  logic [191:0] handoff_rdata,
    output logic         pt_req,
    output logic [8:0]   pt_addr,
    input  logic         pt_grant,
    input  logic         pt_rvalid,
    input  logic [31:0]  pt_rdata,
    output logic         sq_valid,
    input  logic         sq_ready,
    output logic [8:0]   sq_call,
    output logic [15:0]  sq_i,
    output logic [15:0]  sq_q,
    output logic         wb_valid,
    output logic [8:0]   wb_call,
    output logic [191:0] wb_context,
    output logic         error_pulse,
    output logic         busy
);

    logic               gated_clk;
    logic               take;
    logic               read_pending;
    logic               context_wait;
    logic               load;
    logic               start;
    logic               error_frame;
    logic [8:0]         call;
    logic [31:0]        rings;
    logic [47:0]        bits;
    logic [1:0]         q;
    logic [1:0]         code;
    logic [7:0]         gain;
    logic [3:0]         head;
    logic [3:0]         queued;
    logic               output_free;
    logic               load_symbol;
    logic               last_sent;

    logic               y_valid;
    logic signed [16:0] y_re;
    logic signed [16:0] y_im;
    logic               y_take;
    logic [1:0]         z;
    logic               parity;
    logic [5:0]         state;
    logic               x_valid;
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic               x_take;
    logic [83:0]        coefficients;
    logic [95:0]        history;
    logic               w_valid;
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;

    // clock gate
    // Held open in reset, so that the clear also reaches these registers when
    // the reset is already low at the first edge.
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy || rec_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // hand-off
    assign rec_ready = !busy;
    assign take = rec_valid && rec_ready;

    always_ff @(posedge gated_clk) begin
        if (take) begin
            call <= rec_call;
            rings <= rec_rings;
            bits <= rec_bits;
            q <= rec_descriptor[5:4];
            code <= rec_descriptor[7:6];
            gain <= rec_descriptor[23:16];
        end

        if (load) begin
            head <= handoff_rdata[3:0];
        end
    end

    // context read
    // The read is asked for in the take cycle already. If a frame acceptance
    // has the port in that cycle, the request is held and the registered call
    // is read in the next one.
    assign handoff_req = take || read_pending;
    assign handoff_call = take ? rec_call : call;
    assign load = handoff_rvalid;
    assign start = load && !error_frame;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            context_wait <= 1'b0;
        end else begin
            read_pending <= handoff_req && !handoff_grant;

            if (take) begin
                context_wait <= 1'b1;
            end else if (load) begin
                context_wait <= 1'b0;
            end
        end
    end

    // symbol pipeline
    point_mapper u_point_mapper (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .rst_n_pin (rst_n_pin),
        .load      (load),
        .start     (start),
        .z_init    (handoff_rdata[65:64]),
        .rings     (rings),
        .bits      (bits),
        .q         (q),
        .parity    (parity),
        .pt_req    (pt_req),
        .pt_addr   (pt_addr),
        .pt_grant  (pt_grant),
        .pt_rvalid (pt_rvalid),
        .pt_rdata  (pt_rdata),
        .y_valid   (y_valid),
        .y_re      (y_re),
        .y_im      (y_im),
        .y_take    (y_take),
        .z         (z)
    );

    precoder u_precoder (
        .clk               (gated_clk),
        .rst_n             (rst_n),
        .load              (load),
        .start             (start),
        .coefficients_init ({handoff_rdata[95:68], handoff_rdata[63:36], handoff_rdata[31:4]}),
        .history_init      (handoff_rdata[191:96]),
        .y_valid           (y_valid),
        .y_re              (y_re),
        .y_im              (y_im),
        .y_take            (y_take),
        .x_valid           (x_valid),
        .x_re              (x_re),
        .x_im              (x_im),
        .x_take            (x_take),
        .coefficients      (coefficients),
        .history           (history)
    );

    // The trellis advances when the warp takes x, which is never later than
    // the precoder starts its next rounding step.
    trellis_encoder u_trellis_encoder (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .load       (load),
        .state_init ({handoff_rdata[67:66], handoff_rdata[35:32]}),
        .code       (code),
        .advance    (x_take),
        .label      ({x_im[1], x_re[1]}),
        .parity     (parity),
        .state      (state)
    );

    warp u_warp (
        .clk     (gated_clk),
        .rst_n   (rst_n),
        .gain    (gain),
        .x_valid (x_valid),
        .x_re_in (x_re),
        .x_im_in (x_im),
        .x_take  (x_take),
        .w_valid (w_valid),
        .w_re    (w_re),
        .w_im    (w_im),
        .w_take  (output_free)
    );

    // output register
    assign output_free = !sq_valid || sq_ready;
    assign load_symbol = output_free && (error_frame ? !context_wait && !queued[3] : w_valid);
    assign last_sent = sq_valid && sq_ready && queued[3];
    assign sq_call = call;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            error_frame <= 1'b0;
            queued <= 4'd0;
            sq_valid <= 1'b0;
            wb_valid <= 1'b0;
        end else begin
            if (take) begin
                busy <= 1'b1;
            end else if (wb_valid) begin
                busy <= 1'b0;
            end

            if (take) begin
                error_frame <= rec_error;
            end

            if (take) begin
                queued <= 4'd0;
            end else if (load_symbol) begin
                queued <= queued + 4'd1;
            end

            if (load_symbol) begin
                sq_valid <= 1'b1;
            end else if (sq_ready) begin
                sq_valid <= 1'b0;
            end

            wb_valid <= last_sent;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (load_symbol) begin
            sq_i <= error_frame ? 16'd0 : w_re;
            sq_q <= error_frame ? 16'd0 : w_im;
        end
    end

    // write-back
    assign wb_call = call;
    assign error_pulse = wb_valid && error_frame;
    assign wb_context = {history, coefficients[83:56], state[5:4], z, coefficients[55:28], state[3:0], coefficients[27:0], head};

    // checks, off while the reset is low at the pin or inside the domain

    // Exactly eight symbols per frame: the warp never offers a ninth.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_pin !== 1'b1)
        !(load_symbol && queued[3]));

    // The context arrives only for the frame that waits for it, and a held
    // request is granted at once, because acceptances come at least two
    // cycles apart.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_pin !== 1'b1)
        !handoff_rvalid || (busy && context_wait));

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_pin !== 1'b1)
        !read_pending || handoff_grant);

endmodule
