`timescale 1ns/1ps

module kdf_reset_tb;

  import kdf_pkg::*;

  function automatic real period_arg(string name, real fallback);
    real value;
    if ($value$plusargs({name, "=%f"}, value))
      return value;
    return fallback;
  endfunction

  real clk_period = period_arg("period_ns", 0.0);
  real ring_period = period_arg("ring_period_ns", 50.0);
  real ready_bound;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // Edges are placed from time zero, so that rounding each half period to
  // 1 ps does not add up over the run.
  initial begin
    realtime clk_edge;
    clk_edge = 0;
    forever begin
      clk_edge += clk_period / 2;
      #(clk_edge - $realtime) clk = ~clk;
    end
  end

  // asynchronous to clk, from an odd start
  initial begin
    realtime ring_edge;
    ring_edge = 3 * clk_period / 16;
    forever begin
      ring_edge += ring_period / 2;
      #(ring_edge - $realtime) ring_clk = ~ring_clk;
    end
  end

  // Both reset pins start unknown, like the state, and fall a sixteenth of a
  // clk period in, before the first clock edge. A pin that starts low would
  // give the rtl's flops no edge to reset on. Inputs stay idle.
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic bt_ready;
  logic sp_ready;
  logic tp_valid;
  logic [PRIM_W-1:0] tp_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  kdf dut (
    .clk(clk),
    .rst_n(rst_n),
    .bt_valid(1'b0),
    .bt_ready(bt_ready),
    .bt_last(1'b0),
    .bt_data('0),
    .sp_valid(1'b0),
    .sp_ready(sp_ready),
    .sp_last(1'b0),
    .sp_data('0),
    .tp_valid(tp_valid),
    .tp_ready(1'b1),
    .tp_data(tp_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int failures = 0;
  string phase = "power-up";
  realtime main_release = 0;
  realtime ring_release = 0;
  bit ready_seen = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %0.2f ns, %s: %s", $realtime, phase, message);
  endfunction

  // Outputs are sampled at the falling edge of their own clock. Control
  // outputs must never be unknown, and must be low while their reset is held.
  // Data may be unknown while its valid is low.
  always @(negedge clk) begin
    if ($isunknown({bt_ready, sp_ready, tp_valid}))
      fail($sformatf("bt_ready %b, sp_ready %b, tp_valid %b", bt_ready, sp_ready, tp_valid));
    else if (!rst_n && {bt_ready, sp_ready, tp_valid} != 3'b000)
      fail($sformatf("bt_ready %b, sp_ready %b, tp_valid %b during the main reset", bt_ready, sp_ready,
        tp_valid));
    if (tp_valid === 1'b1 && $isunknown(tp_data))
      fail($sformatf("tp_data %h with tp_valid high", tp_data));
    if (rst_n && bt_ready === 1'b1 && sp_ready === 1'b1 && !ready_seen) begin
      ready_seen = 1'b1;
      $display("READY %s: %0.1f ns after the main release, %0.1f ns after the ring release", phase,
        $realtime - main_release, $realtime - ring_release);
      if ($realtime - (main_release > ring_release ? main_release : ring_release) > ready_bound)
        fail("the readies rose later than the reload bound");
    end
  end

  always @(negedge ring_clk) begin
    if ($isunknown(ring_out_valid))
      fail($sformatf("ring_out_valid %b", ring_out_valid));
    else if (!ring_rst_n && ring_out_valid !== 1'b0)
      fail("ring_out_valid high during the ring reset");
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail($sformatf("ring_out_data %h with ring_out_valid high", ring_out_data));
  end

  // the reset is asynchronous, so the outputs must fall before any clock edge
  task automatic check_main_reset();
    #0.01;
    if ({bt_ready, sp_ready, tp_valid} !== 3'b000)
      fail($sformatf("bt_ready %b, sp_ready %b, tp_valid %b as the main reset is asserted", bt_ready, sp_ready,
        tp_valid));
  endtask

  task automatic check_ring_reset();
    #0.01;
    if (ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid %b as the ring reset is asserted", ring_out_valid));
  endtask

  task automatic release_main();
    rst_n = 1'b1;
    main_release = $realtime;
    ready_seen = 1'b0;
  endtask

  task automatic release_ring();
    ring_rst_n = 1'b1;
    ring_release = $realtime;
  endtask

  // Each pin changes a quarter period after a rising edge of the clock that
  // releases it, so that it falls between the same two edges at any period.
  task automatic clk_phase();
    @(posedge clk);
    #(clk_period / 4);
  endtask

  task automatic ring_phase();
    @(posedge ring_clk);
    #(ring_period / 4);
  endtask

  // the readies must come back once the reload has had its time
  task automatic settle(real time_ns);
    #(time_ns);
    if (rst_n && !ready_seen)
      fail($sformatf("the readies are %b and %b %0.1f ns after the main release", bt_ready, sp_ready,
        $realtime - main_release));
  endtask

  initial begin
    if (clk_period <= 0 || ring_period <= 0)
      $fatal(1, "periods of %g and %g ns", clk_period, ring_period);
    $display("PERIODS clk %g ns, ring_clk %g ns", clk_period, ring_period);

    // The reload after a release ends within 40 clk and 10 ring_clk cycles.
    // The bound here adds the two, as it only has to catch a reload that hangs.
    ready_bound = 40 * clk_period + 10 * ring_period;

    // both resets from power-up, main released first
    #(clk_period / 16);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      check_main_reset();
      check_ring_reset();
    join
    #(4 * ring_period);
    clk_phase();
    release_main();
    #(2 * ring_period);
    ring_phase();
    release_ring();
    settle(ready_bound + ring_period);

    // main reset alone
    phase = "main reset";
    clk_phase();
    rst_n = 1'b0;
    check_main_reset();
    #(5 * clk_period);
    release_main();
    settle(ready_bound + ring_period);

    // ring reset alone
    phase = "ring reset";
    ring_phase();
    ring_rst_n = 1'b0;
    check_ring_reset();
    #(3 * ring_period);
    release_ring();
    settle(20 * ring_period);

    // Both again, ring released first. The pins fall a quarter ring period
    // past a ring_clk edge and then a quarter clk period past the next clk
    // edge, so that neither clock rises before the checks.
    phase = "both resets";
    ring_phase();
    clk_phase();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      check_main_reset();
      check_ring_reset();
    join
    #(3 * ring_period);
    release_ring();
    #(1.5 * ring_period);
    clk_phase();
    release_main();
    settle(ready_bound + ring_period);

    if (failures)
      $error("RESET FAIL: %0d samples", failures);
    else
      $display("RESET PASS");
    $finish;
  end

endmodule
