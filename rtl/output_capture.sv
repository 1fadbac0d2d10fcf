module output_capture
  import iqc_pkg::*;
#(
  parameter int WORD_WIDTH = 8 * SAMPLE_WIDTH
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  tile_valid,
  input  logic [WORD_WIDTH-1:0] tile_xi,
  input  logic [WORD_WIDTH-1:0] tile_xq,
  input  logic [WORD_WIDTH-1:0] tile_yi,
  input  logic [WORD_WIDTH-1:0] tile_yq,

  output logic                  out_valid,
  output logic [WORD_WIDTH-1:0] out_xi,
  output logic [WORD_WIDTH-1:0] out_xq,
  output logic [WORD_WIDTH-1:0] out_yi,
  output logic [WORD_WIDTH-1:0] out_yq
);

  logic output_enable;
  logic output_clk;

  assign output_enable = tile_valid | ~rst_n;

  clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_xi <= '0;
      out_xq <= '0;
      out_yi <= '0;
      out_yq <= '0;
    end else begin
      out_xi <= tile_xi;
      out_xq <= tile_xq;
      out_yi <= tile_yi;
      out_yq <= tile_yq;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= tile_valid;
    end
  end

endmodule
