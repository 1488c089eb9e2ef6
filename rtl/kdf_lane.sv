module kdf_lane
  import kdf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  // defaults low so that the unit testbench, which has no scan enable, still connects by name
  input  logic             scan_en = 1'b0,

  input  logic             bc_valid,
  input  logic             bc_first,
  input  logic             bc_bank,
  input  logic [TAG_W-1:0] bc_tag,
  input  seg_t             bc_seg,

  input  logic             load_en,
  input  logic             load_seg_valid,
  input  seg_t             load_seg,

  input  cfg_t             cfg0,
  input  cfg_t             cfg1,

  output logic             pass,
  output cand_t            cand
);

  // side fields that travel with each word
  typedef struct packed {
    logic             bank;
    logic [TAG_W-1:0] tag;
    logic [15:0]      pu;
    logic [15:0]      pd;
  } side_t;

  // upstream segments
  seg_t current_seg;
  seg_t next_seg;
  logic current_valid;
  logic next_valid;

  logic swap;
  seg_t upstream_seg;
  logic upstream_valid;

  assign swap = bc_valid && bc_first;
  assign upstream_seg = swap ? next_seg : current_seg;
  assign upstream_valid = swap ? next_valid : current_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (swap) begin
        current_valid <= next_valid;
      end
      if (load_en) begin
        next_valid <= load_seg_valid;
      end
    end
  end

  // a load at the swap edge fills next while current takes the old next
  logic current_clk;
  logic next_clk;

  kdf_clock_gate u_current_gate (
    .clk(clk),
    .enable(swap),
    .scan_en(scan_en),
    .gclk(current_clk)
  );

  kdf_clock_gate u_next_gate (
    .clk(clk),
    .enable(load_en),
    .scan_en(scan_en),
    .gclk(next_clk)
  );

  always_ff @(posedge current_clk) begin
    current_seg <= next_seg;
  end

  always_ff @(posedge next_clk) begin
    next_seg <= load_seg;
  end

  // edge 3: differences
  logic               valid_3;
  side_t              side_3;
  logic signed [16:0] dx_3;
  logic signed [16:0] dy_3;
  logic signed [16:0] dtx_3;
  logic signed [16:0] dty_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= bc_valid && upstream_valid;
    end
  end

  always_ff @(posedge clk) begin
    side_3.bank <= bc_bank;
    side_3.tag <= bc_tag;
    side_3.pu <= upstream_seg.p;
    side_3.pd <= bc_seg.p;
    dx_3 <= {bc_seg.x[15], bc_seg.x} - {upstream_seg.x[15], upstream_seg.x};
    dy_3 <= {bc_seg.y[15], bc_seg.y} - {upstream_seg.y[15], upstream_seg.y};
    dtx_3 <= {bc_seg.tx[15], bc_seg.tx} - {upstream_seg.tx[15], upstream_seg.tx};
    dty_3 <= {bc_seg.ty[15], bc_seg.ty} - {upstream_seg.ty[15], upstream_seg.ty};
  end

  // edge 4: products
  // every difference is within 2^16 - 1 in size, so a product fits 33 signed bits and a square 32 bits
  logic               valid_4;
  side_t              side_4;
  logic signed [32:0] x_ty_4;
  logic signed [32:0] y_tx_4;
  logic signed [32:0] x_tx_4;
  logic signed [32:0] y_ty_4;
  logic        [31:0] tx_tx_4;
  logic        [31:0] ty_ty_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    side_4 <= side_3;
    x_ty_4 <= 33'(dx_3) * 33'(dty_3);
    y_tx_4 <= 33'(dy_3) * 33'(dtx_3);
    x_tx_4 <= 33'(dx_3) * 33'(dtx_3);
    y_ty_4 <= 33'(dy_3) * 33'(dty_3);
    tx_tx_4 <= 32'(dtx_3) * 32'(dtx_3);
    ty_ty_4 <= 32'(dty_3) * 32'(dty_3);
  end

  // edge 5: C, S, N and the size of C
  logic               valid_5;
  side_t              side_5;
  logic signed [33:0] cross_5;
  logic signed [33:0] cross_negated_5;
  logic        [33:0] cross_size_5;
  logic        [21:0] c_low_5;
  logic               c_over_5;
  logic               c_clamped_5;
  logic        [32:0] s_5;
  logic signed [33:0] n_5;

  assign cross_5 = 34'(x_ty_4) - 34'(y_tx_4);
  assign cross_negated_5 = 34'(y_tx_4) - 34'(x_ty_4);
  assign cross_size_5 = cross_5[33] ? cross_negated_5 : cross_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    side_5 <= side_4;
    c_low_5 <= cross_size_5[21:0];
    c_over_5 <= |cross_size_5[33:22];
    c_clamped_5 <= |cross_size_5[33:25];
    s_5 <= 33'(tx_tx_4) + 33'(ty_ty_4);
    n_5 <= -34'(x_tx_4) - 34'(y_ty_4);
  end

  // cuts of the word's bank, copied into the lane
  // The banks sit far from the lanes, so the word's constants are registered here one stage
  // ahead of their use. A bank never changes while a word that carries it is in flight.
  logic        [15:0] dca2_5;
  logic signed [15:0] zmin_5;
  logic signed [15:0] zmax_5;
  logic        [27:0] th2min_5;
  logic        [27:0] th2max_5;

  always_ff @(posedge clk) begin
    dca2_5 <= side_4.bank ? cfg1.dca2 : cfg0.dca2;
    zmin_5 <= side_4.bank ? cfg1.zmin : cfg0.zmin;
    zmax_5 <= side_4.bank ? cfg1.zmax : cfg0.zmax;
    th2min_5 <= side_4.bank ? cfg1.th2min : cfg0.th2min;
    th2max_5 <= side_4.bank ? cfg1.th2max : cfg0.th2max;
  end

  // edge 6: products against the cuts

  // the mass constants are read by the kinematics only
  logic masses_unused;

  assign masses_unused = ^{cfg0.mk2, cfg0.mpi2, cfg0.mmu2, cfg1.mk2, cfg1.mpi2, cfg1.mmu2};

  // any S of 2^28 or more fails the angle cut, so the other cuts take S[27:0]. With S below 2^28 the
  // distance cut fails for every DCA2 once the size of C reaches 2^22, so only its low 22 bits are squared.
  logic               valid_6;
  side_t              side_6;
  logic        [43:0] c_square_6;
  logic        [43:0] dca_limit_6;
  logic signed [43:0] z_low_6;
  logic signed [43:0] z_high_6;
  logic               theta_ok_6;
  logic               c_over_6;
  logic        [21:0] cc_6;
  logic        [27:0] s_6;
  logic signed [33:0] n_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    side_6 <= side_5;
    c_square_6 <= 44'(c_low_5) * 44'(c_low_5);
    dca_limit_6 <= 44'(dca2_5) * 44'(s_5[27:0]);
    z_low_6 <= 44'(zmin_5) * 44'(signed'({1'b0, s_5[27:0]}));
    z_high_6 <= 44'(zmax_5) * 44'(signed'({1'b0, s_5[27:0]}));
    theta_ok_6 <= (33'(th2min_5) < s_5) && (s_5 < 33'(th2max_5));
    c_over_6 <= c_over_5;
    cc_6 <= c_clamped_5 ? '1 : c_low_5;
    s_6 <= s_5[27:0];
    n_6 <= n_5;
  end

  // edge 7: cuts and candidate
  logic signed [43:0] n_scaled_6;
  logic               dca_ok_6;
  logic               z_ok_6;

  assign n_scaled_6 = {n_6, 10'b0};
  assign dca_ok_6 = !c_over_6 && (c_square_6 < dca_limit_6);
  assign z_ok_6 = (z_low_6 < n_scaled_6) && (n_scaled_6 < z_high_6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
    end else begin
      pass <= valid_6 && theta_ok_6 && dca_ok_6 && z_ok_6;
    end
  end

  always_ff @(posedge clk) begin
    cand.spare <= '0;
    cand.bank <= side_6.bank;
    cand.tag <= side_6.tag;
    cand.pd <= side_6.pd;
    cand.pu <= side_6.pu;
    cand.n <= n_6[31:0];
    cand.s <= s_6;
    cand.c <= cc_6;
  end

endmodule
