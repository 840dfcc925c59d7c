// Sixteen-symbol queue in front of the east port.
// The head symbol sits in its own register, so the sym_ outputs come straight
// from flops and the 6 ns output budget holds no read multiplexer. The other
// fifteen symbols wait in a ring of gated-clock entries, and a symbol that
// arrives at an empty queue goes directly to the head.
module output_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        sq_valid,
    output logic        sq_ready,
    input  logic [8:0]  sq_call,
    input  logic [15:0] sq_i,
    input  logic [15:0] sq_q,
    output logic        sym_valid,
    input  logic        sym_ready,
    output logic [8:0]  sym_call,
    output logic [15:0] sym_i,
    output logic [15:0] sym_q
);

    localparam int RING = 15;

    logic [40:0]     entry [RING];
    logic [RING-1:0] entry_clk;
    logic [3:0]      write_pointer;
    logic [3:0]      read_pointer;
    logic [3:0]      ring_count;
    logic            ring_empty;
    logic            push;
    logic            pop;
    logic            head_load;
    logic            bypass;
    logic            ring_push;
    logic            ring_pop;
    logic            head_clk;

    assign ring_empty = ring_count == 4'd0;
    assign sq_ready = ring_count != 4'(RING) || !sym_valid;
    assign push = sq_valid && sq_ready;
    assign pop = sym_valid && sym_ready;
    assign head_load = !sym_valid || pop;
    assign bypass = push && ring_empty && head_load;
    assign ring_push = push && !bypass;
    assign ring_pop = head_load && !ring_empty;

    // ring pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            ring_count <= 4'd0;
            sym_valid <= 1'b0;
        end else begin
            if (ring_push) begin
                write_pointer <= write_pointer == 4'(RING - 1) ? 4'd0 : write_pointer + 4'd1;
            end
            if (ring_pop) begin
                read_pointer <= read_pointer == 4'(RING - 1) ? 4'd0 : read_pointer + 4'd1;
            end
            ring_count <= ring_count + 4'(ring_push) - 4'(ring_pop);
            if (head_load) begin
                sym_valid <= !ring_empty || push;
            end
        end
    end

    // ring storage, one gated clock per entry
    for (genvar k = 0; k < RING; k++) begin : gen_entry
        logic [40:0] value;

        clock_gate u_gate (
            .clk(clk),
            .enable(ring_push && write_pointer == 4'(k)),
            .test_enable(scan_en),
            .gated_clk(entry_clk[k])
        );

        always_ff @(posedge entry_clk[k]) begin
            value <= {sq_call, sq_i, sq_q};
        end

        assign entry[k] = value;
    end

    // head register
    clock_gate u_head_gate (
        .clk(clk),
        .enable(ring_pop || bypass),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
        {sym_call, sym_i, sym_q} <= ring_empty ? {sq_call, sq_i, sq_q} : entry[read_pointer];
    end

endmodule
