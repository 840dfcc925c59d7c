// Port slots, read registers and bank selects of the four table macros.
// Port 1 carries the reads of engines 0 and 1 in alternate cycles, counted by
// a parity bit, so it needs no arbitration. Port 0 serves engine 2 in engine
// 0's slots, then the back end's point reads, then the AXI table window, and a
// window write to the word that port 1 reads in the same cycle is held.
module table_port #(
  parameter int ENGINES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_n_pin,

  output logic [ENGINES-1:0]    eng_slot,
  input  logic [ENGINES-1:0]    eng_rd_req,
  input  logic [11*ENGINES-1:0] eng_rd_addr,
  output logic [32*ENGINES-1:0] eng_rd_data,

  input  logic                  pt_req,
  input  logic [8:0]            pt_addr,
  output logic                  pt_grant,
  output logic                  pt_rvalid,
  output logic [31:0]           pt_rdata,

  input  logic                  tw_req,
  input  logic                  tw_write,
  input  logic [10:0]           tw_addr,
  input  logic [31:0]           tw_wdata,
  input  logic [3:0]            tw_wmask,
  output logic                  tw_grant,
  output logic                  tw_rvalid,
  output logic [31:0]           tw_rdata,

  output logic [3:0]            tbl_csb0,
  output logic [3:0]            tbl_web0,
  output logic [15:0]           tbl_wmask0,
  output logic [35:0]           tbl_addr0,
  output logic [127:0]          tbl_din0,
  input  logic [127:0]          tbl_dout0,
  output logic [3:0]            tbl_csb1,
  output logic [35:0]           tbl_addr1,
  input  logic [127:0]          tbl_dout1
);

  // slot parity
  logic parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= ~parity;

      // A port-0 write and a port-1 read of one word in one cycle leave the
      // read data undefined. The write hold below must prevent it. The check
      // waits for the reset pin too, which covers the first edges from
      // power-up.
      for (int b = 0; b < 4; b++) begin
        if (rst_n_pin && !tbl_csb0[b] && !tbl_web0[b] && !tbl_csb1[b]) begin
          assert (tbl_addr0[9*b +: 9] != tbl_addr1[9*b +: 9]);
        end
      end
    end
  end

  // port 1 reads
  logic        read_req;
  logic [10:0] read_addr;

  assign read_req = parity ? eng_rd_req[1] : eng_rd_req[0];
  assign read_addr = parity ? eng_rd_addr[21:11] : eng_rd_addr[10:0];

  // port 0 arbitration
  logic        engine_on_port0;
  logic [10:0] engine_port0_addr;
  logic        write_blocked;
  logic        port0_active;
  logic [10:0] port0_addr;

  if (ENGINES == 3) begin : gen_port0_engine
    assign engine_on_port0 = ~parity & eng_rd_req[2];
    assign engine_port0_addr = eng_rd_addr[32:22];
  end else begin : gen_port0_no_engine
    assign engine_on_port0 = 1'b0;
    assign engine_port0_addr = 11'd0;
  end

  assign write_blocked = tw_write & read_req & (tw_addr == read_addr);
  assign pt_grant = pt_req & ~engine_on_port0;
  assign tw_grant = tw_req & ~engine_on_port0 & ~pt_req & ~write_blocked;
  assign port0_active = engine_on_port0 | pt_grant | tw_grant;

  always_comb begin
    if (engine_on_port0) begin
      port0_addr = engine_port0_addr;
    end else if (pt_req) begin
      port0_addr = {2'd3, pt_addr};
    end else begin
      port0_addr = tw_addr;
    end
  end

  // macro pins
  for (genvar b = 0; b < 4; b++) begin : gen_macro
    assign tbl_csb1[b] = ~(read_req & (read_addr[10:9] == b));
    assign tbl_addr1[9*b +: 9] = read_addr[8:0];
    assign tbl_csb0[b] = ~(port0_active & (port0_addr[10:9] == b));
    assign tbl_web0[b] = ~(tw_grant & tw_write);
    assign tbl_addr0[9*b +: 9] = port0_addr[8:0];
    assign tbl_wmask0[4*b +: 4] = tw_wmask;
    assign tbl_din0[32*b +: 32] = tw_wdata;
  end

  // read registers
  logic [127:0] port1_data;
  logic [127:0] port0_data;

  always_ff @(posedge clk) begin
    port1_data <= tbl_dout1;
    port0_data <= tbl_dout0;
  end

  // engine read data
  // Each engine's bank is taken at its own issue edge and holds until its
  // next slot, which is the cycle its data sits in the read registers.
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    logic [1:0] bank;

    if (e == 1) begin : gen_odd
      assign eng_slot[e] = parity;
    end else begin : gen_even
      assign eng_slot[e] = ~parity;
    end

    always_ff @(posedge clk) begin
      if (eng_slot[e]) begin
        bank <= eng_rd_addr[11*e+9 +: 2];
      end
    end

    if (e == 2) begin : gen_port0_data
      assign eng_rd_data[32*e +: 32] = port0_data[32*bank +: 32];
    end else begin : gen_port1_data
      assign eng_rd_data[32*e +: 32] = port1_data[32*bank +: 32];
    end
  end

  // point and window read data
  logic       point_issued;
  logic       window_issued;
  logic [1:0] window_bank_issued;
  logic [1:0] window_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_issued <= 1'b0;
      pt_rvalid <= 1'b0;
      window_issued <= 1'b0;
      tw_rvalid <= 1'b0;
    end else begin
      point_issued <= pt_grant;
      pt_rvalid <= point_issued;
      window_issued <= tw_grant & ~tw_write;
      tw_rvalid <= window_issued;
    end
  end

  always_ff @(posedge clk) begin
    window_bank_issued <= tw_addr[10:9];
    window_bank <= window_bank_issued;
  end

  assign pt_rdata = port0_data[127:96];
  assign tw_rdata = port0_data[32*window_bank +: 32];

endmodule
