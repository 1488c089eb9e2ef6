module kdf
  import kdf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   bt_valid,
  output logic                   bt_ready,
  input  logic                   bt_last,
  input  logic [PORT_W-1:0]      bt_data,

  input  logic                   sp_valid,
  output logic                   sp_ready,
  input  logic                   sp_last,
  input  logic [PORT_W-1:0]      sp_data,

  output logic                   tp_valid,
  input  logic                   tp_ready,
  output logic [PRIM_W-1:0]      tp_data,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [31:0]            ring_out_data,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
