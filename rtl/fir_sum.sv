module fir_sum
  import iqc_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              enable,
  input  logic [PRODUCTS*PRODUCT_WIDTH-1:0] products,
  output logic signed [SUM_WIDTH-1:0]       sum
);

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  logic signed [SUM_WIDTH-1:0] total;

  always_comb begin
    total = '0;
    for (int n = 0; n < PRODUCTS; n++) begin
      total = total + SUM_WIDTH'(signed'(products[n*PRODUCT_WIDTH +: PRODUCT_WIDTH]));
    end
  end

  logic signed [SUM_WIDTH-1:0] pipe_sum;

  always_ff @(posedge sum_clk) begin
    pipe_sum <= total;
  end

  assign sum = pipe_sum;

endmodule
