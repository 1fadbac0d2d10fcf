module input_capture
  import iqc_pkg::*;
#(
  parameter int WORD_WIDTH = 13 * SAMPLE_WIDTH
) (
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [WORD_WIDTH-1:0] in_xi,
  input  logic [WORD_WIDTH-1:0] in_xq,
  input  logic [WORD_WIDTH-1:0] in_yi,
  input  logic [WORD_WIDTH-1:0] in_yq,

  output logic                  capture_valid,
  output logic [WORD_WIDTH-1:0] capture_xi,
  output logic [WORD_WIDTH-1:0] capture_xq,
  output logic [WORD_WIDTH-1:0] capture_yi,
  output logic [WORD_WIDTH-1:0] capture_yq
);

  // no port drives a gate enable, so the sample register loads every cycle
  always_ff @(posedge core_clk) begin
    capture_xi <= in_xi;
    capture_xq <= in_xq;
    capture_yi <= in_yi;
    capture_yq <= in_yq;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= in_valid;
    end
  end

endmodule
