module kdf_ingest
  import kdf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic              in_last,
  input  logic [PORT_W-1:0] in_data,

  output logic              win_valid,
  output logic              win_half,
  output logic [TAG_W-1:0]  win_tag,
  output logic [8:0]        win_count,
  input  logic              win_release,

  input  logic              rd_en,
  input  logic              rd_half,
  input  logic [IDX_W-1:0]  rd_addr,
  output logic [SEG_W-1:0]  rd_data_h0,
  output logic [SEG_W-1:0]  rd_data_h1,

  output logic              seg_dropped
);

endmodule
