`timescale 1ns/1ps

module kdf_lockstep_tb;

  import kdf_pkg::*;
  import kdf_stimulus_pkg::*;

  localparam real CLK_PERIOD_NS = 7.27;
  localparam real RING_HALF_NS = 25.0;
  localparam int MAX_MISMATCHES = 10;
  localparam int TRACE_DEPTH = 8;

  // tp_ready low for at least this long counts as a long stall
  localparam int LONG_STALL = 256;

  // run settings
  int unsigned seed = 1;
  int phases = 300;
  int phase_cycles = 4000;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // inputs, shared by both releases
  logic bt_valid = 1'b0;
  logic bt_last = 1'b0;
  logic [PORT_W-1:0] bt_data = '0;
  logic sp_valid = 1'b0;
  logic sp_last = 1'b0;
  logic [PORT_W-1:0] sp_data = '0;
  logic tp_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // outputs of release 2.0, the rtl as it stands
  logic dut_bt_ready;
  logic dut_sp_ready;
  logic dut_tp_valid;
  logic [PRIM_W-1:0] dut_tp_data;
  logic dut_ring_out_valid;
  logic [31:0] dut_ring_out_data;
  logic [SCAN_CHAINS-1:0] dut_scan_out;

  // outputs of release 1.2
  logic ref_bt_ready;
  logic ref_sp_ready;
  logic ref_tp_valid;
  logic [PRIM_W-1:0] ref_tp_data;
  logic ref_ring_out_valid;
  logic [31:0] ref_ring_out_data;
  logic [SCAN_CHAINS-1:0] ref_scan_out;

  kdf dut (
    .clk(clk),
    .rst_n(rst_n),
    .bt_valid(bt_valid),
    .bt_ready(dut_bt_ready),
    .bt_last(bt_last),
    .bt_data(bt_data),
    .sp_valid(sp_valid),
    .sp_ready(dut_sp_ready),
    .sp_last(sp_last),
    .sp_data(sp_data),
    .tp_valid(dut_tp_valid),
    .tp_ready(tp_ready),
    .tp_data(dut_tp_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(dut_ring_out_valid),
    .ring_out_data(dut_ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(dut_scan_out)
  );

  release_1_2_kdf reference (
    .clk(clk),
    .rst_n(rst_n),
    .bt_valid(bt_valid),
    .bt_ready(ref_bt_ready),
    .bt_last(bt_last),
    .bt_data(bt_data),
    .sp_valid(sp_valid),
    .sp_ready(ref_sp_ready),
    .sp_last(sp_last),
    .sp_data(sp_data),
    .tp_valid(ref_tp_valid),
    .tp_ready(tp_ready),
    .tp_data(ref_tp_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ref_ring_out_valid),
    .ring_out_data(ref_ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(ref_scan_out)
  );

  kdf_stimulus stimulus;

  longint cycle = 0;
  longint ring_cycle = 0;
  int mismatches = 0;
  int missing = 0;
  bit compare_main = 0;
  bit compare_ring = 0;

  // recent clk cycles, printed with the first mismatch
  typedef struct {
    longint cycle;
    logic rst_n;
    logic [2:0] bt;
    logic [2:0] sp;
    logic tp_ready;
    logic [1:0] tp_valid;
    logic [63:0] dut_tp_data;
    logic [63:0] ref_tp_data;
  } trace_t;

  trace_t trace[$];

  function automatic void print_trace();
    $display("the last %0d clk cycles (valid, 2.0 ready, 1.2 ready; tp_valid of 2.0 and 1.2):", trace.size());
    foreach (trace[i])
      $display("  cycle %0d rst_n %b bt %b sp %b tp_ready %b tp_valid %b tp_data %h %h", trace[i].cycle, trace[i].rst_n,
        trace[i].bt, trace[i].sp, trace[i].tp_ready, trace[i].tp_valid, trace[i].dut_tp_data, trace[i].ref_tp_data);
  endfunction

  function automatic void mismatch(string domain, longint at, string port, logic [63:0] dut_value, logic [63:0] ref_value);
    mismatches++;
    if (mismatches == 1)
      print_trace();
    if (mismatches <= MAX_MISMATCHES)
      $display("MISMATCH %s cycle %0d (%0.2f ns) %s: release 2.0 %h, release 1.2 %h", domain, at, $realtime, port,
        dut_value, ref_value);
  endfunction

  // case counts
  longint skid_pushes[2][2];
  longint skid_pushes_behind[2];
  longint segments_dropped[2];
  longint spare_fills = 0;
  longint spare_refills = 0;
  longint backpressure_cycles = 0;
  longint long_stalls = 0;
  longint windows_by_segments[2][5];
  longint single_beat_windows[2];
  longint beats_taken[2];
  longint primitives = 0;
  longint windows_paired = 0;
  longint windows_discarded = 0;
  int main_resets = 0;
  int main_resets_in_traffic = 0;
  int ring_resets = 0;
  int ring_resets_in_traffic = 0;
  int applies = 0;
  int snapshots = 0;

  // internal events of release 2.0 behind the new clock gates
  always @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (dut.u_ingest_bt.skid_push === 1'b1 && dut.u_ingest_bt.skid_wr_ptr === e[0])
        skid_pushes[0][e]++;
      if (dut.u_ingest_sp.skid_push === 1'b1 && dut.u_ingest_sp.skid_wr_ptr === e[0])
        skid_pushes[1][e]++;
    end
    if (dut.u_ingest_bt.skid_push === 1'b1 && dut.u_ingest_bt.skid_any === 1'b1)
      skid_pushes_behind[0]++;
    if (dut.u_ingest_sp.skid_push === 1'b1 && dut.u_ingest_sp.skid_any === 1'b1)
      skid_pushes_behind[1]++;
    if (dut.u_ingest_bt.seg_dropped === 1'b1)
      segments_dropped[0]++;
    if (dut.u_ingest_sp.seg_dropped === 1'b1)
      segments_dropped[1]++;
    if (dut.u_out_fifo.capture_valid === 1'b1 && dut.u_out_fifo.main_load === 1'b0 && dut.u_out_fifo.spare_valid === 1'b0)
      spare_fills++;
    if (dut.u_out_fifo.capture_valid === 1'b1 && dut.u_out_fifo.main_load === 1'b1 && dut.u_out_fifo.spare_valid === 1'b1)
      spare_refills++;
    if (dut.u_sched.paired === 1'b1)
      windows_paired++;
    if (dut.u_sched.bt_discard === 1'b1)
      windows_discarded++;
    if (dut.u_sched.sp_discard === 1'b1)
      windows_discarded++;
  end

  // segment streams

  beat_t beat_queue[2][$];
  bit drive_valid[2];
  beat_t drive_beat[2];
  bit ready_seen[2];
  int offer_percent[2] = '{100, 100};
  int window_beats_seen[2];
  int window_segments_seen[2];
  logic [7:0] next_tag = 8'd0;
  int skipped[2];
  int style = STYLE_ALLPASS;
  int marker_percent = 0;
  int long_percent = 0;
  int skip_percent = 0;
  bit traffic_on = 0;
  longint last_activity = -1000;

  function automatic int window_size();
    int pick;
    if (stimulus.chance(long_percent))
      return stimulus.random_range(4, 16);
    pick = stimulus.random_range(0, 99);
    if (pick < 10)
      return 0;
    if (pick < 40)
      return 1;
    if (pick < 70)
      return 2;
    return 3;
  endfunction

  // one event on both sides, one side now and then sending nothing for it
  function automatic void queue_event();
    seg_t ups[$];
    seg_t downs[$];
    seg_t segments[$];
    beat_t beats[$];
    int up_count;
    int down_count;
    next_tag = next_tag + 8'(stimulus.random_range(1, 3));
    up_count = window_size();
    down_count = window_size();
    // now and then one side past the 256 segments of a window
    if (long_percent > 0 && stimulus.random_range(0, 999) < 3) begin
      if (stimulus.chance(50))
        up_count = stimulus.random_range(257, 264);
      else
        down_count = stimulus.random_range(257, 264);
    end
    stimulus.make_segments(style, up_count, down_count, ups, downs);
    for (int side = 0; side < 2; side++) begin
      if (skipped[side] < 4 && stimulus.chance(skip_percent)) begin
        skipped[side]++;
        continue;
      end
      skipped[side] = 0;
      segments = (side == 0) ? ups : downs;
      stimulus.window_beats(next_tag, segments, marker_percent, beats);
      foreach (beats[i])
        beat_queue[side].push_back(beats[i]);
    end
  endfunction

  function automatic void count_beat(int side, beat_t beat);
    beats_taken[side]++;
    window_beats_seen[side]++;
    if (beat.data[SEG_W-1:64] != 16'd0)
      window_segments_seen[side]++;
    if (beat.last) begin
      windows_by_segments[side][(window_segments_seen[side] > 3) ? 4 : window_segments_seen[side]]++;
      if (window_beats_seen[side] == 1)
        single_beat_windows[side]++;
      window_beats_seen[side] = 0;
      window_segments_seen[side] = 0;
    end
  endfunction

  // primitive port
  int tp_ready_percent = 100;
  bit tp_ready_bursts = 0;
  int tp_burst_left = 0;
  bit tp_burst_level = 1;
  int tp_stall_left = 0;
  int tp_low_run = 0;

  function automatic bit next_tp_ready();
    if (tp_stall_left > 0) begin
      tp_stall_left--;
      return 0;
    end
    if (tp_ready_bursts) begin
      if (tp_burst_left == 0) begin
        tp_burst_level = !tp_burst_level;
        tp_burst_left = stimulus.random_range(1, tp_burst_level ? 60 : 200);
      end
      tp_burst_left--;
      return tp_burst_level;
    end
    return stimulus.chance(tp_ready_percent);
  endfunction

  // main reset, requested by the scenario and carried out on a falling edge
  int main_reset_request = 0;
  int main_reset_hold = 0;

  function automatic void restart_streams();
    for (int side = 0; side < 2; side++) begin
      beat_queue[side].delete();
      drive_valid[side] = 0;
      window_beats_seen[side] = 0;
      window_segments_seen[side] = 0;
      skipped[side] = 0;
    end
    next_tag = 8'(stimulus.random_word());
  endfunction

  // Inputs are driven and outputs compared on the falling edge of clk, half a
  // period away from the edges that the design samples and drives on.
  always @(negedge clk) begin
    trace_t entry;
    cycle++;

    if (compare_main) begin
      if (dut_bt_ready !== ref_bt_ready)
        mismatch("clk", cycle, "bt_ready", 64'(dut_bt_ready), 64'(ref_bt_ready));
      if (dut_sp_ready !== ref_sp_ready)
        mismatch("clk", cycle, "sp_ready", 64'(dut_sp_ready), 64'(ref_sp_ready));
      if (dut_tp_valid !== ref_tp_valid)
        mismatch("clk", cycle, "tp_valid", 64'(dut_tp_valid), 64'(ref_tp_valid));
      else if (dut_tp_valid !== 1'b0 && dut_tp_data !== ref_tp_data)
        mismatch("clk", cycle, "tp_data", dut_tp_data, ref_tp_data);
      if (dut_scan_out !== ref_scan_out)
        mismatch("clk", cycle, "scan_out", 64'(dut_scan_out), 64'(ref_scan_out));
      // equal unknowns would pass the compares above
      if ($isunknown({dut_bt_ready, dut_sp_ready, dut_tp_valid, dut_scan_out}) || (dut_tp_valid && $isunknown(dut_tp_data)))
        mismatch("clk", cycle, "unknown output", {dut_bt_ready, dut_sp_ready, dut_tp_valid, dut_tp_data[60:0]},
          {ref_bt_ready, ref_sp_ready, ref_tp_valid, ref_tp_data[60:0]});
    end

    entry.cycle = cycle;
    entry.rst_n = rst_n;
    entry.bt = {bt_valid, dut_bt_ready, ref_bt_ready};
    entry.sp = {sp_valid, dut_sp_ready, ref_sp_ready};
    entry.tp_ready = tp_ready;
    entry.tp_valid = {dut_tp_valid, ref_tp_valid};
    entry.dut_tp_data = dut_tp_data;
    entry.ref_tp_data = ref_tp_data;
    trace.push_back(entry);
    if (trace.size() > TRACE_DEPTH)
      void'(trace.pop_front());

    // transfers at the edge just passed
    for (int side = 0; side < 2; side++)
      if (drive_valid[side] && ready_seen[side]) begin
        count_beat(side, drive_beat[side]);
        drive_valid[side] = 0;
        last_activity = cycle;
      end

    // main reset
    if (main_reset_request > 0) begin
      main_resets++;
      if (cycle - last_activity < 16 || dut_tp_valid === 1'b1)
        main_resets_in_traffic++;
      rst_n = 1'b0;
      main_reset_hold = main_reset_request;
      main_reset_request = 0;
      restart_streams();
    end else if (!rst_n) begin
      if (main_reset_hold > 0)
        main_reset_hold--;
      else
        rst_n = 1'b1;
    end

    // readies the sender sees at the next edge
    ready_seen[0] = rst_n && dut_bt_ready === 1'b1;
    ready_seen[1] = rst_n && dut_sp_ready === 1'b1;

    // new beats, offered during a reset too so that one waits at its release
    if (traffic_on)
      while (beat_queue[0].size() < 8 || beat_queue[1].size() < 8)
        queue_event();
    for (int side = 0; side < 2; side++)
      if (!drive_valid[side] && beat_queue[side].size() > 0 && stimulus.chance(offer_percent[side])) begin
        drive_valid[side] = 1;
        drive_beat[side] = beat_queue[side].pop_front();
      end
    bt_valid = drive_valid[0];
    bt_last = drive_valid[0] ? drive_beat[0].last : stimulus.random_word() % 2;
    bt_data = drive_valid[0] ? drive_beat[0].data : {stimulus.random_word(), stimulus.random_word(), stimulus.random_word()};
    sp_valid = drive_valid[1];
    sp_last = drive_valid[1] ? drive_beat[1].last : stimulus.random_word() % 2;
    sp_data = drive_valid[1] ? drive_beat[1].data : {stimulus.random_word(), stimulus.random_word(), stimulus.random_word()};
    tp_ready = next_tp_ready();
    scan_in = SCAN_CHAINS'(stimulus.random_word());

    // the primitive port at the next edge
    if (rst_n && dut_tp_valid === 1'b1 && tp_ready) begin
      primitives++;
      last_activity = cycle;
    end
    if (rst_n && dut_tp_valid === 1'b1 && !tp_ready) begin
      backpressure_cycles++;
      tp_low_run++;
      if (tp_low_run == LONG_STALL)
        long_stalls++;
    end else begin
      tp_low_run = 0;
    end
  end

  // ring

  logic [31:0] ring_queue[$];
  int ring_valid_percent = 70;
  int ring_reset_request = 0;
  int ring_reset_hold = 0;
  longint ring_last_word = -1000;

  function automatic logic [31:0] ring_word(bit write, logic [5:0] node, logic [7:0] address, logic [15:0] data);
    return {write, 1'b0, node, address, data};
  endfunction

  function automatic void queue_set(cfg_t cfg);
    ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'h04, cfg.dca2));
    ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'h05, cfg.zmin));
    ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'h06, cfg.zmax));
    ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'h07, cfg.th2min[15:0]));
    ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'h08, {4'(stimulus.random_word()), cfg.th2min[27:16]}));
    ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'h09, cfg.th2max[15:0]));
    ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'h0A, {4'(stimulus.random_word()), cfg.th2max[27:16]}));
    ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'h0B, cfg.mk2));
    ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'h0C, cfg.mpi2));
    ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'h0D, cfg.mmu2));
  endfunction

  function automatic void queue_reads(int count);
    for (int i = 0; i < count; i++)
      ring_queue.push_back(ring_word(1'b0, NODE_ID, 8'(stimulus.random_range(0, 23)), 16'(stimulus.random_word())));
  endfunction

  // one ring action: an apply, a snapshot, reads, or words that the block must pass on
  function automatic void queue_ring_action();
    logic [31:0] word;
    case (stimulus.random_range(0, 9))
      0, 1, 2: begin
        case (stimulus.random_range(0, 9))
          0, 1, 2, 3, 4: queue_set(stimulus.wide_set());
          5, 6, 7: queue_set(stimulus.random_set());
          default: queue_set(CFG_DEFAULT);
        endcase
        ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'h01, {14'(stimulus.random_word()), stimulus.chance(30), 1'b1}));
        applies++;
      end
      3, 4: begin
        ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'h01, 16'h0002));
        snapshots++;
        queue_reads(4);
      end
      5, 6: queue_reads(stimulus.random_range(1, 8));
      7: begin
        // read-only and unmapped addresses
        ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'(stimulus.random_range(0, 3)), 16'(stimulus.random_word())));
        ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'(stimulus.random_range(16, 40)), 16'(stimulus.random_word())));
      end
      default: begin
        // other nodes and words already carried out
        word = stimulus.random_word();
        if (word[29:24] == NODE_ID)
          word[29:24] = 6'h00;
        ring_queue.push_back(word);
        word = ring_word(stimulus.random_word() % 2, NODE_ID, 8'(stimulus.random_range(0, 21)), 16'(stimulus.random_word()));
        word[30] = 1'b1;
        ring_queue.push_back(word);
      end
    endcase
  endfunction

  always @(negedge ring_clk) begin
    bit released;
    ring_cycle++;
    released = 0;

    if (compare_ring) begin
      if (dut_ring_out_valid !== ref_ring_out_valid)
        mismatch("ring_clk", ring_cycle, "ring_out_valid", 64'(dut_ring_out_valid), 64'(ref_ring_out_valid));
      if (dut_ring_out_data !== ref_ring_out_data)
        mismatch("ring_clk", ring_cycle, "ring_out_data", 64'(dut_ring_out_data), 64'(ref_ring_out_data));
      if ($isunknown(dut_ring_out_valid) || (dut_ring_out_valid && $isunknown(dut_ring_out_data)))
        mismatch("ring_clk", ring_cycle, "unknown output", {dut_ring_out_valid, dut_ring_out_data},
          {ref_ring_out_valid, ref_ring_out_data});
    end

    if (ring_reset_request > 0) begin
      ring_resets++;
      if (ring_cycle - ring_last_word < 4 || ring_queue.size() > 0)
        ring_resets_in_traffic++;
      ring_rst_n = 1'b0;
      ring_reset_hold = ring_reset_request;
      ring_reset_request = 0;
      queue_reads(3);
    end else if (!ring_rst_n) begin
      if (ring_reset_hold > 0) begin
        ring_reset_hold--;
      end else begin
        ring_rst_n = 1'b1;
        released = 1;
      end
    end

    // words during a ring reset are lost, and the queue waits so that one
    // arrives in the first cycle after the release
    if (!ring_rst_n) begin
      ring_in_valid = stimulus.chance(50);
      ring_in_data = ring_word(stimulus.random_word() % 2, NODE_ID, 8'(stimulus.random_range(0, 21)),
        16'(stimulus.random_word()));
    end else if (ring_queue.size() > 0 && (stimulus.chance(ring_valid_percent) || released)) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_queue.pop_front();
      ring_last_word = ring_cycle;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = stimulus.garbage_word();
    end
  end

  // scenario

  task automatic choose_phase(int phase);
    case (stimulus.random_range(0, 4))
      0: style = STYLE_CLUSTER;
      1: style = STYLE_DENSE;
      2: style = STYLE_WIDE;
      3: style = STYLE_SPARSE;
      default: style = STYLE_ALLPASS;
    endcase
    if (phase < 2)
      style = STYLE_ALLPASS;
    marker_percent = stimulus.chance(50) ? 0 : stimulus.random_range(5, 25);
    long_percent = stimulus.chance(50) ? 0 : stimulus.random_range(5, 20);
    skip_percent = stimulus.chance(50) ? 0 : stimulus.random_range(5, 15);
    for (int side = 0; side < 2; side++)
      offer_percent[side] = stimulus.chance(40) ? 100 : stimulus.random_range(30, 95);
    tp_ready_bursts = 0;
    case (stimulus.random_range(0, 4))
      0: tp_ready_percent = 100;
      1: tp_ready_percent = stimulus.random_range(5, 40);
      2: tp_ready_percent = stimulus.random_range(40, 95);
      default: tp_ready_bursts = 1;
    endcase
    ring_valid_percent = stimulus.random_range(30, 100);
  endtask

  task automatic run_phase();
    int main_reset_at;
    int ring_reset_at;
    int stall_at;
    main_reset_at = stimulus.chance(40) ? stimulus.random_range(100, phase_cycles - 100) : -1;
    ring_reset_at = stimulus.chance(30) ? stimulus.random_range(100, phase_cycles - 100) : -1;
    stall_at = stimulus.chance(50) ? stimulus.random_range(0, phase_cycles / 2) : -1;
    for (int c = 0; c < phase_cycles; c++) begin
      @(negedge clk);
      if (mismatches >= MAX_MISMATCHES)
        return;
      if (c == main_reset_at)
        main_reset_request = stimulus.random_range(1, 40);
      if (c == ring_reset_at)
        ring_reset_request = stimulus.random_range(1, 8);
      if (c == stall_at)
        tp_stall_left = stimulus.random_range(LONG_STALL, 3000);
      if (c % 50 == 0 && ring_queue.size() < 4 && stimulus.chance(25))
        queue_ring_action();
    end
  endtask

  function automatic void show(string name, longint count);
    string padded;
    padded = name;
    while (padded.len() < 40)
      padded = {padded, " "};
    $display("  %s %0d", padded, count);
  endfunction

  // a case that never happened fails the run
  function automatic void require(string name, longint count);
    show(name, count);
    if (count == 0 && mismatches < MAX_MISMATCHES) begin
      $display("CASE MISSING %s", name);
      missing++;
    end
  endfunction

  function automatic void report();
    $display("lockstep seed %0d: %0d clk cycles, %0d ring_clk cycles, %0d mismatches", seed, cycle, ring_cycle,
      mismatches);
    if (mismatches >= MAX_MISMATCHES)
      $display("the run stopped at the mismatch limit, so the counts below are partial");
    show("bt beats taken", beats_taken[0]);
    show("sp beats taken", beats_taken[1]);
    show("windows paired", windows_paired);
    show("windows discarded", windows_discarded);
    show("applies sent", applies);
    show("snapshots sent", snapshots);
    require("primitives transferred", primitives);
    for (int side = 0; side < 2; side++) begin
      for (int e = 0; e < 2; e++)
        require($sformatf("%s skid pushes into entry %0d", side ? "sp" : "bt", e), skid_pushes[side][e]);
      require($sformatf("%s empty windows", side ? "sp" : "bt"), windows_by_segments[side][0]);
      for (int n = 1; n <= 3; n++)
        require($sformatf("%s windows of %0d segments", side ? "sp" : "bt", n), windows_by_segments[side][n]);
      require($sformatf("%s windows of 4 or more segments", side ? "sp" : "bt"), windows_by_segments[side][4]);
      require($sformatf("%s single-beat windows", side ? "sp" : "bt"), single_beat_windows[side]);
      require($sformatf("%s segments past the 256th", side ? "sp" : "bt"), segments_dropped[side]);
    end
    // The ready rule leaves at most one beat in flight behind a full
    // buffer, so this count stays 0 and is shown but not required.
    show("bt skid pushes behind a waiting entry", skid_pushes_behind[0]);
    show("sp skid pushes behind a waiting entry", skid_pushes_behind[1]);
    require("spare word filled under a stall", spare_fills);
    require("spare word refilled as it moves on", spare_refills);
    require("backpressure cycles at tp_*", backpressure_cycles);
    require($sformatf("stalls of %0d cycles or more", LONG_STALL), long_stalls);
    require("main resets", main_resets);
    require("main resets in traffic", main_resets_in_traffic);
    require("ring resets", ring_resets);
    require("ring resets in traffic", ring_resets_in_traffic);
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("phase_cycles=%d", phase_cycles));
    stimulus = new(seed);
    for (int side = 0; side < 2; side++) begin
      skid_pushes[side] = '{0, 0};
      skid_pushes_behind[side] = 0;
      segments_dropped[side] = 0;
      windows_by_segments[side] = '{0, 0, 0, 0, 0};
      single_beat_windows[side] = 0;
      beats_taken[side] = 0;
      skipped[side] = 0;
    end

    fork
      forever begin
        #(CLK_PERIOD_NS / 2.0);
        clk = ~clk;
      end
      // ring_clk near 20 MHz, its phase against clk moving from cycle to cycle
      begin
        #1.9;
        forever begin
          #(RING_HALF_NS + 0.05 * stimulus.random_range(-3, 3));
          ring_clk = ~ring_clk;
        end
      end
    join_none

    // both resets from the start, then comparison from their first cycle
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    main_reset_hold = 30;
    ring_reset_hold = 4;
    @(negedge clk);
    compare_main = 1;
    @(negedge ring_clk);
    compare_ring = 1;
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);

    // every pair passes at first, so that the output side fills
    queue_set(stimulus.wide_set());
    ring_queue.push_back(ring_word(1'b1, NODE_ID, 8'h01, 16'h0001));
    applies++;
    traffic_on = 1;

    for (int phase = 0; phase < phases && mismatches < MAX_MISMATCHES; phase++) begin
      choose_phase(phase);
      run_phase();
    end

    // drain, tp_ready high
    traffic_on = 0;
    tp_ready_bursts = 0;
    tp_ready_percent = 100;
    tp_stall_left = 0;
    for (int c = 0; c < 200000 && mismatches < MAX_MISMATCHES; c++) begin
      @(negedge clk);
      if (beat_queue[0].size() == 0 && beat_queue[1].size() == 0 && !drive_valid[0] && !drive_valid[1] &&
          cycle - last_activity > 3000)
        break;
    end
    repeat (20) @(negedge ring_clk);

    report();
    if (mismatches == 0 && missing == 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL");
      $error("release 2.0 and release 1.2 differ at the ports or a case was missed");
    end
    $finish;
  end

endmodule
