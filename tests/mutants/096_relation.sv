    // g_low of the copies may differ only until phase B has loaded it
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

    assign relation_extra = !loaded || u_original.u_engine.g_low == u_mutant.u_engine.g_low;

    // the lemma of tests/mutants/096_g_low_read.sv, proved on the unmutated unit
    always_comb begin
        if (u_original.u_engine.phase == 4'd3 && !u_original.u_engine.start
            && (u_original.u_engine.product_due || (u_original.u_engine.compare_due && u_original.u_engine.below))) begin
            assume (loaded);
        end
    end
