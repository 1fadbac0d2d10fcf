module log_unit (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        step_done,
  input  logic [511:0] step_snapshot,
  input  logic        log_freeze,
  output logic [3:0]  log_slot,

  input  logic        read_request,
  input  logic [6:0]  read_address,
  output logic        read_conflict,
  output logic [63:0] read_data,
  input  logic        latch_upper,
  output logic [31:0] upper_half
);

  // snapshot writes
  logic writing;
  logic write_enable;
  logic [2:0] write_word;
  logic [6:0] write_address;
  logic last_word;

  assign write_enable = writing & rst_n;
  assign write_address = {log_slot, write_word};
  assign last_word = writing & (write_word == 3'd7);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_word <= '0;
    end else begin
      if (step_done & ~log_freeze) begin
        writing <= 1'b1;
      end else if (last_word) begin
        writing <= 1'b0;
      end
      if (writing) begin
        write_word <= write_word + 3'd1;
      end else begin
        write_word <= '0;
      end
    end
  end

  // slot pointer
  logic slot_enable;
  logic slot_clk;

  assign slot_enable = last_word | ~rst_n;

  clock_gate u_slot_gate (
    .clk         (core_clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      log_slot <= '0;
    end else begin
      log_slot <= log_slot + 4'd1;
    end
  end

  // memory
  // the macro returns the old word when an address is read and written at
  // the same edge, so such a read is refused and the register port retries it
  // one cycle later
  logic read_enable;

  assign read_conflict = write_enable & (write_address == read_address);
  assign read_enable = read_request & ~read_conflict;

  sram_2p_128x64 u_log_memory (
    .clk           (core_clk),
    .write         (write_enable),
    .write_address (write_address),
    .write_data    (step_snapshot[write_word*64 +: 64]),
    .read          (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // upper half
  logic upper_clk;

  clock_gate u_upper_gate (
    .clk         (core_clk),
    .enable      (latch_upper),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_half <= read_data[63:32];
  end

endmodule
