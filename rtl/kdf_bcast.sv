module kdf_bcast
  import kdf_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [SEG_W-1:0]      dn_rd_data_h0,
  input  logic [SEG_W-1:0]      dn_rd_data_h1,
  input  logic                  dn_rd_half,

  input  logic                  issue_valid,
  input  logic                  issue_first,
  input  logic                  issue_bank,
  input  logic [TAG_W-1:0]      issue_tag,

  output logic [LANES-1:0]      bc_valid,
  output logic [LANES-1:0]      bc_first,
  output logic [LANES-1:0]      bc_bank,
  output logic [TAG_W-1:0]      bc_tag [LANES],
  output seg_t                  bc_seg [LANES]
);

  // edge 1: capture at the macro pins
  logic [SEG_W-1:0] capture_h0;
  logic [SEG_W-1:0] capture_h1;
  logic             capture_half;
  logic             capture_valid;
  logic             capture_first;
  logic             capture_bank;
  logic [TAG_W-1:0] capture_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= issue_valid;
    end
  end

  // only the half that was read is captured, because the copies select by capture_half
  logic capture_h0_clk;
  logic capture_h1_clk;

  kdf_clock_gate u_capture_h0_gate (
    .clk(clk),
    .enable(issue_valid && !dn_rd_half),
    .scan_en(scan_en),
    .gclk(capture_h0_clk)
  );

  kdf_clock_gate u_capture_h1_gate (
    .clk(clk),
    .enable(issue_valid && dn_rd_half),
    .scan_en(scan_en),
    .gclk(capture_h1_clk)
  );

  always_ff @(posedge capture_h0_clk) begin
    capture_h0 <= dn_rd_data_h0;
  end

  always_ff @(posedge capture_h1_clk) begin
    capture_h1 <= dn_rd_data_h1;
  end

  always_ff @(posedge clk) begin
    capture_half <= dn_rd_half;
    capture_first <= issue_first;
    capture_bank <= issue_bank;
    capture_tag <= issue_tag;
  end

  // edge 2: one copy for each lane
  // keep stops synthesis from joining the equal copies. Each copy is placed beside its lane, and one
  // shared register would have to drive the word across the whole lane band.
  for (genvar lane = 0; lane < LANES; lane++) begin : copy
    logic             valid;
    logic             first;
    logic             bank;
    logic [TAG_W-1:0] tag;
    logic [SEG_W-1:0] seg;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= capture_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      first <= capture_first;
      bank <= capture_bank;
      tag <= capture_tag;
      seg <= capture_half ? capture_h1 : capture_h0;
    end

    assign bc_valid[lane] = valid;
    assign bc_first[lane] = first;
    assign bc_bank[lane] = bank;
    assign bc_tag[lane] = tag;
    assign bc_seg[lane] = seg;
  end

endmodule
