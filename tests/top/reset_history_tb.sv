module reset_history_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 16;
  localparam int PROBE_LINES = 3;
  localparam int PROBE_CYCLES = 300;
  localparam int ROUNDS = 48;
  localparam int STALL_LIMIT = 600;
  localparam int WATCHDOG_CYCLES = 120000;

  typedef enum {STALLED, IDLE, MID_LINE, TWICE} history_e;

  logic        clk = 1'b0;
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

  real period_ns = 0.7407;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // run state
  int          seed = 1;
  logic [31:0] random_state;
  int          cycle = 0;
  int          errors = 0;
  bit          in_taken;
  int          ready_percent = 100;
  bit          ready_pattern = 1'b0;
  logic [31:0] trace;

  // probe record
  logic [82:0] reference [PROBE_CYCLES];
  bit          recording = 1'b0;
  bit          have_reference = 1'b0;
  bit          data_seen;
  int          probe_cycle;
  int          probe_beats;
  int          probe_lasts;
  int          probe_rounds = 0;
  int          compared_cycles = 0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int span);
    return int'(next_random() % 32'(span));
  endfunction

  task automatic fail(input string reason);
    errors++;
    if (errors <= 10)
      $display("error: %s (cycle %0d)", reason, cycle);
  endtask

  // every port in every cycle goes into the trace, valid or not, with unknown bits apart
  function automatic logic [31:0] fold(logic [31:0] hash, logic [31:0] word);
    logic [31:0] ones;
    logic [31:0] unknown;

    for (int k = 0; k < 32; k++) begin
      ones[k] = word[k] === 1'b1;
      unknown[k] = $isunknown(word[k]);
    end
    hash = (hash ^ ones) * 32'h0100_0193;
    return (hash ^ unknown) * 32'h0100_0193;
  endfunction

  task automatic record_cycle();
    logic [82:0] seen;

    trace = fold(trace, {rst_n, s_axis_tvalid, s_axis_tready, s_axis_tlast, s_axis_tuser, m_axis_tvalid, m_axis_tready,
                         m_axis_tlast, scan_out, 8'd0});
    trace = fold(trace, m_axis_tdata[31:0]);
    trace = fold(trace, m_axis_tdata[63:32]);
    trace = fold(trace, {16'd0, m_axis_tdata[79:64]});
    if (!recording || probe_cycle >= PROBE_CYCLES)
      return;

    // the head register holds the last beat of the history until the first new one loads
    data_seen |= m_axis_tvalid;
    seen = {s_axis_tready, m_axis_tvalid, m_axis_tvalid & m_axis_tlast, data_seen ? m_axis_tdata : 80'd0};
    if (!have_reference) begin
      reference[probe_cycle] = seen;
    end else begin
      compared_cycles++;
      if (seen !== reference[probe_cycle])
        fail($sformatf("probe cycle %0d after release: ready %b valid %b last %b data %h, first probe gave %b %b %b %h",
                       probe_cycle, seen[82], seen[81], seen[80], seen[79:0],
                       reference[probe_cycle][82], reference[probe_cycle][81], reference[probe_cycle][80],
                       reference[probe_cycle][79:0]));
    end

    if (m_axis_tvalid && m_axis_tready) begin
      probe_beats++;
      probe_lasts += int'(m_axis_tlast);
      if (m_axis_tlast != (probe_beats % BEATS == 0))
        fail($sformatf("probe beat %0d has tlast %b", probe_beats, m_axis_tlast));
    end
    probe_cycle++;
  endtask

  // one clock: inputs are set, outputs are those of this cycle
  task automatic tick();
    if (ready_pattern)
      m_axis_tready = (probe_cycle % 11) >= 3;
    else
      m_axis_tready = pick(100) < ready_percent;
    in_taken = s_axis_tvalid && s_axis_tready;
    record_cycle();
    @(negedge clk);
    cycle++;
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("watchdog after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic idle(input int cycles);
    s_axis_tvalid = 1'b0;
    repeat (cycles) tick();
  endtask

  // a beat is held until taken
  task automatic send(input logic [95:0] data, input bit user, input bit last);
    int waited;

    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    waited = 0;
    do begin
      tick();
      waited++;
    end while (!in_taken && waited < STALL_LIMIT);
    s_axis_tvalid = 1'b0;
    if (!in_taken)
      fail("input beat not taken");
  endtask

  task automatic configure(input int width, input int leak, input int gain, input int floor);
    send({64'd0, 16'(width), 8'd0, 8'h01}, 1'b1, 1'b0);
    send({64'd0, 16'(leak), 8'd0, 8'h02}, 1'b1, 1'b0);
    send({64'd0, 16'(gain), 8'd0, 8'h03}, 1'b1, 1'b0);
    send({64'd0, 16'(floor), 8'd0, 8'h04}, 1'b1, 1'b1);
  endtask

  function automatic logic [95:0] pixels();
    logic [95:0] data;

    for (int k = 0; k < 8; k++)
      data[12*k +: 12] = 12'(next_random());
    return data;
  endfunction

  // random lines, with gaps, up to a given number of beats
  task automatic history_lines(input int lines, input int width, input int stop_after);
    int sent;

    sent = 0;
    for (int line = 0; line < lines; line++) begin
      for (int beat = 0; beat < width / 2; beat++) begin
        if (sent == stop_after)
          return;
        if (pick(8) == 0)
          idle(1 + pick(4));
        send(pixels(), 1'b0, beat == width / 2 - 1);
        sent++;
      end
    end
  endtask

  task automatic reset_for(input int cycles);
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    repeat (cycles) tick();
    rst_n = 1'b1;
  endtask

  // output held back until the input stage stands still, so the pipeline is stopped
  task automatic stop_pipeline();
    int low;
    int waited;

    ready_percent = 0;
    low = 0;
    waited = 0;
    while (low < 4 && waited < STALL_LIMIT) begin
      tick();
      low = s_axis_tready ? 0 : low + 1;
      waited++;
    end
    if (low < 4)
      fail("pipeline did not stop with m_axis_tready low");
    idle(pick(6));
  endtask

  task automatic history(input history_e kind);
    int width;

    width = 32 + 4 * pick(9);
    ready_percent = 50 + pick(51);
    idle(pick(4));
    configure(width, 1 + pick(5), pick(256), 1 + pick(4000));
    case (kind)
      STALLED: begin
        history_lines(1 + pick(2), width, 1 << 30);
        stop_pipeline();
        reset_for(1 + pick(6));
      end
      IDLE: begin
        history_lines(1 + pick(2), width, 1 << 30);
        ready_percent = 100;
        idle(80 + pick(40));
        reset_for(1 + pick(6));
      end
      MID_LINE: begin
        history_lines(2, width, 4 + pick(width - 4));
        reset_for(1 + pick(6));
      end
      TWICE: begin
        history_lines(1 + pick(2), width, 1 << 30);
        stop_pipeline();
        reset_for(1 + pick(3));
        idle(pick(4));
        reset_for(1 + pick(3));
      end
    endcase
  endtask

  // the same lines after every reset, timed from its release
  task automatic probe();
    random_state = 32'h5eed_0001;
    recording = 1'b1;
    ready_pattern = 1'b1;
    data_seen = 1'b0;
    probe_cycle = 0;
    probe_beats = 0;
    probe_lasts = 0;

    idle(3);
    configure(32, 3, 24, 40);
    for (int line = 0; line < PROBE_LINES; line++)
      for (int beat = 0; beat < BEATS; beat++)
        send(pixels(), 1'b0, beat == BEATS - 1);
    while (probe_cycle < PROBE_CYCLES)
      idle(1);

    if (probe_beats != PROBE_LINES * BEATS || probe_lasts != PROBE_LINES)
      fail($sformatf("probe gave %0d beats and %0d lasts", probe_beats, probe_lasts));
    recording = 1'b0;
    ready_pattern = 1'b0;
    have_reference = 1'b1;
    probe_rounds++;
  endtask

  initial begin
    history_e kind;

    void'($value$plusargs("seed=%d", seed));
    trace = 32'h811c_9dc5;

    ready_percent = 100;
    idle(2);
    reset_for(4);
    probe();

    for (int round = 1; round < ROUNDS; round++) begin
      random_state = 32'h9e37_79b9 ^ (32'(seed) << 8) ^ 32'(round);
      kind = history_e'(round % 4);
      history(kind);
      probe();
      $display("round %0d %s trace %h", round, kind.name(), trace);
    end

    $display("%0d probes after reset, %0d cycles compared, %0d errors", probe_rounds, compared_cycles, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
