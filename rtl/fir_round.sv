module fir_round
  import iqc_pkg::*;
(
  input  logic signed [SUM_WIDTH-1:0]    sum,
  output logic signed [SAMPLE_WIDTH-1:0] sample
);

  localparam int FRACTION = 10;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - FRACTION + 1;
  localparam logic signed [ROUNDED_WIDTH-1:0] SAMPLE_MAX = 2**(SAMPLE_WIDTH-1) - 1;
  localparam logic signed [ROUNDED_WIDTH-1:0] SAMPLE_MIN = -(2**(SAMPLE_WIDTH-1));

  // half up: add the top dropped bit to the truncated value
  logic signed [ROUNDED_WIDTH-1:0] truncated;
  logic signed [ROUNDED_WIDTH-1:0] rounded;

  assign truncated = ROUNDED_WIDTH'(sum >>> FRACTION);
  assign rounded = truncated + sum[FRACTION-1];

  logic [SAMPLE_WIDTH-1:0] in_range;

  assign in_range = rounded[SAMPLE_WIDTH-1:0];

  always_comb begin
    if (rounded > SAMPLE_MAX) begin
      sample = SAMPLE_MAX[SAMPLE_WIDTH-1:0];
    end else if (rounded < SAMPLE_MIN) begin
      sample = SAMPLE_MIN[SAMPLE_WIDTH-1:0];
    end else begin
      sample = in_range;
    end
  end

endmodule
