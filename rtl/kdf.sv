module kdf
  import kdf_pkg::*;
#(
  parameter int LANES = 1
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

  // resets
  logic main_rst_n;
  logic ring_domain_rst_n;

  kdf_reset_sync u_rst_sync_main (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (main_rst_n)
  );

  kdf_reset_sync u_rst_sync_ring (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_domain_rst_n)
  );

  // the chains are stitched after placement
  assign scan_out = '0;

  // constants
  cfg_t cfg0;
  cfg_t cfg1;
  logic cfg_ready;
  logic window_start;
  logic window_bank;

  // upstream side
  logic              up_win_valid;
  logic              up_win_half;
  logic [TAG_W-1:0]  up_win_tag;
  logic [8:0]        up_win_count;
  logic              up_win_release;
  logic              up_rd_en;
  logic              up_rd_half;
  logic [IDX_W-1:0]  up_rd_addr;
  logic [SEG_W-1:0]  up_rd_data_h0;
  logic [SEG_W-1:0]  up_rd_data_h1;
  logic              bt_dropped;

  kdf_ingest u_ingest_bt (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .scan_en     (scan_en),
    .enable      (cfg_ready),
    .in_valid    (bt_valid),
    .in_ready    (bt_ready),
    .in_last     (bt_last),
    .in_data     (bt_data),
    .win_valid   (up_win_valid),
    .win_half    (up_win_half),
    .win_tag     (up_win_tag),
    .win_count   (up_win_count),
    .win_release (up_win_release),
    .rd_en       (up_rd_en),
    .rd_half     (up_rd_half),
    .rd_addr     (up_rd_addr),
    .rd_data_h0  (up_rd_data_h0),
    .rd_data_h1  (up_rd_data_h1),
    .seg_dropped (bt_dropped)
  );

  // downstream side
  logic              dn_win_valid;
  logic              dn_win_half;
  logic [TAG_W-1:0]  dn_win_tag;
  logic [8:0]        dn_win_count;
  logic              dn_win_release;
  logic              dn_rd_en;
  logic              dn_rd_half;
  logic [IDX_W-1:0]  dn_rd_addr;
  logic [SEG_W-1:0]  dn_rd_data_h0;
  logic [SEG_W-1:0]  dn_rd_data_h1;
  logic              sp_dropped;

  kdf_ingest u_ingest_sp (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .scan_en     (scan_en),
    .enable      (cfg_ready),
    .in_valid    (sp_valid),
    .in_ready    (sp_ready),
    .in_last     (sp_last),
    .in_data     (sp_data),
    .win_valid   (dn_win_valid),
    .win_half    (dn_win_half),
    .win_tag     (dn_win_tag),
    .win_count   (dn_win_count),
    .win_release (dn_win_release),
    .rd_en       (dn_rd_en),
    .rd_half     (dn_rd_half),
    .rd_addr     (dn_rd_addr),
    .rd_data_h0  (dn_rd_data_h0),
    .rd_data_h1  (dn_rd_data_h1),
    .seg_dropped (sp_dropped)
  );

  // scheduler
  logic             issue_valid;
  logic             issue_first;
  logic             issue_bank;
  logic [TAG_W-1:0] issue_tag;
  logic             load_valid;
  logic [LANES-1:0] load_lane;
  logic             load_seg_valid;
  seg_t             load_seg;
  logic [8:0]       cand_free;
  logic             bt_discard;
  logic             sp_discard;
  logic             paired;

  kdf_sched #(.LANES(LANES)) u_sched (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .scan_en        (scan_en),
    .up_win_valid   (up_win_valid),
    .up_win_half    (up_win_half),
    .up_win_tag     (up_win_tag),
    .up_win_count   (up_win_count),
    .up_win_release (up_win_release),
    .up_rd_en       (up_rd_en),
    .up_rd_half     (up_rd_half),
    .up_rd_addr     (up_rd_addr),
    .up_rd_data_h0  (up_rd_data_h0),
    .up_rd_data_h1  (up_rd_data_h1),
    .dn_win_valid   (dn_win_valid),
    .dn_win_half    (dn_win_half),
    .dn_win_tag     (dn_win_tag),
    .dn_win_count   (dn_win_count),
    .dn_win_release (dn_win_release),
    .dn_rd_en       (dn_rd_en),
    .dn_rd_half     (dn_rd_half),
    .dn_rd_addr     (dn_rd_addr),
    .issue_valid    (issue_valid),
    .issue_first    (issue_first),
    .issue_bank     (issue_bank),
    .issue_tag      (issue_tag),
    .load_valid     (load_valid),
    .load_lane      (load_lane),
    .load_seg_valid (load_seg_valid),
    .load_seg       (load_seg),
    .cfg_ready      (cfg_ready),
    .window_start   (window_start),
    .window_bank    (window_bank),
    .cand_free      (cand_free),
    .bt_discard     (bt_discard),
    .sp_discard     (sp_discard),
    .paired         (paired)
  );

  // broadcast and lanes
  logic [LANES-1:0] bc_valid;
  logic [LANES-1:0] bc_first;
  logic [LANES-1:0] bc_bank;
  logic [TAG_W-1:0] bc_tag [LANES];
  seg_t             bc_seg [LANES];
  logic [LANES-1:0] lane_pass;
  cand_t            lane_cand [LANES];

  kdf_bcast #(.LANES(LANES)) u_bcast (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .dn_rd_data_h0 (dn_rd_data_h0),
    .dn_rd_data_h1 (dn_rd_data_h1),
    .dn_rd_half    (dn_rd_half),
    .issue_valid   (issue_valid),
    .issue_first   (issue_first),
    .issue_bank    (issue_bank),
    .issue_tag     (issue_tag),
    .bc_valid      (bc_valid),
    .bc_first      (bc_first),
    .bc_bank       (bc_bank),
    .bc_tag        (bc_tag),
    .bc_seg        (bc_seg)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    kdf_lane u_lane (
      .clk            (clk),
      .rst_n          (main_rst_n),
      .scan_en        (scan_en),
      .bc_valid       (bc_valid[k]),
      .bc_first       (bc_first[k]),
      .bc_bank        (bc_bank[k]),
      .bc_tag         (bc_tag[k]),
      .bc_seg         (bc_seg[k]),
      .load_en        (load_valid & load_lane[k]),
      .load_seg_valid (load_seg_valid),
      .load_seg       (load_seg),
      .cfg0           (cfg0),
      .cfg1           (cfg1),
      .pass           (lane_pass[k]),
      .cand           (lane_cand[k])
    );
  end

  // merge and candidate FIFO
  logic  wr0_valid;
  cand_t wr0_cand;
  logic  wr1_valid;
  cand_t wr1_cand;
  logic  cand_ready;
  logic  cand_valid;
  cand_t cand;

  kdf_merge #(.LANES(LANES)) u_merge (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .scan_en   (scan_en),
    .pass      (lane_pass),
    .cand      (lane_cand),
    .wr0_valid (wr0_valid),
    .wr0_cand  (wr0_cand),
    .wr1_valid (wr1_valid),
    .wr1_cand  (wr1_cand)
  );

  kdf_cand_fifo #(.LANES(LANES)) u_cand_fifo (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .scan_en   (scan_en),
    .wr0_valid (wr0_valid),
    .wr0_cand  (wr0_cand),
    .wr1_valid (wr1_valid),
    .wr1_cand  (wr1_cand),
    .cand_free (cand_free),
    .rd_ready  (cand_ready),
    .rd_valid  (cand_valid),
    .rd_cand   (cand)
  );

  // kinematics and output
  logic  prim_valid;
  prim_t prim;
  logic  prim_ready;
  logic  done;
  logic  done_bank;
  logic  sent;

  kdf_kin u_kin (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .scan_en    (scan_en),
    .cand_ready (cand_ready),
    .cand_valid (cand_valid),
    .cand       (cand),
    .cfg0       (cfg0),
    .cfg1       (cfg1),
    .prim_valid (prim_valid),
    .prim       (prim),
    .prim_ready (prim_ready),
    .done       (done),
    .done_bank  (done_bank)
  );

  kdf_out_fifo u_out_fifo (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .scan_en    (scan_en),
    .prim_valid (prim_valid),
    .prim       (prim),
    .prim_ready (prim_ready),
    .tp_valid   (tp_valid),
    .tp_ready   (tp_ready),
    .tp_data    (tp_data),
    .sent       (sent)
  );

  // register ring and crossings
  cfg_t    editable;
  logic    apply_cmd;
  logic    snapshot_cmd;
  logic    apply_busy;
  logic    snapshot_busy;
  logic    snapshot_load;
  status_t snapshot_status;

  kdf_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_domain_rst_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .editable        (editable),
    .apply_cmd       (apply_cmd),
    .snapshot_cmd    (snapshot_cmd),
    .apply_busy      (apply_busy),
    .snapshot_busy   (snapshot_busy),
    .snapshot_load   (snapshot_load),
    .snapshot_status (snapshot_status)
  );

  kdf_cfg_cdc u_cfg_cdc (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_domain_rst_n),
    .editable        (editable),
    .apply_cmd       (apply_cmd),
    .snapshot_cmd    (snapshot_cmd),
    .apply_busy      (apply_busy),
    .snapshot_busy   (snapshot_busy),
    .snapshot_load   (snapshot_load),
    .snapshot_status (snapshot_status),
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .cfg0            (cfg0),
    .cfg1            (cfg1),
    .cfg_ready       (cfg_ready),
    .window_start    (window_start),
    .window_bank     (window_bank),
    .issue_valid     (issue_valid),
    .issue_bank      (issue_bank),
    .wr0_valid       (wr0_valid),
    .wr0_bank        (wr0_cand.bank),
    .wr1_valid       (wr1_valid),
    .wr1_bank        (wr1_cand.bank),
    .done            (done),
    .done_bank       (done_bank),
    .bt_discard      (bt_discard),
    .sp_discard      (sp_discard),
    .bt_dropped      (bt_dropped),
    .sp_dropped      (sp_dropped),
    .paired          (paired),
    .sent            (sent)
  );

  // latency check
  // issue_* stand beside the word in the cycle after the macro samples the
  // read, and the candidate macros sample the write nine cycles later, so every
  // write is ten edges after its read and carries the tag and the downstream
  // momentum of that read
  property p_write_latency(logic wr_valid, cand_t wr_cand);
    @(posedge clk) disable iff (!main_rst_n)
      wr_valid |->
        $past(issue_valid, 9) &&
        wr_cand.tag == $past(issue_tag, 9) &&
        wr_cand.pd == $past(dn_rd_half ? dn_rd_data_h1[SEG_W-1:64] : dn_rd_data_h0[SEG_W-1:64], 9);
  endproperty

  a_wr0_latency : assert property (p_write_latency(wr0_valid, wr0_cand))
    else $error("candidate write 0 is not 10 cycles after its read");

  a_wr1_latency : assert property (p_write_latency(wr1_valid, wr1_cand))
    else $error("candidate write 1 is not 10 cycles after its read");

endmodule
