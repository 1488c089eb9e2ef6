`timescale 1ns/1ps

module kdf_scan_tb;

  import kdf_pkg::*;

  localparam real PERIOD = 40.0;
  localparam int MARGIN = 64;

  function automatic real period_arg(string name, real fallback);
    real value;
    if ($value$plusargs({name, "=%f"}, value))
      return value;
    return fallback;
  endfunction

  // Both clocks run at the shift period here, so the mission periods are only
  // checked and reported, to name the mission mode that a run belongs to.
  real clk_period = period_arg("period_ns", 0.0);
  real ring_period = period_arg("ring_period_ns", 50.0);

  // shift clocks
  // Both run at 25 MHz. ring_clk rises 10 ns after clk, and the bench samples
  // and drives the chains at 25 ns into each period, between the edges.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit clk_running = 1'b1;
  bit ring_running = 1'b1;

  initial
    forever begin
      clk = clk_running;
      #(PERIOD / 2) clk = 1'b0;
      #(PERIOD / 2);
    end

  initial begin
    #(PERIOD / 4);
    forever begin
      ring_clk = ring_running;
      #(PERIOD / 2) ring_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // ports, with both resets held off for the whole run
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic bt_ready;
  logic sp_ready;
  logic tp_valid;
  logic [PRIM_W-1:0] tp_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  kdf dut (
    .clk(clk),
    .rst_n(1'b1),
    .bt_valid(1'b0),
    .bt_ready(bt_ready),
    .bt_last(1'b0),
    .bt_data('0),
    .sp_valid(1'b0),
    .sp_ready(sp_ready),
    .sp_last(1'b0),
    .sp_data('0),
    .tp_valid(tp_valid),
    .tp_ready(1'b0),
    .tp_data(tp_data),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // every macro port must stay disabled while the chains shift
  bind RM_IHPSG13_1P_256x64_c2_bm_bist kdf_macro_idle u_idle_a (.clock(A_CLK), .enable(A_MEN));
  bind RM_IHPSG13_1P_256x16_c2_bm_bist kdf_macro_idle u_idle_a (.clock(A_CLK), .enable(A_MEN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist kdf_macro_idle u_idle_a (.clock(A_CLK), .enable(A_MEN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist kdf_macro_idle u_idle_b (.clock(B_CLK), .enable(B_MEN));

  // expected chains, from the stitching
  int length [SCAN_CHAINS];
  bit on_ring [SCAN_CHAINS];
  int longest = 0;
  int failures [SCAN_CHAINS];

  function automatic void fail(int chain, string message);
    failures[chain]++;
    if (failures[chain] <= 3)
      $display("FAIL chain %0d: %s", chain, message);
  endfunction

  // one shift: sample the outputs, then present the next inputs
  task automatic shift(input logic [SCAN_CHAINS-1:0] word, output logic [SCAN_CHAINS-1:0] seen);
    seen = scan_out;
    scan_in = word;
    #(PERIOD);
  endtask

  // a lone one into one chain, with zeros everywhere else, must come out of
  // that chain's own output exactly its length later
  task automatic walk(int chain);
    logic [SCAN_CHAINS-1:0] seen;
    int arrivals = 0;
    for (int cycle = 0; cycle <= longest + MARGIN; cycle++) begin
      shift(cycle == 0 ? SCAN_CHAINS'(1) << chain : '0, seen);
      for (int other = 0; other < SCAN_CHAINS; other++) begin
        if (seen[other] === 1'b0)
          continue;
        arrivals++;
        if (other != chain)
          fail(chain, $sformatf("its one came out of scan_out[%0d] (%b) after %0d shifts", other, seen[other], cycle));
        else if (seen[other] !== 1'b1)
          fail(chain, $sformatf("scan_out is %b after %0d shifts", seen[other], cycle));
        else if (cycle != length[chain])
          fail(chain, $sformatf("%0d flops, not %0d", cycle, length[chain]));
        else
          $display("chain %0d: one out after %0d shifts", chain, cycle);
      end
    end
    if (arrivals == 0)
      fail(chain, "its one never came out");
  endtask

  // Chains marked in moving must pass their pattern through unchanged, and
  // the others must hold their outputs, so a chain that needs the stopped
  // clock for some of its flops fails here.
  task automatic stream(string name, bit [SCAN_CHAINS-1:0] moving);
    int cycles = longest + 3 * MARGIN;
    logic [SCAN_CHAINS-1:0] sent [];
    logic [SCAN_CHAINS-1:0] held;
    logic [SCAN_CHAINS-1:0] word;
    logic [SCAN_CHAINS-1:0] seen;
    sent = new[cycles];
    held = scan_out;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < MARGIN)
        word = cycle % 2 ? {(SCAN_CHAINS / 2){2'b01}} : {(SCAN_CHAINS / 2){2'b10}};
      else if (cycle < 2 * MARGIN)
        word = (cycle / 2) % 2 ? {(SCAN_CHAINS / 4){4'b0011}} : {(SCAN_CHAINS / 4){4'b1100}};
      else
        word = $urandom;
      shift(word, seen);
      sent[cycle] = word;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (!moving[chain]) begin
          if (seen[chain] !== held[chain])
            fail(chain, $sformatf("scan_out moved from %b to %b with its clock stopped (%s)",
              held[chain], seen[chain], name));
        end else if (cycle >= length[chain] && seen[chain] !== sent[cycle - length[chain]][chain]) begin
          fail(chain, $sformatf("shift %0d gave %b for %b (%s)", cycle, seen[chain],
            sent[cycle - length[chain]][chain], name));
        end
      end
    end
  endtask

  initial begin
    logic [SCAN_CHAINS-1:0] seen;
    bit [SCAN_CHAINS-1:0] main_chains;
    int ring_chains;
    int total;
    int failed;

    if (!$value$plusargs("ring_chains=%d", ring_chains))
      $fatal(1, "no +ring_chains");
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d", chain);
      on_ring[chain] = chain >= SCAN_CHAINS - ring_chains;
      main_chains[chain] = !on_ring[chain];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    void'($urandom(1));
    if (clk_period <= 0 || ring_period <= 0)
      $fatal(1, "periods of %g and %g ns", clk_period, ring_period);
    $display("PERIODS shift %g ns, clk %g ns, ring_clk %g ns", PERIOD, clk_period, ring_period);

    #(5 * PERIOD / 8);

    // flush, then one chain at a time
    repeat (longest + MARGIN)
      shift('0, seen);
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      walk(chain);

    // patterns with both clocks, then with each clock alone
    stream("both clocks", '1);
    ring_running = 1'b0;
    stream("clk alone", main_chains);
    ring_running = 1'b1;
    clk_running = 1'b0;
    stream("ring_clk alone", ~main_chains);
    clk_running = 1'b1;

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      total += length[chain];
      if (failures[chain])
        failed++;
      else
        $display("CHAIN %0d: %0d flops on %s, passed", chain, length[chain], on_ring[chain] ? "ring_clk" : "clk");
    end
    if (failed)
      $display("SCAN FAIL: %0d of %0d chains", failed, SCAN_CHAINS);
    else
      $display("SCAN PASS: %0d chains, %0d flops", SCAN_CHAINS, total);
    $finish;
  end

endmodule
