module kdf_lane_tb;
  import kdf_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic             bc_valid;
  logic             bc_first;
  logic             bc_bank;
  logic [TAG_W-1:0] bc_tag;
  seg_t             bc_seg;
  logic             load_en;
  logic             load_seg_valid;
  seg_t             load_seg;
  cfg_t             cfg0;
  cfg_t             cfg1;
  logic             pass;
  cand_t            cand;

  kdf_lane dut (.*);

  always #5 clk = ~clk;

  localparam int LATENCY = 5;

  // model of the segment registers
  seg_t model_current;
  seg_t model_next;
  bit   model_current_valid;
  bit   model_next_valid;

  // expected outputs by the cycle in which the word was taken
  bit    expected_pass [8];
  bit    expected_word [8];
  cand_t expected_cand [8];

  int cycle = 0;
  int errors = 0;
  int words = 0;
  int passes = 0;

  // cases that a run must reach
  typedef enum int {
    C_SATURATED,
    C_BETWEEN,
    C_ZERO_S,
    C_DCA_EDGE,
    C_ZMIN_EDGE,
    C_ZMAX_EDGE,
    C_TH2MIN_EDGE,
    C_TH2MAX_EDGE,
    C_LOAD_AT_SWAP,
    C_PASS_BANK0,
    C_PASS_BANK1,
    C_COUNT
  } case_t;

  int reached [C_COUNT];

  // the geometry cut as the specification states it, in 64-bit arithmetic
  typedef struct {
    bit     ok;
    longint s;
    longint n;
    longint size;
    longint cc;
  } result_t;

  function automatic result_t geometry(input seg_t u, input seg_t d, input cfg_t cfg);
    result_t r;
    longint dx;
    longint dy;
    longint dtx;
    longint dty;
    longint c;
    dx = longint'(d.x) - longint'(u.x);
    dy = longint'(d.y) - longint'(u.y);
    dtx = longint'(d.tx) - longint'(u.tx);
    dty = longint'(d.ty) - longint'(u.ty);
    c = dx * dty - dy * dtx;
    r.s = dtx * dtx + dty * dty;
    r.n = -(dx * dtx + dy * dty);
    r.size = c < 0 ? -c : c;
    r.cc = r.size < (64'sd1 << 25) - 1 ? r.size : (64'sd1 << 25) - 1;
    r.ok = (r.cc * r.cc < longint'(cfg.dca2) * r.s)
           && (longint'(cfg.zmin) * r.s < 1024 * r.n)
           && (1024 * r.n < longint'(cfg.zmax) * r.s)
           && (longint'(cfg.th2min) < r.s)
           && (r.s < longint'(cfg.th2max));
    return r;
  endfunction

  function automatic cand_t candidate(input seg_t u, input seg_t d, input result_t r, input bit bank,
                                      input logic [TAG_W-1:0] tag);
    cand_t c;
    c.spare = '0;
    c.bank = bank;
    c.tag = tag;
    c.pd = d.p;
    c.pu = u.p;
    c.n = r.n[31:0];
    c.s = r.s[27:0];
    c.c = r.cc[21:0];
    return c;
  endfunction

  function automatic void note_cases(input result_t r, input cfg_t cfg, input bit bank);
    longint square;
    square = r.cc * r.cc;
    if (r.size >= (64'sd1 << 25)) reached[C_SATURATED]++;
    if (r.size >= (64'sd1 << 22) && r.size < (64'sd1 << 25)) reached[C_BETWEEN]++;
    if (r.s == 0) reached[C_ZERO_S]++;
    if (r.s > 0 && r.size > 0 && square - longint'(cfg.dca2) * r.s inside {0, -1}) reached[C_DCA_EDGE]++;
    if (r.s > 0 && r.n != 0 && longint'(cfg.zmin) * r.s - 1024 * r.n inside {0, -1}) reached[C_ZMIN_EDGE]++;
    if (r.s > 0 && r.n != 0 && longint'(cfg.zmax) * r.s - 1024 * r.n inside {0, 1}) reached[C_ZMAX_EDGE]++;
    if (r.s - longint'(cfg.th2min) inside {0, 1}) reached[C_TH2MIN_EDGE]++;
    if (r.s - longint'(cfg.th2max) inside {0, -1}) reached[C_TH2MAX_EDGE]++;
    if (r.ok && !bank) reached[C_PASS_BANK0]++;
    if (r.ok && bank) reached[C_PASS_BANK1]++;
  endfunction

  // the model takes the inputs at each rising edge; they are driven at the falling edge
  always @(posedge clk) begin
    seg_t upstream;
    bit upstream_valid;
    bit swap;
    cfg_t cfg;
    result_t r;
    int slot;
    slot = cycle % 8;
    expected_word[slot] = 1'b0;
    expected_pass[slot] = 1'b0;
    if (rst_n) begin
      swap = bc_valid && bc_first;
      upstream = swap ? model_next : model_current;
      upstream_valid = swap ? model_next_valid : model_current_valid;
      if (swap && load_en) reached[C_LOAD_AT_SWAP]++;
      if (bc_valid && upstream_valid) begin
        cfg = bc_bank ? cfg1 : cfg0;
        r = geometry(upstream, bc_seg, cfg);
        expected_word[slot] = 1'b1;
        expected_pass[slot] = r.ok;
        expected_cand[slot] = candidate(upstream, bc_seg, r, bc_bank, bc_tag);
        note_cases(r, cfg, bc_bank);
      end
      if (swap) begin
        model_current = model_next;
        model_current_valid = model_next_valid;
      end
      if (load_en) begin
        model_next = load_seg;
        model_next_valid = load_seg_valid;
      end
    end else begin
      model_current_valid = 1'b0;
      model_next_valid = 1'b0;
    end
    cycle++;
  end

  // pass is checked every cycle, the candidate for every word with a valid segment
  always @(negedge clk) begin
    int slot;
    if (cycle >= LATENCY) begin
      slot = (cycle - LATENCY) % 8;
      if (pass !== expected_pass[slot]) begin
        errors++;
        if (errors <= 10) $display("cycle %0d: pass %b, expected %b", cycle, pass, expected_pass[slot]);
      end
      if (expected_word[slot]) begin
        words++;
        if (expected_pass[slot]) passes++;
        if (cand !== expected_cand[slot]) begin
          errors++;
          if (errors <= 10) $display("cycle %0d: cand %h, expected %h", cycle, cand, expected_cand[slot]);
        end
      end
    end
  end

  // stimulus
  function automatic logic signed [15:0] coordinate();
    case ($urandom_range(0, 9))
      0: return 16'sh7FFF;
      1: return 16'sh8000;
      2: return 16'sh0000;
      3: return 16'shFFFF;
      4: return 16'sh0001;
      default: return 16'($urandom);
    endcase
  endfunction

  // a value at a distance from the base drawn over every scale
  function automatic logic signed [15:0] near(input logic signed [15:0] base);
    int scale;
    int offset;
    scale = $urandom_range(0, 16);
    if (scale == 16) return coordinate();
    offset = int'($urandom_range(0, 1 << scale)) - (scale > 0 ? 1 << (scale - 1) : 1);
    return 16'(int'(base) + offset);
  endfunction

  function automatic seg_t random_seg();
    seg_t s;
    case ($urandom_range(0, 7))
      0: s.p = 16'hFFFF;
      1: s.p = 16'h0000;
      default: s.p = 16'($urandom);
    endcase
    s.x = coordinate();
    s.y = coordinate();
    s.tx = coordinate();
    s.ty = coordinate();
    return s;
  endfunction

  function automatic seg_t near_seg(input seg_t u);
    seg_t s;
    s.p = 16'($urandom);
    s.x = near(u.x);
    s.y = near(u.y);
    s.tx = near(u.tx);
    s.ty = near(u.ty);
    if ($urandom_range(0, 15) == 0) begin
      s.tx = u.tx;
      s.ty = u.ty;
    end
    return s;
  endfunction

  function automatic cfg_t random_cfg();
    cfg_t c;
    c.dca2 = $urandom_range(0, 3) == 0 ? 16'hFFFF : 16'($urandom);
    c.zmin = $urandom_range(0, 3) == 0 ? 16'sh8000 : 16'(int'($urandom_range(0, 65535)) - 49152);
    c.zmax = $urandom_range(0, 3) == 0 ? 16'sh7FFF : 16'(int'($urandom_range(0, 65535)) - 16384);
    c.th2min = $urandom_range(0, 3) == 0 ? 28'd0 : 28'($urandom_range(0, 1 << 20));
    c.th2max = $urandom_range(0, 3) == 0 ? 28'hFFFFFFF : 28'($urandom);
    c.mk2 = 16'($urandom);
    c.mpi2 = 16'($urandom);
    c.mmu2 = 16'($urandom);
    return c;
  endfunction

  function automatic cfg_t loose_cfg();
    cfg_t c;
    c = random_cfg();
    c.dca2 = 16'hFFFF;
    c.zmin = 16'sh8000;
    c.zmax = 16'sh7FFF;
    c.th2min = 28'd0;
    c.th2max = 28'hFFFFFFF;
    return c;
  endfunction

  task automatic idle();
    bc_valid <= 1'b0;
    bc_first <= 1'($urandom);
    bc_bank <= 1'($urandom);
    bc_tag <= 8'($urandom);
    bc_seg <= random_seg();
    load_en <= 1'b0;
    load_seg_valid <= 1'($urandom);
    load_seg <= random_seg();
  endtask

  // constants change only while no word is in flight
  task automatic flush();
    repeat (8) begin
      @(negedge clk);
      idle();
    end
  endtask

  task automatic load(input seg_t u, input bit valid);
    @(negedge clk);
    idle();
    load_en <= 1'b1;
    load_seg <= u;
    load_seg_valid <= valid;
  endtask

  task automatic word(input seg_t d, input bit first, input bit bank);
    @(negedge clk);
    idle();
    bc_valid <= 1'b1;
    bc_first <= first;
    bc_bank <= bank;
    bc_tag <= 8'($urandom);
    bc_seg <= d;
  endtask

  // one pass: load the next segment, then words near it, the first of them swapping it in
  task automatic run_pass(input seg_t u, input bit valid, input int count, input bit bank);
    load(u, valid);
    for (int i = 0; i < count; i++) begin
      word(near_seg(u), i == 0, bank);
    end
  endtask

  // a pair at one edge of one cut (cut 0 distance, 1 and 2 vertex, 3 and 4 angle) while the other cuts pass
  task automatic edge_case(input int cut, input bit bank, input bit pass_side);
    seg_t u;
    seg_t d;
    cfg_t at_edge;
    cfg_t passing_cfg;
    result_t r;
    longint quotient;
    bit found;
    found = 1'b0;
    for (int tries = 0; tries < 200000 && !found; tries++) begin
      u = random_seg();
      d = near_seg(u);
      at_edge = loose_cfg();
      passing_cfg = at_edge;
      r = geometry(u, d, at_edge);
      if (r.s > 1 && r.s < (64'sd1 << 28) - 1) begin
        case (cut)
          0: begin
            quotient = r.cc * r.cc / r.s;
            found = (r.cc * r.cc % r.s == 0) && quotient < 65535;
            at_edge.dca2 = 16'(quotient);
            passing_cfg.dca2 = 16'(quotient + 1);
          end
          1: begin
            quotient = 1024 * r.n / r.s;
            found = (1024 * r.n % r.s == 0) && quotient > -32768 && quotient <= 32767;
            at_edge.zmin = 16'(quotient);
            passing_cfg.zmin = 16'(quotient - 1);
          end
          2: begin
            quotient = 1024 * r.n / r.s;
            found = (1024 * r.n % r.s == 0) && quotient >= -32768 && quotient < 32767;
            at_edge.zmax = 16'(quotient);
            passing_cfg.zmax = 16'(quotient + 1);
          end
          3: begin
            found = 1'b1;
            at_edge.th2min = 28'(r.s);
            passing_cfg.th2min = 28'(r.s - 1);
          end
          default: begin
            found = 1'b1;
            at_edge.th2max = 28'(r.s);
            passing_cfg.th2max = 28'(r.s + 1);
          end
        endcase
        if (found) begin
          r = geometry(u, d, passing_cfg);
          found = r.ok;
        end
      end
    end
    if (!found) begin
      errors++;
      $display("no pair found at the edge of cut %0d", cut);
    end
    if (bank) begin
      cfg1 = pass_side ? passing_cfg : at_edge;
    end else begin
      cfg0 = pass_side ? passing_cfg : at_edge;
    end
    load(u, 1'b1);
    word(d, 1'b1, bank);
    flush();
  endtask

  initial begin
    int seed;
    bit missed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cfg0 = CFG_DEFAULT;
    cfg1 = CFG_DEFAULT;
    idle();
    repeat (3) @(negedge clk);

    // words before any load never pass, also across the release of reset
    bc_valid <= 1'b1;
    bc_first <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    word(random_seg(), 1'b1, 1'b0);
    word(random_seg(), 1'b0, 1'b1);
    flush();

    // extremes of position, slope and momentum
    begin
      seg_t low;
      seg_t high;
      cfg0 = random_cfg();
      cfg1 = random_cfg();
      low = '{p: 16'hFFFF, ty: 16'sh8000, tx: 16'sh8000, y: 16'sh8000, x: 16'sh8000};
      high = '{p: 16'h0000, ty: 16'sh7FFF, tx: 16'sh7FFF, y: 16'sh7FFF, x: 16'sh7FFF};
      load(low, 1'b1);
      word(high, 1'b1, 1'b0);
      word('{p: 16'hFFFF, ty: 16'sh7FFF, tx: 16'sh8000, y: 16'sh7FFF, x: 16'sh8000}, 1'b0, 1'b1);
      word('{p: 16'h0001, ty: 16'sh8000, tx: 16'sh7FFF, y: 16'sh8000, x: 16'sh7FFF}, 1'b0, 1'b0);
      word(low, 1'b0, 1'b1);
      flush();
    end

    // both sides of every cut's edge, in both banks
    for (int round = 0; round < 200; round++) begin
      for (int cut = 0; cut < 5; cut++) begin
        edge_case(cut, round[0], round[1]);
      end
    end

    // random traffic with loads, swaps and gaps, and a reset in mid-traffic now and then
    for (int round = 0; round < 300; round++) begin
      cfg0 = random_cfg();
      cfg1 = random_cfg();
      if (round % 3 == 0) begin
        cfg0 = loose_cfg();
        cfg1.zmin = 16'sh8000;
        cfg1.zmax = 16'sh7FFF;
      end
      for (int k = 0; k < 6; k++) begin
        run_pass(random_seg(), $urandom_range(0, 7) != 0, $urandom_range(1, 12), 1'($urandom));
      end
      repeat (200) begin
        seg_t other;
        @(negedge clk);
        idle();
        other = random_seg();
        bc_valid <= $urandom_range(0, 3) != 0;
        bc_first <= $urandom_range(0, 5) == 0;
        bc_bank <= 1'($urandom);
        bc_seg <= $urandom_range(0, 1) != 0 ? near_seg(model_current) : other;
        load_en <= $urandom_range(0, 3) == 0;
        load_seg_valid <= $urandom_range(0, 5) != 0;
        load_seg <= $urandom_range(0, 1) != 0 ? near_seg(model_current) : other;
      end
      flush();
      if (round % 50 == 25) begin
        @(negedge clk);
        rst_n <= 1'b0;
        @(negedge clk);
        rst_n <= 1'b1;
      end
    end

    flush();
    missed = 1'b0;
    for (int i = 0; i < C_COUNT; i++) begin
      case_t name;
      name = case_t'(i);
      if (reached[i] == 0) begin
        missed = 1'b1;
        $display("case %s never reached", name.name());
      end
    end
    $display("kdf_lane: %0d words checked, %0d passing, %0d errors", words, passes, errors);
    if (errors != 0 || missed || passes == 0) begin
      $fatal(1, "kdf_lane unit test failed");
    end
    $finish;
  end

endmodule
