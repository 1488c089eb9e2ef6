module kdf_out_fifo
  import kdf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              prim_valid,
  input  prim_t             prim,
  output logic              prim_ready,

  output logic              tp_valid,
  input  logic              tp_ready,
  output logic [PRIM_W-1:0] tp_data,

  output logic              sent
);

endmodule
