`timescale 1ns/1ps

module kdf_two_lanes_tb;

  import kdf_pkg::*;
  import kdf_model_pkg::*;
  import kdf_stimulus_pkg::*;

  localparam int LANES = 2;
  localparam real CLK_PERIOD_NS = 6.667;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int KIN_INTERVAL = 10;
  localparam int SEED = 7;

  // failed gaps and words printed one by one, the rest only counted
  localparam int SHOWN = 5;

  // A window ends once its primitives are out and none follows for QUIET_CYCLES.
  // Primitives still missing after LOST_CYCLES without a transfer count as lost,
  // which must outlast the longest tp_ready stall below.
  localparam int READY_LIMIT = 200;
  localparam int BEAT_LIMIT = 2000;
  localparam int QUIET_CYCLES = 400;
  localparam int LOST_CYCLES = 4000;
  localparam int LONGEST_STALL = 1500;
  localparam real RUN_LIMIT_NS = 2.0e6;

  // the reference window's tag precedes the stream's by one, so both pair in order
  localparam logic [7:0] REFERENCE_TAG = 8'h0F;
  localparam logic [7:0] STREAM_TAG = 8'h10;
  localparam int STREAM_UP = 4;
  localparam int STREAM_DOWN = 60;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // ports
  logic bt_valid = 1'b0;
  logic bt_ready;
  logic bt_last = 1'b0;
  logic [PORT_W-1:0] bt_data = '0;
  logic sp_valid = 1'b0;
  logic sp_ready;
  logic sp_last = 1'b0;
  logic [PORT_W-1:0] sp_data = '0;
  logic tp_valid;
  logic tp_ready = 1'b1;
  logic [PRIM_W-1:0] tp_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  kdf #(.LANES(LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .bt_valid(bt_valid),
    .bt_ready(bt_ready),
    .bt_last(bt_last),
    .bt_data(bt_data),
    .sp_valid(sp_valid),
    .sp_ready(sp_ready),
    .sp_last(sp_last),
    .sp_data(sp_data),
    .tp_valid(tp_valid),
    .tp_ready(tp_ready),
    .tp_data(tp_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  kdf_model model;
  kdf_stimulus stimulus;

  int errors = 0;
  string part = "reset";

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s: %s", part, message);
  endfunction

  function automatic seg_t segment(int x, int y, int tx, int ty, int p);
    seg_t s;
    s.x = 16'(x);
    s.y = 16'(y);
    s.tx = 16'(tx);
    s.ty = 16'(ty);
    s.p = 16'(p);
    return s;
  endfunction

  function automatic string describe(logic [63:0] word);
    prim_t p;
    p = word;
    return $sformatf("%016h (tag %02h z %0d dca %0d theta %0d m2pi %0d m2mu %0d)", word, p.tag, p.z, p.dca, p.theta,
      p.m2pi, p.m2mu);
  endfunction

  // segment streams and the primitive port

  beat_t beat_queue[2][$];
  bit drive_valid[2];
  beat_t drive_beat[2];
  bit ready_seen[2];
  bit tp_valid_seen = 0;
  bit tp_ready_seen = 0;
  logic [63:0] tp_data_seen = '0;
  bit started = 0;
  bit unknown_reported = 0;

  longint cycle = 0;
  longint last_beat_cycle[2];
  longint primitive_cycles[$];
  logic [63:0] primitive_words[$];

  // tp_ready high in this share of cycles, or in short bursts between long stalls
  int tp_ready_percent = 100;
  bit tp_ready_bursts = 0;
  int burst_left = 0;
  bit burst_level = 1;

  function automatic bit next_tp_ready();
    if (tp_ready_bursts) begin
      if (burst_left == 0) begin
        burst_level = !burst_level;
        burst_left = burst_level ? stimulus.random_range(1, 40) : stimulus.random_range(100, LONGEST_STALL);
      end
      burst_left--;
      return burst_level;
    end
    return stimulus.chance(tp_ready_percent);
  endfunction

  // Inputs are driven on the falling edge of clk, and the transfers of the rising
  // edge just passed are taken from what was seen on the falling edge before it.
  // A transfer gets the number of the falling edge that follows it.
  always @(negedge clk) begin
    cycle++;

    for (int side = 0; side < 2; side++)
      if (drive_valid[side] && ready_seen[side]) begin
        model.add_beat(side, drive_beat[side].data, drive_beat[side].last, $realtime);
        if (drive_beat[side].last)
          last_beat_cycle[side] = cycle;
        drive_valid[side] = 0;
      end

    if (tp_valid_seen && tp_ready_seen) begin
      primitive_cycles.push_back(cycle);
      primitive_words.push_back(tp_data_seen);
    end

    if (started && !unknown_reported && ($isunknown({bt_ready, sp_ready, tp_valid}) || (tp_valid && $isunknown(tp_data)))) begin
      fail($sformatf("unknown at the ports: bt_ready %b sp_ready %b tp_valid %b tp_data %h", bt_ready, sp_ready, tp_valid,
        tp_data));
      unknown_reported = 1;
    end

    ready_seen[0] = bt_ready === 1'b1;
    ready_seen[1] = sp_ready === 1'b1;
    tp_valid_seen = tp_valid === 1'b1;
    tp_data_seen = tp_data;

    for (int side = 0; side < 2; side++)
      if (!drive_valid[side] && beat_queue[side].size() > 0) begin
        drive_valid[side] = 1;
        drive_beat[side] = beat_queue[side].pop_front();
      end
    bt_valid = drive_valid[0];
    bt_last = drive_valid[0] && drive_beat[0].last;
    bt_data = drive_valid[0] ? drive_beat[0].data : '0;
    sp_valid = drive_valid[1];
    sp_last = drive_valid[1] && drive_beat[1].last;
    sp_data = drive_valid[1] ? drive_beat[1].data : '0;
    tp_ready_seen = next_tp_ready();
    tp_ready = tp_ready_seen;
  end

  // one window

  typedef struct {
    int up_count;
    int down_count;
    logic [63:0] expected[$];
    longint last_beat;
    longint latency;
  } window_result_t;

  // Both sides' beats are queued between falling edges, so that both ports offer
  // from the same cycle. The window ends idle, with its primitives collected.
  task automatic run_window(logic [7:0] tag, beat_t up_beats[$], beat_t down_beats[$], output window_result_t result);
    int paired_before;
    longint start;
    longint quiet_from;
    paired_before = model.paired.size();
    primitive_cycles.delete();
    primitive_words.delete();
    last_beat_cycle[0] = -1;
    last_beat_cycle[1] = -1;
    result.expected.delete();
    result.last_beat = -1;
    result.latency = -1;

    @(posedge clk);
    foreach (up_beats[i])
      beat_queue[0].push_back(up_beats[i]);
    foreach (down_beats[i])
      beat_queue[1].push_back(down_beats[i]);

    // last beats
    start = cycle;
    while (last_beat_cycle[0] < 0 || last_beat_cycle[1] < 0) begin
      @(negedge clk);
      if (cycle - start > BEAT_LIMIT) begin
        fail($sformatf("window %02h: beats not taken after %0d cycles, %0d bt and %0d sp beats waiting", tag, BEAT_LIMIT,
          beat_queue[0].size() + drive_valid[0], beat_queue[1].size() + drive_valid[1]));
        return;
      end
    end
    result.last_beat = (last_beat_cycle[0] > last_beat_cycle[1]) ? last_beat_cycle[0] : last_beat_cycle[1];

    if (model.paired.size() != paired_before + 1 || model.paired[paired_before].tag != tag) begin
      fail($sformatf("testbench: window %02h does not pair by the tag rules", tag));
      return;
    end
    result.up_count = model.paired[paired_before].up_count;
    result.down_count = model.paired[paired_before].down_count;
    model.window_primitives(paired_before, DEFAULT_CONSTANTS, result.expected);

    // primitives, then a quiet stretch to catch any extra one
    forever begin
      @(negedge clk);
      quiet_from = (primitive_cycles.size() > 0) ? primitive_cycles[$] : result.last_beat;
      if (primitive_words.size() >= result.expected.size() && cycle - quiet_from > QUIET_CYCLES)
        break;
      if (cycle - quiet_from > LOST_CYCLES)
        break;
    end
    if (tp_valid !== 1'b0)
      fail($sformatf("window %02h: tp_valid still high %0d cycles after the last primitive", tag, cycle - quiet_from));
    if (primitive_cycles.size() > 0)
      result.latency = primitive_cycles[0] - result.last_beat;
  endtask

  // beats of one side, every beat with the window's tag
  function automatic void plain_beats(logic [7:0] tag, seg_t segments[$], ref beat_t beats[$]);
    beat_t beat;
    beats.delete();
    foreach (segments[i]) begin
      beat.data = {tag, segments[i]};
      beat.last = (i == segments.size() - 1);
      beats.push_back(beat);
    end
  endfunction

  // checks

  function automatic void check_count(logic [7:0] tag, int expected);
    if (primitive_words.size() != expected)
      fail($sformatf("window %02h: %0d primitives transferred, %0d expected", tag, primitive_words.size(), expected));
  endfunction

  function automatic void check_tags(logic [7:0] tag);
    int wrong;
    wrong = 0;
    foreach (primitive_words[i])
      if (primitive_words[i][63:56] !== tag) begin
        wrong++;
        if (wrong <= SHOWN)
          fail($sformatf("window %02h: primitive %0d carries tag %02h", tag, i, primitive_words[i][63:56]));
      end
    if (wrong > SHOWN)
      fail($sformatf("window %02h: %0d primitives with another tag", tag, wrong));
  endfunction

  function automatic void check_words(logic [7:0] tag, logic [63:0] expected[$]);
    int wrong;
    wrong = 0;
    foreach (primitive_words[i])
      if (i < expected.size() && primitive_words[i] !== expected[i]) begin
        wrong++;
        if (wrong <= SHOWN)
          fail($sformatf("window %02h: primitive %0d is %s, expected %s", tag, i, describe(primitive_words[i]),
            describe(expected[i])));
      end
    if (wrong > SHOWN)
      fail($sformatf("window %02h: %0d primitives differ from the model", tag, wrong));
  endfunction

  // the first candidate is queued as early as the reference pair's
  function automatic void check_first(logic [7:0] tag, longint latency, longint reference);
    if (latency < 0 || reference < 0 || latency > reference)
      fail($sformatf("window %02h: first primitive %0d cycles after the last beat, the reference window's %0d", tag,
        latency, reference));
  endfunction

  function automatic void check_gaps(logic [7:0] tag);
    int wrong;
    longint gap;
    longint shortest;
    longint longest;
    wrong = 0;
    shortest = 0;
    longest = 0;
    for (int i = 1; i < primitive_cycles.size(); i++) begin
      gap = primitive_cycles[i] - primitive_cycles[i - 1];
      if (gap != KIN_INTERVAL) begin
        wrong++;
        if (wrong == 1 || gap < shortest)
          shortest = gap;
        if (wrong == 1 || gap > longest)
          longest = gap;
        if (wrong <= SHOWN)
          fail($sformatf("window %02h: primitives %0d and %0d transferred %0d cycles apart, not %0d (cycles %0d and %0d)", tag,
            i - 1, i, gap, KIN_INTERVAL, primitive_cycles[i - 1], primitive_cycles[i]));
      end
    end
    if (wrong > 0)
      fail($sformatf("window %02h: %0d of %0d gaps are not %0d cycles, from %0d to %0d", tag, wrong,
        primitive_cycles.size() - 1, KIN_INTERVAL, shortest, longest));
  endfunction

  function automatic void show_window(logic [7:0] tag, window_result_t result);
    longint shortest;
    longint longest;
    shortest = 0;
    longest = 0;
    for (int i = 1; i < primitive_cycles.size(); i++) begin
      if (i == 1 || primitive_cycles[i] - primitive_cycles[i - 1] < shortest)
        shortest = primitive_cycles[i] - primitive_cycles[i - 1];
      if (i == 1 || primitive_cycles[i] - primitive_cycles[i - 1] > longest)
        longest = primitive_cycles[i] - primitive_cycles[i - 1];
    end
    $display("window %02h, %0d x %0d: %0d primitives of %0d, last beat at cycle %0d, first primitive %0d cycles after it, gaps %0d to %0d",
      tag, result.up_count, result.down_count, primitive_words.size(), result.expected.size(), result.last_beat,
      result.latency, shortest, longest);
  endfunction

  // windows of the second part

  // Upstream segments share one slope within 0.3 mm of one point. Each downstream
  // segment leaves that point at 180 to 420 per slope component, from a point of its
  // own line within 2.4 vertex units, so every pair passes the default cuts.
  function automatic void passing_segments(int up_count, int down_count, ref seg_t ups[$], ref seg_t downs[$]);
    int x;
    int y;
    int tx;
    int ty;
    int dtx;
    int dty;
    int along;
    ups.delete();
    downs.delete();
    x = stimulus.random_range(-2000, 2000);
    y = stimulus.random_range(-2000, 2000);
    tx = stimulus.random_range(-500, 500);
    ty = stimulus.random_range(-500, 500);
    for (int i = 0; i < up_count; i++)
      ups.push_back(segment(x + stimulus.random_range(-3, 3), y + stimulus.random_range(-3, 3), tx, ty,
        stimulus.random_range(3000, 9000)));
    for (int j = 0; j < down_count; j++) begin
      dtx = stimulus.random_range(180, 420) * (stimulus.chance(50) ? 1 : -1);
      dty = stimulus.random_range(180, 420) * (stimulus.chance(50) ? 1 : -1);
      along = stimulus.random_range(-150, 150);
      downs.push_back(segment(x + along * dtx / 64, y + along * dty / 64, tx + dtx, ty + dty,
        stimulus.random_range(300, 8000)));
    end
  endfunction

  longint reference_latency = -1;

  task automatic allpass_window(logic [7:0] tag, int up_count, int down_count, bit check_rate);
    seg_t ups[$];
    seg_t downs[$];
    beat_t up_beats[$];
    beat_t down_beats[$];
    window_result_t result;
    passing_segments(up_count, down_count, ups, downs);
    stimulus.window_beats(tag, ups, 0, up_beats);
    stimulus.window_beats(tag, downs, 0, down_beats);
    run_window(tag, up_beats, down_beats, result);
    if (result.last_beat < 0)
      return;
    show_window(tag, result);
    if (result.expected.size() != up_count * down_count)
      fail($sformatf("testbench: %0d of the %0d pairs of window %02h pass the default cuts", result.expected.size(),
        up_count * down_count, tag));
    check_count(tag, result.expected.size());
    check_tags(tag);
    check_words(tag, result.expected);
    if (check_rate) begin
      check_first(tag, result.latency, reference_latency);
      check_gaps(tag);
    end
  endtask

  // run

  initial begin
    window_result_t reference;
    window_result_t stream;
    seg_t ups[$];
    seg_t downs[$];
    beat_t up_beats[$];
    beat_t down_beats[$];
    logic [63:0] reference_word;
    longint start;
    int part_errors;
    logic [7:0] tag;

    model = new(LANES);
    stimulus = new(SEED);

    fork
      begin
        realtime clk_edge;
        clk_edge = 0.0;
        forever begin
          clk_edge += CLK_PERIOD_NS / 2.0;
          #(clk_edge - $realtime);
          clk = ~clk;
        end
      end
      // ring_clk starts off the clk grid, and 50 ns is no whole number of clk periods
      begin
        #1.9;
        forever begin
          #(RING_PERIOD_NS / 2.0);
          ring_clk = ~ring_clk;
        end
      end
      begin
        #(RUN_LIMIT_NS);
        fail($sformatf("watchdog: the run did not end in %0.0f ns", RUN_LIMIT_NS));
        $error("two lanes run stopped by its watchdog");
        $display("TWO LANES FAIL");
        $finish;
      end
    join_none

    // both domains reset, the ring first released
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3)
      @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;

    // readies after the reload of the defaults
    start = cycle;
    while (!(bt_ready === 1'b1 && sp_ready === 1'b1)) begin
      @(negedge clk);
      if (cycle - start > READY_LIMIT) begin
        fail($sformatf("bt_ready and sp_ready not both high %0d cycles after the reset", READY_LIMIT));
        break;
      end
    end
    started = 1;

    // reference window of one pair
    part = "reference";
    ups.push_back(segment(0, 0, 0, 0, 1000));
    downs.push_back(segment(0, 0, 250, 250, 1000));
    plain_beats(REFERENCE_TAG, ups, up_beats);
    plain_beats(REFERENCE_TAG, downs, down_beats);
    run_window(REFERENCE_TAG, up_beats, down_beats, reference);
    show_window(REFERENCE_TAG, reference);
    check_count(REFERENCE_TAG, 1);
    check_words(REFERENCE_TAG, reference.expected);
    reference_word = (primitive_words.size() > 0) ? primitive_words[0] : 64'hx;
    if (primitive_words.size() > 0)
      $display("reference primitive %s, %0d cycles after the last beat", describe(reference_word), reference.latency);
    if (reference.latency < 0)
      fail("no reference latency, so the stream cannot be judged");
    reference_latency = reference.latency;

    // Four upstream and sixty downstream segments, both lanes passing a pair every
    // cycle. Every pair has the reference pair's values.
    part = "stream";
    part_errors = errors;
    ups.delete();
    downs.delete();
    for (int i = 0; i < STREAM_UP; i++)
      ups.push_back(segment(0, 0, 0, 0, 1000));
    for (int j = 0; j < STREAM_DOWN; j++)
      downs.push_back(segment(0, 0, 250, 250, 1000));
    plain_beats(STREAM_TAG, ups, up_beats);
    plain_beats(STREAM_TAG, downs, down_beats);
    run_window(STREAM_TAG, up_beats, down_beats, stream);
    show_window(STREAM_TAG, stream);
    if (stream.expected.size() != STREAM_UP * STREAM_DOWN)
      fail($sformatf("testbench: %0d of the %0d pairs pass the default cuts", stream.expected.size(), STREAM_UP * STREAM_DOWN));
    check_count(STREAM_TAG, STREAM_UP * STREAM_DOWN);
    check_tags(STREAM_TAG);
    begin
      int wrong;
      wrong = 0;
      foreach (primitive_words[i])
        if (primitive_words[i][55:0] !== reference_word[55:0]) begin
          wrong++;
          if (wrong <= SHOWN)
            fail($sformatf("primitive %0d is %s, the reference pair gave %s", i, describe(primitive_words[i]),
              describe(reference_word)));
        end
      if (wrong > SHOWN)
        fail($sformatf("%0d primitives differ from the reference pair's", wrong));
    end
    check_first(STREAM_TAG, stream.latency, reference.latency);
    check_gaps(STREAM_TAG);
    $display("stream of %0d x %0d: %s", STREAM_UP, STREAM_DOWN, (errors == part_errors) ? "pass" : "fail");

    // other sizes with tp_ready high, odd counts leaving one lane idle in the last pass
    part = "sizes";
    part_errors = errors;
    tag = STREAM_TAG;
    tag = tag + 8'd1;
    allpass_window(tag, 2, 100, 1);
    tag = tag + 8'd1;
    allpass_window(tag, 2, 160, 1);
    tag = tag + 8'd1;
    allpass_window(tag, 3, 37, 1);
    tag = tag + 8'd1;
    allpass_window(tag, 5, 29, 1);
    $display("other sizes: %s", (errors == part_errors) ? "pass" : "fail");

    // tp_ready at random, then in short bursts between long stalls, with the
    // order and the words checked but not the rate
    part = "backpressure";
    part_errors = errors;
    tp_ready_percent = 40;
    tag = tag + 8'd1;
    allpass_window(tag, 3, 81, 0);
    tp_ready_percent = 100;
    tp_ready_bursts = 1;
    tag = tag + 8'd1;
    allpass_window(tag, 2, 200, 0);
    tp_ready_bursts = 0;
    $display("backpressure: %s", (errors == part_errors) ? "pass" : "fail");

    if (errors == 0) begin
      $display("TWO LANES PASS");
    end else begin
      $error("%0d two lanes checks failed", errors);
      $display("TWO LANES FAIL");
    end
    $finish;
  end

endmodule
