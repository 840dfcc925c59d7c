// Point mapper of the back end.
// For each 2D symbol in turn it reads the first-quadrant point of the ring
// index and uncoded bits from the point table, steps the differential
// quadrant and rotates the point into the y register. The next read is issued
// only once the precoder has taken y, so an odd symbol always sees the trellis
// state of the 4D symbol before it.
module point_mapper (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               rst_n_pin,
    input  logic               load,
    input  logic               start,
    input  logic [1:0]         z_init,
    input  logic [31:0]        rings,
    input  logic [47:0]        bits,
    input  logic [1:0]         q,
    input  logic               parity,
    output logic               pt_req,
    output logic [8:0]         pt_addr,
    input  logic               pt_grant,
    input  logic               pt_rvalid,
    input  logic [31:0]        pt_rdata,
    output logic               y_valid,
    output logic signed [16:0] y_re,
    output logic signed [16:0] y_im,
    input  logic               y_take,
    output logic [1:0]         z
);

    logic [2:0]         symbol;
    logic [3:0]         ring;
    logic [2:0]         uncoded;
    logic [2:0]         quadrant;
    logic [1:0]         turn;
    logic [1:0]         z_next;
    logic signed [16:0] point_a;
    logic signed [16:0] point_b;
    logic signed [16:0] rotated_re;
    logic signed [16:0] rotated_im;

    // point index
    assign ring = rings[{symbol, 2'b00} +: 4];
    assign uncoded = bits[3 * symbol +: 3];

    always_comb begin
        case (q)
            2'd0: pt_addr = {5'd0, ring};
            2'd1: pt_addr = {4'd0, ring, uncoded[0]};
            2'd2: pt_addr = {3'd0, ring, uncoded[1:0]};
            default: pt_addr = {2'd0, ring, uncoded};
        endcase
    end

    // differential quadrant
    assign quadrant = bits[24 + 3 * symbol[2:1] +: 3];
    assign turn = symbol[0] ? {quadrant[2], parity} : quadrant[1:0];
    assign z_next = z + turn;

    // rotation, one bit wider so that -(-32768) is exact
    assign point_a = {pt_rdata[31], pt_rdata[31:16]};
    assign point_b = {pt_rdata[15], pt_rdata[15:0]};

    always_comb begin
        case (z_next)
            2'd0: begin
                rotated_re = point_a;
                rotated_im = point_b;
            end
            2'd1: begin
                rotated_re = -point_b;
                rotated_im = point_a;
            end
            2'd2: begin
                rotated_re = -point_a;
                rotated_im = -point_b;
            end
            default: begin
                rotated_re = point_b;
                rotated_im = -point_a;
            end
        endcase
    end

    // read sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pt_req <= 1'b0;
            y_valid <= 1'b0;
            symbol <= 3'd0;
        end else begin
            if (start) begin
                pt_req <= 1'b1;
                symbol <= 3'd0;
            end else if (y_take) begin
                pt_req <= symbol != 3'd7;
                symbol <= symbol + 3'd1;
            end else if (pt_grant) begin
                pt_req <= 1'b0;
            end

            if (pt_rvalid) begin
                y_valid <= 1'b1;
            end else if (y_take) begin
                y_valid <= 1'b0;
            end
        end
    end

    // quadrant and point
    always_ff @(posedge clk) begin
        if (load) begin
            z <= z_init;
        end else if (pt_rvalid) begin
            z <= z_next;
        end

        if (pt_rvalid) begin
            y_re <= rotated_re;
            y_im <= rotated_im;
        end
    end

    // A point must never arrive while y still waits for the precoder. The
    // check is off while the reset is low at the pin or inside the domain.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || rst_n_pin !== 1'b1)
        !(pt_rvalid && y_valid));

endmodule
