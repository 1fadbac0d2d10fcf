module jizera_iqc_model (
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

  import iqc_model_pkg::*;

  localparam logic [31:0] PASS_THROUGH_DELAYS = {4{8'd128}};

  // the model covers functional mode only
  assign scan_out = '0;

  // resets

  logic [2:0] core_reset_sync;
  logic [1:0] cfg_reset_sync;
  logic [1:0] cfg_reset_in_core;
  logic [1:0] core_reset_in_cfg;
  logic       core_reset;
  logic       cfg_reset;
  logic       controller_reset;
  logic       core_in_reset;

  always @(posedge core_clk) begin
    core_reset_sync <= {core_reset_sync[1:0], core_rst_n};
    cfg_reset_in_core <= {cfg_reset_in_core[0], cfg_reset};
  end

  always @(posedge cfg_clk) begin
    cfg_reset_sync <= {cfg_reset_sync[0], cfg_rst_n};
    core_reset_in_cfg <= {core_reset_in_cfg[0], !core_reset_sync[1]};
  end

  // the core registers take a registered copy of the synchronized reset, and
  // the cfg domain the synchronized reset itself
  assign core_reset = !core_reset_sync[2];
  assign cfg_reset = !cfg_reset_sync[1];
  assign controller_reset = core_reset || cfg_reset_in_core[1];
  assign core_in_reset = core_reset_in_cfg[1];

  // register file

  logic [3:0]          control;
  logic [15:0]         radius;
  logic [10:0]         shifts;
  logic [TAP_BITS-1:0] initial_taps;
  logic [31:0]         initial_delays;

  logic                control_master;
  logic                control_adapt;
  logic                control_skew;
  logic                control_log_freeze;
  logic [3:0]          error_shift;
  logic [3:0]          step_shift;
  logic [2:0]          skew_shift;

  assign control_master = control[0];
  assign control_adapt = control[1];
  assign control_skew = control[2];
  assign control_log_freeze = control[3];
  assign error_shift = shifts[3:0];
  assign step_shift = shifts[7:4];
  assign skew_shift = shifts[10:8];

  // coefficient sets

  logic                        master_active;
  logic [TAP_BITS-1:0]         applied_taps;
  logic [31:0]                 applied_delays;
  logic [ACCUMULATOR_BITS-1:0] accumulators;
  logic [31:0]                 skew_delays;
  logic [TAP_BITS-1:0]         master_taps;
  logic [TAP_BITS-1:0]         broadcast_taps;
  logic [31:0]                 broadcast_delays;
  logic [SNAPSHOT_BITS-1:0]    broadcast_snapshot;

  assign master_taps = accumulator_taps(accumulators);
  assign broadcast_taps = master_active ? master_taps : applied_taps;
  assign broadcast_delays = master_active ? skew_delays : applied_delays;
  assign broadcast_snapshot = snapshot(broadcast_taps, broadcast_delays);

  // sample path

  // after edge e, stage k holds the word captured at edge e-k+1
  localparam int DEPTH = 18;

  logic [DEPTH:1]    stage_valid;
  logic [2:0]        stage_position [1:DEPTH];
  logic [415:0]      stage_words [1:5];
  logic [31:0]       stage_codes [2:5];
  logic [U_BITS-1:0] stage_u [6:DEPTH];
  logic [255:0]      stage_y [6:DEPTH];
  logic [7:0]        stage_error [15:DEPTH];
  logic [2:0]        input_count;
  logic [U_BITS-1:0] word_u;

  always @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= '0;
      input_count <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], in_valid};
      if (in_valid)
        input_count <= input_count + 3'd1;
    end

    // edge n: capture
    stage_words[1] <= {in_yq, in_yi, in_xq, in_xi};
    stage_position[1] <= input_count;
    for (int k = 2; k <= 5; k++)
      stage_words[k] <= stage_words[k-1];

    // edge n+1: the delay code that the weight register will hold after edge n+3
    stage_codes[2] <= broadcast_delays;
    for (int k = 3; k <= 5; k++)
      stage_codes[k] <= stage_codes[k-1];
    for (int k = 2; k <= DEPTH; k++)
      stage_position[k] <= stage_position[k-1];

    // edge n+5: taps that the coefficient register will hold after edge n+6
    if (stage_valid[5]) begin
      word_u = interpolate_word(stage_words[5], stage_codes[5]);
      stage_u[6] <= word_u;
      stage_y[6] <= filter_word(word_u, broadcast_taps);
    end
    for (int k = 7; k <= DEPTH; k++) begin
      stage_u[k] <= stage_u[k-1];
      stage_y[k] <= stage_y[k-1];
    end

    // edge n+14: error and quantization
    if (stage_valid[14])
      stage_error[15] <= quantize(stage_y[14], int'(stage_position[14]), radius, error_shift);
    for (int k = 16; k <= DEPTH; k++)
      stage_error[k] <= stage_error[k-1];
  end

  // output register, edge n+12

  always @(posedge core_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      out_xi <= '0;
      out_xq <= '0;
      out_yi <= '0;
      out_yq <= '0;
    end else begin
      out_valid <= stage_valid[12];
      if (stage_valid[12])
        {out_yq, out_yi, out_xq, out_xi} <= stage_y[12];
    end
  end

  // adaptation, edge n+18

  logic tap_update;

  assign tap_update = !core_reset && stage_valid[DEPTH] && master_active && control_adapt;

  // skew unit and log

  logic [7:0]          update_count;
  logic [7:0]          skew_phase;
  logic [7:0]          step_count;
  logic [TAP_BITS-1:0] latched_taps;
  logic                skew_write;
  logic                log_freeze;
  logic [31:0]         log_delays;
  logic [3:0]          log_slot;
  logic [63:0]         log_memory [0:127];
  logic [127:0]        log_written;

  logic                     log_write_enable;
  logic [7:0]               log_offset;
  logic [2:0]               log_word;
  logic [6:0]               log_write_address;
  logic [SNAPSHOT_BITS-1:0] log_snapshot;
  logic [63:0]              log_write_data;

  initial
    log_written = '0;

  // skew_phase k > 0 means the next edge is U+k
  assign skew_write = !core_reset && master_active && skew_phase == 8'd129 && control_skew;
  assign log_write_enable = !core_reset && skew_phase >= 8'd130 && !log_freeze;
  assign log_offset = skew_phase - 8'd130;
  assign log_word = log_offset[2:0];
  assign log_write_address = {log_slot, log_word};
  assign log_snapshot = snapshot(latched_taps, skew_phase == 8'd130 ? skew_delays : log_delays);
  assign log_write_data = log_snapshot[64 * log_word +: 64];

  always @(posedge core_clk) begin
    if (core_reset) begin
      update_count <= 8'd0;
      skew_phase <= 8'd0;
      step_count <= 8'd0;
      log_slot <= 4'd0;
    end else begin
      if (!master_active)
        update_count <= 8'd0;
      else if (tap_update)
        update_count <= update_count + 8'd1;

      // a step is abandoned while not master, but its log snapshot is completed
      if (tap_update && update_count == 8'd255)
        skew_phase <= 8'd1;
      else if (skew_phase != 8'd0 && skew_phase <= 8'd129 && !master_active)
        skew_phase <= 8'd0;
      else if (skew_phase == 8'd137)
        skew_phase <= 8'd0;
      else if (skew_phase != 8'd0)
        skew_phase <= skew_phase + 8'd1;

      if (master_active && skew_phase == 8'd1)
        latched_taps <= master_taps;

      if (master_active && skew_phase == 8'd129) begin
        step_count <= step_count + 8'd1;
        log_freeze <= control_log_freeze;
      end

      if (skew_phase == 8'd130)
        log_delays <= skew_delays;

      if (log_write_enable) begin
        log_memory[log_write_address] <= log_write_data;
        log_written[log_write_address] <= 1'b1;
        if (skew_phase == 8'd137)
          log_slot <= log_slot + 4'd1;
      end
    end
  end

  // coefficient link

  logic [2:0]               link_count;
  logic                     link_own;
  logic [SNAPSHOT_BITS-1:0] link_snapshot;
  logic                     link_next_own;
  logic [SNAPSHOT_BITS-1:0] link_next_snapshot;
  logic [2:0]               link_next_index;

  logic                     received_valid;
  logic [3:0]               received_index;
  logic [63:0]              received_data;
  logic [2:0]               assembly_count;
  logic [447:0]             assembly_words;
  logic [SNAPSHOT_BITS-1:0] received_snapshot;
  logic                     link_complete;
  logic                     link_apply;
  logic                     apply_initial;
  logic                     snapshot_applied;

  assign link_next_own = link_count == 3'd7 ? master_active : link_own;
  assign link_next_snapshot = link_count == 3'd7 && master_active ? broadcast_snapshot : link_snapshot;
  assign link_next_index = link_count + 3'd1;

  assign received_snapshot = {received_data, assembly_words};
  assign link_complete = received_valid && received_index[2:0] == 3'd7 && assembly_count == 3'd7;
  assign link_apply = !core_reset && link_complete && !master_active;

  always @(posedge core_clk) begin
    if (core_reset) begin
      link_count <= 3'd0;
      link_own <= 1'b0;
      link_out_valid <= 1'b0;
      link_out_index <= 4'd0;
      link_out_data <= 64'd0;
      received_valid <= 1'b0;
      received_index <= 4'd0;
      received_data <= 64'd0;
      assembly_count <= 3'd0;
      snapshot_applied <= 1'b0;
    end else begin
      link_count <= link_next_index;

      // source chosen at the snapshot boundary
      if (link_count == 3'd7) begin
        link_own <= master_active;
        link_snapshot <= link_next_snapshot;
      end

      if (link_next_own) begin
        link_out_valid <= 1'b1;
        link_out_index <= {1'b0, link_next_index};
        link_out_data <= link_next_snapshot[64 * link_next_index +: 64];
      end else begin
        link_out_valid <= link_in_valid;
        link_out_index <= {1'b0, link_in_index[2:0]};
        link_out_data <= link_in_data;
      end

      // receive
      received_valid <= link_in_valid;
      received_index <= link_in_index;
      received_data <= link_in_data;

      if (received_valid && received_index[2:0] == 3'd0) begin
        assembly_words[63:0] <= received_data;
        assembly_count <= 3'd1;
      end else if (received_valid && assembly_count != 3'd0 && received_index[2:0] == assembly_count) begin
        if (assembly_count != 3'd7)
          assembly_words[64 * assembly_count +: 64] <= received_data;
        assembly_count <= assembly_count + 3'd1;
      end else begin
        assembly_count <= 3'd0;
      end

      if (link_apply && !apply_initial)
        snapshot_applied <= 1'b1;
    end
  end

  // register port, core side

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_EXEC = 2'd1;
  localparam logic [1:0] CORE_LOG_WAIT = 2'd2;
  localparam logic [1:0] CORE_ACK = 2'd3;

  logic [1:0]  request_in_core;
  logic [1:0]  core_state;
  logic        core_ack;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;
  logic        read_defined;
  logic [63:0] log_read_data;
  logic        log_read_defined;
  logic [31:0] log_upper;
  logic        log_upper_defined;

  logic        cfg_request;
  logic        cfg_write;
  logic [15:0] cfg_address;
  logic [31:0] cfg_data;

  logic        access_log_lower;
  logic        access_log_upper;
  logic        log_retry;
  logic        register_write;
  logic [31:0] register_value;
  int          tap_index;

  initial
    log_upper_defined = 1'b0;

  assign access_log_lower = !access_write && access_address[15:8] == 8'h01 && !access_address[0];
  assign access_log_upper = !access_write && access_address[15:8] == 8'h01 && access_address[0];
  assign log_retry = access_log_lower && log_write_enable && log_write_address == access_address[7:1];
  assign register_write = !controller_reset && core_state == CORE_EXEC && access_write;
  assign apply_initial = register_write && access_address == 16'h0001 && access_data[0];
  assign tap_index = int'(access_address) - 32;

  always @* begin
    register_value = 32'd0;
    if (access_address == 16'h0000)
      register_value = {28'd0, control};
    else if (access_address == 16'h0002)
      register_value = {16'd0, radius};
    else if (access_address == 16'h0003)
      register_value = {21'd0, shifts};
    else if (access_address == 16'h0004)
      register_value = {16'd0, step_count, 5'd0, snapshot_applied, link_own, master_active};
    else if (access_address == 16'h0005)
      register_value = {28'd0, log_slot};
    else if (access_address[15:2] == 14'h0002)
      register_value = {24'd0, broadcast_delays[8 * access_address[1:0] +: 8]};
    else if (access_address[15:2] == 14'h0004)
      register_value = {24'd0, initial_delays[8 * access_address[1:0] +: 8]};
    else if (tap_index >= 0 && tap_index < TAP_COUNT)
      register_value = {22'd0, initial_taps[10 * tap_index +: 10]};
    else if (access_log_upper)
      register_value = log_upper;
  end

  always @(posedge core_clk) begin
    request_in_core <= {request_in_core[0], cfg_request};

    if (controller_reset) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE:
          if (request_in_core[1]) begin
            access_write <= cfg_write;
            access_address <= cfg_address;
            access_data <= cfg_data;
            core_state <= CORE_EXEC;
          end

        // a log read that meets the log's write of the same word waits one edge
        CORE_EXEC:
          if (log_retry) begin
            core_state <= CORE_EXEC;
          end else if (access_log_lower) begin
            log_read_data <= log_memory[access_address[7:1]];
            log_read_defined <= log_written[access_address[7:1]];
            core_state <= CORE_LOG_WAIT;
          end else begin
            read_data <= access_write ? 32'd0 : register_value;
            read_defined <= access_log_upper ? log_upper_defined : 1'b1;
            core_ack <= 1'b1;
            core_state <= CORE_ACK;
          end

        CORE_LOG_WAIT: begin
          read_data <= log_read_data[31:0];
          read_defined <= log_read_defined;
          log_upper <= log_read_data[63:32];
          log_upper_defined <= log_read_defined;
          core_ack <= 1'b1;
          core_state <= CORE_ACK;
        end

        CORE_ACK:
          if (!request_in_core[1]) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
      endcase
    end
  end

  // register writes

  always @(posedge core_clk) begin
    if (core_reset) begin
      control <= 4'd0;
      radius <= 16'd0;
      shifts <= 11'd0;
      initial_taps <= pass_through_taps();
      initial_delays <= PASS_THROUGH_DELAYS;
    end else if (register_write) begin
      if (access_address == 16'h0000)
        control <= access_data[3:0];
      if (access_address == 16'h0002)
        radius <= access_data[15:0];
      if (access_address == 16'h0003)
        shifts <= access_data[10:0];
      if (access_address[15:2] == 14'h0004)
        initial_delays[8 * access_address[1:0] +: 8] <= access_data[7:0];
      if (tap_index >= 0 && tap_index < TAP_COUNT)
        initial_taps[10 * tap_index +: 10] <= access_data[9:0];
    end
  end

  // coefficient sets: master state and applied set

  always @(posedge core_clk) begin
    if (core_reset) begin
      master_active <= 1'b0;
      applied_taps <= pass_through_taps();
      applied_delays <= PASS_THROUGH_DELAYS;
      skew_delays <= PASS_THROUGH_DELAYS;
    end else begin
      master_active <= control_master;

      // later assignments win: loads over a tap update or skew step
      if (tap_update)
        accumulators <= update_accumulators(accumulators, stage_u[DEPTH], stage_y[DEPTH], stage_error[DEPTH],
                                            int'(stage_position[DEPTH]), step_shift);
      if (skew_write)
        skew_delays <= skew_step(latched_taps, skew_delays, skew_shift);
      if (control_master && !master_active) begin
        accumulators <= load_accumulators(applied_taps);
        skew_delays <= applied_delays;
      end
      if (apply_initial && master_active) begin
        accumulators <= load_accumulators(initial_taps);
        skew_delays <= initial_delays;
      end

      // applied set: command over leaving master mode over a link snapshot
      if (link_apply) begin
        applied_taps <= received_snapshot[TAP_BITS-1:0];
        applied_delays <= received_snapshot[TAP_BITS +: 32];
      end
      if (!control_master && master_active) begin
        applied_taps <= master_taps;
        applied_delays <= skew_delays;
      end
      if (apply_initial) begin
        applied_taps <= initial_taps;
        applied_delays <= initial_delays;
      end
    end
  end

  // register port, cfg side

  localparam logic [2:0] CFG_IDLE = 3'd0;
  localparam logic [2:0] CFG_BUSY = 3'd1;
  localparam logic [2:0] CFG_DONE = 3'd2;
  localparam logic [2:0] CFG_WAIT_LOW = 3'd3;
  localparam logic [2:0] CFG_DRAIN = 3'd4;

  logic [1:0] ack_in_cfg;
  logic [2:0] cfg_state;

  // low while reg_rdata carries a log word that was never written
  logic       reg_rdata_defined;

  always @(posedge cfg_clk) begin
    ack_in_cfg <= {ack_in_cfg[0], core_ack};

    if (cfg_reset) begin
      cfg_state <= CFG_IDLE;
      cfg_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      reg_rdata_defined <= 1'b1;
    end else begin
      case (cfg_state)
        CFG_IDLE:
          if (reg_req && !core_in_reset) begin
            cfg_write <= reg_write;
            cfg_address <= reg_addr;
            cfg_data <= reg_wdata;
            cfg_request <= 1'b1;
            cfg_state <= CFG_BUSY;
          end

        CFG_BUSY:
          if (ack_in_cfg[1] && !core_in_reset) begin
            reg_rdata <= read_data;
            reg_rdata_defined <= read_defined;
            reg_ack <= 1'b1;
            cfg_request <= 1'b0;
            cfg_state <= CFG_DONE;
          end

        CFG_DONE:
          if (!reg_req) begin
            reg_ack <= 1'b0;
            cfg_state <= CFG_DRAIN;
          end else if (core_in_reset) begin
            reg_ack <= 1'b0;
            cfg_state <= CFG_WAIT_LOW;
          end

        CFG_WAIT_LOW:
          if (!reg_req)
            cfg_state <= CFG_DRAIN;

        CFG_DRAIN:
          if (!ack_in_cfg[1] && !core_in_reset)
            cfg_state <= CFG_IDLE;

        default:
          cfg_state <= CFG_IDLE;
      endcase
    end
  end

endmodule
