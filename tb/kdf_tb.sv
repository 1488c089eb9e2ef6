`timescale 1ns/1ps

module kdf_tb;

  import kdf_pkg::*;
  import kdf_model_pkg::*;
  import kdf_stimulus_pkg::*;

  localparam int LANES = 1;
  localparam int MAX_ERRORS = 10;
  localparam int KIN_INTERVAL = 10;

  // primitives held beyond the candidate FIFO while tp_ready is low: the output FIFO's
  // 256, the three output registers and the three steps of the kinematics
  localparam int OUTPUT_SIDE = 262;

  // reload cut short by a ring reset: readies after the ring reset ends, in ring_clk
  // cycles, and readies during it, in clk cycles after it came
  localparam int RELOAD_AFTER_RING_RESET = 8;
  localparam int RELOAD_LATE_READY = 5;

  // sweeps of a ring reset across an apply's acknowledge and across the reload, the first
  // in ring_clk cycles from the command's edge and steps of clk cycles, the second in
  // steps of ring_clk cycles
  localparam int APPLY_RESET_STEPS = 24;
  localparam real APPLY_RESET_FIRST_RING = 1.2;
  localparam real APPLY_RESET_STEP_CYCLES = 0.509;
  localparam int RELOAD_RESET_STEPS = 16;
  localparam real RELOAD_RESET_STEP_RING = 0.2;

  // A ring reset in steps of half a clk cycle from RELOAD_NEAR_CYCLES clk cycles before the
  // earliest readies of RELOAD_MEASURES undisturbed reloads to the latest, which takes it
  // across the reload's acknowledge. The reload may take a ring_clk cycle more from one
  // release to the next.
  localparam int RELOAD_NEAR_CYCLES = 10;
  localparam int RELOAD_MEASURES = 4;

  // A second main reset at points of the first one's reload, in steps of two clk cycles
  // over this many ring_clk cycles from the release, at least SECOND_RESET_LEAST points
  // before the reload's request leaves the ring side, after it and after the reload.
  localparam real SECOND_RESET_RING = 6.0;
  localparam int SECOND_RESET_LEAST = 2;

  // the shortest main reset at points of an apply and a snapshot, over this many ring_clk cycles
  localparam real SHORT_RESET_RING = 9.3;

  // A ring reset at each falling edge of ring_clk of a snapshot from the SNAPSHOT_FIRST_EDGE
  // after its command's to the one after it clears, and both resets at the first
  // BOTH_RESET_POINTS edges of an apply and a snapshot commanded together, which must stay
  // within both. Each length is measured before its sweep.
  localparam int SNAPSHOT_FIRST_EDGE = 1;
  localparam int BOTH_RESET_POINTS = 4;

  // an apply whose idle bank is free clears within this many ring_clk cycles of its command
  localparam int APPLY_FREE_CLEAR = 24;

  // test_mode changes only with both reset pins low, this many cycles of each clock before either rises
  localparam int TEST_MODE_SETTLE = 2;

  // under test_mode a main reset alone holds rst_n low across this many rising edges of ring_clk
  localparam int TEST_MODE_MAIN_EDGES = 2;
  localparam real TEST_MODE_MAIN_RING = 7.0;

  // windows of one pair driven past the 16-bit range of WINDOWS_PAIRED and PRIMITIVES_SENT
  localparam int SATURATION_PAIRS = 8;

  // Set C is commanded across the start of window two in apply_at_window_end and
  // copy_at_window_start. The point of a round at which a command of C meets that start
  // depends on the design's latency, so it is found by halving, in rounds of
  // apply_at_window_end, an interval of CROSSING_SEARCH_CYCLES clk cycles either side of
  // CROSSING_GUESS_CYCLES (380 to 383 cycles at main periods of 6.2 to 8.1 ns in release
  // 2.2). The interval stays short, because the command of C at its low end must still
  // come after set B has cleared.
  // The copy sweep is centred on it, three times over, and the window-end sweep starts a
  // ring_clk cycle ahead of it and moves on over eight. The search leaves the split of a
  // centred pass within about a fifth of its rounds of the middle, so each sweep must see
  // window two cut with C and with B in at least CROSSING_LEAST rounds each.
  localparam real CROSSING_GUESS_CYCLES = 382.0;
  localparam real CROSSING_SEARCH_CYCLES = 32.0;
  localparam int CROSSING_LEAST = 2;
  localparam int WINDOW_END_EDGES = 8;
  localparam int START_COPY_TIMES = 3;

  // watchdog of each run, the longer of the two; counters takes longer
  localparam real RUN_LIMIT_CYCLES = 412000.0;
  localparam real RUN_LIMIT_RING = 60000.0;
  localparam real COUNTERS_LIMIT_CYCLES = 2200000.0;
  localparam real COUNTERS_LIMIT_RING = 320000.0;

  // ring word handling
  localparam int RING_STRICT = 0;
  localparam int RING_LENIENT = 1;
  localparam int RING_LOST = 2;
  localparam int CHECK_WORD = 0;
  localparam int CHECK_REGISTER = 1;
  localparam int CHECK_CONTROL = 2;
  localparam int CHECK_SNAPSHOT = 3;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_REVISION = 8'h02;
  localparam logic [7:0] ADDR_DCA2 = 8'h04;
  localparam logic [7:0] ADDR_FIRST_CONSTANT = 8'h04;
  localparam logic [7:0] ADDR_LAST_CONSTANT = 8'h0D;
  localparam logic [7:0] ADDR_FIRST_STATUS = 8'h10;
  localparam logic [7:0] ADDR_LAST_STATUS = 8'h15;

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.0;
  real ring_period_ns = 50.0;
  string run_names[$];
  real time_limit_ns = 0.0;
  bit trace = 0;
  int errors = 0;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // both resets fall just after time zero, so that they act at once on a random start
  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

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
  logic tp_ready = 1'b0;
  logic [PRIM_W-1:0] tp_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  kdf dut (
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

  // cycle counts
  longint cycle = 0;
  longint ring_negedges = 0;
  longint ring_posedges = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.1f ns, cycle %0d, run %s: %s", $realtime, cycle, test_name, message);
  endfunction

  function automatic string describe(logic [63:0] word);
    prim_t p;
    p = word;
    return $sformatf("%016h (tag %0d z %0d dca %0d theta %0d m2pi %0d m2mu %0d)", word, p.tag, p.z, p.dca, p.theta, p.m2pi,
      p.m2mu);
  endfunction

  // constants sets

  function automatic cfg_t set_from_registers(logic [15:0] value[16]);
    cfg_t cfg;
    cfg.dca2 = value[4];
    cfg.zmin = value[5];
    cfg.zmax = value[6];
    cfg.th2min = {value[8][11:0], value[7]};
    cfg.th2max = {value[10][11:0], value[9]};
    cfg.mk2 = value[11];
    cfg.mpi2 = value[12];
    cfg.mmu2 = value[13];
    return cfg;
  endfunction

  // stimulus, reference model and scoreboard

  kdf_stimulus stimulus;
  kdf_model model;
  int epoch = 0;

  cfg_t set_values[$];
  real set_issue[$];
  real set_done[$];
  bit set_required[$];
  bit set_allowed[$];
  real latest_start[int];

  int current_window = 0;
  int matched = 0;
  bit window_open = 0;
  int lowest_set = 0;
  bit score_broken = 0;
  int candidate_set[$];
  int candidate_first[$];
  int candidate_length[$];
  bit candidate_alive[$];
  logic [63:0] candidate_words[$];
  int closed_set[int];

  function automatic void reset_scoreboard(cfg_t first);
    set_values.delete();
    set_issue.delete();
    set_done.delete();
    set_required.delete();
    set_allowed.delete();
    latest_start.delete();
    set_values.push_back(first);
    set_issue.push_back(0.0);
    set_done.push_back(0.0);
    set_required.push_back(1);
    set_allowed.push_back(1);
    current_window = 0;
    matched = 0;
    window_open = 0;
    lowest_set = 0;
    closed_set.delete();
  endfunction

  function automatic int add_set(cfg_t cfg, real issue);
    if (trace)
      $display("%0.1f ns set %0d applied", $realtime, set_values.size());
    set_values.push_back(cfg);
    set_issue.push_back(issue);
    set_done.push_back(1.0e30);
    set_required.push_back(1);
    set_allowed.push_back(1);
    return set_values.size() - 1;
  endfunction

  // windows complete after an apply was seen finished must use that set or a later one
  function automatic int must_use(int index);
    int low;
    low = 0;
    for (int j = 0; j < set_values.size(); j++)
      if (set_required[j] && set_done[j] < model.paired[index].stamp)
        low = j;
    return low;
  endfunction

  function automatic void open_window(real appear);
    int low;
    int must;
    real started;
    started = appear;
    if (latest_start.exists(current_window) && latest_start[current_window] < started)
      started = latest_start[current_window];
    must = must_use(current_window);
    low = (must > lowest_set) ? must : lowest_set;
    candidate_set.delete();
    candidate_first.delete();
    candidate_length.delete();
    candidate_alive.delete();
    candidate_words.delete();
    for (int j = low; j < set_values.size(); j++) begin
      if (set_allowed[j] && (j == low || set_issue[j] < started)) begin
        candidate_set.push_back(j);
        candidate_first.push_back(candidate_words.size());
        model.window_primitives(current_window, set_values[j], candidate_words);
        candidate_length.push_back(candidate_words.size() - candidate_first[$]);
        candidate_alive.push_back(1);
      end
    end
    if (candidate_set.size() == 0) begin
      fail($sformatf("no constant set can apply to paired window %0d (tag %0d)", current_window, model.paired[current_window].tag));
      score_broken = 1;
    end
    window_open = 1;
    matched = 0;
  endfunction

  function automatic bit close_window();
    int best;
    best = -1;
    for (int c = 0; c < candidate_set.size(); c++)
      if (candidate_alive[c] && candidate_length[c] == matched && (best < 0 || candidate_set[c] < best))
        best = candidate_set[c];
    if (best < 0)
      return 0;
    if (trace)
      $display("%0.1f ns window %0d tag %0d (%0d x %0d) closed with set %0d after %0d primitives", $realtime, current_window,
        model.paired[current_window].tag, model.paired[current_window].up_count, model.paired[current_window].down_count, best, matched);
    lowest_set = best;
    closed_set[current_window] = best;
    current_window++;
    window_open = 0;
    return 1;
  endfunction

  function automatic string expected_text();
    string text;
    text = "";
    for (int c = 0; c < candidate_set.size(); c++)
      if (candidate_alive[c]) begin
        if (candidate_length[c] > matched)
          text = {text, $sformatf(" [set %0d: %s]", candidate_set[c], describe(candidate_words[candidate_first[c] + matched]))};
        else
          text = {text, $sformatf(" [set %0d: window ends after %0d]", candidate_set[c], candidate_length[c])};
      end
    return text;
  endfunction

  function automatic void score_primitive(logic [63:0] word, real appear);
    bit any;
    if (score_broken)
      return;
    for (int guard = 0; guard < 1000000; guard++) begin
      if (current_window >= model.paired.size()) begin
        fail($sformatf("primitive %s transferred with no paired window left to match (%0d windows paired)", describe(word),
          model.paired.size()));
        score_broken = 1;
        return;
      end
      if (!window_open)
        open_window(appear);
      if (score_broken)
        return;
      any = 0;
      for (int c = 0; c < candidate_set.size(); c++)
        if (candidate_alive[c] && candidate_length[c] > matched && candidate_words[candidate_first[c] + matched] == word)
          any = 1;
      if (any) begin
        for (int c = 0; c < candidate_set.size(); c++)
          if (!(candidate_length[c] > matched && candidate_words[candidate_first[c] + matched] == word))
            candidate_alive[c] = 0;
        matched++;
        return;
      end
      if (!close_window()) begin
        fail($sformatf("paired window %0d (tag %0d, %0d x %0d), primitive %0d: seen %s, expected%s", current_window,
          model.paired[current_window].tag, model.paired[current_window].up_count, model.paired[current_window].down_count, matched,
          describe(word), expected_text()));
        score_broken = 1;
        return;
      end
    end
  endfunction

  // every paired window can end with what has been seen
  function automatic bit windows_complete(bit report);
    int window;
    bit found;
    if (score_broken)
      return 1;
    window = current_window;
    if (window_open) begin
      found = 0;
      for (int c = 0; c < candidate_set.size(); c++)
        if (candidate_alive[c] && candidate_length[c] == matched)
          found = 1;
      if (!found) begin
        if (report)
          fail($sformatf("paired window %0d (tag %0d) is missing primitives after %0d, expected%s", current_window,
            model.paired[current_window].tag, matched, expected_text()));
        return 0;
      end
      window++;
    end
    for (; window < model.paired.size(); window++) begin
      logic [63:0] words[$];
      found = 0;
      for (int j = lowest_set; j < set_values.size() && !found; j++)
        if (set_allowed[j] && j >= must_use(window)) begin
          words.delete();
          model.window_primitives(window, set_values[j], words);
          if (words.size() == 0)
            found = 1;
        end
      if (!found) begin
        if (report) begin
          words.delete();
          model.window_primitives(window, set_values[set_values.size() - 1], words);
          fail($sformatf("paired window %0d (tag %0d, %0d x %0d) sent no primitive, expected %0d, first %s", window,
            model.paired[window].tag, model.paired[window].up_count, model.paired[window].down_count, words.size(),
            (words.size() > 0) ? describe(words[0]) : "none"));
        end
        return 0;
      end
    end
    return 1;
  endfunction

  // every window paired so far has tested its first pair
  function automatic void started_by(real t);
    for (int w = 0; w < model.paired.size(); w++)
      if (!latest_start.exists(w))
        latest_start[w] = t;
  endfunction

  // ring register model

  logic [15:0] register_value[16];
  logic [15:0] register_alternative[16][4];
  int register_alternatives[16];
  int register_writes[16];
  cfg_t holding;
  logic [15:0] snapshot_value[6];
  bit snapshot_known[6];
  int snapshot_low[6];
  int snapshot_high[6];
  int snapshot_command_low[6];
  int counters_floor[6];

  bit apply_pending = 0;

  // apply busy also shows the reload after a main reset, until a read after the readies rose sees it clear
  bit reload_window = 0;
  bit reload_ready_seen = 0;
  int reloads_completed = 0;
  int reloads_defaulted = 0;
  longint reload_latest = 0;

  // after a release, apply busy rises at most once and falls at most once until the next command
  localparam int RELOAD_BUSY_OFF = -1;
  localparam int RELOAD_BUSY_NONE = 0;
  localparam int RELOAD_BUSY_SET = 1;
  localparam int RELOAD_BUSY_CLEAR = 2;
  int release_count = 0;
  int release_apply_sequence = 0;
  int reload_busy = RELOAD_BUSY_OFF;

  // A CONTROL read sampled at the last ring_clk edge before a main reset shows whether a
  // command was still in progress when the reset came. Busy cannot change from the reset on
  // until the ring side of the handshake is released.
  localparam int AT_RESET_UNKNOWN = 0;
  localparam int AT_RESET_BUSY = 1;
  localparam int AT_RESET_CLEAR = 2;
  longint main_reset_edge = -1;
  longint apply_cleared_edge = -1;
  int apply_at_reset = AT_RESET_UNKNOWN;
  int reset_apply_sequence = 0;
  bit reload_clean = 0;
  longint snapshot_reset_edge = -1;
  int snapshot_at_reset = AT_RESET_UNKNOWN;
  int snapshot_reset_high[6];

  int apply_sequence = 0;
  int apply_cleared = 0;
  longint apply_command_negedge = -10;
  int apply_set_index[int];
  int apply_epoch[int];
  bit apply_hold_known = 0;
  bit apply_cancel_certain = 0;

  bit snapshot_pending = 0;
  int snapshot_sequence = 0;
  int snapshot_cleared = 0;
  longint snapshot_command_negedge = -10;

  function automatic bit is_constant(logic [7:0] address);
    return address >= ADDR_FIRST_CONSTANT && address <= ADDR_LAST_CONSTANT;
  endfunction

  function automatic bit is_status(logic [7:0] address);
    return address >= ADDR_FIRST_STATUS && address <= ADDR_LAST_STATUS;
  endfunction

  function automatic bit in_map(logic [7:0] address);
    return address == ADDR_ID || address == ADDR_CONTROL || address == ADDR_REVISION || is_constant(address) ||
      is_status(address);
  endfunction

  function automatic logic [15:0] register_mask(logic [7:0] address);
    return (address == 8'h08 || address == 8'h0A) ? 16'h0FFF : 16'hFFFF;
  endfunction

  function automatic void default_registers();
    register_value[4] = DEFAULT_CONSTANTS.dca2;
    register_value[5] = DEFAULT_CONSTANTS.zmin;
    register_value[6] = DEFAULT_CONSTANTS.zmax;
    register_value[7] = DEFAULT_CONSTANTS.th2min[15:0];
    register_value[8] = 16'(DEFAULT_CONSTANTS.th2min[27:16]);
    register_value[9] = DEFAULT_CONSTANTS.th2max[15:0];
    register_value[10] = 16'(DEFAULT_CONSTANTS.th2max[27:16]);
    register_value[11] = DEFAULT_CONSTANTS.mk2;
    register_value[12] = DEFAULT_CONSTANTS.mpi2;
    register_value[13] = DEFAULT_CONSTANTS.mmu2;
    for (int a = 4; a <= 13; a++) begin
      register_alternatives[a] = 0;
      register_writes[a]++;
    end
    holding = DEFAULT_CONSTANTS;
    for (int i = 0; i < 6; i++) begin
      snapshot_value[i] = 16'd0;
      snapshot_known[i] = 1;
    end
  endfunction

  function automatic void counters_now(output int value[6]);
    status_t status;
    status = model.status(32'(primitives_sent));
    value[0] = status.bt_windows_discarded;
    value[1] = status.sp_windows_discarded;
    value[2] = status.bt_segments_dropped;
    value[3] = status.sp_segments_dropped;
    value[4] = status.windows_paired;
    value[5] = status.primitives_sent;
  endfunction

  // counters are final once the block is idle
  function automatic void mark_quiescent();
    counters_now(counters_floor);
  endfunction

  // segment ports

  beat_t beat_queue[2][$];
  int offer_percent[2] = '{100, 100};
  bit drive_valid[2] = '{0, 0};
  beat_t drive_beat[2];
  bit ready_seen[2] = '{0, 0};
  bit in_reset_seen = 1;
  longint beats_accepted[2] = '{0, 0};
  longint first_accept_cycle = -1;
  bit accept_forbidden = 0;

  // primitive port
  int tp_ready_percent = 100;
  bit tp_ready_low = 0;
  bit tp_ready_bursts = 0;
  int tp_burst_left = 0;
  bit tp_burst_level = 1;
  bit tp_valid_seen = 0;
  logic [63:0] tp_data_seen = '0;
  real tp_appear = 0.0;
  bit tp_ready_driven = 0;
  int primitives_sent = 0;
  longint primitives_total = 0;
  longint last_transfer_cycle = 0;

  // resets
  int main_reset_request = 0;
  int main_reset_hold = 0;
  bit main_release_allowed = 1;
  bit main_release_pending = 0;
  bit main_release_go = 0;
  bit reload_pending = 0;
  bit ready_rose[2] = '{0, 0};
  longint release_cycle = 0;
  longint release_ring_edges = 0;
  int release_posedges_left = 0;
  longint domain_release_edge = 0;
  bit release_test_mode = 0;
  bit reload_late_reported = 0;
  int ring_reset_request = 0;
  int ring_reset_hold = 5;
  bit ring_release_allowed = 1;
  longint ring_release_negedge = -100;

  // a ring reset may fall a set time after the ring_clk falling edge that takes its request
  longint ring_reset_edge = -1;
  real ring_reset_delay_ns = 0.0;
  bit ring_reset_armed = 0;
  longint ring_reset_cycle = -1;

  // a ring reset during the reload after a main reset
  bit reload_interrupted = 0;
  int reload_default_set = 0;
  longint reload_ring_release = -1;

  // ring_clk edges so far at the main domain's own release, two clk edges after rst_n rises
  always @(posedge clk) begin
    if (release_posedges_left > 0) begin
      release_posedges_left--;
      if (release_posedges_left == 0)
        domain_release_edge = ring_posedges;
    end
  end

  // test_mode rule
  longint clk_posedges = 0;
  logic test_mode_last = 1'b0;
  longint test_mode_clk_mark = -100;
  longint test_mode_ring_mark = -100;

  always @(posedge clk)
    clk_posedges++;

  always @(test_mode) begin
    if (test_mode !== test_mode_last) begin
      if (rst_n !== 1'b0 || ring_rst_n !== 1'b0)
        fail($sformatf("test_mode changed to %b while rst_n is %b and ring_rst_n is %b", test_mode, rst_n, ring_rst_n));
      test_mode_last = test_mode;
      test_mode_clk_mark = clk_posedges;
      test_mode_ring_mark = ring_posedges;
    end
  end

  always @(posedge rst_n or posedge ring_rst_n) begin
    if (clk_posedges - test_mode_clk_mark < TEST_MODE_SETTLE || ring_posedges - test_mode_ring_mark < TEST_MODE_SETTLE)
      fail($sformatf("a reset pin rose %0d clk and %0d ring_clk edges after test_mode changed, %0d of each needed",
        clk_posedges - test_mode_clk_mark, ring_posedges - test_mode_ring_mark, TEST_MODE_SETTLE));
  end

  // length of a main reset alone under test_mode
  longint main_fall_ring_edge = 0;
  bit ring_reset_in_main = 0;

  always @(negedge rst_n) begin
    main_fall_ring_edge = ring_posedges;
    ring_reset_in_main = ring_rst_n !== 1'b1;
  end

  always @(negedge ring_rst_n)
    ring_reset_in_main = 1;

  always @(posedge rst_n) begin
    if (test_mode === 1'b1 && !ring_reset_in_main && ring_posedges - main_fall_ring_edge < TEST_MODE_MAIN_EDGES)
      fail($sformatf("a main reset alone under test_mode held rst_n low across %0d rising edges of ring_clk, %0d needed",
        ring_posedges - main_fall_ring_edge, TEST_MODE_MAIN_EDGES));
  end

  // A reset requested in this edge has not lowered rst_n yet, so the readies of
  // the traffic before it are not taken for those of the reload.
  always @(negedge clk) begin
    if (reload_window && main_reset_request == 0 && rst_n === 1'b1 && bt_ready === 1'b1)
      reload_ready_seen = 1;
  end

  // where the reload of the last release stood as rst_n fell
  bit fall_reload_pending = 0;
  bit fall_before_request = 0;

  function automatic void start_epoch();
    int now[6];
    fall_reload_pending = reload_pending;
    fall_before_request = release_posedges_left > 0 || ring_posedges - domain_release_edge < 3;
    main_reset_edge = ring_posedges;
    apply_at_reset = AT_RESET_UNKNOWN;
    reset_apply_sequence = apply_sequence;
    reload_clean = !reload_pending;
    if (snapshot_pending) begin
      counters_now(now);
      for (int i = 0; i < 6; i++)
        if (snapshot_reset_edge < 0 || now[i] > snapshot_reset_high[i])
          snapshot_reset_high[i] = now[i];
      snapshot_reset_edge = ring_posedges;
      snapshot_at_reset = AT_RESET_UNKNOWN;
    end
    epoch++;
    model = new(LANES);
    reset_scoreboard(holding);
    score_broken = 0;
    primitives_sent = 0;
    for (int i = 0; i < 6; i++)
      counters_floor[i] = 0;
    for (int side = 0; side < 2; side++) begin
      beat_queue[side].delete();
      drive_valid[side] = 0;
    end
  endfunction

  function automatic void accept_beat(int side, beat_t beat);
    if (accept_forbidden)
      fail($sformatf("%s beat accepted while the block should be full and tp_ready low", (side == 0) ? "bt" : "sp"));
    model.add_beat(side, beat.data, beat.last, $realtime);
    beats_accepted[side]++;
    if (first_accept_cycle < 0)
      first_accept_cycle = cycle;
  endfunction

  // cycles of transfers at tp_*, while a run measures them
  bit record_transfers = 0;
  longint transfer_cycles[$];

  function automatic void accept_primitive(logic [63:0] word, real appear);
    primitives_sent++;
    primitives_total++;
    last_transfer_cycle = cycle;
    if (record_transfers)
      transfer_cycles.push_back(cycle);
    score_primitive(word, appear);
  endfunction

  function automatic bit next_tp_ready();
    if (tp_ready_low)
      return 0;
    if (tp_ready_bursts) begin
      if (tp_burst_left == 0) begin
        tp_burst_level = !tp_burst_level;
        tp_burst_left = stimulus.random_range(1, tp_burst_level ? 40 : 120);
      end
      tp_burst_left--;
      return tp_burst_level;
    end
    return stimulus.chance(tp_ready_percent);
  endfunction

  // main clock domain, driven and sampled on the falling edge, half a period from the design's edges
  always @(negedge clk) begin
    bit transferred;
    bit held;
    cycle++;

    for (int side = 0; side < 2; side++)
      if (drive_valid[side] && ready_seen[side] && !in_reset_seen) begin
        accept_beat(side, drive_beat[side]);
        drive_valid[side] = 0;
      end

    transferred = tp_valid_seen && tp_ready_driven && !in_reset_seen;
    if (transferred)
      accept_primitive(tp_data_seen, tp_appear);

    held = tp_valid_seen && !transferred && !in_reset_seen && rst_n;
    if (held) begin
      if (tp_valid !== 1'b1)
        fail("tp_valid fell before its primitive was transferred");
      else if (tp_data !== tp_data_seen)
        fail($sformatf("tp_data changed from %016h to %016h while waiting for tp_ready", tp_data_seen, tp_data));
    end
    if (tp_valid === 1'b1 && !held)
      tp_appear = $realtime;

    if (in_reset_seen) begin
      if (bt_ready !== 1'b0 || sp_ready !== 1'b0)
        fail("a segment ready is high during the main reset");
      if (tp_valid !== 1'b0)
        fail("tp_valid is high during the main reset");
    end else if ($isunknown({bt_ready, sp_ready, tp_valid})) begin
      fail("a handshake output is unknown after the main reset");
    end

    if (reload_pending && !in_reset_seen) begin
      // The ring side of the handshake leaves the reset two ring_clk cycles after the main side.
      // Under test_mode it leaves with the pin, so an apply in progress may answer sooner.
      if ((!release_test_mode || (reload_clean && apply_at_reset == AT_RESET_CLEAR && reset_apply_sequence == release_apply_sequence &&
        apply_sequence == release_apply_sequence)) && (bt_ready === 1'b1 || sp_ready === 1'b1) &&
        (release_posedges_left > 0 || ring_posedges - domain_release_edge < 3))
        fail($sformatf("a segment ready rose %0d ring_clk edges after the main domain's release, before the ring could answer the reload",
          ring_posedges - domain_release_edge));
      if (bt_ready === 1'b1)
        ready_rose[0] = 1;
      if (sp_ready === 1'b1)
        ready_rose[1] = 1;
      if (ready_rose[0] && ready_rose[1]) begin
        reload_pending = 0;
        if (trace)
          $display("%0.1f ns readies up %0d clk and %0d ring_clk cycles after the release", $realtime, cycle - release_cycle,
            ring_posedges - release_ring_edges);
        if (reload_interrupted)
          settle_reload();
      end else if (reload_interrupted) begin
        if (!reload_late_reported && reload_ring_release >= 0 && ring_posedges - reload_ring_release > RELOAD_AFTER_RING_RESET) begin
          fail($sformatf("segment readies still low %0d ring_clk cycles after a ring reset during the reload ended",
            RELOAD_AFTER_RING_RESET));
          reload_late_reported = 1;
        end
      end else if (!reload_late_reported && cycle - release_cycle > 46 && ring_posedges - release_ring_edges > 11) begin
        fail("segment readies still low 40 clk and 10 ring_clk cycles after the main reset");
        reload_late_reported = 1;
      end
    end

    ready_seen[0] = bt_ready;
    ready_seen[1] = sp_ready;
    tp_valid_seen = tp_valid;
    tp_data_seen = tp_data;

    // main reset requests and release
    if (trace && main_reset_request > 0)
      $display("%0.1f ns main reset asserted", $realtime);
    if (trace && main_release_go && main_reset_hold == 0 && !rst_n)
      $display("%0.1f ns main reset released", $realtime);
    if (main_reset_request > 0) begin
      rst_n = 1'b0;
      main_reset_hold = main_reset_request;
      main_reset_request = 0;
      start_epoch();
    end else if (!rst_n) begin
      if (main_reset_hold > 0) begin
        main_reset_hold--;
      end else if (main_release_allowed) begin
        if (!main_release_pending) begin
          main_release_pending = 1;
        end else if (main_release_go) begin
          rst_n = 1'b1;
          main_release_pending = 0;
          main_release_go = 0;
          reload_pending = 1;
          reload_interrupted = 0;
          release_count++;
          release_apply_sequence = apply_sequence;
          reload_busy = RELOAD_BUSY_NONE;
          ready_rose[0] = 0;
          ready_rose[1] = 0;
          reload_late_reported = 0;
          release_cycle = cycle;
          release_ring_edges = ring_posedges;
          // under test_mode the main domain leaves its reset with the pin
          release_test_mode = test_mode;
          release_posedges_left = test_mode ? 0 : 2;
          if (test_mode)
            domain_release_edge = ring_posedges;
        end
      end
    end
    in_reset_seen = !rst_n;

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
    tp_ready_driven = next_tp_ready();
    tp_ready = tp_ready_driven;
  end

  // ring

  typedef struct {
    int id;
    bit valid;
    logic [31:0] word;
    int kind;
    int check;
    logic [31:0] expected;
    int address;
    logic [15:0] alternative[4];
    int alternatives;
    int writes_at_drive;
    bit apply_was_pending;
    int apply_seen_sequence;
    bit apply_fresh;
    bit snapshot_was_pending;
    int snapshot_seen_sequence;
    bit snapshot_fresh;
    bit reload_open;
    bit reload_closing;
    bit reload_incomplete;
    int epoch_seen;
    int release_seen;
    longint sample_edge;
  } ring_entry_t;

  ring_entry_t ring_pipe[$];
  int ring_sent_id = -1;
  longint ring_sent_edge = 0;
  longint ring_sent_edges[int];
  logic [31:0] ring_tx_word[$];
  int ring_tx_id[$];
  logic [32:0] ring_result[int];
  int ring_next_id = 0;
  int ring_checked_id = -1;
  bit ring_tx_hold = 0;
  real ring_drift = 0.0;
  int ring_walk = 0;
  real ring_negedge_ns = 0.0;

  function automatic void ring_reset_model();
    reload_busy = RELOAD_BUSY_OFF;
    apply_at_reset = AT_RESET_UNKNOWN;
    if (apply_pending && apply_epoch[apply_sequence] == epoch) begin
      set_required[apply_set_index[apply_sequence]] = 0;
      if (apply_cancel_certain)
        set_allowed[apply_set_index[apply_sequence]] = 0;
    end
    apply_pending = 0;
    apply_cleared = apply_sequence;
    apply_hold_known = 0;
    apply_cancel_certain = 0;
    snapshot_pending = 0;
    snapshot_cleared = snapshot_sequence;
    default_registers();
  endfunction

  // Words already sampled are lost as with an immediate reset, and the word of the
  // falling edge that takes the request is left idle.
  always @(posedge ring_reset_armed) begin
    #(ring_reset_delay_ns);
    ring_rst_n = 1'b0;
    ring_reset_armed = 0;
    ring_reset_asserted();
  end

  function automatic void ring_reset_asserted();
    ring_reset_cycle = cycle;
    reload_ring_release = -1;
    if (reload_pending && !reload_interrupted) begin
      reload_interrupted = 1;
      reload_default_set = add_set(DEFAULT_CONSTANTS, $realtime);
      set_required[reload_default_set] = 0;
      if (trace)
        $display("%0.1f ns ring reset during the reload", $realtime);
    end
  endfunction

  // Readies that rise while the ring reset is still low show that the set being sent was
  // acknowledged, which may happen only for a reset less than three cycles before the
  // acknowledge. Readies after the ring reset show the defaults sent again. Every ring
  // reset here lasts at least a ring_clk cycle, so the two cannot be confused.
  function automatic void settle_reload();
    if (reload_ring_release < 0) begin
      if (cycle - ring_reset_cycle > RELOAD_LATE_READY)
        fail($sformatf("the reload completed %0d clk cycles into a ring reset, which came too early to let it complete",
          cycle - ring_reset_cycle));
      set_allowed[reload_default_set] = 0;
      reloads_completed++;
    end else begin
      set_allowed[0] = 0;
      reloads_defaulted++;
      if (ring_posedges - reload_ring_release > reload_latest)
        reload_latest = ring_posedges - reload_ring_release;
    end
    if (trace)
      $display("%0.1f ns interrupted reload done %0d clk cycles after the ring reset, %0d ring_clk edges after its release",
        $realtime, cycle - ring_reset_cycle, (reload_ring_release < 0) ? -1 : ring_posedges - reload_ring_release);
    reload_interrupted = 0;
  endfunction

  function automatic void control_write(logic [15:0] data);
    int index;
    if (data[0]) begin
      if (!apply_pending) begin
        holding = set_from_registers(register_value);
        index = add_set(holding, $realtime);
        apply_sequence++;
        apply_set_index[apply_sequence] = index;
        apply_epoch[apply_sequence] = epoch;
        apply_pending = 1;
        apply_command_negedge = ring_negedges;
      end else if (!(apply_hold_known || ring_negedges - apply_command_negedge == 1)) begin
        fail("testbench: apply command sent while apply busy is unknown");
      end
    end
    if (data[1]) begin
      if (!snapshot_pending) begin
        counters_now(snapshot_command_low);
        for (int i = 0; i < 5; i++)
          snapshot_command_low[i] = counters_floor[i];
        snapshot_sequence++;
        snapshot_pending = 1;
        snapshot_command_negedge = ring_negedges;
      end else if (ring_negedges - snapshot_command_negedge != 1) begin
        fail("testbench: snapshot command sent while snapshot busy is unknown");
      end
    end
  endfunction

  // effect of a word on the register model, at the edge that samples it
  function automatic void ring_expect(ref ring_entry_t entry);
    logic [31:0] word;
    logic [7:0] address;
    int a;
    word = entry.word;
    address = word[23:16];
    a = int'(address);
    entry.expected = word;
    entry.check = CHECK_WORD;
    entry.address = a;
    if (word[29:24] != NODE_ID || word[30] || !in_map(address))
      return;
    entry.expected[30] = 1'b1;

    if (word[31]) begin
      if (is_constant(address)) begin
        // a write in the first ring cycles after a ring reset may or may not take effect
        if (entry.kind == RING_LENIENT && register_alternatives[a] < 4) begin
          register_alternative[a][register_alternatives[a]] = register_value[a];
          register_alternatives[a]++;
        end else if (entry.kind != RING_LENIENT) begin
          register_alternatives[a] = 0;
        end
        register_value[a] = word[15:0] & register_mask(address);
        register_writes[a]++;
        entry.writes_at_drive = register_writes[a];
      end else if (address == ADDR_CONTROL) begin
        if (entry.kind == RING_LENIENT)
          fail("testbench: command in the first ring cycles after a ring reset");
        else
          control_write(word[15:0]);
      end
      return;
    end

    if (address == ADDR_ID) begin
      entry.expected[15:0] = ID_VALUE;
    end else if (address == ADDR_REVISION) begin
      entry.expected[15:0] = REVISION_VALUE;
    end else if (address == ADDR_CONTROL) begin
      entry.check = CHECK_CONTROL;
      entry.expected[15:0] = 16'd0;
      entry.apply_was_pending = apply_pending;
      entry.reload_open = reload_window;
      entry.reload_closing = reload_window && reload_ready_seen;
      entry.reload_incomplete = rst_n !== 1'b1 || reload_pending;
      entry.epoch_seen = epoch;
      entry.release_seen = release_count;
      entry.sample_edge = ring_posedges + 1;
      entry.apply_seen_sequence = apply_sequence;
      entry.apply_fresh = apply_pending && ring_negedges - apply_command_negedge == 1;
      entry.snapshot_was_pending = snapshot_pending;
      entry.snapshot_seen_sequence = snapshot_sequence;
      entry.snapshot_fresh = snapshot_pending && ring_negedges - snapshot_command_negedge == 1;
    end else if (is_constant(address)) begin
      entry.check = CHECK_REGISTER;
      entry.expected[15:0] = register_value[a];
      entry.alternative = register_alternative[a];
      entry.alternatives = register_alternatives[a];
      entry.writes_at_drive = register_writes[a];
    end else begin
      if (snapshot_pending)
        fail("testbench: status read while a snapshot is in progress");
      if (snapshot_known[a - 16]) begin
        entry.expected[15:0] = snapshot_value[a - 16];
      end else begin
        entry.check = CHECK_SNAPSHOT;
      end
    end
  endfunction

  function automatic void ring_check_control(ring_entry_t entry, logic [15:0] data);
    if (data[15:2] != 0)
      fail($sformatf("CONTROL read gave unused bits %04h", data));

    if (entry.sample_edge == main_reset_edge)
      apply_at_reset = data[0] ? AT_RESET_BUSY : AT_RESET_CLEAR;

    // an apply in progress at a main reset completes as the reload, without a gap in apply busy
    if (reload_busy != RELOAD_BUSY_OFF && entry.release_seen == release_count && entry.apply_seen_sequence == release_apply_sequence) begin
      if (data[0] && reload_busy == RELOAD_BUSY_NONE && reload_clean && apply_at_reset == AT_RESET_CLEAR &&
          reset_apply_sequence == release_apply_sequence && entry.sample_edge - domain_release_edge < 3)
        fail($sformatf("apply busy set for the reload %0d ring_clk edges after the main domain's release, before its request could leave the ring side",
          entry.sample_edge - domain_release_edge));
      if (data[0] && reload_busy == RELOAD_BUSY_CLEAR)
        fail("apply busy set again after the main reset's reload had cleared it");
      else if (data[0])
        reload_busy = RELOAD_BUSY_SET;
      else if (reload_busy == RELOAD_BUSY_SET)
        reload_busy = RELOAD_BUSY_CLEAR;
    end

    // an apply in progress at a main reset keeps apply busy until its reload completes
    if (!data[0] && apply_at_reset == AT_RESET_BUSY && entry.epoch_seen == epoch && entry.sample_edge > main_reset_edge &&
        entry.reload_incomplete)
      fail("apply busy cleared before the reload of the apply in progress at the main reset had completed");

    if (!entry.apply_was_pending) begin
      if (data[0] && !entry.reload_open)
        fail("CONTROL shows apply busy with no apply or reload in progress");
      if (!data[0] && entry.reload_closing)
        reload_window = 0;
    end else begin
      if (entry.apply_fresh && !data[0])
        fail("CONTROL does not show apply busy on the word after the command");
      // an apply that cleared before a main reset may be followed by the reload
      if (data[0]) begin
        if (apply_cleared >= entry.apply_seen_sequence && !(apply_cleared_edge <= main_reset_edge && entry.sample_edge > main_reset_edge))
          fail("apply busy is set again after it had cleared");
      end else begin
        if (apply_hold_known)
          fail("apply busy cleared while queued candidates still use the idle bank");
        if (apply_cleared < entry.apply_seen_sequence) begin
          apply_cleared = entry.apply_seen_sequence;
          apply_cleared_edge = entry.sample_edge;
          if (apply_epoch[apply_cleared] == epoch)
            set_done[apply_set_index[apply_cleared]] = $realtime;
          if (apply_pending && apply_sequence == apply_cleared)
            apply_pending = 0;
        end
      end
    end

    if (snapshot_reset_edge >= 0 && entry.sample_edge == snapshot_reset_edge)
      snapshot_at_reset = data[1] ? AT_RESET_BUSY : AT_RESET_CLEAR;

    if (!entry.snapshot_was_pending) begin
      if (data[1])
        fail("CONTROL shows snapshot busy with no snapshot in progress");
    end else begin
      if (entry.snapshot_fresh && !data[1])
        fail("CONTROL does not show snapshot busy on the word after the command");
      if (data[1]) begin
        if (snapshot_cleared >= entry.snapshot_seen_sequence)
          fail("snapshot busy is set again after it had cleared");
      end else if (snapshot_cleared < entry.snapshot_seen_sequence) begin
        int high[6];
        snapshot_cleared = entry.snapshot_seen_sequence;
        counters_now(high);
        for (int i = 0; i < 6; i++) begin
          snapshot_known[i] = 0;
          snapshot_low[i] = snapshot_command_low[i];
          snapshot_high[i] = high[i];
        end

        // across a main reset: done before it, repeated after it, or either when no read shows which
        if (snapshot_reset_edge >= 0) begin
          for (int i = 0; i < 6; i++) begin
            if (entry.sample_edge <= snapshot_reset_edge || snapshot_at_reset == AT_RESET_CLEAR) begin
              snapshot_high[i] = snapshot_reset_high[i];
            end else if (snapshot_at_reset == AT_RESET_BUSY) begin
              snapshot_low[i] = 0;
            end else begin
              snapshot_low[i] = 0;
              if (snapshot_reset_high[i] > high[i])
                snapshot_high[i] = snapshot_reset_high[i];
            end
          end
          snapshot_reset_edge = -1;
        end
        if (snapshot_pending && snapshot_sequence == snapshot_cleared)
          snapshot_pending = 0;
      end
    end
  endfunction

  function automatic void ring_check(ring_entry_t entry);
    bit seen_valid;
    logic [31:0] seen;
    int a;
    int i;
    seen_valid = ring_out_valid;
    seen = ring_out_data;
    a = entry.address;
    if (trace && (entry.valid || seen_valid))
      $display("%0.1f ns ring: in %0d %08h kind %0d, out %0d %08h", $realtime, entry.valid, entry.word, entry.kind, seen_valid,
        seen);
    if (entry.id >= 0) begin
      ring_result[entry.id] = {seen_valid, seen};
      ring_checked_id = entry.id;
    end

    if (!entry.valid || entry.kind == RING_LOST) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is high for an idle or lost ring cycle (word %08h)", seen));
      return;
    end

    if (entry.kind == RING_LENIENT) begin
      if (seen_valid !== 1'b1)
        return;
      if (seen == entry.word)
        return;
    end else if (seen_valid !== 1'b1) begin
      fail($sformatf("ring word %08h was not forwarded", entry.word));
      return;
    end

    if (seen[31:16] != entry.expected[31:16]) begin
      fail($sformatf("ring word %08h came out as %08h, expected %08h", entry.word, seen, entry.expected));
      return;
    end

    case (entry.check)
      CHECK_WORD: begin
        if (seen != entry.expected)
          fail($sformatf("ring word %08h came out as %08h, expected %08h", entry.word, seen, entry.expected));
      end
      CHECK_REGISTER: begin
        bit found;
        string others;
        found = seen[15:0] == entry.expected[15:0];
        others = "";
        for (int k = 0; k < entry.alternatives; k++) begin
          found = found || seen[15:0] == entry.alternative[k];
          others = {others, $sformatf(" or %04h", entry.alternative[k])};
        end
        if (!found) begin
          fail($sformatf("register %02h read %04h, expected %04h%s", a, seen[15:0], entry.expected[15:0], others));
        end else if (entry.alternatives > 0 && register_writes[a] == entry.writes_at_drive) begin
          register_value[a] = seen[15:0];
          register_alternatives[a] = 0;
        end
      end
      CHECK_CONTROL: ring_check_control(entry, seen[15:0]);
      CHECK_SNAPSHOT: begin
        i = a - 16;
        if (snapshot_known[i]) begin
          if (seen[15:0] != snapshot_value[i])
            fail($sformatf("status register %02h read %0d, earlier read gave %0d", a, seen[15:0], snapshot_value[i]));
        end else if (int'(seen[15:0]) < snapshot_low[i] || int'(seen[15:0]) > snapshot_high[i]) begin
          fail($sformatf("status register %02h read %0d, expected %0d to %0d", a, seen[15:0], snapshot_low[i],
            snapshot_high[i]));
        end else begin
          snapshot_value[i] = seen[15:0];
          snapshot_known[i] = 1;
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge ring_clk)
    ring_posedges++;

  // ring clock domain, falling edge as above
  always @(negedge ring_clk) begin
    ring_entry_t entry;
    ring_negedges++;
    ring_negedge_ns = $realtime;

    if (ring_pipe.size() >= 2)
      ring_check(ring_pipe.pop_front());

    if (ring_reset_request > 0 && ring_negedges >= ring_reset_edge) begin
      ring_reset_hold = ring_reset_request;
      ring_reset_request = 0;
      ring_reset_model();
      if (ring_pipe.size() > 0)
        ring_pipe[0].kind = RING_LOST;
      if (ring_reset_delay_ns > 0.0) begin
        ring_reset_armed = 1;
      end else begin
        ring_rst_n = 1'b0;
        ring_reset_asserted();
      end
    end else if (!ring_rst_n) begin
      if (ring_reset_hold > 0)
        ring_reset_hold--;
      if (ring_reset_hold == 0 && ring_release_allowed) begin
        ring_rst_n = 1'b1;
        ring_release_negedge = ring_negedges;
        if (reload_interrupted)
          reload_ring_release = ring_posedges;
        ring_tx_hold = 0;
      end
    end

    if (main_release_pending && !main_release_go) begin
      main_release_go = 1;
      ring_tx_hold = 0;
    end

    entry = '{default: 0};
    entry.id = -1;
    if (!ring_rst_n || ring_reset_armed) begin
      entry.valid = ring_rst_n ? 1'b0 : stimulus.chance(70);
      entry.word = stimulus.garbage_word();
      entry.kind = RING_LOST;
    end else if (!ring_tx_hold && ring_tx_word.size() > 0) begin
      entry.valid = 1;
      entry.word = ring_tx_word.pop_front();
      entry.id = ring_tx_id.pop_front();
      ring_sent_id = entry.id;
      ring_sent_edge = ring_negedges;
      ring_sent_edges[entry.id] = ring_negedges;
      entry.kind = (ring_negedges - ring_release_negedge <= 2) ? RING_LENIENT : RING_STRICT;
      ring_expect(entry);
    end else begin
      entry.valid = 0;
      entry.word = stimulus.garbage_word();
      entry.kind = RING_STRICT;
    end
    ring_in_valid = entry.valid;
    ring_in_data = entry.word;
    ring_pipe.push_back(entry);
  end

  // ring access from the test sequences

  function automatic logic [31:0] ring_word(bit write, logic [5:0] node, logic [7:0] address, logic [15:0] data);
    return {write, 1'b0, node, address, data};
  endfunction

  function automatic int ring_send(logic [31:0] word);
    ring_tx_word.push_back(word);
    ring_tx_id.push_back(ring_next_id);
    ring_next_id++;
    return ring_next_id - 1;
  endfunction

  // the falling edge of ring_clk that sent a word, forgotten once asked
  function automatic longint ring_sent_edge_of(int id);
    longint found;
    found = ring_sent_edges.exists(id) ? ring_sent_edges[id] : -1;
    ring_sent_edges.delete(id);
    return found;
  endfunction

  task automatic ring_wait(int id, output logic [32:0] result);
    int guard;
    guard = 0;
    while (!ring_result.exists(id)) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 100000) begin
        fail("testbench: ring word never came back");
        result = '0;
        return;
      end
    end
    result = ring_result[id];
    ring_result.delete(id);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    void'(ring_send(ring_word(1'b1, NODE_ID, address, data)));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] data);
    logic [32:0] result;
    ring_wait(ring_send(ring_word(1'b0, NODE_ID, address, 16'(stimulus.random_word()))), result);
    data = result[15:0];
  endtask

  // ring_clk cycles from a command to the first CONTROL read that shows one of its busy bits clear
  task automatic busy_length(logic [15:0] command, output int length);
    int reads[$];
    logic [32:0] result;
    ring_sync();
    void'(ring_send(ring_word(1'b1, NODE_ID, ADDR_CONTROL, command)));
    for (int k = 0; k < 40; k++)
      reads.push_back(ring_send(ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)));
    length = -1;
    foreach (reads[k]) begin
      ring_wait(reads[k], result);
      if (length < 0 && (result[1:0] & command[1:0]) != command[1:0])
        length = k + 1;
    end
    if (length < 0)
      fail($sformatf("CONTROL busy bits %b still set 40 ring_clk cycles after their command", command[1:0]));
    ring_sync();
  endtask

  task automatic ring_sync();
    int last;
    last = ring_next_id - 1;
    while (ring_checked_id < last || ring_tx_word.size() > 0)
      @(negedge ring_clk);
    ring_result.delete();
  endtask

  task automatic write_set(cfg_t cfg);
    ring_write(8'h04, cfg.dca2);
    ring_write(8'h05, cfg.zmin);
    ring_write(8'h06, cfg.zmax);
    ring_write(8'h07, cfg.th2min[15:0]);
    ring_write(8'h08, {4'(stimulus.random_word()), cfg.th2min[27:16]});
    ring_write(8'h09, cfg.th2max[15:0]);
    ring_write(8'h0A, {4'(stimulus.random_word()), cfg.th2max[27:16]});
    ring_write(8'h0B, cfg.mk2);
    ring_write(8'h0C, cfg.mpi2);
    ring_write(8'h0D, cfg.mmu2);
  endtask

  task automatic wait_apply_clear();
    logic [15:0] control;
    for (int guard = 0; guard < 4000; guard++) begin
      ring_read(ADDR_CONTROL, control);
      if (!control[0])
        return;
    end
    fail("apply busy never cleared");
  endtask

  // The same, giving the falling edge of ring_clk that sent the last read to show apply busy
  // (-1 for none). A clk edge follows each ring_clk edge before the next word goes out.
  task automatic wait_apply_clear_edge(output longint busy_edge);
    logic [32:0] result;
    int id;
    busy_edge = -1;
    for (int guard = 0; guard < 4000; guard++) begin
      id = ring_send(ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'(stimulus.random_word())));
      while (ring_sent_id < id)
        @(negedge clk);
      ring_wait(id, result);
      if (!result[0])
        return;
      busy_edge = ring_sent_edge_of(id);
    end
    fail("apply busy never cleared");
  endtask

  task automatic wait_snapshot_clear();
    logic [15:0] control;
    for (int guard = 0; guard < 4000; guard++) begin
      ring_read(ADDR_CONTROL, control);
      if (!control[1])
        return;
    end
    fail("snapshot busy never cleared");
  endtask

  task automatic apply_set(cfg_t cfg, bit wait_done = 1);
    ring_sync();
    write_set(cfg);
    ring_write(ADDR_CONTROL, 16'h0001);
    if (wait_done)
      wait_apply_clear();
  endtask

  // snapshot, then read the six status registers against the model
  task automatic check_counters();
    logic [15:0] data;
    ring_sync();
    ring_write(ADDR_CONTROL, 16'h0002);
    wait_snapshot_clear();
    for (int a = ADDR_FIRST_STATUS; a <= ADDR_LAST_STATUS; a++)
      ring_read(8'(a), data);
    ring_sync();
  endtask

  // waits

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic real max_real(real a, real b);
    return (a > b) ? a : b;
  endfunction

  // clk cycles in a ring_clk cycle
  function automatic real ring_ratio();
    return ring_period_ns / period_ns;
  endfunction

  function automatic int ring_in_cycles(real ring_cycles);
    return int'(ring_cycles * ring_ratio());
  endfunction

  // Steps of one clk cycle against the start of window two: the command of C goes out one
  // ring_clk edge later for every steps_per_edge steps, and the windows start one cycle earlier
  // for each step within them. steps_per_edge cycles are a little more than a ring_clk cycle,
  // so no point is skipped as the edge moves on. The first steps_per_edge steps are centred
  // on the crossing, and the command goes out at least one whole edge after it, so that the
  // windows are never pushed early.
  function automatic int copy_steps_per_edge();
    return int'($ceil(ring_ratio())) + 1;
  endfunction

  function automatic void copy_aim(int step, output longint edge_offset, output int delay);
    real crossing;
    longint whole;
    int steps;
    steps = copy_steps_per_edge();
    crossing = crossing_cycles / ring_ratio();
    whole = longint'($ceil(crossing)) + 1;
    edge_offset = whole + step / steps;
    delay = int'((real'(whole) - crossing) * ring_ratio() + real'(steps - 1) / 2.0) - step % steps;
  endfunction

  // edge and window delay that put the command of C the given clk cycles into a round
  function automatic void offset_aim(real offset, output longint edge_offset, output int delay);
    edge_offset = longint'($ceil(offset / ring_ratio()));
    delay = int'(real'(edge_offset) * ring_ratio() - offset);
  endfunction

  // clk cycles into a round at which a command of C meets the start of window two
  real crossing_cycles = -1.0;

  task automatic find_crossing(ref logic [7:0] tag);
    real low;
    real high;
    real middle;
    longint edge_offset;
    int delay;
    int used;
    int probes;
    if (crossing_cycles >= 0.0)
      return;
    low = CROSSING_GUESS_CYCLES - CROSSING_SEARCH_CYCLES;
    high = CROSSING_GUESS_CYCLES + CROSSING_SEARCH_CYCLES;
    probes = 0;
    offset_aim(low, edge_offset, delay);
    apply_at_window_end(tag, edge_offset, delay, probes++ % 2 != 0, used);
    if (used != 1)
      fail($sformatf("a command of C %0.1f clk cycles into the round did not meet window two before its start", low));
    offset_aim(high, edge_offset, delay);
    apply_at_window_end(tag, edge_offset, delay, probes++ % 2 != 0, used);
    if (used != 0)
      fail($sformatf("a command of C %0.1f clk cycles into the round did not come after the start of window two", high));
    while (high - low > 1.0) begin
      middle = (low + high) / 2.0;
      offset_aim(middle, edge_offset, delay);
      apply_at_window_end(tag, edge_offset, delay, probes++ % 2 != 0, used);
      if (used == 1) begin
        low = middle;
      end else if (used == 0) begin
        high = middle;
      end else begin
        fail("window two cut with neither B nor C");
        break;
      end
    end
    crossing_cycles = (low + high) / 2.0;
    $display("apply: a command of C meets the start of window two %0.1f clk cycles into the round, found in %0d rounds",
      crossing_cycles, probes);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_inputs_taken(int limit = 400000);
    longint start;
    start = cycle;
    while (beat_queue[0].size() > 0 || beat_queue[1].size() > 0 || drive_valid[0] || drive_valid[1]) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("segments not taken: %0d bt and %0d sp beats still waiting", beat_queue[0].size(),
          beat_queue[1].size()));
        return;
      end
    end
  endtask

  // some more primitives, or fewer once the offered segments run out
  task automatic wait_primitives(int count);
    longint target;
    target = primitives_total + count;
    while (primitives_total < target) begin
      @(negedge clk);
      if (beat_queue[0].size() == 0 && beat_queue[1].size() == 0 && cycle - last_transfer_cycle > 3000)
        return;
    end
  endtask

  // every offered beat taken, every expected primitive sent, nothing more
  task automatic drain(int quiet = 3000, int limit = 400000);
    longint start;
    tp_ready_low = 0;
    tp_ready_bursts = 0;
    tp_ready_percent = 100;
    wait_inputs_taken(limit);
    start = cycle;
    forever begin
      wait_cycles(64);
      if (cycle - last_transfer_cycle > quiet && windows_complete(0) && tp_valid !== 1'b1)
        break;
      if (cycle - start > limit || (cycle - last_transfer_cycle > 40000 && cycle - start > 40000)) begin
        void'(windows_complete(1));
        if (windows_complete(0))
          fail("tp_valid stays high with no primitive left to send");
        break;
      end
    end
    mark_quiescent();
  endtask

  // requests for the domain processes

  task automatic main_reset(int hold);
    reload_window = 1;
    reload_ready_seen = 0;
    main_release_allowed = 0;
    main_reset_request = hold;
    while (rst_n !== 1'b0)
      @(negedge clk);
  endtask

  task automatic main_release(logic [31:0] first_words[$]);
    ring_sync();
    ring_tx_hold = 1;
    foreach (first_words[i])
      void'(ring_send(first_words[i]));
    main_release_allowed = 1;
    while (rst_n !== 1'b1)
      @(negedge clk);
  endtask

  // rst_n low for three cycles, released at any phase of ring_clk, while ring words go on
  task automatic main_pulse();
    reload_window = 1;
    reload_ready_seen = 0;
    main_release_allowed = 1;
    main_release_go = 1;
    main_reset_request = 1;
    while (rst_n !== 1'b0)
      @(negedge clk);
    while (rst_n !== 1'b1)
      @(negedge clk);
  endtask

  task automatic ring_reset(int hold, logic [31:0] first_words[$], bit cancel_certain = 0);
    ring_sync();
    ring_tx_hold = 1;
    apply_cancel_certain = cancel_certain;
    ring_release_allowed = 0;
    ring_reset_request = hold;
    while (ring_rst_n !== 1'b0)
      @(negedge ring_clk);
    foreach (first_words[i])
      void'(ring_send(first_words[i]));
    ring_release_allowed = 1;
    while (ring_rst_n !== 1'b1)
      @(negedge ring_clk);
  endtask

  // ring reset delay_ns after falling edge number ring_edge of ring_clk, no words sent until it ends
  task automatic ring_reset_at(longint ring_edge, real delay_ns, int hold);
    ring_tx_hold = 1;
    apply_cancel_certain = 0;
    ring_release_allowed = 0;
    ring_reset_edge = ring_edge;
    ring_reset_delay_ns = delay_ns;
    ring_reset_request = hold;
    while (ring_rst_n !== 1'b0)
      @(negedge clk);
    ring_reset_edge = -1;
    ring_reset_delay_ns = 0.0;
    ring_release_allowed = 1;
    while (ring_rst_n !== 1'b1)
      @(negedge ring_clk);
  endtask

  // ring reset at falling edge number ring_edge of ring_clk, words sent once it is asserted
  task automatic ring_reset_at_edge(longint ring_edge, int hold, logic [31:0] first_words[$]);
    ring_tx_hold = 1;
    apply_cancel_certain = 0;
    ring_release_allowed = 0;
    ring_reset_edge = ring_edge;
    ring_reset_request = hold;
    while (ring_rst_n !== 1'b0)
      @(negedge ring_clk);
    ring_reset_edge = -1;
    foreach (first_words[i])
      void'(ring_send(first_words[i]));
    ring_release_allowed = 1;
    while (ring_rst_n !== 1'b1)
      @(negedge ring_clk);
  endtask

  // the same at a time after a falling edge of ring_clk, which may be several ring cycles
  task automatic ring_reset_after(longint ring_edge, real after_ns, int hold);
    longint whole;
    // A delay within 1% of a period would race the next falling edge, which the jitter of
    // ring_clk may bring first, so it goes to that edge.
    whole = longint'($floor(after_ns / ring_period_ns + 0.01));
    ring_reset_at(ring_edge + whole, max_real(0.0, after_ns - real'(whole) * ring_period_ns), hold);
  endtask

  task automatic push_window(int side, logic [7:0] tag, seg_t segments[$], int marker_percent);
    beat_t beats[$];
    stimulus.window_beats(tag, segments, marker_percent, beats);
    foreach (beats[i])
      beat_queue[side].push_back(beats[i]);
  endtask

  task automatic push_pair(logic [7:0] tag, int style, int up_count, int down_count, int marker_percent = 0);
    seg_t ups[$];
    seg_t downs[$];
    stimulus.make_segments(style, up_count, down_count, ups, downs);
    if (up_count > 0 || stimulus.chance(50))
      push_window(0, tag, ups, marker_percent);
    if (down_count > 0 || stimulus.chance(50))
      push_window(1, tag, downs, marker_percent);
  endtask

  // a window whose pairs sit one unit either side of every cut of the set in force
  task automatic push_boundary(ref logic [7:0] tag, input cfg_t cfg);
    seg_t ups[$];
    seg_t downs[$];
    stimulus.boundary_segments(cfg, ups, downs);
    tag = tag + 8'd1;
    push_window(0, tag, ups, 0);
    push_window(1, tag, downs, 0);
  endtask

  task automatic apply_and_probe(ref logic [7:0] tag, input cfg_t cfg);
    apply_set(cfg);
    push_boundary(tag, cfg);
  endtask

  // push windows only while the drivers hold few beats, so ports keep offering
  task automatic wait_queue_below(int beats);
    while (beat_queue[0].size() > beats || beat_queue[1].size() > beats)
      @(negedge clk);
  endtask

  // model self-test on pairs worked by hand
  task automatic model_self_test();
    logic [391:0] cases[0:31];
    cfg_t cfg;
    seg_t u;
    seg_t d;
    logic [63:0] expected;
    logic [63:0] got;
    longint c;
    longint s;
    longint n;
    bit pass;
    int count;
    logic [63:0] words[$];
    kdf_model hand;
    int order[12];

    for (int i = 0; i < 32; i++)
      cases[i] = '1;
    $readmemh("tests/cases/kdf_model_cases.hex", cases);
    count = 0;
    for (int i = 0; i < 32; i++) begin
      if (cases[i] === '1 || $isunknown(cases[i]))
        continue;
      count++;
      {cfg, u, d} = cases[i][391:80];
      expected = cases[i][63:0];
      pass = kdf_model::pair_passes(u, d, cfg, c, s, n);
      got = pass ? kdf_model::make_primitive(u, d, cfg, cases[i][79:72]) : 64'd0;
      if (pass != cases[i][64] || got != expected)
        fail($sformatf("model case %0d: pass %0d primitive %016h, worked by hand %0d %016h", i, pass, got, cases[i][64],
          expected));
    end
    if (count < 9)
      fail($sformatf("model cases: %0d read from tests/cases/kdf_model_cases.hex, 9 expected", count));

    // pairing, discards, drops and pass order worked by hand
    hand = new(2);
    u = cases[0][239:160];
    d = cases[0][159:80];
    hand.add_beat(0, {8'd1, u}, 1, 0.0);
    hand.add_beat(1, {8'd2, d}, 1, 0.0);
    hand.add_beat(0, {8'd3, 80'd0}, 0, 0.0);
    for (int i = 0; i < 3; i++) begin
      u.p = 16'(1000 * (i + 1));
      hand.add_beat(0, {8'd9, u}, i == 2, 0.0);
    end
    for (int j = 0; j < 2; j++) begin
      d.p = 16'(500 * (j + 1));
      hand.add_beat(1, {8'(3 + 7 * j), d}, j == 1, 0.0);
    end
    for (int j = 0; j < 258; j++)
      hand.add_beat(1, {8'd4, d}, j == 257, 0.0);
    hand.add_beat(0, {8'd4, 80'd0}, 1, 0.0);
    if (hand.windows_discarded[0] != 1 || hand.windows_discarded[1] != 1 || hand.windows_paired != 2 ||
        hand.segments_dropped[1] != 2 || hand.paired.size() != 2 || hand.paired[1].down_count != 256)
      fail("model self-test: pairing counts differ from the hand-worked sequence");
    hand.window_primitives(0, DEFAULT_CONSTANTS, words);
    order = '{0, 0, 1, 0, 0, 1, 1, 1, 2, 0, 2, 1};
    if (words.size() != 6) begin
      fail($sformatf("model self-test: window of 3 x 2 gave %0d primitives, 6 expected", words.size()));
    end else begin
      for (int k = 0; k < 6; k++) begin
        u = cases[0][239:160];
        d = cases[0][159:80];
        u.p = 16'(1000 * (order[2 * k] + 1));
        d.p = 16'(500 * (order[2 * k + 1] + 1));
        if (words[k] != kdf_model::make_primitive(u, d, DEFAULT_CONSTANTS, 8'd3))
          fail($sformatf("model self-test: primitive %0d of the 3 x 2 window out of order", k));
      end
    end
    words.delete();
    hand.window_primitives(1, DEFAULT_CONSTANTS, words);
    if (words.size() != 0)
      fail("model self-test: a window with an empty side gave primitives");
  endtask

  // runs

  // the default cuts with other masses, so that a window's primitives show its set
  function automatic cfg_t masses_set();
    cfg_t cfg;
    cfg = DEFAULT_CONSTANTS;
    cfg.mk2 = 16'(stimulus.random_range(1000, 40000));
    cfg.mpi2 = 16'(stimulus.random_range(100, 4000));
    cfg.mmu2 = 16'(stimulus.random_range(100, 4000));
    return cfg;
  endfunction

  // daughters at small angles, whose masses stay within the primitive's range
  task automatic masses_window(ref logic [7:0] tag);
    seg_t ups[$];
    seg_t downs[$];
    ups.push_back(stimulus.random_segment(20000, 3000, 3000, 9000));
    for (int j = 0; j < 4; j++)
      downs.push_back(stimulus.related_segment(ups[0], 3000, 200, 12000, 60000, 4, 0));
    tag = tag + 8'd1;
    push_window(0, tag, ups, 0);
    push_window(1, tag, downs, 0);
    drain(300);
  endtask

  // cycles the window timing allows, both ports offering every cycle
  function automatic longint window_cycles(int first, int last);
    longint total;
    longint passes;
    longint length;
    total = 0;
    for (int w = first; w <= last; w++) begin
      passes = longint'((model.paired[w].up_count + LANES - 1) / LANES);
      length = passes * longint'((model.paired[w].down_count > LANES) ? model.paired[w].down_count : LANES);
      if (model.paired[w].up_count == 0 || model.paired[w].down_count == 0)
        length = 0;
      if (length < model.paired[w].up_count + 1)
        length = model.paired[w].up_count + 1;
      if (length < model.paired[w].down_count + 1)
        length = model.paired[w].down_count + 1;
      total += length;
    end
    return total;
  endfunction

  task automatic run_workload();
    logic [7:0] tag;
    int up_count;
    int down_count;
    seg_t ups[$];
    seg_t downs[$];
    longint pairs;
    longint cycles;
    longint ideal;
    real rate;
    int windows;
    windows = 60;
    tag = 8'(stimulus.random_word());
    pairs = 0;
    for (int w = 0; w < windows; w++) begin
      tag = tag + 8'(stimulus.random_range(1, 3));
      up_count = stimulus.random_range(32, 64);
      down_count = stimulus.random_range(32, 64);
      stimulus.make_segments(STYLE_SPARSE, up_count, down_count, ups, downs);
      if (w == windows - 1)
        downs[down_count - 1] = stimulus.default_related(ups[up_count - 1]);
      push_window(0, tag, ups, 0);
      push_window(1, tag, downs, 0);
    end
    drain();
    for (int w = 0; w < model.paired.size(); w++)
      pairs += model.pairs_tested(w);
    ideal = window_cycles(0, model.paired.size() - 1);
    cycles = last_transfer_cycle - first_accept_cycle;
    $display("workload: window timing gives %0d cycles", ideal);
    if (cycles > ideal + 10 * model.paired.size() + 200)
      fail($sformatf("workload took %0d cycles, the window timing gives %0d", cycles, ideal));
    rate = real'(pairs) / (real'(cycles) * period_ns) * 1000.0;
    $display("workload: %0d windows, %0d pairs, %0d primitives, %0d cycles", model.paired.size(), pairs, primitives_total,
      cycles);
    $display("FIGURE mpairs_per_s %0.1f", rate);
    if (model.paired.size() != windows)
      fail($sformatf("workload paired %0d windows of %0d", model.paired.size(), windows));
    check_counters();
  endtask

  task automatic run_backpressure();
    logic [7:0] tag;
    tag = 8'(stimulus.random_word());
    offer_percent[0] = 75;
    offer_percent[1] = 75;
    fork
      begin
        for (int w = 0; w < 26; w++) begin
          wait_queue_below(60);
          tag = tag + 8'(stimulus.random_range(1, 5));
          push_pair(tag, stimulus.chance(30) ? STYLE_CLUSTER : STYLE_DENSE, stimulus.random_range(1, 40), stimulus.random_range(1, 40), 5);
        end
      end
      begin
        for (int phase = 0; phase < 24; phase++) begin
          tp_ready_low = 0;
          tp_ready_bursts = 0;
          case (phase % 6)
            0: tp_ready_percent = 50;
            1: tp_ready_percent = 10;
            2: tp_ready_percent = 90;
            3: tp_ready_bursts = 1;
            4: tp_ready_low = 1;
            default: tp_ready_percent = 30;
          endcase
          wait_cycles((phase % 6 == 4) ? 700 : 500);
        end
      end
    join
    drain();
    check_counters();

    // dense candidates through a stalling port
    apply_and_probe(tag, stimulus.wide_set());
    fork
      begin
        for (int w = 0; w < 14; w++) begin
          wait_queue_below(60);
          tag = tag + 8'(stimulus.random_range(1, 5));
          push_pair(tag, STYLE_ALLPASS, stimulus.random_range(1, 16), stimulus.random_range(1, 16), 5);
        end
      end
      begin
        for (int phase = 0; phase < 12; phase++) begin
          tp_ready_low = 0;
          tp_ready_bursts = (phase % 3 == 0);
          tp_ready_percent = (phase % 3 == 1) ? 85 : 40;
          wait_cycles(600);
        end
      end
    join
    drain();
    check_counters();
  endtask

  task automatic run_limits();
    logic [7:0] tag;
    seg_t ups[$];
    seg_t downs[$];
    int sizes[$];
    int up_count;
    int down_count;
    longint ideal;

    // short downstream windows against long upstream ones, timed
    tag = 8'(stimulus.random_word());
    offer_percent[0] = 100;
    offer_percent[1] = 100;
    tp_ready_percent = 100;
    for (int w = 0; w < 24; w++) begin
      tag = tag + 8'd1;
      up_count = stimulus.random_range(40, 64);
      down_count = (w % 3) + 1;
      stimulus.make_segments(STYLE_SPARSE, up_count, down_count, ups, downs);
      downs[down_count - 1] = stimulus.default_related(ups[up_count - 1]);
      push_window(0, tag, ups, 0);
      push_window(1, tag, downs, 0);
    end
    drain();
    ideal = window_cycles(0, model.paired.size() - 1);
    $display("limits: %0d windows of 1 to 3 downstream segments in %0d cycles, the window timing gives %0d",
      model.paired.size(), last_transfer_cycle - first_accept_cycle, ideal);
    if (last_transfer_cycle - first_accept_cycle > ideal + 10 * model.paired.size() + 200)
      fail($sformatf("windows of 1 to 3 downstream segments took %0d cycles, the window timing gives %0d",
        last_transfer_cycle - first_accept_cycle, ideal));
    offer_percent[0] = 90;
    offer_percent[1] = 90;
    tp_ready_percent = 70;

    // small windows, tags across the wrap from 255 to 0
    tag = 8'd248;
    push_boundary(tag, DEFAULT_CONSTANTS);
    sizes = '{1, 1, 2, 2, 3, 3, 5, 1, 4, 2, 7, 3, 1, 5, 40, 1, 41, 2, 39, 3, 2, 1};
    for (int k = 0; k < sizes.size(); k += 2) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_CLUSTER, sizes[k], sizes[k + 1], 10);
    end

    // window limits on each side
    sizes = '{255, 2, 256, 1, 257, 3, 2, 255, 3, 256, 1, 257};
    for (int k = 0; k < sizes.size(); k += 2) begin
      wait_queue_below(100);
      tag = tag + 8'd1;
      push_pair(tag, (sizes[k] > 100) ? STYLE_DENSE : STYLE_CLUSTER, sizes[k], sizes[k + 1], 0);
    end

    // drops past the 256th segment with markers among them
    tag = tag + 8'd1;
    stimulus.make_segments(STYLE_CLUSTER, 270, 2, ups, downs);
    push_window(0, tag, ups, 3);
    push_window(1, tag, downs, 3);

    // empty sides as markers alone
    tag = tag + 8'd1;
    stimulus.make_segments(STYLE_CLUSTER, 0, 5, ups, downs);
    push_window(0, tag, ups, 0);
    push_window(1, tag, downs, 0);
    tag = tag + 8'd1;
    stimulus.make_segments(STYLE_CLUSTER, 5, 0, ups, downs);
    push_window(0, tag, ups, 0);
    push_window(1, tag, downs, 0);
    tag = tag + 8'd1;
    stimulus.make_segments(STYLE_CLUSTER, 0, 0, ups, downs);
    push_window(0, tag, ups, 0);
    push_window(1, tag, downs, 0);

    // an upstream window without partner, then a downstream one
    tag = tag + 8'd1;
    stimulus.make_segments(STYLE_CLUSTER, 3, 3, ups, downs);
    push_window(0, tag, ups, 0);
    tag = tag + 8'd2;
    push_pair(tag, STYLE_CLUSTER, 3, 3);
    tag = tag + 8'd1;
    stimulus.make_segments(STYLE_CLUSTER, 4, 4, ups, downs);
    push_window(1, tag, downs, 0);
    tag = tag + 8'd3;
    push_pair(tag, STYLE_CLUSTER, 4, 4);

    // three upstream windows older than the downstream one
    for (int k = 0; k < 3; k++) begin
      tag = tag + 8'd1;
      stimulus.make_segments(STYLE_CLUSTER, 6, 2, ups, downs);
      push_window(0, tag, ups, 10);
    end
    tag = tag + 8'd60;
    push_pair(tag, STYLE_CLUSTER, 5, 6, 10);

    // tags 64 apart and a downstream side running ahead
    for (int k = 0; k < 4; k++) begin
      tag = tag + 8'd64;
      push_pair(tag, STYLE_DENSE, stimulus.random_range(1, 9), stimulus.random_range(1, 9), 20);
    end
    for (int k = 0; k < 2; k++) begin
      tag = tag + 8'd1;
      stimulus.make_segments(STYLE_CLUSTER, 2, 2, ups, downs);
      push_window(1, tag, downs, 0);
    end
    tag = tag + 8'd1;
    stimulus.make_segments(STYLE_CLUSTER, 3, 4, ups, downs);
    push_window(0, tag, ups, 0);
    push_window(1, tag, downs, 0);
    drain();
    check_counters();
  endtask

  // The output FIFO empties first, three primitives in four cycles. A longer gap shows it ran
  // empty, and from there on, with candidates still queued, each primitive follows the one
  // before by exactly the kinematics' interval.
  function automatic void check_kinematics_rate();
    int first;
    int checked;
    longint gap;
    first = -1;
    for (int i = 1; i < transfer_cycles.size() && first < 0; i++)
      if (transfer_cycles[i] - transfer_cycles[i - 1] > 2)
        first = i + 1;
    if (first < 0) begin
      fail("all-pass stress: the output FIFO never ran empty, so the kinematics' rate was not measured");
      return;
    end
    checked = 0;
    for (int i = first; i < transfer_cycles.size(); i++) begin
      gap = transfer_cycles[i] - transfer_cycles[i - 1];
      if (gap != KIN_INTERVAL) begin
        fail($sformatf("primitive %0d after tp_ready rose came %0d cycles after the one before, %0d expected while candidates are queued",
          i, gap, KIN_INTERVAL));
        return;
      end
      checked++;
    end
    $display("allpass: %0d primitives at the kinematics' rate, one every %0d cycles, after %0d from the output FIFO", checked,
      KIN_INTERVAL, first);
    if (checked < 400)
      fail($sformatf("all-pass stress: only %0d primitives measured at the kinematics' rate", checked));
  endfunction

  // With tp_ready low and the inputs stalled, every pair tested has passed and waits in
  // the block. The downstream side then holds its two newest complete windows untested, and
  // where these are windows of one pair, the pairs tested are exactly those of the windows
  // before them.
  function automatic void check_candidate_fill(cfg_t cfg);
    int windows;
    longint written;
    longint buffered;
    logic [63:0] words[$];
    windows = model.paired.size();
    if (windows < 3 || model.complete[1].size() != 0 || !drive_valid[1] || model.pairs_tested(windows - 1) != 1 ||
        model.pairs_tested(windows - 2) != 1) begin
      fail($sformatf("all-pass stress: the inputs did not stall among the windows of one pair (%0d windows paired)", windows));
      return;
    end
    for (int w = 0; w < windows - 2; w++)
      model.window_primitives(w, cfg, words);
    written = words.size();
    buffered = written - primitives_total;
    $display("allpass: stalled with %0d candidates written and %0d primitives buffered, %0d of them in the candidate FIFO",
      written, buffered, buffered - OUTPUT_SIDE);
    if (buffered - OUTPUT_SIDE < 255)
      fail($sformatf("all-pass stress: the inputs stalled with %0d candidates queued, 255 expected", buffered - OUTPUT_SIDE));
  endfunction

  // A window of one pair whose downstream side takes three beats, markers first, so that the
  // beats that the port takes beyond its two windows never complete a window.
  task automatic push_single_pair(logic [7:0] tag);
    seg_t ups[$];
    seg_t downs[$];
    beat_t beat;
    stimulus.make_segments(STYLE_ALLPASS, 1, 1, ups, downs);
    push_window(0, tag, ups, 0);
    beat_queue[1].push_back(stimulus.marker_beat(tag, 1'b0));
    beat_queue[1].push_back(stimulus.marker_beat(8'(stimulus.random_word()), 1'b0));
    beat.last = 1'b1;
    beat.data = {8'(stimulus.random_word()), downs[0]};
    beat_queue[1].push_back(beat);
  endtask

  task automatic run_allpass();
    logic [7:0] tag;
    longint accepted;
    longint start;
    longint pairs;
    int up_count;
    int down_count;
    cfg_t cfg;
    cfg = stimulus.wide_set();
    apply_set(cfg);
    tag = 8'(stimulus.random_word());

    pairs = 0;
    for (int w = 0; w < 3; w++) begin
      tag = tag + 8'd1;
      up_count = stimulus.random_range(8, 16);
      down_count = stimulus.random_range(8, 16);
      push_pair(tag, STYLE_ALLPASS, up_count, down_count);
      pairs += up_count * down_count;
    end
    // The random windows may hold more pairs than the block can buffer, so enough of them are
    // sent before the hold to leave the stall among the windows of one pair.
    wait_primitives((pairs - (OUTPUT_SIDE + 255 - 60) > 100) ? int'(pairs - (OUTPUT_SIDE + 255 - 60)) : 100);

    // held output, then the inputs must stop
    // Windows of 144 pairs and one of one upstream segment come to 60 pairs short of the
    // expected stall, and windows of one pair follow, so that the stall falls among them.
    tp_ready_low = 1;
    while (pairs + 144 - primitives_total <= OUTPUT_SIDE + 255 - 60) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_ALLPASS, 12, 12);
      pairs += 144;
    end
    down_count = int'(OUTPUT_SIDE + 255 - 60 - (pairs - primitives_total));
    if (down_count > 0) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_ALLPASS, 1, down_count);
    end
    for (int w = 0; w < 120; w++) begin
      tag = tag + 8'd1;
      push_single_pair(tag);
    end
    for (int w = 0; w < 6; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_ALLPASS, 12, 12);
    end
    wait_cycles(6000);
    check_candidate_fill(cfg);
    accept_forbidden = 1;
    accepted = beats_accepted[0] + beats_accepted[1];
    wait_cycles(3000);
    accept_forbidden = 0;
    if (beat_queue[0].size() == 0 && beat_queue[1].size() == 0)
      fail("all-pass stress: every segment was taken while tp_ready was low");
    tp_ready_low = 0;
    tp_ready_percent = 100;
    start = cycle;
    transfer_cycles.delete();
    record_transfers = 1;
    wait_primitives(1000);
    record_transfers = 0;
    $display("allpass: 1000 queued primitives sent in %0d cycles", cycle - start);
    check_kinematics_rate();

    // many passes, short downstream windows, random ready
    tp_ready_percent = 60;
    for (int w = 0; w < 10; w++) begin
      wait_queue_below(80);
      tag = tag + 8'd1;
      case (w % 5)
        0: push_pair(tag, STYLE_ALLPASS, 60, 3);
        1: push_pair(tag, STYLE_ALLPASS, 33, 1);
        2: push_pair(tag, STYLE_ALLPASS, 9, 2);
        3: push_pair(tag, STYLE_ALLPASS, 1, 30);
        default: push_pair(tag, STYLE_ALLPASS, stimulus.random_range(1, 20), stimulus.random_range(1, 20));
      endcase
    end
    drain();
    check_counters();
  endtask

  task automatic run_main_reset();
    logic [7:0] tag;
    logic [15:0] data;
    cfg_t applied;
    cfg_t edited;
    logic [31:0] words[$];
    int before_request;
    int after_request;
    int after_reload;
    int applies;
    int snapshots;
    int apply_points;

    // apply a set, traffic, counters
    applied = stimulus.random_set();
    tag = 8'(stimulus.random_word());
    apply_and_probe(tag, applied);
    tp_ready_percent = 60;
    for (int w = 0; w < 6; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_DENSE, stimulus.random_range(4, 24), stimulus.random_range(4, 24), 5);
    end
    drain();
    check_counters();

    // edited set never applied, then a reset in the middle of traffic
    edited = stimulus.random_set();
    write_set(edited);
    tp_ready_percent = 50;
    for (int w = 0; w < 8; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_CLUSTER, stimulus.random_range(4, 24), stimulus.random_range(4, 24), 5);
    end
    wait_primitives(25);
    void'(ring_send(ring_word(1'b0, NODE_ID, 8'h04, 16'h0)));
    main_reset(60);
    ring_read(8'h14, data);
    ring_read(ADDR_CONTROL, data);
    ring_read(8'h05, data);
    ring_write(8'h0B, 16'(stimulus.random_word()));
    tag = 8'(stimulus.random_word());
    push_boundary(tag, applied);
    for (int w = 0; w < 6; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_DENSE, stimulus.random_range(4, 24), stimulus.random_range(4, 24), 5);
    end
    words = '{ring_word(1'b0, NODE_ID, 8'h15, 16'h0), ring_word(1'b0, NODE_ID, 8'h04, 16'h0),
              ring_word(1'b0, NODE_ID, 8'h00, 16'h0)};
    main_release(words);
    ring_write(ADDR_CONTROL, 16'h0002);
    wait_snapshot_clear();
    for (int a = ADDR_FIRST_STATUS; a <= ADDR_LAST_STATUS; a++)
      ring_read(8'(a), data);
    drain();
    check_counters();

    // reset while a primitive waits at the port, apply on the first ring word after it
    tp_ready_low = 1;
    for (int w = 0; w < 3; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_CLUSTER, stimulus.random_range(4, 12), stimulus.random_range(4, 12));
    end
    while (tp_valid !== 1'b1)
      @(negedge clk);
    wait_cycles(200);
    main_reset(20);
    tp_ready_low = 0;
    tp_ready_percent = 70;
    tag = 8'(stimulus.random_word());
    for (int w = 0; w < 5; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_DENSE, stimulus.random_range(4, 24), stimulus.random_range(4, 24), 5);
    end
    write_set(edited);
    ring_sync();
    words = '{ring_word(1'b1, NODE_ID, ADDR_CONTROL, 16'h0001)};
    main_release(words);
    wait_apply_clear();
    for (int w = 0; w < 4; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_DENSE, stimulus.random_range(4, 24), stimulus.random_range(4, 24), 5);
    end
    drain();
    check_counters();

    // a second main reset at points of the first one's reload handshake and after it
    words = '{ring_word(1'b0, NODE_ID, ADDR_ID, 16'h0)};
    before_request = 0;
    after_request = 0;
    after_reload = 0;
    for (int offset = 1; offset <= ring_in_cycles(SECOND_RESET_RING); offset += 2) begin
      main_reset(4);
      main_release(words);
      wait_cycles(offset);
      main_reset(2 + offset % 7);
      if (!fall_reload_pending)
        after_reload++;
      else if (fall_before_request)
        before_request++;
      else
        after_request++;
      main_release(words);
      while (bt_ready !== 1'b1)
        @(negedge clk);
      tag = tag + 8'd1;
      push_pair(tag, STYLE_DENSE, 6, 6, 5);
    end
    $display("main_reset: second resets %0d before the reload request left the ring side, %0d after, %0d after the reload",
      before_request, after_request, after_reload);
    if (before_request < SECOND_RESET_LEAST || after_request < SECOND_RESET_LEAST || after_reload < SECOND_RESET_LEAST)
      fail($sformatf("the second main resets did not fall across the reload handshake (%0d before its request, %0d after, %0d after the reload)",
        before_request, after_request, after_reload));
    drain();
    check_counters();

    // reads while the reload is sent, then an apply once busy clears
    // An apply command while the reload holds apply busy has no effect, and the
    // ring cycle in which the reload sets busy is not known here, so the command
    // waits for busy to clear.
    main_reset(10);
    edited = stimulus.random_set();
    write_set(edited);
    words = '{ring_word(1'b0, NODE_ID, 8'h04, 16'h0), ring_word(1'b0, NODE_ID, 8'h05, 16'h0),
              ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)};
    main_release(words);
    while (bt_ready !== 1'b1)
      @(negedge clk);
    wait_apply_clear();
    ring_write(ADDR_CONTROL, 16'h0001);
    wait_apply_clear();
    tag = 8'(stimulus.random_word());
    for (int w = 0; w < 4; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_DENSE, stimulus.random_range(4, 24), stimulus.random_range(4, 24), 5);
    end
    drain();
    check_counters();

    // the shortest main reset at every point of an apply and a snapshot
    // The ring side of both handshakes leaves the main reset two ring_clk cycles after the main
    // side, so that an acknowledge from before the reset is never taken for the new request. An
    // apply in progress must complete as the reload, and a snapshot in progress must return the
    // counters as they are after the reset.
    tag = 8'(stimulus.random_word());
    applies = 0;
    snapshots = 0;
    apply_points = 0;
    for (int offset = 0; offset < ring_in_cycles(SHORT_RESET_RING); offset++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_CLUSTER, 3, 3);
      drain(300);
      write_set(stimulus.random_set());
      ring_sync();
      ring_write(ADDR_CONTROL, (offset % 2 == 0) ? 16'h0003 : 16'h0002);
      apply_points += (offset % 2 == 0);
      for (int k = 0; k < 40; k++)
        void'(ring_send(ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)));
      wait_cycles(offset);
      apply_at_reset = AT_RESET_UNKNOWN;
      snapshot_at_reset = AT_RESET_UNKNOWN;
      main_pulse();
      ring_sync();
      applies += (offset % 2 == 0 && apply_at_reset == AT_RESET_BUSY);
      snapshots += (snapshot_at_reset == AT_RESET_BUSY);
      wait_snapshot_clear();
      wait_apply_clear();
      for (int a = ADDR_FIRST_STATUS; a <= ADDR_LAST_STATUS; a++)
        ring_read(8'(a), data);
    end
    $display("main_reset: an apply in progress at %0d of %0d and a snapshot at %0d of %0d shortest resets", applies, apply_points,
      snapshots, ring_in_cycles(SHORT_RESET_RING));
    if (applies == 0 || snapshots == 0 || applies == apply_points || snapshots == ring_in_cycles(SHORT_RESET_RING))
      fail("the shortest main resets did not cross the apply and snapshot handshakes");
    tag = tag + 8'd1;
    push_pair(tag, STYLE_CLUSTER, 4, 4);
    drain();
    check_counters();
  endtask

  // resets of either domain at random points of random traffic
  task automatic run_resets();
    logic [7:0] tag;
    logic [15:0] data;
    logic [31:0] words[$];
    int styles[4];
    styles = '{STYLE_DENSE, STYLE_CLUSTER, STYLE_WIDE, STYLE_SPARSE};
    tag = 8'(stimulus.random_word());
    for (int round = 0; round < 10; round++) begin
      if (round % 3 == 0)
        apply_and_probe(tag, (round % 2 == 0) ? stimulus.random_set() : stimulus.wide_set());
      tp_ready_percent = stimulus.random_range(30, 100);
      offer_percent[0] = stimulus.random_range(50, 100);
      offer_percent[1] = stimulus.random_range(50, 100);
      for (int w = stimulus.random_range(3, 8); w > 0; w--) begin
        tag = tag + 8'(stimulus.random_range(1, 3));
        push_pair(tag, styles[stimulus.random_range(0, 3)], stimulus.random_range(1, 30), stimulus.random_range(1, 30), 5);
      end
      wait_cycles(stimulus.random_range(100, 2500));
      words.delete();
      for (int k = stimulus.random_range(1, 4); k > 0; k--)
        words.push_back(ring_word(stimulus.chance(30), NODE_ID, 8'(stimulus.random_range(4, 13)), 16'(stimulus.random_word())));
      if (round % 2 == 0) begin
        main_reset(stimulus.random_range(1, 40));
        tag = 8'(stimulus.random_word());
        for (int w = stimulus.random_range(1, 3); w > 0; w--) begin
          tag = tag + 8'd1;
          push_pair(tag, styles[stimulus.random_range(0, 3)], stimulus.random_range(1, 20), stimulus.random_range(1, 20), 5);
        end
        main_release(words);
      end else begin
        ring_reset(stimulus.random_range(1, 5), words);
        for (int a = 4; a <= 13; a++)
          ring_read(8'(a), data);
      end
    end
    tag = tag + 8'd1;
    push_pair(tag, STYLE_CLUSTER, 4, 4);
    drain();
    check_counters();
  endtask

  // a set waits while candidates of the idle bank are queued behind a held port
  task automatic hold_idle_bank(ref logic [7:0] tag, input cfg_t second, input cfg_t third);
    logic [15:0] data;
    tp_ready_low = 1;
    tag = tag + 8'd1;
    push_pair(tag, STYLE_ALLPASS, 19, 19);
    wait_inputs_taken();
    apply_set(second);
    tag = tag + 8'd1;
    push_pair(tag, STYLE_ALLPASS, 2, 4);
    wait_inputs_taken();
    wait_cycles(4000);
    started_by($realtime);
    apply_set(third, 0);
    apply_hold_known = 1;
    for (int k = 0; k < 20; k++) begin
      ring_read(ADDR_CONTROL, data);
      wait_cycles(100);
    end
  endtask

  // the one set that the open window can have used, -1 if there are several
  function automatic int window_set();
    int found;
    found = -1;
    for (int c = 0; c < candidate_set.size(); c++)
      if (window_open && candidate_alive[c] && candidate_length[c] == matched) begin
        if (found >= 0)
          return -1;
        found = candidate_set[c];
      end
    return found;
  endfunction

  // A ring reset at points across the acknowledge of an apply. Close before the acknowledge
  // the apply may be cancelled or complete, so the window after it may use the old set or the
  // new one, but one whole set. The sweep must see both.
  task automatic ring_reset_across_apply(ref logic [7:0] tag);
    int id;
    int applied;
    int used;
    int completed;
    real after_ns;
    real first_ns;
    real step_ns;
    completed = 0;
    first_ns = APPLY_RESET_FIRST_RING * ring_period_ns;
    step_ns = APPLY_RESET_STEP_CYCLES * period_ns;
    for (int step = 0; step < APPLY_RESET_STEPS; step++) begin
      apply_set(masses_set());
      masses_window(tag);
      write_set(masses_set());
      ring_sync();
      id = ring_send(ring_word(1'b1, NODE_ID, ADDR_CONTROL, 16'h0001));
      while (ring_sent_id != id)
        @(negedge clk);
      applied = apply_set_index[apply_sequence];
      after_ns = first_ns + real'(step) * step_ns;
      ring_reset_after(ring_sent_edge, after_ns, 2);
      wait_ring_cycles(4);
      masses_window(tag);
      used = window_set();
      if (used < 0)
        fail("the window after a ring reset across an apply matches both sets");
      if (used == applied)
        completed++;
      if (trace)
        $display("%0.1f ns ring reset %0.1f ns after the apply command: apply %s", $realtime, after_ns,
          (used == applied) ? "completed" : "cancelled");
    end
    $display("ring_reset: %0d of %0d applies completed across a ring reset", completed, APPLY_RESET_STEPS);
    if (completed == 0 || completed == APPLY_RESET_STEPS)
      fail($sformatf("ring resets from %0.1f to %0.1f ns after an apply command did not cross its acknowledge (%0d of %0d completed)",
        first_ns, first_ns + real'(APPLY_RESET_STEPS - 1) * step_ns, completed,
        APPLY_RESET_STEPS));
  endtask

  // A ring reset at points of the reload after a main reset, with a set other than the
  // defaults applied before. The readies stay low until the reload completes, and the
  // windows after it are cut with the defaults, or with the old set where the readies rose
  // during the ring reset.
  task automatic ring_reset_in_reload(ref logic [7:0] tag);
    logic [31:0] words[$];
    real after_ns;
    real first_ns;
    real ready_ns;
    real earliest_ns;
    real latest_ns;
    longint first_edge;
    int points;
    int completed_before;
    int defaulted_before;
    completed_before = reloads_completed;
    defaulted_before = reloads_defaulted;
    reload_latest = 0;
    for (int step = 0; step < RELOAD_RESET_STEPS; step++) begin
      apply_set(masses_set());
      masses_window(tag);
      main_reset(10);
      main_release(words);
      after_ns = real'(step) * RELOAD_RESET_STEP_RING * ring_period_ns;
      ring_reset_after(ring_negedges + 1, after_ns, 2 + step % 3);
      tag = tag + 8'd1;
      push_boundary(tag, DEFAULT_CONSTANTS);
      masses_window(tag);
    end
    $display("ring_reset: %0d reloads sent again with the defaults after a ring reset, the last %0d ring_clk edges after it ended, %0d completed during it",
      reloads_defaulted - defaulted_before, reload_latest, reloads_completed - completed_before);
    if (reloads_defaulted - defaulted_before < RELOAD_RESET_STEPS / 2)
      fail($sformatf("only %0d of %0d ring resets fell in the reload after a main reset", reloads_defaulted - defaulted_before,
        RELOAD_RESET_STEPS));

    // The same in steps of half a clk cycle ahead of the readies of an undisturbed reload,
    // from the falling edge of ring_clk after the first rising edge that follows the main
    // domain's release, to which the reload's request is timed.
    earliest_ns = 1.0e9;
    latest_ns = 0.0;
    for (int measure = 0; measure < RELOAD_MEASURES; measure++) begin
      apply_set(masses_set());
      masses_window(tag);
      main_reset(10);
      main_release(words);
      while (release_posedges_left > 0 || ring_posedges <= domain_release_edge)
        @(negedge clk);
      first_edge = ring_negedges + 1;
      first_ns = -1.0;
      while (bt_ready !== 1'b1 || sp_ready !== 1'b1) begin
        @(negedge clk);
        if (first_ns < 0.0 && ring_negedges >= first_edge)
          first_ns = ring_negedge_ns;
      end
      ready_ns = $realtime - first_ns;
      earliest_ns = (ready_ns < earliest_ns) ? ready_ns : earliest_ns;
      latest_ns = max_real(latest_ns, ready_ns);
      wait_reload_done();
    end
    completed_before = reloads_completed;
    defaulted_before = reloads_defaulted;
    points = int'($ceil((latest_ns - earliest_ns) / (0.5 * period_ns))) + 2 * RELOAD_NEAR_CYCLES;
    for (int step = 0; step < points; step++) begin
      apply_set(masses_set());
      masses_window(tag);
      main_reset(10);
      main_release(words);
      while (release_posedges_left > 0 || ring_posedges <= domain_release_edge)
        @(negedge clk);
      after_ns = earliest_ns - real'(RELOAD_NEAR_CYCLES) * period_ns + real'(step) * 0.5 * period_ns;
      ring_reset_after(ring_negedges + 1, after_ns, 2 + step % 3);
      tag = tag + 8'd1;
      push_boundary(tag, DEFAULT_CONSTANTS);
      masses_window(tag);
    end
    $display("ring_reset: readies %0.1f to %0.1f ns after the reload's reference edge; of %0d ring resets ahead of them %0d sent the defaults again and %0d let the reload complete",
      earliest_ns, latest_ns, points, reloads_defaulted - defaulted_before, reloads_completed - completed_before);
    if (reloads_defaulted == defaulted_before || reloads_completed == completed_before)
      fail($sformatf("ring resets from %0d clk cycles before the readies of a reload did not cross its acknowledge (%0d sent the defaults again, %0d completed)",
        RELOAD_NEAR_CYCLES, reloads_defaulted - defaulted_before, reloads_completed - completed_before));
  endtask

  task automatic run_ring_reset();
    logic [7:0] tag;
    logic [15:0] data;
    logic [31:0] words[$];
    cfg_t sets[4];
    int length;
    int points;
    int id;

    for (int k = 0; k < 4; k++)
      sets[k] = stimulus.wide_set();
    sets[0].mk2 = DEFAULT_CONSTANTS.mk2;

    // ring reset alone in mid-traffic, words in its first cycles
    tag = 8'(stimulus.random_word());
    apply_set(sets[0]);
    tp_ready_percent = 60;
    for (int w = 0; w < 8; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_WIDE, stimulus.random_range(4, 24), stimulus.random_range(4, 24), 5);
    end
    wait_primitives(20);
    words = '{ring_word(1'b1, NODE_ID, 8'h04, 16'h1234), ring_word(1'b0, NODE_ID, 8'h04, 16'h0),
              ring_word(1'b0, NODE_ID, 8'h00, 16'h0), ring_word(1'b0, NODE_ID, 8'h04, 16'h0),
              ring_word(1'b0, NODE_ID, 8'h05, 16'h0), ring_word(1'b0, NODE_ID, 8'h14, 16'h0),
              ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0), ring_word(1'b0, 6'h2A, 8'h04, 16'h5555)};
    ring_reset(3, words);
    for (int a = 0; a < 22; a++)
      ring_read(8'(a), data);
    drain();

    // ring reset cancels an apply that waits for the idle bank
    hold_idle_bank(tag, sets[1], sets[2]);
    words = '{ring_word(1'b0, NODE_ID, 8'h00, 16'h0), ring_word(1'b0, NODE_ID, 8'h0B, 16'h0),
              ring_word(1'b0, NODE_ID, 8'h0B, 16'h0), ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)};
    ring_reset(4, words, 1);
    tp_ready_low = 0;
    tp_ready_percent = 80;
    wait_inputs_taken();
    wait_cycles(3000);
    for (int w = 0; w < 3; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_ALLPASS, stimulus.random_range(2, 6), stimulus.random_range(2, 6));
    end
    drain();

    // ring reset shortly after an apply command
    apply_set(sets[3], 0);
    for (int w = 0; w < 4; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_ALLPASS, stimulus.random_range(2, 8), stimulus.random_range(2, 8));
    end
    wait_ring_cycles(stimulus.random_range(0, 5));
    words = '{ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)};
    ring_reset(2, words);
    for (int w = 0; w < 3; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_ALLPASS, stimulus.random_range(2, 8), stimulus.random_range(2, 8));
    end
    drain();
    check_counters();

    // ring reset during a snapshot leaves the status registers at their defaults
    busy_length(16'h0002, length);
    points = length - SNAPSHOT_FIRST_EDGE + 2;
    $display("ring_reset: a snapshot takes %0d ring_clk cycles, the ring resets fall at edges %0d to %0d", length,
      SNAPSHOT_FIRST_EDGE, SNAPSHOT_FIRST_EDGE + points - 1);
    if (length <= SNAPSHOT_FIRST_EDGE || SNAPSHOT_FIRST_EDGE + points - 1 < length)
      fail($sformatf("ring resets at edges %0d to %0d of a snapshot of %0d cycles do not run from inside it to its end",
        SNAPSHOT_FIRST_EDGE, SNAPSHOT_FIRST_EDGE + points - 1, length));
    for (int k = 0; k < points; k++) begin
      ring_sync();
      id = ring_send(ring_word(1'b1, NODE_ID, ADDR_CONTROL, 16'h0002));
      while (ring_sent_id < id)
        @(negedge clk);
      words = '{ring_word(1'b0, NODE_ID, 8'h00, 16'h0)};
      ring_reset_at_edge(ring_sent_edge + SNAPSHOT_FIRST_EDGE + k, stimulus.random_range(1, 3), words);
      wait_ring_cycles(3);
      for (int a = ADDR_FIRST_STATUS; a <= ADDR_LAST_STATUS; a++)
        ring_read(8'(a), data);
      ring_read(ADDR_CONTROL, data);
      wait_ring_cycles(20);
      for (int a = ADDR_FIRST_STATUS; a <= ADDR_LAST_STATUS; a++)
        ring_read(8'(a), data);
    end
    check_counters();

    ring_reset_across_apply(tag);
    ring_reset_in_reload(tag);
    drain();
    check_counters();

    // a main reset now reloads the defaults
    main_reset(30);
    tag = 8'(stimulus.random_word());
    push_boundary(tag, DEFAULT_CONSTANTS);
    for (int w = 0; w < 6; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_CLUSTER, stimulus.random_range(2, 12), stimulus.random_range(2, 12), 5);
    end
    words = '{ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)};
    main_release(words);
    drain();
    check_counters();
  endtask

  task automatic run_ring();
    logic [15:0] data;
    logic [31:0] word;
    logic [7:0] tag;
    logic [7:0] unused[$];
    logic [5:0] node;

    // reset values of the whole map
    for (int a = 0; a < 22; a++)
      ring_read(8'(a), data);

    // every constant written and read back, back to back
    for (int round = 0; round < 4; round++) begin
      for (int a = 4; a <= 13; a++)
        ring_write(8'(a), 16'(stimulus.random_word()));
      for (int a = 4; a <= 13; a++)
        ring_read(8'(a), data);
    end
    for (int a = 4; a <= 13; a++) begin
      ring_write(8'(a), 16'hFFFF);
      ring_read(8'(a), data);
      ring_write(8'(a), 16'h0000);
      ring_read(8'(a), data);
    end

    // read-only registers take no write
    ring_write(ADDR_ID, 16'(stimulus.random_word()));
    ring_write(ADDR_REVISION, 16'(stimulus.random_word()));
    for (int a = ADDR_FIRST_STATUS; a <= ADDR_LAST_STATUS; a++)
      ring_write(8'(a), 16'(stimulus.random_word()));
    for (int a = 0; a < 22; a++)
      ring_read(8'(a), data);

    // unknown addresses, other nodes and words already done pass unchanged
    unused = '{8'h03, 8'h0E, 8'h0F, 8'h16, 8'h17, 8'h1F, 8'h20, 8'h24, 8'h40, 8'h81, 8'hC4, 8'hFF};
    foreach (unused[i]) begin
      void'(ring_send(ring_word(1'b1, NODE_ID, unused[i], 16'(stimulus.random_word()))));
      void'(ring_send(ring_word(1'b0, NODE_ID, unused[i], 16'(stimulus.random_word()))));
    end
    for (int k = 0; k < 40; k++) begin
      node = 6'(stimulus.random_word());
      if (node == NODE_ID)
        node = node ^ 6'(1 << stimulus.random_range(0, 5));
      void'(ring_send(ring_word(stimulus.random_word() % 2, node, 8'(stimulus.random_range(0, 21)), 16'(stimulus.random_word()))));
    end
    for (int k = 0; k < 6; k++)
      void'(ring_send(ring_word(1'b1, NODE_ID ^ 6'(1 << k), 8'h04, 16'(stimulus.random_word()))));
    for (int k = 0; k < 20; k++) begin
      word = ring_word(stimulus.random_word() % 2, NODE_ID, 8'(stimulus.random_range(0, 21)), 16'(stimulus.random_word()));
      word[30] = 1'b1;
      void'(ring_send(word));
    end
    for (int a = 0; a < 22; a++)
      ring_read(8'(a), data);

    // random words, gaps between some
    for (int k = 0; k < 300; k++) begin
      word = stimulus.random_word();
      if (stimulus.chance(70)) begin
        word[30] = stimulus.chance(10);
        word[29:24] = stimulus.chance(85) ? NODE_ID : 6'(stimulus.random_word());
        word[23:16] = 8'(stimulus.random_range(0, 23));
      end
      if (word[31] && word[29:24] == NODE_ID && word[23:16] == ADDR_CONTROL)
        word[31] = 1'b0;
      void'(ring_send(word));
      if (stimulus.chance(20))
        wait_ring_cycles(stimulus.random_range(1, 3));
    end
    ring_sync();

    // commands with unused bits, a snapshot of an idle block
    ring_write(ADDR_CONTROL, 16'hFFFC);
    ring_read(ADDR_CONTROL, data);
    check_counters();

    // snapshots during traffic
    apply_set(stimulus.random_set());
    tag = 8'(stimulus.random_word());
    tp_ready_percent = 70;
    for (int w = 0; w < 10; w++) begin
      tag = tag + 8'(stimulus.random_range(1, 2));
      push_pair(tag, STYLE_DENSE, stimulus.random_range(2, 20), stimulus.random_range(2, 20), 10);
    end
    for (int k = 0; k < 3; k++) begin
      wait_primitives(10);
      ring_sync();
      ring_write(ADDR_CONTROL, 16'h0002);
      ring_write(ADDR_CONTROL, 16'h0002);
      wait_snapshot_clear();
      for (int a = ADDR_FIRST_STATUS; a <= ADDR_LAST_STATUS; a++)
        ring_read(8'(a), data);
      for (int a = ADDR_FIRST_STATUS; a <= ADDR_LAST_STATUS; a++)
        ring_read(8'(a), data);
    end
    drain();

    // apply and snapshot in one write
    write_set(stimulus.random_set());
    ring_write(ADDR_CONTROL, 16'h0003);
    ring_read(ADDR_CONTROL, data);
    wait_snapshot_clear();
    wait_apply_clear();
    for (int a = ADDR_FIRST_STATUS; a <= ADDR_LAST_STATUS; a++)
      ring_read(8'(a), data);
    for (int w = 0; w < 4; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_DENSE, stimulus.random_range(2, 20), stimulus.random_range(2, 20), 10);
    end
    drain();
    check_counters();
  endtask

  task automatic run_apply();
    logic [7:0] tag;
    logic [15:0] data;
    cfg_t sets[4];
    cfg_t late;
    int used;
    int with_c;
    int with_b;
    longint edge_offset;
    int delay;

    // applies at random points of continuous traffic
    tag = 8'(stimulus.random_word());
    tp_ready_percent = 80;
    fork
      begin
        for (int w = 0; w < 40; w++) begin
          wait_queue_below(40);
          tag = tag + 8'(stimulus.random_range(1, 2));
          push_pair(tag, stimulus.chance(50) ? STYLE_CLUSTER : STYLE_DENSE, stimulus.random_range(4, 30), stimulus.random_range(4, 30), 5);
        end
      end
      begin
        for (int k = 0; k < 7; k++) begin
          wait_cycles(stimulus.random_range(200, 1500));
          apply_and_probe(tag, stimulus.random_set());
        end
      end
    join
    drain();
    check_counters();

    // applies back to back while small windows stream through
    tp_ready_percent = 100;
    fork
      begin
        for (int w = 0; w < 60; w++) begin
          wait_queue_below(20);
          tag = tag + 8'd1;
          push_pair(tag, STYLE_CLUSTER, stimulus.random_range(2, 8), stimulus.random_range(2, 8));
        end
      end
      begin
        for (int k = 0; k < 24; k++)
          apply_set(stimulus.chance(50) ? stimulus.random_set() : stimulus.wide_set());
      end
    join
    drain();

    // next set written while busy, its command on the first word after busy clears
    fork
      begin
        for (int w = 0; w < 50; w++) begin
          seg_t ups[$];
          seg_t downs[$];
          int up_count;
          int down_count;
          wait_queue_below(20);
          tag = tag + 8'd1;
          up_count = stimulus.random_range(6, 10);
          down_count = stimulus.random_range(8, 16);
          stimulus.make_segments(STYLE_SPARSE, up_count, down_count, ups, downs);
          downs[down_count - 1] = stimulus.related_segment(ups[up_count - 1], 3000, 1000, 20000, 1000000, 3, 0);
          downs[down_count - 2] = stimulus.related_segment(ups[up_count - 2], 3000, 1000, 20000, 1000000, 3, 0);
          push_window(0, tag, ups, 0);
          push_window(1, tag, downs, 0);
        end
      end
      begin
        apply_set(stimulus.random_set(), 0);
        for (int k = 0; k < 30; k++) begin
          write_set(stimulus.random_set());
          wait_apply_clear();
          wait_ring_cycles(stimulus.random_range(0, 2));
          ring_write(ADDR_CONTROL, 16'h0001);
        end
        wait_apply_clear();
      end
    join
    drain();

    // a second apply waits for the queued candidates of the idle bank
    for (int k = 0; k < 4; k++)
      sets[k] = stimulus.wide_set();
    apply_set(sets[0]);
    hold_idle_bank(tag, sets[1], sets[2]);
    write_set(sets[3]);
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_read(ADDR_CONTROL, data);
    for (int k = 0; k < 10; k++) begin
      wait_cycles(100);
      ring_read(ADDR_CONTROL, data);
    end
    apply_hold_known = 0;
    tp_ready_low = 0;
    tp_ready_percent = 100;
    wait_apply_clear();
    for (int w = 0; w < 3; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_ALLPASS, stimulus.random_range(2, 6), stimulus.random_range(2, 6));
    end
    drain();
    for (int a = 4; a <= 13; a++)
      ring_read(8'(a), data);

    // the values written while busy take effect with their own apply
    ring_write(ADDR_CONTROL, 16'h0001);
    wait_apply_clear();
    for (int w = 0; w < 3; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_ALLPASS, stimulus.random_range(2, 6), stimulus.random_range(2, 6));
    end
    drain();
    check_counters();

    // an apply copied at each point of the end of a window, on both banks
    find_crossing(tag);
    with_c = 0;
    with_b = 0;
    for (int step = 0; step < WINDOW_END_EDGES * copy_steps_per_edge(); step++) begin
      copy_aim(step, edge_offset, delay);
      apply_at_window_end(tag, edge_offset - 1, delay, step % 2 != 0, used);
      with_c += (used == 1);
      with_b += (used == 0);
    end
    $display("apply: window two cut with C in %0d and with B in %0d rounds of the window-end sweep", with_c, with_b);
    if (with_c < CROSSING_LEAST || with_b < CROSSING_LEAST)
      fail($sformatf("the applies of C did not cross the start of window two (%0d rounds with C, %0d with B)", with_c, with_b));
    drain();
    check_counters();
  endtask

  // The command of B, the values of C written behind it, and the edges of B's command and of
  // the last read that shows it busy
  task automatic b_command(cfg_t next, output longint command_edge, output longint busy_edge);
    int id;
    id = ring_send(ring_word(1'b1, NODE_ID, ADDR_CONTROL, 16'h0001));
    write_set(next);
    while (ring_sent_id < id)
      @(negedge clk);
    command_edge = ring_sent_edge_of(id);
    wait_apply_clear_edge(busy_edge);
  endtask

  // Set A cuts window one and set B, applied while it runs, starts with window two. Set C is
  // applied at a point near the end of window one that the step moves. Before window two
  // starts it goes to the bank of B, which waits to be switched in, and after that to the bank
  // of A, which must wait until the last pairs of window one are cut and finished with A.
  // The sets share their cuts and differ in masses, so every pair passes or fails alike and
  // a primitive shows the set that finished it.
  task automatic apply_at_window_end(ref logic [7:0] tag, input longint edge_offset, input int delay, input bit swap_banks,
    output int used);
    cfg_t sets[3];
    seg_t ups[$];
    seg_t downs[$];
    longint target;
    longint taken;
    longint start_edge;
    longint command_edge;
    longint b_edge;
    longint b_busy;
    int first;
    int found;
    int c_index;
    for (int k = 0; k < 3; k++)
      sets[k] = masses_set();
    apply_set(sets[0]);
    write_set(sets[1]);

    ring_sync();
    first = model.paired.size();
    start_edge = ring_negedges;
    command_edge = start_edge + edge_offset;
    wait_cycles(delay);

    // one upstream segment against 192 downstream ones, every 48th a daughter at a small angle,
    // so that each candidate is finished before the next and only the last is on its way at the end
    ups.delete();
    downs.delete();
    ups.push_back(stimulus.random_segment(20000, 3000, 3000, 9000));
    for (int j = 0; j < 192; j++)
      if (j % 48 == 47)
        downs.push_back(stimulus.related_segment(ups[0], 3000, 200, 12000, 60000, 4, 0));
      else
        downs.push_back(stimulus.random_segment(20000, 3000, 500, 8000));
    tag = tag + 8'd1;
    push_window(0, tag, ups, 0);
    push_window(1, tag, downs, 0);
    target = beats_accepted[1] + 192;
    downs.delete();
    for (int j = 0; j < 12; j++)
      downs.push_back(stimulus.related_segment(ups[0], 3000, 200, 12000, 60000, 4, 0));
    tag = tag + 8'd1;
    push_window(0, tag, ups, 0);
    push_window(1, tag, downs, 0);

    while (beats_accepted[1] < target)
      @(negedge clk);
    taken = cycle;
    b_command(sets[2], b_edge, b_busy);
    if (trace)
      $display("%0.1f ns set B applied in %0d cycles", $realtime, cycle - taken);
    // the idle bank is free, so the copy must not wait for the pairs of window one
    if (b_busy - b_edge >= APPLY_FREE_CLEAR)
      fail($sformatf("set B still applying %0d ring_clk cycles after its command, with no pair or candidate on the idle bank",
        b_busy - b_edge));
    if (ring_negedges >= command_edge - 1)
      fail($sformatf("set B was still being applied %0d cycles after its command, with no pair or candidate on the idle bank",
        cycle - taken));
    while (ring_negedges < command_edge - 1)
      @(negedge clk);
    wait_cycles(1);
    ring_write(ADDR_CONTROL, 16'h0001);
    if (trace)
      $display("%0.1f ns set C commanded at ring_clk edge %0d after the round began, windows %0d cycles late", $realtime,
        command_edge - start_edge, delay);
    wait_apply_clear();
    c_index = apply_set_index[apply_sequence];

    // a window that takes up C, so that the next round uses the other bank for A
    if (swap_banks) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_CLUSTER, 2, 3);
    end
    drain(300);
    found = closed_set.exists(first + 1) ? closed_set[first + 1] : window_set();
    used = (found == c_index) ? 1 : (found == c_index - 1) ? 0 : -1;
    if (trace)
      $display("%0.1f ns window two cut with set %0d, C is set %0d", $realtime, found, c_index);
  endtask

  // As in apply_at_window_end, C is commanded at a point that moves across the start of window
  // two, here a window of eight passes. Set D follows once every primitive of window one has
  // been sent, when the bank of A is idle and free whichever set window two took, so D must
  // clear within APPLY_FREE_CLEAR ring_clk cycles. A copy of C that lands in the bank of B as
  // window two starts on that bank leaves the block taking window two's bank for the idle one,
  // and D then waits for window two to end.
  task automatic copy_at_window_start(ref logic [7:0] tag, input longint edge_offset, input int delay, output int used,
    output int cleared);
    cfg_t sets[4];
    seg_t ups[$];
    seg_t downs[$];
    logic [63:0] words[$];
    logic [32:0] result;
    int reads[$];
    int first;
    longint base;
    longint target;
    longint start_edge;
    longint command_edge;
    longint b_edge;
    longint b_busy;
    for (int k = 0; k < 4; k++)
      sets[k] = masses_set();
    apply_set(sets[0]);
    write_set(sets[1]);
    base = primitives_total;
    first = model.paired.size();

    ring_sync();
    start_edge = ring_negedges;
    command_edge = start_edge + edge_offset;
    wait_cycles(delay);

    // window one as in apply_at_window_end, window two of 8 x 100 pairs with four daughters
    ups.delete();
    downs.delete();
    ups.push_back(stimulus.random_segment(20000, 3000, 3000, 9000));
    for (int j = 0; j < 192; j++)
      if (j % 48 == 47)
        downs.push_back(stimulus.related_segment(ups[0], 3000, 200, 12000, 60000, 4, 0));
      else
        downs.push_back(stimulus.random_segment(20000, 3000, 500, 8000));
    tag = tag + 8'd1;
    push_window(0, tag, ups, 0);
    push_window(1, tag, downs, 0);
    target = beats_accepted[1] + 192;
    ups.delete();
    downs.delete();
    for (int i = 0; i < 8; i++)
      ups.push_back(stimulus.random_segment(20000, 3000, 3000, 9000));
    for (int j = 0; j < 100; j++)
      if (j % 25 == 0)
        downs.push_back(stimulus.related_segment(ups[2 * (j / 25)], 3000, 200, 12000, 60000, 4, 0));
      else
        downs.push_back(stimulus.random_segment(20000, 3000, 500, 8000));
    tag = tag + 8'd1;
    push_window(0, tag, ups, 0);
    push_window(1, tag, downs, 0);

    while (beats_accepted[1] < target)
      @(negedge clk);
    b_command(sets[2], b_edge, b_busy);
    if (b_busy - b_edge >= APPLY_FREE_CLEAR)
      fail($sformatf("set B still applying %0d ring_clk cycles after its command, with no pair or candidate on the idle bank",
        b_busy - b_edge));
    if (ring_negedges >= command_edge - 1)
      fail("set B was still being applied at the command of set C, with no pair or candidate on the idle bank");
    while (ring_negedges < command_edge - 1)
      @(negedge clk);
    wait_cycles(1);
    ring_write(ADDR_CONTROL, 16'h0001);
    write_set(sets[3]);
    wait_apply_clear();

    // D once window one has left the block, with back-to-back reads of CONTROL
    model.window_primitives(first, sets[0], words);
    while (primitives_total < base + words.size())
      @(negedge clk);
    ring_sync();
    reads.push_back(ring_send(ring_word(1'b1, NODE_ID, ADDR_CONTROL, 16'h0001)));
    for (int k = 0; k < APPLY_FREE_CLEAR; k++)
      reads.push_back(ring_send(ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)));
    cleared = -1;
    foreach (reads[k]) begin
      ring_wait(reads[k], result);
      if (k > 0 && cleared < 0 && !result[0])
        cleared = k;
    end
    if (cleared < 0)
      fail($sformatf("set D still applying %0d ring_clk cycles after its command, with window one sent and its bank idle",
        APPLY_FREE_CLEAR));
    wait_apply_clear();
    drain(300);
    used = window_set();
    if (trace)
      $display("%0.1f ns copy of C %0d cycles late: window two cut with set %0d, D cleared after %0d ring_clk cycles", $realtime,
        delay, used, cleared);
  endtask

  task automatic run_copy_at_start();
    logic [7:0] tag;
    int used;
    int cleared;
    int with_c;
    int with_b;
    int latest;
    longint edge_offset;
    int delay;
    tag = 8'(stimulus.random_word());
    find_crossing(tag);
    with_c = 0;
    with_b = 0;
    latest = 0;
    for (int step = 0; step < START_COPY_TIMES * copy_steps_per_edge(); step++) begin
      copy_aim(step % copy_steps_per_edge(), edge_offset, delay);
      copy_at_window_start(tag, edge_offset, delay, used, cleared);
      if (used == set_values.size() - 2)
        with_c++;
      else if (used == set_values.size() - 3)
        with_b++;
      if (cleared > latest)
        latest = cleared;
    end
    $display("copy_at_start: window two cut with C in %0d rounds and with B in %0d, D cleared within %0d ring_clk cycles",
      with_c, with_b, latest);
    if (with_c < CROSSING_LEAST || with_b < CROSSING_LEAST)
      fail($sformatf("the copies of C did not cross the start of window two (%0d rounds with C, %0d with B)", with_c, with_b));
    check_counters();
  endtask

  // both reset pins low, the ring's first, so that the reload after them sends the defaults
  task automatic both_resets_low(bit cancel_certain);
    ring_sync();
    ring_tx_hold = 1;
    apply_cancel_certain = cancel_certain;
    ring_release_allowed = 0;
    ring_reset_request = 1;
    while (ring_rst_n !== 1'b0)
      @(negedge ring_clk);
    main_reset(1);
  endtask

  // the same with the ring's pin falling at falling edge number ring_edge of ring_clk
  task automatic both_resets_low_at(longint ring_edge);
    ring_tx_hold = 1;
    apply_cancel_certain = 0;
    ring_release_allowed = 0;
    ring_reset_edge = ring_edge;
    ring_reset_request = 1;
    while (ring_rst_n !== 1'b0)
      @(negedge ring_clk);
    ring_reset_edge = -1;
    main_reset(1);
  endtask

  // the ring's pin first, then the main one once the ring's first words are out
  task automatic both_resets_release(logic [31:0] ring_words[$], logic [31:0] main_words[$]);
    wait_cycles(TEST_MODE_SETTLE + 1);
    wait_ring_cycles(TEST_MODE_SETTLE + 1);
    foreach (ring_words[i])
      void'(ring_send(ring_words[i]));
    ring_release_allowed = 1;
    while (ring_rst_n !== 1'b1)
      @(negedge ring_clk);
    wait_ring_cycles(3);
    main_release(main_words);
  endtask

  task automatic flip_test_mode(bit value, int clk_cycles);
    wait_cycles(clk_cycles);
    test_mode = value;
  endtask

  // after both resets: the defaults in the ring, the reload, cuts with the defaults, then an apply
  task automatic check_after_both(ref logic [7:0] tag);
    logic [15:0] data;
    for (int a = 0; a < 22; a++)
      ring_read(8'(a), data);
    tag = tag + 8'd1;
    push_boundary(tag, DEFAULT_CONSTANTS);
    for (int w = 0; w < 4; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_DENSE, stimulus.random_range(4, 16), stimulus.random_range(4, 16), 5);
    end
    drain();
    check_counters();
    apply_and_probe(tag, stimulus.random_set());
    drain();
  endtask

  task automatic run_test_mode();
    logic [7:0] tag;
    logic [15:0] data;
    logic [31:0] ring_words[$];
    logic [31:0] main_words[$];
    logic [32:0] result;
    int id;
    int length;
    ring_words = '{ring_word(1'b0, NODE_ID, ADDR_ID, 16'h0), ring_word(1'b0, NODE_ID, 8'h04, 16'h0),
                   ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)};
    main_words = '{ring_word(1'b0, NODE_ID, 8'h0B, 16'h0), ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)};

    // idle handshakes, an applied set and counters behind them
    tag = 8'(stimulus.random_word());
    apply_and_probe(tag, stimulus.random_set());
    for (int w = 0; w < 4; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_DENSE, stimulus.random_range(4, 16), stimulus.random_range(4, 16), 5);
    end
    drain();
    check_counters();
    write_set(stimulus.random_set());
    both_resets_low(0);
    flip_test_mode(1'b1, 5);
    wait_ring_cycles(2);
    flip_test_mode(1'b0, 3);
    both_resets_release(ring_words, main_words);
    check_after_both(tag);

    // an apply held by queued candidates of the idle bank and a snapshot, both in progress
    apply_set(stimulus.wide_set());
    hold_idle_bank(tag, stimulus.wide_set(), stimulus.wide_set());
    ring_write(ADDR_CONTROL, 16'h0002);
    id = ring_send(ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0));
    ring_wait(id, result);
    if (result[1:0] != 2'b11)
      fail($sformatf("testbench: CONTROL read %04h before the resets, both commands were to be in progress", result[15:0]));
    both_resets_low(1);
    tp_ready_low = 0;
    flip_test_mode(1'b1, 1);
    flip_test_mode(1'b0, 1);
    both_resets_release(ring_words, main_words);
    check_after_both(tag);

    // both resets at points of an apply and a snapshot commanded together, all within both
    write_set(stimulus.random_set());
    busy_length(16'h0003, length);
    $display("test_mode: an apply and a snapshot together take %0d ring_clk cycles, both resets fall in the first %0d",
      length, BOTH_RESET_POINTS);
    if (length <= BOTH_RESET_POINTS)
      fail($sformatf("both resets at the first %0d ring_clk edges of an apply and a snapshot, the first of which clears after %0d cycles, do not stay within them",
        BOTH_RESET_POINTS, length));
    for (int offset = 0; offset < BOTH_RESET_POINTS; offset++) begin
      write_set(stimulus.random_set());
      ring_sync();
      id = ring_send(ring_word(1'b1, NODE_ID, ADDR_CONTROL, 16'h0003));
      while (ring_sent_id < id)
        @(negedge clk);
      both_resets_low_at(ring_sent_edge + offset + 1);
      flip_test_mode(1'b1, offset + 1);
      flip_test_mode(1'b0, 2);
      both_resets_release(ring_words, main_words);
      ring_read(ADDR_CONTROL, data);
      tag = tag + 8'd1;
      push_boundary(tag, DEFAULT_CONSTANTS);
      drain(300);
    end
    check_counters();

    // test_mode kept high across a release, as for the scan shift, and taken low again under the resets
    both_resets_low(0);
    flip_test_mode(1'b1, 2);
    both_resets_release(ring_words, main_words);
    for (int a = 0; a < 22; a++)
      ring_read(8'(a), data);
    tag = tag + 8'd1;
    push_boundary(tag, DEFAULT_CONSTANTS);
    drain(300);
    both_resets_low(0);
    flip_test_mode(1'b0, 2);
    both_resets_release(ring_words, main_words);
    check_after_both(tag);
    check_counters();
  endtask

  task automatic run_random();
    logic [7:0] tag;
    int up_count;
    int down_count;
    int style;
    seg_t ups[$];
    seg_t downs[$];
    tag = 8'(stimulus.random_word());
    offer_percent[0] = stimulus.random_range(40, 100);
    offer_percent[1] = stimulus.random_range(40, 100);
    fork
      begin
        for (int w = 0; w < 60; w++) begin
          wait_queue_below(50);
          tag = tag + 8'(stimulus.random_range(1, 8));
          style = stimulus.random_range(0, 4);
          up_count = stimulus.chance(5) ? 0 : stimulus.random_range(1, 30);
          down_count = stimulus.chance(5) ? 0 : stimulus.random_range(1, 30);
          if (stimulus.chance(3))
            up_count = stimulus.random_range(250, 262);
          else if (stimulus.chance(3))
            down_count = stimulus.random_range(250, 262);
          stimulus.make_segments(style, up_count, down_count, ups, downs);
          if (!stimulus.chance(8))
            push_window(0, tag, ups, stimulus.random_range(0, 15));
          if (!stimulus.chance(8))
            push_window(1, tag, downs, stimulus.random_range(0, 15));
        end
        tag = tag + 8'd1;
        stimulus.make_segments(STYLE_CLUSTER, 3, 3, ups, downs);
        push_window(0, tag, ups, 0);
        push_window(1, tag, downs, 0);
      end
      begin
        for (int k = 0; k < 30; k++) begin
          tp_ready_low = stimulus.chance(10);
          tp_ready_bursts = stimulus.chance(30);
          tp_ready_percent = stimulus.random_range(10, 100);
          wait_cycles(stimulus.random_range(100, 800));
        end
        tp_ready_low = 0;
      end
      begin
        for (int k = 0; k < 6; k++) begin
          wait_cycles(stimulus.random_range(500, 3000));
          case (stimulus.random_range(0, 2))
            0: apply_and_probe(tag, stimulus.chance(50) ? stimulus.wide_set() : stimulus.random_set());
            1: begin
              logic [15:0] data;
              ring_sync();
              ring_write(ADDR_CONTROL, 16'h0002);
              wait_snapshot_clear();
              for (int a = ADDR_FIRST_STATUS; a <= ADDR_LAST_STATUS; a++)
                ring_read(8'(a), data);
            end
            default: write_set(stimulus.random_set());
          endcase
        end
      end
    join
    drain();
    check_counters();
  endtask

  // all six counters stop at 0xFFFF
  task automatic run_counters();
    logic [7:0] tag;
    seg_t ups[$];
    seg_t downs[$];
    tag = 8'(stimulus.random_word());
    push_boundary(tag, DEFAULT_CONSTANTS);

    // two long windows without partner, so nothing is tested
    for (int i = 0; i < 65800; i++) begin
      ups.push_back(stimulus.random_segment(20000, 3000, 3000, 9000));
      downs.push_back(stimulus.random_segment(20000, 3000, 500, 8000));
    end
    push_window(0, tag + 8'd1, ups, 0);
    push_window(1, tag + 8'd2, downs, 0);
    tag = tag + 8'd2;
    drain();
    check_counters();

    // tags interleaved one apart, so that every window is discarded
    for (int k = 0; k < 65540; k++) begin
      beat_queue[0].push_back(stimulus.marker_beat(tag + 8'd1, 1'b1));
      beat_queue[1].push_back(stimulus.marker_beat(tag + 8'd2, 1'b1));
      tag = tag + 8'd2;
    end
    tag = tag + 8'd3;
    push_pair(tag, STYLE_CLUSTER, 4, 4);
    drain();
    check_counters();

    saturate_paired_sent(tag);
  endtask

  // REVISION reads 1 and a write to it only sets done
  task automatic run_revision();
    int ids[$];
    logic [31:0] expected[$];
    logic [31:0] word;
    logic [32:0] result;
    logic [31:0] words[$];

    // words that must pass unchanged, then reads and writes back to back
    ring_sync();
    word = ring_word(1'b0, NODE_ID, ADDR_REVISION, 16'(stimulus.random_word()));
    word[30] = 1'b1;
    ids.push_back(ring_send(word));
    expected.push_back(word);
    word = ring_word(1'b0, NODE_ID ^ 6'h10, ADDR_REVISION, 16'(stimulus.random_word()));
    ids.push_back(ring_send(word));
    expected.push_back(word);
    word = ring_word(1'b0, NODE_ID, 8'h03, 16'(stimulus.random_word()));
    ids.push_back(ring_send(word));
    expected.push_back(word);
    for (int k = 0; k < 12; k++) begin
      word = ring_word(k % 3 == 1, NODE_ID, ADDR_REVISION, 16'(stimulus.random_word()));
      ids.push_back(ring_send(word));
      word[30] = 1'b1;
      if (!word[31])
        word[15:0] = REVISION_VALUE;
      expected.push_back(word);
    end
    foreach (ids[k]) begin
      ring_wait(ids[k], result);
      if (result !== {1'b1, expected[k]})
        fail($sformatf("REVISION word %0d came out as %08h (valid %b), expected %08h", k, result[31:0], result[32], expected[k]));
    end

    // the first strict word after a ring reset, and reads across a main reset
    words = '{ring_word(1'b0, NODE_ID, ADDR_REVISION, 16'h0), ring_word(1'b1, NODE_ID, ADDR_REVISION, 16'h0),
              ring_word(1'b0, NODE_ID, ADDR_REVISION, 16'h0)};
    ring_reset(2, words);
    check_revision_read("after a ring reset");
    main_reset(30);
    check_revision_read("during a main reset");
    main_release(words);
    check_revision_read("after a main reset");
    ring_sync();
  endtask

  task automatic check_revision_read(string when);
    logic [32:0] result;
    logic [31:0] word;
    word = ring_word(1'b0, NODE_ID, ADDR_REVISION, 16'(stimulus.random_word()));
    ring_wait(ring_send(word), result);
    word[30] = 1'b1;
    word[15:0] = REVISION_VALUE;
    if (result !== {1'b1, word})
      fail($sformatf("REVISION read %s came out as %08h (valid %b), expected %08h", when, result[31:0], result[32], word));
  endtask

  task automatic check_dca2_default(string when);
    logic [15:0] data;
    ring_read(ADDR_DCA2, data);
    if (data !== DEFAULT_CONSTANTS.dca2)
      fail($sformatf("DCA2 read %0d %s, default %0d expected", data, when, DEFAULT_CONSTANTS.dca2));
  endtask

  // one upstream segment against pairs whose distance term lies between DCA2 = 400 and 900 units,
  // the closest to either bound among them, which pass only where the window is cut with 900
  task automatic distance_window(ref logic [7:0] tag, input int dca2, input string when);
    seg_t ups[$];
    seg_t downs[$];
    seg_t segment;
    cfg_t cfg;
    longint base;
    longint c;
    longint s;
    longint n;
    int expected;
    ups.push_back(stimulus.random_segment(8000, 2000, 3000, 9000));
    for (int j = 0; j < 9; j++)
      if (stimulus.distance_between(DEFAULT_CONSTANTS, ups[0], 400, 900, j % 3, segment))
        downs.push_back(segment);
    if (downs.size() < 6)
      fail($sformatf("testbench: %0d pairs found between DCA2 = 400 and 900", downs.size()));
    cfg = DEFAULT_CONSTANTS;
    cfg.dca2 = 16'(dca2);
    expected = 0;
    foreach (downs[j])
      if (kdf_model::pair_passes(ups[0], downs[j], cfg, c, s, n))
        expected++;
    base = primitives_total;
    tag = tag + 8'd1;
    push_window(0, tag, ups, 0);
    push_window(1, tag, downs, 0);
    drain(300);
    $display("defaults: %0d of %0d pairs between DCA2 = 400 and 900 passed %s", primitives_total - base, downs.size(), when);
    if (primitives_total - base != expected)
      fail($sformatf("%0d of %0d pairs between DCA2 = 400 and 900 passed %s, %0d expected with DCA2 = %0d", primitives_total - base,
        downs.size(), when, expected, dca2));
  endtask

  // DCA2 resets to 900 in the ring and in the set that a reload sends
  task automatic run_defaults();
    logic [7:0] tag;
    logic [31:0] words[$];
    cfg_t former;
    tag = 8'(stimulus.random_word());

    // after both resets at start-up
    check_dca2_default("after both resets");
    distance_window(tag, 900, "after both resets");
    push_boundary(tag, DEFAULT_CONSTANTS);
    drain(300);

    // an apply of the former default
    former = DEFAULT_CONSTANTS;
    former.dca2 = 16'd400;
    apply_set(former);
    distance_window(tag, 400, "after an apply of DCA2 = 400");

    // a ring reset alone returns the ring's sets to 900, the active bank keeps 400
    words = '{ring_word(1'b0, NODE_ID, ADDR_DCA2, 16'h0), ring_word(1'b0, NODE_ID, ADDR_DCA2, 16'h0),
              ring_word(1'b0, NODE_ID, ADDR_ID, 16'h0)};
    ring_reset(3, words);
    check_dca2_default("after a ring reset");
    distance_window(tag, 400, "after a ring reset, before any reload");

    // a main reset alone with no apply since reloads the defaults
    main_reset(30);
    check_dca2_default("during a main reset");
    main_release(words);
    check_dca2_default("after a main reset");
    distance_window(tag, 900, "after a main reset with no apply since the ring reset");
    push_boundary(tag, DEFAULT_CONSTANTS);
    drain(300);
    check_counters();
  endtask

  // snapshot, then WINDOWS_PAIRED and PRIMITIVES_SENT against the number of windows of one pair sent
  task automatic check_paired_sent(int events);
    logic [15:0] paired;
    logic [15:0] sent;
    logic [15:0] data;
    int expected;
    expected = (events > COUNTER_MAX) ? COUNTER_MAX : events;
    ring_sync();
    ring_write(ADDR_CONTROL, 16'h0002);
    wait_snapshot_clear();
    for (int a = ADDR_FIRST_STATUS; a < 8'h14; a++)
      ring_read(8'(a), data);
    ring_read(8'h14, paired);
    ring_read(8'h15, sent);
    $display("counters: WINDOWS_PAIRED %0d and PRIMITIVES_SENT %0d after %0d windows of one pair", paired, sent, events);
    if (paired != expected)
      fail($sformatf("WINDOWS_PAIRED read %0d after %0d windows paired, %0d expected", paired, events, expected));
    if (sent != expected)
      fail($sformatf("PRIMITIVES_SENT read %0d after %0d primitives sent, %0d expected", sent, events, expected));
  endtask

  // WINDOWS_PAIRED and PRIMITIVES_SENT to 0xFFFF and past it
  // Every window is one beat a side, a passing pair, so that both counters move together at
  // the kinematics' rate of one candidate every 10 cycles.
  task automatic saturate_paired_sent(ref logic [7:0] tag);
    seg_t ups[SATURATION_PAIRS];
    seg_t downs[SATURATION_PAIRS];
    logic [31:0] words[$];
    beat_t beat;
    longint c;
    longint s;
    longint n;
    int events;
    int counts[4];

    // passing pairs of the defaults
    for (int k = 0; k < SATURATION_PAIRS; k++) begin
      ups[k] = stimulus.random_segment(20000, 3000, 3000, 9000);
      downs[k] = stimulus.default_related(ups[k]);
      for (int attempt = 0; attempt < 100 && !kdf_model::pair_passes(ups[k], downs[k], DEFAULT_CONSTANTS, c, s, n); attempt++)
        downs[k] = stimulus.default_related(ups[k]);
    end

    // counters from 0 after a main reset
    words = '{ring_word(1'b0, NODE_ID, ADDR_ID, 16'h0)};
    main_reset(10);
    main_release(words);
    while (bt_ready !== 1'b1)
      @(negedge clk);

    events = 0;
    counts = '{COUNTER_MAX - 1, 1, 1, 3};
    foreach (counts[i]) begin
      for (int w = 0; w < counts[i]; w++) begin
        tag = tag + 8'd1;
        beat.last = 1'b1;
        beat.data = {tag, ups[w % SATURATION_PAIRS]};
        beat_queue[0].push_back(beat);
        beat.data = {tag, downs[w % SATURATION_PAIRS]};
        beat_queue[1].push_back(beat);
      end
      events += counts[i];
      drain(300, 1000000);
      check_paired_sent(events);
    end
  endtask

  // rst_n low across TEST_MODE_MAIN_EDGES rising edges of ring_clk and some clk cycles more,
  // while the ring words go on
  task automatic main_pulse_edges(int extra);
    longint fall_edge;
    reload_window = 1;
    reload_ready_seen = 0;
    main_release_allowed = 0;
    main_release_go = 0;
    main_reset_request = 1;
    while (rst_n !== 1'b0)
      @(negedge clk);
    fall_edge = ring_posedges;
    while (ring_posedges - fall_edge < TEST_MODE_MAIN_EDGES)
      @(negedge clk);
    wait_cycles(extra);
    main_release_go = 1;
    main_release_allowed = 1;
    while (rst_n !== 1'b1)
      @(negedge clk);
  endtask

  // main resets alone with test_mode high, which was raised under both resets
  task automatic run_test_mode_main();
    logic [7:0] tag;
    logic [15:0] data;
    logic [31:0] ring_words[$];
    logic [31:0] main_words[$];
    logic [31:0] words[$];
    cfg_t applied;
    int applies;
    int snapshots;
    int apply_points;
    int snapshot_points;
    ring_words = '{ring_word(1'b0, NODE_ID, ADDR_ID, 16'h0), ring_word(1'b0, NODE_ID, 8'h04, 16'h0),
                   ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)};
    main_words = '{ring_word(1'b0, NODE_ID, 8'h0B, 16'h0), ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)};
    both_resets_low(0);
    flip_test_mode(1'b1, 2);
    both_resets_release(ring_words, main_words);

    // in mid-traffic, with an applied set and an edited one that is never applied
    applied = stimulus.random_set();
    tag = 8'(stimulus.random_word());
    apply_and_probe(tag, applied);
    tp_ready_percent = 60;
    for (int w = 0; w < 4; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_DENSE, stimulus.random_range(4, 24), stimulus.random_range(4, 24), 5);
    end
    drain();
    check_counters();
    write_set(stimulus.random_set());
    for (int w = 0; w < 6; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_CLUSTER, stimulus.random_range(4, 24), stimulus.random_range(4, 24), 5);
    end
    wait_primitives(25);
    main_reset(20);
    ring_read(8'h14, data);
    ring_read(ADDR_CONTROL, data);
    tag = 8'(stimulus.random_word());
    push_boundary(tag, applied);
    for (int w = 0; w < 4; w++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_DENSE, stimulus.random_range(4, 24), stimulus.random_range(4, 24), 5);
    end
    words = '{ring_word(1'b0, NODE_ID, 8'h04, 16'h0), ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)};
    main_release(words);
    drain();
    check_counters();

    // an apply held by queued candidates of the idle bank and a snapshot, both in progress,
    // with CONTROL read in every ring_clk cycle across the shortest reset
    apply_set(stimulus.wide_set());
    hold_idle_bank(tag, stimulus.wide_set(), stimulus.wide_set());
    apply_hold_known = 0;
    ring_write(ADDR_CONTROL, 16'h0002);
    for (int k = 0; k < 40; k++)
      void'(ring_send(ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)));
    wait_ring_cycles(3);
    main_pulse_edges(0);
    tp_ready_low = 0;
    tp_ready_percent = 100;
    ring_sync();
    if (apply_at_reset != AT_RESET_BUSY || snapshot_at_reset != AT_RESET_BUSY)
      fail("testbench: no CONTROL read showed the held apply and the snapshot in progress at the main reset");
    wait_snapshot_clear();
    wait_apply_clear();
    for (int a = ADDR_FIRST_STATUS; a <= ADDR_LAST_STATUS; a++)
      ring_read(8'(a), data);
    tag = tag + 8'd1;
    push_boundary(tag, holding);
    drain();
    check_counters();

    // the shortest reset at every point of an apply, a snapshot or both
    applies = 0;
    snapshots = 0;
    apply_points = 0;
    snapshot_points = 0;
    for (int offset = 0; offset < ring_in_cycles(TEST_MODE_MAIN_RING); offset++) begin
      tag = tag + 8'd1;
      push_pair(tag, STYLE_CLUSTER, 3, 3);
      drain(300);
      write_set(stimulus.random_set());
      ring_sync();
      ring_write(ADDR_CONTROL, (offset % 3 == 0) ? 16'h0003 : (offset % 3 == 1) ? 16'h0001 : 16'h0002);
      apply_points += (offset % 3 != 2);
      snapshot_points += (offset % 3 != 1);
      for (int k = 0; k < 40; k++)
        void'(ring_send(ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)));
      wait_cycles(offset);
      apply_at_reset = AT_RESET_UNKNOWN;
      snapshot_at_reset = AT_RESET_UNKNOWN;
      main_pulse_edges(offset % 4);
      ring_sync();
      applies += (apply_at_reset == AT_RESET_BUSY);
      snapshots += (snapshot_at_reset == AT_RESET_BUSY);
      wait_snapshot_clear();
      wait_apply_clear();
      for (int a = ADDR_FIRST_STATUS; a <= ADDR_LAST_STATUS; a++)
        ring_read(8'(a), data);
    end
    $display("test_mode_main: an apply in progress at %0d of %0d and a snapshot at %0d of %0d main resets", applies, apply_points,
      snapshots, snapshot_points);
    if (applies == 0 || snapshots == 0 || applies == apply_points || snapshots == snapshot_points)
      fail("the main resets under test_mode did not cross the apply and snapshot handshakes");
    tag = tag + 8'd1;
    push_boundary(tag, holding);
    drain();
    check_counters();

    // test_mode low again under both resets
    both_resets_low(0);
    flip_test_mode(1'b0, 2);
    both_resets_release(ring_words, main_words);
    check_after_both(tag);
    check_counters();
  endtask

  // start-up and dispatch

  // both readies up, then apply busy clear, from reads that draw no stimulus
  task automatic wait_reload_done();
    logic [32:0] result;
    while (bt_ready !== 1'b1 || sp_ready !== 1'b1)
      @(negedge clk);
    for (int guard = 0; guard < 400; guard++) begin
      ring_wait(ring_send(ring_word(1'b0, NODE_ID, ADDR_CONTROL, 16'h0)), result);
      if (!result[0])
        return;
    end
    fail("apply busy never cleared after the reload");
  endtask

  // The reset at time zero is a main reset too, so the reload after it may show apply busy.
  task automatic start_up();
    logic [31:0] words[$];
    reload_window = 1;
    reload_ready_seen = 0;
    while (ring_rst_n !== 1'b1)
      @(negedge ring_clk);
    wait_ring_cycles(3);
    words = '{ring_word(1'b0, NODE_ID, ADDR_ID, 16'h0)};
    main_release(words);
    wait_reload_done();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // the clk period comes from the caller, as sign-off gives it from the design file
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("BENCH FAIL: no +period_ns given");
      $finish;
    end
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    trace = $test$plusargs("trace");

    // +test may name several runs, separated by commas, which follow each other
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
    end
    foreach (run_names[r])
      if (run_names[r] == "counters")
        time_limit_ns += max_real(COUNTERS_LIMIT_CYCLES * period_ns, COUNTERS_LIMIT_RING * ring_period_ns);
      else
        time_limit_ns += max_real(RUN_LIMIT_CYCLES * period_ns, RUN_LIMIT_RING * ring_period_ns);
    stimulus = new(seed);
    for (int a = 0; a < 16; a++) begin
      register_value[a] = 16'd0;
      register_alternatives[a] = 0;
      register_writes[a] = 0;
    end
    default_registers();
    main_release_allowed = 0;
    main_reset_hold = 20;
    start_epoch();

    // clk edges are placed from time zero, so that rounding to 1 ps does not add up
    fork
      begin
        realtime clk_edge;
        clk_edge = 0.0;
        forever begin
          clk_edge += period_ns / 2.0;
          #(clk_edge - $realtime);
          clk = ~clk;
        end
      end
      // Ring clock with its half periods within 0.6% of their mean, which rises and falls by
      // 0.2% over 2,000 ring_clk cycles, so that at any ratio of the two periods its phase
      // walks against clk as well as jittering.
      begin
        #(0.062832 * ring_period_ns);
        forever begin
          ring_drift = ring_drift + 0.6180339887;
          if (ring_drift >= 1.0)
            ring_drift = ring_drift - 1.0;
          ring_walk = (ring_walk + 1) % 4000;
          #(ring_period_ns * (0.497 + 0.006 * ring_drift) * (1.0 + 0.002 * (real'(ring_walk < 2000 ? ring_walk : 4000 - ring_walk) / 1000.0 - 1.0)));
          ring_clk = ~ring_clk;
        end
      end
      begin
        #(time_limit_ns);
        fail($sformatf("watchdog: the run did not finish in time, %0d bt and %0d sp beats waiting", beat_queue[0].size(),
          beat_queue[1].size()));
        $display("beats taken %0d bt and %0d sp, bt_ready %0d sp_ready %0d tp_valid %0d", beats_accepted[0],
          beats_accepted[1], bt_ready, sp_ready, tp_valid);
        $display("%0d primitives, %0d windows paired, window %0d matched to primitive %0d", primitives_total,
          model.paired.size(), current_window, matched);
        $display("BENCH FAIL");
        $finish;
      end
      begin
        forever begin
          @(negedge clk);
          if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
          end
        end
      end
    join_none

    model_self_test();
    start_up();

    foreach (run_names[r])
      case (run_names[r])
        "workload": run_workload();
        "backpressure": run_backpressure();
        "limits": run_limits();
        "allpass": run_allpass();
        "main_reset": run_main_reset();
        "ring_reset": run_ring_reset();
        "ring": run_ring();
        "apply": run_apply();
        "copy_at_start": run_copy_at_start();
        "test_mode": run_test_mode();
        "test_mode_main": run_test_mode_main();
        "revision": run_revision();
        "defaults": run_defaults();
        "random": run_random();
        "resets": run_resets();
        "counters": run_counters();
        default: fail($sformatf("unknown run %s", run_names[r]));
      endcase

    void'(windows_complete(1));
    ring_sync();
    wait_cycles(20);
    $display("run %s seed %0d: %0d primitives, %0d windows paired, %0d ring words", test_name, seed, primitives_total,
      model.paired.size(), ring_next_id);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
