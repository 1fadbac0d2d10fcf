module gradient_product
  import iqc_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         partial_enable,
  input  logic                         product_enable,
  input  logic signed [11:0]           qy,
  input  logic signed [U_WIDTH-1:0]    u,
  output logic signed [22:0]           gradient
);

  localparam int QY_WIDTH = 12;
  localparam int GRADIENT_WIDTH = 23;
  localparam int HALF = QY_WIDTH / 2;
  localparam int LOW_WIDTH = U_WIDTH + HALF + 1;
  localparam int HIGH_WIDTH = U_WIDTH + HALF;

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

  // partial products of the qy halves
  logic signed [HALF:0]           qy_low;
  logic signed [HALF-1:0]         qy_high;
  logic signed [LOW_WIDTH-1:0]    partial_low;
  logic signed [HIGH_WIDTH-1:0]   partial_high;

  assign qy_low = {1'b0, qy[HALF-1:0]};
  assign qy_high = qy[QY_WIDTH-1:HALF];
  assign partial_low = u * qy_low;
  assign partial_high = u * qy_high;

  logic signed [LOW_WIDTH-1:0]  pipe_gradient_low;
  logic signed [HIGH_WIDTH-1:0] pipe_gradient_high;

  always_ff @(posedge partial_clk) begin
    pipe_gradient_low <= partial_low;
    pipe_gradient_high <= partial_high;
  end

  // shifted carry-propagate add
  logic signed [GRADIENT_WIDTH-1:0] gradient_full;

  assign gradient_full = (GRADIENT_WIDTH'(pipe_gradient_high) <<< HALF) + GRADIENT_WIDTH'(pipe_gradient_low);

  logic signed [GRADIENT_WIDTH-1:0] pipe_gradient;

  always_ff @(posedge product_clk) begin
    pipe_gradient <= gradient_full;
  end

  assign gradient = pipe_gradient;

endmodule
