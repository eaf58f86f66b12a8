module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 5;
  localparam int RESET_EFFECT = 3;
  localparam int IDLE_CYCLES = 12;
  localparam int STALL_CYCLES = 300;
  localparam int DRAIN_CYCLES = 400;
  localparam int WIDTH = 32;
  localparam int LINES = 3;
  localparam int BEATS_PER_LINE = WIDTH / 2;
  localparam int MAX_REPORTS = 10;
  localparam int BEATS = LINES * BEATS_PER_LINE;
  localparam int FILL_CYCLES = 150;
  localparam int HOLD_CYCLES = 60;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [95:0] s_axis_tdata = 'x;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'bx;
  logic        s_axis_tuser = 1'bx;
  logic [79:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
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

  always #0.5 clk = ~clk;

  // edges since rst_n was first sampled low
  int reset_edges = -1;

  always @(posedge clk) begin
    if (reset_edges >= 0)
      reset_edges <= reset_edges + 1;
    else if (rst_n === 1'b0)
      reset_edges <= 0;
  end

  // control outputs, once the reset has acted
  int          unknown_count = 0;
  int          output_beats = 0;
  int          output_lines = 0;
  int          phase = 0;
  logic [80:0] outputs [2][BEATS];

  always @(negedge clk) begin
    if (reset_edges >= RESET_EFFECT) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        unknown_count++;
        if (unknown_count <= MAX_REPORTS)
          $error("cycle %0d after reset: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                 reset_edges, s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
      else if (m_axis_tvalid && m_axis_tready) begin
        if (output_beats < BEATS)
          outputs[phase][output_beats] = {m_axis_tlast, m_axis_tdata};
        output_beats++;
        output_lines += m_axis_tlast;
      end
    end
  end

  // input beats: one configuration packet, then whole lines of pixels
  task automatic offer(input logic user, input logic last, input logic [95:0] data);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = data;
    while (s_axis_tready !== 1'b1)
      @(negedge clk);
  endtask

  task automatic stop_input();
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'bx;
    s_axis_tlast = 1'bx;
    s_axis_tdata = 'x;
  endtask

  logic [95:0] pixels [BEATS];

  task automatic send_lines();
    offer(1'b1, 1'b1, {64'd0, 16'(WIDTH), 8'd0, 8'h01});
    for (int i = 0; i < BEATS; i++)
      offer(1'b0, i % BEATS_PER_LINE == BEATS_PER_LINE - 1, pixels[i]);
    stop_input();
  endtask

  bit phase_passed [2];

  task automatic judge_phase(input string name);
    phase_passed[phase] = output_beats == BEATS && output_lines == LINES;
    if (!phase_passed[phase])
      $error("%s: %0d output beats in %0d lines, expected %0d in %0d", name, output_beats, output_lines, BEATS, LINES);
  endtask

  // The same lines follow a reset from x and a reset taken under a long output stall, with
  // advance low through it and beats in every stage. Both begin with a restart line, so their
  // outputs must match beat for beat, and a gated register that the second reset misses or
  // leaves stale shows as a difference.
  int mismatches = 0;

  initial begin
    process::self().srandom(1);
    for (int i = 0; i < BEATS; i++)
      pixels[i] = {$urandom, $urandom, $urandom};

    // reset from x, with the output stalled from the start
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);
    fork
      send_lines();
      begin
        repeat (STALL_CYCLES) @(negedge clk);
        m_axis_tready = 1'b1;
      end
    join
    repeat (DRAIN_CYCLES) @(negedge clk);
    judge_phase("reset from x");

    // fill the stalled pipeline with other lines until it takes no more, then reset it
    m_axis_tready = 1'b0;
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 1'b0;
    for (int beat = 0, waited = 0; waited < FILL_CYCLES; ) begin
      bit taken;
      s_axis_tlast = beat % BEATS_PER_LINE == BEATS_PER_LINE - 1;
      s_axis_tdata = ~pixels[beat % BEATS];
      taken = s_axis_tready === 1'b1;
      @(negedge clk);
      if (taken) begin
        beat++;
        waited = 0;
      end else begin
        waited++;
      end
    end
    s_axis_tvalid = 1'b0;
    rst_n = 1'b0;
    phase = 1;
    output_beats = 0;
    output_lines = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (HOLD_CYCLES) @(negedge clk);
    fork
      send_lines();
      begin
        repeat (STALL_CYCLES) @(negedge clk);
        m_axis_tready = 1'b1;
      end
    join
    repeat (DRAIN_CYCLES) @(negedge clk);
    judge_phase("reset under a stall");

    for (int i = 0; i < BEATS; i++) begin
      if (outputs[1][i] !== outputs[0][i]) begin
        mismatches++;
        if (mismatches <= MAX_REPORTS)
          $error("beat %0d after the reset under a stall: %h, after the reset from x: %h", i, outputs[1][i], outputs[0][i]);
      end
    end

    if (unknown_count != 0)
      $error("%0d cycles with an unknown control output", unknown_count);
    if (unknown_count == 0 && phase_passed[0] && phase_passed[1] && mismatches == 0)
      $display("reset from x and under a stall: pass (%0d output beats each)", BEATS);
    $finish;
  end

endmodule
