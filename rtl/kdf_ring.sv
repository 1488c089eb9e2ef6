module kdf_ring
  import kdf_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output cfg_t        editable,
  output logic        apply_cmd,
  output logic        snapshot_cmd,
  input  logic        apply_busy,
  input  logic        snapshot_busy,

  input  logic        snapshot_load,
  input  status_t     snapshot_status
);

  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_EDIT_FIRST = 8'h04;

  // editable registers 0x04 to 0x0d
  localparam int EDIT_REGS = 10;
  localparam int EDIT_WIDTH [EDIT_REGS] = '{16, 16, 16, 16, 12, 16, 12, 16, 16, 16};
  localparam logic [15:0] EDIT_RESET [EDIT_REGS] = '{
    CFG_DEFAULT.dca2,
    CFG_DEFAULT.zmin,
    CFG_DEFAULT.zmax,
    CFG_DEFAULT.th2min[15:0],
    {4'd0, CFG_DEFAULT.th2min[27:16]},
    CFG_DEFAULT.th2max[15:0],
    {4'd0, CFG_DEFAULT.th2max[27:16]},
    CFG_DEFAULT.mk2,
    CFG_DEFAULT.mpi2,
    CFG_DEFAULT.mmu2
  };

  // pin registers
  logic        in_valid;
  logic [31:0] in_word;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_word <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_word <= ring_in_data;
    end
  end

  // word fields
  logic        word_write;
  logic        word_done;
  logic [5:0]  word_node;
  logic [7:0]  word_addr;
  logic [15:0] word_data;

  assign word_write = in_word[31];
  assign word_done = in_word[30];
  assign word_node = in_word[29:24];
  assign word_addr = in_word[23:16];
  assign word_data = in_word[15:0];

  // register map
  logic [15:0] edit_value [EDIT_REGS];
  status_t     snapshot;
  logic        mapped;
  logic [15:0] read_data;

  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case (word_addr)
      8'h00: read_data = ID_WORD;
      8'h01: read_data = {14'd0, snapshot_busy, apply_busy};
      8'h02: read_data = REVISION_WORD;
      8'h04: read_data = edit_value[0];
      8'h05: read_data = edit_value[1];
      8'h06: read_data = edit_value[2];
      8'h07: read_data = edit_value[3];
      8'h08: read_data = edit_value[4];
      8'h09: read_data = edit_value[5];
      8'h0a: read_data = edit_value[6];
      8'h0b: read_data = edit_value[7];
      8'h0c: read_data = edit_value[8];
      8'h0d: read_data = edit_value[9];
      8'h10: read_data = snapshot.bt_windows_discarded;
      8'h11: read_data = snapshot.sp_windows_discarded;
      8'h12: read_data = snapshot.bt_segments_dropped;
      8'h13: read_data = snapshot.sp_segments_dropped;
      8'h14: read_data = snapshot.windows_paired;
      8'h15: read_data = snapshot.primitives_sent;
      default: mapped = 1'b0;
    endcase
  end

  logic carry;
  logic write_hit;

  assign carry = in_valid && !word_done && word_node == NODE_ID && mapped;
  assign write_hit = carry && word_write;

  // commands
  assign apply_cmd = write_hit && word_addr == ADDR_CONTROL && word_data[0];
  assign snapshot_cmd = write_hit && word_addr == ADDR_CONTROL && word_data[1];

  // forwarding
  logic [15:0] out_data;

  assign out_data = word_write ? word_data : read_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data <= carry ? {word_write, 1'b1, word_node, word_addr, out_data} : in_word;
    end
  end

  // editable set, one clock gate per register in place of a load mux on every bit.
  // the gates are open during the reset, so that the registers are reset also in a
  // simulation that starts with the reset already low
  for (genvar i = 0; i < EDIT_REGS; i++) begin : g_edit
    localparam int WIDTH = EDIT_WIDTH[i];

    logic             load;
    logic             gclk;
    logic [WIDTH-1:0] value;

    assign load = write_hit && word_addr == ADDR_EDIT_FIRST + 8'(i);

    kdf_clock_gate u_gate (
      .clk(ring_clk),
      .enable(load || !ring_rst_n),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        value <= EDIT_RESET[i][WIDTH-1:0];
      end else begin
        value <= word_data[WIDTH-1:0];
      end
    end

    assign edit_value[i] = 16'(value);
  end

  assign editable.dca2 = edit_value[0];
  assign editable.zmin = edit_value[1];
  assign editable.zmax = edit_value[2];
  assign editable.th2min = {edit_value[4][11:0], edit_value[3]};
  assign editable.th2max = {edit_value[6][11:0], edit_value[5]};
  assign editable.mk2 = edit_value[7];
  assign editable.mpi2 = edit_value[8];
  assign editable.mmu2 = edit_value[9];

  // snapshot registers
  logic snapshot_clk;

  kdf_clock_gate u_snapshot_gate (
    .clk(ring_clk),
    .enable(snapshot_load || !ring_rst_n),
    .scan_en(scan_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= snapshot_status;
    end
  end

endmodule
