module farrow
  import iqc_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            terms_enable,
  input  logic                            partial_enable,
  input  logic                            product_enable,
  input  logic                            u_enable,
  input  logic [4*SAMPLE_WIDTH-1:0]       window,   // oldest sample in the low byte
  input  logic [WEIGHT_WIDTH-1:0]         weight_1,
  input  logic [WEIGHT_WIDTH-1:0]         weight_2,
  input  logic [WEIGHT_WIDTH-1:0]         weight_3,
  output logic signed [U_WIDTH-1:0]       u
);

  localparam int P_WIDTH = 26;
  localparam int P_DROP = 11;
  localparam int B_SHIFT = 14;

  logic terms_clk;
  logic partial_clk;
  logic product_clk;
  logic u_clk;

  clock_gate u_terms_gate (
    .clk         (clk),
    .enable      (terms_enable),
    .test_enable (scan_en),
    .gated_clk   (terms_clk)
  );

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_enable),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (u_enable),
    .test_enable (scan_en),
    .gated_clk   (u_clk)
  );

  // branch terms
  logic signed [TERM_WIDTH-1:0] sample_a;
  logic signed [TERM_WIDTH-1:0] sample_b;
  logic signed [TERM_WIDTH-1:0] sample_c;
  logic signed [TERM_WIDTH-1:0] sample_d;
  logic signed [TERM_WIDTH-1:0] term_1;
  logic signed [TERM_WIDTH-1:0] term_2;
  logic signed [TERM_WIDTH-1:0] term_3;

  assign sample_a = TERM_WIDTH'(signed'(window[3*SAMPLE_WIDTH +: SAMPLE_WIDTH]));
  assign sample_b = TERM_WIDTH'(signed'(window[2*SAMPLE_WIDTH +: SAMPLE_WIDTH]));
  assign sample_c = TERM_WIDTH'(signed'(window[1*SAMPLE_WIDTH +: SAMPLE_WIDTH]));
  assign sample_d = TERM_WIDTH'(signed'(window[0 +: SAMPLE_WIDTH]));

  assign term_1 = 12'sd6 * sample_c - 12'sd2 * sample_a - 12'sd3 * sample_b - sample_d;
  assign term_2 = 12'sd3 * sample_a - 12'sd6 * sample_b + 12'sd3 * sample_c;
  assign term_3 = 12'sd3 * sample_b - 12'sd3 * sample_c + sample_d - sample_a;

  logic signed [TERM_WIDTH-1:0]   pipe_term_1;
  logic signed [TERM_WIDTH-1:0]   pipe_term_2;
  logic signed [TERM_WIDTH-1:0]   pipe_term_3;
  logic signed [SAMPLE_WIDTH-1:0] pipe_sample_b;

  always_ff @(posedge terms_clk) begin
    pipe_term_1 <= term_1;
    pipe_term_2 <= term_2;
    pipe_term_3 <= term_3;
    pipe_sample_b <= window[2*SAMPLE_WIDTH +: SAMPLE_WIDTH];
  end

  // partial product array
  // each row C * M[i] has its sign bit inverted so that every row is unsigned,
  // and ROW_CONSTANT takes the inversions back out. The 4*b term of u joins the
  // array at 2^14 with the same bias, so u needs no adder of its own.
  localparam int TERM_ROWS = 3 * WEIGHT_WIDTH;
  localparam int ROWS = TERM_ROWS + 2;
  localparam logic [P_WIDTH-1:0] ROW_CONSTANT =
    P_WIDTH'(-3 * (2**WEIGHT_WIDTH - 1) * 2**(TERM_WIDTH-1) - 2**(SAMPLE_WIDTH-1) * 2**B_SHIFT);

  logic [TERM_WIDTH-1:0] term_array [3];
  logic [WEIGHT_WIDTH-1:0] weight_array [3];
  logic [P_WIDTH-1:0] rows [ROWS];

  assign term_array[0] = pipe_term_1;
  assign term_array[1] = pipe_term_2;
  assign term_array[2] = pipe_term_3;
  assign weight_array[0] = weight_1;
  assign weight_array[1] = weight_2;
  assign weight_array[2] = weight_3;

  for (genvar k = 0; k < 3; k++) begin : g_term
    for (genvar i = 0; i < WEIGHT_WIDTH; i++) begin : g_bit
      logic                  row_sign;
      logic [TERM_WIDTH-2:0] row_value;

      assign row_sign = ~(term_array[k][TERM_WIDTH-1] & weight_array[k][i]);
      assign row_value = term_array[k][TERM_WIDTH-2:0] & {(TERM_WIDTH-1){weight_array[k][i]}};
      assign rows[k*WEIGHT_WIDTH + i] = P_WIDTH'({row_sign, row_value}) << i;
    end
  end

  assign rows[TERM_ROWS] = P_WIDTH'({~pipe_sample_b[SAMPLE_WIDTH-1], pipe_sample_b[SAMPLE_WIDTH-2:0]}) << B_SHIFT;
  assign rows[TERM_ROWS + 1] = ROW_CONSTANT;

  // carry-save compression, three rows into two per level
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int n = 0; n < level; n++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    logic [P_WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_leaves
      assign row = rows;
    end else begin : g_compress
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [P_WIDTH-1:0] x;
        logic [P_WIDTH-1:0] y;
        logic [P_WIDTH-1:0] z;

        assign x = g_level[level-1].row[3*g];
        assign y = g_level[level-1].row[3*g + 1];
        assign z = g_level[level-1].row[3*g + 2];
        assign row[2*g] = x ^ y ^ z;
        assign row[2*g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3*GROUPS; r < PREVIOUS; r++) begin : g_pass
        assign row[r - GROUPS] = g_level[level-1].row[r];
      end
    end
  end

  logic [P_WIDTH-1:0] pipe_product_sum;
  logic [P_WIDTH-1:0] pipe_product_carry;

  always_ff @(posedge partial_clk) begin
    pipe_product_sum <= g_level[LEVELS].row[0];
    pipe_product_carry <= g_level[LEVELS].row[1];
  end

  // carry-propagate add, keeping the bits above 2^11
  logic [P_WIDTH-1:0] product_total;

  assign product_total = pipe_product_sum + pipe_product_carry;

  logic signed [P_WIDTH-P_DROP-1:0] pipe_product;

  always_ff @(posedge product_clk) begin
    pipe_product <= product_total[P_WIDTH-1:P_DROP];
  end

  // round half up at 2^12
  logic signed [P_WIDTH-P_DROP-1:0] product_rounded;

  assign product_rounded = pipe_product + 1'b1;

  logic signed [U_WIDTH-1:0] pipe_u;

  always_ff @(posedge u_clk) begin
    pipe_u <= product_rounded[1 +: U_WIDTH];
  end

  assign u = pipe_u;

endmodule
