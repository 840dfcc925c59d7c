// Times of the workload run's phases, for the power windows of sign-off.
// Wraps the testbench unchanged and watches its signals at the bank's ports:
// the end of the core reset, the first accepted frame, the last symbol out,
// and the end of the run. A frame is in flight from its acceptance until its
// last symbol leaves, so the run has no frame in flight before the first
// acceptance and after the last symbol.
module window_probe;

    smp_bank_tb tb ();

    realtime reset_end = -1;
    realtime first_accept = -1;
    realtime last_symbol = -1;
    int      accepted = 0;
    int      symbols = 0;

    always @(posedge tb.core_clk) begin
        if (tb.core_rst_n && reset_end < 0) begin
            reset_end = $realtime;
        end
        if (tb.frame_valid && tb.frame_ready) begin
            accepted++;
            if (first_accept < 0) begin
                first_accept = $realtime;
            end
        end
        if (tb.sym_valid && tb.sym_ready) begin
            symbols++;
            last_symbol = $realtime;
        end
    end

    final begin
        $display("WINDOW reset_end_ns %0.3f", reset_end);
        $display("WINDOW first_accept_ns %0.3f", first_accept);
        $display("WINDOW last_symbol_ns %0.3f", last_symbol);
        $display("WINDOW end_ns %0.3f", $realtime);
        $display("WINDOW frames %0d symbols %0d", accepted, symbols);
    end

endmodule
