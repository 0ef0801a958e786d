`timescale 1ns/1ps

package wte_model_pkg;

  localparam int LAYERS = 4;
  localparam int LAYER_WORDS = 11;
  localparam int FIFO_WORDS = 256;
  localparam int SPACE_MARGIN = 10;
  localparam int READ_WINDOW = 2;

  typedef bit [31:0] word_t;
  typedef bit [29:0] frame_t [];

  // raw shadow or working set, as the register map holds it
  typedef struct {
    word_t raster;
    word_t background;
    word_t transition;
    word_t enable;
    word_t layer [LAYERS][LAYER_WORDS];
  } register_set_t;

  typedef struct {
    longint x;
    longint y;
    longint w;
    longint h;
    longint cx;
    longint cy;
    longint cw;
    longint ch;
    longint fade;
    longint wipe_edge;
  } keyframe_t;

  typedef struct {
    bit active;
    longint x;
    longint y;
    longint w;
    longint h;
    longint cx;
    longint cy;
    longint cw;
    longint ch;
    longint fade;
    longint wipe_edge;
    longint gain;
    bit direction;
    bit wipe;
    longint xs;
    longint xe;
    longint ys;
    longint ye;
    longint d;
    longint step_h;
    longint step_v;
    longint k0;
    longint f_h0;
    longint columns;
    longint lines;
    longint acc_v0;
  } layer_params_t;

  typedef struct {
    longint width;
    longint height;
    longint background;
    layer_params_t layer [LAYERS];
  } frame_params_t;

  typedef struct {
    longint red;
    longint green;
    longint blue;
    longint key;
  } sample_t;

  typedef sample_t sample_line_t [];

  // register fields

  function automatic longint field(word_t word, int low, int width, bit is_signed = 0);
    longint value;
    value = longint'((64'(word) >> low) & ((64'd1 << width) - 1));
    if (is_signed && value >= (longint'(1) << (width - 1)))
      value -= longint'(1) << width;
    return value;
  endfunction

  function automatic word_t pair_word(longint low, longint high, int width);
    word_t mask;
    mask = word_t'((64'd1 << width) - 1);
    return (word_t'(low) & mask) | ((word_t'(high) & mask) << 16);
  endfunction

  function automatic keyframe_t keyframe(word_t words [5]);
    keyframe_t k;
    k.x = field(words[0], 0, 14, 1);
    k.y = field(words[0], 16, 14, 1);
    k.w = field(words[1], 0, 13);
    k.h = field(words[1], 16, 13);
    k.cx = field(words[2], 0, 13);
    k.cy = field(words[2], 16, 13);
    k.cw = field(words[3], 0, 13);
    k.ch = field(words[3], 16, 13);
    k.fade = field(words[4], 0, 11);
    k.wipe_edge = field(words[4], 16, 14, 1);
    return k;
  endfunction

  function automatic void keyframe_words(keyframe_t k, output word_t words [5]);
    words[0] = pair_word(k.x, k.y, 14);
    words[1] = pair_word(k.w, k.h, 13);
    words[2] = pair_word(k.cx, k.cy, 13);
    words[3] = pair_word(k.cw, k.ch, 13);
    words[4] = (word_t'(k.fade) & 32'h7ff) | ((word_t'(k.wipe_edge) & 32'h3fff) << 16);
  endfunction

  function automatic word_t wipe_word(longint gain, bit direction, bit enable);
    return (word_t'(gain) & 32'h7ff) | (word_t'(direction) << 16) | (word_t'(enable) << 17);
  endfunction

  // bits that a shadow register or CONTROL keeps, and 0 for any other address
  function automatic word_t register_mask(int address);
    int offset;
    case (address)
      'h000: return 32'h0000_0001;
      'h010: return 32'h1fff_1fff;
      'h011: return 32'h3fff_ffff;
      'h012: return 32'h0000_07ff;
      'h013: return word_t'((64'd1 << LAYERS) - 1);
      default: ;
    endcase
    if (address < 'h040 || address >= 'h040 * (LAYERS + 1))
      return 0;
    offset = address % 'h040;
    if (offset == 'h0a)
      return 32'h0003_07ff;
    if (offset > 'h0a)
      return 0;
    case (offset % 5)
      0: return 32'h3fff_3fff;
      4: return 32'h3fff_07ff;
      default: return 32'h1fff_1fff;
    endcase
  endfunction

  function automatic bit shadow_address(int address);
    return address != 'h000 && register_mask(address) != 0;
  endfunction

  // arithmetic

  function automatic longint round_shift(longint value, int bits);
    return (value + (longint'(1) << (bits - 1))) >>> bits;
  endfunction

  function automatic longint minimum(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint maximum(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint interpolate(longint first, longint last, longint t);
    return first + round_shift((last - first) * t, 10);
  endfunction

  function automatic longint advance_progress(longint progress, longint rate);
    return minimum(progress + rate, 1024);
  endfunction

  function automatic longint decimation(longint cw, longint w);
    for (int d = 0; d < 8; d++)
      if (cw <= 4 * w * (longint'(1) << d))
        return d;
    return 7;
  endfunction

  function automatic longint horizontal_step(longint cw, longint w, longint d);
    return minimum((((cw * 8192) / ((longint'(1) << d) * w)) + 1) >> 1, 16384);
  endfunction

  function automatic longint vertical_step(longint ch, longint h);
    return minimum((((ch * 8192) / h) + 1) >> 1, (longint'(1) << 20) - 1);
  endfunction

  function automatic longint line_columns(longint f_h0, longint visible, longint step_h);
    longint last;
    last = f_h0 + (visible - 1) * step_h;
    return (last >> 12) + 1 + (((last >> 6) & 63) != 0 ? 1 : 0);
  endfunction

  function automatic longint mix(longint first, longint second, longint phase);
    return (first * (64 - phase) + second * phase + 32) >>> 6;
  endfunction

  function automatic sample_t mix_sample(sample_t first, sample_t second, longint phase);
    sample_t s;
    if (phase == 0)
      return first;
    s.red = mix(first.red, second.red, phase);
    s.green = mix(first.green, second.green, phase);
    s.blue = mix(first.blue, second.blue, phase);
    s.key = mix(first.key, second.key, phase);
    return s;
  endfunction

  function automatic longint key_alpha(longint key);
    return (key * 1028 + 128) >>> 8;
  endfunction

  function automatic longint wipe_factor(longint column, longint wipe_edge, longint gain, bit direction);
    longint dx;
    dx = direction ? wipe_edge - column : column - wipe_edge;
    return minimum(maximum(dx * gain, 0), 1024);
  endfunction

  function automatic longint pixel_alpha(longint key, longint fade, longint wipe);
    longint a1;
    a1 = round_shift(key_alpha(key) * fade, 10);
    return round_shift(a1 * wipe, 10);
  endfunction

  function automatic longint blend(longint alpha, longint foreground, longint background);
    return (alpha * foreground + (1024 - alpha) * background + 512) >>> 10;
  endfunction

  // per-frame parameters

  function automatic layer_params_t layer_parameters(register_set_t regs, int n, longint t);
    layer_params_t p;
    word_t first [5];
    word_t last [5];
    keyframe_t a;
    keyframe_t b;
    longint width;
    longint height;
    longint visible;

    for (int i = 0; i < 5; i++) begin
      first[i] = regs.layer[n][i];
      last[i] = regs.layer[n][i + 5];
    end
    a = keyframe(first);
    b = keyframe(last);
    p = '{default: 0};
    p.x = interpolate(a.x, b.x, t);
    p.y = interpolate(a.y, b.y, t);
    p.w = interpolate(a.w, b.w, t);
    p.h = interpolate(a.h, b.h, t);
    p.cx = interpolate(a.cx, b.cx, t);
    p.cy = interpolate(a.cy, b.cy, t);
    p.cw = interpolate(a.cw, b.cw, t);
    p.ch = interpolate(a.ch, b.ch, t);
    p.fade = minimum(interpolate(a.fade, b.fade, t), 1024);
    p.wipe_edge = interpolate(a.wipe_edge, b.wipe_edge, t);
    p.gain = field(regs.layer[n][10], 0, 11);
    p.direction = regs.layer[n][10][16];
    p.wipe = regs.layer[n][10][17];

    width = field(regs.raster, 0, 13);
    height = field(regs.raster, 16, 13);
    p.xs = maximum(p.x, 0);
    p.xe = minimum(p.x + p.w, width);
    p.ys = maximum(p.y, 0);
    p.ye = minimum(p.y + p.h, height);
    p.active = regs.enable[n] && p.w != 0 && p.h != 0 && p.cw != 0 && p.ch != 0 &&
               p.xs < p.xe && p.ys < p.ye;
    if (!p.active)
      return p;

    p.d = decimation(p.cw, p.w);
    p.step_h = horizontal_step(p.cw, p.w, p.d);
    p.step_v = vertical_step(p.ch, p.h);
    p.k0 = ((p.xs - p.x) * p.step_h) >> 12;
    p.f_h0 = ((p.xs - p.x) * p.step_h) & 4095;
    visible = p.xe - p.xs;
    p.columns = line_columns(p.f_h0, visible, p.step_h);
    p.lines = p.ye - p.ys;
    p.acc_v0 = (p.ys - p.y) * p.step_v;
    return p;
  endfunction

  function automatic frame_params_t frame_parameters(register_set_t regs, longint t);
    frame_params_t f;
    f.width = field(regs.raster, 0, 13);
    f.height = field(regs.raster, 16, 13);
    f.background = field(regs.background, 0, 30);
    for (int n = 0; n < LAYERS; n++)
      f.layer[n] = layer_parameters(regs, n, t);
    return f;
  endfunction

  function automatic bit frame_idle(frame_params_t f);
    for (int n = 0; n < LAYERS; n++)
      if (f.layer[n].active)
        return 0;
    return 1;
  endfunction

  // source pictures

  function automatic int unsigned scramble(int unsigned value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  // seed 0 gives a gradient (R column, G line, B by layer), which is easy to follow in a wave
  function automatic bit [37:0] source_pixel(int unsigned seed, int n, longint line, longint column);
    int unsigned h;
    int unsigned k;
    bit [7:0] key;
    if (seed == 0)
      return {10'(column), 10'(line), 10'(n * 256 + 100), 8'hff};
    h = scramble(seed + 32'(n) * 32'h9e3779b9);
    h = scramble(h ^ 32'(line));
    h = scramble(h ^ 32'(column) * 32'h85ebca6b);
    k = scramble(h ^ 32'h27d4eb2f);
    case (k[1:0])
      0: key = 8'hff;
      1: key = 8'h00;
      default: key = k[15:8];
    endcase
    return {h[29:20], h[19:10], h[9:0], key};
  endfunction

  function automatic sample_t sample(bit [37:0] pixel);
    sample_t s;
    s.red = longint'(pixel[37:28]);
    s.green = longint'(pixel[27:18]);
    s.blue = longint'(pixel[17:8]);
    s.key = longint'(pixel[7:0]);
    return s;
  endfunction

  // fetch stream

  function automatic longint line_beats(layer_params_t p);
    return (p.columns + 2) / 3;
  endfunction

  function automatic longint line_position(layer_params_t p, longint line_index);
    return p.acc_v0 + line_index * p.step_v;
  endfunction

  function automatic longint source_column(layer_params_t p, longint m);
    return p.cx + (p.k0 + m) * (longint'(1) << p.d);
  endfunction

  // unused columns, bits 255:228 and a lower pixel of zero weight come from filler
  function automatic bit [255:0] fetch_beat(layer_params_t p, int n, int unsigned seed,
                                           longint line_index, longint beat,
                                           bit [255:0] filler);
    bit [255:0] data;
    longint acc_v;
    longint line;
    bit weighted;
    data = filler;
    acc_v = line_position(p, line_index);
    line = p.cy + (acc_v >> 12);
    weighted = ((acc_v >> 6) & 63) != 0;
    for (int i = 0; i < 3; i++) begin
      longint m;
      m = beat * 3 + i;
      if (m < p.columns) begin
        data[76 * i +: 38] = source_pixel(seed, n, line, source_column(p, m));
        if (weighted)
          data[76 * i + 38 +: 38] = source_pixel(seed, n, line + 1, source_column(p, m));
      end
    end
    return data;
  endfunction

  // fetch space

  function automatic longint line_words(layer_params_t p);
    return (p.columns + 3) / 4;
  endfunction

  // The count is a layer's FIFO words not yet read into its read window, its staged
  // words, one word for each of its beats in the skid buffer and the write pipeline,
  // and one for a partly packed word.
  function automatic bit fetch_space_bit(bit receiving, longint count);
    return receiving && count <= FIFO_WORDS - SPACE_MARGIN;
  endfunction

  // vertical interpolation of one fetch line, as the write side stores it
  function automatic sample_line_t stored_line(layer_params_t p, int n, int unsigned seed,
                                               longint line_index);
    sample_line_t line;
    longint acc_v;
    longint source;
    longint phase;
    acc_v = line_position(p, line_index);
    source = p.cy + (acc_v >> 12);
    phase = (acc_v >> 6) & 63;
    line = new [p.columns];
    for (longint m = 0; m < p.columns; m++)
      line[m] = mix_sample(sample(source_pixel(seed, n, source, source_column(p, m))),
                           sample(source_pixel(seed, n, source + 1, source_column(p, m))),
                           phase);
    return line;
  endfunction

  function automatic void horizontal_position(layer_params_t p, longint column,
                                              output longint s, output longint phase);
    longint acc;
    acc = p.f_h0 + (column - p.xs) * p.step_h;
    s = acc >> 12;
    phase = (acc >> 6) & 63;
  endfunction

  function automatic frame_t render_frame(frame_params_t f, int unsigned seeds [LAYERS]);
    frame_t frame;
    sample_line_t line [LAYERS];
    frame = new [f.width * f.height];
    for (longint r = 0; r < f.height; r++) begin
      for (int n = 0; n < LAYERS; n++)
        if (f.layer[n].active && r >= f.layer[n].ys && r < f.layer[n].ye)
          line[n] = stored_line(f.layer[n], n, seeds[n], r - f.layer[n].ys);
      for (longint c = 0; c < f.width; c++) begin
        longint red;
        longint green;
        longint blue;
        red = field(word_t'(f.background), 20, 10);
        green = field(word_t'(f.background), 10, 10);
        blue = field(word_t'(f.background), 0, 10);
        for (int n = 0; n < LAYERS; n++) begin
          layer_params_t p;
          sample_t q;
          longint s;
          longint phase;
          longint alpha;
          p = f.layer[n];
          if (!p.active || r < p.ys || r >= p.ye || c < p.xs || c >= p.xe)
            continue;
          horizontal_position(p, c, s, phase);
          if (s >= p.columns || (phase != 0 && s + 1 >= p.columns)) begin
            $error("model: layer %0d column %0d reads past its %0d fetch columns", n, c, p.columns);
            continue;
          end
          q = phase == 0 ? line[n][s] : mix_sample(line[n][s], line[n][s + 1], phase);
          alpha = pixel_alpha(q.key, p.fade,
                              p.wipe ? wipe_factor(c, p.wipe_edge, p.gain, p.direction) : 1024);
          red = blend(alpha, q.red, red);
          green = blend(alpha, q.green, green);
          blue = blend(alpha, q.blue, blue);
        end
        frame[r * f.width + c] = {10'(red), 10'(green), 10'(blue)};
      end
    end
    return frame;
  endfunction

endpackage
