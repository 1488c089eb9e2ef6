module kdf_cand_fifo
  import kdf_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       wr0_valid,
  input  cand_t      wr0_cand,
  input  logic       wr1_valid,
  input  cand_t      wr1_cand,

  output logic [8:0] cand_free,

  input  logic       rd_ready,
  output logic       rd_valid,
  output cand_t      rd_cand
);

  // pointers
  logic [7:0] wr_ptr;
  logic [7:0] rd_ptr;
  logic       read_busy;
  logic       read_start;
  logic [1:0] write_count;
  logic [7:0] a_addr;
  logic       b_men;
  logic       b_wen;
  logic [7:0] b_addr;
  cand_t      b_din;

  assign a_addr = wr_ptr;
  assign write_count = {1'b0, wr0_valid} + {1'b0, wr1_valid};
  assign read_start = (cand_free != 9'd256) & rd_ready & ~read_busy & ~rd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 8'd0;
      rd_ptr <= 8'd0;
      cand_free <= 9'd256;
      read_busy <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + {6'd0, write_count};
      if (read_start) begin
        rd_ptr <= rd_ptr + 8'd1;
      end
      cand_free <= cand_free - {7'd0, write_count} + {8'd0, read_start};
      read_busy <= read_start;
      rd_valid <= read_busy;
    end
  end

  // the scheduler's credit keeps every write within the free room
  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n) {7'd0, write_count} <= cand_free)
    else $error("candidate FIFO written while full");

  // macros
  // port A only writes, so its read data are left open
  logic [31:0] b_dout [4];

  kdf_sram_2p u_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (wr0_valid),
    .a_wen   (1'b1),
    .a_addr  (a_addr),
    .a_din   (wr0_cand[31:0]),
    .a_dout  (),
    .b_men   (b_men),
    .b_wen   (b_wen),
    .b_addr  (b_addr),
    .b_din   (b_din[31:0]),
    .b_dout  (b_dout[0])
  );

  kdf_sram_2p u_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (wr0_valid),
    .a_wen   (1'b1),
    .a_addr  (a_addr),
    .a_din   (wr0_cand[63:32]),
    .a_dout  (),
    .b_men   (b_men),
    .b_wen   (b_wen),
    .b_addr  (b_addr),
    .b_din   (b_din[63:32]),
    .b_dout  (b_dout[1])
  );

  kdf_sram_2p u_ram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (wr0_valid),
    .a_wen   (1'b1),
    .a_addr  (a_addr),
    .a_din   (wr0_cand[95:64]),
    .a_dout  (),
    .b_men   (b_men),
    .b_wen   (b_wen),
    .b_addr  (b_addr),
    .b_din   (b_din[95:64]),
    .b_dout  (b_dout[2])
  );

  kdf_sram_2p u_ram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (wr0_valid),
    .a_wen   (1'b1),
    .a_addr  (a_addr),
    .a_din   (wr0_cand[127:96]),
    .a_dout  (),
    .b_men   (b_men),
    .b_wen   (b_wen),
    .b_addr  (b_addr),
    .b_din   (b_din[127:96]),
    .b_dout  (b_dout[3])
  );

  // read capture at the macro pins
  logic read_clk;

  kdf_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_busy),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  // one lane: port B only reads
  if (LANES == 1) begin : one_lane
    assign b_men = read_start;
    assign b_wen = 1'b0;
    assign b_addr = rd_ptr;
    assign b_din = '0;

    always_ff @(posedge read_clk) begin
      rd_cand <= {b_dout[3], b_dout[2], b_dout[1], b_dout[0]};
    end
  end else begin : two_lanes
    // A read takes port B in the cycle that it starts, so that the lanes never
    // hold off the kinematics. A second write in that cycle is held and written
    // when port B is next free, and a read of a held entry takes it from the
    // queue.
    localparam int HELD_DEPTH = 16;

    logic [7:0] held_addr [HELD_DEPTH];
    cand_t      held_cand [HELD_DEPTH];
    logic [3:0] held_head;
    logic [3:0] held_tail;
    logic [4:0] held_count;
    logic       held_hit;
    logic       held_busy;
    logic       held_valid;
    logic       macro_read;
    logic       hold_write;
    logic       release_write;
    logic       held_pop;
    cand_t      read_data;

    assign held_hit = (held_count != 5'd0) & (held_addr[held_head] == rd_ptr);
    assign macro_read = read_start & ~held_hit;
    assign hold_write = macro_read & wr1_valid;

    // the head is kept while its own read is in flight
    assign release_write = (held_count != 5'd0) & ~wr1_valid & ~read_start & ~held_busy & ~held_valid;
    assign held_pop = release_write | held_valid;

    assign b_men = wr1_valid | macro_read | release_write;
    assign b_wen = (wr1_valid & ~hold_write) | release_write;
    assign b_addr = macro_read ? rd_ptr : release_write ? held_addr[held_head] : wr_ptr + {7'd0, wr0_valid};
    assign b_din = release_write ? held_cand[held_head] : wr1_cand;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_head <= 4'd0;
        held_tail <= 4'd0;
        held_count <= 5'd0;
        held_busy <= 1'b0;
        held_valid <= 1'b0;
      end else begin
        if (hold_write) begin
          held_tail <= held_tail + 4'd1;
        end
        if (held_pop) begin
          held_head <= held_head + 4'd1;
        end
        held_count <= held_count + {4'd0, hold_write} - {4'd0, held_pop};
        held_busy <= read_start & held_hit;
        held_valid <= held_busy;
      end
    end

    always_ff @(posedge clk) begin
      if (hold_write) begin
        held_addr[held_tail] <= wr_ptr + {7'd0, wr0_valid};
        held_cand[held_tail] <= wr1_cand;
      end
    end

    always_ff @(posedge read_clk) begin
      read_data <= {b_dout[3], b_dout[2], b_dout[1], b_dout[0]};
    end

    assign rd_cand = held_valid ? held_cand[held_head] : read_data;

    a_held_room : assert property (@(posedge clk) disable iff (!rst_n) hold_write |-> held_count != 5'(HELD_DEPTH))
      else $error("candidate FIFO held more second writes than its queue takes");
  end

endmodule
