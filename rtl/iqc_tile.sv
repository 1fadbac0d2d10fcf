module iqc_tile
  import iqc_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,

  input  logic                           in_valid,
  input  logic [SAMPLE_WIDTH*WINDOW-1:0] in_xi,
  input  logic [SAMPLE_WIDTH*WINDOW-1:0] in_xq,
  input  logic [SAMPLE_WIDTH*WINDOW-1:0] in_yi,
  input  logic [SAMPLE_WIDTH*WINDOW-1:0] in_yq,

  output logic                           out_valid,
  output logic [SAMPLE_WIDTH-1:0]        out_xi,
  output logic [SAMPLE_WIDTH-1:0]        out_xq,
  output logic [SAMPLE_WIDTH-1:0]        out_yi,
  output logic [SAMPLE_WIDTH-1:0]        out_yq,

  input  logic                           coef_load,
  input  logic [TAPS_WIDTH-1:0]          coef_taps,
  input  logic [DELAYS_WIDTH-1:0]        coef_delay,

  input  logic                           scan_en,
  input  logic [3:0]                     scan_in,
  output logic [3:0]                     scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // pin registers
  logic rst_n_q;
  logic load_q;
  logic [RAILS-1:0][SAMPLE_WIDTH*WINDOW-1:0] window_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
    load_q <= coef_load;
    window_q[0] <= in_xi;
    window_q[1] <= in_xq;
    window_q[2] <= in_yi;
    window_q[3] <= in_yq;
  end

  // stage valids
  logic valid_window;
  logic valid_terms;
  logic valid_partial;
  logic valid_product;
  logic valid_u;
  logic valid_fir_partial;
  logic valid_fir_product;
  logic valid_sum;

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      valid_window <= 1'b0;
      valid_terms <= 1'b0;
      valid_partial <= 1'b0;
      valid_product <= 1'b0;
      valid_u <= 1'b0;
      valid_fir_partial <= 1'b0;
      valid_fir_product <= 1'b0;
      valid_sum <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_window <= in_valid;
      valid_terms <= valid_window;
      valid_partial <= valid_terms;
      valid_product <= valid_partial;
      valid_u <= valid_product;
      valid_fir_partial <= valid_u;
      valid_fir_product <= valid_fir_partial;
      valid_sum <= valid_fir_product;
      out_valid <= valid_sum;
    end
  end

  // coefficient and weight registers
  // both gates stay open while the registered reset is low, so the tile takes
  // whatever the top drives during reset. The weight gate repeats the
  // coefficient gate one edge later because the table reads the loaded delays.
  logic coef_enable;
  logic weight_load_q;
  logic weight_enable;
  logic coef_clk;
  logic weight_clk;

  assign coef_enable = load_q | ~rst_n_q;
  assign weight_enable = weight_load_q | ~rst_n_q;

  always_ff @(posedge core_clk) begin
    weight_load_q <= coef_enable;
  end

  clock_gate u_coef_gate (
    .clk         (core_clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  clock_gate u_weight_gate (
    .clk         (core_clk),
    .enable      (weight_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  logic [TAPS_WIDTH-1:0]   taps_q;
  logic [DELAYS_WIDTH-1:0] delays_q;

  always_ff @(posedge coef_clk) begin
    taps_q <= coef_taps;
    delays_q <= coef_delay;
  end

  // weight register
  logic [RAILS-1:0][WEIGHT_WIDTH-1:0] weight_1;
  logic [RAILS-1:0][WEIGHT_WIDTH-1:0] weight_2;
  logic [RAILS-1:0][WEIGHT_WIDTH-1:0] weight_3;
  logic [RAILS-1:0][WEIGHT_WIDTH-1:0] weight_1_q;
  logic [RAILS-1:0][WEIGHT_WIDTH-1:0] weight_2_q;
  logic [RAILS-1:0][WEIGHT_WIDTH-1:0] weight_3_q;

  for (genvar j = 0; j < RAILS; j++) begin : g_weights
    farrow_weights u_table (
      .delay    (delays_q[j*DELAY_WIDTH +: DELAY_WIDTH]),
      .weight_1 (weight_1[j]),
      .weight_2 (weight_2[j]),
      .weight_3 (weight_3[j])
    );
  end

  always_ff @(posedge weight_clk) begin
    weight_1_q <= weight_1;
    weight_2_q <= weight_2;
    weight_3_q <= weight_3;
  end

  // farrow interpolators, rail j at lag t
  logic [RAILS-1:0][TAPS-1:0][U_WIDTH-1:0] u;

  for (genvar j = 0; j < RAILS; j++) begin : g_rail
    for (genvar t = 0; t < TAPS; t++) begin : g_lag
      farrow u_farrow (
        .clk            (core_clk),
        .scan_en        (scan_en),
        .terms_enable   (valid_window),
        .partial_enable (valid_terms),
        .product_enable (valid_partial),
        .u_enable       (valid_product),
        .window         (window_q[j][(TAPS-1-t)*SAMPLE_WIDTH +: 4*SAMPLE_WIDTH]),
        .weight_1       (weight_1_q[j]),
        .weight_2       (weight_2_q[j]),
        .weight_3       (weight_3_q[j]),
        .u              (u[j][t])
      );
    end
  end

  // fir products, tap n = (4*i + j)*TAPS + t
  logic [RAILS-1:0][PRODUCTS*PRODUCT_WIDTH-1:0] products;

  for (genvar i = 0; i < RAILS; i++) begin : g_out
    for (genvar j = 0; j < RAILS; j++) begin : g_in
      for (genvar t = 0; t < TAPS; t++) begin : g_lag
        fir_product u_product (
          .clk            (core_clk),
          .scan_en        (scan_en),
          .partial_enable (valid_u),
          .product_enable (valid_fir_partial),
          .tap            (taps_q[((RAILS*i + j)*TAPS + t)*TAP_WIDTH +: TAP_WIDTH]),
          .sample         (u[j][t]),
          .product        (products[i][(j*TAPS + t)*PRODUCT_WIDTH +: PRODUCT_WIDTH])
        );
      end
    end
  end

  // adder tree, rounding and output register
  logic [RAILS-1:0][SUM_WIDTH-1:0]    sums;
  logic [RAILS-1:0][SAMPLE_WIDTH-1:0] rounded;
  logic [RAILS-1:0][SAMPLE_WIDTH-1:0] out_q;
  logic out_clk;

  for (genvar i = 0; i < RAILS; i++) begin : g_sum
    fir_sum u_sum (
      .clk      (core_clk),
      .scan_en  (scan_en),
      .enable   (valid_fir_product),
      .products (products[i]),
      .sum      (sums[i])
    );

    fir_round u_round (
      .sum    (sums[i]),
      .sample (rounded[i])
    );
  end

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (valid_sum),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= rounded;
  end

  assign out_xi = out_q[0];
  assign out_xq = out_q[1];
  assign out_yi = out_q[2];
  assign out_yq = out_q[3];

endmodule
