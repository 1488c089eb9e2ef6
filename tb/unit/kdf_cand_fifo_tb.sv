module kdf_cand_fifo_tb;
  import kdf_pkg::*;

  localparam int LANES = 2;
  localparam int READ_INTERVAL = 10;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       wr0_valid = 1'b0;
  cand_t      wr0_cand = '0;
  logic       wr1_valid = 1'b0;
  cand_t      wr1_cand = '0;
  logic [8:0] cand_free;
  logic       rd_ready;
  logic       rd_valid;
  cand_t      rd_cand;

  kdf_cand_fifo #(.LANES(LANES)) dut (.*);

  always #5 clk = ~clk;

  // traffic settings, changed by phase
  int unsigned seed;
  int          double_percent;
  int          single_percent;
  int          stall_percent;

  // scoreboard
  cand_t  expected [$];
  longint cycle = 0;
  longint written = 0;
  longint read_count = 0;
  longint last_read = -1;
  int     gap_checked = 0;
  int     errors = 0;
  int     held_most = 0;

  // reader with the kinematics' interval: ready again 7 cycles after a
  // candidate arrives, or later while a stall is drawn
  int     reader_wait = 0;
  logic   reader_stalled = 1'b0;

  assign rd_ready = (reader_wait == 0) & ~reader_stalled;

  function automatic cand_t next_cand();
    cand_t c;
    c = {$urandom(seed), $urandom(seed), $urandom(seed), $urandom(seed)};
    return c;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (dut.two_lanes.held_count > held_most) begin
        held_most = dut.two_lanes.held_count;
      end

      // a read may wait only for the reader or the previous read
      if ((cand_free != 9'd256) & rd_ready & ~dut.read_busy & ~rd_valid & ~dut.read_start) begin
        $error("read held off at cycle %0d with %0d candidates queued", cycle, 256 - cand_free);
        errors++;
      end

      if (rd_valid) begin
        if (expected.size() == 0) begin
          $error("candidate read from an empty FIFO at cycle %0d", cycle);
          errors++;
        end else begin
          if (rd_cand !== expected[0]) begin
            $error("candidate %0d read as %h, written as %h", read_count, rd_cand, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        if (last_read >= 0 && stall_percent == 0 && cycle - last_read != READ_INTERVAL) begin
          $error("candidates %0d cycles apart at cycle %0d", cycle - last_read, cycle);
          errors++;
        end
        if (last_read >= 0 && stall_percent == 0) begin
          gap_checked++;
        end
        last_read = cycle;
        read_count++;
        reader_wait <= READ_INTERVAL - 3;
      end else if (reader_wait > 0) begin
        reader_wait <= reader_wait - 1;
      end
      reader_stalled <= ($urandom_range(99, 0) < stall_percent);
    end
  end

  // writer, never beyond the free room, lane 1 only with lane 0
  always @(posedge clk) begin
    int draw;
    int room;
    cand_t c0;
    cand_t c1;
    room = int'(cand_free) - (wr0_valid ? 1 : 0) - (wr1_valid ? 1 : 0);
    if (dut.read_start) begin
      room++;
    end
    draw = $urandom_range(99, 0);
    wr0_valid <= 1'b0;
    wr1_valid <= 1'b0;
    if (rst_n && draw < double_percent && room >= 2) begin
      c0 = next_cand();
      c1 = next_cand();
      wr0_valid <= 1'b1;
      wr0_cand <= c0;
      wr1_valid <= 1'b1;
      wr1_cand <= c1;
      expected.push_back(c0);
      expected.push_back(c1);
      written += 2;
    end else if (rst_n && draw < double_percent + single_percent && room >= 1) begin
      c0 = next_cand();
      wr0_valid <= 1'b1;
      wr0_cand <= c0;
      expected.push_back(c0);
      written++;
    end
  end

  task automatic run_phase(string name, int cycles, int doubles, int singles, int stalls);
    double_percent = doubles;
    single_percent = singles;
    stall_percent = stalls;
    last_read = -1;
    repeat (cycles) @(posedge clk);
    $display("phase %s: %0d written, %0d read, at most %0d second writes held", name, written, read_count,
      held_most);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    double_percent = 0;
    single_percent = 0;
    stall_percent = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    run_phase("double writes from empty", 400, 100, 0, 0);
    run_phase("drain", 2800, 0, 0, 0);
    run_phase("fill with the reader stalled", 300, 100, 0, 100);
    run_phase("double writes from full", 600, 100, 0, 0);
    run_phase("mixed writes", 3000, 60, 20, 0);
    run_phase("sparse writes", 3000, 5, 5, 0);
    run_phase("mixed writes with reader stalls", 4000, 70, 20, 40);
    run_phase("double writes with reader stalls", 2000, 100, 0, 30);
    run_phase("drain", 3000, 0, 0, 0);

    if (expected.size() != 0) begin
      $error("%0d candidates never read", expected.size());
      errors++;
    end
    if (gap_checked < 100) begin
      $error("only %0d read intervals checked", gap_checked);
      errors++;
    end
    if (held_most == 0) begin
      $error("no second write was ever held");
      errors++;
    end
    if (errors == 0) begin
      $display("CAND FIFO PASS: %0d candidates, %0d intervals of %0d cycles, at most %0d held", read_count,
        gap_checked, READ_INTERVAL, held_most);
    end else begin
      $display("CAND FIFO FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
