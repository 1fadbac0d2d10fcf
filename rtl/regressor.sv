module regressor
  import iqc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      scan_en,
  input  logic                                      terms_enable,
  input  logic                                      partial_enable,
  input  logic                                      product_enable,
  input  logic                                      u_enable,
  input  logic [RAILS-1:0][WINDOW*SAMPLE_WIDTH-1:0] windows,
  input  logic [RAILS-1:0][DELAY_WIDTH-1:0]         delays,
  output logic [RAILS-1:0][TAPS-1:0][U_WIDTH-1:0]   u
);

  // weight register
  // It loads beside the branch terms, so the weights of the word's own delay
  // code are in place for its product stage.
  logic weight_clk;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (terms_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  logic [RAILS-1:0][WEIGHT_WIDTH-1:0] weight_1;
  logic [RAILS-1:0][WEIGHT_WIDTH-1:0] weight_2;
  logic [RAILS-1:0][WEIGHT_WIDTH-1:0] weight_3;
  logic [RAILS-1:0][WEIGHT_WIDTH-1:0] weight_1_q;
  logic [RAILS-1:0][WEIGHT_WIDTH-1:0] weight_2_q;
  logic [RAILS-1:0][WEIGHT_WIDTH-1:0] weight_3_q;

  for (genvar j = 0; j < RAILS; j++) begin : g_weights
    farrow_weights u_table (
      .delay    (delays[j]),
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
  for (genvar j = 0; j < RAILS; j++) begin : g_rail
    for (genvar t = 0; t < TAPS; t++) begin : g_lag
      farrow u_farrow (
        .clk            (clk),
        .scan_en        (scan_en),
        .terms_enable   (terms_enable),
        .partial_enable (partial_enable),
        .product_enable (product_enable),
        .u_enable       (u_enable),
        .window         (windows[j][(TAPS-1-t)*SAMPLE_WIDTH +: 4*SAMPLE_WIDTH]),
        .weight_1       (weight_1_q[j]),
        .weight_2       (weight_2_q[j]),
        .weight_3       (weight_3_q[j]),
        .u              (u[j][t])
      );
    end
  end

endmodule
