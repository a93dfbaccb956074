package rebinner_ref_pkg;

  import rebinner_tables_pkg::*;

  localparam int LANES = 2;
  localparam int CHUNKS_PER_VIEW = 30;
  localparam int CHUNK_CHANNELS = 32;
  localparam int DETECTOR_ROWS = 128;
  localparam int OUTPUT_ROWS = 96;
  localparam int POSITIONS_PER_CHANNEL = OUTPUT_ROWS / LANES;
  localparam int POSITIONS_PER_CHUNK = CHUNK_CHANNELS * POSITIONS_PER_CHANNEL;
  localparam int POSITIONS_PER_VIEW = CHUNKS_PER_VIEW * POSITIONS_PER_CHUNK;
  localparam int WORDS_PER_HALF = 512;
  localparam int WINDOW_ROWS = LANES + 3;
  localparam int PIPELINE_DEPTH = 18;

  typedef struct packed {
    logic signed [19:0] origin;
    logic [11:0]        pitch;
    logic signed [11:0] slope;
  } geometry_t;

  typedef struct packed {
    geometry_t   geometry;
    logic [12:0] kscale;
    logic        partial;
  } view_params_t;

  typedef struct packed {
    int n;
    int fraction;
  } coordinate_t;

  // direct view in [0], conjugate view in [1]
  typedef coordinate_t [1:0] coordinates_t;

  // window row w of a view is detector row n - 1 + w
  typedef logic [WINDOW_ROWS-1:0][15:0] window_t;
  typedef window_t [1:0] windows_t;

  function automatic int leading_one(int unsigned value);
    int position;
    position = 0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        position = i;
      end
    end
    return position;
  endfunction

  function automatic longint reciprocal_mantissa(int unsigned value);
    int shift;
    int unsigned m;
    int a;
    int b;
    longint t;
    longint p2;
    longint p1;
    shift = leading_one(value);
    m = (value << (12 - shift)) & 32'hfff;
    a = int'(m >> 7);
    b = int'(m >> 8);
    t = longint'(m & 32'h7f);
    p2 = (longint'(recip_c2(b)) * t) >>> 7;
    p1 = ((longint'(recip_c1(a)) + p2) * t) >>> 7;
    return (longint'(recip_c0(a)) + p1 + 8) >>> 4;
  endfunction

  function automatic logic [12:0] kscale_of(logic [11:0] pitch);
    longint mantissa;
    longint scaled;
    int shift;
    if (pitch == 0) begin
      return 13'd4096;
    end
    mantissa = reciprocal_mantissa(int'(pitch));
    shift = leading_one(int'(pitch));
    scaled = (mantissa * 52429 + (longint'(1) << (9 + shift))) >> (10 + shift);
    if (scaled > 4096) begin
      scaled = 4096;
    end
    return 13'(scaled);
  endfunction

  function automatic view_params_t make_params(geometry_t geometry);
    view_params_t params;
    params.geometry = geometry;
    params.kscale = kscale_of(geometry.pitch);
    params.partial = params.kscale == 13'd4096;
    return params;
  endfunction

  function automatic int kernel_weight(int x);
    int a;
    int b;
    longint t;
    longint p2;
    longint p1;
    longint w;
    if (x >= 1024) begin
      return 0;
    end
    a = x >> 6;
    b = x >> 7;
    t = longint'(x & 63);
    p2 = (longint'(kernel_c2(b)) * t) >>> 6;
    p1 = ((longint'(kernel_c1(a)) + p2) * t) >>> 6;
    w = (longint'(kernel_c0(a)) + p1 + 8) >>> 4;
    if (w < 0) begin
      w = 0;
    end
    if (w > 1023) begin
      w = 1023;
    end
    return int'(w);
  endfunction

  function automatic int tap_distance(int tap, int fraction);
    case (tap)
      0: return 1024 + fraction;
      1: return fraction;
      2: return 1024 - fraction;
      default: return 2048 - fraction;
    endcase
  endfunction

  function automatic int tap_weight(view_params_t params, int tap, int fraction);
    longint x;
    x = (longint'(tap_distance(tap, fraction)) * longint'(params.kscale)) >> 12;
    return kernel_weight(int'(x));
  endfunction

  function automatic coordinates_t coordinates(view_params_t params, int channel, int first_row);
    coordinates_t view;
    longint h;
    longint shift;
    longint base;
    longint u [2];
    h = longint'(params.geometry.slope) * longint'(2 * channel - 959);
    shift = (longint'(params.geometry.pitch) * h) >>> 14;
    base = longint'(params.geometry.origin) + (longint'(first_row) << 10);
    u[0] = base + shift;
    u[1] = base - (longint'(params.geometry.pitch) << 6) - shift;
    for (int v = 0; v < 2; v++) begin
      view[v].n = int'(u[v] >>> 10);
      view[v].fraction = int'(u[v] & 1023);
    end
    return view;
  endfunction

  function automatic bit tap_used(view_params_t params, int n, int lane, int tap);
    int row;
    row = n + lane - 1 + tap;
    if (row < 0 || row >= DETECTOR_ROWS) begin
      return 1'b0;
    end
    if ((tap == 0 || tap == 3) && params.partial) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // rounded quotient ahead of the 16-bit clamp
  function automatic longint rounded_quotient(longint sum, int weight_sum);
    longint mantissa;
    longint product;
    int shift;
    if (weight_sum == 0) begin
      return 0;
    end
    mantissa = reciprocal_mantissa(weight_sum);
    shift = 16 + leading_one(weight_sum);
    product = sum * mantissa;
    if (product >= 0) begin
      return (product + (longint'(1) << (shift - 1))) >>> shift;
    end
    return -((-product + (longint'(1) << (shift - 1))) >>> shift);
  endfunction

  function automatic bit clamped(longint quotient);
    return quotient > 32767 || quotient < -32768;
  endfunction

  function automatic logic signed [15:0] saturate(longint quotient);
    if (quotient > 32767) begin
      return 16'sd32767;
    end
    if (quotient < -32768) begin
      return -16'sd32768;
    end
    return 16'(quotient);
  endfunction

  function automatic longint lane_quotient(view_params_t params, coordinates_t view, windows_t window, int lane);
    longint sum;
    int weight_sum;
    int weight;
    sum = 0;
    weight_sum = 0;
    for (int v = 0; v < 2; v++) begin
      for (int tap = 0; tap < 4; tap++) begin
        if (tap_used(params, view[v].n, lane, tap)) begin
          weight = tap_weight(params, tap, view[v].fraction);
          sum += longint'(signed'(window[v][lane + tap])) * longint'(weight);
          weight_sum += weight;
        end
      end
    end
    return rounded_quotient(sum, weight_sum);
  endfunction

  function automatic logic signed [15:0] lane_result(view_params_t params, coordinates_t view, windows_t window,
                                                     int lane);
    return saturate(lane_quotient(params, view, window, lane));
  endfunction

  function automatic logic [16:0] beat_tag(int channel, int first_row);
    return {10'(channel), 7'(first_row)};
  endfunction

endpackage
