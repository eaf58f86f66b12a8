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
  int unknown_count = 0;
  int output_beats = 0;
  int output_lines = 0;

  always @(negedge clk) begin
    if (reset_edges >= RESET_EFFECT) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        unknown_count++;
        if (unknown_count <= MAX_REPORTS)
          $error("cycle %0d after reset: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
                 reset_edges, s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
      else if (m_axis_tvalid && m_axis_tready) begin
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

  initial begin
    process::self().srandom(1);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    offer(1'b1, 1'b1, {64'd0, 16'(WIDTH), 8'd0, 8'h01});
    for (int line = 0; line < LINES; line++)
      for (int beat = 0; beat < BEATS_PER_LINE; beat++)
        offer(1'b0, beat == BEATS_PER_LINE - 1, {$urandom, $urandom, $urandom});

    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'bx;
    s_axis_tlast = 1'bx;
    s_axis_tdata = 'x;
  end

  // a long output stall from the start, then a free output
  initial begin
    repeat (RESET_CYCLES + STALL_CYCLES) @(negedge clk);
    m_axis_tready = 1'b1;
    repeat (DRAIN_CYCLES) @(negedge clk);

    if (output_beats != LINES * BEATS_PER_LINE || output_lines != LINES)
      $error("%0d output beats in %0d lines, expected %0d in %0d",
             output_beats, output_lines, LINES * BEATS_PER_LINE, LINES);
    if (unknown_count != 0)
      $error("%0d cycles with an unknown control output", unknown_count);
    if (unknown_count == 0 && output_beats == LINES * BEATS_PER_LINE && output_lines == LINES)
      $display("reset from x: pass (%0d output beats)", output_beats);
    $finish;
  end

endmodule
