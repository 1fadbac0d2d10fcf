package iqc_model_pkg;

  import iqc_pkg::TAPS;

  localparam int TAP_COUNT = 16 * TAPS;
  localparam int TAP_BITS = 10 * TAP_COUNT;
  localparam int ACCUMULATOR_BITS = 20 * TAP_COUNT;
  localparam int SNAPSHOT_BITS = 512;
  localparam int U_BITS = 4 * 13 * 11;
  localparam longint LAG_SPAN = longint'(TAPS) - 1;

  // field access

  function automatic longint sample(logic [103:0] word, int index);
    logic signed [7:0] value;
    value = word[8 * index +: 8];
    return longint'(value);
  endfunction

  function automatic int tap_at(logic [TAP_BITS-1:0] taps, int i, int j, int t);
    logic signed [9:0] value;
    value = taps[10 * ((4 * i + j) * TAPS + t) +: 10];
    return int'(value);
  endfunction

  function automatic int u_at(logic [U_BITS-1:0] u, int rail, int index);
    logic signed [10:0] value;
    value = u[11 * (13 * rail + index) +: 11];
    return int'(value);
  endfunction

  function automatic int y_at(logic [255:0] y, int rail, int position);
    logic signed [7:0] value;
    value = y[64 * rail + 8 * position +: 8];
    return int'(value);
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    high = (longint'(1) <<< (width - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  // coefficient sets

  function automatic logic [TAP_BITS-1:0] pass_through_taps();
    logic [TAP_BITS-1:0] taps;
    taps = '0;
    for (int i = 0; i < 4; i++)
      taps[10 * (4 * i + i) * TAPS +: 10] = 10'd256;
    return taps;
  endfunction

  function automatic logic [TAP_BITS-1:0] accumulator_taps(logic [ACCUMULATOR_BITS-1:0] accumulators);
    logic [TAP_BITS-1:0] taps;
    for (int n = 0; n < TAP_COUNT; n++)
      taps[10 * n +: 10] = accumulators[20 * n + 10 +: 10];
    return taps;
  endfunction

  function automatic logic [ACCUMULATOR_BITS-1:0] load_accumulators(logic [TAP_BITS-1:0] taps);
    logic [ACCUMULATOR_BITS-1:0] accumulators;
    for (int n = 0; n < TAP_COUNT; n++)
      accumulators[20 * n +: 20] = {taps[10 * n +: 10], 10'd0};
    return accumulators;
  endfunction

  function automatic logic [SNAPSHOT_BITS-1:0] snapshot(logic [TAP_BITS-1:0] taps, logic [31:0] delays);
    logic [SNAPSHOT_BITS-1:0] words;
    words = '0;
    words[TAP_BITS-1:0] = taps;
    words[TAP_BITS +: 32] = delays;
    return words;
  endfunction

  // farrow interpolator

  function automatic longint weight(longint code, int power);
    if (power == 1)
      return (code * 16384 + 768) / 1536;
    if (power == 2)
      return (code * code * 16384 + 196608) / 393216;
    return (code * code * code * 16384 + 50331648) / 100663296;
  endfunction

  // u[s] of every rail for s = 3 to 12, the samples that some tile reads
  function automatic logic [U_BITS-1:0] interpolate_word(logic [415:0] words, logic [31:0] codes);
    logic [U_BITS-1:0] u;
    longint x [0:12];
    longint m1;
    longint m2;
    longint m3;
    longint a;
    longint b;
    longint c;
    longint d;
    longint c1;
    longint c2;
    longint c3;
    longint p;
    longint value;

    u = '0;
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < 13; s++)
        x[s] = sample(words[104 * j +: 104], s);
      m1 = weight(longint'(codes[8 * j +: 8]), 1);
      m2 = weight(longint'(codes[8 * j +: 8]), 2);
      m3 = weight(longint'(codes[8 * j +: 8]), 3);

      for (int s = 3; s < 13; s++) begin
        a = x[s];
        b = x[s - 1];
        c = x[s - 2];
        d = x[s - 3];
        c1 = -2 * a - 3 * b + 6 * c - d;
        c2 = 3 * a - 6 * b + 3 * c;
        c3 = -a + 3 * b - 3 * c + d;
        p = c1 * m1 + c2 * m2 + c3 * m3;
        value = 4 * b + ((p + 2048) >>> 12);
        u[11 * (13 * j + s) +: 11] = value[10:0];
      end
    end
    return u;
  endfunction

  // fir

  function automatic logic [255:0] filter_word(logic [U_BITS-1:0] u, logic [TAP_BITS-1:0] taps);
    logic [255:0] y;
    int h [0:TAP_COUNT-1];
    int v [0:51];
    longint sum;
    longint value;

    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        for (int t = 0; t < TAPS; t++)
          h[(4 * i + j) * TAPS + t] = tap_at(taps, i, j, t);
    for (int j = 0; j < 4; j++)
      for (int s = 3; s < 13; s++)
        v[13 * j + s] = u_at(u, j, s);

    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 4; i++) begin
        sum = 0;
        for (int j = 0; j < 4; j++)
          for (int t = 0; t < TAPS; t++)
            sum = sum + longint'(h[(4 * i + j) * TAPS + t] * v[13 * j + k + 5 - t]);
        value = saturate((sum + 512) >>> 10, 8);
        y[64 * i + 8 * k +: 8] = value[7:0];
      end
    end
    return y;
  endfunction

  // constant-modulus error, q of polarization X in [3:0] and Y in [7:4]

  function automatic logic [7:0] quantize(logic [255:0] y, int position, logic [15:0] radius, logic [3:0] shift);
    logic [7:0] q;
    longint error;
    longint value;
    int first;
    int second;

    for (int polarization = 0; polarization < 2; polarization++) begin
      first = y_at(y, 2 * polarization, position);
      second = y_at(y, 2 * polarization + 1, position);
      error = longint'(radius) - (first * first + second * second);
      value = saturate(error >>> shift, 4);
      q[4 * polarization +: 4] = value[3:0];
    end
    return q;
  endfunction

  // tap update

  function automatic logic [ACCUMULATOR_BITS-1:0] update_accumulators(
    logic [ACCUMULATOR_BITS-1:0] accumulators,
    logic [U_BITS-1:0] u,
    logic [255:0] y,
    logic [7:0] q,
    int position,
    logic [3:0] shift
  );
    logic [ACCUMULATOR_BITS-1:0] updated;
    logic signed [3:0] q_pol;
    logic signed [19:0] accumulator;
    longint qy;
    longint gradient;
    longint value;
    int n;

    updated = accumulators;
    for (int i = 0; i < 4; i++) begin
      q_pol = q[4 * (i / 2) +: 4];
      qy = q_pol * y_at(y, i, position);
      for (int j = 0; j < 4; j++) begin
        for (int t = 0; t < TAPS; t++) begin
          n = (4 * i + j) * TAPS + t;
          gradient = qy * u_at(u, j, position + 5 - t);
          accumulator = accumulators[20 * n +: 20];
          value = saturate(longint'(accumulator) + (gradient >>> shift), 20);
          updated[20 * n +: 20] = value[19:0];
        end
      end
    end
    return updated;
  endfunction

  // skew step

  function automatic logic [31:0] skew_step(logic [TAP_BITS-1:0] taps, logic [31:0] delays, logic [2:0] shift);
    logic [31:0] stepped;
    longint energy;
    longint moment;
    longint distance;
    longint magnitude;
    longint delay;
    longint square;
    int tap;

    stepped = delays;
    for (int j = 0; j < 4; j++) begin
      energy = 0;
      moment = 0;
      for (int i = 0; i < 4; i++) begin
        for (int t = 0; t < TAPS; t++) begin
          tap = tap_at(taps, i, j, t);
          square = tap * tap;
          energy = energy + square;
          moment = moment + t * square;
        end
      end

      if (energy != 0) begin
        distance = 2 * moment - LAG_SPAN * energy;
        magnitude = ((distance < 0 ? -distance : distance) * 128 / energy) >> shift;
        delay = longint'(delays[8 * j +: 8]) + (distance < 0 ? -magnitude : magnitude);
        if (delay < 0)
          delay = 0;
        if (delay > 255)
          delay = 255;
        stepped[8 * j +: 8] = delay[7:0];
      end
    end
    return stepped;
  endfunction

endpackage
