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

endmodule
