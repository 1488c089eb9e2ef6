module kdf_kin_tb;
  import kdf_pkg::*;

  logic  clk = 1'b0;
  logic  rst_n = 1'b0;
  logic  cand_ready;
  logic  cand_valid = 1'b0;
  cand_t cand = '0;
  cfg_t  cfg0 = CFG_DEFAULT;
  cfg_t  cfg1 = CFG_DEFAULT;
  logic  prim_valid;
  prim_t prim;
  logic  prim_ready = 1'bx;
  logic  done;
  logic  done_bank;

  kdf_kin dut (.*);

  always #5 clk = ~clk;

  // reference arithmetic
  function automatic longint floor_div(longint a, longint b);
    if (a >= 0) return a / b;
    return -((-a + b - 1) / b);
  endfunction

  function automatic longint isqrt(longint s);
    longint r;
    r = longint'($floor($sqrt(real'(s))));
    while (r * r > s) r--;
    while ((r + 1) * (r + 1) <= s) r++;
    return r;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic prim_t model(cand_t c, cfg_t cfg);
    prim_t p;
    longint s, n, magnitude, r, zmag, dca, pu, pd, q1, q2, t1, t2pi, t2mu, t3;
    s = longint'(c.s);
    n = longint'(c.n);
    pu = longint'(c.pu);
    pd = longint'(c.pd);
    r = isqrt(s);
    magnitude = n < 0 ? -n : n;
    zmag = clamp(magnitude * 64 / s, 0, 2047);
    dca = clamp(longint'(c.c) / r, 0, 255);
    q1 = pu == 0 ? 65535 : clamp(pd * 4096 / pu, 0, 65535);
    q2 = pd == 0 ? 65535 : clamp(pu * 4096 / pd, 0, 65535);
    t1 = floor_div(longint'(cfg.mk2) * (4096 - q1), 4096);
    t2pi = floor_div(longint'(cfg.mpi2) * (4096 - q2), 4096);
    t2mu = floor_div(longint'(cfg.mmu2) * (4096 - q2), 4096);
    t3 = pu * pd * s / (longint'(1) << 30);
    p.tag = c.tag;
    p.z = 12'(n < 0 ? -zmag : zmag);
    p.dca = 8'(dca);
    p.theta = 12'(r / 4);
    p.m2pi = 12'(clamp(floor_div(t1 + t2pi - t3, 16), -2048, 2047));
    p.m2mu = 12'(clamp(floor_div(t1 + t2mu - t3, 16), -2048, 2047));
    return p;
  endfunction

  // candidate FIFO read timing: a read starts in a cycle with cand_ready
  // high, the candidate follows as a one-cycle pulse, and no read starts in
  // the pulse cycle
  cand_t  queue[$];
  prim_t  expected[$];
  logic   expected_bank[$];
  longint pulse_cycle[$];
  longint cycle = 0;
  longint errors = 0;
  longint accepted = 0;
  int     ready_percent = 100;
  bit     in_reset = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_reset || cand_valid) begin
      cand_valid <= 1'b0;
    end else if (cand_ready && queue.size() > 0) begin
      cand_valid <= 1'b1;
      cand <= queue.pop_front();
    end
    if (!in_reset) begin
      prim_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // throughput and latency
  bit     measure = 1'b0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_count = 0;
  longint last_pulse = -1;
  longint last_accept = -1;
  longint largest_pulse_gap = 0;
  longint largest_accept_gap = 0;
  longint shortest_latency = 1000;
  longint longest_latency = 0;

  // scoreboard
  prim_t held_prim;
  logic  held = 1'b0;

  always @(posedge clk) begin
    if (!in_reset) begin
      if (done !== (prim_valid && prim_ready)) begin
        $error("done %b with prim_valid %b and prim_ready %b", done, prim_valid, prim_ready);
        errors++;
      end
      if (held && (prim_valid !== 1'b1 || prim !== held_prim)) begin
        $error("primitive changed or withdrawn while prim_ready was low");
        errors++;
      end
      held <= prim_valid && !prim_ready;
      held_prim <= prim;

      if (cand_valid) begin
        pulse_cycle.push_back(cycle);
        if (measure && last_pulse >= 0 && cycle - last_pulse > largest_pulse_gap) largest_pulse_gap = cycle - last_pulse;
        last_pulse = cycle;
      end

      if (prim_valid && prim_ready) begin
        longint latency;
        prim_t want;
        logic want_bank;
        if (expected.size() == 0) begin
          $error("primitive %h with none expected", prim);
          errors++;
        end else begin
          want = expected.pop_front();
          want_bank = expected_bank.pop_front();
          if (prim !== want || done_bank !== want_bank) begin
            $error("primitive %h bank %b, expected %h bank %b", prim, done_bank, want, want_bank);
            errors++;
          end
        end
        latency = cycle - pulse_cycle.pop_front();
        if (ready_percent == 100 && latency < shortest_latency) shortest_latency = latency;
        if (ready_percent == 100 && latency > longest_latency) longest_latency = latency;
        if (measure) begin
          if (last_accept >= 0 && cycle - last_accept > largest_accept_gap) largest_accept_gap = cycle - last_accept;
          if (measure_first < 0) measure_first = cycle;
          measure_last = cycle;
          measure_count++;
        end
        last_accept = cycle;
        accepted++;
      end
    end
  end

  // stimulus
  int saturated_z = 0;
  int saturated_dca = 0;
  int clamped_high = 0;
  int clamped_low = 0;
  int zero_momentum = 0;
  int second_bank = 0;

  task automatic push(cand_t c);
    prim_t p;
    p = model(c, c.bank ? cfg1 : cfg0);
    if (p.z == 12'h7FF || p.z == 12'h801) saturated_z++;
    if (p.dca == 8'hFF) saturated_dca++;
    if (p.m2pi == 12'h7FF || p.m2mu == 12'h7FF) clamped_high++;
    if (p.m2pi == 12'h800 || p.m2mu == 12'h800) clamped_low++;
    if (c.pu == 0 || c.pd == 0) zero_momentum++;
    if (c.bank) second_bank++;
    queue.push_back(c);
    expected.push_back(p);
    expected_bank.push_back(c.bank);
  endtask

  function automatic logic [63:0] random_bits(int width);
    logic [63:0] value;
    value = {$urandom(), $urandom()};
    return width >= 64 ? value : value & ((64'd1 << width) - 1);
  endfunction

  // field widths are drawn first, so that small and large values are equally likely
  task automatic random_candidate();
    cand_t c;
    c.spare = 5'(random_bits(5));
    c.bank = 1'($urandom());
    c.tag = 8'(random_bits(8));
    c.s = 28'(random_bits($urandom_range(28, 1)));
    if (c.s == 0) c.s = 1;
    c.c = 22'(random_bits($urandom_range(22, 0)));
    c.n = 32'(random_bits($urandom_range(32, 0)));
    if ($urandom_range(1) == 1) c.n = -c.n;
    c.pu = 16'(random_bits($urandom_range(16, 0)));
    c.pd = 16'(random_bits($urandom_range(16, 0)));
    push(c);
  endtask

  task automatic candidate(logic bank, logic [27:0] s, logic [21:0] c, logic [31:0] n, logic [15:0] pu, logic [15:0] pd);
    cand_t x;
    x.spare = '0;
    x.bank = bank;
    x.tag = 8'(random_bits(8));
    x.s = s;
    x.c = c;
    x.n = n;
    x.pu = pu;
    x.pd = pd;
    push(x);
  endtask

  function automatic cfg_t random_cfg();
    cfg_t c;
    c = CFG_DEFAULT;
    case ($urandom_range(3))
      0: begin
        c.mk2 = 16'(random_bits(16));
        c.mpi2 = 16'(random_bits(16));
        c.mmu2 = 16'(random_bits(16));
      end
      1: begin
        c.mk2 = 16'hFFFF;
        c.mpi2 = 16'hFFFF;
        c.mmu2 = 16'hFFFF;
      end
      2: begin
        c.mk2 = 16'(random_bits($urandom_range(16)));
        c.mpi2 = 16'(random_bits($urandom_range(16)));
        c.mmu2 = 16'(random_bits($urandom_range(16)));
      end
      default: begin
      end
    endcase
    return c;
  endfunction

  // constants change only once every candidate has left the unit
  task automatic drain();
    int wait_cycles;
    wait_cycles = 0;
    while ((queue.size() > 0 || expected.size() > 0) && wait_cycles < 200000) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (wait_cycles >= 200000) begin
      $error("timed out with %0d candidates queued and %0d primitives expected", queue.size(), expected.size());
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic corners(logic bank);
    // root and vertex extremes
    candidate(bank, 28'd1, 22'd0, 32'd0, 16'd100, 16'd100);
    candidate(bank, 28'd1, 22'd255, 32'd31, 16'd1, 16'd1);
    candidate(bank, 28'd1, 22'd256, 32'd32, 16'd1, 16'd1);
    candidate(bank, 28'd1, 22'h3FFFFF, -32'sd32, 16'd1, 16'd1);
    candidate(bank, 28'd1, 22'd1, -32'sd31, 16'd7, 16'd9);
    candidate(bank, 28'hFFFFFFF, 22'h3FFFFF, 32'h7FFFFFFF, 16'hFFFF, 16'hFFFF);
    candidate(bank, 28'hFFFFFFF, 22'h3FFFFF, 32'h80000000, 16'hFFFF, 16'hFFFF);
    candidate(bank, 28'hFFFFFFE, 22'h3FFFFF, 32'h80000001, 16'hFFFF, 16'hFFFE);
    candidate(bank, 28'd268402689, 22'd4194303, 32'd0, 16'd40000, 16'd50000);
    candidate(bank, 28'd268402688, 22'd4194303, -32'sd1, 16'd50000, 16'd40000);
    candidate(bank, 28'd268402688, 22'd4177410, 32'd1, 16'd3, 16'd5);
    candidate(bank, 28'd4, 22'd511, 32'd127, 16'd1000, 16'd1000);
    candidate(bank, 28'd3, 22'd255, 32'd95, 16'd1000, 16'd999);
    // vertex quotient at |n| = 32 s
    candidate(bank, 28'd1000, 22'd1000, 32'd32000, 16'd100, 16'd200);
    candidate(bank, 28'd1000, 22'd1000, 32'd31999, 16'd100, 16'd200);
    candidate(bank, 28'd1000, 22'd1000, -32'sd32000, 16'd100, 16'd200);
    candidate(bank, 28'd1000, 22'd1000, -32'sd31999, 16'd100, 16'd200);
    candidate(bank, 28'd67108864, 22'd1000, 32'h7FFFFFFF, 16'd100, 16'd200);
    candidate(bank, 28'd67108863, 22'd1000, 32'h7FFFFFFF, 16'd100, 16'd200);
    // distance quotient at c = 256 r
    candidate(bank, 28'd10000, 22'd25600, 32'd5, 16'd100, 16'd100);
    candidate(bank, 28'd10000, 22'd25599, 32'd5, 16'd100, 16'd100);
    candidate(bank, 28'd9999, 22'd25344, 32'd5, 16'd100, 16'd100);
    // momentum ratios at zero and at pd = 16 pu
    candidate(bank, 28'd5000, 22'd10, 32'd100, 16'd0, 16'd1234);
    candidate(bank, 28'd5000, 22'd10, 32'd100, 16'd1234, 16'd0);
    candidate(bank, 28'd5000, 22'd10, 32'd100, 16'd0, 16'd0);
    candidate(bank, 28'd5000, 22'd10, 32'd100, 16'd1, 16'hFFFF);
    candidate(bank, 28'd5000, 22'd10, 32'd100, 16'hFFFF, 16'd1);
    candidate(bank, 28'd5000, 22'd10, 32'd100, 16'd100, 16'd1600);
    candidate(bank, 28'd5000, 22'd10, 32'd100, 16'd100, 16'd1599);
    candidate(bank, 28'd5000, 22'd10, 32'd100, 16'd1600, 16'd100);
    candidate(bank, 28'd5000, 22'd10, 32'd100, 16'd1599, 16'd100);
    candidate(bank, 28'd5000, 22'd10, 32'd100, 16'd4095, 16'hFFFF);
    candidate(bank, 28'd5000, 22'd10, 32'd100, 16'd4096, 16'hFFFF);
    candidate(bank, 28'd1, 22'd10, 32'd100, 16'd30000, 16'd30001);
    // mass clamps, high with pd = 0 and low with large products
    candidate(bank, 28'd1, 22'd10, 32'd100, 16'd5000, 16'd0);
    candidate(bank, 28'd100, 22'd10, 32'd100, 16'd20000, 16'd1);
    candidate(bank, 28'hFFFFFFF, 22'd10, 32'd100, 16'd300, 16'd300);
    candidate(bank, 28'd1048576, 22'd10, 32'd100, 16'd1024, 16'd1024);
    candidate(bank, 28'd2000, 22'd10, 32'd100, 16'd1024, 16'd1024);
  endtask

  task automatic reset_pulse();
    #1 rst_n = 1'b0;
    in_reset = 1'b1;
    queue.delete();
    expected.delete();
    expected_bank.delete();
    pulse_cycle.delete();
    held = 1'b0;
    prim_ready <= 1'bx;
    @(posedge clk);
    #1;
    if (cand_ready !== 1'b1 || prim_valid !== 1'b0 || done !== 1'b0 || done_bank !== 1'b0) begin
      $error("outputs in reset: cand_ready %b prim_valid %b done %b done_bank %b", cand_ready, prim_valid, done, done_bank);
      errors++;
    end
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  initial begin
    reset_pulse();
    repeat (2) @(posedge clk);

    // corners in both banks under several constant sets
    for (int set = 0; set < 6; set++) begin
      cfg0 = random_cfg();
      cfg1 = random_cfg();
      if (set == 0) begin
        cfg0.mk2 = 16'hFFFF;
        cfg0.mpi2 = 16'd0;
        cfg0.mmu2 = 16'd1;
        cfg1 = CFG_DEFAULT;
      end
      corners(1'b0);
      corners(1'b1);
      drain();
    end

    // back-to-back candidates with prim_ready high
    measure = 1'b1;
    last_pulse = -1;
    last_accept = -1;
    cfg0 = random_cfg();
    cfg1 = random_cfg();
    for (int k = 0; k < 2000; k++) random_candidate();
    drain();
    measure = 1'b0;
    $display("throughput: %0d primitives in %0d cycles, largest gap %0d cycles between candidates and %0d between primitives",
             measure_count, measure_last - measure_first + 1, largest_pulse_gap, largest_accept_gap);
    $display("latency from cand_valid to acceptance with prim_ready high: %0d to %0d cycles", shortest_latency, longest_latency);
    if (measure_count != 2000 || largest_pulse_gap > 16 || largest_accept_gap > 16) begin
      $error("fewer than one candidate per 16 cycles");
      errors++;
    end

    // random stalls
    for (int set = 0; set < 20; set++) begin
      ready_percent = (set % 4 == 0) ? 5 : (set % 4 == 1) ? 50 : (set % 4 == 2) ? 90 : 30;
      cfg0 = random_cfg();
      cfg1 = random_cfg();
      for (int k = 0; k < 1500; k++) random_candidate();
      if (set % 5 == 0) begin
        corners(1'b0);
        corners(1'b1);
      end
      drain();
    end

    // reset in mid-traffic, then a candidate in the first cycle after it
    ready_percent = 40;
    for (int k = 0; k < 50; k++) random_candidate();
    repeat (137) @(posedge clk);
    reset_pulse();
    for (int k = 0; k < 300; k++) random_candidate();
    drain();

    $display("cases: z saturated %0d, dca saturated %0d, m2 clamped high %0d and low %0d, zero momentum %0d, bank 1 %0d",
             saturated_z, saturated_dca, clamped_high, clamped_low, zero_momentum, second_bank);
    $display("%0d primitives checked, %0d errors", accepted, errors);
    if (errors != 0 || accepted < 30000 || clamped_high == 0 || clamped_low == 0) begin
      $fatal(1, "kdf_kin unit test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
