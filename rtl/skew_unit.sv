module skew_unit
  import iqc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    master_active,
  input  logic                    skew_enable,
  input  logic [2:0]              skew_shift,
  input  logic                    update,
  input  logic [TAPS_WIDTH-1:0]   taps,

  input  logic                    load,
  input  logic [DELAYS_WIDTH-1:0] load_delays,

  output logic [DELAYS_WIDTH-1:0] delays,
  output logic                    step_done,
  output logic [511:0]            snapshot
);

  localparam int RAIL_TAPS = RAILS * TAPS;
  localparam int SQUARE_WIDTH = 2 * TAP_WIDTH - 1;
  localparam int ENERGY_WIDTH = SQUARE_WIDTH + $clog2(RAIL_TAPS);
  localparam int BALANCE_WIDTH = ENERGY_WIDTH + 2;
  localparam int QUOTIENT_WIDTH = 8 + $clog2(TAPS - 1);
  localparam int DIVIDE_WIDTH = ENERGY_WIDTH + QUOTIENT_WIDTH;
  localparam int DELAY_SUM_WIDTH = QUOTIENT_WIDTH + 2;

  // schedule within the 32-cycle slot of each rail
  localparam int SLOT_SUM_FIRST = 2;
  localparam int SLOT_SUM_LAST = RAIL_TAPS + 1;
  localparam int SLOT_DIVIDE_FIRST = RAIL_TAPS + 2;
  localparam int SLOT_DIVIDE_LAST = SLOT_DIVIDE_FIRST + QUOTIENT_WIDTH;
  localparam int SLOT_RESULT = SLOT_DIVIDE_LAST + 1;
  localparam logic [6:0] CYCLE_DONE = 7'd126;
  localparam logic [6:0] CYCLE_LAST = 7'd127;
  localparam logic [DELAY_WIDTH-1:0] PASS_THROUGH_DELAY = 8'd128;

  // update count
  logic [7:0] update_count;
  logic       count_enable;
  logic       count_clk;
  logic       wrap;

  assign wrap = update & (update_count == 8'd255);
  assign count_enable = update | (~master_active & (update_count != '0)) | ~rst_n;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || !master_active) begin
      update_count <= '0;
    end else begin
      update_count <= update_count + 1'b1;
    end
  end

  // sequencer
  // A step runs 128 cycles from the latch at U+1 and is dropped at any edge
  // that sees master_active low.
  logic       latch_request;
  logic       start;
  logic       step_active;
  logic [6:0] step_cycle;
  logic       step_done_q;
  logic       step_write;
  logic       cycle_clk;

  assign start = latch_request & master_active;
  assign step_write = step_active & master_active & rst_n & (step_cycle == CYCLE_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latch_request <= 1'b0;
      step_active <= 1'b0;
      step_done_q <= 1'b0;
    end else begin
      latch_request <= wrap;
      step_active <= master_active & (start | (step_active & (step_cycle != CYCLE_LAST)));
      step_done_q <= master_active & step_active & (step_cycle == CYCLE_DONE);
    end
  end

  // step_done drops with master_active or rst_n, because the step is then
  // abandoned at the next edge
  assign step_done = step_done_q & master_active & rst_n;

  clock_gate u_cycle_gate (
    .clk         (clk),
    .enable      (start | step_active),
    .test_enable (scan_en),
    .gated_clk   (cycle_clk)
  );

  always_ff @(posedge cycle_clk) begin
    if (start) begin
      step_cycle <= '0;
    end else begin
      step_cycle <= step_cycle + 1'b1;
    end
  end

  logic [1:0] rail;
  logic [4:0] slot;

  assign rail = step_cycle[6:5];
  assign slot = step_cycle[4:0];

  // latched taps
  logic latch_clk;
  logic [TAPS_WIDTH-1:0] latched_taps;

  clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    latched_taps <= taps;
  end

  // taps regrouped by input rail, k = i*TAPS + t
  logic [RAILS*RAIL_TAPS*TAP_WIDTH-1:0] rail_taps;

  for (genvar j = 0; j < RAILS; j++) begin : g_rail
    for (genvar i = 0; i < RAILS; i++) begin : g_out
      for (genvar t = 0; t < TAPS; t++) begin : g_lag
        assign rail_taps[(j*RAIL_TAPS + i*TAPS + t)*TAP_WIDTH +: TAP_WIDTH] = latched_taps[((RAILS*i + j)*TAPS + t)*TAP_WIDTH +: TAP_WIDTH];
      end
    end
  end

  // The centroid weight of lag t is 2t - (TAPS-1), so the balance 2*M - (TAPS-1)*E
  // is summed directly and M needs no register.
  logic [TAP_WIDTH-1:0] selected_tap;
  logic signed [2:0]    selected_weight;

  always_comb begin
    selected_tap = rail_taps[rail*RAIL_TAPS*TAP_WIDTH +: TAP_WIDTH];
    selected_weight = 3'(1 - TAPS);
    for (int k = 1; k < RAIL_TAPS; k++) begin
      if (slot == k) begin
        selected_tap = rail_taps[(rail*RAIL_TAPS + k)*TAP_WIDTH +: TAP_WIDTH];
        selected_weight = 3'(2*(k % TAPS) + 1 - TAPS);
      end
    end
  end

  logic select_enable;
  logic select_clk;
  logic signed [TAP_WIDTH-1:0] tap_value;
  logic signed [2:0]           tap_weight;

  assign select_enable = step_active & (slot < RAIL_TAPS);

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    tap_value <= selected_tap;
    tap_weight <= selected_weight;
  end

  // square
  logic square_enable;
  logic square_clk;
  logic signed [2*TAP_WIDTH-1:0] square_full;
  logic [SQUARE_WIDTH-1:0]       tap_square;
  logic signed [2:0]             square_weight;

  assign square_enable = step_active & (slot >= 1) & (slot <= RAIL_TAPS);
  assign square_full = tap_value * tap_value;

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_enable),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    tap_square <= square_full[SQUARE_WIDTH-1:0];
    square_weight <= tap_weight;
  end

  // energy and balance
  logic sum_enable;
  logic sum_first;
  logic sum_clk;
  logic [ENERGY_WIDTH-1:0]         energy;
  logic signed [BALANCE_WIDTH-1:0] balance;
  logic [ENERGY_WIDTH-1:0]         energy_base;
  logic signed [BALANCE_WIDTH-1:0] balance_base;
  logic [BALANCE_WIDTH-1:0]        term;
  logic                            term_negative;

  assign sum_enable = step_active & (slot >= SLOT_SUM_FIRST) & (slot <= SLOT_SUM_LAST);
  assign sum_first = slot == SLOT_SUM_FIRST;
  assign energy_base = sum_first ? '0 : energy;
  assign balance_base = sum_first ? '0 : balance;
  assign term_negative = square_weight < 0;

  always_comb begin
    if (square_weight == 0) begin
      term = '0;
    end else if (square_weight == 1 || square_weight == -1) begin
      term = BALANCE_WIDTH'(tap_square);
    end else begin
      term = BALANCE_WIDTH'(tap_square) << 1;
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    energy <= energy_base + tap_square;
    balance <= balance_base + (term_negative ? ~term : term) + term_negative;
  end

  // restoring divide of |N| * 128 by E
  // The quotient is at most 128 * (TAPS-1), so QUOTIENT_WIDTH steps from a
  // divisor aligned at E << (QUOTIENT_WIDTH-1) cover it.
  logic divide_enable;
  logic divide_first;
  logic divide_clk;
  logic [BALANCE_WIDTH-1:0]  balance_magnitude;
  logic [DIVIDE_WIDTH-1:0]   remainder;
  logic [DIVIDE_WIDTH-1:0]   divisor;
  logic [QUOTIENT_WIDTH-1:0] quotient;
  logic [DIVIDE_WIDTH:0]     difference;

  assign divide_enable = step_active & (slot >= SLOT_DIVIDE_FIRST) & (slot <= SLOT_DIVIDE_LAST);
  assign divide_first = slot == SLOT_DIVIDE_FIRST;
  assign balance_magnitude = balance < 0 ? -balance : balance;
  assign difference = {1'b0, remainder} - {1'b0, divisor};

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_enable),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (divide_first) begin
      remainder <= DIVIDE_WIDTH'(balance_magnitude) << 7;
      divisor <= DIVIDE_WIDTH'(energy) << (QUOTIENT_WIDTH - 1);
      quotient <= '0;
    end else begin
      if (!difference[DIVIDE_WIDTH]) begin
        remainder <= difference[DIVIDE_WIDTH-1:0];
      end
      divisor <= divisor >> 1;
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], ~difference[DIVIDE_WIDTH]};
    end
  end

  // rail results
  logic [RAILS-1:0][QUOTIENT_WIDTH-1:0] rail_quotient;
  logic [RAILS-1:0]                     rail_negative;
  logic [RAILS-1:0]                     rail_skip;

  logic result_slot;

  assign result_slot = step_active & (slot == SLOT_RESULT);

  for (genvar j = 0; j < RAILS; j++) begin : g_result
    logic result_enable;
    logic result_clk;

    assign result_enable = result_slot & (rail == j);

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_enable),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      rail_quotient[j] <= quotient;
      rail_negative[j] <= balance < 0;
      rail_skip[j] <= energy == '0;
    end
  end

  // delay update with clamp to 0..255
  logic [DELAYS_WIDTH-1:0] stepped;
  logic [DELAYS_WIDTH-1:0] delays_next;

  for (genvar j = 0; j < RAILS; j++) begin : g_step
    logic [QUOTIENT_WIDTH-1:0]         magnitude;
    logic signed [DELAY_SUM_WIDTH-1:0] delay_sum;

    assign magnitude = rail_quotient[j] >> skew_shift;
    assign delay_sum = rail_negative[j] ? DELAY_SUM_WIDTH'(delays[j*DELAY_WIDTH +: DELAY_WIDTH]) - DELAY_SUM_WIDTH'(magnitude)
                                        : DELAY_SUM_WIDTH'(delays[j*DELAY_WIDTH +: DELAY_WIDTH]) + DELAY_SUM_WIDTH'(magnitude);

    always_comb begin
      if (rail_skip[j]) begin
        stepped[j*DELAY_WIDTH +: DELAY_WIDTH] = delays[j*DELAY_WIDTH +: DELAY_WIDTH];
      end else if (delay_sum < 0) begin
        stepped[j*DELAY_WIDTH +: DELAY_WIDTH] = '0;
      end else if (delay_sum > 255) begin
        stepped[j*DELAY_WIDTH +: DELAY_WIDTH] = '1;
      end else begin
        stepped[j*DELAY_WIDTH +: DELAY_WIDTH] = delay_sum[DELAY_WIDTH-1:0];
      end
    end
  end

  // a load of D wins over the step of the same edge
  always_comb begin
    if (load) begin
      delays_next = load_delays;
    end else if (skew_enable) begin
      delays_next = stepped;
    end else begin
      delays_next = delays;
    end
  end

  logic delay_clk;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (load | (step_write & skew_enable) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (!rst_n) begin
      delays <= {RAILS{PASS_THROUGH_DELAY}};
    end else begin
      delays <= delays_next;
    end
  end

  // logged copy of D
  // The log reads the snapshot for eight cycles after U+129, and a load of D
  // in that time must not reach it.
  logic logged_clk;
  logic [DELAYS_WIDTH-1:0] logged_delays;

  clock_gate u_logged_gate (
    .clk         (clk),
    .enable      (step_write),
    .test_enable (scan_en),
    .gated_clk   (logged_clk)
  );

  always_ff @(posedge logged_clk) begin
    logged_delays <= delays_next;
  end

  assign snapshot = {{(512 - TAPS_WIDTH - DELAYS_WIDTH){1'b0}}, logged_delays, latched_taps};

endmodule
