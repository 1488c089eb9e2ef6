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

  localparam int BEAT_W = PORT_W + 1;

  // port registers
  // the beat flag is formed behind the pins, from the raw valid and the ready
  // that the sender saw, so that no input passes through logic before its flop
  logic              port_valid;
  logic              port_ready_seen;
  logic              port_last;
  logic [PORT_W-1:0] port_data;
  logic              port_beat;
  logic              ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready_seen <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_ready_seen <= ready_q;
    end
  end

  // the data flops load only behind a ready, because without one the next
  // cycle carries no beat and nothing reads them
  logic port_clk;

  kdf_clock_gate u_port_gate (
    .clk(clk),
    .enable(ready_q),
    .scan_en(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_last <= in_last;
    port_data <= in_data;
  end

  assign port_beat = port_valid & port_ready_seen;
  assign in_ready = ready_q;

  // skid buffer
  // each entry keeps a marker flag formed when it is pushed, so that the write
  // enable at the macros never waits for the momentum compare of the head
  logic [BEAT_W-1:0] skid [2];
  logic              skid_marker [2];
  logic              skid_wr_ptr;
  logic              skid_rd_ptr;
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic              skid_any;
  logic              skid_push;
  logic              skid_pop;
  logic              port_marker;
  logic              head_valid;
  logic [BEAT_W-1:0] head;
  logic              head_marker;
  logic              take;

  assign port_marker = (port_data[SEG_W-1:64] == 16'd0);
  assign head_valid = skid_any | port_beat;
  assign head = skid_any ? skid[skid_rd_ptr] : {port_last, port_data};
  assign head_marker = skid_any ? skid_marker[skid_rd_ptr] : port_marker;

  // the head bypasses an empty skid buffer, so it fills only while the writer stalls
  assign skid_push = port_beat & ~(take & ~skid_any);
  assign skid_pop = take & skid_any;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_wr_ptr <= 1'b0;
      skid_rd_ptr <= 1'b0;
      skid_count <= 2'd0;
      skid_any <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_any <= (skid_count_next != 2'd0);
      if (skid_push) begin
        skid_wr_ptr <= ~skid_wr_ptr;
      end
      if (skid_pop) begin
        skid_rd_ptr <= ~skid_rd_ptr;
      end
    end
  end

  // one gate for each entry
  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic              gclk;
    logic [BEAT_W-1:0] entry;
    logic              marker;

    kdf_clock_gate u_gate (
      .clk(clk),
      .enable(skid_push && skid_wr_ptr == e[0]),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= {port_last, port_data};
      marker <= port_marker;
    end

    assign skid[e] = entry;
    assign skid_marker[e] = marker;
  end

  // head fields
  logic             head_last;
  logic [TAG_W-1:0] head_tag;
  logic [SEG_W-1:0] head_seg;

  assign head_last = head[PORT_W];
  assign head_tag = head[PORT_W-1:SEG_W];
  assign head_seg = head[SEG_W-1:0];

  // window bookkeeping
  logic             held [2];
  logic             held_next [2];
  logic [TAG_W-1:0] half_tag [2];
  logic [8:0]       half_count [2];
  logic             fill_half;
  logic             fill_half_next;
  logic             oldest_half;
  logic             window_open;
  logic [TAG_W-1:0] fill_tag;
  logic [8:0]       fill_count;
  logic             store;
  logic             drop;
  logic             close;
  logic [TAG_W-1:0] window_tag;
  logic [8:0]       count_after;

  assign take = head_valid & ~held[fill_half];
  assign store = take & ~head_marker & ~fill_count[8];
  assign drop = take & ~head_marker & fill_count[8];
  assign close = take & head_last;
  assign window_tag = window_open ? fill_tag : head_tag;
  assign count_after = fill_count + {8'd0, store};

  always_comb begin
    held_next[0] = held[0];
    held_next[1] = held[1];
    if (win_release) begin
      held_next[oldest_half] = 1'b0;
    end
    if (close) begin
      held_next[fill_half] = 1'b1;
    end
  end

  assign fill_half_next = fill_half ^ close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held[0] <= 1'b0;
      held[1] <= 1'b0;
      fill_half <= 1'b0;
      oldest_half <= 1'b0;
      window_open <= 1'b0;
      fill_count <= 9'd0;
      seg_dropped <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      held[0] <= held_next[0];
      held[1] <= held_next[1];
      fill_half <= fill_half_next;
      if (win_release) begin
        oldest_half <= ~oldest_half;
      end
      if (close) begin
        window_open <= 1'b0;
        fill_count <= 9'd0;
      end else if (take) begin
        window_open <= 1'b1;
        fill_count <= count_after;
      end
      seg_dropped <= drop;
      // ready assumes a beat arrives at this edge, so two skid entries always suffice
      ready_q <= enable & ~held_next[fill_half_next] & ({1'b0, skid_count_next} + {2'b00, ready_q} <= 3'd1);
    end
  end

  // window tags and counts, clocked only at the first and last beat of a window
  logic window_clk;

  kdf_clock_gate u_window_gate (
    .clk(clk),
    .enable(close || (take && !window_open) || !rst_n),
    .scan_en(scan_en),
    .gclk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_tag[0] <= '0;
      half_tag[1] <= '0;
      half_count[0] <= '0;
      half_count[1] <= '0;
    end else if (close) begin
      half_tag[fill_half] <= window_tag;
      half_count[fill_half] <= count_after;
    end
  end

  always_ff @(posedge window_clk) begin
    if (take & ~window_open) begin
      fill_tag <= head_tag;
    end
  end

  assign win_valid = held[oldest_half];
  assign win_half = oldest_half;
  assign win_tag = half_tag[oldest_half];
  assign win_count = half_count[oldest_half];

  // macro port sharing
  // the writer only fills a half that holds no complete window and the
  // scheduler only reads complete windows, so the two never meet on one half
  logic       write_h [2];
  logic       men_h [2];
  logic [7:0] addr_h [2];

  for (genvar h = 0; h < 2; h++) begin : g_share
    assign write_h[h] = store & (fill_half == h[0]);
    assign men_h[h] = write_h[h] | (rd_en & (rd_half == h[0]));
    assign addr_h[h] = write_h[h] ? fill_count[7:0] : rd_addr;
  end

  kdf_sram_1p #(.WIDTH(64)) u_half0_pos (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (men_h[0]),
    .wen     (write_h[0]),
    .addr    (addr_h[0]),
    .din     (head_seg[63:0]),
    .dout    (rd_data_h0[63:0])
  );

  kdf_sram_1p #(.WIDTH(16)) u_half0_mom (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (men_h[0]),
    .wen     (write_h[0]),
    .addr    (addr_h[0]),
    .din     (head_seg[79:64]),
    .dout    (rd_data_h0[79:64])
  );

  kdf_sram_1p #(.WIDTH(64)) u_half1_pos (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (men_h[1]),
    .wen     (write_h[1]),
    .addr    (addr_h[1]),
    .din     (head_seg[63:0]),
    .dout    (rd_data_h1[63:0])
  );

  kdf_sram_1p #(.WIDTH(16)) u_half1_mom (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (men_h[1]),
    .wen     (write_h[1]),
    .addr    (addr_h[1]),
    .din     (head_seg[79:64]),
    .dout    (rd_data_h1[79:64])
  );

endmodule
