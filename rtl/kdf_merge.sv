module kdf_merge
  import kdf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0] pass,
  input  cand_t            cand [LANES],

  output logic             wr0_valid,
  output cand_t            wr0_cand,
  output logic             wr1_valid,
  output cand_t            wr1_cand
);

  // edge 8: pack the passing lanes, lower lane first
  // an unused write carries zeros, so the wide corridor bus toggles only when a pair passes
  logic  packed0_valid;
  cand_t packed0_cand;
  logic  packed1_valid;
  cand_t packed1_cand;

  if (LANES == 1) begin : one_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        packed0_valid <= 1'b0;
        packed1_valid <= 1'b0;
      end else begin
        packed0_valid <= pass[0];
        packed1_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      packed0_cand <= pass[0] ? cand[0] : '0;
      packed1_cand <= '0;
    end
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

    always_ff @(posedge clk) begin
      packed0_cand <= pass[0] ? cand[0] : pass[1] ? cand[1] : '0;
      packed1_cand <= (pass[0] && pass[1]) ? cand[1] : '0;
    end
  end else begin : unsupported
    // three lanes can pass three candidates in one cycle, more than the candidate FIFO takes, so any
    // other lane count fails elaboration on this missing module
    kdf_merge_takes_one_or_two_lanes check ();
  end

  // edge 9: corridor registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr0_valid <= 1'b0;
      wr1_valid <= 1'b0;
    end else begin
      wr0_valid <= packed0_valid;
      wr1_valid <= packed1_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr0_cand <= packed0_cand;
    wr1_cand <= packed1_cand;
  end

endmodule
