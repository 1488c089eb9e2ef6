module kdf_ring
  import kdf_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output cfg_t        editable,
  output logic        apply_cmd,
  output logic        snapshot_cmd,
  input  logic        apply_busy,
  input  logic        snapshot_busy,

  input  logic        snapshot_load,
  input  status_t     snapshot_status
);

endmodule
