module kdf_bcast
  import kdf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [SEG_W-1:0]      dn_rd_data_h0,
  input  logic [SEG_W-1:0]      dn_rd_data_h1,
  input  logic                  dn_rd_half,

  input  logic                  issue_valid,
  input  logic                  issue_first,
  input  logic                  issue_bank,
  input  logic [TAG_W-1:0]      issue_tag,

  output logic [LANES-1:0]      bc_valid,
  output logic [LANES-1:0]      bc_first,
  output logic [LANES-1:0]      bc_bank,
  output logic [TAG_W-1:0]      bc_tag [LANES],
  output seg_t                  bc_seg [LANES]
);

endmodule
