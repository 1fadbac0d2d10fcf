module jizera_iqc_tb;

  import iqc_pkg::TAPS;
  import jizera_iqc_tb_pkg::*;

  localparam int LATENCY = 13;
  localparam int SLICE = 3;
  localparam int MAX_PRINTED = 40;
  localparam int MAX_ERRORS = 400;

  // sample content
  localparam int CONTENT_WORKLOAD = 0;
  localparam int CONTENT_RANDOM = 1;
  localparam int CONTENT_FULL_SCALE = 2;
  localparam int CONTENT_SMALL = 3;

  // link_out source seen by the monitor
  localparam int SOURCE_UNKNOWN = 0;
  localparam int SOURCE_OWN = 1;
  localparam int SOURCE_FORWARD = 2;

  // ports
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         in_valid;
  logic [103:0] in_xi;
  logic [103:0] in_xq;
  logic [103:0] in_yi;
  logic [103:0] in_yq;
  logic         link_in_valid;
  logic [3:0]   link_in_index;
  logic [63:0]  link_in_data;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         scan_en;
  logic [39:0]  scan_in;

  logic         dut_out_valid;
  logic [63:0]  dut_out_xi;
  logic [63:0]  dut_out_xq;
  logic [63:0]  dut_out_yi;
  logic [63:0]  dut_out_yq;
  logic         dut_link_out_valid;
  logic [3:0]   dut_link_out_index;
  logic [63:0]  dut_link_out_data;
  logic         dut_reg_ack;
  logic [31:0]  dut_reg_rdata;
  logic [39:0]  dut_scan_out;

  logic         model_out_valid;
  logic [63:0]  model_out_xi;
  logic [63:0]  model_out_xq;
  logic [63:0]  model_out_yi;
  logic [63:0]  model_out_yq;
  logic         model_link_out_valid;
  logic [3:0]   model_link_out_index;
  logic [63:0]  model_link_out_data;
  logic         model_reg_ack;
  logic [31:0]  model_reg_rdata;
  logic [39:0]  model_scan_out;

  jizera_iqc dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .in_valid       (in_valid),
    .in_xi          (in_xi),
    .in_xq          (in_xq),
    .in_yi          (in_yi),
    .in_yq          (in_yq),
    .out_valid      (dut_out_valid),
    .out_xi         (dut_out_xi),
    .out_xq         (dut_out_xq),
    .out_yi         (dut_out_yi),
    .out_yq         (dut_out_yq),
    .link_in_valid  (link_in_valid),
    .link_in_index  (link_in_index),
    .link_in_data   (link_in_data),
    .link_out_valid (dut_link_out_valid),
    .link_out_index (dut_link_out_index),
    .link_out_data  (dut_link_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (dut_reg_ack),
    .reg_rdata      (dut_reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (dut_scan_out)
  );

  jizera_iqc_model model (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .in_valid       (in_valid),
    .in_xi          (in_xi),
    .in_xq          (in_xq),
    .in_yi          (in_yi),
    .in_yq          (in_yq),
    .out_valid      (model_out_valid),
    .out_xi         (model_out_xi),
    .out_xq         (model_out_xq),
    .out_yi         (model_out_yi),
    .out_yq         (model_out_yq),
    .link_in_valid  (link_in_valid),
    .link_in_index  (link_in_index),
    .link_in_data   (link_in_data),
    .link_out_valid (model_link_out_valid),
    .link_out_index (model_link_out_index),
    .link_out_data  (model_link_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (model_reg_ack),
    .reg_rdata      (model_reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (model_scan_out)
  );

  // run settings
  string  test_name;
  int     seed;
  real    period_ns;
  real    cfg_period_ns;
  real    cfg_phase_ns;
  real    watchdog_ns;
  int     errors;
  int     printed;
  longint core_edge;
  longint cfg_edge;

  // random streams
  // each process draws from its own stream, so the stimulus does not depend
  // on the order in which the simulator runs processes of one time step.
  logic [31:0] main_state;
  logic [31:0] sample_state;
  logic [31:0] link_state;
  logic [31:0] host_state;
  logic [31:0] symbol_seed;

  function automatic logic [31:0] main_random();
    main_state = main_state + 32'h9e3779b9;
    return arithmetic::mix(main_state);
  endfunction

  function automatic int main_range(input int low, input int high);
    logic [31:0] draw;
    draw = main_random();
    return low + int'(draw % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] sample_random();
    sample_state = sample_state + 32'h9e3779b9;
    return arithmetic::mix(sample_state);
  endfunction

  function automatic int sample_range(input int low, input int high);
    logic [31:0] draw;
    draw = sample_random();
    return low + int'(draw % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] link_random();
    link_state = link_state + 32'h9e3779b9;
    return arithmetic::mix(link_state);
  endfunction

  function automatic logic [31:0] host_random();
    host_state = host_state + 32'h9e3779b9;
    return arithmetic::mix(host_state);
  endfunction

  function automatic int host_range(input int low, input int high);
    logic [31:0] draw;
    draw = host_random();
    return low + int'(draw % 32'(high - low + 1));
  endfunction

  // reporting
  function automatic void fail(input string what);
    errors = errors + 1;
    if (printed < MAX_PRINTED) begin
      printed = printed + 1;
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_edge, what);
    end
  endfunction

  function automatic void note(input string what);
    $display("%0.3f ns, core cycle %0d: %s", $realtime, core_edge, what);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks
  task automatic run_core_clock();
    core_clk = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_cfg_clock();
    cfg_clk = 0;
    #(cfg_phase_ns);
    forever begin
      cfg_clk = ~cfg_clk;
      #(cfg_period_ns / 2.0);
    end
  endtask

  task automatic run_watchdog();
    #(watchdog_ns);
    fail("watchdog: the run did not finish in time");
    finish_run();
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // reset pins move only well away from every clock edge, so that the DUT and
  // the model sample them alike.
  function automatic bit clear_of_edges(input real at);
    real half;
    real phase;
    half = period_ns / 2.0;
    phase = at / half - $floor(at / half);
    if (phase < 0.06 / half || phase > 1.0 - 0.06 / half) return 0;
    half = cfg_period_ns / 2.0;
    phase = (at - cfg_phase_ns) / half - $floor((at - cfg_phase_ns) / half);
    if (phase < 0.06 / half || phase > 1.0 - 0.06 / half) return 0;
    return 1;
  endfunction

  task automatic wait_clear();
    while (!clear_of_edges($realtime)) #0.05;
  endtask

  // reset tracking
  // the core outputs are compared with the model from the third core edge
  // after core_rst_n rises, when the regions' copies of the synchronized core
  // reset have been released. Before that they are held to their reset values (out_valid,
  // out_* and link_out_* at 0) from the fourth core edge after core_rst_n
  // falls, when the reset has reached the registers through the synchronizer
  // and the regions' copies. The register port is
  // compared from the third cfg edge after both resets are released in the
  // cfg domain, the core reset through its own synchronizer and then the cfg
  // domain's copy of it; reg_ack is held low while either reset is in effect.
  int  core_quiet;
  int  core_low_edges;
  bit  core_reset_acted;
  int  cfg_quiet;
  int  cfg_low_edges;
  int  core_reset_cfg_edges;
  int  core_resets;
  int  cfg_resets;

  function automatic bit core_compared();
    return core_rst_n && core_quiet == 0;
  endfunction

  function automatic bit core_blocked();
    return !core_rst_n || core_quiet > 0;
  endfunction

  function automatic bit cfg_compared();
    return cfg_rst_n && cfg_quiet == 0 && !core_blocked();
  endfunction

  // sample source
  bit     source_on;
  int     source_content;
  int     valid_percent;
  bit     source_bursts;
  int     burst_left;
  int     gap_left;
  int     single_gap;
  int     word_number;
  int     small_amplitude;
  real    amplitude;
  real    pulse [4][17];
  real    direct_gain [4];
  real    cross_gain [4];

  // two samples a symbol, a fractional skew, gain and quadrature error per rail.
  task automatic set_impairments(input real skew_ps0, input real skew_ps1, input real skew_ps2, input real skew_ps3);
    real skew [4];
    real phase_x;
    real phase_y;
    skew[0] = skew_ps0;
    skew[1] = skew_ps1;
    skew[2] = skew_ps2;
    skew[3] = skew_ps3;
    phase_x = 11.0 * PI / 180.0;
    phase_y = -7.0 * PI / 180.0;
    direct_gain[0] = 1.0;
    cross_gain[0] = 0.0;
    direct_gain[1] = 0.86 * $cos(phase_x);
    cross_gain[1] = 0.86 * $sin(phase_x);
    direct_gain[2] = 1.08;
    cross_gain[2] = 0.0;
    direct_gain[3] = 0.93 * $cos(phase_y);
    cross_gain[3] = 0.93 * $sin(phase_y);
    for (int rail = 0; rail < 4; rail++) begin
      for (int m = -8; m <= 8; m++) begin
        pulse[rail][m + 8] = arithmetic::raised_cosine(real'(m) - skew[rail]);
      end
    end
  endtask

  function automatic real symbol(input int polarization, input int component, input int index);
    logic [31:0] hash;
    hash = arithmetic::mix(symbol_seed ^ arithmetic::mix(32'(index) * 4 + 32'(polarization * 2 + component)));
    return hash[7] ? 1.0 : -1.0;
  endfunction

  function automatic real baseband(input int rail, input int component, input int at);
    real sum;
    sum = 0.0;
    for (int m = -8; m <= 8; m++) begin
      if (((at - m) & 1) == 0) begin
        sum = sum + symbol(rail / 2, component, (at - m) / 2) * pulse[rail][m + 8];
      end
    end
    return sum;
  endfunction

  function automatic logic [7:0] workload_sample(input int rail, input int at);
    real own;
    real other;
    real value;
    logic [31:0] noise;
    own = baseband(rail, rail % 2, at);
    other = baseband(rail, 1 - rail % 2, at);
    value = amplitude * (direct_gain[rail] * own + cross_gain[rail] * other);
    noise = arithmetic::mix(symbol_seed ^ 32'h5bd1e995 ^ (32'(at) * 4 + 32'(rail)));
    value = value + real'(int'(noise % 3) - 1);
    return arithmetic::clamp_sample($rtoi($floor(value + 0.5)));
  endfunction

  function automatic logic [7:0] full_scale_sample();
    logic [31:0] draw;
    draw = sample_random();
    case (draw[2:0])
      3'd0, 3'd1: return 8'h80;
      3'd2, 3'd3: return 8'd127;
      3'd4: return 8'h81;
      3'd5: return 8'd126;
      default: return draw[15:8];
    endcase
  endfunction

  function automatic logic [7:0] source_sample(input int rail, input int number, input int position);
    case (source_content)
      CONTENT_WORKLOAD: return workload_sample(rail, 64 * number + 8 * SLICE - 5 + position);
      CONTENT_FULL_SCALE: return full_scale_sample();
      CONTENT_SMALL: return arithmetic::clamp_sample(sample_range(-small_amplitude, small_amplitude));
      default: return sample_random() >> 24;
    endcase
  endfunction

  function automatic bit source_takes();
    if (!source_on) return 0;
    if (single_gap > 0) begin
      if (gap_left > 0) begin
        gap_left = gap_left - 1;
        return 0;
      end
      gap_left = sample_range(single_gap, single_gap + 30);
      return 1;
    end
    if (source_bursts) begin
      if (burst_left == 0 && gap_left == 0) begin
        burst_left = sample_range(1, 48);
        gap_left = sample_range(1, 80);
      end
      if (burst_left > 0) begin
        burst_left = burst_left - 1;
        return 1;
      end
      gap_left = gap_left - 1;
      return 0;
    end
    return sample_range(0, 99) < valid_percent;
  endfunction

  always @(negedge core_clk) begin
    logic [103:0] rail_word [4];
    if (source_takes()) begin
      for (int rail = 0; rail < 4; rail++) begin
        for (int position = 0; position < 13; position++) begin
          rail_word[rail][8 * position +: 8] = source_sample(rail, word_number, position);
        end
      end
      word_number = word_number + 1;
      in_valid = 1;
    end else begin
      for (int rail = 0; rail < 4; rail++) begin
        rail_word[rail] = {sample_random(), sample_random(), sample_random(), sample_random()};
      end
      in_valid = 0;
    end
    in_xi = rail_word[0];
    in_xq = rail_word[1];
    in_yi = rail_word[2];
    in_yq = rail_word[3];
  end

  // sample path reference
  // used only while the bench knows the coefficients in use (a slave with a
  // known applied set), to check the documented arithmetic apart from the
  // model
  logic [511:0] reference_set;
  bit           reference_known;
  int           reference_epoch;
  longint       reference_edge;

  function automatic void set_reference(input logic [511:0] set);
    reference_set = set;
    reference_known = 1;
    reference_epoch = reference_epoch + 1;
    reference_edge = core_edge;
  endfunction

  function automatic void drop_reference();
    reference_known = 0;
    reference_epoch = reference_epoch + 1;
  endfunction

  // output tracking
  longint       capture_edges [$];
  bit           capture_checked [$];
  int           capture_epochs [$];
  logic [255:0] capture_expected [$];
  longint       outputs_seen;
  bit           measuring;
  longint       measured_cycles;
  longint       measured_outputs;
  int           latency_max;
  int           reference_checks;
  longint       saturated_high;
  longint       saturated_low;
  logic [255:0] previous_output;
  logic [68:0]  link_at_edge;

  always @(posedge core_clk) begin
    bit normal;
    core_edge = core_edge + 1;
    normal = core_quiet == 0;
    if (normal && in_valid) begin
      bit checked;
      checked = reference_known && core_edge - reference_edge >= 12;
      capture_edges.push_back(core_edge);
      capture_checked.push_back(checked);
      capture_epochs.push_back(reference_epoch);
      capture_expected.push_back(checked ? arithmetic::reference_output(in_xi, in_xq, in_yi, in_yq, reference_set) : '0);
    end
    if (!core_rst_n) begin
      capture_edges.delete();
      capture_checked.delete();
      capture_epochs.delete();
      capture_expected.delete();
    end
    link_at_edge = {link_in_valid, 1'b0, link_in_index[2:0], link_in_data};
    if (!core_rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_quiet = 3;
      if (core_low_edges >= 4) core_reset_acted = 1;
    end else begin
      core_low_edges = 0;
      if (core_quiet > 0) core_quiet = core_quiet - 1;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edge = cfg_edge + 1;
    if (!cfg_rst_n || core_blocked()) cfg_quiet = 3;
    else if (cfg_quiet > 0) cfg_quiet = cfg_quiet - 1;
    if (!cfg_rst_n) cfg_low_edges = cfg_low_edges + 1;
    else cfg_low_edges = 0;
    if (core_low_edges >= 2) core_reset_cfg_edges = core_reset_cfg_edges + 1;
    else core_reset_cfg_edges = 0;
  end

  // comparison with the model
  // scan_out is left out: scan is stitched after synthesis, so in a netlist
  // it shows a chain and not the RTL's constant.
  function automatic void compare(input string name, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s: dut %h, model %h", name, got, expected));
    end
  endfunction

  function automatic logic [255:0] dut_outputs();
    return {dut_out_yq, dut_out_yi, dut_out_xq, dut_out_xi};
  endfunction

  always @(negedge core_clk) begin
    if (core_compared()) begin
      compare("out_valid", 64'(dut_out_valid), 64'(model_out_valid));
      compare("out_xi", dut_out_xi, model_out_xi);
      compare("out_xq", dut_out_xq, model_out_xq);
      compare("out_yi", dut_out_yi, model_out_yi);
      compare("out_yq", dut_out_yq, model_out_yq);
      compare("link_out_valid", 64'(dut_link_out_valid), 64'(model_link_out_valid));
      compare("link_out_index", 64'(dut_link_out_index), 64'(model_link_out_index));
      compare("link_out_data", dut_link_out_data, model_link_out_data);
      check_outputs();
      if (link_armed) check_link_source();
      link_armed = 1;
      core_reset_acted = 0;
    end else if (core_reset_acted) begin
      if (dut_out_valid !== 1'b0 || dut_outputs() !== '0 || dut_link_out_valid !== 1'b0 || dut_link_out_index !== '0 || dut_link_out_data !== '0) begin
        fail("dut outputs are not at their reset values during a core reset");
      end
      if (model_out_valid !== 1'b0 || {model_out_yq, model_out_yi, model_out_xq, model_out_xi} !== '0 || model_link_out_valid !== 1'b0 || model_link_out_index !== '0 || model_link_out_data !== '0) begin
        fail("model outputs are not at their reset values during a core reset");
      end
      previous_output = '0;
      link_phase_known = 0;
      link_armed = 0;
    end else begin
      link_phase_known = 0;
      link_armed = 0;
    end
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_compared()) begin
      compare("reg_ack", 64'(dut_reg_ack), 64'(model_reg_ack));
      compare("reg_rdata", 64'(dut_reg_rdata), 64'(model_reg_rdata));
    end
    if (cfg_low_edges >= 3 || core_reset_cfg_edges >= 3) begin
      if (dut_reg_ack !== 1'b0) fail("dut reg_ack is high while a reset is in effect");
      if (model_reg_ack !== 1'b0) fail("model reg_ack is high while a reset is in effect");
    end
  end

  // queue heads are read and then deleted, because pop_front of a wide
  // element returns freed storage once the queue empties (Verilator 5.046).
  function automatic void drop_capture();
    capture_edges.delete(0);
    capture_checked.delete(0);
    capture_epochs.delete(0);
    capture_expected.delete(0);
  endfunction

  // outputs arrive once per word, LATENCY cycles after it: a word taken at
  // edge 1 is on the output ports after edge LATENCY. The outputs hold while
  // out_valid is low.
  task automatic check_outputs();
    logic [255:0] outputs;
    if (measuring) begin
      measured_cycles = measured_cycles + 1;
      if (dut_out_valid) measured_outputs = measured_outputs + 1;
    end
    if (dut_out_valid) begin
      outputs_seen = outputs_seen + 1;
      if (capture_edges.size() == 0) begin
        fail("out_valid without an input word");
      end else begin
        longint captured;
        bit checked;
        int epoch;
        logic [255:0] expected;
        captured = capture_edges[0];
        checked = capture_checked[0];
        epoch = capture_epochs[0];
        expected = capture_expected[0];
        drop_capture();
        if (core_edge - captured + 1 != LATENCY) begin
          fail($sformatf("word captured at cycle %0d came out %0d cycles later", captured, core_edge - captured + 1));
        end
        if (int'(core_edge - captured + 1) > latency_max) latency_max = int'(core_edge - captured + 1);
        if (checked && epoch == reference_epoch) begin
          reference_checks = reference_checks + 1;
          if (dut_outputs() !== expected) begin
            fail($sformatf("output of the word captured at cycle %0d differs from the reference: dut %h, reference %h", captured, dut_outputs(), expected));
          end
        end
      end
      outputs = dut_outputs();
      for (int position = 0; position < 32; position++) begin
        if (outputs[8 * position +: 8] == 8'd127) saturated_high = saturated_high + 1;
        if (outputs[8 * position +: 8] == 8'h80) saturated_low = saturated_low + 1;
      end
    end else if (dut_outputs() !== previous_output) begin
      fail("out_* changed while out_valid was low");
    end
    if (capture_edges.size() > 0 && core_edge - capture_edges[0] + 1 > LATENCY) begin
      fail($sformatf("no output for the word captured at cycle %0d", capture_edges[0]));
      drop_capture();
    end
    previous_output = dut_outputs();
  endtask

  // link source
  logic [68:0] link_words [$];
  bit          link_stream;
  logic [511:0] link_stream_set;

  function automatic void queue_words(input logic [511:0] set, input int first, input int last);
    for (int word = first; word <= last; word++) begin
      link_words.push_back(arithmetic::link_word(set, word, 4'(word)));
    end
  endfunction

  function automatic void queue_idle(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      link_words.push_back({1'b0, 4'(link_random()), link_random(), link_random()});
    end
  endfunction

  always @(negedge core_clk) begin
    logic [68:0] word;
    if (link_words.size() == 0 && link_stream) queue_words(link_stream_set, 0, 7);
    if (link_words.size() > 0) begin
      word = link_words[0];
      link_words.delete(0);
    end else begin
      word = {1'b0, 4'(link_random()), link_random(), link_random()};
    end
    {link_in_valid, link_in_index, link_in_data} = word;
  end

  task automatic send_set(input logic [511:0] set);
    queue_words(set, 0, 7);
    wait (link_words.size() == 0);
    wait_core(2);
  endtask

  // link_out monitor
  // every word on link_out is either the link_in word of the edge before,
  // with index bit 3 cleared, or an own word with the index of the word
  // counter, and the source changes only where that counter wraps; the
  // counter phase is learnt from the first own word after a reset, and the
  // first compared edge after a reset still shows link_out at its reset
  // value, so the monitor starts one edge later
  bit  link_armed;
  bit  link_phase_known;
  int  link_phase;
  int  link_group_source;
  logic [511:0] own_set;
  bit  own_set_valid;
  int  own_words_seen;
  logic [511:0] own_gathering;

  task automatic check_link_source();
    logic [68:0] out_word;
    bit forwarded;
    bit own;
    int source;
    out_word = {dut_link_out_valid, dut_link_out_index, dut_link_out_data};
    forwarded = out_word === link_at_edge;
    if (link_phase_known) begin
      link_phase = (link_phase + 1) % 8;
      own = dut_link_out_valid && dut_link_out_index == 4'(link_phase);
    end else begin
      own = dut_link_out_valid && !dut_link_out_index[3];
    end
    if (!forwarded && !own) begin
      fail($sformatf("link_out %h is neither the forwarded link_in %h nor an own word", out_word, link_at_edge));
    end
    if (!forwarded && own && !link_phase_known) begin
      link_phase_known = 1;
      link_phase = int'(dut_link_out_index[2:0]);
      link_group_source = SOURCE_UNKNOWN;
    end
    source = forwarded == own ? SOURCE_UNKNOWN : (own ? SOURCE_OWN : SOURCE_FORWARD);
    if (link_phase_known) begin
      if (link_phase == 0) link_group_source = source;
      else if (link_group_source == SOURCE_UNKNOWN) link_group_source = source;
      else if (source != SOURCE_UNKNOWN && source != link_group_source) begin
        fail($sformatf("link_out changed source at word counter phase %0d", link_phase));
      end
    end
    if (model_link_out_valid && {model_link_out_valid, model_link_out_index, model_link_out_data} !== link_at_edge) begin
      own_gathering[64 * model_link_out_index[2:0] +: 64] = model_link_out_data;
      if (model_link_out_index == 4'(own_words_seen)) own_words_seen = own_words_seen + 1;
      else own_words_seen = model_link_out_index == 0 ? 1 : 0;
      if (own_words_seen == 8) begin
        own_set = own_gathering;
        own_set_valid = 1;
        own_words_seen = 0;
      end
    end else begin
      own_words_seen = 0;
    end
  endtask

  // register host
  // one process runs the handshake for the requests that the tests queue.
  // It follows the model's reg_ack, and the DUT's is compared every cfg
  // cycle. A request queued at a cfg negedge is raised at that negedge, and
  // the fields are scrambled whenever reg_req is low. After reg_ack falls the
  // host rests host_rest cfg cycles; at 0 it raises the next request in the
  // first cycle that the handshake allows.
  logic [48:0] host_requests [$];
  int          host_issued;
  int          host_served;
  logic [31:0] host_read_data;
  bit          host_done;
  bit          host_hold;
  int          host_rest;
  int          host_timeouts;
  bit          host_background;
  bit          background_busy;
  longint      host_capture_edge;

  function automatic bit at_cfg_fall(input real at);
    real phase;
    phase = (at - cfg_phase_ns - cfg_period_ns / 2.0) / cfg_period_ns;
    phase = phase - $floor(phase);
    return phase < 1.0e-4 || phase > 1.0 - 1.0e-4;
  endfunction

  task automatic scramble_fields();
    reg_write = 1'(host_random());
    reg_addr = 16'(host_random());
    reg_wdata = host_random();
  endtask

  task automatic serve_host();
    logic [48:0] request;
    int waited;
    bit aborted;
    forever begin
      wait (host_requests.size() > 0);
      if (!at_cfg_fall($realtime)) @(negedge cfg_clk);
      request = host_requests[0];
      host_done = 0;
      host_read_data = '0;
      aborted = 0;
      waited = 0;
      while (model_reg_ack || !cfg_rst_n) begin
        @(negedge cfg_clk);
        waited = waited + 1;
        if (waited > 250) begin
          host_timeouts = host_timeouts + 1;
          fail("register port: reg_ack stays high");
          aborted = 1;
          break;
        end
      end
      if (!aborted) begin
        reg_write = request[48];
        reg_addr = request[47:32];
        reg_wdata = request[31:0];
        reg_req = 1;
        @(posedge cfg_clk);
        host_capture_edge = core_edge;
        waited = 0;
        forever begin
          @(negedge cfg_clk);
          if (!cfg_rst_n) begin
            aborted = 1;
            break;
          end
          if (model_reg_ack) break;
          waited = waited + 1;
          if (waited > 250) begin
            host_timeouts = host_timeouts + 1;
            fail($sformatf("register port: no reg_ack for address %h", request[47:32]));
            aborted = 1;
            break;
          end
        end
      end
      if (!aborted) begin
        host_read_data = model_reg_rdata;
        host_done = 1;
      end
      if (aborted || !host_hold) begin
        reg_req = 0;
        scramble_fields();
      end
      if (aborted) begin
        repeat (3) @(negedge cfg_clk);
      end else if (!host_hold && host_rest > 0) begin
        waited = 0;
        while (model_reg_ack && cfg_rst_n && waited < 250) begin
          @(negedge cfg_clk);
          waited = waited + 1;
        end
        repeat (host_rest) @(negedge cfg_clk);
      end
      host_requests.delete(0);
      host_served = host_served + 1;
    end
  endtask

  task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data, output bit done);
    int ticket;
    ticket = host_issued;
    host_issued = host_issued + 1;
    host_requests.push_back({write, address, data});
    wait (host_served > ticket);
    read_data = host_read_data;
    done = host_done;
  endtask

  // register shadows
  logic [31:0] shadow [int];
  bit          shadow_known [int];

  function automatic void shadow_reset();
    shadow.delete();
    shadow_known.delete();
    shadow[int'(CONTROL)] = 0;
    shadow[int'(RADIUS)] = 0;
    shadow[int'(SHIFTS)] = 0;
    for (int rail = 0; rail < 4; rail++) shadow[int'(INITIAL_DELAY) + rail] = 128;
    for (int index = 0; index < TAP_COUNT; index++) shadow[int'(INITIAL_TAP) + index] = index % (5 * TAPS) == 0 ? 256 : 0;
    foreach (shadow[address]) shadow_known[address] = 1;
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    int core_before;
    int cfg_before;
    core_before = core_resets;
    cfg_before = cfg_resets;
    host_access(1, address, data, unused, done);
    if (arithmetic::register_mask(address) != 0) begin
      shadow[int'(address)] = data & arithmetic::register_mask(address);
      shadow_known[int'(address)] = done && core_before == core_resets && cfg_before == cfg_resets;
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit done;
    int core_before;
    int cfg_before;
    core_before = core_resets;
    cfg_before = cfg_resets;
    host_access(0, address, 0, data, done);
    if (!done || core_before != core_resets || cfg_before != cfg_resets) return;
    if (arithmetic::register_mask(address) != 0) begin
      if (shadow_known[int'(address)] && data !== shadow[int'(address)]) begin
        fail($sformatf("register %h reads %h, written %h", address, data, shadow[int'(address)]));
      end
    end else if (address == COMMAND || arithmetic::is_unlisted(address)) begin
      if (data !== '0) fail($sformatf("register %h reads %h, expected 0", address, data));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic expect_delays(input logic [511:0] set, input string what);
    for (int rail = 0; rail < 4; rail++) begin
      expect_register(CURRENT_DELAY + 16'(rail), 32'hffffffff, 32'(arithmetic::delay_of(set, rail)), what);
    end
  endtask

  // the slot must be complete, so that no snapshot write meets the reads
  task automatic expect_logged_delays(input logic [3:0] slot, input logic [511:0] set, input string what);
    logic [15:0] address;
    logic [31:0] data;
    address = LOG + 16'(2 * (8 * int'(slot) + DELAY_BASE / 64));
    read_register(address, data);
    if (DELAY_BASE % 64 != 0) read_register(address + 16'd1, data);
    if (data !== set[DELAY_BASE +: 32]) begin
      fail($sformatf("%s: log slot %0d holds delays %h, expected %h", what, slot, data, set[DELAY_BASE +: 32]));
    end
  endtask

  task automatic load_initial(input logic [511:0] set);
    for (int index = 0; index < TAP_COUNT; index++) begin
      write_register(INITIAL_TAP + 16'(index), 32'(arithmetic::tap_of(set, index)) & 32'h3ff);
    end
    for (int rail = 0; rail < 4; rail++) begin
      write_register(INITIAL_DELAY + 16'(rail), 32'(arithmetic::delay_of(set, rail)));
    end
  endtask

  task automatic stop_background();
    host_background = 0;
    wait (!background_busy);
  endtask

  task automatic random_access();
    logic [31:0] data;
    int choice;
    choice = host_range(0, 9);
    case (choice)
      0: write_register(RADIUS, host_random());
      1: write_register(SHIFTS, host_random());
      2: write_register(INITIAL_TAP + 16'(host_range(0, TAP_COUNT - 1)), host_random());
      3: write_register(INITIAL_DELAY + 16'(host_range(0, 3)), host_random());
      4: read_register(STATUS, data);
      5: read_register(CURRENT_DELAY + 16'(host_range(0, 3)), data);
      6: read_register(RADIUS, data);
      7: read_register(LOG_POINTER, data);
      8: read_register(16'(host_range(0, 63)), data);
      default: read_register(CONTROL, data);
    endcase
  endtask

  task automatic run_background_host();
    forever begin
      if (host_background) begin
        background_busy = 1;
        random_access();
        background_busy = 0;
      end else begin
        @(negedge cfg_clk);
      end
    end
  endtask

  // resets
  task automatic core_reset_pulse(input real length_ns);
    wait_clear();
    core_rst_n = 0;
    core_resets = core_resets + 1;
    shadow_reset();
    #(length_ns);
    wait_clear();
    core_rst_n = 1;
  endtask

  // the host holds reg_req low while cfg_rst_n is low.
  task automatic cfg_reset_pulse(input real length_ns);
    wait_clear();
    cfg_rst_n = 0;
    reg_req = 0;
    cfg_resets = cfg_resets + 1;
    #(length_ns);
    wait_clear();
    cfg_rst_n = 1;
  endtask

  task automatic both_reset_pulse(input real length_ns, input real stagger_ns);
    fork
      core_reset_pulse(length_ns);
      begin
        #(stagger_ns);
        cfg_reset_pulse(length_ns);
      end
    join
  endtask

  task automatic wait_ready();
    while (!cfg_compared() || !core_compared()) @(negedge cfg_clk);
  endtask

  task automatic power_up();
    core_rst_n = 0;
    cfg_rst_n = 0;
    shadow_reset();
    #(40.0 * period_ns);
    wait_clear();
    core_rst_n = 1;
    #(1.3 * period_ns);
    wait_clear();
    cfg_rst_n = 1;
    wait_ready();
    wait_cfg(2);
  endtask

  // the first request after a reset is raised at the first cfg negedge after
  // the reset pin rises.
  task automatic access_after_reset(input int kind);
    logic [31:0] data;
    logic [31:0] value;
    value = main_random() & 32'hffff;
    case (kind)
      0: core_reset_pulse(32.0 * period_ns);
      1: cfg_reset_pulse(32.0 * period_ns);
      default: both_reset_pulse(32.0 * period_ns, 0.0);
    endcase
    write_register(RADIUS, value);
    read_register(RADIUS, data);
    if (data !== value) fail($sformatf("RADIUS written %h in the first cycle after a reset reads %h", value, data));
  endtask

  // settings shared by the adapting runs
  task automatic set_adaptation(input int radius, input int error_shift, input int step_shift, input int skew_shift);
    write_register(RADIUS, 32'(radius));
    write_register(SHIFTS, 32'(error_shift) | (32'(step_shift) << 4) | (32'(skew_shift) << 8));
  endtask

  task automatic start_source(input int content, input int percent);
    source_content = content;
    valid_percent = percent;
    source_bursts = 0;
    single_gap = 0;
    burst_left = 0;
    gap_left = 0;
    source_on = 1;
  endtask

  task automatic wait_drained();
    source_on = 0;
    wait_core(LATENCY + 8);
  endtask

  task automatic wait_own_set();
    own_set_valid = 0;
    wait (own_set_valid);
  endtask

  // test: sustained workload
  task automatic test_workload();
    logic [511:0] start;
    logic [511:0] finish;
    logic [31:0] status;
    real rail_samples;
    set_impairments(0.0, 0.35, 0.12, -0.22);
    amplitude = 44.0;
    start = arithmetic::diagonal_set(128, 128, 6, main_state);
    load_initial(start);
    write_register(COMMAND, APPLY_INITIAL);
    set_adaptation(3500, 9, 8, 1);
    start_source(CONTENT_WORKLOAD, 100);
    wait_core(40);
    write_register(CONTROL, MASTER | ADAPT | SKEW);
    wait_own_set();
    start = own_set;
    wait_core(20);
    measured_cycles = 0;
    measured_outputs = 0;
    measuring = 1;
    $display("FIGURE sustained_start_ns %0.1f", $realtime);
    for (int poll = 0; poll < 8; poll++) begin
      wait_core(400);
      read_register(STATUS, status);
      read_register(CURRENT_DELAY + 16'(poll % 4), status);
    end
    @(posedge core_clk);
    measuring = 0;
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    rail_samples = 8.0 * real'(measured_outputs) / real'(measured_cycles);
    read_register(STATUS, status);
    wait_own_set();
    finish = own_set;
    note($sformatf("adaptation moved %0d of %0d taps, delays %0d %0d %0d %0d to %0d %0d %0d %0d, %0d skew steps",
      arithmetic::taps_moved(start, finish), TAP_COUNT,
      arithmetic::delay_of(start, 0), arithmetic::delay_of(start, 1), arithmetic::delay_of(start, 2), arithmetic::delay_of(start, 3),
      arithmetic::delay_of(finish, 0), arithmetic::delay_of(finish, 1), arithmetic::delay_of(finish, 2), arithmetic::delay_of(finish, 3), status[15:8]));
    if (arithmetic::taps_moved(start, finish) < TAP_COUNT / 2) fail("the workload hardly moves the taps");
    if (status[15:8] < 8) fail("the workload made fewer than 8 skew steps");
    wait_drained();
    $display("FIGURE rail_samples_per_cycle %0.3f", rail_samples);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (rail_samples < 8.0) fail("fewer than 8 samples per rail and cycle in the sustained window");
  endtask

  // test: valid gaps, bursts, full-scale and saturating inputs
  task automatic test_gaps();
    logic [511:0] loud;
    loud = arithmetic::diagonal_set(480, -260, 160, main_state);
    for (int rail = 0; rail < 4; rail++) loud = arithmetic::with_delay(loud, rail, main_range(0, 255));
    loud = arithmetic::with_tap(loud, arithmetic::tap_index(0, 1, 0), -511);
    loud = arithmetic::with_tap(loud, arithmetic::tap_index(2, 3, 1), 511);
    load_initial(loud);
    write_register(COMMAND, APPLY_INITIAL);
    wait_core(12);
    set_reference(loud);

    // slave, saturating set
    source_content = CONTENT_FULL_SCALE;
    source_bursts = 1;
    source_on = 1;
    wait_core(1200);
    source_bursts = 0;
    source_content = CONTENT_RANDOM;
    valid_percent = 35;
    wait_core(800);
    source_content = CONTENT_FULL_SCALE;
    valid_percent = 50;
    wait_core(400);
    if (saturated_high == 0 || saturated_low == 0) fail("the outputs never saturated");
    note($sformatf("%0d samples saturated high, %0d low, %0d words checked against the reference", saturated_high, saturated_low, reference_checks));

    // master, adapting through gaps
    drop_reference();
    set_impairments(0.0, 0.3, -0.1, 0.2);
    amplitude = 40.0;
    set_adaptation(3200, 9, 9, 2);
    source_content = CONTENT_WORKLOAD;
    source_bursts = 1;
    write_register(CONTROL, MASTER | ADAPT | SKEW);
    wait_core(2000);
    source_bursts = 0;
    single_gap = 60;
    gap_left = 0;
    wait_core(2400);
    single_gap = 0;
    source_content = CONTENT_FULL_SCALE;
    valid_percent = 50;
    wait_core(800);
    source_content = CONTENT_WORKLOAD;
    valid_percent = 100;
    wait_core(300);
    wait_drained();
  endtask

  // test: skew steps, clamps and delay switches
  task automatic test_skew();
    logic [511:0] set;
    logic [511:0] slave_set;
    logic [31:0] pointer_before;
    logic [31:0] pointer_after;

    // master, error forced to 0 so the taps stay: rail 0 all energy at lag 0,
    // rail 1 at lag 1, rail 2 without energy, rail 3 balanced
    set = '0;
    set = arithmetic::with_tap(set, arithmetic::tap_index(0, 0, 0), 256);
    set = arithmetic::with_tap(set, arithmetic::tap_index(1, 1, TAPS - 1), 256);
    set = arithmetic::with_tap(set, arithmetic::tap_index(2, 3, 0), 90);
    set = arithmetic::with_tap(set, arithmetic::tap_index(2, 3, TAPS - 1), 90);
    set = arithmetic::with_tap(set, arithmetic::tap_index(3, 3, 0), 181);
    set = arithmetic::with_tap(set, arithmetic::tap_index(3, 3, TAPS - 1), 181);
    set = arithmetic::with_delays(set, 100, 200, 77, 140);
    load_initial(set);
    write_register(COMMAND, APPLY_INITIAL);
    set_adaptation(32767, 15, 0, 0);
    small_amplitude = 40;
    start_source(CONTENT_SMALL, 100);
    write_register(CONTROL, MASTER | ADAPT | SKEW);
    wait_core(3 * 256 + 200);
    expect_delays(arithmetic::with_delays(set, 0, 255, 77, 140), "clamped delays");

    // skew disabled: the delays stay while the log still records
    set = arithmetic::with_delays(set, 30, 220, 5, 250);
    load_initial(set);
    read_register(LOG_POINTER, pointer_before);
    write_register(CONTROL, MASTER | ADAPT);
    write_register(COMMAND, APPLY_INITIAL);
    wait_core(2 * 256 + 100);
    expect_delays(set, "delays with CONTROL.SKEW clear");
    read_register(LOG_POINTER, pointer_after);
    if (pointer_after[3:0] == pointer_before[3:0]) fail("the log did not advance with CONTROL.SKEW clear");
    expect_logged_delays(pointer_after[3:0] - 4'd1, set, "logged delays with CONTROL.SKEW clear");

    // the update count stays at 0 while slave, so the first step after
    // master mode is entered again needs 256 new updates
    write_register(CONTROL, ADAPT);
    set = arithmetic::with_delays(set, 200, 60, 5, 250);
    load_initial(set);
    write_register(COMMAND, APPLY_INITIAL);
    set_adaptation(32767, 15, 0, 3);
    write_register(CONTROL, MASTER | ADAPT | SKEW);
    wait_core(150);
    write_register(CONTROL, ADAPT | SKEW);
    wait_core(20);
    write_register(CONTROL, MASTER | ADAPT | SKEW);
    wait_core(230);
    expect_delays(set, "delays before 256 updates of the second master session");
    wait_core(60);
    expect_delays(arithmetic::with_delays(set, 184, 76, 5, 250), "delays after 256 updates of the second master session");

    // master adapting, steps of a full half sample into both clamps
    set_impairments(0.0, 0.25, -0.15, 0.1);
    amplitude = 40.0;
    set = '0;
    for (int rail = 0; rail < 4; rail++) begin
      set = arithmetic::with_tap(set, arithmetic::tap_index(rail, rail, rail < 2 ? 0 : TAPS - 1), 256);
    end
    set = arithmetic::with_delays(set, 60, 40, 200, 230);
    load_initial(set);
    write_register(COMMAND, APPLY_INITIAL);
    set_adaptation(3200, 9, 11, 0);
    source_content = CONTENT_WORKLOAD;
    write_register(CONTROL, MASTER | ADAPT | SKEW);
    wait_core(3 * 256 + 200);
    expect_delays(arithmetic::with_delays(set, 0, 0, 255, 255), "clamped delays while adapting");

    // slave fed by link words, delay switches at the clamps and a rail without energy
    write_register(CONTROL, 0);
    source_content = CONTENT_RANDOM;
    for (int step = 0; step < 6; step++) begin
      slave_set = arithmetic::random_set(60, main_state);
      case (step)
        0: slave_set = arithmetic::with_delays(slave_set, 0, 255, 128, 3);
        1: slave_set = arithmetic::with_delays(slave_set, 255, 0, 1, 254);
        2: slave_set = arithmetic::with_delays(slave_set, 0, 0, 255, 255);
        3: slave_set = arithmetic::with_delays(slave_set, 255, 255, 0, 0);
        default: ;
      endcase
      for (int output_rail = 0; output_rail < 4; output_rail++) begin
        for (int lag = 0; lag < TAPS; lag++) begin
          slave_set = arithmetic::with_tap(slave_set, arithmetic::tap_index(output_rail, step % 4, lag), 0);
        end
      end
      drop_reference();
      send_set(slave_set);
      set_reference(slave_set);
      wait_core(60);
      expect_delays(slave_set, "delays applied from the link");
    end

    // every delay code through the interpolators, four rails a quarter apart
    slave_set = arithmetic::random_set(60, main_state);
    for (int code = 0; code < 64; code++) begin
      slave_set = arithmetic::with_delays(slave_set, code, code + 64, code + 128, code + 192);
      drop_reference();
      send_set(slave_set);
      set_reference(slave_set);
      wait_core(6);
    end
    wait_core(20);
    expect_delays(slave_set, "delays after the sweep of every code");
    wait_drained();
    note($sformatf("%0d words checked against the reference", reference_checks));
  endtask

  // test: slave snapshots and forwarding
  task automatic test_link();
    logic [511:0] applied;
    logic [511:0] other;
    logic [511:0] spliced;
    logic [31:0] status;
    start_source(CONTENT_RANDOM, 100);
    set_reference(arithmetic::pass_through());
    expect_register(STATUS, 32'h4, 32'h0, "no snapshot applied after reset");
    wait_core(20);

    // complete
    applied = arithmetic::random_set(40, main_state);
    drop_reference();
    send_set(applied);
    set_reference(applied);
    wait_core(40);
    expect_delays(applied, "complete snapshot");
    expect_register(STATUS, 32'h7, 32'h4, "snapshot applied as slave");

    // interrupted by a gap
    other = arithmetic::random_set(40, main_state);
    queue_words(other, 0, 4);
    queue_idle(2);
    queue_words(other, 5, 7);
    wait (link_words.size() == 0);
    wait_core(30);
    expect_delays(applied, "snapshot with a gap");

    // indices out of order, repeated and skipped
    queue_words(other, 0, 3);
    queue_words(other, 5, 5);
    queue_words(other, 4, 4);
    queue_words(other, 6, 7);
    queue_words(other, 0, 2);
    queue_words(other, 2, 7);
    queue_words(other, 0, 2);
    queue_words(other, 4, 7);
    queue_words(other, 1, 7);
    wait (link_words.size() == 0);
    wait_core(30);
    expect_delays(applied, "snapshots out of order");

    // index 0 restarts a snapshot
    applied = arithmetic::random_set(40, main_state);
    drop_reference();
    queue_words(other, 0, 3);
    queue_words(applied, 0, 7);
    wait (link_words.size() == 0);
    wait_core(2);
    set_reference(applied);
    wait_core(30);
    expect_delays(applied, "snapshot restarted by index 0");

    // bit 3 of the index is ignored on receipt
    applied = arithmetic::random_set(40, main_state);
    drop_reference();
    for (int word = 0; word < 8; word++) begin
      link_words.push_back(arithmetic::link_word(applied, word, 4'(word) | (word % 3 == 0 ? 4'd8 : 4'd0)));
    end
    wait (link_words.size() == 0);
    wait_core(2);
    set_reference(applied);
    wait_core(30);
    expect_delays(applied, "snapshot with index bit 3 set");

    // a splice whose indices break off is dropped, the next whole one applies
    other = arithmetic::random_set(40, main_state);
    spliced = arithmetic::random_set(40, main_state);
    queue_words(other, 0, 3);
    queue_words(spliced, 6, 7);
    wait (link_words.size() == 0);
    wait_core(20);
    expect_delays(applied, "splice with a broken index sequence");
    applied = spliced;
    drop_reference();
    send_set(applied);
    set_reference(applied);
    wait_core(30);
    expect_delays(applied, "whole snapshot after a splice");

    // a splice with consecutive indices cannot be told apart and applies
    other = arithmetic::random_set(40, main_state);
    spliced = arithmetic::random_set(40, main_state);
    drop_reference();
    queue_words(other, 0, 3);
    queue_words(spliced, 4, 7);
    wait (link_words.size() == 0);
    wait_core(2);
    applied = other;
    applied[511:256] = spliced[511:256];
    set_reference(applied);
    wait_core(30);
    expect_delays(applied, "splice with consecutive indices");

    // a stream of snapshots at a random phase, started in mid-snapshot
    applied = arithmetic::random_set(40, main_state);
    drop_reference();
    queue_idle(main_range(1, 7));
    queue_words(applied, main_range(1, 7), 7);
    link_stream_set = applied;
    link_stream = 1;
    wait_core(30);
    set_reference(applied);
    wait_core(200);
    link_stream = 0;
    wait (link_words.size() == 0);
    expect_delays(applied, "stream of snapshots");

    // gaps in the sample stream while snapshots arrive
    source_bursts = 1;
    for (int round = 0; round < 4; round++) begin
      applied = arithmetic::random_set(60, main_state);
      drop_reference();
      queue_idle(main_range(0, 9));
      send_set(applied);
      set_reference(applied);
      wait_core(main_range(20, 120));
    end
    expect_delays(applied, "snapshots during gaps");
    read_register(STATUS, status);
    if (status[1] !== 1'b0) fail("STATUS shows an own link source in a slave");
    wait_drained();
    note($sformatf("%0d words checked against the reference", reference_checks));
  endtask

  // test: master and slave switches in mid-traffic
  task automatic test_modes();
    logic [511:0] initial_set;
    logic [511:0] other;
    logic [511:0] seen;
    logic [31:0] delays [4];
    set_impairments(0.0, 0.3, 0.1, -0.2);
    amplitude = 42.0;
    set_adaptation(3400, 9, 9, 2);
    start_source(CONTENT_WORKLOAD, 100);

    // first master after reset, from host-written taps
    initial_set = arithmetic::diagonal_set(150, 106, 10, main_state);
    initial_set = arithmetic::with_delays(initial_set, 110, 150, 97, 170);
    load_initial(initial_set);
    write_register(COMMAND, APPLY_INITIAL);
    write_register(CONTROL, MASTER | ADAPT | SKEW);
    wait_own_set();
    seen = own_set;
    for (int rail = 0; rail < 4; rail++) begin
      if (arithmetic::delay_of(seen, rail) != arithmetic::delay_of(initial_set, rail)) fail($sformatf("first master sends delay %0d on rail %0d, initial %0d", arithmetic::delay_of(seen, rail), rail, arithmetic::delay_of(initial_set, rail)));
    end
    for (int index = 0; index < TAP_COUNT; index++) begin
      int difference;
      difference = arithmetic::tap_of(seen, index) - arithmetic::tap_of(initial_set, index);
      if (difference > 3 || difference < -3) fail($sformatf("first master sends tap %0d as %0d, initial %0d", index, arithmetic::tap_of(seen, index), arithmetic::tap_of(initial_set, index)));
    end

    // master, slave and master again with the link quiet; the skew unit
    // is off here so that the delays seen on link_out are the ones in use
    for (int round = 0; round < 2; round++) begin
      wait_core(main_range(500, 800));
      write_register(CONTROL, MASTER | ADAPT);
      wait_own_set();
      seen = own_set;
      write_register(CONTROL, ADAPT);
      for (int rail = 0; rail < 4; rail++) read_register(CURRENT_DELAY + 16'(rail), delays[rail]);
      for (int rail = 0; rail < 4; rail++) begin
        if (delays[rail] != 32'(arithmetic::delay_of(seen, rail))) fail($sformatf("slave keeps delay %0d on rail %0d, the master used %0d", delays[rail], rail, arithmetic::delay_of(seen, rail)));
      end
      wait_core(main_range(150, 300));
      write_register(CONTROL, MASTER | ADAPT);
      wait_own_set();
      seen = own_set;
      for (int rail = 0; rail < 4; rail++) begin
        if (32'(arithmetic::delay_of(seen, rail)) != delays[rail]) fail($sformatf("master resumes with delay %0d on rail %0d, the slave used %0d", arithmetic::delay_of(seen, rail), rail, delays[rail]));
      end
      write_register(CONTROL, MASTER | ADAPT | SKEW);
    end

    // a snapshot on link_in does not apply while master
    write_register(CONTROL, MASTER | ADAPT);
    other = arithmetic::random_set(30, main_state);
    link_stream_set = other;
    link_stream = 1;
    wait_core(100);
    link_stream = 0;
    wait (link_words.size() == 0);
    wait_own_set();
    seen = own_set;
    write_register(CONTROL, ADAPT);
    expect_delays(seen, "slave after snapshots that came while master");

    // switches in mid-snapshot with a stream on link_in
    link_stream_set = arithmetic::random_set(30, main_state);
    queue_idle(main_range(0, 7));
    link_stream = 1;
    for (int round = 0; round < 8; round++) begin
      wait_core(main_range(40, 260));
      write_register(CONTROL, round % 2 == 0 ? (MASTER | ADAPT | SKEW) : (ADAPT | SKEW));
    end
    link_stream = 0;
    wait (link_words.size() == 0);

    // APPLY_INITIAL in an adapting master
    write_register(CONTROL, MASTER | ADAPT);
    wait_core(300);
    initial_set = arithmetic::diagonal_set(170, 90, 12, main_state);
    initial_set = arithmetic::with_delays(initial_set, 64, 192, 128, 33);
    load_initial(initial_set);
    write_register(COMMAND, APPLY_INITIAL);
    wait_own_set();
    wait_own_set();
    seen = own_set;
    for (int rail = 0; rail < 4; rail++) begin
      if (arithmetic::delay_of(seen, rail) != arithmetic::delay_of(initial_set, rail)) fail($sformatf("master after APPLY_INITIAL sends delay %0d on rail %0d, initial %0d", arithmetic::delay_of(seen, rail), rail, arithmetic::delay_of(initial_set, rail)));
    end

    // leaving master as a snapshot completes, at every phase
    for (int round = 0; round < 10; round++) begin
      other = arithmetic::random_set(30, main_state);
      write_register(CONTROL, MASTER | ADAPT | SKEW);
      wait_core(main_range(30, 60));
      @(negedge cfg_clk);
      queue_idle(round);
      queue_words(other, 0, 7);
      write_register(CONTROL, ADAPT);
      wait (link_words.size() == 0);
      wait_core(20);
      for (int rail = 0; rail < 4; rail++) read_register(CURRENT_DELAY + 16'(rail), delays[rail]);
    end

    // APPLY_INITIAL in a slave, then master from it
    initial_set = arithmetic::diagonal_set(200, 60, 20, main_state);
    initial_set = arithmetic::with_delays(initial_set, 10, 250, 128, 128);
    load_initial(initial_set);
    write_register(COMMAND, APPLY_INITIAL);
    wait_core(12);
    set_reference(initial_set);
    wait_core(100);
    expect_delays(initial_set, "slave after APPLY_INITIAL");
    drop_reference();
    write_register(CONTROL, MASTER | ADAPT | SKEW);
    wait_core(600);
    wait_drained();
  endtask

  // test: register accesses
  task automatic test_registers();
    logic [31:0] data;
    logic [15:0] address;
    logic [15:0] unlisted [12];
    start_source(CONTENT_RANDOM, 50);

    // reset values, back to back
    for (int index = 0; index < 6; index++) read_register(16'(index), data);
    expect_register(STATUS, 32'hffffffff, 32'h0, "STATUS after reset");
    expect_register(LOG_POINTER, 32'hffffffff, 32'h0, "LOG_POINTER after reset");
    expect_delays(arithmetic::pass_through(), "CURRENT_DELAY after reset");
    for (int rail = 0; rail < 4; rail++) read_register(INITIAL_DELAY + 16'(rail), data);
    for (int index = 0; index < TAP_COUNT; index++) read_register(INITIAL_TAP + 16'(index), data);

    // unlisted addresses
    unlisted[0] = 16'h0006;
    unlisted[1] = 16'h0007;
    unlisted[2] = 16'h000c;
    unlisted[3] = 16'h000f;
    unlisted[4] = 16'h0014;
    unlisted[5] = 16'h001f;
    unlisted[6] = INITIAL_TAP + 16'(TAP_COUNT);
    unlisted[7] = 16'h00ff;
    unlisted[8] = 16'h0200;
    unlisted[9] = 16'h8000;
    unlisted[10] = 16'hffff;
    unlisted[11] = 16'h1004;
    foreach (unlisted[index]) begin
      write_register(unlisted[index], main_random());
      read_register(unlisted[index], data);
    end

    // every writable register, written and read back
    for (int round = 0; round < 3; round++) begin
      write_register(RADIUS, round == 0 ? 32'hffffffff : main_random());
      write_register(SHIFTS, round == 1 ? 32'hffffffff : main_random());
      for (int rail = 0; rail < 4; rail++) write_register(INITIAL_DELAY + 16'(rail), round == 0 ? 32'hffffffff : main_random());
      for (int index = 0; index < TAP_COUNT; index++) write_register(INITIAL_TAP + 16'(index), round == 2 ? 32'hffffffff : main_random());
      write_register(CONTROL, round == 1 ? 32'hfffffffe : main_random() & 32'hfffffffe);
      read_register(RADIUS, data);
      read_register(SHIFTS, data);
      read_register(CONTROL, data);
      for (int rail = 0; rail < 4; rail++) read_register(INITIAL_DELAY + 16'(rail), data);
      for (int index = 0; index < TAP_COUNT; index++) read_register(INITIAL_TAP + 16'(index), data);
    end

    // read-only registers ignore writes
    write_register(STATUS, 32'hffffffff);
    write_register(LOG_POINTER, 32'hffffffff);
    for (int rail = 0; rail < 4; rail++) write_register(CURRENT_DELAY + 16'(rail), main_random());
    write_register(LOG + 16'(main_range(0, 255)), main_random());
    expect_register(STATUS, 32'h1, 32'h0, "STATUS after a write");
    expect_register(LOG_POINTER, 32'hffffffff, 32'h0, "LOG_POINTER after a write");
    write_register(COMMAND, 32'hfffffffe);
    read_register(COMMAND, data);

    // the applied set follows APPLY_INITIAL, CONTROL.MASTER shows in STATUS
    write_register(COMMAND, APPLY_INITIAL);
    for (int rail = 0; rail < 4; rail++) expect_register(CURRENT_DELAY + 16'(rail), 32'hffffffff, shadow[int'(INITIAL_DELAY) + rail], "CURRENT_DELAY after APPLY_INITIAL");
    write_register(CONTROL, MASTER);
    expect_register(STATUS, 32'h3, 32'h3, "STATUS in a master");
    write_register(CONTROL, 0);
    expect_register(STATUS, 32'h1, 32'h0, "STATUS after leaving master");

    // an access in the first cycle after each reset
    for (int kind = 0; kind < 3; kind++) begin
      access_after_reset(kind);
      expect_register(CONTROL, 32'hffffffff, 32'h0, "CONTROL after a reset");
    end

    // random traffic, back to back: each request is raised in the first
    // cfg cycle after reg_ack falls; a hung handshake ends the sequence
    host_rest = 0;
    for (int access = 0; access < 160 && host_timeouts == 0; access++) begin
      address = 16'(main_range(0, 80));
      if (main_random() % 2 == 1) write_register(address, main_random());
      else read_register(address, data);
    end
    host_rest = 3;
    wait_drained();
  endtask

  // test: back-to-back register traffic at a drifting clock phase
  task automatic test_drift();
    logic [31:0] data;
    logic [15:0] address;
    start_source(CONTENT_RANDOM, 50);
    host_rest = 0;
    for (int access = 0; access < 200 && host_timeouts == 0; access++) begin
      address = 16'(main_range(0, 80));
      if (main_random() % 2 == 1) write_register(address, main_random());
      else read_register(address, data);
    end
    host_rest = 3;
    wait_drained();
  endtask

  // test: log reads during snapshot writes and a full dump
  task automatic test_log();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] pointer;
    logic [31:0] lower [128];
    logic [31:0] upper [128];
    longint control_edge;
    longint window;
    longint target;
    longint predicted;
    int word;
    set_impairments(0.0, 0.3, 0.1, -0.2);
    amplitude = 42.0;
    set_adaptation(3400, 9, 9, 1);
    load_initial(arithmetic::diagonal_set(150, 110, 8, main_state));
    write_register(COMMAND, APPLY_INITIAL);
    start_source(CONTENT_WORKLOAD, 100);
    wait_core(80);

    // every update at full rate: the skew step after update 256 at edge
    // E+257 for a CONTROL write executed at edge E, the log words at +130
    write_register(CONTROL, MASTER | ADAPT | SKEW);
    control_edge = host_capture_edge + 4;

    // fill all 16 slots
    do begin
      wait_core(500);
      read_register(STATUS, status);
    end while (status[15:8] < 17);

    // same-address reads aimed at the word being written, swept over the
    // uncertainty of the estimate; the request is raised at the cfg negedge
    // where it is queued and executes 4 core edges after the cfg edge that
    // takes it
    for (int attempt = 0; attempt < 12; attempt++) begin
      window = control_edge + 257 + 130;
      while (window + 10 < core_edge) window = window + 256;
      if (window < core_edge + 80) begin
        while (core_edge < window + 10) @(posedge core_clk);
        window = window + 256;
      end
      read_register(LOG_POINTER, pointer);
      target = window + 4 + 4 * (attempt % 2);
      @(negedge cfg_clk);
      while (core_edge + 6 + 4 <= target) @(negedge cfg_clk);
      predicted = core_edge + 6;
      word = int'(predicted - window) + attempt / 2 - 2;
      if (word < 0) word = 0;
      if (word > 7) word = 7;
      read_register(LOG + 16'(2 * (8 * int'(pointer[3:0]) + word)), data);
      if (host_capture_edge + 4 != predicted) note($sformatf("log read taken at cycle %0d, aimed at %0d", host_capture_edge + 4, predicted));
      read_register(LOG + 16'(2 * (8 * int'(pointer[3:0]) + word) + 1), data);
    end

    // reads of the slot in progress at random points
    for (int attempt = 0; attempt < 24; attempt++) begin
      read_register(LOG_POINTER, pointer);
      word = main_range(0, 7);
      read_register(LOG + 16'(2 * (8 * int'(pointer[3:0]) + word)), data);
      read_register(LOG + 16'(2 * (8 * int'(pointer[3:0]) + word) + 1), data);
      wait_core(main_range(0, 60));
    end

    // freeze and dump while adapting
    write_register(CONTROL, MASTER | ADAPT | SKEW | LOG_FREEZE);
    wait_core(150);
    read_register(LOG_POINTER, pointer);
    for (int index = 0; index < 128; index++) begin
      read_register(LOG + 16'(2 * index), lower[index]);
      read_register(LOG + 16'(2 * index + 1), upper[index]);
    end
    read_register(LOG_POINTER, data);
    if (data !== pointer) fail($sformatf("LOG_POINTER moved from %0d to %0d while frozen", pointer, data));

    // the upper half comes from the latch of the lower half's read
    for (int attempt = 0; attempt < 8; attempt++) begin
      int first;
      int second;
      first = main_range(0, 127);
      second = main_range(0, 127);
      read_register(LOG + 16'(2 * first), data);
      read_register(STATUS, status);
      read_register(LOG + 16'(2 * second + 1), data);
      if (data !== upper[first]) fail($sformatf("upper half read after the lower half of word %0d reads %h, expected %h", first, data, upper[first]));
      read_register(LOG + 16'(2 * second), data);
      if (data !== lower[second]) fail($sformatf("frozen log word %0d reads %h, dumped %h", second, data, lower[second]));
    end

    // logging resumes after the freeze
    write_register(CONTROL, MASTER | ADAPT | SKEW);
    wait_core(2 * 256 + 150);
    read_register(LOG_POINTER, data);
    if (data === pointer) fail("LOG_POINTER did not move after LOG_FREEZE was cleared");
    wait_drained();
  endtask

  // test: resets at random times in mid-traffic
  task automatic test_resets();
    logic [31:0] data;
    set_impairments(0.0, 0.3, 0.1, -0.2);
    amplitude = 42.0;
    start_source(CONTENT_WORKLOAD, 100);
    for (int round = 0; round < 14; round++) begin
      int kind;
      real length;
      set_adaptation(3400, 9, main_range(6, 10), main_range(0, 3));
      if (main_random() % 2 == 1) begin
        load_initial(arithmetic::random_set(30, main_state));
        write_register(COMMAND, APPLY_INITIAL);
      end
      write_register(CONTROL, main_random() & 32'h7 | (main_range(0, 3) != 0 ? MASTER | ADAPT : 0));
      source_content = main_range(0, 3) == 0 ? CONTENT_RANDOM : CONTENT_WORKLOAD;
      valid_percent = main_range(30, 100);
      if (main_random() % 2 == 1) begin
        link_stream_set = arithmetic::random_set(30, main_state);
        queue_idle(main_range(0, 7));
        link_stream = 1;
      end
      host_background = round % 2 == 0;
      wait_core(main_range(40, 700));
      kind = main_range(0, 3);
      length = main_range(0, 3) == 0 ? real'(main_range(33, 90)) * period_ns : 32.0 * period_ns;
      #(real'(main_range(0, 999)) * period_ns / 1000.0);
      case (kind)
        0: core_reset_pulse(length);
        1: cfg_reset_pulse(length);
        2: both_reset_pulse(length, 0.0);
        default: both_reset_pulse(length, real'(main_range(0, 20)) * period_ns);
      endcase
      if (round % 2 == 1) begin
        read_register(CONTROL, data);
      end
      stop_background();
      link_stream = 0;
      wait (link_words.size() == 0);
      read_register(STATUS, data);
      read_register(CONTROL, data);
      read_register(RADIUS, data);
    end
    wait_drained();
  endtask

  // situations that the transfer_resets test must reach
  int late_resets;
  int snapshot_meets;
  bit snapshot_alone;

  always @(posedge cfg_clk) begin
    if (model.cfg_state == 3'd2 && model.core_in_reset && !reg_req) late_resets = late_resets + 1;
  end

  always @(posedge core_clk) begin
    if (model.link_apply && model.apply_initial) snapshot_meets = snapshot_meets + 1;
    if (model.link_apply && !model.apply_initial) snapshot_alone = 1;
  end

  // test: resets in every cfg cycle of a transfer
  task automatic test_transfer_resets();
    logic [31:0] data;
    logic [31:0] value;
    bit done;
    start_source(CONTENT_RANDOM, 70);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        bit write;
        write = offset % 2 == 0;
        value = main_random() & 32'hffff;
        write_register(RADIUS, write ? 32'h1234 : value);
        wait_cfg(2);
        fork
          begin
            if (write) write_register(RADIUS, value);
            else read_register(RADIUS, data);
          end
          begin
            wait (reg_req);
            @(posedge cfg_clk);
            wait_cfg(offset);
            #(real'(main_range(100, 3900)) * cfg_period_ns / 4000.0);
            case (kind)
              0: core_reset_pulse(32.0 * period_ns);
              1: cfg_reset_pulse(32.0 * period_ns);
              default: both_reset_pulse(32.0 * period_ns, 0.0);
            endcase
          end
        join
        wait_ready();
        read_register(RADIUS, data);
        read_register(STATUS, data);
      end
    end

    // an acknowledged request is not executed again after a core reset
    for (int round = 0; round < 4; round++) begin
      value = 32'h5a5a + 32'(round);
      host_hold = 1;
      if (round % 2 == 0) write_register(RADIUS, value);
      else write_register(CONTROL, MASTER | ADAPT);
      host_hold = 0;
      wait_cfg(round);
      core_reset_pulse(32.0 * period_ns);
      wait_cfg(4 + 6 * round);
      @(negedge cfg_clk);
      reg_req = 0;
      scramble_fields();
      wait_cfg(host_rest);
      wait_ready();
      expect_register(RADIUS, 32'hffffffff, 32'h0, "RADIUS after a core reset with reg_req held");
      expect_register(STATUS, 32'h1, 32'h0, "STATUS after a core reset with reg_req held");
    end

    // a request made during a core reset waits for its end
    for (int round = 0; round < 3; round++) begin
      value = main_random() & 32'hffff;
      fork
        core_reset_pulse((32.0 + real'(8 * round)) * period_ns);
        begin
          wait_core(2 + 4 * round);
          write_register(RADIUS, value);
        end
      join
      expect_register(RADIUS, 32'hffffffff, value, "write made during a core reset");
    end

    // a core reset that reaches the cfg domain as reg_req falls after
    // reg_ack, with the next request raised as soon as reg_ack is low
    host_rest = 0;
    late_resets = 0;
    for (int step = 0; step < 24; step++) begin
      int ticket;
      ticket = host_issued;
      host_issued = host_issued + 2;
      host_requests.push_back({1'b0, CONTROL, 32'd0});
      host_requests.push_back({1'b0, RADIUS, 32'd0});
      wait (reg_req);
      @(posedge cfg_clk);
      #(real'(step) * 0.5 * period_ns);
      core_reset_pulse(40.0 * period_ns);
      wait (host_served > ticket + 1);
      if (!host_done) fail($sformatf("no reg_ack for the request after a late core reset, step %0d", step));
      else if (host_read_data !== 32'd0) fail($sformatf("RADIUS reads %h after a late core reset, expected 0", host_read_data));
    end
    host_rest = 3;
    if (late_resets == 0) fail("no core reset reached the cfg domain as reg_req fell after reg_ack");

    // a link snapshot that meets APPLY_INITIAL on one edge, the only
    // snapshot since the reset
    snapshot_meets = 0;
    for (int delay = 0; delay < 16; delay++) begin
      core_reset_pulse(32.0 * period_ns);
      wait_ready();
      wait_cfg(2);
      snapshot_alone = 0;
      @(negedge cfg_clk);
      queue_idle(delay);
      queue_words(arithmetic::random_set(30, main_state), 0, 7);
      repeat (2) @(negedge cfg_clk);
      write_register(COMMAND, APPLY_INITIAL);
      wait (link_words.size() == 0);
      wait_core(4);
      read_register(STATUS, data);
      if (data[2] !== snapshot_alone) fail($sformatf("STATUS[2] reads %b after a snapshot %s, delay %0d", data[2], snapshot_alone ? "applied alone" : "that lost to APPLY_INITIAL", delay));
    end
    if (snapshot_meets == 0) fail("no link snapshot met APPLY_INITIAL on one edge");

    // a master that adapts from the first words after a core reset, whose
    // delay-line reads follow the write only 8 cycles behind
    valid_percent = 100;
    for (int round = 0; round < 2; round++) begin
      fork
        core_reset_pulse(32.0 * period_ns);
        begin
          wait_core(4);
          write_register(CONTROL, MASTER | ADAPT | SKEW);
        end
      join
      wait_core(100);
    end
    write_register(CONTROL, 0);
    valid_percent = 70;

    // an access in the first cycle after each reset
    for (int kind = 0; kind < 3; kind++) access_after_reset(kind);
    wait_drained();
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    // the drift test runs cfg_clk 1% fast so that its edges walk over every
    // phase of core_clk, because at exactly 4:1 the two clocks keep one phase
    // for the whole run
    cfg_period_ns = (test_name == "drift" ? 3.96 : 4.0) * period_ns;
    cfg_phase_ns = (0.13 + 0.25 * real'(seed % 4)) * period_ns;
    watchdog_ns = 200000.0 * period_ns;
    errors = 0;
    printed = 0;
    core_edge = 0;
    cfg_edge = 0;
    main_state = arithmetic::mix(32'(seed) ^ 32'h1f2e3d4c);
    sample_state = arithmetic::mix(32'(seed) ^ 32'h2b3c4d5e);
    link_state = arithmetic::mix(32'(seed) ^ 32'h3c4d5e6f);
    host_state = arithmetic::mix(32'(seed) ^ 32'h4d5e6f70);
    symbol_seed = arithmetic::mix(32'(seed) ^ 32'h5e6f7081);

    core_rst_n = 0;
    cfg_rst_n = 0;
    in_valid = 0;
    in_xi = '0;
    in_xq = '0;
    in_yi = '0;
    in_yq = '0;
    link_in_valid = 0;
    link_in_index = '0;
    link_in_data = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
    core_quiet = 3;
    core_low_edges = 0;
    core_reset_acted = 0;
    cfg_quiet = 3;
    cfg_low_edges = 0;
    core_reset_cfg_edges = 0;
    core_resets = 0;
    cfg_resets = 0;
    source_on = 0;
    source_content = CONTENT_RANDOM;
    valid_percent = 100;
    source_bursts = 0;
    burst_left = 0;
    gap_left = 0;
    single_gap = 0;
    word_number = 0;
    small_amplitude = 40;
    amplitude = 40.0;
    reference_known = 0;
    reference_epoch = 0;
    reference_edge = 0;
    reference_set = '0;
    outputs_seen = 0;
    measuring = 0;
    measured_cycles = 0;
    measured_outputs = 0;
    latency_max = 0;
    reference_checks = 0;
    saturated_high = 0;
    saturated_low = 0;
    previous_output = '0;
    link_at_edge = '0;
    link_stream = 0;
    link_stream_set = '0;
    link_armed = 0;
    link_phase_known = 0;
    link_phase = 0;
    link_group_source = SOURCE_UNKNOWN;
    own_set = '0;
    own_set_valid = 0;
    own_words_seen = 0;
    own_gathering = '0;
    host_issued = 0;
    host_served = 0;
    host_read_data = '0;
    host_done = 0;
    host_hold = 0;
    host_rest = 3;
    host_timeouts = 0;
    host_background = 0;
    background_busy = 0;
    host_capture_edge = 0;
    set_impairments(0.0, 0.0, 0.0, 0.0);

    fork
      run_core_clock();
      run_cfg_clock();
      run_watchdog();
      run_background_host();
      serve_host();
    join_none

    note($sformatf("test %s, seed %0d, core_clk %0.3f ns, cfg_clk %0.3f ns at phase %0.3f ns", test_name, seed, period_ns, cfg_period_ns, cfg_phase_ns));
    power_up();
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "skew": test_skew();
      "link": test_link();
      "modes": test_modes();
      "registers": test_registers();
      "log": test_log();
      "resets": test_resets();
      "transfer_resets": test_transfer_resets();
      "drift": test_drift();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    note($sformatf("%0d words out, latency %0d cycles, %0d words checked against the reference, %0d core and %0d cfg resets", outputs_seen, latency_max, reference_checks, core_resets, cfg_resets));
    finish_run();
  end

endmodule
