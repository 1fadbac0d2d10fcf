module fir_product
  import iqc_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            partial_enable,
  input  logic                            product_enable,
  input  logic signed [TAP_WIDTH-1:0]     tap,
  input  logic signed [U_WIDTH-1:0]       sample,
  output logic signed [PRODUCT_WIDTH-1:0] product
);

  localparam int HALF = TAP_WIDTH / 2;
  localparam int PARTIAL_WIDTH = U_WIDTH + HALF;

  logic partial_clk;
  logic product_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // partial products of the tap halves
  logic signed [HALF:0]            tap_low;
  logic signed [HALF-1:0]          tap_high;
  logic signed [PARTIAL_WIDTH-1:0] partial_low;
  logic signed [PARTIAL_WIDTH-1:0] partial_high;

  assign tap_low = {1'b0, tap[HALF-1:0]};
  assign tap_high = tap[TAP_WIDTH-1:HALF];
  assign partial_low = sample * tap_low;
  assign partial_high = sample * tap_high;

  logic signed [PARTIAL_WIDTH-1:0] pipe_fir_partial_low;
  logic signed [PARTIAL_WIDTH-1:0] pipe_fir_partial_high;

  always_ff @(posedge partial_clk) begin
    pipe_fir_partial_low <= partial_low;
    pipe_fir_partial_high <= partial_high;
  end

  // shifted carry-propagate add
  logic signed [PRODUCT_WIDTH-1:0] product_full;

  assign product_full = (PRODUCT_WIDTH'(pipe_fir_partial_high) <<< HALF) + PRODUCT_WIDTH'(pipe_fir_partial_low);

  logic signed [PRODUCT_WIDTH-1:0] pipe_fir_product;

  always_ff @(posedge product_clk) begin
    pipe_fir_product <= product_full;
  end

  assign product = pipe_fir_product;

endmodule
