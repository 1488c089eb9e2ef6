module kdf_sched
  import kdf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  up_win_valid,
  input  logic                  up_win_half,
  input  logic [TAG_W-1:0]      up_win_tag,
  input  logic [8:0]            up_win_count,
  output logic                  up_win_release,
  output logic                  up_rd_en,
  output logic                  up_rd_half,
  output logic [IDX_W-1:0]      up_rd_addr,
  input  logic [SEG_W-1:0]      up_rd_data_h0,
  input  logic [SEG_W-1:0]      up_rd_data_h1,

  input  logic                  dn_win_valid,
  input  logic                  dn_win_half,
  input  logic [TAG_W-1:0]      dn_win_tag,
  input  logic [8:0]            dn_win_count,
  output logic                  dn_win_release,
  output logic                  dn_rd_en,
  output logic                  dn_rd_half,
  output logic [IDX_W-1:0]      dn_rd_addr,

  output logic                  issue_valid,
  output logic                  issue_first,
  output logic                  issue_bank,
  output logic [TAG_W-1:0]      issue_tag,

  output logic                  load_valid,
  output logic [LANES-1:0]      load_lane,
  output logic                  load_seg_valid,
  output seg_t                  load_seg,

  input  logic                  cfg_ready,
  output logic                  window_start,
  input  logic                  window_bank,

  input  logic [8:0]            cand_free,

  output logic                  bt_discard,
  output logic                  sp_discard,
  output logic                  paired
);

endmodule
