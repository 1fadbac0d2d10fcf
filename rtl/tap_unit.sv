module tap_unit
  import iqc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    scan_en,
  input  logic                                    partial_enable,
  input  logic                                    product_enable,
  input  logic                                    update,
  input  logic                                    load,
  input  logic [TAPS_WIDTH-1:0]                   load_taps,
  input  logic [3:0]                              step_shift,
  input  logic [RAILS-1:0][11:0]                  qy,
  input  logic [RAILS-1:0][TAPS-1:0][U_WIDTH-1:0] u,
  output logic [TAPS_WIDTH-1:0]                   taps
);

  localparam int ACC_WIDTH = 20;
  localparam int GRADIENT_WIDTH = 23;
  localparam int UPDATE_WIDTH = GRADIENT_WIDTH + 1;
  localparam logic signed [UPDATE_WIDTH-1:0] ACC_MAX = 2**(ACC_WIDTH-1) - 1;
  localparam logic signed [UPDATE_WIDTH-1:0] ACC_MIN = -(2**(ACC_WIDTH-1));

  logic acc_enable;

  assign acc_enable = update | load;

  for (genvar i = 0; i < RAILS; i++) begin : g_out
    for (genvar j = 0; j < RAILS; j++) begin : g_in
      for (genvar t = 0; t < TAPS; t++) begin : g_lag
        localparam int N = (RAILS*i + j)*TAPS + t;

        // gradient
        logic signed [GRADIENT_WIDTH-1:0] gradient;

        gradient_product u_product (
          .clk            (clk),
          .scan_en        (scan_en),
          .partial_enable (partial_enable),
          .product_enable (product_enable),
          .qy             (qy[i]),
          .u              (u[j][t]),
          .gradient       (gradient)
        );

        // saturating accumulate
        logic signed [ACC_WIDTH-1:0]    tap_acc;
        logic signed [UPDATE_WIDTH-1:0] increment;
        logic signed [UPDATE_WIDTH-1:0] sum;
        logic signed [ACC_WIDTH-1:0]    saturated;
        logic signed [ACC_WIDTH-1:0]    acc_next;

        assign increment = gradient >>> step_shift;
        assign sum = tap_acc + increment;

        always_comb begin
          if (sum > ACC_MAX) begin
            saturated = ACC_MAX[ACC_WIDTH-1:0];
          end else if (sum < ACC_MIN) begin
            saturated = ACC_MIN[ACC_WIDTH-1:0];
          end else begin
            saturated = sum[ACC_WIDTH-1:0];
          end
        end

        // a load wins over the update of the same edge
        assign acc_next = load ? {load_taps[N*TAP_WIDTH +: TAP_WIDTH], {(ACC_WIDTH-TAP_WIDTH){1'b0}}} : saturated;

        logic acc_clk;

        clock_gate u_acc_gate (
          .clk         (clk),
          .enable      (acc_enable),
          .test_enable (scan_en),
          .gated_clk   (acc_clk)
        );

        always_ff @(posedge acc_clk) begin
          tap_acc <= acc_next;
        end

        assign taps[N*TAP_WIDTH +: TAP_WIDTH] = tap_acc[ACC_WIDTH-1 -: TAP_WIDTH];
      end
    end
  end

endmodule
