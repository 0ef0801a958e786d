`timescale 1ns/1ps

package wte_bench_pkg;

  import wte_model_pkg::*;
  import wte_tb_pkg::*;

  localparam longint WATCHDOG_CYCLES = 20000;
  localparam longint CYCLE_LIMIT = 3000000;
  localparam int REG_TIMEOUT = 400;
  localparam real REG_PHASE_NS = 3.7;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_TOGGLE, READY_4K60, READY_HOLD} ready_mode_t;

  class wte_bench;
    virtual wte_tb_if #(.LAYERS(LAYERS)) vif;
    register_model regs;
    fetch_reader reader;
    pixel_checker display;

    string test;
    int unsigned run_seed;
    bit gradient;
    bit checks_on;
    real period_ns;
    real high_ns;
    real low_ns;
    real core_reset_ns;
    real reg_reset_ns;

    longint cycle;
    longint last_progress;
    longint frames_issued;
    longint frame_number;
    longint last_sync_cycle;
    longint bound_frame;
    longint bound_sync;
    ready_mode_t ready_mode;
    longint hold_until;
    int ready_accumulator;
    bit reader_hold;
    bit held_valid;
    bit [33:0] held_pixel;
    longint early_frames;
    longint corrupt_layer;

    longint core_fall_edges;
    longint core_rise_edges;
    longint reg_fall_edges;
    longint reg_rise_edges;
    longint reg_edges_core_fall;

    bit fetch_tready_s;
    bit [LAYERS-1:0] fetch_space_s;
    bit pixel_tvalid_s;
    bit [31:0] pixel_tdata_s;
    bit pixel_tuser_s;
    bit pixel_tlast_s;

    bit reg_ack_s;
    bit [31:0] reg_rdata_s;
    bit capture_reg_low;
    longint capture_reg_fall_edges;
    longint capture_reg_rise_edges;
    bit capture_core_low;
    longint capture_core_fall_edges;

    bit reg_abort;
    bit release_request;
    longint blocked_cycles;
    real reg_ack_time;
    real core_rise_time;
    real core_fall_time;

    int model_errors;
    int race_geometry;
    int race_outcomes [3][2];

    function new(virtual wte_tb_if #(.LAYERS(LAYERS)) bus, real period);
      longint period_ps;
      vif = bus;
      regs = new();
      reader = new();
      display = new();
      period_ns = period;
      period_ps = longint'(period_ns * 1000.0);
      high_ns = real'(period_ps / 2) / 1000.0;
      low_ns = real'(period_ps - period_ps / 2) / 1000.0;
      core_reset_ns = (8.0 * period_ns > 30.0 ? 8.0 * period_ns : 30.0) + 0.05;
      reg_reset_ns = 40.05;
      cycle = 0;
      last_progress = 0;
      frames_issued = 0;
      frame_number = 0;
      last_sync_cycle = -100000;
      bound_frame = -1;
      bound_sync = -1;
      ready_mode = READY_ALWAYS;
      hold_until = 0;
      ready_accumulator = 0;
      reader_hold = 0;
      held_valid = 0;
      held_pixel = 0;
      early_frames = 0;
      corrupt_layer = -1;
      checks_on = 0;
      reg_abort = 0;
      release_request = 0;
      blocked_cycles = 0;
      reg_ack_time = 0;
      core_rise_time = 0;
      core_fall_edges = 0;
      core_rise_edges = 1000;
      reg_fall_edges = 0;
      reg_rise_edges = 1000;
      reg_edges_core_fall = 0;
      fetch_tready_s = 0;
      fetch_space_s = 0;
      pixel_tvalid_s = 0;
      pixel_tdata_s = 0;
      pixel_tuser_s = 0;
      pixel_tlast_s = 0;
      reg_ack_s = 0;
      reg_rdata_s = 0;
      capture_reg_low = 0;
      capture_reg_fall_edges = 0;
      capture_reg_rise_edges = 1000;
      capture_core_low = 0;
      capture_core_fall_edges = 0;
      model_errors = 0;
      race_geometry = 0;
      foreach (race_outcomes[i, j])
        race_outcomes[i][j] = 0;
    endfunction

    function void fail(string text);
      report_failure(text);
      $finish;
    endfunction

    // samples of the outputs, taken between edges

    function void sample_core();
      fetch_tready_s = vif.fetch_tready;
      fetch_space_s = vif.fetch_space;
      pixel_tvalid_s = vif.pixel_tvalid;
      pixel_tdata_s = vif.pixel_tdata;
      pixel_tuser_s = vif.pixel_tuser;
      pixel_tlast_s = vif.pixel_tlast;
    endfunction

    function void sample_reg();
      reg_ack_s = vif.reg_ack;
      reg_rdata_s = vif.reg_rdata;
      capture_reg_low = !vif.reg_rst_n;
      capture_reg_fall_edges = reg_fall_edges;
      capture_reg_rise_edges = reg_rise_edges;
      capture_core_low = !vif.core_rst_n;
      capture_core_fall_edges = reg_edges_core_fall;
    endfunction

    // core_clk edge: display, reader, port checks, watchdog

    function bit next_ready();
      case (ready_mode)
        READY_ALWAYS: return 1;
        READY_RANDOM: return $urandom_range(1, 0) != 0;
        READY_TOGGLE: return !vif.pixel_tready;
        READY_4K60: begin
          ready_accumulator += 1188;
          if (ready_accumulator >= 2125) begin
            ready_accumulator -= 2125;
            return 1;
          end
          return 0;
        end
        default: return cycle >= hold_until;
      endcase
    endfunction

    function void core_port_checks();
      if (!vif.core_rst_n && core_fall_edges >= 2 &&
          (fetch_tready_s || fetch_space_s != 0 || pixel_tvalid_s))
        fail($sformatf("core reset: fetch_tready %0d fetch_space %b pixel_tvalid %0d at edge %0d after the fall",
                       fetch_tready_s, fetch_space_s, pixel_tvalid_s, core_fall_edges));
      if (vif.core_rst_n && core_rise_edges <= 4 &&
          (fetch_tready_s || fetch_space_s != 0 || pixel_tvalid_s))
        fail($sformatf("core reset: outputs high before the 4th edge after the rise (edge %0d)",
                       core_rise_edges));
      if (vif.core_rst_n && core_rise_edges >= 9 && !fetch_tready_s && !reader.breach)
        fail($sformatf("fetch_tready low outside reset at cycle %0d (fetch_tvalid %0d)",
                       cycle, vif.fetch_tvalid));
      if (vif.core_rst_n)
        for (int n = 0; n < LAYERS; n++)
          if (fetch_space_s[n] && reader.frames[n].size() == 0 && cycle >= reader.frame_end[n] + 5)
            fail($sformatf("fetch_space[%0d] high at cycle %0d with no fetch line due", n, cycle));
    endfunction

    function void display_edge();
      // The pixel port takes its reset one stage behind the reset replicas, so
      // the edge right after core_rst_n falls may still hand over a pixel of
      // the state before it (from power-up, whatever the simulator gave).
      // Pixels are judged once the reset has acted, as core_port_checks does.
      if (checks_on && (vif.core_rst_n || core_fall_edges >= 2)) begin
        if (vif.core_rst_n && core_rise_edges > 0 && held_valid &&
            !(pixel_tvalid_s && {pixel_tuser_s, pixel_tlast_s, pixel_tdata_s} == held_pixel))
          fail($sformatf("pixel changed or withdrawn before it was taken at cycle %0d", cycle));
        if (pixel_tvalid_s)
          display.valid_seen(cycle);
        if (pixel_tvalid_s && vif.pixel_tready) begin
          display.check(cycle, pixel_tdata_s, pixel_tuser_s, pixel_tlast_s);
          last_progress = cycle;
        end
        if (bound_frame >= 0) begin
          if (display.first_valid.exists(bound_frame)) begin
            if (display.first_valid[bound_frame] - bound_sync > 1024)
              fail($sformatf("idle frame %0d: first pixel valid %0d cycles after the frame sync",
                             bound_frame, display.first_valid[bound_frame] - bound_sync));
            bound_frame = -1;
          end else if (bound_sync >= 0 && cycle - bound_sync > 1024) begin
            fail($sformatf("idle frame %0d: no pixel within 1,024 cycles of the frame sync",
                           bound_frame));
          end
        end
      end
      held_valid = pixel_tvalid_s && !vif.pixel_tready;
      held_pixel = {pixel_tuser_s, pixel_tlast_s, pixel_tdata_s};
      vif.pixel_tready <= next_ready();
    endfunction

    function void reader_edge();
      if (vif.core_rst_n && vif.fetch_tvalid && !fetch_tready_s)
        blocked_cycles++;
      if (vif.fetch_tvalid && fetch_tready_s) begin
        last_progress = cycle;
        if (!reader_hold && vif.fetch_tuser)
          for (int n = 0; n < LAYERS; n++)
            if (n != int'(vif.fetch_tdest) && reader.frames[n].size() != 0 &&
                reader.frames[n][0].frame < reader.frames[vif.fetch_tdest][0].frame)
              early_frames++;
        if (!reader_hold && reader.accepted == reader.corrupt_beat)
          corrupt_layer = vif.fetch_tdest;
      end
      if (!reader_hold) begin
        reader.step(cycle, fetch_tready_s);
        vif.fetch_tvalid <= reader.valid;
        vif.fetch_tdata <= reader.data;
        vif.fetch_tdest <= reader.dest;
        vif.fetch_tuser <= reader.user;
        vif.fetch_tlast <= reader.last;
      end
    endfunction

    function void core_edge();
      cycle++;
      if (!vif.core_rst_n)
        core_fall_edges++;
      else
        core_rise_edges++;
      reader.sample(fetch_space_s);
      if (vif.frame_sync) begin
        last_sync_cycle = cycle;
        if (bound_frame >= 0 && bound_sync < 0)
          bound_sync = cycle;
      end
      if (checks_on)
        core_port_checks();
      display_edge();
      reader_edge();
      if (!(display.pending() || reader.busy()) || !vif.core_rst_n)
        last_progress = cycle;
      else if (cycle - last_progress > WATCHDOG_CYCLES)
        fail($sformatf("watchdog: no pixel and no beat for %0d cycles at cycle %0d (%0d pixels checked)",
                       WATCHDOG_CYCLES, cycle, display.checked));
      if (cycle > CYCLE_LIMIT)
        fail($sformatf("cycle limit of %0d reached", CYCLE_LIMIT));
    endfunction

    // reg_clk edge: reg_ack in reset

    function void reg_edge();
      if (!vif.reg_rst_n)
        reg_fall_edges++;
      else
        reg_rise_edges++;
      if (!vif.core_rst_n)
        reg_edges_core_fall++;
      if (checks_on) begin
        if (capture_reg_low && capture_reg_fall_edges >= 1 && reg_ack_s)
          fail("reg_ack high in a register port reset");
        if (!capture_reg_low && capture_reg_rise_edges <= 2 && reg_ack_s)
          fail("reg_ack high before the 3rd reg_clk edge after a register port reset");
        if (capture_core_low && capture_core_fall_edges >= 3 && reg_ack_s)
          fail($sformatf("reg_ack high %0d reg_clk edges into a core reset (fall at %0.3f ns, now %0.3f ns)",
                         capture_core_fall_edges, core_fall_time, $realtime));

        // a request already high at the 2nd edge after the release is taken at the 3rd,
        // so its acknowledge rises at the 7th or 8th
        if (vif.reg_rst_n && reg_rise_edges == 2)
          release_request = vif.reg_req && !reg_abort;
        if (!vif.core_rst_n || core_rise_edges < 200)
          release_request = 0;
        if (release_request && !capture_reg_low && capture_reg_rise_edges >= 2) begin
          if (reg_ack_s && (capture_reg_rise_edges < 7 || capture_reg_rise_edges > 8))
            fail($sformatf("reg_ack rose at reg_clk edge %0d after a register port reset, expected 7 or 8",
                           capture_reg_rise_edges));
          if (!reg_ack_s && capture_reg_rise_edges >= 8)
            fail("no reg_ack by the 8th reg_clk edge after a register port reset");
          if (reg_ack_s)
            release_request = 0;
        end
      end
    endfunction

    // resets

    // reset edges are kept 30 ps clear of every clock edge, so that each edge count is exact
    function bit near_edge(real t);
      real core_phase;
      real reg_phase;
      core_phase = t - $floor(t / (high_ns + low_ns)) * (high_ns + low_ns);
      reg_phase = t - REG_PHASE_NS - $floor((t - REG_PHASE_NS) / 5.0) * 5.0;
      return core_phase < 0.03 || core_phase > high_ns + low_ns - 0.03 ||
             (core_phase > low_ns - 0.03 && core_phase < low_ns + 0.03) ||
             reg_phase < 0.03 || reg_phase > 4.97;
    endfunction

    function real settled(real length);
      while (near_edge($realtime + length))
        length += 0.07;
      return length;
    endfunction

    task clear_time();
      while (near_edge($realtime))
        #0.07;
    endtask

    task core_reset_start();
      clear_time();
      vif.core_rst_n = 0;
      checks_on = 1;
      core_fall_time = $realtime;
      core_fall_edges = 0;
      reg_edges_core_fall = 0;
      reader_hold = 1;
      regs.clear();
    endtask

    task core_reset_end();
      clear_time();
      vif.core_rst_n = 1;
      core_rise_edges = 0;
      core_rise_time = $realtime;
      reader.flush();
      vif.fetch_tvalid <= 0;
      reader_hold = 0;
      display.flush();
      held_valid = 0;
      frames_issued = 0;
      last_sync_cycle = -100000;
      bound_frame = -1;
      bound_sync = -1;
    endtask

    task reg_reset_start(bit controller);
      clear_time();
      vif.reg_rst_n = 0;
      reg_fall_edges = 0;
      if (controller) begin
        reg_abort = 1;
        vif.reg_req = 0;
      end
    endtask

    task reg_reset_end();
      clear_time();
      vif.reg_rst_n = 1;
      reg_rise_edges = 0;
      reg_abort = 0;
    endtask

    task core_reset(real length);
      core_reset_start();
      #(settled(length));
      core_reset_end();
    endtask

    task reg_reset(real length, bit controller);
      reg_reset_start(controller);
      #(settled(length));
      reg_reset_end();
    endtask

    task both_reset();
      real first;
      real second;
      clear_time();
      core_reset_start();
      reg_reset_start(0);
      first = settled(core_reset_ns < reg_reset_ns ? core_reset_ns : reg_reset_ns);
      #(first);
      if (core_reset_ns < reg_reset_ns)
        core_reset_end();
      else
        reg_reset_end();
      second = core_reset_ns < reg_reset_ns ? reg_reset_ns : core_reset_ns;
      #(settled(second > first + 0.1 ? second - first : 0.1));
      if (core_reset_ns < reg_reset_ns)
        reg_reset_end();
      else
        core_reset_end();
    endtask

    task wait_core(longint cycles);
      repeat (cycles) @(posedge vif.core_clk);
    endtask

    // register port

    task reg_access(bit write, int address, word_t data, output word_t rdata, output bit done);
      int waited;
      done = 0;
      rdata = 0;
      @(posedge vif.reg_clk);
      waited = 0;
      while (reg_ack_s || !vif.reg_rst_n || reg_abort) begin
        @(posedge vif.reg_clk);
        if (++waited > REG_TIMEOUT)
          fail($sformatf("reg_ack stays high before an access to %03h", address));
      end
      vif.reg_req <= 1;
      vif.reg_write <= write;
      vif.reg_addr <= 10'(address);
      vif.reg_wdata <= data;
      waited = 0;
      do begin
        @(posedge vif.reg_clk);
        if (++waited > REG_TIMEOUT)
          fail($sformatf("no reg_ack for the %s of %03h", write ? "write" : "read", address));
      end while (!reg_ack_s && !reg_abort);
      if (reg_abort) begin
        vif.reg_req <= 0;
        return;
      end
      rdata = reg_rdata_s;
      reg_ack_time = $realtime;
      vif.reg_req <= 0;
      waited = 0;
      do begin
        @(posedge vif.reg_clk);
        if (++waited > REG_TIMEOUT)
          fail($sformatf("reg_ack does not fall after the access to %03h", address));
      end while (reg_ack_s && !reg_abort);
      done = 1;
    endtask

    task write_register(int address, word_t data);
      word_t unused;
      bit done;
      reg_access(1, address, data, unused, done);
      if (!done)
        fail($sformatf("write of %03h did not complete", address));
      regs.write(address, data);
    endtask

    task read_register(int address, output word_t data);
      bit done;
      reg_access(0, address, 0, data, done);
      if (!done)
        fail($sformatf("read of %03h did not complete", address));
    endtask

    function bit quiet();
      return !display.pending() && !reader.busy() && cycle - last_sync_cycle > 1100;
    endfunction

    task reg_check(int address);
      word_t value;
      word_t want;
      word_t mask;
      read_register(address, value);
      regs.expected(address, quiet(), want, mask);
      if ((value & mask) != (want & mask))
        fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, value,
                       want, mask));
    endtask

    task reg_update(int address, word_t data);
      if ((data & register_mask(address)) != regs.shadow_word(address) || regs.armed)
        write_register(address, data);
    endtask

    task arm();
      write_register('h000, 1);
    endtask

    // scenes

    function keyframe_t window(longint x, longint y, longint w, longint h,
                               longint cx, longint cy, longint cw, longint ch,
                               longint fade = 1024, longint wipe_edge = 0);
      keyframe_t k;
      k.x = x;
      k.y = y;
      k.w = w;
      k.h = h;
      k.cx = cx;
      k.cy = cy;
      k.cw = cw;
      k.ch = ch;
      k.fade = fade;
      k.wipe_edge = wipe_edge;
      return k;
    endfunction

    task write_layer(int n, keyframe_t first, keyframe_t last, word_t wipe = 0);
      word_t a [5];
      word_t b [5];
      word_t words [LAYER_WORDS];
      keyframe_words(first, a);
      keyframe_words(last, b);
      for (int i = 0; i < 5; i++) begin
        words[i] = a[i];
        words[i + 5] = b[i];
      end
      words[10] = wipe;
      for (int i = 0; i < LAYER_WORDS; i++)
        reg_update('h040 * (n + 1) + i, words[i]);
    endtask

    task write_global(longint width, longint height, longint background, longint rate,
                      longint enable);
      word_t words [4];
      words[0] = pair_word(width, height, 13);
      words[1] = word_t'(background);
      words[2] = word_t'(rate);
      words[3] = word_t'(enable);
      for (int i = 0; i < 4; i++)
        reg_update('h010 + i, words[i]);
    endtask

    function longint color(longint red, longint green, longint blue);
      return (red << 20) | (green << 10) | blue;
    endfunction

    function int unsigned picture_seed(longint frame, int n);
      if (gradient)
        return 0;
      return scramble(run_seed ^ 32'(frame * LAYERS + n)) | 1;
    endfunction

    // frame syncs

    // pacing 0 sends the sync once the previous output frame has started, 1 once it has left the port
    task wait_safe(int pacing);
      if (frames_issued == 0)
        return;
      if (pacing == 0) begin
        while (display.started < frames_issued)
          @(posedge vif.core_clk);
        wait_core(32);
      end else begin
        while (display.finished < frames_issued || reader.busy())
          @(posedge vif.core_clk);
        wait_core($urandom_range(150, 10));
      end
    endtask

    task pulse_sync();
      @(posedge vif.core_clk);
      vif.frame_sync <= 1;
      @(posedge vif.core_clk);
      vif.frame_sync <= 0;
    endtask

    function void issue_frame(frame_params_t f, frame_params_t other, bit two);
      int unsigned seeds [LAYERS];
      frame_t expected;
      frame_t alternative;
      frame_number++;
      if (f.width * f.height == 0)
        return;
      frames_issued++;
      for (int n = 0; n < LAYERS; n++)
        seeds[n] = picture_seed(frame_number, n);
      expected = render_frame(f, seeds);
      alternative = two ? render_frame(other, seeds) : expected;
      display.push(f.width, f.height, expected, alternative, two ? 2 : 1, frame_number);
      for (int n = 0; n < LAYERS; n++)
        if (f.layer[n].active)
          reader.push(n, f.layer[n], seeds[n], frame_number);
    endfunction

    task sync_frame(int pacing = 1);
      frame_params_t f;
      bit copied;
      bit idle_start;
      wait_safe(pacing);
      idle_start = !display.pending() && !reader.busy();
      @(posedge vif.core_clk);
      vif.frame_sync <= 1;
      f = regs.frame_sync(copied);
      issue_frame(f, f, 0);
      if (idle_start && frame_idle(f) && f.width * f.height != 0) begin
        bound_frame = frame_number;
        bound_sync = -1;
      end
      @(posedge vif.core_clk);
      vif.frame_sync <= 0;
    endtask

    task overrun_sync(longint delay);
      wait_core(delay);
      if (display.started >= frames_issued || display.remaining_before_last() <= 100)
        fail("bench: an overrun was asked for outside an output frame");
      pulse_sync();
      regs.overrun();
    endtask

    task wait_idle();
      while (display.pending() || reader.busy())
        @(posedge vif.core_clk);
      wait_core(20);
    endtask

    task wait_quiet();
      wait_idle();
      while (!quiet())
        @(posedge vif.core_clk);
    endtask

    // common steps of the runs

    task after_edge();
      @(posedge vif.core_clk);
      #0.1;
    endtask

    function longint lowest_rate(longint first, longint last, longint width,
                                           longint height);
      longint lowest;
      lowest = -1;
      for (longint f = first; f <= last; f++) begin
        longint rate;
        rate = display.rate(f, width, height);
        if (lowest < 0 || rate < lowest)
          lowest = rate;
      end
      return lowest;
    endfunction

    task static_layer(int n, keyframe_t k, word_t wipe = 0);
      write_layer(n, k, k, wipe);
    endtask

    function longint random_color();
      return longint'($urandom) & 32'h3fff_ffff;
    endfunction

    // a window of random place, size and scale, sometimes faded or wiped
    task random_layer(int n, longint width, longint height, longint highest_step);
      keyframe_t k;
      longint ratio;
      k.w = $urandom_range(width + 40, 1);
      k.h = $urandom_range(height + 4, 1);
      k.x = longint'($urandom_range(width + 40, 0)) - 40;
      k.y = longint'($urandom_range(height + 4, 0)) - 4;
      ratio = $urandom_range(highest_step * 16, 4);
      k.cw = (k.w * ratio + 8) / 16;
      if (k.cw < 1)
        k.cw = 1;
      if (k.cw > 8191)
        k.cw = 8191;
      k.ch = (k.h * longint'($urandom_range(48, 4)) + 8) / 16;
      if (k.ch < 1)
        k.ch = 1;
      k.cx = $urandom_range(600, 0);
      k.cy = $urandom_range(200, 0);
      k.fade = $urandom_range(3, 0) == 0 ? $urandom_range(1100, 0) : 1024;
      k.wipe_edge = longint'($urandom_range(width + 100, 0)) - 50;
      static_layer(n, k, $urandom_range(3, 0) == 0 ?
                   wipe_word($urandom_range(1024, 1), $urandom_range(1, 0), 1) : 0);
    endtask

    task random_scene(longint width, longint height, longint highest_step);
      write_global(width, height, random_color(), 0, $urandom_range(15, 1));
      for (int n = 0; n < LAYERS; n++)
        random_layer(n, width, height, highest_step);
    endtask

    // sustained workload

    task run_workload();
      longint first;
      longint last;
      longint all_layers;
      longint one_layer;

      ready_mode = READY_ALWAYS;
      reader.policy = ROUND_ROBIN;
      reader.run_length = -1;
      reader.space_delay = 4;
      reader.gap_percent = 0;
      write_global(240, 8, color(64, 512, 900), 0, 4'hf);
      for (int n = 0; n < LAYERS; n++)
        static_layer(n, window(0, 0, 240, 8, 16 * n, 4 * n, 240, 8));
      arm();
      first = frame_number + 1;
      repeat (6)
        sync_frame(0);
      last = frame_number;
      write_global(240, 8, color(64, 512, 900), 0, 1);
      arm();
      repeat (6)
        sync_frame(0);
      wait_idle();
      all_layers = lowest_rate(first, last, 240, 8);
      one_layer = lowest_rate(last + 1, frame_number, 240, 8);
      $display("FIGURE layers %0d", LAYERS);
      $display("FIGURE all_layers_pixels_per_kcycle %0d", all_layers);
      $display("FIGURE one_layer_pixels_per_kcycle %0d", one_layer);
    endtask

    // scaling

    task run_scaling();
      longint first;
      longint rate_3to1;
      longint rate_4to1;

      reader.policy = ROUND_ROBIN;
      reader.run_length = 0;

      // 2:1 up and 2:1 down
      ready_mode = READY_RANDOM;
      write_global(192, 6, color(10, 20, 30), 0, 1);
      static_layer(0, window(0, 0, 192, 6, 5, 2, 96, 3));
      arm();
      repeat (2)
        sync_frame(1);
      ready_mode = READY_TOGGLE;
      static_layer(0, window(0, 0, 192, 6, 3, 1, 384, 12));
      arm();
      repeat (2)
        sync_frame(1);

      // 3:1, one layer
      wait_idle();
      ready_mode = READY_ALWAYS;
      static_layer(0, window(0, 0, 192, 6, 0, 0, 576, 6));
      arm();
      first = frame_number + 1;
      repeat (2)
        sync_frame(1);
      wait_idle();
      rate_3to1 = lowest_rate(first, frame_number, 192, 6);

      // 4:1 in runs of four beats, first with the FIFO filled while the display waits
      reader.run_length = 4;
      static_layer(0, window(0, 0, 192, 6, 0, 0, 768, 6));
      arm();
      ready_mode = READY_HOLD;
      hold_until = cycle + 5000;
      sync_frame(1);
      wait_idle();
      ready_mode = READY_ALWAYS;
      first = frame_number + 1;
      repeat (2)
        sync_frame(1);
      wait_idle();
      rate_4to1 = lowest_rate(first, frame_number, 192, 6);

      // decimation, the limit of step_h and a long vertical step
      reader.run_length = 0;
      ready_mode = READY_RANDOM;
      write_global(192, 6, color(700, 20, 300), 0, 4'b0111);
      static_layer(0, window(64, 0, 64, 6, 0, 0, 300, 6));
      static_layer(1, window(8, 1, 8, 4, 0, 0, 8191, 4));
      static_layer(2, window(140, 0, 40, 2, 2, 3, 100, 40));
      arm();
      repeat (2)
        sync_frame(1);

      // random steps up to 4 and beyond
      ready_mode = READY_TOGGLE;
      repeat (6) begin
        random_scene(192, 6, 9);
        arm();
        sync_frame(1);
      end

      wait_idle();
      $display("FIGURE rate_3to1_pixels_per_kcycle %0d", rate_3to1);
      $display("FIGURE rate_4to1_pixels_per_kcycle %0d", rate_4to1);
    endtask

    // windows

    task run_windows();
      ready_mode = READY_RANDOM;

      // side by side, the reader filling the lower layer first
      reader.policy = LOWEST_LAYER;
      reader.run_length = 4;
      write_global(192, 12, color(300, 300, 300), 0, 4'b0011);
      static_layer(0, window(0, 0, 96, 12, 0, 0, 96, 12));
      static_layer(1, window(96, 0, 96, 12, 50, 7, 96, 12));
      arm();
      repeat (2)
        sync_frame(1);

      // clipped on every side, one window off the raster, one starting low
      reader.policy = ROUND_ROBIN;
      reader.run_length = 0;
      reader.gap_percent = 20;
      write_global(192, 12, color(1023, 0, 512), 0, 4'hf);
      static_layer(0, window(-30, -3, 80, 8, 0, 0, 100, 10));
      static_layer(1, window(150, 6, 80, 10, 5, 5, 40, 5));
      static_layer(2, window(-50, 4, 40, 3, 0, 0, 40, 3));
      static_layer(3, window(10, 10, 150, 9, 3, 3, 150, 9));
      arm();
      repeat (2)
        sync_frame(1);

      // a window low on the screen under a full-screen layer, lowest layer first
      reader.policy = LOWEST_LAYER;
      reader.gap_percent = 0;
      write_global(192, 12, color(0, 0, 0), 0, 4'b0011);
      static_layer(0, window(20, 9, 100, 3, 0, 0, 100, 3));
      static_layer(1, window(0, 0, 192, 12, 0, 0, 192, 12, 700));
      arm();
      repeat (2)
        sync_frame(1);

      // a raster wider than 4,095 pixels with windows at its right edge
      reader.policy = ROUND_ROBIN;
      write_global(4200, 2, color(20, 400, 800), 0, 4'b0011);
      static_layer(0, window(4150, 0, 50, 2, 0, 0, 50, 2));
      static_layer(1, window(4000, 1, 190, 1, 10, 0, 95, 1, 900));
      arm();
      sync_frame(1);
      wait_quiet();
      for (int n = 0; n < 2; n++)
        for (int i = 'h20; i <= 'h25; i++)
          reg_check('h040 * (n + 1) + i);

      // random scenes
      reader.policy = RANDOM_LAYER;
      reader.gap_percent = 10;
      repeat (10) begin
        ready_mode = ready_mode_t'($urandom_range(2, 0));
        random_scene(192, 12, 3);
        arm();
        sync_frame($urandom_range(1, 0));
      end
    endtask

    // transitions over several frames

    task check_progress();
      wait_quiet();
      reg_check('h001);
    endtask

    task run_transition();
      ready_mode = READY_4K60;
      reader.policy = RANDOM_LAYER;
      reader.run_length = 0;

      // crossfade
      write_global(192, 8, color(0, 0, 0), 256, 4'b0011);
      write_layer(0, window(0, 0, 192, 8, 0, 0, 192, 8, 1024), window(0, 0, 192, 8, 0, 0, 192, 8, 0));
      write_layer(1, window(0, 0, 192, 8, 20, 4, 192, 8, 0), window(0, 0, 192, 8, 20, 4, 192, 8, 1024));
      arm();
      repeat (6) begin
        sync_frame(1);
        check_progress();
      end

      // a soft wipe from left to right, then a hard one back
      write_global(192, 8, color(0, 0, 0), 205, 4'b0011);
      write_layer(1, window(0, 0, 192, 8, 20, 4, 192, 8, 1024, -20),
                  window(0, 0, 192, 8, 20, 4, 192, 8, 1024, 212), wipe_word(64, 0, 1));
      arm();
      repeat (6) begin
        sync_frame(1);
        check_progress();
      end
      write_global(192, 8, color(0, 0, 0), 512, 4'b0011);
      write_layer(1, window(0, 0, 192, 8, 20, 4, 192, 8, 900, 200),
                  window(0, 0, 192, 8, 20, 4, 192, 8, 900, -10), wipe_word(1024, 1, 1));
      arm();
      repeat (3)
        sync_frame(1);

      // fly-in from an eighth of the crop, clipped at first, then whole through decimation
      write_global(192, 8, color(100, 200, 300), 128, 4'b0101);
      write_layer(2, window(-20, 3, 24, 1, 0, 0, 192, 8), window(0, 0, 192, 8, 0, 0, 192, 8));
      arm();
      repeat (10) begin
        sync_frame(1);
        check_progress();
      end
      for (int i = 0; i <= 'h0a; i++)
        reg_check('h0c0 + 'h10 + i);
      for (int i = 'h20; i <= 'h25; i++)
        reg_check('h0c0 + i);

      // a crossfade in back-to-back frames: the read side takes each set while the last
      // pixels of the frame before are still in flight
      ready_mode = READY_ALWAYS;
      write_global(192, 8, color(900, 40, 300), 160, 4'b0001);
      write_layer(0, window(0, 0, 192, 8, 3, 1, 192, 8, 1024), window(0, 0, 192, 8, 3, 1, 192, 8, 0));
      arm();
      repeat (8)
        sync_frame(0);
      check_progress();
    endtask

    // frame order, early next-frame beats and overruns

    task run_frames();
      ready_mode = READY_TOGGLE;

      // layer 0 fits its FIFO whole and gets its next frame while layer 1 at 4:1 still has lines
      reader.policy = LOWEST_LAYER;
      reader.run_length = 0;
      write_global(192, 4, color(5, 6, 7), 0, 4'b0011);
      static_layer(0, window(0, 0, 192, 4, 0, 0, 192, 4));
      static_layer(1, window(0, 0, 192, 4, 0, 0, 768, 4, 600));
      arm();
      early_frames = 0;
      repeat (4)
        sync_frame(0);
      wait_idle();
      if (early_frames == 0)
        fail("bench: no layer started its next frame while another still had lines");

      // two full-screen layers at 1:1, the lower one first whenever it has room
      write_global(192, 6, color(5, 6, 7), 0, 4'b0011);
      static_layer(0, window(0, 0, 192, 6, 0, 0, 192, 6));
      static_layer(1, window(0, 0, 192, 6, 9, 2, 192, 6));
      arm();
      sync_frame(1);
      sync_frame(0);

      // layer 0 joins in the frame after one where it was idle, and its set is offered
      // while the output of that frame is still running
      ready_mode = READY_4K60;
      wait_idle();
      write_global(192, 8, color(5, 6, 7), 0, 4'b0010);
      static_layer(1, window(0, 0, 192, 8, 9, 2, 192, 8));
      arm();
      sync_frame(1);
      write_global(192, 8, color(5, 6, 7), 0, 4'b0011);
      static_layer(0, window(0, 0, 192, 8, 0, 0, 192, 8, 700));
      arm();
      sync_frame(0);
      sync_frame(0);
      ready_mode = READY_TOGGLE;
      write_global(192, 6, color(5, 6, 7), 0, 4'b0011);
      static_layer(0, window(0, 0, 192, 6, 0, 0, 192, 6));
      static_layer(1, window(0, 0, 192, 6, 9, 2, 192, 6));
      arm();
      sync_frame(1);
      sync_frame(0);

      // overruns during a commit and in mid-frame
      overrun_sync(3);
      overrun_sync(400);
      sync_frame(0);
      sync_frame(0);
      wait_quiet();
      reg_check('h002);
      reg_check('h003);
      write_register('h002, 0);
      reg_check('h002);

      // idle frames, disabled and of zero size
      write_global(192, 6, color(5, 6, 7), 0, 0);
      arm();
      sync_frame(1);
      sync_frame(1);
      write_global(192, 6, color(9, 9, 9), 0, 4'hf);
      for (int n = 0; n < LAYERS; n++)
        static_layer(n, window(4, 4, n == 0 ? 0 : 8, n == 1 ? 0 : 8, 0, 0, n == 2 ? 0 : 8, n == 3 ? 0 : 8));
      arm();
      sync_frame(1);
      wait_quiet();
      reg_check('h003);

      // empty rasters send no pixel, and the frame after them is whole
      write_global(0, 6, color(9, 9, 9), 0, 4'h1);
      static_layer(0, window(0, 0, 192, 6, 0, 0, 192, 6));
      arm();
      sync_frame(1);
      wait_core(1200);
      write_global(192, 0, color(9, 9, 9), 0, 4'h1);
      arm();
      sync_frame(1);
      wait_core(1200);
      write_global(192, 6, color(9, 9, 9), 0, 4'h1);
      arm();
      sync_frame(1);
      wait_quiet();
      reg_check('h002);
    endtask

    // a reader that breaks the fetch space contract

    // fetch_space of every layer against its count, for eight cycles
    task check_space(string place, longint count [LAYERS], bit [LAYERS-1:0] receiving);
      repeat (8) begin
        after_edge();
        for (int n = 0; n < LAYERS; n++)
          if (fetch_space_s[n] != fetch_space_bit(receiving[n], count[n]))
            fail($sformatf("%s: fetch_space[%0d] is %0d at a count of %0d words", place, n,
                           fetch_space_s[n], count[n]));
      end
    endtask

    // The display holds the output once its 25 credits are issued, which is before the
    // windows of the upper layers, so each of them keeps the first two words of its FIFO
    // in its read window and no more. The upper layers stop at 246 words, layer 1 then
    // goes to 247, and layer 0 fills its FIFO until the skid buffer holds two of its beats.
    task space_threshold();
      frame_params_t f;
      longint count [LAYERS];
      bit [LAYERS-1:0] receiving;
      longint lines;
      longint blocked;

      ready_mode = READY_HOLD;
      hold_until = CYCLE_LIMIT;
      reader.policy = LOWEST_LAYER;
      reader.run_length = 4;
      write_global(32, 252, color(200, 100, 50), 0, 4'hf);
      static_layer(0, window(0, 0, 32, 40, 0, 0, 32, 40));
      for (int n = 1; n < LAYERS; n++)
        static_layer(n, window(28, 0, 4, 252, 3 * n, 5 - n, 4, 252, 1024 - 200 * n));
      arm();
      for (int n = 0; n < LAYERS; n++)
        reader.beat_limit[n] = reader.layer_beats[n];
      sync_frame(1);

      f = regs.params;
      for (int n = 0; n < LAYERS; n++) begin
        receiving[n] = f.layer[n].active;
        count[n] = 0;
      end
      for (int n = 1; n < LAYERS; n++) begin
        count[n] = FIFO_WORDS - SPACE_MARGIN;
        lines = (count[n] + READ_WINDOW) / line_words(f.layer[n]);
        reader.beat_limit[n] += lines * line_beats(f.layer[n]);
      end
      space_settled();
      check_space("upper layers at 246 words", count, receiving);

      count[1]++;
      reader.beat_limit[1] += line_beats(f.layer[1]);
      space_settled();
      check_space("layer 1 at 247 words", count, receiving);

      // layer 0 is full once it holds more than 254 words
      blocked = blocked_cycles;
      reader.beat_limit[0] = -1;
      while (blocked_cycles < blocked + 4)
        after_edge();
      count[0] = FIFO_WORDS - 1;
      check_space("skid buffer full of layer 0 beats", count, receiving);

      for (int n = 0; n < LAYERS; n++)
        reader.beat_limit[n] = -1;
      hold_until = cycle;
      wait_idle();
      blocked_cycles = 0;
    endtask

    // waits until the reader has sent every beat that it may, and the write paths are idle
    task space_settled();
      bit sending;
      do begin
        after_edge();
        sending = 0;
        for (int n = 0; n < LAYERS; n++)
          if (reader.frames[n].size() != 0 && reader.below_limit(n))
            sending = 1;
      end while (sending || vif.fetch_tvalid);
      wait_core(40);
    endtask

    task run_breach();
      reader.breach = 1;
      space_threshold();
      ready_mode = READY_RANDOM;

      // runs into a full layer while the display waits
      reader.policy = LOWEST_LAYER;
      reader.run_length = 4;
      write_global(192, 12, color(200, 100, 50), 0, 4'b0001);
      static_layer(0, window(0, 0, 192, 12, 5, 3, 192, 12));
      arm();
      ready_mode = READY_HOLD;
      hold_until = cycle + 3000;
      sync_frame(1);
      wait_idle();
      if (blocked_cycles == 0)
        fail("bench: the reader never found fetch_tready low");

      // next-frame beats sent at once, before the layer has its set
      blocked_cycles = 0;
      ready_mode = READY_RANDOM;
      reader.run_length = 0;
      write_global(96, 6, color(200, 100, 50), 0, 4'b0100);
      static_layer(2, window(0, 0, 96, 6, 1, 2, 192, 12, 800));
      arm();
      repeat (4)
        sync_frame(0);
      wait_idle();
      if (blocked_cycles == 0)
        fail("bench: early beats never found fetch_tready low");
      reader.breach = 0;

      // an ordinary frame after the breach
      write_global(96, 6, color(200, 100, 50), 0, 4'b0101);
      static_layer(0, window(10, 1, 60, 4, 0, 0, 60, 4));
      arm();
      sync_frame(1);
      $display("fetch_tready low for %0d cycles of a valid beat", blocked_cycles);
    endtask

    // register map

    task scene_for_registers();
      write_global(96, 6, color(1, 500, 1000), 300, 4'b1011);
      static_layer(0, window(0, 0, 96, 6, 4, 2, 96, 6));
      static_layer(1, window(-7, 1, 60, 4, 3, 0, 130, 9, 800, 30), wipe_word(40, 0, 1));
      static_layer(2, window(10, 2, 40, 2, 0, 0, 40, 2));
      write_layer(3, window(50, -2, 30, 10, 0, 0, 15, 4, 1024, 90),
                  window(40, 0, 40, 6, 8, 4, 170, 6, 512, 60), wipe_word(200, 1, 1));
    endtask

    // all ones, all zeros, then random
    function word_t test_word(int k);
      if (k == 0)
        return 32'hffff_ffff;
      if (k == 1)
        return 0;
      return $urandom;
    endfunction

    task run_registers();
      int unlisted [$];
      int readonly [$];

      ready_mode = READY_RANDOM;
      unlisted = '{'h005, 'h00f, 'h014, 'h01f, 'h024, 'h03f, 'h04b, 'h04f, 'h05b, 'h05f, 'h066,
                   'h07f, 'h08b, 'h0cb, 'h11b, 'h126, 'h13f, 'h140, 'h1c0, 'h200, 'h3ff};
      readonly = '{'h003, 'h004, 'h020, 'h021, 'h022, 'h023};
      for (int n = 0; n < LAYERS; n++)
        for (int i = 'h10; i <= 'h25; i++)
          if (i <= 'h1a || i >= 'h20)
            readonly.push_back('h040 * (n + 1) + i);

      // values after reset
      for (int a = 0; a <= 4; a++)
        reg_check(a);
      for (int a = 'h010; a <= 'h013; a++) begin
        reg_check(a);
        reg_check(a + 'h10);
      end
      for (int n = 0; n < LAYERS; n++)
        for (int i = 0; i <= 'h0a; i++) begin
          reg_check('h040 * (n + 1) + i);
          reg_check('h040 * (n + 1) + 'h10 + i);
        end

      // unlisted addresses, read-only registers and the fields of every shadow register
      foreach (unlisted[i]) begin
        write_register(unlisted[i], $urandom);
        reg_check(unlisted[i]);
      end
      foreach (readonly[i]) begin
        write_register(readonly[i], $urandom);
        reg_check(readonly[i]);
      end
      for (int k = 0; k < 3; k++) begin
        for (int a = 'h010; a <= 'h013; a++) begin
          write_register(a, test_word(k));
          reg_check(a);
        end
        for (int n = 0; n < LAYERS; n++)
          for (int i = 0; i <= 'h0a; i++) begin
            write_register('h040 * (n + 1) + i, test_word(k));
            reg_check('h040 * (n + 1) + i);
          end
      end

      // arming, disarming, and the disarm by a shadow write
      arm();
      reg_check('h000);
      reg_check('h001);
      write_register('h140 - 'h040 + 3, $urandom);
      reg_check('h000);
      arm();
      write_register('h000, 0);
      reg_check('h000);
      reg_check('h001);

      // an idle frame: its first pixel within 1,024 cycles of the frame sync
      write_global(96, 6, color(1, 2, 3), 0, 0);
      arm();
      sync_frame(1);

      // a committed set: working copies, fetch geometry, progress and frame count
      scene_for_registers();
      arm();
      repeat (4) begin
        sync_frame(1);
        wait_quiet();
        reg_check('h001);
        reg_check('h003);
        for (int a = 'h020; a <= 'h023; a++)
          reg_check(a);
        for (int n = 0; n < LAYERS; n++)
          for (int i = 'h10; i <= 'h25; i++)
            if (i <= 'h1a || i >= 'h20)
              reg_check('h040 * (n + 1) + i);
      end

      // fetch errors: a wrong tlast, then a missing tuser
      for (int kind = 0; kind < 2; kind++) begin
        corrupt_layer = -1;
        reader.corrupt_user = kind;
        reader.corrupt_beat = reader.accepted + (kind == 0 ? 9 : 0);
        sync_frame(1);
        wait_quiet();
        if (corrupt_layer < 0)
          fail("bench: the corrupted beat was not sent");
        regs.fetch_error[corrupt_layer] = 1;
        reg_check('h001);
        write_register('h001, 1 << (4 + corrupt_layer));
        reg_check('h001);
        reader.corrupt_beat = -1;
      end
    endtask

    // shadow writes racing the frame sync

    function keyframe_t race_window(int g);
      return g == 0 ? window(8, 1, 24, 2, 0, 0, 24, 2) : window(8, 1, 12, 2, 2, 1, 48, 4);
    endfunction

    // variant 0 races the crop size against the sync, 1 the window size, 2 the arm bit
    task race_trial(int variant, int offset);
      register_model early_model;
      register_model late_model;
      frame_params_t early_frame;
      frame_params_t late_frame;
      keyframe_t next;
      word_t words [5];
      word_t rdata;
      int address;
      word_t data;
      bit copied;
      bit done;
      longint frame;

      next = race_window(1 - race_geometry);
      keyframe_words(next, words);
      write_register('h011, word_t'(random_color()));
      if (variant != 2)
        arm();
      wait_idle();
      wait_core(40);

      case (variant)
        0: begin
          address = 'h043;
          data = words[3];
        end
        1: begin
          address = 'h041;
          data = words[1];
        end
        default: begin
          address = 'h000;
          data = 1;
        end
      endcase
      early_model = regs.clone();
      early_model.write(address, data);
      early_frame = early_model.frame_sync(copied);
      late_model = regs.clone();
      late_frame = late_model.frame_sync(copied);
      late_model.write(address, data);

      fork
        begin
          if (offset < 0)
            wait_core(-offset);
          reg_access(1, address, data, rdata, done);
        end
        begin
          @(posedge vif.reg_clk);
          wait_core(offset < 0 ? 0 : offset);
          @(posedge vif.core_clk);
          vif.frame_sync <= 1;
          issue_frame(early_frame, late_frame, 1);
          frame = frame_number;
          @(posedge vif.core_clk);
          vif.frame_sync <= 0;
        end
      join
      if (!done)
        fail("race write did not complete");
      wait_quiet();
      regs = display.resolved[frame] == 0 ? early_model : late_model;
      race_outcomes[variant][display.resolved[frame]]++;
      reg_check('h001);
      reg_check('h021);

      // the rest of the new geometry, armed and committed whole
      for (int i = 0; i < 5; i++) begin
        reg_update('h040 + i, words[i]);
        reg_update('h045 + i, words[i]);
      end
      arm();
      sync_frame(1);
      wait_idle();
      race_geometry = 1 - race_geometry;
    endtask

    task run_commit_race();
      ready_mode = READY_ALWAYS;
      reader.policy = ROUND_ROBIN;
      reader.run_length = 0;
      race_geometry = 0;
      write_global(48, 4, color(3, 3, 3), 100, 1);
      static_layer(0, race_window(0));
      arm();
      sync_frame(1);
      for (int variant = 0; variant < 3; variant++) begin
        race_trial(variant, -30);
        race_trial(variant, -12);
        for (int offset = 0; offset <= 32; offset += (variant == 2 ? 2 : 1))
          race_trial(variant, offset);
        race_trial(variant, 45);
        race_trial(variant, 60);
        race_trial(variant, 90);
        $display("race of variant %0d: %0d writes landed before the sync, %0d after it", variant,
                 race_outcomes[variant][0], race_outcomes[variant][1]);
        if (race_outcomes[variant][0] == 0 || race_outcomes[variant][1] == 0)
          fail("bench: the sweep did not reach both sides of the frame sync");
      end
    endtask

    // resets

    task scene_for_resets();
      write_global(96, 6, color(40, 50, 60), 0, 4'b0111);
      static_layer(0, window(0, 0, 96, 6, 0, 0, 96, 6));
      static_layer(1, window(20, -1, 50, 5, 7, 0, 80, 8, 700));
      static_layer(2, window(10, 4, 60, 2, 3, 3, 60, 2));
      arm();
    endtask

    task check_cleared();
      wait_core(12);
      for (int a = 0; a <= 4; a++)
        reg_check(a);
      reg_check('h010);
      reg_check('h013);
      reg_check('h020);
      reg_check('h041);
      reg_check('h04a);
      reg_check('h051);
    endtask

    // resets a domain in mid-traffic at a chosen place and checks the frames after it
    task reset_in_traffic(int domain, int place, int offset);
      longint count;
      scene_for_resets();
      sync_frame(1);
      case (place)
        0: begin
          while (reader.accepted < 40)
            after_edge();
          count = reader.run_starts;
          while (reader.run_starts == count || reader.run_left != 4)
            after_edge();
        end
        1: begin
          while (display.checked == 0 || display.position < 150)
            after_edge();
        end
        default: begin
          while (cycle - last_sync_cycle < 120)
            after_edge();
        end
      endcase
      wait_core(offset);
      #($urandom_range(800, 50) / 1000.0);
      case (domain)
        0: core_reset(core_reset_ns);
        1: reg_reset(reg_reset_ns, 0);
        default: both_reset();
      endcase
      if (domain != 1) begin
        check_cleared();
        scene_for_resets();
      end
      wait_idle();
      repeat (2)
        sync_frame(1);
      wait_idle();
    endtask

    // a core reset at a chosen core_clk cycle of a register transfer
    task core_reset_in_transfer(int offset, bit write, int domain);
      word_t rdata;
      word_t value;
      bit done;
      write_register('h012, 'h155);
      write_register('h011, 'h0234_5678);
      value = word_t'(random_color());
      fork
        reg_access(write, write ? 'h011 : 'h012, value, rdata, done);
        begin
          @(posedge vif.reg_clk);
          wait_core(offset);
          #($urandom_range(800, 50) / 1000.0);
          if (domain == 0)
            core_reset(core_reset_ns);
          else
            both_reset();
        end
      join
      if (!done)
        fail("register access lost in a core reset");
      if ($test$plusargs("verbose"))
        $display("transfer offset %0d write %0d: fall %0.3f ack %0.3f rise %0.3f", offset, write,
                 core_fall_time, reg_ack_time, core_rise_time);
      // a request that falls less than a reg_clk period before the release is still held
      // in the request capture, so it may or may not be performed again
      if (write && reg_ack_time > core_rise_time)
        regs.write('h011, value);
      if (write && reg_ack_time < core_rise_time && reg_ack_time > core_rise_time - 10.0 - 4 * period_ns) begin
        word_t seen;
        read_register('h011, seen);
        if (seen != 0 && seen != (value & register_mask('h011)))
          fail($sformatf("write released with a core reset left %08h", seen));
        regs.write('h011, seen);
      end
      // a read acknowledged inside the reset may carry the old or the cleared value
      if (!write && !(reg_ack_time < core_fall_time && rdata == 'h155) &&
          !(reg_ack_time > core_rise_time && rdata == 0) &&
          !(reg_ack_time > core_fall_time && reg_ack_time < core_rise_time && (rdata == 'h155 || rdata == 0)))
        fail($sformatf("read of 012 across a core reset returned %08h", rdata));
      reg_check('h011);
      reg_check('h012);
    endtask

    task access_after_core_reset();
      word_t value;
      value = word_t'(random_color());
      core_reset(core_reset_ns);
      write_register('h011, value);
      reg_check('h011);
    endtask

    task run_reset_core();
      ready_mode = READY_RANDOM;
      reader.policy = ROUND_ROBIN;
      reader.run_length = 4;
      for (int j = 0; j <= 4; j++)
        reset_in_traffic(0, 0, j);
      for (int j = 0; j <= 4; j++)
        reset_in_traffic(0, 1, j);
      reset_in_traffic(0, 2, 0);

      // a layer reset while it holds words stays off for two frames, then returns
      scene_for_resets();
      sync_frame(1);
      while (reader.layer_beats[2] < 25 && display.pending())
        after_edge();
      if (!display.pending() || display.position >= 3 * 96)
        fail("bench: layer 2 did not hold a line ahead of the output");
      core_reset(core_reset_ns);
      check_cleared();
      scene_for_resets();
      write_global(96, 6, color(40, 50, 60), 0, 4'b0001);
      arm();
      repeat (2)
        sync_frame(1);
      write_global(96, 6, color(40, 50, 60), 0, 4'b0101);
      arm();
      repeat (2)
        sync_frame(1);
      wait_idle();

      for (int k = 0; k < 72; k++)
        core_reset_in_transfer(k, k % 2 == 0, 0);
      access_after_core_reset();
    endtask

    // a register port reset at a chosen core_clk cycle of a transfer, with frames running
    task reg_reset_in_transfer(int offset, bit write, bit controller);
      word_t rdata;
      word_t value;
      word_t want;
      word_t mask;
      word_t old;
      bit done;
      int address;
      address = write ? 'h100 : 'h011;
      old = regs.shadow_word(address);
      value = $urandom;
      regs.expected(address, 0, want, mask);
      fork
        reg_access(write, address, value, rdata, done);
        begin
          @(posedge vif.reg_clk);
          wait_core(offset);
          #($urandom_range(800, 50) / 1000.0);
          reg_reset(reg_reset_ns, controller);
        end
      join
      if (!controller && !done)
        fail("register access lost in a register port reset");
      if (write && !controller)
        regs.write(address, value);
      if (write && controller) begin
        word_t seen;
        read_register(address, seen);
        if (seen != old && seen != (value & register_mask(address)))
          fail($sformatf("write cut by a reset left %08h (old %08h, new %08h)", seen, old, value));
        regs.write(address, seen);
      end
      if (!write && done && rdata != want)
        fail($sformatf("read across a register port reset returned %08h, expected %08h", rdata, want));
      reg_check(address);
      reg_check('h012);
    endtask

    task run_reset_reg();
      bit running;
      ready_mode = READY_4K60;
      reader.policy = RANDOM_LAYER;
      reader.run_length = 0;
      write_register('h012, 'h155);
      scene_for_resets();
      sync_frame(1);
      running = 1;
      fork
        while (running)
          sync_frame(1);
        begin
          for (int k = 0; k < 72; k++)
            reg_reset_in_transfer(k, k % 2 == 0, (k / 2) % 2 == 1);
          reg_reset(reg_reset_ns, 0);
          write_register('h011, 'h0abc_def0);
          reg_check('h011);
          running = 0;
        end
      join
      wait_idle();
      reset_in_traffic(1, 1, 3);
    endtask

    task run_reset_both();
      ready_mode = READY_TOGGLE;
      reader.policy = ROUND_ROBIN;
      reader.run_length = 4;
      for (int j = 0; j <= 4; j++)
        reset_in_traffic(2, 0, j);
      reset_in_traffic(2, 1, 2);
      for (int k = 0; k < 72; k++)
        core_reset_in_transfer(k, k % 2 == 0, 1);
      both_reset();
      write_register('h011, 'h0123_4567);
      reg_check('h011);
    endtask

    // model self-test on values worked by hand from the formulas

    task expect_value(string name, longint got, longint want);
      if (got != want) begin
        $display("model check %s: got %0d, expected %0d", name, got, want);
        model_errors++;
      end
    endtask

    task expect_pixel(string name, frame_t frame, longint width, longint c, longint r,
                                longint red, longint green, longint blue);
      bit [29:0] p;
      p = frame[r * width + c];
      if (p != {10'(red), 10'(green), 10'(blue)}) begin
        $display("model check %s (%0d, %0d): got %0d %0d %0d, expected %0d %0d %0d", name, c, r,
                 p[29:20], p[19:10], p[9:0], red, green, blue);
        model_errors++;
      end
    endtask

    task run_model();
      register_set_t set;
      frame_params_t f;
      layer_params_t p;
      frame_t frame;
      int unsigned seeds [LAYERS];
      word_t words [5];
      bit [255:0] beat;
      longint s;
      longint phase;

      model_errors = 0;
      seeds = '{default: 0};

      expect_value("interpolate 100 300 256", interpolate(100, 300, 256), 150);
      expect_value("interpolate 0 -7 512", interpolate(0, -7, 512), -3);
      expect_value("interpolate 10 13 512", interpolate(10, 13, 512), 12);
      expect_value("interpolate -40 0 256", interpolate(-40, 0, 256), -30);
      expect_value("decimation 1000 100", decimation(1000, 100), 2);
      expect_value("step 1000 100", horizontal_step(1000, 100, 2), 10240);
      expect_value("decimation 3840 240", decimation(3840, 240), 2);
      expect_value("step 3840 240", horizontal_step(3840, 240, 2), 16384);
      expect_value("decimation 8191 1", decimation(8191, 1), 7);
      expect_value("step 8191 1 limit", horizontal_step(8191, 1, 7), 16384);
      expect_value("decimation 7 3", decimation(7, 3), 0);
      expect_value("step 7 3", horizontal_step(7, 3, 0), 9557);
      expect_value("vertical step 5 3", vertical_step(5, 3), 6827);
      expect_value("vertical step limit", vertical_step(8191, 1), 1048575);
      expect_value("mix 1000 10 16", mix(1000, 10, 16), 753);
      expect_value("mix 3 4 32", mix(3, 4, 32), 4);
      expect_value("key alpha 255", key_alpha(255), 1024);
      expect_value("key alpha 0", key_alpha(0), 0);
      expect_value("key alpha 128", key_alpha(128), 514);
      expect_value("key alpha 1", key_alpha(1), 4);
      expect_value("key alpha 32", key_alpha(32), 129);
      expect_value("half of an alpha", round_shift(512, 10), 1);
      expect_value("blend half up", blend(512, 1, 0), 1);
      expect_value("fade 1024 512", round_shift(1024 * 512, 10), 512);
      expect_value("fade 514 1000", round_shift(514 * 1000, 10), 502);
      expect_value("wipe 12", wipe_factor(12, 10, 100, 0), 200);
      expect_value("wipe 20", wipe_factor(20, 10, 100, 0), 1000);
      expect_value("wipe 21", wipe_factor(21, 10, 100, 0), 1024);
      expect_value("wipe 9", wipe_factor(9, 10, 100, 0), 0);
      expect_value("wipe reversed 5", wipe_factor(5, 10, 100, 1), 500);
      expect_value("blend 512 1000 0", blend(512, 1000, 0), 500);
      expect_value("blend 1024", blend(1024, 77, 900), 77);
      expect_value("blend 0", blend(0, 77, 900), 900);
      expect_value("blend 1 1023 0", blend(1, 1023, 0), 1);
      expect_value("blend 300 100 900", blend(300, 100, 900), 666);
      expect_value("signed edge", field(pair_word(3, -5, 14), 16, 14, 1), -5);
      expect_value("fetch space at 246 words", fetch_space_bit(1, 246), 1);
      expect_value("fetch space at 247 words", fetch_space_bit(1, 247), 0);
      expect_value("fetch space between frames", fetch_space_bit(0, 0), 0);

      // fetch geometry of a clipped 2:1 window
      set = '{default: 0};
      set.raster = pair_word(192, 12, 13);
      set.enable = 1;
      keyframe_words(window(-5, 3, 50, 20, 7, 9, 100, 40), words);
      for (int i = 0; i < 5; i++) begin
        set.layer[0][i] = words[i];
        set.layer[0][i + 5] = words[i];
      end
      p = layer_parameters(set, 0, 0);
      expect_value("clip xs", p.xs, 0);
      expect_value("clip xe", p.xe, 45);
      expect_value("clip ys", p.ys, 3);
      expect_value("clip ye", p.ye, 12);
      expect_value("clip d", p.d, 0);
      expect_value("clip step_h", p.step_h, 8192);
      expect_value("clip step_v", p.step_v, 8192);
      expect_value("clip k0", p.k0, 10);
      expect_value("clip f_h0", p.f_h0, 0);
      expect_value("clip M", p.columns, 89);
      expect_value("clip NY", p.lines, 9);
      expect_value("clip acc_v0", p.acc_v0, 0);
      expect_value("clip words", line_words(p), 23);
      expect_value("clip source line", p.cy + (line_position(p, 2) >> 12), 13);
      expect_value("clip source column", source_column(p, 2), 19);

      // fractional steps
      keyframe_words(window(0, 0, 3, 1, 0, 0, 7, 1), words);
      for (int i = 0; i < 5; i++) begin
        set.layer[0][i] = words[i];
        set.layer[0][i + 5] = words[i];
      end
      p = layer_parameters(set, 0, 0);
      expect_value("7:3 M", p.columns, 6);
      horizontal_position(p, 1, s, phase);
      expect_value("7:3 column", s, 2);
      expect_value("7:3 phase", phase, 21);
      keyframe_words(window(-3, 0, 10, 1, 0, 0, 7, 1), words);
      for (int i = 0; i < 5; i++) begin
        set.layer[0][i] = words[i];
        set.layer[0][i + 5] = words[i];
      end
      p = layer_parameters(set, 0, 0);
      expect_value("7:10 step", p.step_h, 2867);
      expect_value("7:10 k0", p.k0, 2);
      expect_value("7:10 f_h0", p.f_h0, 409);
      expect_value("7:10 M", p.columns, 6);

      // keyframe interpolation and the fade limit
      keyframe_words(window(-40, 0, 10, 1, 0, 0, 10, 1, 1024), words);
      for (int i = 0; i < 5; i++)
        set.layer[0][i] = words[i];
      keyframe_words(window(0, 0, 10, 1, 0, 0, 10, 1, 2047), words);
      for (int i = 0; i < 5; i++)
        set.layer[0][i + 5] = words[i];
      expect_value("keyframe x", layer_parameters(set, 0, 256).x, -30);
      expect_value("fade limit", layer_parameters(set, 0, 1024).fade, 1024);

      // 2:1 up over a background on a gradient picture
      set = '{default: 0};
      set.raster = pair_word(8, 2, 13);
      set.background = word_t'(color(1, 2, 3));
      set.enable = 1;
      keyframe_words(window(2, 0, 4, 2, 10, 5, 2, 1), words);
      for (int i = 0; i < 5; i++) begin
        set.layer[0][i] = words[i];
        set.layer[0][i + 5] = words[i];
      end
      f = frame_parameters(set, 0);
      expect_value("2:1 M", f.layer[0].columns, 3);
      frame = render_frame(f, seeds);
      expect_pixel("2:1", frame, 8, 0, 0, 1, 2, 3);
      expect_pixel("2:1", frame, 8, 2, 0, 10, 5, 100);
      expect_pixel("2:1", frame, 8, 3, 0, 11, 5, 100);
      expect_pixel("2:1", frame, 8, 4, 0, 11, 5, 100);
      expect_pixel("2:1", frame, 8, 5, 0, 12, 5, 100);
      expect_pixel("2:1", frame, 8, 6, 0, 1, 2, 3);
      expect_pixel("2:1", frame, 8, 3, 1, 11, 6, 100);

      // fade and soft wipe of a layer above it
      set.enable = 3;
      keyframe_words(window(0, 0, 8, 2, 0, 0, 8, 2, 512, 4), words);
      for (int i = 0; i < 5; i++) begin
        set.layer[1][i] = words[i];
        set.layer[1][i + 5] = words[i];
      end
      set.layer[1][10] = wipe_word(512, 0, 1);
      f = frame_parameters(set, 0);
      frame = render_frame(f, seeds);
      expect_pixel("wipe", frame, 8, 5, 0, 10, 4, 164);
      expect_pixel("wipe", frame, 8, 6, 0, 4, 1, 180);
      expect_pixel("wipe", frame, 8, 4, 1, 11, 6, 100);
      expect_pixel("wipe", frame, 8, 3, 0, 11, 5, 100);

      // decimation of a clipped window, and the beats of its line
      set = '{default: 0};
      set.raster = pair_word(6, 1, 13);
      set.enable = 1;
      keyframe_words(window(-2, 0, 4, 1, 3, 0, 20, 1), words);
      for (int i = 0; i < 5; i++) begin
        set.layer[0][i] = words[i];
        set.layer[0][i + 5] = words[i];
      end
      f = frame_parameters(set, 0);
      expect_value("decimated d", f.layer[0].d, 1);
      expect_value("decimated step", f.layer[0].step_h, 10240);
      expect_value("decimated k0", f.layer[0].k0, 5);
      expect_value("decimated M", f.layer[0].columns, 4);
      expect_value("decimated beats", line_beats(f.layer[0]), 2);
      frame = render_frame(f, seeds);
      expect_pixel("decimated", frame, 6, 0, 0, 13, 0, 100);
      expect_pixel("decimated", frame, 6, 1, 0, 18, 0, 100);
      expect_pixel("decimated", frame, 6, 2, 0, 0, 0, 0);
      beat = fetch_beat(f.layer[0], 0, 0, 0, 1, 0);
      expect_value("beat 1 column 0", longint'(beat[37:0]), longint'({10'd19, 10'd0, 10'd100, 8'hff}));
      expect_value("beat 1 lower", longint'(beat[75:38]), 0);
      expect_value("beat 1 column 1", longint'(beat[113:76]), 0);
      beat = fetch_beat(f.layer[0], 0, 0, 0, 0, 0);
      expect_value("beat 0 column 1", longint'(beat[113:76]), longint'({10'd15, 10'd0, 10'd100, 8'hff}));

      if (model_errors != 0)
        fail($sformatf("model self-test: %0d mismatches", model_errors));
      $display("model self-test: every hand-worked value matches");
    endtask

    // main

    task main();
      if (!$value$plusargs("test=%s", test))
        test = "workload";
      if (!$value$plusargs("seed=%d", run_seed))
        run_seed = 1;
      void'($urandom(run_seed));
      gradient = $test$plusargs("gradient");

      // power-up: the state is whatever the simulator gave, so nothing is judged
      // before the reset, and the checks start once core_rst_n is low
      vif.core_rst_n = 1;
      vif.reg_rst_n = 1;
      wait_core(20);
      both_reset();
      wait_core(10);

      case (test)
        "model": run_model();
        "workload": run_workload();
        "scaling": run_scaling();
        "windows": run_windows();
        "transition": run_transition();
        "frames": run_frames();
        "breach": run_breach();
        "registers": run_registers();
        "commit_race": run_commit_race();
        "reset_core": run_reset_core();
        "reset_reg": run_reset_reg();
        "reset_both": run_reset_both();
        default: fail($sformatf("unknown test %s", test));
      endcase

      wait_idle();
      $display("%0d pixels checked, %0d beats sent, %0d cycles", display.checked, reader.accepted,
               cycle);
      $display("BENCH PASS");
      $finish;
    endtask
  endclass

endpackage
