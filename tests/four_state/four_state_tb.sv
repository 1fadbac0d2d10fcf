`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real CFG_PERIOD = 4.0;
  localparam real RESET_LENGTH = 32.0;
  localparam int CORE_CYCLES = 400;
  localparam int ACK_TIMEOUT = 200;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [103:0] in_xi = '0;
  logic [103:0] in_xq = '0;
  logic [103:0] in_yi = '0;
  logic [103:0] in_yq = '0;
  logic         out_valid;
  logic [63:0]  out_xi;
  logic [63:0]  out_xq;
  logic [63:0]  out_yi;
  logic [63:0]  out_yq;
  logic         link_in_valid = 1'b0;
  logic [3:0]   link_in_index = '0;
  logic [63:0]  link_in_data = '0;
  logic         link_out_valid;
  logic [3:0]   link_out_index;
  logic [63:0]  link_out_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  jizera_iqc dut (.*);

  // clocks
  // cfg_clk starts off a core edge so that the domains are not aligned
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // checks
  logic checking = 1'b0;
  logic seen_valid = 1'b0;
  int faults = 0;
  int valid_words = 0;
  int checked_cycles = 0;

  task automatic fault(input string text);
    faults++;
    if (faults <= 10) $display("%0.1f ns: %s", $realtime, text);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(out_valid)) fault($sformatf("out_valid is %b", out_valid));
      if ($isunknown(link_out_valid)) fault($sformatf("link_out_valid is %b", link_out_valid));
      if ($isunknown(link_out_index)) fault($sformatf("link_out_index is %b", link_out_index));
      if ($isunknown(link_out_data)) fault($sformatf("link_out_data is %h", link_out_data));
      if (out_valid === 1'b1) begin
        seen_valid = 1'b1;
        valid_words++;
      end
      if ($isunknown({out_xi, out_xq, out_yi, out_yq})) begin
        fault($sformatf("out rails are %h %h %h %h", out_xi, out_xq, out_yi, out_yq));
      end else if (!seen_valid && {out_xi, out_xq, out_yi, out_yq} != '0) begin
        fault($sformatf("out rails are %h %h %h %h before the first valid word", out_xi, out_xq, out_yi, out_yq));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack)) fault($sformatf("reg_ack is %b", reg_ack));
      if ($isunknown(reg_rdata)) fault($sformatf("reg_rdata is %h", reg_rdata));
    end
  end

  // register access
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) fault($sformatf("no acknowledge for address %h", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  // traffic
  // Samples and link words are random but known, so any unknown value at an
  // output comes from the design's own state.
  function automatic logic [103:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      in_valid <= ($urandom % 4) != 0;
      in_xi <= random_word();
      in_xq <= random_word();
      in_yi <= random_word();
      in_yq <= random_word();
      link_in_valid <= $urandom;
      link_in_index <= $urandom;
      link_in_data <= {$urandom, $urandom};
    end
  end

  // reset and run
  logic [31:0] read_data;
  int seed = 7;

  initial begin
    void'($urandom(seed));
`ifdef SKIP_RESET
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
`endif
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;

    fork
      begin
        access(1'b1, 16'h0000, 32'h7, read_data);
        access(1'b0, 16'h0000, 32'h0, read_data);
        if (read_data !== 32'h7) fault($sformatf("CONTROL reads %h after a write of 7", read_data));
        access(1'b0, 16'h0004, 32'h0, read_data);
      end
      repeat (CORE_CYCLES) @(posedge core_clk);
    join

    if (valid_words == 0) fault("no valid output word");
    $display("checked %0d core cycles from %0.0f ns, %0d valid words, %0d faults",
             checked_cycles, RESET_LENGTH, valid_words, faults);
    if (faults == 0) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
