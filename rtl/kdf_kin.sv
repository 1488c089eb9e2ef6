module kdf_kin
  import kdf_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  // defaults low so that the unit testbench, which has no scan enable, still connects by name
  input  logic  scan_en = 1'b0,

  output logic  cand_ready,
  input  logic  cand_valid,
  input  cand_t cand,

  input  cfg_t  cfg0,
  input  cfg_t  cfg1,

  output logic  prim_valid,
  output prim_t prim,
  input  logic  prim_ready,

  output logic  done,
  output logic  done_bank
);

  // A candidate spends eight steps in phase 1 and five in phase 2. A phase
  // holds its result until the next one is free.
  localparam logic [3:0] PHASE1_LAST = 4'd8;
  localparam logic [2:0] PHASE2_LAST = 3'd5;

  // phase control
  logic       phase1_valid;
  logic [3:0] phase1_count;
  logic       phase1_finished;
  logic       phase1_handoff;
  logic       phase2_valid;
  logic [2:0] phase2_count;
  logic       phase2_finished;
  logic       phase2_handoff;

  assign phase1_finished = phase1_count == PHASE1_LAST;
  assign phase2_finished = phase2_count == PHASE2_LAST;
  assign phase1_handoff = phase1_valid && phase1_finished && !phase2_valid;
  assign phase2_handoff = phase2_valid && phase2_finished && (!prim_valid || prim_ready);

  // Ready is raised in the last step of phase 1 if phase 2 is free, because
  // the candidate then arrives in the cycle where phase 1 hands over.
  assign cand_ready = !phase1_valid || (phase1_count == PHASE1_LAST - 4'd1 && !phase2_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase1_valid <= 1'b0;
      phase1_count <= '0;
    end else if (cand_valid) begin
      phase1_valid <= 1'b1;
      phase1_count <= '0;
    end else if (phase1_handoff) begin
      phase1_valid <= 1'b0;
    end else if (phase1_valid && !phase1_finished) begin
      phase1_count <= phase1_count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase2_valid <= 1'b0;
      phase2_count <= '0;
    end else if (phase1_handoff) begin
      phase2_valid <= 1'b1;
      phase2_count <= '0;
    end else if (phase2_handoff) begin
      phase2_valid <= 1'b0;
    end else if (phase2_valid && !phase2_finished) begin
      phase2_count <= phase2_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prim_valid <= 1'b0;
    end else if (phase2_handoff) begin
      prim_valid <= 1'b1;
    end else if (prim_ready) begin
      prim_valid <= 1'b0;
    end
  end

  assign done = prim_valid && prim_ready;

  always_ff @(posedge clk) begin
    if (rst_n && cand_valid) begin
      a_cand_taken : assert (!phase1_valid || phase1_handoff);
    end
  end

  // clock gates
  // Each register group is clocked only in the cycles where one of its loads
  // can happen. A load whose condition equals the enable is written without it.
  logic phase1_load_clk;
  logic phase1_step_clk;
  logic phase2_load_clk;
  logic phase2_step_clk;
  logic prim_clk;

  kdf_clock_gate u_phase1_load_gate (
    .clk(clk),
    .enable(cand_valid),
    .scan_en(scan_en),
    .gclk(phase1_load_clk)
  );

  kdf_clock_gate u_phase1_step_gate (
    .clk(clk),
    .enable(cand_valid || (phase1_valid && !phase1_finished)),
    .scan_en(scan_en),
    .gclk(phase1_step_clk)
  );

  kdf_clock_gate u_phase2_load_gate (
    .clk(clk),
    .enable(phase1_handoff),
    .scan_en(scan_en),
    .gclk(phase2_load_clk)
  );

  kdf_clock_gate u_phase2_step_gate (
    .clk(clk),
    .enable(phase1_handoff || (phase2_valid && !phase2_finished)),
    .scan_en(scan_en),
    .gclk(phase2_step_clk)
  );

  kdf_clock_gate u_prim_gate (
    .clk(clk),
    .enable(phase2_handoff),
    .scan_en(scan_en),
    .gclk(prim_clk)
  );

  // phase 1 operands
  logic [7:0]  phase1_tag;
  logic        phase1_bank;
  logic [27:0] phase1_s;
  logic [21:0] phase1_c;
  logic        phase1_negative;
  logic [15:0] phase1_pu;
  logic [15:0] phase1_pd;

  always_ff @(posedge phase1_load_clk) begin
    phase1_tag <= cand.tag;
    phase1_bank <= cand.bank;
    phase1_s <= cand.s;
    phase1_c <= cand.c;
    phase1_negative <= cand.n[31];
    phase1_pu <= cand.pu;
    phase1_pd <= cand.pd;
  end

  // square root, steps 0 to 6
  logic [13:0] root_remainder;
  logic [13:0] root;
  logic [3:0]  root_digits;
  logic [3:0]  root_digits_next;
  logic [15:0] root_wide_a;
  logic [15:0] root_diff_a;
  logic        root_take_a;
  logic [13:0] root_remainder_a;
  logic [12:0] root_a;
  logic [15:0] root_wide_b;
  logic [15:0] root_diff_b;
  logic        root_take_b;
  logic [13:0] root_remainder_next;
  logic [13:0] root_next;

  // the next four radicand bits are fetched one step ahead
  always_comb begin
    root_digits_next = 4'd0;
    for (int k = 0; k < 6; k++) begin
      if (phase1_count == k[3:0]) begin
        root_digits_next = phase1_s[23 - 4 * k -: 4];
      end
    end
  end

  always_comb begin
    root_wide_a = {root_remainder, root_digits[3:2]};
    root_diff_a = root_wide_a - {1'b0, root[12:0], 2'b01};
    root_take_a = root_wide_a[15] || !root_diff_a[15];
    root_remainder_a = root_take_a ? root_diff_a[13:0] : root_wide_a[13:0];
    root_a = {root[11:0], root_take_a};
    root_wide_b = {root_remainder_a, root_digits[1:0]};
    root_diff_b = root_wide_b - {1'b0, root_a, 2'b01};
    root_take_b = root_wide_b[15] || !root_diff_b[15];
    root_remainder_next = root_take_b ? root_diff_b[13:0] : root_wide_b[13:0];
    root_next = {root_a, root_take_b};
  end

  always_ff @(posedge phase1_step_clk) begin
    if (cand_valid) begin
      root_remainder <= '0;
      root <= '0;
      root_digits <= cand.s[27:24];
    end else if (phase1_valid && phase1_count < 4'd7) begin
      root_remainder <= root_remainder_next;
      root <= root_next;
      root_digits <= root_digits_next;
    end
  end

  // The remainder never exceeds twice the partial root, so 14 bits hold it up
  // to the last step, whose remainder is dropped.
  always_ff @(posedge clk) begin
    if (phase1_valid && phase1_count < 4'd7 && root_take_a) begin
      a_root_remainder_a : assert (!root_diff_a[14]);
    end
    if (phase1_valid && phase1_count < 4'd6 && root_take_b) begin
      a_root_remainder_b : assert (!root_diff_b[14]);
    end
  end

  // vertex quotient |n|·64/s, set up in step 0, steps 1 to 6
  logic [31:0] n_raw;
  logic [31:0] n_magnitude;
  logic [27:0] zmag_remainder;
  logic [11:0] zmag_bits;
  logic        zmag_saturated;
  logic [28:0] zmag_wide_a;
  logic [28:0] zmag_diff_a;
  logic        zmag_take_a;
  logic [27:0] zmag_remainder_a;
  logic [28:0] zmag_wide_b;
  logic [28:0] zmag_diff_b;
  logic        zmag_take_b;
  logic [27:0] zmag_remainder_next;
  logic [11:0] zmag_bits_next;

  // n is loaded into the quotient registers where its magnitude goes, and
  // replaced by the magnitude in step 0
  assign n_raw = {zmag_remainder[25:0], zmag_bits[11:6]};
  assign n_magnitude = phase1_negative ? 32'd0 - n_raw : n_raw;

  always_comb begin
    zmag_wide_a = {zmag_remainder, zmag_bits[11]};
    zmag_diff_a = zmag_wide_a - {1'b0, phase1_s};
    zmag_take_a = zmag_wide_a[28] || !zmag_diff_a[28];
    zmag_remainder_a = zmag_take_a ? zmag_diff_a[27:0] : zmag_wide_a[27:0];
    zmag_wide_b = {zmag_remainder_a, zmag_bits[10]};
    zmag_diff_b = zmag_wide_b - {1'b0, phase1_s};
    zmag_take_b = zmag_wide_b[28] || !zmag_diff_b[28];
    zmag_remainder_next = zmag_take_b ? zmag_diff_b[27:0] : zmag_wide_b[27:0];
    zmag_bits_next = {zmag_bits[9:0], zmag_take_a, zmag_take_b};
  end

  always_ff @(posedge phase1_step_clk) begin
    if (cand_valid) begin
      zmag_remainder <= {2'b00, cand.n[31:6]};
      zmag_bits <= {cand.n[5:0], 6'd0};
    end else if (phase1_valid && phase1_count == 4'd0) begin
      zmag_remainder <= {2'b00, n_magnitude[31:6]};
      zmag_bits <= {n_magnitude[5:0], 6'd0};
      zmag_saturated <= {1'b0, n_magnitude[31:5]} >= phase1_s;
    end else if (phase1_valid && phase1_count < 4'd7) begin
      zmag_remainder <= zmag_remainder_next;
      zmag_bits <= zmag_bits_next;
    end
  end

  // momentum ratios pd·4096/pu and pu·4096/pd, steps 0 to 7
  logic [15:0] q1_remainder;
  logic [15:0] q1_bits;
  logic [16:0] q1_wide_a;
  logic [16:0] q1_diff_a;
  logic        q1_take_a;
  logic [15:0] q1_remainder_a;
  logic [16:0] q1_wide_b;
  logic [16:0] q1_diff_b;
  logic        q1_take_b;
  logic [15:0] q1_remainder_next;
  logic [15:0] q1_bits_next;

  always_comb begin
    q1_wide_a = {q1_remainder, q1_bits[15]};
    q1_diff_a = q1_wide_a - {1'b0, phase1_pu};
    q1_take_a = q1_wide_a[16] || !q1_diff_a[16];
    q1_remainder_a = q1_take_a ? q1_diff_a[15:0] : q1_wide_a[15:0];
    q1_wide_b = {q1_remainder_a, q1_bits[14]};
    q1_diff_b = q1_wide_b - {1'b0, phase1_pu};
    q1_take_b = q1_wide_b[16] || !q1_diff_b[16];
    q1_remainder_next = q1_take_b ? q1_diff_b[15:0] : q1_wide_b[15:0];
    q1_bits_next = {q1_bits[13:0], q1_take_a, q1_take_b};
  end

  logic [15:0] q2_remainder;
  logic [15:0] q2_bits;
  logic [16:0] q2_wide_a;
  logic [16:0] q2_diff_a;
  logic        q2_take_a;
  logic [15:0] q2_remainder_a;
  logic [16:0] q2_wide_b;
  logic [16:0] q2_diff_b;
  logic        q2_take_b;
  logic [15:0] q2_remainder_next;
  logic [15:0] q2_bits_next;

  always_comb begin
    q2_wide_a = {q2_remainder, q2_bits[15]};
    q2_diff_a = q2_wide_a - {1'b0, phase1_pd};
    q2_take_a = q2_wide_a[16] || !q2_diff_a[16];
    q2_remainder_a = q2_take_a ? q2_diff_a[15:0] : q2_wide_a[15:0];
    q2_wide_b = {q2_remainder_a, q2_bits[14]};
    q2_diff_b = q2_wide_b - {1'b0, phase1_pd};
    q2_take_b = q2_wide_b[16] || !q2_diff_b[16];
    q2_remainder_next = q2_take_b ? q2_diff_b[15:0] : q2_wide_b[15:0];
    q2_bits_next = {q2_bits[13:0], q2_take_a, q2_take_b};
  end

  always_ff @(posedge phase1_step_clk) begin
    if (cand_valid) begin
      q1_remainder <= {4'd0, cand.pd[15:4]};
      q1_bits <= {cand.pd[3:0], 12'd0};
      q2_remainder <= {4'd0, cand.pu[15:4]};
      q2_bits <= {cand.pu[3:0], 12'd0};
    end else begin
      q1_remainder <= q1_remainder_next;
      q1_bits <= q1_bits_next;
      q2_remainder <= q2_remainder_next;
      q2_bits <= q2_bits_next;
    end
  end

  // product pd·s, two bits of pd a step
  // The low bits of the product move into the multiplier register as its
  // digits are used up, so the 44-bit product is held in 28 + 16 bits.
  logic [27:0] pds_high;
  logic [15:0] pds_low;
  logic [29:0] pds_sum;

  assign pds_sum = {2'd0, pds_high} + phase1_s * pds_low[1:0];

  always_ff @(posedge phase1_step_clk) begin
    if (cand_valid) begin
      pds_high <= '0;
      pds_low <= cand.pd;
    end else begin
      pds_high <= pds_sum[29:2];
      pds_low <= {pds_sum[1:0], pds_low[15:2]};
    end
  end

  // results of phase 1
  logic        q1_saturated;
  logic        q2_saturated;
  logic [15:0] q1;
  logic [15:0] q2;
  logic [10:0] zmag;

  always_ff @(posedge phase1_step_clk) begin
    if (phase1_valid && phase1_count == 4'd0) begin
      q1_saturated <= {4'd0, phase1_pd[15:4]} >= phase1_pu;
      q2_saturated <= {4'd0, phase1_pu[15:4]} >= phase1_pd;
    end
  end

  assign q1 = q1_saturated ? 16'hFFFF : q1_bits;
  assign q2 = q2_saturated ? 16'hFFFF : q2_bits;
  assign zmag = zmag_saturated ? 11'd2047 : zmag_bits[10:0];

  // phase 2 operands
  logic [7:0]         phase2_tag;
  logic               phase2_bank;
  logic [11:0]        phase2_z;
  logic [13:0]        phase2_root;
  logic signed [16:0] phase2_u1;
  logic signed [16:0] phase2_u2;
  logic [15:0]        phase2_pu;
  logic [43:0]        phase2_pds;
  logic [15:0]        mk2_bits;
  logic [15:0]        mpi2_bits;
  logic [15:0]        mmu2_bits;

  always_ff @(posedge phase2_load_clk) begin
    phase2_tag <= phase1_tag;
    phase2_bank <= phase1_bank;
    phase2_z <= phase1_negative ? 12'd0 - {1'b0, zmag} : {1'b0, zmag};
    phase2_root <= root;
    phase2_u1 <= 17'sd4096 - signed'({1'b0, q1});
    phase2_u2 <= 17'sd4096 - signed'({1'b0, q2});
    phase2_pds <= {pds_high, pds_low};
  end

  // multiplier digits, four bits a step from the low end
  always_ff @(posedge phase2_step_clk) begin
    if (phase1_handoff) begin
      phase2_pu <= phase1_pu;
      mk2_bits <= phase1_bank ? cfg1.mk2 : cfg0.mk2;
      mpi2_bits <= phase1_bank ? cfg1.mpi2 : cfg0.mpi2;
      mmu2_bits <= phase1_bank ? cfg1.mmu2 : cfg0.mmu2;
    end else if (phase2_valid && phase2_count < 3'd4) begin
      phase2_pu <= phase2_pu >> 4;
      mk2_bits <= mk2_bits >> 4;
      mpi2_bits <= mpi2_bits >> 4;
      mmu2_bits <= mmu2_bits >> 4;
    end
  end

  // distance quotient c/r, steps 0 to 3
  logic [13:0] dca_remainder;
  logic [7:0]  dca_bits;
  logic        dca_saturated;
  logic [14:0] dca_wide_a;
  logic [14:0] dca_diff_a;
  logic        dca_take_a;
  logic [13:0] dca_remainder_a;
  logic [14:0] dca_wide_b;
  logic [14:0] dca_diff_b;
  logic        dca_take_b;
  logic [13:0] dca_remainder_next;
  logic [7:0]  dca_bits_next;

  always_comb begin
    dca_wide_a = {dca_remainder, dca_bits[7]};
    dca_diff_a = dca_wide_a - {1'b0, phase2_root};
    dca_take_a = dca_wide_a[14] || !dca_diff_a[14];
    dca_remainder_a = dca_take_a ? dca_diff_a[13:0] : dca_wide_a[13:0];
    dca_wide_b = {dca_remainder_a, dca_bits[6]};
    dca_diff_b = dca_wide_b - {1'b0, phase2_root};
    dca_take_b = dca_wide_b[14] || !dca_diff_b[14];
    dca_remainder_next = dca_take_b ? dca_diff_b[13:0] : dca_wide_b[13:0];
    dca_bits_next = {dca_bits[5:0], dca_take_a, dca_take_b};
  end

  always_ff @(posedge phase2_step_clk) begin
    if (phase1_handoff) begin
      dca_remainder <= phase1_c[21:8];
      dca_bits <= phase1_c[7:0];
      dca_saturated <= phase1_c[21:8] >= root;
    end else if (phase2_valid && phase2_count < 3'd4) begin
      dca_remainder <= dca_remainder_next;
      dca_bits <= dca_bits_next;
    end
  end

  // product pu·pd·s, steps 0 to 3
  // Only the product divided by 2^16 is kept. The bits shifted out are final
  // and never carry into the bits that t3 takes.
  logic [43:0] t3_acc;
  logic [43:0] t3_acc_next;
  logic [21:0] t3_limited;

  assign t3_acc_next = 44'(({4'd0, t3_acc} + phase2_pds * phase2_pu[3:0]) >> 4);

  always_ff @(posedge phase2_step_clk) begin
    if (phase1_handoff) begin
      t3_acc <= '0;
    end else if (phase2_valid && phase2_count < 3'd4) begin
      t3_acc <= t3_acc_next;
    end
  end

  // t3 is cut to 22 bits before the sums. Any larger t3 still gives a field of
  // -2048, because t1 + t2 never exceeds 131070.
  assign t3_limited = |t3_acc[43:36] ? 22'h3FFFFF : t3_acc[35:14];

  // mass products, steps 0 to 3, and mass sums, step 4
  // The last product step is not shifted, which leaves the products divided by
  // 4096 and rounded down.
  logic signed [21:0] t1;
  logic signed [23:0] m2pi;
  logic signed [23:0] m2mu;
  logic signed [21:0] t1_sum;
  logic signed [23:0] t2pi_sum;
  logic signed [23:0] t2mu_sum;

  assign t1_sum = t1 + phase2_u1 * signed'({1'b0, mk2_bits[3:0]});
  assign t2pi_sum = m2pi + phase2_u2 * signed'({1'b0, mpi2_bits[3:0]});
  assign t2mu_sum = m2mu + phase2_u2 * signed'({1'b0, mmu2_bits[3:0]});

  always_ff @(posedge phase2_step_clk) begin
    if (phase1_handoff) begin
      t1 <= '0;
      m2pi <= '0;
      m2mu <= '0;
    end else if (phase2_valid && phase2_count == 3'd4) begin
      m2pi <= 24'(t1) + m2pi - signed'({2'b00, t3_limited});
      m2mu <= 24'(t1) + m2mu - signed'({2'b00, t3_limited});
    end else if (phase2_valid && phase2_count == 3'd3) begin
      t1 <= t1_sum;
      m2pi <= t2pi_sum;
      m2mu <= t2mu_sum;
    end else begin
      t1 <= t1_sum >>> 4;
      m2pi <= t2pi_sum >>> 4;
      m2mu <= t2mu_sum >>> 4;
    end
  end

  // missing mass squared fields
  function automatic logic [11:0] mass_field(input logic signed [23:0] m2);
    logic signed [19:0] scaled;
    logic [11:0] field;
    scaled = 20'(m2 >>> 4);
    if (scaled > 20'sd2047) begin
      field = 12'h7FF;
    end else if (scaled < -20'sd2048) begin
      field = 12'h800;
    end else begin
      field = scaled[11:0];
    end
    return field;
  endfunction

  // output register
  prim_t next_prim;

  always_comb begin
    next_prim.tag = phase2_tag;
    next_prim.z = phase2_z;
    next_prim.dca = dca_saturated ? 8'hFF : dca_bits;
    next_prim.theta = phase2_root[13:2];
    next_prim.m2pi = mass_field(m2pi);
    next_prim.m2mu = mass_field(m2mu);
  end

  always_ff @(posedge prim_clk) begin
    prim <= next_prim;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_bank <= 1'b0;
    end else if (phase2_handoff) begin
      done_bank <= phase2_bank;
    end
  end

endmodule
