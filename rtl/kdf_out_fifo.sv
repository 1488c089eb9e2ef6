module kdf_out_fifo
  import kdf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              prim_valid,
  input  prim_t             prim,
  output logic              prim_ready,

  output logic              tp_valid,
  input  logic              tp_ready,
  output logic [PRIM_W-1:0] tp_data,

  output logic              sent
);

  // array pointers
  logic [7:0] wr_ptr;
  logic [7:0] rd_ptr;
  logic [8:0] held;
  logic [8:0] held_next;
  logic       write;
  logic       read_start;
  logic       read_busy;
  logic [2:0] stage_words;

  // output stage
  logic              main_valid;
  logic [PRIM_W-1:0] main_word;
  logic              spare_valid;
  logic [PRIM_W-1:0] spare_word;
  logic              capture_valid;
  logic [PRIM_W-1:0] capture_word;
  logic [PRIM_W-1:0] b_word;

  assign write = prim_valid & prim_ready;

  // a read is started only while the capture register, the spare and the main
  // register can take every word already on its way
  assign stage_words = {2'b00, read_busy} + {2'b00, capture_valid} + {2'b00, spare_valid} + {2'b00, main_valid};
  assign read_start = (held != 9'd0) & (stage_words <= 3'd2);
  assign held_next = held + {8'd0, write} - {8'd0, read_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 8'd0;
      rd_ptr <= 8'd0;
      held <= 9'd0;
      prim_ready <= 1'b0;
      read_busy <= 1'b0;
    end else begin
      if (write) begin
        wr_ptr <= wr_ptr + 8'd1;
      end
      if (read_start) begin
        rd_ptr <= rd_ptr + 8'd1;
      end
      held <= held_next;
      prim_ready <= ~(((held == 9'd256) | ((held == 9'd255) & write)) & ~read_start);
      read_busy <= read_start;
    end
  end

  // words move forward in order, the captured word last
  // tp_ready only selects whether the main register loads, and every other
  // enable follows from that one choice and from flops
  logic main_load;
  logic spare_load;

  assign main_load = tp_ready ? 1'b1 : ~main_valid;
  assign spare_load = ~spare_valid | main_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      capture_valid <= 1'b0;
      sent <= 1'b0;
    end else begin
      main_valid <= ~main_load | spare_valid | capture_valid;
      spare_valid <= main_load ? (spare_valid & capture_valid) : (spare_valid | capture_valid);
      capture_valid <= read_busy | (capture_valid & spare_valid & ~main_load);
      sent <= main_valid & tp_ready;
    end
  end

  // A word moves only out of a valid capture or spare register, so the spare
  // and main registers are clocked only while one of them holds a word. The
  // gates take no tp_ready, which reaches only the load selects.
  logic capture_clk;
  logic spare_clk;
  logic main_clk;

  kdf_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_busy),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  kdf_clock_gate u_spare_gate (
    .clk(clk),
    .enable(capture_valid),
    .scan_en(scan_en),
    .gclk(spare_clk)
  );

  kdf_clock_gate u_main_gate (
    .clk(clk),
    .enable(capture_valid || spare_valid),
    .scan_en(scan_en),
    .gclk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (main_load) begin
      main_word <= spare_valid ? spare_word : capture_word;
    end
  end

  always_ff @(posedge spare_clk) begin
    if (spare_load) begin
      spare_word <= capture_word;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_word <= b_word;
  end

  assign tp_valid = main_valid;
  assign tp_data = main_word;

  a_stage_room : assert property (@(posedge clk) disable iff (!rst_n) read_busy |-> !(capture_valid && spare_valid && main_valid))
    else $error("output stage has no room for a captured word");

  // macros
  // port A only writes and port B only reads
  logic [31:0] b_dout [2];

  assign b_word = {b_dout[1], b_dout[0]};

  kdf_sram_2p u_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (write),
    .a_wen   (1'b1),
    .a_addr  (wr_ptr),
    .a_din   (prim[31:0]),
    .a_dout  (),
    .b_men   (read_start),
    .b_wen   (1'b0),
    .b_addr  (rd_ptr),
    .b_din   (32'd0),
    .b_dout  (b_dout[0])
  );

  kdf_sram_2p u_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (write),
    .a_wen   (1'b1),
    .a_addr  (wr_ptr),
    .a_din   (prim[63:32]),
    .a_dout  (),
    .b_men   (read_start),
    .b_wen   (1'b0),
    .b_addr  (rd_ptr),
    .b_din   (32'd0),
    .b_dout  (b_dout[1])
  );

endmodule
