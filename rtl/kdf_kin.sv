module kdf_kin
  import kdf_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,

  output logic  cand_ready,
  input  logic  cand_valid,
  input  cand_t cand,

  input  cfg_t  cfg0,
  input  cfg_t  cfg1,

  output logic  prim_valid,
  output prim_t prim,
  input  logic  prim_ready,

  output logic  done,
  output logic  done_bank
);

endmodule
