module tap_broadcast
  import iqc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    control_master,
  input  logic                    apply_initial,
  input  logic [TAPS_WIDTH-1:0]   initial_taps,
  input  logic [DELAYS_WIDTH-1:0] initial_delays,
  input  logic                    snapshot_complete,
  input  logic [TAPS_WIDTH-1:0]   snapshot_taps,
  input  logic [DELAYS_WIDTH-1:0] snapshot_delays,
  input  logic [TAPS_WIDTH-1:0]   master_taps,
  input  logic [DELAYS_WIDTH-1:0] master_delays,

  output logic                    master_active,
  output logic                    load_master,
  output logic [TAPS_WIDTH-1:0]   load_taps,
  output logic [DELAYS_WIDTH-1:0] load_delays,
  output logic                    snapshot_applied,

  output logic [TAPS_WIDTH-1:0]   source_taps,
  output logic [DELAYS_WIDTH-1:0] source_delays,

  output logic                    coef_load,
  output logic [TAPS_WIDTH-1:0]   coef_taps,
  output logic [DELAYS_WIDTH-1:0] coef_delay
);

  // pass-through set
  logic [TAPS_WIDTH-1:0]   pass_taps;
  logic [DELAYS_WIDTH-1:0] pass_delays;

  for (genvar i = 0; i < RAILS; i++) begin : g_pass_out
    for (genvar j = 0; j < RAILS; j++) begin : g_pass_in
      for (genvar t = 0; t < TAPS; t++) begin : g_pass_lag
        assign pass_taps[((RAILS*i + j)*TAPS + t)*TAP_WIDTH +: TAP_WIDTH] = (i == j && t == 0) ? TAP_WIDTH'(256) : '0;
      end
    end
    assign pass_delays[i*DELAY_WIDTH +: DELAY_WIDTH] = DELAY_WIDTH'(128);
  end

  // master mode
  logic entering;
  logic leaving;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      master_active <= 1'b0;
    end else begin
      master_active <= control_master;
    end
  end

  assign entering = control_master & ~master_active;
  assign leaving = ~control_master & master_active;

  // applied set
  logic [TAPS_WIDTH-1:0]   applied_taps;
  logic [DELAYS_WIDTH-1:0] applied_delays;
  logic snapshot_apply;
  logic applied_enable;
  logic applied_clk;

  assign snapshot_apply = snapshot_complete & ~master_active;
  assign applied_enable = apply_initial | leaving | snapshot_apply | ~rst_n;

  clock_gate u_applied_gate (
    .clk         (core_clk),
    .enable      (applied_enable),
    .test_enable (scan_en),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (!rst_n) begin
      applied_taps <= pass_taps;
      applied_delays <= pass_delays;
    end else if (apply_initial) begin
      applied_taps <= initial_taps;
      applied_delays <= initial_delays;
    end else if (leaving) begin
      applied_taps <= master_taps;
      applied_delays <= master_delays;
    end else begin
      applied_taps <= snapshot_taps;
      applied_delays <= snapshot_delays;
    end
  end

  assign snapshot_applied = rst_n & snapshot_apply & ~apply_initial;

  // master state loads
  logic load_initial;

  assign load_initial = apply_initial & master_active;
  assign load_master = rst_n & (entering | load_initial);
  assign load_taps = load_initial ? initial_taps : applied_taps;
  assign load_delays = load_initial ? initial_delays : applied_delays;

  // broadcast source
  assign source_taps = master_active ? master_taps : applied_taps;
  assign source_delays = master_active ? master_delays : applied_delays;

  // broadcast register
  // coef_load rises in the cycle after the source may have changed, one cycle
  // ahead of the broadcast data. a master can change its taps at any edge, so
  // it broadcasts every cycle, and during a reset every tile loads the
  // pass-through set.
  logic broadcast_clk;

  always_ff @(posedge core_clk) begin
    coef_load <= master_active | applied_enable;
  end

  clock_gate u_broadcast_gate (
    .clk         (core_clk),
    .enable      (coef_load),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    coef_taps <= source_taps;
    coef_delay <= source_delays;
  end

endmodule
