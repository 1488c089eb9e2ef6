module kdf_merge
  import kdf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0] pass,
  input  cand_t            cand [LANES],

  output logic             wr0_valid,
  output cand_t            wr0_cand,
  output logic             wr1_valid,
  output cand_t            wr1_cand
);

endmodule
