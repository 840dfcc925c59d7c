    // g_low is loaded in each phase B search before it is read
    // SEARCH_B is phase 3 of the engine.
    logic loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= 1'b0;
        end else if (u_original.u_engine.start || u_original.u_engine.phase != 4'd3) begin
            loaded <= 1'b0;
        end else if (u_original.u_engine.slot && u_original.u_engine.pending && !u_original.u_engine.pending_high) begin
            loaded <= 1'b1;
        end
    end

    always_comb begin
        if (u_original.u_engine.phase == 4'd3 && !u_original.u_engine.start
            && (u_original.u_engine.product_due || (u_original.u_engine.compare_due && u_original.u_engine.below))) begin
            assert (loaded);
        end
    end
