module kdf_merge
  import kdf_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [LANES-1:0] pass,
  input  cand_t            cand [LANES],

  output logic             wr0_valid,
  output cand_t            wr0_cand,
  output logic             wr1_valid,
  output cand_t            wr1_cand
);

  // edge 8: pack the passing lanes, lower lane first
  // the candidate registers are clocked only for a passing pair and hold between
  // passes, so the wide corridor bus toggles only when a pair passes
  logic  packed0_valid;
  cand_t packed0_cand;
  logic  packed1_valid;
  cand_t packed1_cand;
  logic  packed0_clk;
  logic  wr0_clk;

  if (LANES == 1) begin : one_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        packed0_valid <= 1'b0;
      else
        packed0_valid <= pass[0];
    end

    kdf_clock_gate u_packed0_gate (
      .clk(clk),
      .enable(pass[0]),
      .scan_en(scan_en),
      .gclk(packed0_clk)
    );

    always_ff @(posedge packed0_clk) begin
      packed0_cand <= cand[0];
    end

    // one lane never fills the second write
    assign packed1_valid = 1'b0;
    assign packed1_cand = '0;
  end else if (LANES == 2) begin : two_lanes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        packed0_valid <= 1'b0;
        packed1_valid <= 1'b0;
      end else begin
        packed0_valid <= pass[0] || pass[1];
        packed1_valid <= pass[0] && pass[1];
      end
    end

    logic packed1_clk;

    kdf_clock_gate u_packed0_gate (
      .clk(clk),
      .enable(pass[0] || pass[1]),
      .scan_en(scan_en),
      .gclk(packed0_clk)
    );

    kdf_clock_gate u_packed1_gate (
      .clk(clk),
      .enable(pass[0] && pass[1]),
      .scan_en(scan_en),
      .gclk(packed1_clk)
    );

    always_ff @(posedge packed0_clk) begin
      packed0_cand <= pass[0] ? cand[0] : cand[1];
    end

    always_ff @(posedge packed1_clk) begin
      packed1_cand <= cand[1];
    end
  end else begin : unsupported
    // three lanes can pass three candidates in one cycle, more than the candidate FIFO takes, so any
    // other lane count fails elaboration on this missing module
    kdf_merge_takes_one_or_two_lanes check ();
  end

  // edge 9: corridor registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wr0_valid <= 1'b0;
    else
      wr0_valid <= packed0_valid;
  end

  kdf_clock_gate u_wr0_gate (
    .clk(clk),
    .enable(packed0_valid),
    .scan_en(scan_en),
    .gclk(wr0_clk)
  );

  always_ff @(posedge wr0_clk) begin
    wr0_cand <= packed0_cand;
  end

  if (LANES == 1) begin : one_write
    assign wr1_valid = 1'b0;
    assign wr1_cand = '0;
  end else begin : two_writes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        wr1_valid <= 1'b0;
      else
        wr1_valid <= packed1_valid;
    end

    logic wr1_clk;

    kdf_clock_gate u_wr1_gate (
      .clk(clk),
      .enable(packed1_valid),
      .scan_en(scan_en),
      .gclk(wr1_clk)
    );

    always_ff @(posedge wr1_clk) begin
      wr1_cand <= packed1_cand;
    end
  end

endmodule
