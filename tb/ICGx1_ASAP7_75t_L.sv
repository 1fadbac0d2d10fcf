// the kit ships a Verilog model of the RVT clock gate only, so the project's
// own simulations use this one for the LVT cell: a latch that is open while
// CLK is low, with ENA or SE as its data (latch_posedge_precontrol).
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
