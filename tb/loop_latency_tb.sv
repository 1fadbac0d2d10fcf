module loop_latency_tb;

  import iqc_pkg::TAPS_WIDTH;

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         in_valid;
  logic [103:0] in_xi;
  logic [103:0] in_xq;
  logic [103:0] in_yi;
  logic [103:0] in_yq;
  logic         out_valid;
  logic [63:0]  out_xi;
  logic [63:0]  out_xq;
  logic [63:0]  out_yi;
  logic [63:0]  out_yq;
  logic         link_out_valid;
  logic [3:0]   link_out_index;
  logic [63:0]  link_out_data;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [39:0]  scan_out;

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
    .out_valid      (out_valid),
    .out_xi         (out_xi),
    .out_xq         (out_xq),
    .out_yi         (out_yi),
    .out_yq         (out_yq),
    .link_in_valid  (1'b0),
    .link_in_index  (4'd0),
    .link_in_data   (64'd0),
    .link_out_valid (link_out_valid),
    .link_out_index (link_out_index),
    .link_out_data  (link_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_in        (40'd0),
    .scan_out       (scan_out)
  );

  // tile output and coefficient registers
  logic                  tile_valid;
  logic [TAPS_WIDTH-1:0] taps [8];

  assign tile_valid = dut.u_tile_0.out_valid;
  assign taps[0] = dut.u_tile_0.taps_q;
  assign taps[1] = dut.u_tile_1.taps_q;
  assign taps[2] = dut.u_tile_2.taps_q;
  assign taps[3] = dut.u_tile_3.taps_q;
  assign taps[4] = dut.u_tile_4.taps_q;
  assign taps[5] = dut.u_tile_5.taps_q;
  assign taps[6] = dut.u_tile_6.taps_q;
  assign taps[7] = dut.u_tile_7.taps_q;

  int core_edge;

  initial begin
    core_clk = 0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 0;
    #0.38;
    forever begin
      cfg_clk = ~cfg_clk;
      #2.0;
    end
  end

  always @(posedge core_clk) core_edge <= core_edge + 1;

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    reg_write = 1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    while (!reg_ack) @(negedge cfg_clk);
    reg_req = 0;
    while (reg_ack) @(negedge cfg_clk);
    repeat (3) @(negedge cfg_clk);
  endtask

  // one probe word is the only valid input, so the only tap update in the
  // run is the one that this word causes.
  int  output_edge;
  int  change_edge [8];
  int  latency;
  bit  measured;
  logic [TAPS_WIDTH-1:0] initial_taps [8];

  initial begin
    core_edge = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    in_valid = 0;
    in_xi = '0;
    in_xq = '0;
    in_yi = '0;
    in_yq = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    #40.3;
    core_rst_n = 1;
    cfg_rst_n = 1;
    repeat (10) @(negedge cfg_clk);

    // large error, full step
    write_register(16'h0002, 32'd30000);
    write_register(16'h0003, 32'd10);
    write_register(16'h0000, 32'h3);
    repeat (40) @(negedge core_clk);

    for (int k = 0; k < 8; k++) initial_taps[k] = taps[k];
    in_valid = 1;
    in_xi = {13{8'd40}};
    in_xq = {13{8'd24}};
    in_yi = {13{8'd32}};
    in_yq = {13{8'd16}};
    @(negedge core_clk);
    in_valid = 0;
    in_xi = '0;
    in_xq = '0;
    in_yi = '0;
    in_yq = '0;

    output_edge = -1;
    for (int k = 0; k < 8; k++) change_edge[k] = -1;
    repeat (60) begin
      @(negedge core_clk);
      if (tile_valid && output_edge < 0) output_edge = core_edge;
      for (int k = 0; k < 8; k++) begin
        if (change_edge[k] < 0 && taps[k] !== initial_taps[k]) change_edge[k] = core_edge;
      end
    end

    measured = output_edge >= 0;
    latency = 0;
    for (int k = 0; k < 8; k++) begin
      if (change_edge[k] < 0) measured = 0;
      else begin
        $display("tile %0d: coefficient register changed %0d cycles after the tile output register", k, change_edge[k] - output_edge);
        if (change_edge[k] - output_edge > latency) latency = change_edge[k] - output_edge;
      end
    end
    if (measured) $display("loop_latency_cycles %0d", latency);
    else $display("loop_latency_cycles unmeasured");
    $finish;
  end

endmodule
