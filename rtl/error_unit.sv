module error_unit
  import iqc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   select_enable,
  input  logic                                   square_enable,
  input  logic                                   error_enable,
  input  logic                                   qy_enable,
  input  logic [2:0]                             position,
  input  logic [RAILS-1:0][8*SAMPLE_WIDTH-1:0]   outputs,
  input  logic [15:0]                            radius,
  input  logic [3:0]                             error_shift,
  output logic [RAILS-1:0][11:0]                 qy
);

  localparam int POWER_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int QY_WIDTH = 12;
  localparam int ERROR_WIDTH = 18;
  localparam int Q_WIDTH = 4;
  localparam logic signed [ERROR_WIDTH-1:0] Q_MAX = 2**(Q_WIDTH-1) - 1;
  localparam logic signed [ERROR_WIDTH-1:0] Q_MIN = -(2**(Q_WIDTH-1));

  logic select_clk;
  logic square_clk;
  logic error_clk;
  logic qy_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_enable),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_enable),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  clock_gate u_qy_gate (
    .clk         (clk),
    .enable      (qy_enable),
    .test_enable (scan_en),
    .gated_clk   (qy_clk)
  );

  // output position p
  logic [RAILS-1:0][SAMPLE_WIDTH-1:0] selected;

  for (genvar i = 0; i < RAILS; i++) begin : g_select
    always_ff @(posedge select_clk) begin
      selected[i] <= outputs[i][position*SAMPLE_WIDTH +: SAMPLE_WIDTH];
    end
  end

  // squares per polarization
  logic [1:0][POWER_WIDTH-1:0]        power;
  logic [1:0][POWER_WIDTH-1:0]        power_q;
  logic [RAILS-1:0][SAMPLE_WIDTH-1:0] selected_square;

  for (genvar pol = 0; pol < 2; pol++) begin : g_power
    logic signed [SAMPLE_WIDTH-1:0] in_phase;
    logic signed [SAMPLE_WIDTH-1:0] quadrature;
    logic signed [POWER_WIDTH-1:0]  in_phase_square;
    logic signed [POWER_WIDTH-1:0]  quadrature_square;

    assign in_phase = selected[2*pol];
    assign quadrature = selected[2*pol+1];
    assign in_phase_square = in_phase * in_phase;
    assign quadrature_square = quadrature * quadrature;
    assign power[pol] = in_phase_square + quadrature_square;
  end

  always_ff @(posedge square_clk) begin
    power_q <= power;
    selected_square <= selected;
  end

  // error and quantization
  logic [1:0][Q_WIDTH-1:0]            quantized;
  logic [1:0][Q_WIDTH-1:0]            quantized_q;
  logic [RAILS-1:0][SAMPLE_WIDTH-1:0] selected_error;

  for (genvar pol = 0; pol < 2; pol++) begin : g_error
    logic signed [ERROR_WIDTH-1:0] error;
    logic signed [ERROR_WIDTH-1:0] error_shifted;

    assign error = {2'b00, radius} - {2'b00, power_q[pol]};
    assign error_shifted = error >>> error_shift;

    always_comb begin
      if (error_shifted > Q_MAX) begin
        quantized[pol] = Q_MAX[Q_WIDTH-1:0];
      end else if (error_shifted < Q_MIN) begin
        quantized[pol] = Q_MIN[Q_WIDTH-1:0];
      end else begin
        quantized[pol] = error_shifted[Q_WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge error_clk) begin
    quantized_q <= quantized;
    selected_error <= selected_square;
  end

  // error times output
  logic [RAILS-1:0][QY_WIDTH-1:0] product;
  logic [RAILS-1:0][QY_WIDTH-1:0] qy_q;

  for (genvar i = 0; i < RAILS; i++) begin : g_qy
    logic signed [Q_WIDTH-1:0]      error_pol;
    logic signed [SAMPLE_WIDTH-1:0] sample;
    logic signed [QY_WIDTH-1:0]     weighted;

    assign error_pol = quantized_q[i/2];
    assign sample = selected_error[i];
    assign weighted = error_pol * sample;
    assign product[i] = weighted;
  end

  always_ff @(posedge qy_clk) begin
    qy_q <= product;
  end

  assign qy = qy_q;

endmodule
