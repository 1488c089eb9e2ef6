module kdf_cfg_cdc
  import kdf_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  cfg_t    editable,
  input  logic    apply_cmd,
  input  logic    snapshot_cmd,
  output logic    apply_busy,
  output logic    snapshot_busy,
  output logic    snapshot_load,
  output status_t snapshot_status,

  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,
  output cfg_t    cfg0,
  output cfg_t    cfg1,
  output logic    cfg_ready,
  input  logic    window_start,
  output logic    window_bank,

  input  logic    issue_valid,
  input  logic    issue_bank,
  input  logic    wr0_valid,
  input  logic    wr0_bank,
  input  logic    wr1_valid,
  input  logic    wr1_bank,
  input  logic    done,
  input  logic    done_bank,

  input  logic    bt_discard,
  input  logic    sp_discard,
  input  logic    bt_dropped,
  input  logic    sp_dropped,
  input  logic    paired,
  input  logic    sent
);

endmodule
