module sutlej_mdr_tb #(
  parameter int LANES = 1
);

  timeunit 1ns;
  timeprecision 1ps;

  // port timing, with the reset figures counted from the edge that first samples the new level of rst_n
  localparam int LATENCY = (LANES == 2) ? 40 : 42;
  localparam int READY_LOW = 0;
  localparam int RESET_EFFECT = 3;
  localparam int RESET_TO_READY = 3;
  localparam int READ_OFFSET = 3;
  localparam int BEAT_SPACING = (LANES == 2) ? 1 : 2;

  // bench limits
  localparam int MAX_LINES = 1 << 17;
  localparam int MIN_READ_STALLS = 12;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int DRAIN_CYCLES = 128;
  localparam int LONG_STALL_MIN = 100;
  localparam int LONG_STALL_SPAN = 200;
  localparam int PHASE_SWEEP = 12;
  localparam int CALM_CYCLES = LATENCY + 8;
  localparam int AIMS_PER_BURST = 3;
  localparam int MIN_AFTER_STALL_CHECKS = 6;
  localparam real MIN_THROUGHPUT = 0.999;

  typedef enum {GAP, OFFER, SETTLE, RESET_LOW, FINISHED} driver_state_e;
  typedef enum {RUNNING, RESET_HELD, RESET_RELEASED} reset_phase_e;
  typedef enum {STEADY, CALM, STORM, ARMED, AIMED} stall_mode_e;

  logic        clk = 1'b1;
  logic        rst_n = 1'b0;
  logic [95:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [79:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sutlej_mdr dut (
    .clk,
    .rst_n,
    .s_axis_tdata,
    .s_axis_tvalid,
    .s_axis_tready,
    .s_axis_tlast,
    .s_axis_tuser,
    .m_axis_tdata,
    .m_axis_tvalid,
    .m_axis_tready,
    .m_axis_tlast,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // drives of the next cycle, and the outputs seen in this one
  logic        next_rst_n = 1'b0;
  logic        next_tvalid = 1'b0;
  logic [95:0] next_tdata = '0;
  logic        next_tuser = 1'b0;
  logic        next_tlast = 1'b0;
  logic        next_out_ready = 1'b1;
  logic        in_ready = 1'b0;
  logic        out_valid = 1'b0;
  logic [79:0] out_data = '0;
  logic        out_last = 1'b0;

  // case files
  logic [107:0] stimulus [MAX_LINES];
  logic [107:0] expected [MAX_LINES];
  bit           even_beat [MAX_LINES];
  int           accept_cycle [MAX_LINES];

  string test_name;
  string case_dir;
  int    seed;
  int    stall_percent;
  real   period_ns;
  bit    initial_reset_has_break;

  // run state
  int            cycle;
  logic [31:0]   random_state;
  driver_state_e driver_state;
  reset_phase_e  reset_phase;
  int            event_index;
  int            idle_left;
  int            reset_left;
  int            settle_left;
  int            reset_fall;
  int            reset_rise;
  int            skip_at [8];
  int            skip_head;
  int            skip_tail;
  bit            accepted;

  // output checking
  int          expected_position;
  bit          head_seen;
  bit          hold_pending;
  logic [79:0] hold_data;
  logic        hold_last;
  int          output_beats;
  int          skipped_beats;
  int          first_output;
  int          last_output;

  // latency
  int last_stall;
  bit stall_since_check;
  int latency_checks;
  int back_to_back_checks;
  int after_stall_checks;
  int measured_latency;
  int measured_reset_to_ready;
  int measured_ready_low;
  bit fall_watch;

  // stall generation
  stall_mode_e stall_mode;
  bit          random_stalls;
  bit          long_reset_stalls;
  int          stall_threshold;
  int          stall_left;
  int          ready_low_until;
  int          calm_until;
  int          storm_until;
  int          targeted_start;
  int          targeted_length;
  int          aims_left;
  int          episode;
  int          sweep_phase;
  logic [63:0] ready_history;
  logic [63:0] even_history;
  logic [63:0] stall_history;
  logic [63:0] fresh_history;
  int          last_fresh;
  int          aims_in_phase;
  int          aims_out_of_phase;
  int          read_stalls;
  int          stall_cycles;

  // progress
  bit failed;
  int stuck_cycles;
  int drain_left;
  int accepted_beats;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int stimulus_gap(int index);
    return int'(stimulus[index][107:100]);
  endfunction

  function automatic bit is_end(logic [107:0] line);
    return line[99];
  endfunction

  function automatic bit is_reset(logic [107:0] line);
    return line[98];
  endfunction

  function automatic int expected_index(int position);
    return int'(expected[position][107:84]);
  endfunction

  function automatic bit expected_end(int position);
    return expected[position][83];
  endfunction

  function automatic bit expected_break(int position);
    return expected[position][82];
  endfunction

  function automatic bit expected_last(int position);
    return expected[position][80];
  endfunction

  function automatic string lanes_text(logic [79:0] data);
    return $sformatf("mean %h var %h | mean %h var %h",
                     data[15:0], data[39:16], data[55:40], data[79:56]);
  endfunction

  task automatic fail(input string reason);
    failed = 1'b1;
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    $error("%s", reason);
    $finish;
  endtask

  // plusargs and case files
  task automatic load_cases();
    string in_path;
    string out_path;
    int    resets;
    int    breaks;
    int    beat_in_line;
    int    in_end;
    int    out_end;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = (test_name == "stalls") ? 20 : (test_name == "random") ? 15 : 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;

    for (int i = 0; i < MAX_LINES; i++) begin
      stimulus[i] = '1;
      expected[i] = '1;
      even_beat[i] = 1'b0;
      accept_cycle[i] = -1;
    end
    in_path = $sformatf("%s/%s.in.hex", case_dir, test_name);
    out_path = $sformatf("%s/%s.out.hex", case_dir, test_name);
    $readmemh(in_path, stimulus);
    $readmemh(out_path, expected);
    if (&stimulus[0])
      fail($sformatf("cannot read %s", in_path));
    if (&expected[0])
      fail($sformatf("cannot read %s", out_path));
    if (!is_reset(stimulus[0]) || is_end(stimulus[0]))
      fail($sformatf("%s does not begin with a reset", in_path));

    // stimulus summary
    resets = 0;
    in_end = -1;
    for (int i = 0; i < MAX_LINES && in_end < 0; i++) begin
      if (is_end(stimulus[i]))
        in_end = i;
      else if (is_reset(stimulus[i]))
        resets++;
    end
    if (in_end < 0)
      fail($sformatf("%s has no end line", in_path));

    // beat parity within each line, from the expected stream
    breaks = 0;
    beat_in_line = 0;
    out_end = -1;
    for (int k = 0; k < MAX_LINES && out_end < 0; k++) begin
      if (expected_end(k)) begin
        out_end = k;
      end else if (expected_break(k)) begin
        breaks++;
        beat_in_line = 0;
      end else begin
        if (expected_index(k) >= in_end || is_reset(stimulus[expected_index(k)]) ||
            stimulus[expected_index(k)][97])
          fail($sformatf("%s line %0d names in line %0d, which is no pixel beat",
                         out_path, k, expected_index(k)));
        even_beat[expected_index(k)] = beat_in_line % 2 == 0;
        beat_in_line = expected_last(k) ? 0 : beat_in_line + 1;
      end
    end
    if (out_end < 0)
      fail($sformatf("%s has no end line", out_path));
    if (breaks == resets)
      initial_reset_has_break = 1'b1;
    else if (breaks == resets - 1)
      initial_reset_has_break = 1'b0;
    else
      fail($sformatf("%0d segment breaks for %0d resets", breaks, resets));

    $display("case %s: %0d input lines, %0d expected beats, %0d resets, stall %0d%%, seed %0d",
             test_name, in_end, out_end - breaks, resets, stall_percent, seed);
  endtask

  task automatic setup_run();
    real low_fraction;

    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0)
      random_state = 32'h1;

    random_stalls = stall_percent > 0;
    stall_mode = (test_name == "stalls") ? CALM : STEADY;
    long_reset_stalls = test_name == "reset_stall";
    low_fraction = real'(stall_percent) / 100.0;
    if (low_fraction > 0.9)
      low_fraction = 0.9;
    stall_threshold = int'(65536.0 * low_fraction / (6.5 * (1.0 - low_fraction)));

    cycle = 0;
    driver_state = RESET_LOW;
    reset_phase = RESET_HELD;
    event_index = 0;
    reset_left = (stimulus[0][7:0] == 0) ? 0 : int'(stimulus[0][7:0]) - 1;
    reset_fall = 0;
    reset_rise = -1;
    skip_head = 0;
    skip_tail = 0;
    if (initial_reset_has_break) begin
      skip_at[0] = RESET_EFFECT + 1;
      skip_tail = 1;
    end

    expected_position = 0;
    head_seen = 1'b0;
    hold_pending = 1'b0;
    output_beats = 0;
    skipped_beats = 0;
    first_output = -1;
    last_output = -1;
    last_stall = -1;
    stall_since_check = 1'b0;
    latency_checks = 0;
    back_to_back_checks = 0;
    after_stall_checks = 0;
    measured_latency = -1;
    measured_reset_to_ready = -1;
    measured_ready_low = -1;
    fall_watch = 1'b0;

    stall_left = 0;
    ready_low_until = 0;
    calm_until = RESET_TO_READY + CALM_CYCLES;
    storm_until = 0;
    targeted_start = -1;
    aims_left = 0;
    episode = 0;
    sweep_phase = 0;
    ready_history = '0;
    even_history = '0;
    stall_history = '0;
    fresh_history = '0;
    last_fresh = -1;
    aims_in_phase = 0;
    aims_out_of_phase = 0;
    read_stalls = 0;
    stall_cycles = 0;
    stuck_cycles = 0;
    drain_left = -1;
    accepted_beats = 0;
  endtask

  // clock
  initial begin
    int high_ps;
    int low_ps;

    load_cases();
    setup_run();
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(high_ps) / 1000.0) clk = 1'b0;
      #(real'(low_ps) / 1000.0) clk = 1'b1;
    end
  end

  // inputs change and outputs are sampled at the falling edge, away from every register's clock edge
  always @(negedge clk) begin
    in_ready = s_axis_tready;
    out_valid = m_axis_tvalid;
    out_data = m_axis_tdata;
    out_last = m_axis_tlast;
    rst_n = next_rst_n;
    s_axis_tvalid = next_tvalid;
    s_axis_tdata = next_tdata;
    s_axis_tuser = next_tuser;
    s_axis_tlast = next_tlast;
    m_axis_tready = next_out_ready;
  end

  // input side
  task automatic drive_idle();
    next_tvalid = 1'b0;
    next_tdata = {next_random(), next_random(), next_random()};
    next_tuser = next_random() % 2 == 0;
    next_tlast = next_random() % 2 == 0;
  endtask

  task automatic start_reset();
    int length;

    length = int'(stimulus[event_index][7:0]);
    next_rst_n = 1'b0;
    reset_left = (length == 0) ? 0 : length - 1;
    driver_state = RESET_LOW;
    reset_phase = RESET_HELD;
    reset_fall = cycle + 1;
    skip_at[skip_tail % 8] = reset_fall + RESET_EFFECT + 1;
    skip_tail++;
  endtask

  // decides the drive of the next cycle for the event at event_index
  task automatic continue_event();
    logic [107:0] line;

    line = stimulus[event_index];
    if (idle_left > 0) begin
      idle_left--;
      driver_state = GAP;
      drive_idle();
    end else if (is_end(line)) begin
      driver_state = FINISHED;
      drive_idle();
    end else if (is_reset(line)) begin
      drive_idle();
      if (long_reset_stalls) begin
        settle_left = LONG_STALL_MIN + int'(next_random() % LONG_STALL_SPAN);
        ready_low_until = cycle + 1 + settle_left + int'(line[7:0]) + LONG_STALL_MIN +
                          int'(next_random() % LONG_STALL_SPAN);
        driver_state = SETTLE;
      end else begin
        start_reset();
      end
    end else begin
      next_tvalid = 1'b1;
      next_tdata = line[95:0];
      next_tuser = line[97];
      next_tlast = line[96];
      driver_state = OFFER;
    end
  endtask

  task automatic begin_event();
    idle_left = stimulus_gap(event_index);
    // rst_n must rise for at least one cycle between two resets
    if (is_reset(stimulus[event_index]) && driver_state == RESET_LOW && idle_left == 0)
      idle_left = 1;
    continue_event();
  endtask

  task automatic drive_input();
    case (driver_state)
      OFFER: begin
        if (accepted) begin
          event_index++;
          begin_event();
        end
      end
      GAP: begin
        continue_event();
      end
      SETTLE: begin
        if (settle_left > 0)
          settle_left--;
        else
          start_reset();
      end
      RESET_LOW: begin
        if (reset_left > 0) begin
          reset_left--;
        end else begin
          next_rst_n = 1'b1;
          reset_phase = RESET_RELEASED;
          reset_rise = cycle + 1;
          event_index++;
          begin_event();
        end
      end
      default: begin
        drive_idle();
      end
    endcase
  endtask

  task automatic monitor_input();
    accepted = s_axis_tvalid && in_ready;
    if (accepted) begin
      accept_cycle[event_index] = cycle;
      accepted_beats++;
      stuck_cycles = 0;
    end

    // aim a stall at this beat's read, or sweep the phases around it
    if (accepted && even_beat[event_index] && stall_mode == ARMED && stall_left == 0 && m_axis_tready &&
        last_stall < cycle - 1) begin
      if (next_random() % 4 == 0) begin
        targeted_start = cycle + 1 + sweep_phase;
        targeted_length = 1 + int'(next_random() % 12);
        sweep_phase = (sweep_phase + 1) % PHASE_SWEEP;
        stall_mode = AIMED;
      end else if (LANES == 2) begin
        targeted_start = cycle + READ_OFFSET - 1;
        targeted_length = 1 + int'(next_random() % 4);
        stall_mode = AIMED;
        aims_in_phase++;
      end else if (last_fresh == cycle - 1) begin
        targeted_start = cycle + READ_OFFSET - 2;
        targeted_length = 2 + int'(next_random() % 4);
        stall_mode = AIMED;
        aims_in_phase++;
      end else if (last_fresh == cycle - 2) begin
        aims_out_of_phase++;
      end
    end
  endtask

  // stalls that stop the pipeline in the cycle after a column-sum read, seen from the ports
  task automatic count_read_stalls();
    localparam int AFTER_READ = READ_OFFSET + 1;

    ready_history = {ready_history[62:0], in_ready};
    even_history = {even_history[62:0], accepted && even_beat[event_index]};
    stall_history = {stall_history[62:0], !m_axis_tready};
    fresh_history = {fresh_history[62:0], last_fresh == cycle};
    if (reset_phase != RUNNING || !even_history[AFTER_READ])
      return;

    // at two lanes s_axis_tready shows every advancing cycle
    if (LANES == 2 && &ready_history[AFTER_READ:1] && !ready_history[0])
      read_stalls++;

    // at one lane it shows every other one, so the stall must be the one that lowers advance exactly then
    if (LANES == 1 && ready_history[AFTER_READ - 2] && !ready_history[0] && stall_history[3:2] == 2'b11 &&
        stall_history[AFTER_READ + 1:4] == '0 && fresh_history[3])
      read_stalls++;
  endtask

  // reset sequence at the ports
  task automatic monitor_reset();
    int ready_after;

    if (reset_phase == RUNNING)
      return;

    // exact fall of s_axis_tready, where neither a stall nor the one-lane accept phase can have lowered it first
    if (cycle == reset_fall && cycle > 0)
      fall_watch = LANES == 2 && in_ready && last_stall < cycle - 1;
    if (last_stall >= reset_fall - 1)
      fall_watch = 1'b0;
    if (fall_watch && !in_ready) begin
      fall_watch = 1'b0;
      if (measured_ready_low < 0) begin
        measured_ready_low = cycle - reset_fall - 1;
        $display("s_axis_tready low from cycle %0d after rst_n is sampled low", measured_ready_low);
      end
      if (cycle - reset_fall - 1 != READY_LOW)
        fail($sformatf("s_axis_tready fell in cycle %0d after rst_n was sampled low, expected %0d",
                       cycle - reset_fall - 1, READY_LOW));
    end

    if (out_valid && cycle >= reset_fall + 1 + READY_LOW)
      fail($sformatf("m_axis_tvalid high in cycle %0d after rst_n was sampled low, expected low from cycle %0d",
                     cycle - reset_fall - 1, READY_LOW));
    if (out_last && cycle > reset_fall + RESET_EFFECT)
      fail($sformatf("m_axis_tlast high in cycle %0d after rst_n was sampled low, after the reset took effect",
                     cycle - reset_fall - 1));
    if (!in_ready || cycle < reset_fall + 1 + READY_LOW)
      return;
    if (reset_phase == RESET_HELD)
      fail($sformatf("s_axis_tready high in cycle %0d after rst_n was sampled low, with rst_n still low",
                     cycle - reset_fall - 1));
    ready_after = cycle - reset_rise - 1;
    if (measured_reset_to_ready < 0) begin
      measured_reset_to_ready = ready_after;
      $display("s_axis_tready high from cycle %0d after rst_n is sampled high", measured_reset_to_ready);
    end
    if (ready_after != RESET_TO_READY)
      fail($sformatf("s_axis_tready rose in cycle %0d after rst_n was sampled high, expected %0d",
                     ready_after, RESET_TO_READY));
    reset_phase = RUNNING;
  endtask

  // latency of the beat now at the head of the output
  task automatic check_latency();
    int beat;
    int accepted_at;
    int neighbour_at;
    int due;

    if (expected_end(expected_position) || expected_break(expected_position))
      return;
    beat = expected_index(expected_position);
    accepted_at = accept_cycle[beat];
    if (accepted_at < 0)
      fail($sformatf("output beat %0d appeared before in line %0d was accepted", expected_position, beat));
    // a stall in the cycle before the accept still lowers advance after it
    if (last_stall >= accepted_at - 1)
      return;

    // a beat leaves the window when its right neighbour arrives, or by itself after a line's last beat
    if (expected_last(expected_position)) begin
      neighbour_at = accepted_at + BEAT_SPACING;
    end else begin
      if (expected_end(expected_position + 1) || expected_break(expected_position + 1))
        return;
      neighbour_at = accept_cycle[expected_index(expected_position + 1)];
      if (neighbour_at < 0)
        fail($sformatf("output of in line %0d appeared before its right neighbour, in line %0d, was accepted",
                       beat, expected_index(expected_position + 1)));
    end
    due = neighbour_at - BEAT_SPACING + LATENCY;

    latency_checks++;
    if (neighbour_at == accepted_at + BEAT_SPACING) begin
      back_to_back_checks++;
      if (measured_latency < 0)
        measured_latency = cycle - accepted_at;
    end
    if (stall_since_check) begin
      after_stall_checks++;
      stall_since_check = 1'b0;
    end
    if (cycle != due)
      fail($sformatf("output of in line %0d first valid %0d cycles after its accept, %0d after its right neighbour's; expected %0d (LATENCY %0d)",
                     beat, cycle - accepted_at, cycle - neighbour_at, due - accepted_at, LATENCY));
  endtask

  task automatic skip_segment();
    while (!expected_end(expected_position) && !expected_break(expected_position)) begin
      expected_position++;
      skipped_beats++;
    end
    if (expected_break(expected_position))
      expected_position++;
    head_seen = 1'b0;
    hold_pending = 1'b0;
  endtask

  task automatic monitor_output();
    if (skip_head != skip_tail && cycle >= skip_at[skip_head % 8]) begin
      skip_segment();
      skip_head++;
    end
    if (cycle <= RESET_EFFECT)
      return;

    // stable while stalled
    if (hold_pending && !(reset_phase != RUNNING && cycle > reset_fall)) begin
      if (!out_valid)
        fail("m_axis_tvalid fell without a handshake");
      if (out_data != hold_data || out_last != hold_last)
        fail($sformatf("m_axis changed while stalled: %h tlast %0d, then %h tlast %0d",
                       hold_data, hold_last, out_data, out_last));
    end
    hold_pending = out_valid && !m_axis_tready;
    hold_data = out_data;
    hold_last = out_last;

    if (out_valid && !head_seen) begin
      head_seen = 1'b1;
      last_fresh = cycle;
      check_latency();
    end

    if (out_valid && m_axis_tready) begin
      if (expected_end(expected_position))
        fail($sformatf("output beat %0d beyond the expected stream: %h tlast %0d",
                       output_beats, out_data, out_last));
      if (expected_break(expected_position))
        fail($sformatf("output beat %0d beyond the segment that a reset ends: %h tlast %0d",
                       output_beats, out_data, out_last));
      if (out_data != expected[expected_position][79:0] || out_last != expected_last(expected_position))
        fail($sformatf("output beat %0d (expected line %0d, in line %0d): got %h tlast %0d (%s), expected %h tlast %0d (%s)",
                       output_beats, expected_position, expected_index(expected_position),
                       out_data, out_last, lanes_text(out_data),
                       expected[expected_position][79:0], expected_last(expected_position),
                       lanes_text(expected[expected_position][79:0])));
      if (first_output < 0)
        first_output = cycle;
      last_output = cycle;
      output_beats++;
      expected_position++;
      head_seen = 1'b0;
      stuck_cycles = 0;
    end

    if (!m_axis_tready) begin
      last_stall = cycle;
      stall_since_check = 1'b1;
      stall_cycles++;
    end
  endtask

  function automatic bit stall_chance();
    return random_stalls && int'(next_random() % 65536) < stall_threshold;
  endfunction

  // output ready
  task automatic drive_ready();
    int next;
    bit ready;

    next = cycle + 1;
    ready = 1'b1;
    if (drain_left >= 0) begin
      ready = 1'b1;
    end else if (next < ready_low_until || driver_state == SETTLE) begin
      ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      ready = 1'b0;
    end else begin
      // the stalls run keeps a calm window after each burst, so the beats after it get latency checks
      case (stall_mode)
        STEADY: begin
          if (stall_chance()) begin
            stall_left = int'(next_random() % 12);
            ready = 1'b0;
          end
        end
        CALM: begin
          if (next >= calm_until) begin
            stall_mode = (episode % 3 == 2) ? STORM : ARMED;
            episode++;
            storm_until = next + 40 + int'(next_random() % 60);
            aims_left = AIMS_PER_BURST;
          end
        end
        STORM: begin
          if (next >= storm_until) begin
            stall_mode = CALM;
            calm_until = next + CALM_CYCLES;
          end else if (stall_chance()) begin
            stall_left = int'(next_random() % 12);
            ready = 1'b0;
          end
        end
        AIMED: begin
          if (next >= targeted_start) begin
            stall_left = targeted_length - 1;
            ready = 1'b0;
            aims_left--;
            stall_mode = (aims_left > 0) ? ARMED : CALM;
            calm_until = next + stall_left + 1 + CALM_CYCLES;
          end
        end
        default: begin
        end
      endcase
    end
    next_out_ready = ready;
  endtask

  task automatic finish_run();
    real throughput;

    $display("cycles %0d, beats accepted %0d, output beats %0d, skipped at resets %0d, ready low %0d cycles",
             cycle, accepted_beats, output_beats, skipped_beats, stall_cycles);
    $display("latency checks %0d (back to back %0d, first after a stall %0d), stalls after a column-sum read %0d (aims %0d, out of phase %0d)",
             latency_checks, back_to_back_checks, after_stall_checks, read_stalls, aims_in_phase, aims_out_of_phase);
    $display("FIGURE cycles %0d", cycle);
    if (measured_latency >= 0)
      $display("FIGURE latency_cycles %0d", measured_latency);

    // throughput counts only with m_axis_tready held high
    if (test_name == "workload" && stall_cycles == 0) begin
      if (measured_latency < 0)
        fail("no back-to-back beat to measure the latency on");
      // the last beat stands for a whole beat spacing, not for one cycle
      throughput = real'(2 * output_beats) / (real'(LANES) * real'(last_output - first_output + BEAT_SPACING));
      $display("FIGURE positions_per_lane_cycle %.4f", throughput);
      if (throughput < MIN_THROUGHPUT)
        fail($sformatf("throughput %.4f positions per lane and cycle, below %.3f", throughput, MIN_THROUGHPUT));
    end
    if (test_name == "stalls") begin
      if (after_stall_checks < MIN_AFTER_STALL_CHECKS)
        fail($sformatf("only %0d latency checks on the first beat after a stall, %0d needed",
                       after_stall_checks, MIN_AFTER_STALL_CHECKS));
      // at one lane a stall can lower advance only in every other cycle, and that cycle may never follow a read
      if (LANES == 1 && aims_in_phase == 0 && aims_out_of_phase > 0)
        $display("no stall can stop the pipeline in the cycle after a column-sum read at this depth, because output beats leave in the other phase");
      else if (read_stalls < MIN_READ_STALLS)
        fail($sformatf("only %0d stalls in the cycle after a column-sum read, %0d needed",
                       read_stalls, MIN_READ_STALLS));
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge clk) begin
    monitor_input();
    monitor_reset();
    monitor_output();
    count_read_stalls();
    drive_input();
    drive_ready();

    // end of run and watchdog
    if (driver_state == GAP || driver_state == SETTLE || driver_state == RESET_LOW)
      stuck_cycles = 0;
    else
      stuck_cycles++;
    if (stuck_cycles > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: nothing moved for %0d cycles, at in line %0d (driver %s), expected line %0d next",
                     WATCHDOG_CYCLES, event_index, driver_state.name(), expected_position));
    if (drain_left < 0 && driver_state == FINISHED && reset_phase == RUNNING && expected_end(expected_position))
      drain_left = DRAIN_CYCLES;
    if (drain_left == 0)
      finish_run();
    else if (drain_left > 0)
      drain_left--;
    cycle++;
  end

endmodule
