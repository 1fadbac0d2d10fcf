module adaptation
  import iqc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    capture_valid,
  input  logic [103:0]            capture_xi,
  input  logic [103:0]            capture_xq,
  input  logic [103:0]            capture_yi,
  input  logic [103:0]            capture_yq,
  input  logic [DELAYS_WIDTH-1:0] source_delays,

  input  logic                    output_valid,
  input  logic [63:0]             output_xi,
  input  logic [63:0]             output_xq,
  input  logic [63:0]             output_yi,
  input  logic [63:0]             output_yq,

  input  logic                    master_active,
  input  logic                    adapt,
  input  logic                    skew_enable,
  input  logic [15:0]             radius,
  input  logic [3:0]              error_shift,
  input  logic [3:0]              step_shift,
  input  logic [2:0]              skew_shift,

  input  logic                    load_master,
  input  logic [TAPS_WIDTH-1:0]   load_taps,
  input  logic [DELAYS_WIDTH-1:0] load_delays,

  output logic [TAPS_WIDTH-1:0]   master_taps,
  output logic [DELAYS_WIDTH-1:0] master_delays,
  output logic                    step_done,
  output logic [511:0]            step_snapshot
);

  // delay lines, read back as the word reaches the top output register
  logic                                      read_valid;
  logic [2:0]                                read_position;
  logic [RAILS-1:0][WINDOW*SAMPLE_WIDTH-1:0] read_windows;
  logic [RAILS-1:0][DELAY_WIDTH-1:0]         read_delays;

  delay_lines u_delay_lines (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .capture_valid (capture_valid),
    .capture       ({capture_yq, capture_yi, capture_xq, capture_xi}),
    .source_delays (source_delays),
    .read_valid    (read_valid),
    .read_position (read_position),
    .read_windows  (read_windows),
    .read_delays   (read_delays)
  );

  // stage valids
  logic valid_select;
  logic valid_square;
  logic valid_error;
  logic valid_qy;
  logic valid_partial;
  logic valid_gradient;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_select <= 1'b0;
      valid_square <= 1'b0;
      valid_error <= 1'b0;
      valid_qy <= 1'b0;
      valid_partial <= 1'b0;
      valid_gradient <= 1'b0;
    end else begin
      valid_select <= read_valid;
      valid_square <= valid_select;
      valid_error <= valid_square;
      valid_qy <= valid_error;
      valid_partial <= valid_qy;
      valid_gradient <= valid_partial;
    end
  end

  // error path
  logic [RAILS-1:0][11:0] qy;

  error_unit u_error_unit (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .select_enable (read_valid),
    .square_enable (valid_select),
    .error_enable  (valid_square),
    .qy_enable     (valid_error),
    .position      (read_position),
    .outputs       ({output_yq, output_yi, output_xq, output_xi}),
    .radius        (radius),
    .error_shift   (error_shift),
    .qy            (qy)
  );

  // regressor
  logic [RAILS-1:0][TAPS-1:0][U_WIDTH-1:0] u;

  regressor u_regressor (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .terms_enable   (read_valid),
    .partial_enable (valid_select),
    .product_enable (valid_square),
    .u_enable       (valid_error),
    .windows        (read_windows),
    .delays         (read_delays),
    .u              (u)
  );

  // tap update
  // A reset edge makes no update even where master_active is still high in
  // the first reset cycle.
  logic update;

  assign update = valid_gradient & master_active & adapt & rst_n;

  tap_unit u_tap_unit (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .partial_enable (valid_qy),
    .product_enable (valid_partial),
    .update         (update),
    .load           (load_master),
    .load_taps      (load_taps),
    .step_shift     (step_shift),
    .qy             (qy),
    .u              (u),
    .taps           (master_taps)
  );

  // skew step
  // An update that loses to a load of the accumulators still counts toward
  // the 256.
  skew_unit u_skew_unit (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .master_active (master_active),
    .skew_enable   (skew_enable),
    .skew_shift    (skew_shift),
    .update        (update),
    .taps          (master_taps),
    .load          (load_master),
    .load_delays   (load_delays),
    .delays        (master_delays),
    .step_done     (step_done),
    .snapshot      (step_snapshot)
  );

endmodule
