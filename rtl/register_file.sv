module register_file
  import iqc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    execute,
  input  logic                    access_write,
  input  logic [15:0]             access_address,
  input  logic [31:0]             access_wdata,
  output logic [31:0]             read_value,

  output logic                    control_master,
  output logic                    control_adapt,
  output logic                    control_skew,
  output logic                    control_log_freeze,
  output logic                    apply_initial,
  output logic [15:0]             radius,
  output logic [3:0]              error_shift,
  output logic [3:0]              step_shift,
  output logic [2:0]              skew_shift,
  output logic [TAPS_WIDTH-1:0]   initial_taps,
  output logic [DELAYS_WIDTH-1:0] initial_delays,

  input  logic                    master_active,
  input  logic                    source_own,
  input  logic                    snapshot_applied,
  input  logic                    step_done,
  input  logic [3:0]              log_slot,
  input  logic [DELAYS_WIDTH-1:0] source_delays,
  input  logic [31:0]             log_upper_half
);

  localparam int TAP_COUNT = RAILS * RAILS * TAPS;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] COMMAND = 16'h0001;
  localparam logic [15:0] RADIUS = 16'h0002;
  localparam logic [15:0] SHIFTS = 16'h0003;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] LOG_POINTER = 16'h0005;
  localparam logic [15:0] CURRENT_DELAY = 16'h0008;
  localparam logic [15:0] INITIAL_DELAY = 16'h0010;
  localparam logic [15:0] INITIAL_TAP = 16'h0020;
  localparam logic [15:0] LOG = 16'h0100;

  // address decode
  logic write;
  logic control_hit;
  logic radius_hit;
  logic shifts_hit;
  logic current_delay_hit;
  logic initial_delay_hit;
  logic initial_tap_hit;
  logic status_hit;
  logic pointer_hit;
  logic log_upper_hit;
  logic [1:0] rail_index;
  logic [15:0] tap_offset;

  assign write = execute & access_write;
  assign rail_index = access_address[1:0];
  assign tap_offset = access_address - INITIAL_TAP;

  assign control_hit = access_address == CONTROL;
  assign radius_hit = access_address == RADIUS;
  assign shifts_hit = access_address == SHIFTS;
  assign status_hit = access_address == STATUS;
  assign pointer_hit = access_address == LOG_POINTER;
  assign current_delay_hit = access_address[15:2] == CURRENT_DELAY[15:2];
  assign initial_delay_hit = access_address[15:2] == INITIAL_DELAY[15:2];
  assign initial_tap_hit = access_address >= INITIAL_TAP && tap_offset < 16'(TAP_COUNT);
  assign log_upper_hit = access_address[15:8] == LOG[15:8] && access_address[0];

  // command
  assign apply_initial = write & (access_address == COMMAND) & access_wdata[0];

  // control
  logic control_enable;
  logic control_clk;

  assign control_enable = (write & control_hit) | ~rst_n;

  clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      control_master <= 1'b0;
      control_adapt <= 1'b0;
      control_skew <= 1'b0;
      control_log_freeze <= 1'b0;
    end else begin
      control_master <= access_wdata[0];
      control_adapt <= access_wdata[1];
      control_skew <= access_wdata[2];
      control_log_freeze <= access_wdata[3];
    end
  end

  // radius
  logic radius_enable;
  logic radius_clk;

  assign radius_enable = (write & radius_hit) | ~rst_n;

  clock_gate u_radius_gate (
    .clk         (core_clk),
    .enable      (radius_enable),
    .test_enable (scan_en),
    .gated_clk   (radius_clk)
  );

  always_ff @(posedge radius_clk) begin
    if (!rst_n) begin
      radius <= '0;
    end else begin
      radius <= access_wdata[15:0];
    end
  end

  // shifts
  logic shifts_enable;
  logic shifts_clk;

  assign shifts_enable = (write & shifts_hit) | ~rst_n;

  clock_gate u_shifts_gate (
    .clk         (core_clk),
    .enable      (shifts_enable),
    .test_enable (scan_en),
    .gated_clk   (shifts_clk)
  );

  always_ff @(posedge shifts_clk) begin
    if (!rst_n) begin
      error_shift <= '0;
      step_shift <= '0;
      skew_shift <= '0;
    end else begin
      error_shift <= access_wdata[3:0];
      step_shift <= access_wdata[7:4];
      skew_shift <= access_wdata[10:8];
    end
  end

  // initial delays
  for (genvar j = 0; j < RAILS; j++) begin : g_initial_delay
    logic delay_enable;
    logic delay_clk;
    logic [DELAY_WIDTH-1:0] delay_q;

    assign delay_enable = (write & initial_delay_hit & (rail_index == 2'(j))) | ~rst_n;

    clock_gate u_delay_gate (
      .clk         (core_clk),
      .enable      (delay_enable),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (!rst_n) begin
        delay_q <= DELAY_WIDTH'(128);
      end else begin
        delay_q <= access_wdata[DELAY_WIDTH-1:0];
      end
    end

    assign initial_delays[j*DELAY_WIDTH +: DELAY_WIDTH] = delay_q;
  end

  // initial taps, n = (4*i + j)*TAPS + t
  for (genvar n = 0; n < TAP_COUNT; n++) begin : g_initial_tap
    localparam int OUT_RAIL = n / TAPS / RAILS;
    localparam int IN_RAIL = n / TAPS % RAILS;
    localparam logic [TAP_WIDTH-1:0] PASS = (OUT_RAIL == IN_RAIL && n % TAPS == 0) ? TAP_WIDTH'(256) : '0;

    logic tap_enable;
    logic tap_clk;
    logic [TAP_WIDTH-1:0] tap_q;

    assign tap_enable = (write & initial_tap_hit & (tap_offset == 16'(n))) | ~rst_n;

    clock_gate u_tap_gate (
      .clk         (core_clk),
      .enable      (tap_enable),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (!rst_n) begin
        tap_q <= PASS;
      end else begin
        tap_q <= access_wdata[TAP_WIDTH-1:0];
      end
    end

    assign initial_taps[n*TAP_WIDTH +: TAP_WIDTH] = tap_q;
  end

  // status
  logic applied_since_reset;
  logic [7:0] step_count;
  logic step_enable;
  logic step_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      applied_since_reset <= 1'b0;
    end else if (snapshot_applied) begin
      applied_since_reset <= 1'b1;
    end
  end

  assign step_enable = step_done | ~rst_n;

  clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 8'd1;
    end
  end

  // read
  always_comb begin
    read_value = '0;
    if (control_hit) begin
      read_value[3:0] = {control_log_freeze, control_skew, control_adapt, control_master};
    end
    if (radius_hit) begin
      read_value[15:0] = radius;
    end
    if (shifts_hit) begin
      read_value[10:0] = {skew_shift, step_shift, error_shift};
    end
    if (status_hit) begin
      read_value[2:0] = {applied_since_reset, source_own, master_active};
      read_value[15:8] = step_count;
    end
    if (pointer_hit) begin
      read_value[3:0] = log_slot;
    end
    if (current_delay_hit) begin
      read_value[DELAY_WIDTH-1:0] = source_delays[rail_index*DELAY_WIDTH +: DELAY_WIDTH];
    end
    if (initial_delay_hit) begin
      read_value[DELAY_WIDTH-1:0] = initial_delays[rail_index*DELAY_WIDTH +: DELAY_WIDTH];
    end
    if (initial_tap_hit) begin
      read_value[TAP_WIDTH-1:0] = initial_taps[tap_offset*TAP_WIDTH +: TAP_WIDTH];
    end
    if (log_upper_hit) begin
      read_value = log_upper_half;
    end
  end

endmodule
