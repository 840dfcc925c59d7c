// AXI4-Lite slave with the core-domain registers and the two memory windows.
// The AXI side raises its ready for one access at a time, and at the
// handshake edge it loads the access into its own registers and flips a
// request toggle. The core side does the register or window access and
// flips a completion toggle. The core side reads the request toggle straight
// from its AXI register, and the AXI side registers the completion toggle,
// with no synchronizer, since axi_clk is core_clk divided by two with aligned
// edges.
// Each side ignores the other's toggle while the other is in reset. After
// resets the side that leaves last takes the other's toggle, and the core side
// takes it when both leave at one edge, so no access is made up, lost or
// replayed. The frame intake sends the profile code of the frame it
// dispatches and gets that profile's descriptor back.
module axi_regfile #(
    parameter int ENGINES = 2
) (
    input  logic               axi_clk,
    input  logic               axi_rst_n,
    input  logic               core_clk,
    input  logic               core_early_rst_n,
    input  logic               core_rst_n,
    input  logic               scan_en,

    input  logic               s_axi_awvalid,
    output logic               s_axi_awready,
    input  logic [15:0]        s_axi_awaddr,
    input  logic               s_axi_wvalid,
    output logic               s_axi_wready,
    input  logic [31:0]        s_axi_wdata,
    input  logic [3:0]         s_axi_wstrb,
    output logic               s_axi_bvalid,
    input  logic               s_axi_bready,
    output logic [1:0]         s_axi_bresp,
    input  logic               s_axi_arvalid,
    output logic               s_axi_arready,
    input  logic [15:0]        s_axi_araddr,
    output logic               s_axi_rvalid,
    input  logic               s_axi_rready,
    output logic [31:0]        s_axi_rdata,
    output logic [1:0]         s_axi_rresp,

    output logic               enable,
    input  logic [2:0]         profile_code,
    output logic [31:0]        profile_descriptor,
    input  logic               frame_pulse,
    input  logic               error_pulse,
    input  logic [ENGINES-1:0] engine_busy,
    input  logic               back_end_busy,
    input  logic               queue_not_empty,

    output logic               tw_req,
    output logic               tw_write,
    output logic [10:0]        tw_addr,
    output logic [31:0]        tw_wdata,
    output logic [3:0]         tw_wmask,
    input  logic               tw_grant,
    input  logic               tw_rvalid,
    input  logic [31:0]        tw_rdata,

    output logic               cw_live,
    output logic               cw_req,
    output logic               cw_write,
    output logic [8:0]         cw_call,
    output logic [2:0]         cw_word,
    output logic [31:0]        cw_wdata,
    output logic [3:0]         cw_wmask,
    input  logic               cw_grant,
    input  logic               cw_rvalid,
    input  logic [31:0]        cw_rdata
);

    localparam logic [31:0] ID_VALUE = 32'h534D_0101;

    localparam logic [1:0] AXI_IDLE = 2'd0;
    localparam logic [1:0] AXI_WAIT = 2'd1;
    localparam logic [1:0] AXI_RESPOND = 2'd2;
    localparam logic [1:0] AXI_OFFER = 2'd3;

    localparam logic [1:0] CORE_IDLE = 2'd0;
    localparam logic [1:0] CORE_TABLE = 2'd1;
    localparam logic [1:0] CORE_CONTEXT = 2'd2;
    localparam logic [1:0] CORE_WAIT = 2'd3;

    // AXI side
    logic        axi_live;
    logic        core_live_seen;
    logic        done_toggle_seen;
    logic        request_toggle;
    logic [1:0]  axi_state;
    logic        take_write;
    logic        take_read;
    logic        handshake_write;
    logic        handshake_read;
    logic        access_clk;
    logic        access_write;
    logic [13:0] access_word;
    logic [31:0] access_wdata;
    logic [3:0]  access_strb;
    logic        write_ready;
    logic        slave_error;

    // core side
    logic        core_live;
    logic        core_synced;
    logic        axi_live_seen;
    logic        done_toggle;
    logic        take_toggle;
    logic [1:0]  core_state;
    logic        pending;
    logic        table_hit;
    logic        context_hit;
    logic        unmapped;
    logic [31:0] read_value;
    logic [31:0] status;
    logic        register_access;
    logic        finish;
    logic        response_clk;
    logic [31:0] response_data;
    logic        response_error;
    logic [5:0]  profile_write;
    logic [5:0]  profile_clk;
    logic [191:0] descriptors;
    logic        errors_write;
    logic        errors_clk;
    logic [15:0] errors;
    logic        errors_lost;
    logic        frames_clk;
    logic [31:0] frames;

    // AXI handshake, write first
    // The take raises the readies, and the access is made only at the
    // handshake one AXI edge later. A master reset in between drops its
    // valids, and the offer then lapses with nothing done.
    //
    // A new access waits until the core has taken the request toggle after
    // its reset (core_synced). It is refused from core edge 3 of a core
    // reset, once the second stage of the core reset has fallen. The last
    // handshake then comes at core edge 4 and its register access at edge 5,
    // before the core domain enters reset at edge 6.
    assign take_write = axi_state == AXI_IDLE && axi_live && core_early_rst_n && core_live && core_synced
        && s_axi_awvalid && s_axi_wvalid;
    assign take_read = axi_state == AXI_IDLE && axi_live && core_early_rst_n && core_live && core_synced
        && s_axi_arvalid && !(s_axi_awvalid && s_axi_wvalid);
    assign handshake_write = write_ready && s_axi_awvalid && s_axi_wvalid;
    assign handshake_read = s_axi_arready && s_axi_arvalid;

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;
    assign s_axi_bresp = {slave_error, 1'b0};
    assign s_axi_rresp = {slave_error, 1'b0};

    // access registers
    // They have no reset on purpose. The core side cancels a held window
    // access one core cycle after an AXI reset, and in that cycle the access
    // must still see its own address and data.
    clock_gate u_access_gate (
        .clk(axi_clk),
        .enable(handshake_write || handshake_read),
        .test_enable(scan_en),
        .gated_clk(access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_write <= handshake_write;
        access_word <= handshake_write ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
        access_wdata <= s_axi_wdata;
        access_strb <= s_axi_wstrb;
    end

    // AXI state
    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            axi_live <= 1'b0;
            core_live_seen <= 1'b0;
            done_toggle_seen <= 1'b0;
            request_toggle <= 1'b0;
            axi_state <= AXI_IDLE;
            write_ready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_rdata <= 32'd0;
            slave_error <= 1'b0;
        end else begin
            axi_live <= 1'b1;
            core_live_seen <= core_live;
            done_toggle_seen <= done_toggle;
            write_ready <= take_write;
            s_axi_arready <= take_read;

            if (!axi_live && core_synced) begin
                request_toggle <= done_toggle;
            end else if (handshake_write || handshake_read) begin
                request_toggle <= !request_toggle;
            end

            case (axi_state)
                AXI_IDLE: begin
                    if (take_write || take_read) begin
                        axi_state <= AXI_OFFER;
                    end
                end
                AXI_OFFER: begin
                    if (handshake_write || handshake_read) begin
                        axi_state <= AXI_WAIT;
                    end else begin
                        axi_state <= AXI_IDLE;
                    end
                end
                AXI_WAIT: begin
                    // The answer is captured with the toggle at every edge,
                    // so it always belongs to the toggle value seen.
                    if (done_toggle_seen == request_toggle) begin
                        s_axi_bvalid <= access_write;
                        s_axi_rvalid <= !access_write;
                        axi_state <= AXI_RESPOND;
                    end else if (!core_live_seen) begin
                        s_axi_rdata <= 32'd0;
                        slave_error <= 1'b1;
                        s_axi_bvalid <= access_write;
                        s_axi_rvalid <= !access_write;
                        axi_state <= AXI_RESPOND;
                    end else begin
                        s_axi_rdata <= response_data;
                        slave_error <= response_error;
                    end
                end
                default: begin
                    if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
                        s_axi_bvalid <= 1'b0;
                        s_axi_rvalid <= 1'b0;
                        axi_state <= AXI_IDLE;
                    end
                end
            endcase
        end
    end

    // core-side decode
    // The request toggle and axi_live are read straight from their AXI
    // registers, one core cycle after the handshake edge. An AXI reset clears
    // both at one edge, and the synchronized reset itself also stops the
    // request, since the timer checks no path through a flop's clear and a
    // cleared toggle must never be taken for a request.
    assign pending = core_state == CORE_IDLE && core_synced && axi_rst_n && axi_live
        && request_toggle != done_toggle;
    assign table_hit = access_word[13:11] == 3'b001;
    assign context_hit = access_word[13:12] == 2'b01 && access_word[2:1] != 2'b11;
    assign register_access = pending && !table_hit && !context_hit;

    assign status = {7'd0, errors_lost, 7'd0, queue_not_empty, 7'd0, back_end_busy, 8'(engine_busy)};

    always_comb begin
        read_value = 32'd0;
        unmapped = 1'b0;
        if (access_word[13:5] != 9'd0) begin
            unmapped = 1'b1;
        end else if (access_word[4]) begin
            // span gains of the final revision
            read_value = 32'd0;
        end else if (access_word[3]) begin
            case (access_word[2:0])
                3'd0: read_value = descriptors[31:0];
                3'd1: read_value = descriptors[63:32];
                3'd2: read_value = descriptors[95:64];
                3'd3: read_value = descriptors[127:96];
                3'd4: read_value = descriptors[159:128];
                3'd5: read_value = descriptors[191:160];
                default: unmapped = 1'b1;
            endcase
        end else begin
            case (access_word[2:0])
                3'd0: read_value = ID_VALUE;
                3'd1: read_value = {31'd0, enable};
                3'd2: read_value = status;
                3'd3: read_value = {16'd0, errors};
                3'd4: read_value = frames;
                3'd5: read_value = 32'(ENGINES);
                default: unmapped = 1'b1;
            endcase
        end
    end

    // windows
    assign tw_req = core_state == CORE_TABLE && axi_live_seen;
    assign tw_write = access_write;
    assign tw_addr = access_word[10:0];
    assign tw_wdata = access_wdata;
    assign tw_wmask = access_strb;

    assign cw_live = axi_live_seen;
    assign cw_req = core_state == CORE_CONTEXT && axi_live_seen;
    assign cw_write = access_write;
    assign cw_call = access_word[11:3];
    assign cw_word = access_word[2:0];
    assign cw_wdata = access_wdata;
    assign cw_wmask = access_strb;

    // A window write is finished at the edge where its macro samples it, so
    // that an answered write has always landed. The table macros sample at
    // the grant edge, the context macros one edge later. A staged context
    // word lands in the intake's buffer at the grant edge and is finished at
    // the same edge as a commit would be.
    assign finish = register_access
        || (tw_grant && access_write)
        || (core_state == CORE_WAIT && axi_live_seen && (access_write || tw_rvalid || cw_rvalid));

    // completion toggle
    // It has no reset and holds its value through a core reset, so an access
    // finished just before the reset is still answered with its own result.
    // The core takes the request toggle in its second cycle out of reset,
    // found from core_synced, which follows core_live one cycle late and has
    // no reset, and only then does either side use the toggles again.
    assign take_toggle = core_live && !core_synced;

    always_ff @(posedge core_clk) begin
        core_synced <= core_live;
        if (take_toggle) begin
            done_toggle <= request_toggle;
        end else if (finish) begin
            done_toggle <= !done_toggle;
        end
    end

    // core state
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_live <= 1'b0;
            axi_live_seen <= 1'b0;
            core_state <= CORE_IDLE;
        end else begin
            core_live <= 1'b1;
            axi_live_seen <= axi_live;

            // An AXI reset cancels a held window access, and the AXI side
            // takes the completion toggle as its own when it comes back.
            case (core_state)
                CORE_IDLE: begin
                    if (pending && table_hit) begin
                        core_state <= CORE_TABLE;
                    end else if (pending && context_hit) begin
                        core_state <= CORE_CONTEXT;
                    end
                end
                CORE_TABLE: begin
                    if (!axi_live_seen) begin
                        core_state <= CORE_IDLE;
                    end else if (tw_grant) begin
                        core_state <= access_write ? CORE_IDLE : CORE_WAIT;
                    end
                end
                CORE_CONTEXT: begin
                    if (!axi_live_seen) begin
                        core_state <= CORE_IDLE;
                    end else if (cw_grant) begin
                        core_state <= CORE_WAIT;
                    end
                end
                default: begin
                    if (!axi_live_seen || access_write || tw_rvalid || cw_rvalid) begin
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // response
    clock_gate u_response_gate (
        .clk(core_clk),
        .enable(finish),
        .test_enable(scan_en),
        .gated_clk(response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_data <= core_state == CORE_WAIT ? (tw_rvalid ? tw_rdata : cw_rdata) : read_value;
        response_error <= register_access && unmapped;
    end

    // control
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable <= 1'b0;
        end else if (register_access && access_write && access_word[13:0] == 14'd1) begin
            enable <= access_wdata[0];
        end
    end

    // descriptors, one gated clock each
    // These gates, and those of the counters, are also open during reset.
    // The flops clear asynchronously in any case, but a simulation that
    // starts with the reset already low sees no falling edge and needs a
    // clock edge to apply the clear.
    for (genvar p = 0; p < 6; p++) begin : gen_profile
        assign profile_write[p] = register_access && access_write && access_word[13:0] == 14'(8 + p);

        clock_gate u_gate (
            .clk(core_clk),
            .enable(profile_write[p] || !core_rst_n),
            .test_enable(scan_en),
            .gated_clk(profile_clk[p])
        );

        logic [31:0] descriptor;

        always_ff @(posedge profile_clk[p] or negedge core_rst_n) begin
            if (!core_rst_n) begin
                descriptor <= 32'd0;
            end else begin
                descriptor <= access_wdata;
            end
        end

        assign descriptors[32 * p +: 32] = descriptor;
    end

    // descriptor of the dispatched frame
    always_comb begin
        case (profile_code)
            3'd0: profile_descriptor = descriptors[31:0];
            3'd1: profile_descriptor = descriptors[63:32];
            3'd2: profile_descriptor = descriptors[95:64];
            3'd3: profile_descriptor = descriptors[127:96];
            3'd4: profile_descriptor = descriptors[159:128];
            3'd5: profile_descriptor = descriptors[191:160];
            default: profile_descriptor = 32'd0;
        endcase
    end

    // error counter, saturating
    // A clearing write and an error frame in the same cycle leave 0.
    assign errors_write = register_access && access_write && access_word[13:0] == 14'd3;

    clock_gate u_errors_gate (
        .clk(core_clk),
        .enable(errors_write || error_pulse || !core_rst_n),
        .test_enable(scan_en),
        .gated_clk(errors_clk)
    );

    always_ff @(posedge errors_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            errors <= 16'd0;
        end else if (errors_write) begin
            errors <= 16'd0;
        end else begin
            errors <= errors + 16'(errors != 16'hFFFF);
        end
    end

    // lost error count
    // A clearing write wins over an error frame, as for ERRORS.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            errors_lost <= 1'b0;
        end else if (errors_write) begin
            errors_lost <= 1'b0;
        end else if (error_pulse && errors == 16'hFFFF) begin
            errors_lost <= 1'b1;
        end
    end

    // frame counter
    clock_gate u_frames_gate (
        .clk(core_clk),
        .enable(frame_pulse || !core_rst_n),
        .test_enable(scan_en),
        .gated_clk(frames_clk)
    );

    always_ff @(posedge frames_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frames <= 32'd0;
        end else begin
            frames <= frames + 32'd1;
        end
    end

endmodule
