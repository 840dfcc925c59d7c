    // symbol pipeline of the back end, by frame
    // done_count is the number of symbols that the precoder has finished in
    // this frame, and in_warp those queued, in the warp or waiting for it.
    logic       held;
    logic       waiting;
    logic       failed;
    logic [3:0] queued;
    logic       running;
    logic [2:0] finished;
    logic [3:0] done_count;
    logic [3:0] in_warp;
    logic [2:0] points;

    assign held = u_original.u_back_end.busy;
    assign waiting = u_original.u_back_end.context_wait;
    assign failed = u_original.u_back_end.error_frame;
    assign queued = u_original.u_back_end.queued;
    assign running = u_original.u_back_end.u_precoder.running;
    assign finished = u_original.u_back_end.u_precoder.symbol;
    assign done_count = running ? {1'b0, finished} : 4'd8;
    assign in_warp = queued + {3'd0, u_original.u_back_end.u_warp.stage != 3'd0}
        + {3'd0, u_original.u_back_end.u_precoder.x_valid};
    assign points = {2'd0, u_original.u_back_end.u_point_mapper.pt_req} + {2'd0, u_original.u_table_port.point_issued}
        + {2'd0, u_original.u_table_port.pt_rvalid} + {2'd0, u_original.u_back_end.u_point_mapper.y_valid};

    logic context_reads;
    logic pipeline_empty;

    assign context_reads = u_original.u_back_end.read_pending + u_original.u_context_port.handoff_read
        + u_original.u_context_port.handoff_fetch;
    assign pipeline_empty = !running && !u_original.u_back_end.u_precoder.x_valid
        && u_original.u_back_end.u_warp.stage == 3'd0 && points == 3'd0;

    always_comb begin
        assert (queued <= 4'd8);
        assert (!waiting || (held && context_reads == 1 && queued == 4'd0 && !u_original.u_back_end.sq_valid));
        assert (waiting || context_reads == 0);
        assert (held || (pipeline_empty && !u_original.u_back_end.sq_valid && !u_original.u_back_end.wb_valid
            && (!failed || queued[3])));
        assert (!(held && (waiting || failed)) || pipeline_empty);
        assert (!(held && !waiting && !failed) || in_warp == done_count);
        assert (!(held && !waiting && !failed && running)
            || (u_original.u_back_end.u_point_mapper.symbol == finished && points == 3'd1));
        assert (!(held && !waiting && !failed && !running) || points == 3'd0);
        assert (!u_original.u_back_end.wb_valid || (held && queued == 4'd8 && !u_original.u_back_end.sq_valid));
    end
