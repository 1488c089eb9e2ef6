module kdf_cand_fifo
  import kdf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       wr0_valid,
  input  cand_t      wr0_cand,
  input  logic       wr1_valid,
  input  cand_t      wr1_cand,

  output logic [8:0] cand_free,

  input  logic       rd_ready,
  output logic       rd_valid,
  output cand_t      rd_cand
);

  // pointers
  logic [7:0] wr_ptr;
  logic [7:0] rd_ptr;
  logic       read_busy;
  logic       read_start;
  logic [1:0] write_count;
  logic [7:0] a_addr;
  logic [7:0] b_addr;

  // wr1 is the entry after wr0, or takes the next free entry when it comes alone
  assign a_addr = wr_ptr;
  assign b_addr = wr1_valid ? (wr_ptr + {7'd0, wr0_valid}) : rd_ptr;
  assign write_count = {1'b0, wr0_valid} + {1'b0, wr1_valid};

  // the read uses port B, so it waits for a cycle without a second write
  assign read_start = (cand_free != 9'd256) & rd_ready & ~read_busy & ~rd_valid & ~wr1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 8'd0;
      rd_ptr <= 8'd0;
      cand_free <= 9'd256;
      read_busy <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + {6'd0, write_count};
      if (read_start) begin
        rd_ptr <= rd_ptr + 8'd1;
      end
      cand_free <= cand_free - {7'd0, write_count} + {8'd0, read_start};
      read_busy <= read_start;
      rd_valid <= read_busy;
    end
  end

  // the scheduler's credit keeps every write within the free room
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) {7'd0, write_count} <= cand_free)
    else $error("candidate FIFO written while full");

  // macros
  // port A only writes, so its read data are left open
  logic        b_men;
  logic [31:0] b_dout [4];

  assign b_men = wr1_valid | read_start;

  kdf_sram_2p u_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (wr0_valid),
    .a_wen   (1'b1),
    .a_addr  (a_addr),
    .a_din   (wr0_cand[31:0]),
    .a_dout  (),
    .b_men   (b_men),
    .b_wen   (wr1_valid),
    .b_addr  (b_addr),
    .b_din   (wr1_cand[31:0]),
    .b_dout  (b_dout[0])
  );

  kdf_sram_2p u_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (wr0_valid),
    .a_wen   (1'b1),
    .a_addr  (a_addr),
    .a_din   (wr0_cand[63:32]),
    .a_dout  (),
    .b_men   (b_men),
    .b_wen   (wr1_valid),
    .b_addr  (b_addr),
    .b_din   (wr1_cand[63:32]),
    .b_dout  (b_dout[1])
  );

  kdf_sram_2p u_ram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (wr0_valid),
    .a_wen   (1'b1),
    .a_addr  (a_addr),
    .a_din   (wr0_cand[95:64]),
    .a_dout  (),
    .b_men   (b_men),
    .b_wen   (wr1_valid),
    .b_addr  (b_addr),
    .b_din   (wr1_cand[95:64]),
    .b_dout  (b_dout[2])
  );

  kdf_sram_2p u_ram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (wr0_valid),
    .a_wen   (1'b1),
    .a_addr  (a_addr),
    .a_din   (wr0_cand[127:96]),
    .a_dout  (),
    .b_men   (b_men),
    .b_wen   (wr1_valid),
    .b_addr  (b_addr),
    .b_din   (wr1_cand[127:96]),
    .b_dout  (b_dout[3])
  );

  // read capture at the macro pins
  logic read_clk;

  kdf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_busy),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_cand <= {b_dout[3], b_dout[2], b_dout[1], b_dout[0]};
  end

endmodule
