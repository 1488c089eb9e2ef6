module kdf_lane
  import kdf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bc_valid,
  input  logic             bc_first,
  input  logic             bc_bank,
  input  logic [TAG_W-1:0] bc_tag,
  input  seg_t             bc_seg,

  input  logic             load_en,
  input  logic             load_seg_valid,
  input  seg_t             load_seg,

  input  cfg_t             cfg0,
  input  cfg_t             cfg1,

  output logic             pass,
  output cand_t            cand
);

endmodule
