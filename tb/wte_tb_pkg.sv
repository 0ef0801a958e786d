`timescale 1ns/1ps

package wte_tb_pkg;

  import wte_model_pkg::*;

  function automatic void report_failure(string text);
    $display("BENCH FAIL %s", text);
    $error("%s", text);
  endfunction

  // register file as the controller sees it through the port

  class register_model;
    register_set_t shadow;
    register_set_t working;
    bit armed;
    longint progress;
    longint overruns;
    longint frames;
    bit [LAYERS-1:0] fetch_error;
    frame_params_t params;
    bit have_params;

    function new();
      clear();
    endfunction

    function register_model clone();
      register_model copy;
      copy = new();
      copy.shadow = shadow;
      copy.working = working;
      copy.armed = armed;
      copy.progress = progress;
      copy.overruns = overruns;
      copy.frames = frames;
      copy.fetch_error = fetch_error;
      copy.params = params;
      copy.have_params = have_params;
      return copy;
    endfunction

    function void clear();
      shadow = '{default: 0};
      working = '{default: 0};
      armed = 0;
      progress = 0;
      overruns = 0;
      frames = 0;
      fetch_error = 0;
      params = '{default: 0};
      have_params = 0;
    endfunction

    function word_t shadow_word(int address);
      if (address >= 'h010 && address <= 'h013)
        case (address)
          'h010: return shadow.raster;
          'h011: return shadow.background;
          'h012: return shadow.transition;
          default: return shadow.enable;
        endcase
      return shadow.layer[address / 'h040 - 1][address % 'h040];
    endfunction

    function word_t working_word(int address);
      if (address >= 'h010 && address <= 'h013)
        case (address)
          'h010: return working.raster;
          'h011: return working.background;
          'h012: return working.transition;
          default: return working.enable;
        endcase
      return working.layer[address / 'h040 - 1][address % 'h040];
    endfunction

    function void write(int address, word_t data);
      word_t value;
      if (address == 'h000) begin
        armed = data[0];
        return;
      end
      if (address == 'h001) begin
        fetch_error &= ~data[4 +: LAYERS];
        return;
      end
      if (address == 'h002) begin
        overruns = 0;
        return;
      end
      if (!shadow_address(address))
        return;
      value = data & register_mask(address);
      armed = 0;
      if (address >= 'h010 && address <= 'h013)
        case (address)
          'h010: shadow.raster = value;
          'h011: shadow.background = value;
          'h012: shadow.transition = value;
          default: shadow.enable = value;
        endcase
      else
        shadow.layer[address / 'h040 - 1][address % 'h040] = value;
    endfunction

    // the frame sync of a parameter set that is not an overrun
    function frame_params_t frame_sync(output bit copied);
      copied = armed;
      if (armed) begin
        working = shadow;
        armed = 0;
        progress = 0;
      end
      params = frame_parameters(working, progress);
      have_params = 1;
      progress = advance_progress(progress, field(working.transition, 0, 11));
      frames++;
      return params;
    endfunction

    function void overrun();
      if (overruns < 65535)
        overruns++;
    endfunction

    // expected read value, where only the bits of mask are defined at this point
    function void expected(int address, bit quiet, output word_t value, output word_t mask);
      int base;
      int offset;
      value = 0;
      mask = 32'hffff_ffff;
      case (address)
        'h000: begin
          value = word_t'(armed);
          return;
        end
        'h001: begin
          value = word_t'(armed) | (word_t'(fetch_error) << 4) | (word_t'(progress) << 16);
          if (!quiet)
            mask = 32'h0000_00f1;
          return;
        end
        'h002: begin
          value = word_t'(overruns);
          return;
        end
        'h003: begin
          value = word_t'(frames & 'hffff);
          if (!quiet)
            mask = 0;
          return;
        end
        'h004: begin
          value = LAYERS;
          return;
        end
        default: ;
      endcase
      if (address >= 'h010 && address <= 'h013) begin
        value = shadow_word(address);
        return;
      end
      if (address >= 'h020 && address <= 'h023) begin
        value = working_word(address - 'h010);
        return;
      end
      if (address < 'h040 || address >= 'h040 * (LAYERS + 1))
        return;
      base = address - address % 'h040;
      offset = address % 'h040;
      if (offset <= 'h0a) begin
        value = shadow_word(address);
        return;
      end
      if (offset >= 'h10 && offset <= 'h1a) begin
        value = working_word(base + offset - 'h10);
        return;
      end
      if (offset >= 'h20 && offset <= 'h25) begin
        layer_params_t p;
        p = params.layer[base / 'h040 - 1];
        if (!have_params || !quiet) begin
          mask = 0;
          return;
        end
        if (!p.active)
          return;
        case (offset)
          'h20: value = (word_t'(p.k0) & 32'h000f_ffff) | (word_t'(p.d) << 24);
          'h21: value = (word_t'(p.columns) & 32'h7fff) | (word_t'(p.lines) << 16);
          'h22: value = word_t'(p.acc_v0);
          'h23: value = word_t'(p.step_h) & 32'h7fff;
          'h24: value = word_t'(p.step_v) & 32'h000f_ffff;
          default: value = pair_word(p.cx, p.cy, 13);
        endcase
      end
    endfunction
  endclass

  // frame-store reader under the fetch space contract

  typedef struct {
    layer_params_t params;
    int unsigned seed;
    longint frame;
  } fetch_frame_t;

  typedef enum int {ROUND_ROBIN, RANDOM_LAYER, LOWEST_LAYER} reader_policy_t;

  class fetch_reader;
    // One queue for each value of fetch_tdest, whatever LAYERS is. With three queues,
    // push_back and pop_front lose elements in Verilator 5.046.
    fetch_frame_t frames [4][$];
    longint line_index [LAYERS];
    longint beat_index [LAYERS];
    longint frame_end [LAYERS];
    bit [LAYERS-1:0] history [8];
    int run_layer;
    int run_left;
    int next_layer;
    int idle_cycles;
    longint accepted;
    longint run_starts;
    longint layer_beats [LAYERS];
    int layer_runs [LAYERS];

    // a layer gets no beat once layer_beats reaches its limit, and a negative limit has no effect
    longint beat_limit [LAYERS];

    reader_policy_t policy;
    int run_length;
    int space_delay;
    int gap_percent;
    bit filler;

    // sends a layer's beats as soon as its frame is known, whatever fetch_space says
    bit breach;

    // flips fetch_tlast, or fetch_tuser, of the beat with this count to provoke a fetch error
    longint corrupt_beat;
    bit corrupt_user;

    bit valid;
    bit [255:0] data;
    bit [1:0] dest;
    bit user;
    bit last;

    function new();
      policy = ROUND_ROBIN;
      run_length = 0;
      space_delay = 4;
      gap_percent = 0;
      filler = 1;
      breach = 0;
      corrupt_beat = -1;
      corrupt_user = 0;
      accepted = 0;
      run_starts = 0;
      flush();
    endfunction

    function void flush();
      for (int n = 0; n < LAYERS; n++) begin
        frames[n].delete();
        line_index[n] = 0;
        beat_index[n] = 0;
        frame_end[n] = -1000;
        layer_beats[n] = 0;
        layer_runs[n] = 0;
        beat_limit[n] = -1;
      end
      foreach (history[i])
        history[i] = 0;
      run_layer = 0;
      run_left = 0;
      next_layer = 0;
      idle_cycles = 0;
      valid = 0;
      data = 0;
      dest = 0;
      user = 0;
      last = 0;
    endfunction

    function void push(int n, layer_params_t p, int unsigned seed, longint frame);
      fetch_frame_t f;
      f.params = p;
      f.seed = seed;
      f.frame = frame;
      frames[n].push_back(f);
    endfunction

    function bit busy();
      for (int n = 0; n < LAYERS; n++)
        if (frames[n].size() != 0)
          return 1;
      return 0;
    endfunction

    function bit frame_start(int n);
      return line_index[n] == 0 && beat_index[n] == 0;
    endfunction

    function bit view(int n);
      int delay;
      delay = space_delay < 0 ? -space_delay : $urandom_range(space_delay, 0);
      return history[delay][n];
    endfunction

    function bit below_limit(int n);
      return beat_limit[n] < 0 || layer_beats[n] < beat_limit[n];
    endfunction

    function bit eligible(int n, longint cycle);
      if (frames[n].size() == 0 || !below_limit(n))
        return 0;
      if (breach)
        return 1;
      if (frame_start(n) && cycle < frame_end[n] + 8)
        return 0;
      return view(n);
    endfunction

    function void make_beat(int n);
      fetch_frame_t f;
      bit [255:0] junk;
      f = frames[n][0];
      junk = 0;
      if (filler)
        for (int i = 0; i < 8; i++)
          junk[32 * i +: 32] = $urandom;
      valid = 1;
      dest = 2'(n);
      data = fetch_beat(f.params, n, f.seed, line_index[n], beat_index[n], junk);
      user = frame_start(n);
      last = beat_index[n] == line_beats(f.params) - 1;
      if (accepted == corrupt_beat && corrupt_user)
        user = !user;
      else if (accepted == corrupt_beat)
        last = !last;
    endfunction

    function void advance(int n, longint cycle);
      fetch_frame_t f;
      f = frames[n][0];
      accepted++;
      layer_beats[n]++;
      beat_index[n]++;
      if (beat_index[n] == line_beats(f.params)) begin
        beat_index[n] = 0;
        line_index[n]++;
        if (line_index[n] == f.params.lines) begin
          line_index[n] = 0;
          frame_end[n] = cycle;
          void'(frames[n].pop_front());
          run_left = 0;
        end
      end
    endfunction

    function int choose(longint cycle);
      int candidates [$];
      for (int i = 0; i < LAYERS; i++) begin
        int n;
        n = (policy == ROUND_ROBIN) ? (next_layer + i) % LAYERS : i;
        if (eligible(n, cycle))
          candidates.push_back(n);
      end
      if (candidates.size() == 0)
        return -1;
      if (policy == RANDOM_LAYER)
        return candidates[$urandom_range(candidates.size() - 1, 0)];
      return candidates[0];
    endfunction

    // one core_clk edge, with ready as fetch_tready stood before it
    function void step(longint cycle, bit ready);
      int n;
      if (valid && !ready)
        return;
      if (valid) begin
        advance(run_layer, cycle);
        run_left--;
      end
      valid = 0;

      if (run_left > 0 && frames[run_layer].size() != 0 && !frame_start(run_layer) &&
          below_limit(run_layer)) begin
        make_beat(run_layer);
        return;
      end
      run_left = 0;

      if (gap_percent != 0 && idle_cycles < 16 && $urandom_range(99, 0) < gap_percent) begin
        idle_cycles++;
        return;
      end
      n = choose(cycle);
      if (n < 0)
        return;
      idle_cycles = 0;
      run_layer = n;
      next_layer = (n + 1) % LAYERS;
      // a negative length alternates runs of four and of one beat for each layer alike
      if (run_length < 0)
        run_left = layer_runs[n] % 2 == 0 ? 4 : 1;
      else
        run_left = run_length != 0 ? run_length : ($urandom_range(1, 0) != 0 ? 4 : 1);
      layer_runs[n]++;
      run_starts++;
      make_beat(n);
    endfunction

    function void sample(bit [LAYERS-1:0] space);
      for (int i = 7; i > 0; i--)
        history[i] = history[i - 1];
      history[0] = space;
    endfunction
  endclass

  // display pipe: each pixel once, in order

  typedef struct {
    longint width;
    longint height;
    frame_t candidate [2];
    int candidates;
    longint frame;
  } expected_frame_t;

  class pixel_checker;
    expected_frame_t frames [$];
    longint position;
    bit [1:0] alive;
    longint checked;
    longint started;
    longint finished;
    int resolved [longint];
    longint line_cycle [longint];
    longint first_valid [longint];

    function new();
      checked = 0;
      flush();
    endfunction

    // pixels per 1,000 cycles over lines 1 to height - 2 of a frame
    function longint rate(longint frame, longint width, longint height);
      longint first;
      longint last;
      if (!line_cycle.exists(frame * 8192 + 1) || !line_cycle.exists(frame * 8192 + height - 1))
        return 0;
      first = line_cycle[frame * 8192 + 1];
      last = line_cycle[frame * 8192 + height - 1];
      return (height - 2) * width * 1000 / (last - first);
    endfunction

    function void flush();
      frames.delete();
      position = 0;
      alive = 2'b11;
      started = 0;
      finished = 0;
      resolved.delete();
      first_valid.delete();
    endfunction

    function void push(longint width, longint height, frame_t first, frame_t second,
                       int candidates, longint frame);
      expected_frame_t f;
      f.width = width;
      f.height = height;
      f.candidate[0] = first;
      f.candidate[1] = second;
      f.candidates = candidates;
      f.frame = frame;
      frames.push_back(f);
    endfunction

    function bit pending();
      return frames.size() != 0;
    endfunction

    function longint remaining_before_last();
      longint count;
      count = 0;
      for (int i = 0; i + 1 < frames.size(); i++)
        count += frames[i].width * frames[i].height;
      if (frames.size() > 1)
        count -= position;
      return count;
    endfunction

    function void valid_seen(longint cycle);
      if (frames.size() != 0 && position == 0 && !first_valid.exists(frames[0].frame))
        first_valid[frames[0].frame] = cycle;
    endfunction

    function void check(longint cycle, bit [31:0] pixel, bit first, bit line_end);
      expected_frame_t f;
      longint c;
      longint r;
      bit [1:0] still;
      string text;
      if (frames.size() == 0) begin
        report_failure($sformatf("pixel %h at cycle %0d with no frame expected", pixel, cycle));
        return;
      end
      f = frames[0];
      c = position % f.width;
      r = position / f.width;
      if (first != (position == 0) || line_end != (c == f.width - 1)) begin
        report_failure($sformatf("frame %0d pixel (%0d, %0d) at cycle %0d: tuser %0d tlast %0d",
                                 f.frame, c, r, cycle, first, line_end));
        return;
      end
      still = 0;
      for (int i = 0; i < f.candidates; i++)
        if (alive[i] && pixel == {2'b00, f.candidate[i][position]})
          still[i] = 1;
      if (still == 0) begin
        text = $sformatf("frame %0d pixel (%0d, %0d) at cycle %0d: got %h, expected %h",
                         f.frame, c, r, cycle, pixel, {2'b00, f.candidate[0][position]});
        if (f.candidates > 1)
          text = {text, $sformatf(" or %h", {2'b00, f.candidate[1][position]})};
        report_failure(text);
        return;
      end
      alive = still;
      if (position == 0)
        started++;
      if (c == 0)
        line_cycle[f.frame * 8192 + r] = cycle;
      checked++;
      position++;
      if (position == f.width * f.height) begin
        resolved[f.frame] = alive[0] ? 0 : 1;
        void'(frames.pop_front());
        position = 0;
        alive = 2'b11;
        finished++;
      end
    endfunction
  endclass

endpackage
