package jizera_iqc_tb_pkg;

  import iqc_pkg::TAPS;

  localparam int TAP_COUNT = 16 * TAPS;
  localparam int DELAY_BASE = 160 * TAPS;
  localparam real PI = 3.14159265358979;

  // register map
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] COMMAND = 16'h0001;
  localparam logic [15:0] RADIUS = 16'h0002;
  localparam logic [15:0] SHIFTS = 16'h0003;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] LOG_POINTER = 16'h0005;
  localparam logic [15:0] CURRENT_DELAY = 16'h0008;
  localparam logic [15:0] INITIAL_DELAY = 16'h0010;
  localparam logic [15:0] INITIAL_TAP = 16'h0020;
  localparam logic [15:0] LOG = 16'h0100;

  localparam logic [31:0] MASTER = 32'h1;
  localparam logic [31:0] ADAPT = 32'h2;
  localparam logic [31:0] SKEW = 32'h4;
  localparam logic [31:0] LOG_FREEZE = 32'h8;
  localparam logic [31:0] APPLY_INITIAL = 32'h1;

  // the documented arithmetic and the snapshot layout, as static methods so
  // that the simulator compiles them once instead of at every call.
  class arithmetic;

    static function logic [31:0] mix(input logic [31:0] value);
      logic [31:0] x;
      x = value;
      x = x ^ (x >> 16);
      x = x * 32'h7feb352d;
      x = x ^ (x >> 15);
      x = x * 32'h846ca68b;
      x = x ^ (x >> 16);
      return x;
    endfunction

    static function logic [31:0] next_random(inout logic [31:0] state);
      state = state + 32'h9e3779b9;
      return mix(state);
    endfunction

    static function real raised_cosine(input real x);
      real arc;
      real shape;
      real denominator;
      real value;
      arc = PI * x / 2.0;
      if (arc > -1.0e-9 && arc < 1.0e-9) value = 1.0;
      else value = $sin(arc) / arc;
      denominator = 1.0 - (0.35 * x) * (0.35 * x);
      if (denominator > -1.0e-3 && denominator < 1.0e-3) denominator = 1.0e-3;
      shape = $cos(PI * 0.35 * x / 2.0) / denominator;
      return value * shape * 0.5 * (1.0 + $cos(PI * x / 9.0));
    endfunction

    static function logic [7:0] clamp_sample(input int value);
      if (value > 127) return 8'd127;
      if (value < -128) return 8'h80;
      return value[7:0];
    endfunction

    static function int tap_index(input int output_rail, input int input_rail, input int lag);
      return (4 * output_rail + input_rail) * TAPS + lag;
    endfunction

    static function int tap_of(input logic [511:0] set, input int index);
      logic [9:0] field;
      field = set[10 * index +: 10];
      return int'($signed(field));
    endfunction

    static function int delay_of(input logic [511:0] set, input int rail);
      return int'(set[DELAY_BASE + 8 * rail +: 8]);
    endfunction

    static function logic [511:0] with_tap(input logic [511:0] set, input int index, input int value);
      logic [511:0] result;
      result = set;
      result[10 * index +: 10] = 10'(value);
      return result;
    endfunction

    static function logic [511:0] with_delay(input logic [511:0] set, input int rail, input int value);
      logic [511:0] result;
      result = set;
      result[DELAY_BASE + 8 * rail +: 8] = 8'(value);
      return result;
    endfunction

    static function logic [511:0] with_delays(input logic [511:0] set, input int d0, input int d1, input int d2, input int d3);
      return with_delay(with_delay(with_delay(with_delay(set, 0, d0), 1, d1), 2, d2), 3, d3);
    endfunction

    static function logic [511:0] pass_through();
      logic [511:0] set;
      set = '0;
      for (int rail = 0; rail < 4; rail++) begin
        set = with_tap(set, tap_index(rail, rail, 0), 256);
        set = with_delay(set, rail, 128);
      end
      return set;
    endfunction

    static function logic [511:0] diagonal_set(input int lead, input int trail, input int cross_spread, inout logic [31:0] state);
      logic [511:0] set;
      set = '0;
      for (int output_rail = 0; output_rail < 4; output_rail++) begin
        for (int input_rail = 0; input_rail < 4; input_rail++) begin
          for (int lag = 0; lag < TAPS; lag++) begin
            int value;
            if (output_rail == input_rail) value = lag == 0 ? lead : (lag == 1 ? trail : 0);
            else value = int'(next_random(state) % 32'(2 * cross_spread + 1)) - cross_spread;
            set = with_tap(set, tap_index(output_rail, input_rail, lag), value);
          end
        end
      end
      return with_delays(set, 128, 128, 128, 128);
    endfunction

    static function logic [511:0] random_set(input int spread, inout logic [31:0] state);
      logic [511:0] set;
      int lead;
      int trail;
      lead = 120 + int'(next_random(state) % 181);
      trail = int'(next_random(state) % 161) - 80;
      set = diagonal_set(lead, trail, spread, state);
      for (int rail = 0; rail < 4; rail++) begin
        set = with_delay(set, rail, int'(next_random(state) % 256));
      end
      return set;
    endfunction

    static function int farrow_output(input int a, input int b, input int c, input int d, input int code);
      longint c1;
      longint c2;
      longint c3;
      longint m1;
      longint m2;
      longint m3;
      longint f;
      longint p;
      f = longint'(code);
      c1 = -2 * a - 3 * b + 6 * c - d;
      c2 = 3 * a - 6 * b + 3 * c;
      c3 = -a + 3 * b - 3 * c + d;
      m1 = (f * 16384 + 768) / 1536;
      m2 = (f * f * 16384 + 196608) / 393216;
      m3 = (f * f * f * 16384 + 50331648) / 100663296;
      p = c1 * m1 + c2 * m2 + c3 * m3;
      return 4 * b + int'((p + 2048) >>> 12);
    endfunction

    static function logic [255:0] reference_output(input logic [103:0] xi, input logic [103:0] xq, input logic [103:0] yi, input logic [103:0] yq, input logic [511:0] set);
      logic [103:0] rail_word [4];
      int sample [4][13];
      int u [4][13];
      logic [255:0] result;
      rail_word[0] = xi;
      rail_word[1] = xq;
      rail_word[2] = yi;
      rail_word[3] = yq;
      for (int rail = 0; rail < 4; rail++) begin
        for (int position = 0; position < 13; position++) begin
          sample[rail][position] = int'($signed(rail_word[rail][8 * position +: 8]));
        end
        for (int position = 3; position < 13; position++) begin
          u[rail][position] = farrow_output(sample[rail][position], sample[rail][position - 1], sample[rail][position - 2], sample[rail][position - 3], delay_of(set, rail));
        end
      end
      for (int output_rail = 0; output_rail < 4; output_rail++) begin
        for (int k = 0; k < 8; k++) begin
          longint sum;
          longint rounded;
          sum = 0;
          for (int input_rail = 0; input_rail < 4; input_rail++) begin
            for (int lag = 0; lag < TAPS; lag++) begin
              sum = sum + longint'(tap_of(set, tap_index(output_rail, input_rail, lag))) * longint'(u[input_rail][k + 5 - lag]);
            end
          end
          rounded = (sum + 512) >>> 10;
          result[64 * output_rail + 8 * k +: 8] = clamp_sample(int'(rounded));
        end
      end
      return result;
    endfunction

    static function logic [68:0] link_word(input logic [511:0] set, input int word, input logic [3:0] index);
      return {1'b1, index, set[64 * word +: 64]};
    endfunction

    static function logic [31:0] register_mask(input logic [15:0] address);
      if (address == CONTROL) return 32'hf;
      if (address == RADIUS) return 32'hffff;
      if (address == SHIFTS) return 32'h7ff;
      if (address >= INITIAL_DELAY && address < INITIAL_DELAY + 4) return 32'hff;
      if (address >= INITIAL_TAP && address < INITIAL_TAP + TAP_COUNT) return 32'h3ff;
      return 32'h0;
    endfunction

    static function bit is_unlisted(input logic [15:0] address);
      if (address <= LOG_POINTER) return 0;
      if (address >= CURRENT_DELAY && address < CURRENT_DELAY + 4) return 0;
      if (address >= INITIAL_DELAY && address < INITIAL_DELAY + 4) return 0;
      if (address >= INITIAL_TAP && address < INITIAL_TAP + TAP_COUNT) return 0;
      if (address >= LOG && address < LOG + 256) return 0;
      return 1;
    endfunction

    static function int taps_moved(input logic [511:0] earlier, input logic [511:0] later);
      int moved;
      moved = 0;
      for (int index = 0; index < TAP_COUNT; index++) begin
        if (tap_of(earlier, index) != tap_of(later, index)) moved = moved + 1;
      end
      return moved;
    endfunction

  endclass

endpackage
