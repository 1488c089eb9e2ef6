module kdf_sched
  import kdf_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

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

  // a read counts against the candidate FIFO credit from the cycle it is
  // presented until cand_free shows its write, eleven cycles in all
  localparam int FLIGHT = 11;
  localparam int LANE_W = $clog2(LANES + 1);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    SETTLE
  } state_t;

  state_t state;

  // window being tested
  logic             up_half;
  logic             dn_half;
  logic [8:0]       dn_count;
  logic [8:0]       dn_last;
  logic             dn_single;
  logic [TAG_W-1:0] tag;
  logic             bank;

  // pass progress
  // seg_left counts the upstream segments from the next pass on, so that the
  // pass decisions compare it with small constants only
  logic [8:0]        next_base;
  logic [8:0]        seg_left;
  logic [LANE_W-1:0] load_count;
  logic [8:0]        read_count;

  // pairing
  logic [TAG_W-1:0] tag_diff;
  logic             both_valid;
  logic             pair_match;
  logic             pair_testable;
  logic             window_take;

  assign both_valid = (state == IDLE) & cfg_ready & up_win_valid & dn_win_valid;
  assign tag_diff = up_win_tag - dn_win_tag;
  assign pair_match = (tag_diff == 8'd0);
  assign pair_testable = (up_win_count != 9'd0) & (dn_win_count != 9'd0);
  assign window_take = both_valid & pair_match & pair_testable;

  // candidate FIFO credit
  // the credit is registered, so it is formed one cycle early with room for
  // one more read than the rule asks
  logic [FLIGHT-1:0] flight;
  logic [3:0]        flight_count;
  logic [9:0]        credit_need;
  logic              credit_ok;

  assign credit_need = 10'(LANES) * ({6'd0, flight_count} + 10'd2);

  // pass sequencing
  // loads for the next pass begin in the cycle of the first read of the
  // current pass, and the next pass starts once its loads and these reads are out
  logic              running;
  logic              next_exists;
  logic              after_exists;
  logic              loads_done;
  logic              reads_left;
  logic              start_pass;
  logic              continue_pass;
  logic              read_go;
  logic [IDX_W-1:0]  read_index;
  logic              last_pass_after;
  logic              dn_done;
  logic [LANE_W-1:0] load_slot;
  logic              load_go;
  logic [IDX_W-1:0]  load_index;
  logic              load_real;
  logic              up_done;

  assign running = (state == RUN);
  assign next_exists = (seg_left != 9'd0);
  assign after_exists = (seg_left > 9'(LANES));
  assign loads_done = (load_count == LANE_W'(LANES));
  assign reads_left = (read_count != dn_count);

  assign start_pass = running & ~reads_left & next_exists & loads_done & credit_ok;
  assign continue_pass = running & reads_left & credit_ok;
  assign read_go = start_pass | continue_pass;
  assign read_index = start_pass ? '0 : read_count[IDX_W-1:0];
  assign last_pass_after = start_pass ? ~after_exists : ~next_exists;
  assign dn_done = read_go & last_pass_after & (start_pass ? dn_single : (read_count == dn_last));

  assign load_slot = start_pass ? '0 : load_count;
  assign load_go = running & (start_pass ? after_exists : (next_exists & ~loads_done));
  assign load_index = (start_pass ? next_base[IDX_W-1:0] + IDX_W'(LANES) : next_base[IDX_W-1:0]) + IDX_W'(load_slot);
  assign load_real = start_pass ? after_exists : (seg_left > 9'(load_count));
  assign up_done = load_go & (load_slot == LANE_W'(LANES - 1)) & (start_pass ? (seg_left <= 9'(2 * LANES)) : (seg_left <= 9'(LANES)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      load_count <= '0;
      read_count <= 9'd0;
      up_win_release <= 1'b0;
      dn_win_release <= 1'b0;
      bt_discard <= 1'b0;
      sp_discard <= 1'b0;
      paired <= 1'b0;
    end else begin
      up_win_release <= 1'b0;
      dn_win_release <= 1'b0;
      bt_discard <= 1'b0;
      sp_discard <= 1'b0;
      paired <= 1'b0;

      // the released side's next window shows one cycle after the pulse
      case (state)
        IDLE: begin
          if (both_valid) begin
            if (pair_match) begin
              paired <= 1'b1;
              if (pair_testable) begin
                state <= RUN;
                load_count <= '0;
                read_count <= dn_win_count;
              end else begin
                state <= SETTLE;
                up_win_release <= 1'b1;
                dn_win_release <= 1'b1;
              end
            end else if (tag_diff[TAG_W-1]) begin
              state <= SETTLE;
              bt_discard <= 1'b1;
              up_win_release <= 1'b1;
            end else begin
              state <= SETTLE;
              sp_discard <= 1'b1;
              dn_win_release <= 1'b1;
            end
          end
        end

        RUN: begin
          if (start_pass) begin
            read_count <= 9'd1;
          end else if (continue_pass) begin
            read_count <= read_count + 9'd1;
          end
          if (load_go) begin
            load_count <= load_slot + LANE_W'(1);
          end else if (start_pass) begin
            load_count <= '0;
          end
          if (up_done) begin
            up_win_release <= 1'b1;
          end
          if (dn_done) begin
            dn_win_release <= 1'b1;
            state <= SETTLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // window under test, clocked when a window is taken, in the cycle after, and at each pass
  logic window_clk;

  kdf_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_take || paired || start_pass || !rst_n),
    .scan_en(scan_en),
    .gclk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_half <= 1'b0;
      dn_half <= 1'b0;
      dn_count <= 9'd0;
      tag <= '0;
      next_base <= 9'd0;
      seg_left <= 9'd0;
    end else if (window_take) begin
      up_half <= up_win_half;
      dn_half <= dn_win_half;
      dn_count <= dn_win_count;
      tag <= dn_win_tag;
      next_base <= 9'd0;
      seg_left <= up_win_count;
    end else if (start_pass) begin
      next_base <= next_base + 9'(LANES);
      seg_left <= after_exists ? seg_left - 9'(LANES) : 9'd0;
    end
  end

  // paired is high in the cycle after a window is taken, and the first read of
  // a window comes two or more cycles after it, so these follow dn_count then
  always_ff @(posedge window_clk) begin
    dn_last <= dn_count - 9'd1;
    dn_single <= (dn_count == 9'd1);
  end

  // downstream reads
  // issue_* follow the read by one cycle, so that they stand beside the word
  // while it leaves the macro
  logic read_first;
  logic read_window_first;
  logic window_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_rd_en <= 1'b0;
      read_first <= 1'b0;
      read_window_first <= 1'b0;
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      window_first <= 1'b0;
      bank <= 1'b0;
      flight <= '0;
      flight_count <= 4'd0;
      credit_ok <= 1'b0;
    end else begin
      dn_rd_en <= read_go;
      read_first <= start_pass;
      read_window_first <= start_pass & (next_base == 9'd0);
      issue_valid <= dn_rd_en;
      issue_first <= read_first;
      window_first <= read_window_first;
      if (window_first) begin
        bank <= window_bank;
      end
      flight <= {flight[FLIGHT-2:0], read_go};
      flight_count <= flight_count + {3'd0, read_go} - {3'd0, flight[FLIGHT-1]};
      credit_ok <= ({1'b0, cand_free} >= credit_need);
    end
  end

  always_ff @(posedge clk) begin
    dn_rd_half <= dn_half;
    dn_rd_addr <= read_index;
  end

  // the first word of a window takes the bank offered in that same cycle, so
  // that the constants switch at the edge where the window starts
  assign window_start = window_first;
  assign issue_bank = window_first ? window_bank : bank;
  assign issue_tag = tag;

  // upstream loads
  logic             load_pipe_valid [3];
  logic             load_pipe_seg [3];
  logic             load_pipe_half [3];
  logic [LANES-1:0] load_pipe_lane [3];
  logic [SEG_W-1:0] capture_h0;
  logic [SEG_W-1:0] capture_h1;
  logic [LANES-1:0] lane_select;

  for (genvar k = 0; k < LANES; k++) begin : g_select
    assign lane_select[k] = (load_slot == LANE_W'(k));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_rd_en <= 1'b0;
      for (int s = 0; s < 3; s++) begin
        load_pipe_valid[s] <= 1'b0;
      end
      load_valid <= 1'b0;
    end else begin
      up_rd_en <= load_go & load_real;
      load_pipe_valid[0] <= load_go;
      load_pipe_valid[1] <= load_pipe_valid[0];
      load_pipe_valid[2] <= load_pipe_valid[1];
      load_valid <= load_pipe_valid[2];
    end
  end

  // the load pipe shifts only while a load is in it, because its
  // fields are read only beside a valid
  logic pipe_clk;

  kdf_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(load_go || load_pipe_valid[0] || load_pipe_valid[1]),
    .scan_en(scan_en),
    .gclk(pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    up_rd_half <= up_half;
    up_rd_addr <= load_index;
    load_pipe_seg[0] <= load_real;
    load_pipe_half[0] <= up_half;
    load_pipe_lane[0] <= lane_select;
    for (int s = 1; s < 3; s++) begin
      load_pipe_seg[s] <= load_pipe_seg[s-1];
      load_pipe_half[s] <= load_pipe_half[s-1];
      load_pipe_lane[s] <= load_pipe_lane[s-1];
    end
  end

  // capture at the macro pins, then one corridor register
  logic capture_h0_clk;
  logic capture_h1_clk;
  logic segment_clk;

  kdf_clock_gate u_capture_h0_gate (
    .clk(clk),
    .enable(load_pipe_valid[1] && !load_pipe_half[1]),
    .scan_en(scan_en),
    .gclk(capture_h0_clk)
  );

  kdf_clock_gate u_capture_h1_gate (
    .clk(clk),
    .enable(load_pipe_valid[1] && load_pipe_half[1]),
    .scan_en(scan_en),
    .gclk(capture_h1_clk)
  );

  always_ff @(posedge capture_h0_clk) begin
    capture_h0 <= up_rd_data_h0;
  end

  always_ff @(posedge capture_h1_clk) begin
    capture_h1 <= up_rd_data_h1;
  end

  // the lanes read the corridor register only beside load_valid
  kdf_clock_gate u_segment_gate (
    .clk(clk),
    .enable(load_pipe_valid[2]),
    .scan_en(scan_en),
    .gclk(segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    load_seg_valid <= load_pipe_seg[2];
    load_lane <= load_pipe_lane[2];
    load_seg <= load_pipe_half[2] ? capture_h1 : capture_h0;
  end

endmodule
