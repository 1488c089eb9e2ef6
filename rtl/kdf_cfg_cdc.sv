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
  input  logic    test_mode,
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

  // handshake bits and their synchronizers
  logic apply_req;
  logic snapshot_req;
  logic apply_ack;
  logic snapshot_ack;
  logic reload_req;

  logic apply_req_sync;
  logic snapshot_req_sync;
  logic apply_ack_sync;
  logic snapshot_ack_sync;
  logic reload_sync;

  kdf_sync u_apply_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(apply_req),
    .q(apply_req_sync)
  );

  kdf_sync u_snapshot_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(snapshot_req),
    .q(snapshot_req_sync)
  );

  kdf_sync u_apply_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(apply_ack),
    .q(apply_ack_sync)
  );

  kdf_sync u_snapshot_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(snapshot_ack),
    .q(snapshot_ack_sync)
  );

  kdf_sync u_reload_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(reload_req),
    .q(reload_sync)
  );

  // ring side handshake reset, also asserted by a main reset however short, and released
  // two ring cycles after the main side is back. an acknowledge that a main reset cut short
  // may or may not have been seen, so the request is dropped and raised again.
  logic main_rst_seen_n;
  logic handshake_rst_n;

  kdf_reset_sync u_main_rst_sync (
    .clk(ring_clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_n(main_rst_seen_n)
  );

  assign handshake_rst_n = ring_rst_n && main_rst_seen_n;

  // ring side, holding set
  logic apply_start;
  logic holding_load;
  logic holding_clk;
  cfg_t holding;

  assign apply_start = !apply_busy && (apply_cmd || reload_sync);
  assign holding_load = !apply_busy && apply_cmd;

  // every gate with a reset behind it is open during the reset, so that the registers
  // are reset also in a simulation that starts with the reset already low
  kdf_clock_gate u_holding_gate (
    .clk(ring_clk),
    .enable(holding_load || !ring_rst_n),
    .scan_en(scan_en),
    .gclk(holding_clk)
  );

  always_ff @(posedge holding_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      holding <= CFG_DEFAULT;
    end else begin
      holding <= editable;
    end
  end

  // ring side, apply and reload handshake
  // a reload resends the holding set as it stands, without a copy of the editable set
  logic apply_sent;
  logic apply_finish;

  assign apply_finish = apply_sent && !apply_ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      apply_busy <= 1'b0;
    end else if (apply_start) begin
      apply_busy <= 1'b1;
    end else if (apply_finish) begin
      apply_busy <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      apply_req <= 1'b0;
      apply_sent <= 1'b0;
    end else if (apply_start || (apply_busy && !apply_req && !apply_sent)) begin
      apply_req <= !apply_ack_sync;
    end else if (apply_req && apply_ack_sync) begin
      apply_req <= 1'b0;
      apply_sent <= 1'b1;
    end else if (apply_finish) begin
      apply_sent <= 1'b0;
    end
  end

  // ring side, snapshot handshake
  logic snapshot_start;
  logic snapshot_sent;
  logic snapshot_finish;

  assign snapshot_start = !snapshot_busy && snapshot_cmd;
  assign snapshot_finish = snapshot_sent && !snapshot_ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_busy <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_busy <= 1'b1;
    end else if (snapshot_finish) begin
      snapshot_busy <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      snapshot_req <= 1'b0;
      snapshot_sent <= 1'b0;
    end else if (snapshot_start || (snapshot_busy && !snapshot_req && !snapshot_sent)) begin
      snapshot_req <= !snapshot_ack_sync;
    end else if (snapshot_req && snapshot_ack_sync) begin
      snapshot_req <= 1'b0;
      snapshot_sent <= 1'b1;
    end else if (snapshot_finish) begin
      snapshot_sent <= 1'b0;
    end
  end

  assign snapshot_load = snapshot_req && snapshot_ack_sync;

  // bank use
  logic [1:0] in_use;

  for (genvar b = 0; b < 2; b++) begin : g_use
    logic       issued;
    logic       written0;
    logic       written1;
    logic       finished;
    logic [3:0] recent;
    logic [8:0] queued;

    assign issued = issue_valid && issue_bank == 1'(b);
    assign written0 = wr0_valid && wr0_bank == 1'(b);
    assign written1 = wr1_valid && wr1_bank == 1'(b);
    assign finished = done && done_bank == 1'(b);

    // an issued word writes its candidates within 12 cycles
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        recent <= '0;
      end else if (issued) begin
        recent <= 4'd15;
      end else if (recent != 4'd0) begin
        recent <= recent - 4'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queued <= '0;
      end else begin
        queued <= queued + 9'(written0) + 9'(written1) - 9'(finished);
      end
    end

    assign in_use[b] = issued || written0 || written1 || recent != 4'd0 || queued != 9'd0;
  end

  // main side, staging set
  logic active;
  logic pending;
  logic idle_bank;
  logic staged;
  logic [1:0] stage_count;
  logic target;
  logic stage_start;
  logic stage_abort;
  logic stage_end;
  logic bank_load;

  assign idle_bank = !active;
  assign window_bank = active ^ pending;

  assign stage_start = apply_req_sync && !apply_ack && !staged && !in_use[idle_bank];
  assign stage_abort = staged && (active == target || (window_start && window_bank == target));
  assign stage_end = staged && stage_count == 2'd3 && !stage_abort;
  assign bank_load = stage_end && apply_req_sync;

  logic staging_clk;
  cfg_t staging;

  kdf_clock_gate u_staging_gate (
    .clk(clk),
    .enable(stage_start),
    .scan_en(scan_en),
    .gclk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= holding;
  end

  // the set moves on only if the request is still up four cycles after the copy,
  // because a ring reset drops the request and may tear the holding set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
      stage_count <= '0;
      target <= 1'b0;
    end else if (stage_start) begin
      staged <= 1'b1;
      stage_count <= '0;
      target <= idle_bank;
    end else if (stage_abort || stage_end) begin
      staged <= 1'b0;
    end else if (staged) begin
      stage_count <= stage_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_ack <= 1'b0;
    end else if (bank_load) begin
      apply_ack <= 1'b1;
    end else if (!apply_req_sync) begin
      apply_ack <= 1'b0;
    end
  end

  // banks
  logic bank0_clk;
  logic bank1_clk;

  kdf_clock_gate u_bank0_gate (
    .clk(clk),
    .enable((bank_load && !target) || !rst_n),
    .scan_en(scan_en),
    .gclk(bank0_clk)
  );

  kdf_clock_gate u_bank1_gate (
    .clk(clk),
    .enable((bank_load && target) || !rst_n),
    .scan_en(scan_en),
    .gclk(bank1_clk)
  );

  always_ff @(posedge bank0_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg0 <= '0;
    end else begin
      cfg0 <= staging;
    end
  end

  always_ff @(posedge bank1_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg1 <= '0;
    end else begin
      cfg1 <= staging;
    end
  end

  // bank switch
  // the first set after a main reset is the reload, which becomes active at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= 1'b0;
      cfg_ready <= 1'b0;
    end else if (bank_load && !cfg_ready) begin
      active <= target;
      cfg_ready <= 1'b1;
    end else if (bank_load) begin
      pending <= 1'b1;
    end else if (window_start) begin
      active <= window_bank;
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_req <= 1'b0;
    end else begin
      reload_req <= !cfg_ready && !bank_load;
    end
  end

  // status counters
  logic [15:0] bt_windows_discarded;
  logic [15:0] sp_windows_discarded;
  logic [15:0] bt_segments_dropped;
  logic [15:0] sp_segments_dropped;
  logic [15:0] windows_paired;
  logic [15:0] primitives_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bt_windows_discarded <= '0;
      sp_windows_discarded <= '0;
      bt_segments_dropped <= '0;
      sp_segments_dropped <= '0;
      windows_paired <= '0;
      primitives_sent <= '0;
    end else begin
      if (bt_discard && bt_windows_discarded != 16'hffff) begin
        bt_windows_discarded <= bt_windows_discarded + 16'd1;
      end
      if (sp_discard && sp_windows_discarded != 16'hffff) begin
        sp_windows_discarded <= sp_windows_discarded + 16'd1;
      end
      if (bt_dropped && bt_segments_dropped != 16'hffff) begin
        bt_segments_dropped <= bt_segments_dropped + 16'd1;
      end
      if (sp_dropped && sp_segments_dropped != 16'hffff) begin
        sp_segments_dropped <= sp_segments_dropped + 16'd1;
      end
      if (paired && windows_paired != 16'hffff) begin
        windows_paired <= windows_paired + 16'd1;
      end
      if (sent && primitives_sent != 16'hffff) begin
        primitives_sent <= primitives_sent + 16'd1;
      end
    end
  end

  // status holding set and snapshot handshake
  logic snapshot_take;
  logic status_clk;
  status_t status_hold;

  assign snapshot_take = snapshot_req_sync && !snapshot_ack;

  kdf_clock_gate u_status_gate (
    .clk(clk),
    .enable(snapshot_take),
    .scan_en(scan_en),
    .gclk(status_clk)
  );

  // no reset, so that a main reset while the ring reads the set cannot tear it
  always_ff @(posedge status_clk) begin
    status_hold <= {bt_windows_discarded, sp_windows_discarded, bt_segments_dropped,
                    sp_segments_dropped, windows_paired, primitives_sent};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_req_sync) begin
      snapshot_ack <= 1'b0;
    end
  end

  assign snapshot_status = status_hold;

endmodule
