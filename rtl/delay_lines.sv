module delay_lines
  import iqc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic                                      capture_valid,
  input  logic [RAILS-1:0][13*SAMPLE_WIDTH-1:0]     capture,
  input  logic [DELAYS_WIDTH-1:0]                   source_delays,

  output logic                                      read_valid,
  output logic [2:0]                                read_position,
  output logic [RAILS-1:0][WINDOW*SAMPLE_WIDTH-1:0] read_windows,
  output logic [RAILS-1:0][DELAY_WIDTH-1:0]         read_delays
);

  localparam int WINDOW_WIDTH = WINDOW * SAMPLE_WIDTH;
  localparam int VALID_BIT = WINDOW_WIDTH + DELAY_WIDTH;
  localparam int POSITION_LSB = VALID_BIT + 1;
  localparam int WORD_USED = POSITION_LSB + 3;
  localparam int ADDRESS_WIDTH = 6;
  localparam logic [ADDRESS_WIDTH-1:0] READ_LAG = 8;

  // adapted position
  logic position_clk;
  logic [2:0] position;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (capture_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  // addresses
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     history_ready;

  // the write register holds each word for one edge, so the write address
  // starts one count behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '1;
      read_address <= -READ_LAG - 1'b1;
      history_ready <= 1'b0;
    end else begin
      write_address <= write_address + 1'b1;
      read_address <= read_address + 1'b1;
      history_ready <= history_ready | (read_address == '0);
    end
  end

  // write register
  // The window multiplexer sits beside the capture register and the SRAMs
  // stand in the spine's columns, so the word is registered in between and
  // is written one edge after it is formed. It takes the delay code at the
  // edge where the sample repeaters take the word, which is the code that the
  // tiles' weight register holds when they start it.
  logic [RAILS-1:0][WORD_USED-1:0] write_fields;
  logic [RAILS-1:0][63:0]          read_words;

  for (genvar j = 0; j < RAILS; j++) begin : g_line
    always_ff @(posedge clk) begin
      write_fields[j] <= {position, capture_valid, source_delays[j*DELAY_WIDTH +: DELAY_WIDTH],
                          capture[j][(position + 3 - TAPS)*SAMPLE_WIDTH +: WINDOW_WIDTH]};
    end

    sram_2p_64x64 u_delay_line (
      .clk           (clk),
      .write         (1'b1),
      .write_address (write_address),
      .write_data    (64'(write_fields[j])),
      .read          (1'b1),
      .read_address  (read_address),
      .read_data     (read_words[j])
    );
  end

  // read register
  // Words read in the first READ_LAG + 1 cycles after a reset were formed
  // before it, so their valid bits are masked until the first word written
  // since the reset comes back.
  logic word_valid;
  logic read_clk;

  assign word_valid = read_words[0][VALID_BIT] & history_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= word_valid;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_position <= read_words[0][WORD_USED-1:POSITION_LSB];
  end

  for (genvar j = 0; j < RAILS; j++) begin : g_read
    always_ff @(posedge read_clk) begin
      read_windows[j] <= read_words[j][WINDOW_WIDTH-1:0];
      read_delays[j] <= read_words[j][VALID_BIT-1:WINDOW_WIDTH];
    end
  end

endmodule
