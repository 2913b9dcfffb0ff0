`timescale 1ns/1ps

module staghorn_tb;

  import staghorn_pkg::*;

  // SIZES
  localparam int STREAM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int PROGRAM_DEPTH = 4096;
  localparam int FRAME_DEPTH = 512;
  localparam int QUIET_CYCLES = 400;                     // clk_disp cycles without a beat before a run ends
  localparam int STALL_LIMIT = 60000;                    // clk_core cycles without a transfer on either stream
  localparam real DISP_PERIOD_NS = 13.468;
  localparam real DISP_PHASE_NS = 5.171;                 // clk_disp start, unrelated to clk_core
  localparam int HOLD_SLACK = 9;                         // output FIFO entries and the m_axis register
  localparam int CLEAR_EDGES = 3;                        // clk_disp edges before a core reset clears the display side

  // PROGRAM CODES
  localparam int OP_END = 0;
  localparam int OP_SEND = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_GAPS = 3;
  localparam int OP_READY = 4;
  localparam int OP_WAIT_OUTPUT = 5;
  localparam int OP_MARK = 7;
  localparam int OP_THROUGHPUT = 8;
  localparam int OP_RESET = 9;
  localparam int OP_WAIT_RESET = 10;
  localparam int OP_STALL = 11;
  localparam int OP_LIMIT = 12;
  localparam int OP_WAIT_RELEASE = 13;
  localparam int OP_HOLD = 14;
  localparam int OP_PAUSE = 15;
  localparam int OP_TEST_MODE = 16;

  localparam int MODE_WHOLE = 0;
  localparam int MODE_CUT = 1;                           // any prefix, possibly empty
  localparam int MODE_OPTIONAL = 2;                      // whole or absent

  localparam int TRIGGER_NOW = 0;
  localparam int TRIGGER_INPUT = 1;                      // after a number of accepted input beats
  localparam int TRIGGER_OUTPUT = 2;                     // after a given output beat, plus an offset

  localparam int KIND_CORE = 1;
  localparam int KIND_DISP = 2;

  // PORTS
  logic        clk_core;
  logic        clk_disp;
  logic        rst_core_n;
  logic        rst_disp_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tready;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  staghorn dut (
    .clk_core      (clk_core),
    .clk_disp      (clk_disp),
    .rst_core_n    (rst_core_n),
    .rst_disp_n    (rst_disp_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE DATA
  logic [64:0]  stream_memory [STREAM_DEPTH];            // tlast, tdata
  logic [65:0]  expect_memory [EXPECT_DEPTH];            // tuser, tlast, tdata
  logic [167:0] program_memory [PROGRAM_DEPTH];          // code, then five 32-bit arguments

  string test_name = "";
  int unsigned seed = 1;
  real core_period_ns = 8.695;
  bit checks_on = 0;

  // EXPECTED FRAMES
  int unsigned frame_first [FRAME_DEPTH];
  int unsigned frame_length [FRAME_DEPTH];
  int unsigned frame_mode [FRAME_DEPTH];
  int unsigned frame_words [FRAME_DEPTH];                // beats per row
  int unsigned frame_epoch [FRAME_DEPTH];
  bit          frame_r0_seen [FRAME_DEPTH];
  longint      frame_done_cycle [FRAME_DEPTH];
  int unsigned frame_stall_beat [FRAME_DEPTH];           // m_axis_tready held low after this beat
  int unsigned frame_stall_cycles [FRAME_DEPTH];
  int frames_pushed = 0;
  int current_frame = 0;
  int current_beat = 0;
  int epoch = 0;
  int r0_watch_frame = -1;
  int unsigned r0_watch_index = 0;
  int hold_frame = -1;
  int unsigned hold_index = 0;

  // COUNTERS
  longint core_cycles = 0;
  longint last_activity = 0;
  longint cycle_limit = 0;
  longint count_start = -1;
  bit count_armed = 0;
  int unsigned accepted_beats = 0;
  int unsigned beats_checked = 0;
  int frames_whole = 0;
  int frames_cut = 0;
  int frames_absent = 0;
  int core_resets = 0;
  int disp_resets = 0;
  int both_resets = 0;
  int unsigned case_first_beat = 0;                      // accepted_beats when the running case began
  longint case_first_cycle = 0;

  // SOURCE STATE
  int unsigned sending_index = 0;
  bit sending = 0;
  bit input_taken = 0;
  bit core_abort = 0;
  int unsigned gap_permille = 0;
  logic [31:0] source_random = 32'h1;

  // SINK STATE
  int unsigned ready_mode = 0;
  int unsigned ready_high_max = 1;
  int unsigned ready_low_max = 1;
  int unsigned ready_left = 0;
  bit ready_level = 1;
  bit ready_pinned = 0;                                  // hold the value set at a reset release for one edge
  logic [31:0] sink_random = 32'h2;
  int unsigned stall_left = 0;

  // RESET STATE
  bit reset_armed = 0;
  bit reset_asserted = 0;
  int unsigned reset_kind = 0;
  int unsigned reset_trigger = 0;
  bit ready_toggle_at_release = 0;
  int unsigned reset_core_ps = 0;
  int unsigned reset_disp_ps = 0;
  int unsigned reset_target = 0;
  int reset_frame = 0;
  int reset_beat = 0;
  int unsigned reset_offset_ps = 0;                      // program gives eighths of an output beat period
  int unsigned beat_period_ps = 0;
  bit output_mark_hit = 0;
  bit held_pending = 0;
  logic [65:0] held_beat = '0;
  int old_window = 0;                                    // clk_disp edges that may still carry the frame cut by a core reset
  bit old_window_closing = 0;

  event never;                                           // a failed process waits here for $finish

  // PRINTING
  function automatic string beat_text(logic [65:0] beat);
    return $sformatf("%04h %04h %04h %04h last %0d user %0d", beat[15:0], beat[31:16], beat[47:32], beat[63:48],
                     beat[64], beat[65]);
  endfunction

  task automatic bench_fail(string reason);
    $display("BENCH FAIL test=%s %s (at %0.3f ns, core cycle %0d)", test_name, reason, $realtime, core_cycles);
    $finish;
    @(never);
  endtask

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // CLOCKS
  realtime core_edge_at = 0;
  realtime disp_edge_at = 0;
  real core_half_ns = 4.3475;

  initial begin
    longint period_ps;
    longint high_ps;
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.695;
    period_ps = longint'(core_period_ns * 1000.0 + 0.5);
    beat_period_ps = int'(period_ps) * 4 * (MULTIPLIERS == 10 ? 2 : 4);
    high_ps = period_ps / 2;
    core_half_ns = real'(high_ps) / 1000.0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk_core = 1'b1;
      core_edge_at = $realtime;
      #(real'(high_ps) / 1000.0);
      clk_core = 1'b0;
      core_edge_at = $realtime;
    end
  end

  initial begin
    clk_disp = 1'b0;
    #(DISP_PHASE_NS);
    forever begin
      #(DISP_PERIOD_NS / 2.0);
      clk_disp = 1'b1;
      disp_edge_at = $realtime;
      #(DISP_PERIOD_NS / 2.0);
      clk_disp = 1'b0;
      disp_edge_at = $realtime;
    end
  end

  // HELD CONFIGURATION
  // A configuration after the last raster packet may take its header and one
  // payload beat early. Its second payload beat waits until the previous
  // frame is all in the output FIFO, so at most HOLD_SLACK beats of that
  // frame are still to be taken from m_axis.
  task automatic check_hold();
    int unsigned left;
    if (hold_frame < current_frame) left = 0;
    else if (hold_frame == current_frame) left = frame_length[hold_frame] - current_beat;
    else left = frame_length[hold_frame];
    $display("configuration payload beat 2 taken with %0d beats of frame %0d still to come", left, hold_frame);
    if (left > HOLD_SLACK) begin
      bench_fail($sformatf("held configuration taken while frame %0d had %0d beats not yet written", hold_frame,
                           left - HOLD_SLACK));
    end
    hold_frame = -1;
  endtask

  // INPUT SIDE ACCOUNTING
  always @(posedge clk_core) begin
    core_cycles = core_cycles + 1;
    input_taken = s_axis_tvalid && s_axis_tready;
    if (input_taken) begin
      accepted_beats = accepted_beats + 1;
      last_activity = core_cycles;
      if (count_armed) begin
        count_start = core_cycles;
        count_armed = 0;
      end
      if (sending && r0_watch_frame >= 0 && sending_index == r0_watch_index) begin
        frame_r0_seen[r0_watch_frame] = 1'b1;
        r0_watch_frame = -1;
      end
      if (sending && hold_frame >= 0 && sending_index == hold_index + 2) check_hold();
    end
    if ((sending || current_frame < frames_pushed) && core_cycles - last_activity > STALL_LIMIT) begin
      $display("  s_axis_tready %0d, m_axis_tvalid %0d, m_axis_tready %0d", s_axis_tready, m_axis_tvalid, m_axis_tready);
      bench_fail($sformatf("no transfer for %0d core cycles, waiting for frame %0d beat %0d", STALL_LIMIT, current_frame,
                           current_beat));
    end
    if (cycle_limit > 0 && core_cycles > cycle_limit) begin
      bench_fail($sformatf("watchdog: run longer than %0d core cycles, frame %0d at beat %0d", cycle_limit, current_frame,
                           current_beat));
    end
  end

  // SOURCE
  task automatic send_range(int unsigned first, int unsigned count);
    for (int unsigned index = first; index < first + count; index++) begin
      while (gap_permille != 0) begin
        source_random = next_random(source_random);
        if (source_random % 1000 >= gap_permille) break;
        s_axis_tvalid = 1'b0;
        sending = 1'b0;
        @(negedge clk_core);
        if (core_abort) return;
      end
      s_axis_tdata = stream_memory[index][63:0];
      s_axis_tlast = stream_memory[index][64];
      s_axis_tvalid = 1'b1;
      sending_index = index;
      sending = 1'b1;
      do begin
        @(negedge clk_core);
        if (core_abort) return;
      end while (!input_taken);
    end
    s_axis_tvalid = 1'b0;
    sending = 1'b0;
  endtask

  // SINK READY
  always @(negedge clk_disp) begin
    if (!ready_pinned) begin
      if (ready_mode == 0) begin
        ready_level = 1'b1;
      end else begin
        if (ready_left == 0) begin
          sink_random = next_random(sink_random);
          ready_level = !ready_level;
          ready_left = 1 + sink_random % (ready_level ? ready_high_max : ready_low_max);
        end
        ready_left = ready_left - 1;
      end
      m_axis_tready = ready_level && stall_left == 0;
    end
    if (stall_left > 0) stall_left = stall_left - 1;
  end

  // OUTPUT CHECK
  task automatic frame_finished(string how);
    if (how == "whole") frames_whole++;
    if (how == "cut") frames_cut++;
    if (how == "absent") frames_absent++;
    $display("frame %0d %s after %0d of %0d beats", current_frame, how, current_beat, frame_length[current_frame]);
    current_frame++;
    current_beat = 0;
  endtask

  task automatic purge_old_frames();
    while (current_frame < frames_pushed && frame_epoch[current_frame] < epoch) begin
      frame_finished(current_beat > 0 ? "cut" : "absent");
    end
  endtask

  task automatic mismatch(logic [65:0] beat);
    int unsigned words;
    words = frame_words[current_frame];
    $display("mismatch in frame %0d beat %0d (row %0d word %0d)", current_frame, current_beat, current_beat / words,
             current_beat % words);
    $display("  expected %s", beat_text(expect_memory[frame_first[current_frame] + current_beat]));
    $display("  got      %s", beat_text(beat));
    bench_fail($sformatf("output mismatch, frame %0d beat %0d", current_frame, current_beat));
  endtask

  task automatic take_beat(logic [65:0] beat);
    logic [65:0] expected;
    beats_checked++;
    if (held_pending && beat != held_beat) begin
      $display("  offered after a core reset %s", beat_text(held_beat));
      $display("  taken after it            %s", beat_text(beat));
      bench_fail("the beat offered after a core reset was not the next beat taken");
    end
    forever begin
      if (current_frame >= frames_pushed) begin
        $display("  got %s", beat_text(beat));
        bench_fail($sformatf("output beat with no frame expected (after frame %0d)", current_frame - 1));
      end
      if (current_beat >= frame_length[current_frame]) begin
        frame_finished("absent");
        continue;
      end
      expected = expect_memory[frame_first[current_frame] + current_beat];
      if (beat == expected) break;
      if (frame_mode[current_frame] == MODE_WHOLE) mismatch(beat);
      if (current_beat > 0 && frame_mode[current_frame] != MODE_CUT) mismatch(beat);
      if (current_beat > 0 && !beat[65]) mismatch(beat);
      frame_finished(current_beat > 0 ? "cut" : "absent");
    end
    current_beat++;
    if (frame_stall_cycles[current_frame] != 0 && current_beat == frame_stall_beat[current_frame] + 1) begin
      stall_left = frame_stall_cycles[current_frame];
    end
    if (reset_armed && reset_trigger == TRIGGER_OUTPUT && current_frame == reset_frame && current_beat == reset_beat + 1) begin
      output_mark_hit = 1'b1;
    end
    if (current_beat == frame_length[current_frame]) begin
      frame_done_cycle[current_frame] = core_cycles;
      frame_finished("whole");
    end
    if (held_pending) begin
      held_pending = 1'b0;
      purge_old_frames();
    end
  endtask

  always @(posedge clk_disp) begin
    if (ready_pinned) ready_pinned = 1'b0;
    if (checks_on && m_axis_tvalid && m_axis_tready) begin
      last_activity = core_cycles;
      take_beat({m_axis_tuser, m_axis_tlast, m_axis_tdata});
    end
    if (old_window > 0) begin
      old_window--;
      if (old_window == 0) old_window_closing = 1'b1;
    end
  end

  // RESET EFFECTS ON THE EXPECTATION
  // Beats taken in the first CLEAR_EDGES clk_disp edges after a core reset
  // may still continue the cut frame. The beat offered after them must be the
  // next one taken.
  task automatic core_reset_starts();
    epoch++;
    for (int index = current_frame; index < frames_pushed; index++) frame_mode[index] = MODE_CUT;
    held_pending = 1'b0;
    if (reset_kind & KIND_DISP) begin
      old_window = 0;
      purge_old_frames();
    end else begin
      old_window = CLEAR_EDGES;
    end
  endtask

  always @(negedge clk_disp) begin
    if (old_window_closing) begin
      old_window_closing = 1'b0;
      held_pending = rst_disp_n && m_axis_tvalid;
      held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (!held_pending) purge_old_frames();
    end
  end

  task automatic disp_reset_starts();
    if (current_frame < frames_pushed && current_beat > 0) frame_finished("cut");
    if (held_pending || old_window > 0 || old_window_closing) begin
      held_pending = 1'b0;
      old_window = 0;
      old_window_closing = 1'b0;
      purge_old_frames();
    end
  endtask

  // A frame whose R(0) was taken before the display side left reset may have
  // written its first beat into the emptied FIFO, so it may be dropped whole.
  task automatic disp_reset_ends();
    for (int index = current_frame; index < frames_pushed; index++) begin
      if (frame_r0_seen[index] && frame_mode[index] == MODE_WHOLE) frame_mode[index] = MODE_OPTIONAL;
    end
  endtask

  // RESET CONTROL
  task automatic wait_until(realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // A reset edge is kept 0.3 ns clear of every clock edge, because the bench
  // samples both streams at the clock edges.
  task automatic clear_of_clock_edges();
    while ($realtime - core_edge_at < 0.3 || $realtime - core_edge_at > core_half_ns - 0.6
           || $realtime - disp_edge_at < 0.3 || $realtime - disp_edge_at > DISP_PERIOD_NS / 2.0 - 0.6) begin
      #0.1;
    end
  endtask

  initial begin
    longint core_release_ps;
    longint disp_release_ps;
    realtime asserted_at;
    forever begin
      wait (reset_armed);
      if (reset_trigger == TRIGGER_INPUT) wait (accepted_beats >= reset_target);
      if (reset_trigger == TRIGGER_OUTPUT) begin
        wait (output_mark_hit);
        #(real'(reset_offset_ps) / 1000.0);
      end
      clear_of_clock_edges();
      $display("reset %s asserted at %0.3f ns, frame %0d beat %0d", reset_kind == 3 ? "both" : reset_kind == 1 ? "core" : "disp",
               $realtime, current_frame, current_beat);

      if (reset_kind & KIND_CORE) begin
        core_reset_starts();
        rst_core_n = 1'b0;
        core_abort = 1'b1;
      end
      if (reset_kind & KIND_DISP) begin
        disp_reset_starts();
        rst_disp_n = 1'b0;
      end
      if (reset_kind == (KIND_CORE | KIND_DISP)) both_resets++;
      else if (reset_kind == KIND_CORE) core_resets++;
      else disp_resets++;
      reset_asserted = 1'b1;
      asserted_at = $realtime;

      #0.1;
      if ((reset_kind & KIND_CORE) && s_axis_tready) bench_fail("s_axis_tready high after rst_core_n fell");
      if ((reset_kind & KIND_DISP) && m_axis_tvalid) bench_fail("m_axis_tvalid high after rst_disp_n fell");

      core_release_ps = (reset_kind & KIND_CORE) ? reset_core_ps : 0;
      disp_release_ps = (reset_kind & KIND_DISP) ? reset_disp_ps : 0;
      if (reset_kind == KIND_CORE || (reset_kind == (KIND_CORE | KIND_DISP) && core_release_ps <= disp_release_ps)) begin
        wait_until(asserted_at + real'(core_release_ps) / 1000.0);
        rst_core_n = 1'b1;
      end
      if (reset_kind & KIND_DISP) begin
        wait_until(asserted_at + real'(disp_release_ps) / 1000.0);
        release_display();
      end
      if (!rst_core_n) begin
        wait_until(asserted_at + real'(core_release_ps) / 1000.0);
        rst_core_n = 1'b1;
      end
      reset_armed = 1'b0;
      output_mark_hit = 1'b0;
    end
  end

  // The first clk_disp edge after the release sees m_axis_tready toggled.
  task automatic release_display();
    disp_reset_ends();
    rst_disp_n = 1'b1;
    if (ready_toggle_at_release) begin
      m_axis_tready = !m_axis_tready;
      ready_pinned = 1'b1;
    end
  endtask

  // PROGRAM
  task automatic wait_output();
    while (current_frame < frames_pushed) begin
      @(posedge clk_disp);
    end
  endtask

  task automatic check_throughput(int unsigned width, int unsigned height, bit figures);
    longint cycles;
    longint pixels;
    longint points;
    longint formula;
    real scaled_limit;
    if (count_start < 0 || frames_pushed == 0) bench_fail("throughput: no marked frame");
    cycles = frame_done_cycle[frames_pushed - 1] - count_start;
    pixels = width * height;
    points = pixels / 1024;
    formula = 209 + 2416 * points + (MULTIPLIERS == 10 ? 2 : 4) * pixels + height + 300;
    scaled_limit = (4.8e6 + 0.4e6 * real'(10 - MULTIPLIERS)) * real'(pixels) / 1048576.0;
    $display("frame %0dx%0d took %0d core cycles: formula limit %0d, scaled limit %0.0f, %0.0f at 1024x1024", width, height,
             cycles, formula, scaled_limit, real'(cycles) * 1048576.0 / real'(pixels));
    if (figures) begin
      $display("FIGURE frame_cycles %0d", cycles);
      $display("FIGURE frame_pixels %0d", pixels);
      $display("FIGURE multipliers %0d", MULTIPLIERS);
    end
    if (cycles > formula) bench_fail($sformatf("frame took %0d cycles, above the limit %0d", cycles, formula));
    if (real'(cycles) > scaled_limit) bench_fail($sformatf("frame took %0d cycles, above its scaled limit %0.0f", cycles,
                                                           scaled_limit));
  endtask

  task automatic run_program();
    logic [167:0] line;
    int unsigned code;
    int unsigned arguments [5];
    for (int pc = 0; pc < PROGRAM_DEPTH; pc++) begin
      line = program_memory[pc];
      code = line[167:160];
      for (int index = 0; index < 5; index++) arguments[index] = line[32 * (4 - index) +: 32];
      case (code)
        OP_SEND: send_range(arguments[0], arguments[1]);
        OP_EXPECT: begin
          if (frames_pushed == FRAME_DEPTH) bench_fail("too many frames");
          frame_first[frames_pushed] = arguments[0];
          frame_length[frames_pushed] = arguments[1];
          frame_mode[frames_pushed] = arguments[2];
          frame_words[frames_pushed] = arguments[4] / 4;
          frame_epoch[frames_pushed] = epoch;
          frame_r0_seen[frames_pushed] = 1'b0;
          r0_watch_frame = frames_pushed;
          r0_watch_index = arguments[3];
          frames_pushed++;
        end
        OP_GAPS: gap_permille = arguments[0];
        OP_READY: begin
          ready_mode = arguments[0];
          ready_high_max = arguments[1];
          ready_low_max = arguments[2];
        end
        OP_WAIT_OUTPUT: wait_output();
        OP_MARK: count_armed = 1'b1;
        OP_THROUGHPUT: check_throughput(arguments[0], arguments[1], arguments[2] != 0);
        OP_RESET: begin
          if (reset_armed) bench_fail("program arms a reset while one is pending");
          reset_kind = arguments[0] & 3;
          reset_trigger = (arguments[0] >> 4) & 3;
          ready_toggle_at_release = arguments[0][8];
          reset_core_ps = arguments[1];
          reset_disp_ps = arguments[2];
          reset_target = accepted_beats + arguments[3];
          reset_frame = arguments[3] >> 16;
          reset_beat = arguments[3] & 16'hffff;
          reset_offset_ps = arguments[4] * beat_period_ps / 8;
          reset_asserted = 1'b0;
          output_mark_hit = 1'b0;
          reset_armed = 1'b1;
        end
        OP_WAIT_RESET: begin
          wait (reset_asserted);
          core_abort = 1'b0;
        end
        OP_WAIT_RELEASE: begin
          wait (!reset_armed);
          core_abort = 1'b0;
        end
        OP_STALL: begin
          frame_stall_beat[arguments[0]] = arguments[1];
          frame_stall_cycles[arguments[0]] = arguments[2];
        end
        OP_LIMIT: cycle_limit = core_cycles + arguments[0];
        OP_HOLD: begin
          hold_frame = arguments[0];
          hold_index = arguments[1];
        end
        OP_PAUSE: repeat (arguments[0]) @(negedge clk_core);
        OP_TEST_MODE: begin
          test_mode = arguments[0][0];
          $display("test_mode %0d", test_mode);
        end
        OP_END: return;
        default: bench_fail($sformatf("unknown program code %0d at line %0d", code, pc));
      endcase
    end
    bench_fail("program has no end");
  endtask

  task automatic load_case(string suffix, output string path);
    int handle;
    path = {"tests/cases/", test_name, suffix};
    handle = $fopen(path, "r");
    if (handle == 0) bench_fail({"cannot read ", path});
    $fclose(handle);
  endtask

  task automatic read_case();
    string path;
    for (int index = 0; index < PROGRAM_DEPTH; index++) program_memory[index] = '0;
    for (int index = 0; index < FRAME_DEPTH; index++) begin
      frame_stall_beat[index] = 0;
      frame_stall_cycles[index] = 0;
    end

    load_case(".program.hex", path);
    $readmemh(path, program_memory);
    load_case(".stream.hex", path);
    $readmemh(path, stream_memory);
    load_case(".expect.hex", path);
    $readmemh(path, expect_memory);
    $display("test %s, seed %0d, MULTIPLIERS %0d, clk_core %0.3f ns, clk_disp %0.3f ns", test_name, seed, MULTIPLIERS,
             core_period_ns, DISP_PERIOD_NS);
  endtask

  task automatic run_case();
    run_program();
    wait_output();
    s_axis_tvalid = 1'b0;
    repeat (QUIET_CYCLES) @(posedge clk_disp);
    if (m_axis_tvalid) bench_fail("m_axis_tvalid high after the last expected beat");

    $display("SUMMARY test=%s frames %0d: %0d whole, %0d cut, %0d absent; %0d beats checked; %0d input beats; resets: %0d core, %0d display, %0d both; %0d core cycles",
             test_name, frames_pushed, frames_whole, frames_cut, frames_absent, beats_checked, accepted_beats - case_first_beat,
             core_resets, disp_resets, both_resets, core_cycles - case_first_cycle);
  endtask

  // A second case (+then=NAME) starts from the drained block with the bench's
  // settings and frame records of a fresh run, so its frame numbers are those
  // of its generator. Its own program resets the block if it needs to.
  task automatic restart_records();
    frames_pushed = 0;
    current_frame = 0;
    current_beat = 0;
    epoch = 0;
    frames_whole = 0;
    frames_cut = 0;
    frames_absent = 0;
    beats_checked = 0;
    core_resets = 0;
    disp_resets = 0;
    both_resets = 0;
    count_start = -1;
    cycle_limit = 0;
    r0_watch_frame = -1;
    hold_frame = -1;
    case_first_beat = accepted_beats;
    case_first_cycle = core_cycles;
    gap_permille = 0;
    ready_mode = 0;
    test_mode = 1'b0;
  endtask

  // MAIN
  initial begin
    string next_name;
    rst_core_n = 1'b1;
    rst_disp_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) bench_fail("no +test=NAME given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    source_random = 32'h9e3779b9 ^ seed;
    sink_random = 32'h7f4a7c15 ^ (seed * 32'd2654435761);
    if (source_random == 0) source_random = 1;
    if (sink_random == 0) sink_random = 1;
    read_case();

    // First reset of both domains, long enough for either clock
    #2;
    rst_core_n = 1'b0;
    rst_disp_n = 1'b0;
    checks_on = 1'b1;
    #150;
    rst_core_n = 1'b1;
    #17;
    rst_disp_n = 1'b1;
    repeat (4) @(negedge clk_core);
    run_case();

    if ($value$plusargs("then=%s", next_name)) begin
      test_name = next_name;
      restart_records();
      read_case();
      run_case();
    end
    $display("BENCH PASS");
    $finish;
  end

  // AXI4-STREAM RULES
  m_axis_held : assert property (@(posedge clk_disp) disable iff (!rst_disp_n || !checks_on)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast) && $stable(m_axis_tuser))
    else $error("m_axis beat changed or withdrawn before it was taken");

  input_closed_in_reset : assert property (@(posedge clk_core) disable iff (!checks_on) !rst_core_n |-> !s_axis_tready)
    else $error("s_axis_tready high while rst_core_n is low");

  output_closed_in_reset : assert property (@(posedge clk_disp) disable iff (!checks_on) !rst_disp_n |-> !m_axis_tvalid)
    else $error("m_axis_tvalid high while rst_disp_n is low");

endmodule
