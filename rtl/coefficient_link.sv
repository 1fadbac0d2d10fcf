module coefficient_link
  import iqc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    master_active,
  input  logic [TAPS_WIDTH-1:0]   source_taps,
  input  logic [DELAYS_WIDTH-1:0] source_delays,

  input  logic                    link_in_valid,
  input  logic [3:0]              link_in_index,
  input  logic [63:0]             link_in_data,
  output logic                    link_out_valid,
  output logic [3:0]              link_out_index,
  output logic [63:0]             link_out_data,

  output logic                    source_own,
  output logic                    snapshot_complete,
  output logic [TAPS_WIDTH-1:0]   snapshot_taps,
  output logic [DELAYS_WIDTH-1:0] snapshot_delays
);

  localparam int WORD_WIDTH = 64;
  localparam int WORDS = 8;
  localparam int SNAPSHOT_WIDTH = TAPS_WIDTH + DELAYS_WIDTH;
  localparam int FRAME_WIDTH = WORDS * WORD_WIDTH;
  localparam int STORED_FRAME_WIDTH = (WORDS - 1) * WORD_WIDTH;
  localparam int STORED_WIDTH = (SNAPSHOT_WIDTH < STORED_FRAME_WIDTH) ? SNAPSHOT_WIDTH : STORED_FRAME_WIDTH;
  localparam int STORED_WORDS = (STORED_WIDTH + WORD_WIDTH - 1) / WORD_WIDTH;

  // word counter and source flag
  logic [2:0] link_count;
  logic [2:0] next_index;
  logic wrap;
  logic own_next;

  assign next_index = link_count + 3'd1;
  assign wrap = link_count == 3'd7;
  assign own_next = wrap ? master_active : source_own;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_count <= '0;
      source_own <= 1'b0;
    end else begin
      link_count <= next_index;
      if (wrap) begin
        source_own <= master_active;
      end
    end
  end

  // own snapshot
  // word 0 goes out straight from the source at the latching edge, so only
  // words 1 and up are held
  logic [SNAPSHOT_WIDTH-1:0] source_snapshot;
  logic [SNAPSHOT_WIDTH-1:WORD_WIDTH] latched;
  logic [FRAME_WIDTH-1:0] latched_frame;
  logic [WORD_WIDTH-1:0] own_word;
  logic latch_enable;
  logic latch_clk;

  assign source_snapshot = {source_delays, source_taps};
  assign latch_enable = wrap & master_active;

  clock_gate u_latch_gate (
    .clk         (core_clk),
    .enable      (latch_enable),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    latched <= source_snapshot[SNAPSHOT_WIDTH-1:WORD_WIDTH];
  end

  assign latched_frame = FRAME_WIDTH'({latched, {WORD_WIDTH{1'b0}}});
  assign own_word = wrap ? source_snapshot[WORD_WIDTH-1:0] : latched_frame[next_index*WORD_WIDTH +: WORD_WIDTH];

  // link output
  logic [2:0] out_index;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_out_valid <= 1'b0;
      out_index <= '0;
      link_out_data <= '0;
    end else if (own_next) begin
      link_out_valid <= 1'b1;
      out_index <= next_index;
      link_out_data <= own_word;
    end else begin
      link_out_valid <= link_in_valid;
      out_index <= link_in_index[2:0];
      link_out_data <= link_in_data;
    end
  end

  assign link_out_index = {1'b0, out_index};

  // link input register
  logic received_valid;
  logic [2:0] received_index;
  logic [WORD_WIDTH-1:0] received_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      received_valid <= 1'b0;
    end else begin
      received_valid <= link_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    received_index <= link_in_index[2:0];
    received_data <= link_in_data;
  end

  // snapshot assembly
  logic [2:0] expected_index;
  logic in_order;

  assign in_order = received_valid & (received_index == 3'd0 || received_index == expected_index);
  assign snapshot_complete = in_order & (received_index == 3'd7);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      expected_index <= '0;
    end else if (in_order) begin
      expected_index <= received_index + 3'd1;
    end else begin
      expected_index <= '0;
    end
  end

  // word 7 is used straight from the input register at the edge that
  // completes the snapshot, so only words 0 to 6 are stored
  logic [STORED_WIDTH-1:0] stored;
  logic [FRAME_WIDTH-1:0] received_frame;

  for (genvar w = 0; w < STORED_WORDS; w++) begin : g_word
    localparam int LOW = w * WORD_WIDTH;
    localparam int WIDTH = (STORED_WIDTH - LOW < WORD_WIDTH) ? STORED_WIDTH - LOW : WORD_WIDTH;

    logic word_enable;
    logic word_clk;
    logic [WIDTH-1:0] word_q;

    assign word_enable = in_order & (received_index == 3'(w));

    clock_gate u_word_gate (
      .clk         (core_clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= received_data[WIDTH-1:0];
    end

    assign stored[LOW +: WIDTH] = word_q;
  end

  assign received_frame = {received_data, STORED_FRAME_WIDTH'(stored)};
  assign snapshot_taps = received_frame[TAPS_WIDTH-1:0];
  assign snapshot_delays = received_frame[SNAPSHOT_WIDTH-1:TAPS_WIDTH];

endmodule
