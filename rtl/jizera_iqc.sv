module jizera_iqc
  import iqc_pkg::*;
(
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         in_valid,
  input  logic [103:0] in_xi,
  input  logic [103:0] in_xq,
  input  logic [103:0] in_yi,
  input  logic [103:0] in_yq,

  output logic         out_valid,
  output logic [63:0]  out_xi,
  output logic [63:0]  out_xq,
  output logic [63:0]  out_yi,
  output logic [63:0]  out_yq,

  input  logic         link_in_valid,
  input  logic [3:0]   link_in_index,
  input  logic [63:0]  link_in_data,
  output logic         link_out_valid,
  output logic [3:0]   link_out_index,
  output logic [63:0]  link_out_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int POSITIONS = 8;
  localparam int WINDOW_WIDTH = WINDOW * SAMPLE_WIDTH;
  localparam int FIRST_SAMPLE = 3 - TAPS;
  localparam int HALF = POSITIONS / 2;
  localparam int HALF_WIDTH = (HALF + WINDOW - 1) * SAMPLE_WIDTH;

  // reset synchronizers
  logic core_reset_n;
  logic cfg_reset_n;
  logic core_reset_n_cfg;
  logic cfg_reset_n_core;

  sync_2ff u_sync_core_rst_n (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_n)
  );

  sync_2ff u_sync_cfg_rst_n (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_reset_n)
  );

  sync_2ff u_sync_core_reset_to_cfg (
    .clk (cfg_clk),
    .d   (core_reset_n),
    .q   (core_reset_n_cfg)
  );

  sync_2ff u_sync_cfg_reset_to_core (
    .clk (core_clk),
    .d   (cfg_reset_n),
    .q   (cfg_reset_n_core)
  );

  // core reset copies
  // Each region takes its own registered copy of the synchronized core
  // reset, so that no reset path crosses the die in one cycle. The copies
  // are equal flops, and keep stops synthesis from merging them back.
  logic [POSITIONS-1:0] tile_reset_n;
  logic [1:0]           half_reset_n;
  logic                 input_reset_n;
  logic                 output_reset_n;
  logic                 adaptation_reset_n;
  logic                 control_reset_n;
  logic                 link_reset_n;

  for (genvar k = 0; k < POSITIONS; k++) begin : g_tile_reset
    (* keep *) always_ff @(posedge core_clk) tile_reset_n[k] <= core_reset_n;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half_reset
    (* keep *) always_ff @(posedge core_clk) half_reset_n[h] <= core_reset_n;
  end

  (* keep *) always_ff @(posedge core_clk) input_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) output_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) adaptation_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) control_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge core_clk) link_reset_n <= core_reset_n;

  // register handshake
  logic        cfg_request;
  logic        core_request;
  logic        core_acknowledge;
  logic        cfg_acknowledge;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic [31:0] core_read_data;

  register_port_cfg u_register_port_cfg (
    .cfg_clk      (cfg_clk),
    .rst_n        (cfg_reset_n),
    .core_rst_n   (core_reset_n_cfg),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (cfg_request),
    .held_write   (held_write),
    .held_address (held_address),
    .held_wdata   (held_wdata),
    .acknowledge  (cfg_acknowledge),
    .read_data    (core_read_data)
  );

  sync_2ff u_sync_request (
    .clk (core_clk),
    .d   (cfg_request),
    .q   (core_request)
  );

  sync_2ff u_sync_acknowledge (
    .clk (cfg_clk),
    .d   (core_acknowledge),
    .q   (cfg_acknowledge)
  );

  logic        execute;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] read_value;
  logic        log_read;
  logic [6:0]  log_address;
  logic        log_conflict;
  logic [63:0] log_read_data;
  logic        log_latch;

  register_port_core u_register_port_core (
    .core_clk       (core_clk),
    .rst_n          (control_reset_n),
    .cfg_rst_n      (cfg_reset_n_core),
    .scan_en        (scan_en),
    .request        (core_request),
    .held_write     (held_write),
    .held_address   (held_address),
    .held_wdata     (held_wdata),
    .acknowledge    (core_acknowledge),
    .read_data      (core_read_data),
    .execute        (execute),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .read_value     (read_value),
    .log_read       (log_read),
    .log_address    (log_address),
    .log_conflict   (log_conflict),
    .log_lower_half (log_read_data[31:0]),
    .log_latch      (log_latch)
  );

  // register file
  logic                    control_master;
  logic                    control_adapt;
  logic                    control_skew;
  logic                    control_log_freeze;
  logic                    apply_initial;
  logic [15:0]             radius;
  logic [3:0]              error_shift;
  logic [3:0]              step_shift;
  logic [2:0]              skew_shift;
  logic [TAPS_WIDTH-1:0]   initial_taps;
  logic [DELAYS_WIDTH-1:0] initial_delays;
  logic                    master_active;
  logic                    source_own;
  logic                    snapshot_applied;
  logic                    step_done;
  logic [3:0]              log_slot;
  logic [DELAYS_WIDTH-1:0] source_delays;
  logic [31:0]             log_upper_half;

  register_file u_register_file (
    .core_clk           (core_clk),
    .rst_n              (control_reset_n),
    .scan_en            (scan_en),
    .execute            (execute),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .read_value         (read_value),
    .control_master     (control_master),
    .control_adapt      (control_adapt),
    .control_skew       (control_skew),
    .control_log_freeze (control_log_freeze),
    .apply_initial      (apply_initial),
    .radius             (radius),
    .error_shift        (error_shift),
    .step_shift         (step_shift),
    .skew_shift         (skew_shift),
    .initial_taps       (initial_taps),
    .initial_delays     (initial_delays),
    .master_active      (master_active),
    .source_own         (source_own),
    .snapshot_applied   (snapshot_applied),
    .step_done          (step_done),
    .log_slot           (log_slot),
    .source_delays      (source_delays),
    .log_upper_half     (log_upper_half)
  );

  // input capture
  logic         capture_valid;
  logic [103:0] capture_xi;
  logic [103:0] capture_xq;
  logic [103:0] capture_yi;
  logic [103:0] capture_yq;

  input_capture u_input_capture (
    .core_clk      (core_clk),
    .rst_n         (input_reset_n),
    .in_valid      (in_valid),
    .in_xi         (in_xi),
    .in_xq         (in_xq),
    .in_yi         (in_yi),
    .in_yq         (in_yq),
    .capture_valid (capture_valid),
    .capture_xi    (capture_xi),
    .capture_xq    (capture_xq),
    .capture_yi    (capture_yi),
    .capture_yq    (capture_yq)
  );

  // sample repeaters, one for tiles 0 to 3 and one for tiles 4 to 7
  // Each holds the samples that its four tiles read and stands in the middle
  // of its half of the row, so that no sample path crosses the die in one
  // cycle. They load every cycle, so that no gate enable has to reach them
  // from the west column. Both hold samples 7-TAPS to 8, and keep stops
  // synthesis from merging those flops across the halves.
  logic [1:0]                 repeater_valid;
  logic [1:0][HALF_WIDTH-1:0] repeater_xi;
  logic [1:0][HALF_WIDTH-1:0] repeater_xq;
  logic [1:0][HALF_WIDTH-1:0] repeater_yi;
  logic [1:0][HALF_WIDTH-1:0] repeater_yq;

  for (genvar h = 0; h < 2; h++) begin : g_repeater
    (* keep *) always_ff @(posedge core_clk) begin
      repeater_xi[h] <= capture_xi[(h*HALF + FIRST_SAMPLE)*SAMPLE_WIDTH +: HALF_WIDTH];
      repeater_xq[h] <= capture_xq[(h*HALF + FIRST_SAMPLE)*SAMPLE_WIDTH +: HALF_WIDTH];
      repeater_yi[h] <= capture_yi[(h*HALF + FIRST_SAMPLE)*SAMPLE_WIDTH +: HALF_WIDTH];
      repeater_yq[h] <= capture_yq[(h*HALF + FIRST_SAMPLE)*SAMPLE_WIDTH +: HALF_WIDTH];
    end

    always_ff @(posedge core_clk) begin
      if (!half_reset_n[h]) begin
        repeater_valid[h] <= 1'b0;
      end else begin
        repeater_valid[h] <= capture_valid;
      end
    end
  end

  // tile windows, tile k reads samples k+3-TAPS to k+5
  logic [POSITIONS-1:0]                   window_valid;
  logic [POSITIONS-1:0][WINDOW_WIDTH-1:0] window_xi;
  logic [POSITIONS-1:0][WINDOW_WIDTH-1:0] window_xq;
  logic [POSITIONS-1:0][WINDOW_WIDTH-1:0] window_yi;
  logic [POSITIONS-1:0][WINDOW_WIDTH-1:0] window_yq;

  for (genvar k = 0; k < POSITIONS; k++) begin : g_window
    assign window_valid[k] = repeater_valid[k / HALF];
    assign window_xi[k] = repeater_xi[k / HALF][(k % HALF)*SAMPLE_WIDTH +: WINDOW_WIDTH];
    assign window_xq[k] = repeater_xq[k / HALF][(k % HALF)*SAMPLE_WIDTH +: WINDOW_WIDTH];
    assign window_yi[k] = repeater_yi[k / HALF][(k % HALF)*SAMPLE_WIDTH +: WINDOW_WIDTH];
    assign window_yq[k] = repeater_yq[k / HALF][(k % HALF)*SAMPLE_WIDTH +: WINDOW_WIDTH];
  end

  // tiles, west to east
  logic                    coef_load;
  logic [TAPS_WIDTH-1:0]   coef_taps;
  logic [DELAYS_WIDTH-1:0] coef_delay;
  logic [1:0]              tile_valid;
  logic [POSITIONS-1:0][SAMPLE_WIDTH-1:0] tile_xi;
  logic [POSITIONS-1:0][SAMPLE_WIDTH-1:0] tile_xq;
  logic [POSITIONS-1:0][SAMPLE_WIDTH-1:0] tile_yi;
  logic [POSITIONS-1:0][SAMPLE_WIDTH-1:0] tile_yq;

  iqc_tile u_tile_0 (
    .core_clk   (core_clk),
    .rst_n      (tile_reset_n[0]),
    .in_valid   (window_valid[0]),
    .in_xi      (window_xi[0]),
    .in_xq      (window_xq[0]),
    .in_yi      (window_yi[0]),
    .in_yq      (window_yq[0]),
    .out_valid  (),
    .out_xi     (tile_xi[0]),
    .out_xq     (tile_xq[0]),
    .out_yi     (tile_yi[0]),
    .out_yq     (tile_yq[0]),
    .coef_load  (coef_load),
    .coef_taps  (coef_taps),
    .coef_delay (coef_delay),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  iqc_tile u_tile_1 (
    .core_clk   (core_clk),
    .rst_n      (tile_reset_n[1]),
    .in_valid   (window_valid[1]),
    .in_xi      (window_xi[1]),
    .in_xq      (window_xq[1]),
    .in_yi      (window_yi[1]),
    .in_yq      (window_yq[1]),
    .out_valid  (),
    .out_xi     (tile_xi[1]),
    .out_xq     (tile_xq[1]),
    .out_yi     (tile_yi[1]),
    .out_yq     (tile_yq[1]),
    .coef_load  (coef_load),
    .coef_taps  (coef_taps),
    .coef_delay (coef_delay),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  iqc_tile u_tile_2 (
    .core_clk   (core_clk),
    .rst_n      (tile_reset_n[2]),
    .in_valid   (window_valid[2]),
    .in_xi      (window_xi[2]),
    .in_xq      (window_xq[2]),
    .in_yi      (window_yi[2]),
    .in_yq      (window_yq[2]),
    .out_valid  (),
    .out_xi     (tile_xi[2]),
    .out_xq     (tile_xq[2]),
    .out_yi     (tile_yi[2]),
    .out_yq     (tile_yq[2]),
    .coef_load  (coef_load),
    .coef_taps  (coef_taps),
    .coef_delay (coef_delay),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  iqc_tile u_tile_3 (
    .core_clk   (core_clk),
    .rst_n      (tile_reset_n[3]),
    .in_valid   (window_valid[3]),
    .in_xi      (window_xi[3]),
    .in_xq      (window_xq[3]),
    .in_yi      (window_yi[3]),
    .in_yq      (window_yq[3]),
    .out_valid  (tile_valid[0]),
    .out_xi     (tile_xi[3]),
    .out_xq     (tile_xq[3]),
    .out_yi     (tile_yi[3]),
    .out_yq     (tile_yq[3]),
    .coef_load  (coef_load),
    .coef_taps  (coef_taps),
    .coef_delay (coef_delay),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  iqc_tile u_tile_4 (
    .core_clk   (core_clk),
    .rst_n      (tile_reset_n[4]),
    .in_valid   (window_valid[4]),
    .in_xi      (window_xi[4]),
    .in_xq      (window_xq[4]),
    .in_yi      (window_yi[4]),
    .in_yq      (window_yq[4]),
    .out_valid  (),
    .out_xi     (tile_xi[4]),
    .out_xq     (tile_xq[4]),
    .out_yi     (tile_yi[4]),
    .out_yq     (tile_yq[4]),
    .coef_load  (coef_load),
    .coef_taps  (coef_taps),
    .coef_delay (coef_delay),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  iqc_tile u_tile_5 (
    .core_clk   (core_clk),
    .rst_n      (tile_reset_n[5]),
    .in_valid   (window_valid[5]),
    .in_xi      (window_xi[5]),
    .in_xq      (window_xq[5]),
    .in_yi      (window_yi[5]),
    .in_yq      (window_yq[5]),
    .out_valid  (),
    .out_xi     (tile_xi[5]),
    .out_xq     (tile_xq[5]),
    .out_yi     (tile_yi[5]),
    .out_yq     (tile_yq[5]),
    .coef_load  (coef_load),
    .coef_taps  (coef_taps),
    .coef_delay (coef_delay),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  iqc_tile u_tile_6 (
    .core_clk   (core_clk),
    .rst_n      (tile_reset_n[6]),
    .in_valid   (window_valid[6]),
    .in_xi      (window_xi[6]),
    .in_xq      (window_xq[6]),
    .in_yi      (window_yi[6]),
    .in_yq      (window_yq[6]),
    .out_valid  (),
    .out_xi     (tile_xi[6]),
    .out_xq     (tile_xq[6]),
    .out_yi     (tile_yi[6]),
    .out_yq     (tile_yq[6]),
    .coef_load  (coef_load),
    .coef_taps  (coef_taps),
    .coef_delay (coef_delay),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  iqc_tile u_tile_7 (
    .core_clk   (core_clk),
    .rst_n      (tile_reset_n[7]),
    .in_valid   (window_valid[7]),
    .in_xi      (window_xi[7]),
    .in_xq      (window_xq[7]),
    .in_yi      (window_yi[7]),
    .in_yq      (window_yq[7]),
    .out_valid  (tile_valid[1]),
    .out_xi     (tile_xi[7]),
    .out_xq     (tile_xq[7]),
    .out_yi     (tile_yi[7]),
    .out_yq     (tile_yq[7]),
    .coef_load  (coef_load),
    .coef_taps  (coef_taps),
    .coef_delay (coef_delay),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[39:32] = '0;

  // output collectors, one for tiles 0 to 3 and one for tiles 4 to 7
  // Each stands in the middle of its half of the row, so that no output path
  // crosses the die in one cycle. The adaptation reads the collectors rather
  // than the output register, which keeps its loop at 10 cycles.
  logic                                   collected_valid;
  logic [POSITIONS-1:0][SAMPLE_WIDTH-1:0] collected_xi;
  logic [POSITIONS-1:0][SAMPLE_WIDTH-1:0] collected_xq;
  logic [POSITIONS-1:0][SAMPLE_WIDTH-1:0] collected_yi;
  logic [POSITIONS-1:0][SAMPLE_WIDTH-1:0] collected_yq;

  for (genvar h = 0; h < 2; h++) begin : g_collector
    logic collector_clk;

    clock_gate u_collector_gate (
      .clk         (core_clk),
      .enable      (tile_valid[h]),
      .test_enable (scan_en),
      .gated_clk   (collector_clk)
    );

    always_ff @(posedge collector_clk) begin
      collected_xi[h*HALF +: HALF] <= tile_xi[h*HALF +: HALF];
      collected_xq[h*HALF +: HALF] <= tile_xq[h*HALF +: HALF];
      collected_yi[h*HALF +: HALF] <= tile_yi[h*HALF +: HALF];
      collected_yq[h*HALF +: HALF] <= tile_yq[h*HALF +: HALF];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!half_reset_n[1]) begin
      collected_valid <= 1'b0;
    end else begin
      collected_valid <= tile_valid[1];
    end
  end

  // output capture
  output_capture u_output_capture (
    .core_clk   (core_clk),
    .rst_n      (output_reset_n),
    .scan_en    (scan_en),
    .tile_valid (collected_valid),
    .tile_xi    (collected_xi),
    .tile_xq    (collected_xq),
    .tile_yi    (collected_yi),
    .tile_yq    (collected_yq),
    .out_valid  (out_valid),
    .out_xi     (out_xi),
    .out_xq     (out_xq),
    .out_yi     (out_yi),
    .out_yq     (out_yq)
  );

  // adaptation
  logic                    load_master;
  logic [TAPS_WIDTH-1:0]   load_taps;
  logic [DELAYS_WIDTH-1:0] load_delays;
  logic [TAPS_WIDTH-1:0]   master_taps;
  logic [DELAYS_WIDTH-1:0] master_delays;
  logic [511:0]            step_snapshot;

  adaptation u_adaptation (
    .core_clk      (core_clk),
    .rst_n         (adaptation_reset_n),
    .scan_en       (scan_en),
    .capture_valid (capture_valid),
    .capture_xi    (capture_xi),
    .capture_xq    (capture_xq),
    .capture_yi    (capture_yi),
    .capture_yq    (capture_yq),
    .source_delays (source_delays),
    .output_valid  (collected_valid),
    .output_xi     (collected_xi),
    .output_xq     (collected_xq),
    .output_yi     (collected_yi),
    .output_yq     (collected_yq),
    .master_active (master_active),
    .adapt         (control_adapt),
    .skew_enable   (control_skew),
    .radius        (radius),
    .error_shift   (error_shift),
    .step_shift    (step_shift),
    .skew_shift    (skew_shift),
    .load_master   (load_master),
    .load_taps     (load_taps),
    .load_delays   (load_delays),
    .master_taps   (master_taps),
    .master_delays (master_delays),
    .step_done     (step_done),
    .step_snapshot (step_snapshot)
  );

  // coefficient sets and broadcast
  logic                    snapshot_complete;
  logic [TAPS_WIDTH-1:0]   snapshot_taps;
  logic [DELAYS_WIDTH-1:0] snapshot_delays;
  logic [TAPS_WIDTH-1:0]   source_taps;

  tap_broadcast u_tap_broadcast (
    .core_clk          (core_clk),
    .rst_n             (control_reset_n),
    .scan_en           (scan_en),
    .control_master    (control_master),
    .apply_initial     (apply_initial),
    .initial_taps      (initial_taps),
    .initial_delays    (initial_delays),
    .snapshot_complete (snapshot_complete),
    .snapshot_taps     (snapshot_taps),
    .snapshot_delays   (snapshot_delays),
    .master_taps       (master_taps),
    .master_delays     (master_delays),
    .master_active     (master_active),
    .load_master       (load_master),
    .load_taps         (load_taps),
    .load_delays       (load_delays),
    .snapshot_applied  (snapshot_applied),
    .source_taps       (source_taps),
    .source_delays     (source_delays),
    .coef_load         (coef_load),
    .coef_taps         (coef_taps),
    .coef_delay        (coef_delay)
  );

  // coefficient link
  coefficient_link u_coefficient_link (
    .core_clk          (core_clk),
    .rst_n             (link_reset_n),
    .scan_en           (scan_en),
    .master_active     (master_active),
    .source_taps       (source_taps),
    .source_delays     (source_delays),
    .link_in_valid     (link_in_valid),
    .link_in_index     (link_in_index),
    .link_in_data      (link_in_data),
    .link_out_valid    (link_out_valid),
    .link_out_index    (link_out_index),
    .link_out_data     (link_out_data),
    .source_own        (source_own),
    .snapshot_complete (snapshot_complete),
    .snapshot_taps     (snapshot_taps),
    .snapshot_delays   (snapshot_delays)
  );

  // log
  log_unit u_log (
    .core_clk      (core_clk),
    .rst_n         (control_reset_n),
    .scan_en       (scan_en),
    .step_done     (step_done),
    .step_snapshot (step_snapshot),
    .log_freeze    (control_log_freeze),
    .log_slot      (log_slot),
    .read_request  (log_read),
    .read_address  (log_address),
    .read_conflict (log_conflict),
    .read_data     (log_read_data),
    .latch_upper   (log_latch),
    .upper_half    (log_upper_half)
  );

endmodule
