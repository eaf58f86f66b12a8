`timescale 1ns / 1ps

module front_tb #(
  parameter int LANES = 2
);

  localparam int DEPTH = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [95:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [79:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;

  logic        input_reset;
  logic        input_reset_pending;
  logic [3:0]  estimator_reset;
  logic [LANES-1:0] lane_reset;
  logic        output_reset;
  logic        advance_next;

  logic        pix_valid;
  logic        pix_first;
  logic        pix_last;
  logic [9:0]  pix_beat;
  logic        pix_restart;
  logic [2:0]  pix_leak;
  logic [7:0]  pix_gain;
  logic [15:0] pix_floor;
  logic [LANES*48-1:0] pix_x;

  logic        res_valid;
  logic        res_last;
  logic [LANES*40-1:0] res_data;

  always #0.37 clk = !clk;

  mdr_reset_tree #(
    .LANES (LANES)
  ) reset_tree (
    .clk                 (clk),
    .rst_n               (rst_n),
    .input_reset         (input_reset),
    .input_reset_pending (input_reset_pending),
    .estimator_reset     (estimator_reset),
    .lane_reset          (lane_reset),
    .output_reset        (output_reset)
  );

  mdr_input_stage #(
    .LANES (LANES)
  ) input_stage (
    .clk           (clk),
    .rst           (input_reset),
    .reset_pending (input_reset_pending),
    .advance_next  (advance_next),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .pix_valid     (pix_valid),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_beat      (pix_beat),
    .pix_restart   (pix_restart),
    .pix_leak      (pix_leak),
    .pix_gain      (pix_gain),
    .pix_floor     (pix_floor),
    .pix_x         (pix_x)
  );

  // stand-in datapath of fixed depth that echoes the line fields
  logic             stub_advance;
  logic [DEPTH-1:0] stub_valid;
  logic [DEPTH-1:0] stub_last;
  logic [LANES*40-1:0] stub_data [DEPTH];
  logic [LANES*40-1:0] stub_word;

  always_ff @(posedge clk) begin
    if (lane_reset[0])
      stub_advance <= 1'b0;
    else
      stub_advance <= advance_next;
  end

  always_ff @(posedge clk) begin
    if (lane_reset[0]) begin
      stub_valid <= '0;
      stub_last <= '0;
    end
    else if (stub_advance) begin
      stub_valid <= {stub_valid[DEPTH-2:0], pix_valid};
      stub_last <= {stub_last[DEPTH-2:0], pix_last};
    end
  end

  always_ff @(posedge clk) begin
    if (stub_advance) begin
      stub_data[0] <= stub_word;
      for (int i = 1; i < DEPTH; i++)
        stub_data[i] <= stub_data[i-1];
    end
  end

  // one word per position: sample of die 0, column and the line fields
  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [9:0] column;

    assign column = (LANES == 2) ? {pix_beat[8:0], 1'(l)} : pix_beat;
    assign stub_word[l*40 +: 40] = {pix_x[l*48 +: 12], column, pix_restart, pix_first && l == 0, pix_leak, pix_gain, pix_floor[4:0]};
  end

  assign res_valid = stub_valid[DEPTH-1];
  assign res_last = stub_last[DEPTH-1];
  assign res_data = stub_data[DEPTH-1];

  mdr_output_stage #(
    .LANES (LANES)
  ) output_stage (
    .clk           (clk),
    .rst           (output_reset),
    .scan_en       (scan_en),
    .advance_next  (advance_next),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_data      (res_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // cycle counter, cycle n runs from rising edge n to n+1
  int cycle = 0;

  logic rst_n_sampled = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n_sampled <= rst_n;
  end

  // reference of the beat decode, applied at each accept
  typedef struct {
    logic [79:0] data;
    logic        last;
    int          accepted;
  } expected_t;

  expected_t expected [$];
  int        errors = 0;
  int        outputs = 0;
  int        latency_min = 1000;
  int        latency_max = 0;
  int        last_latency = 0;

  logic [10:0] shadow_width;
  logic [2:0]  shadow_leak;
  logic [7:0]  shadow_gain;
  logic [15:0] shadow_floor;
  logic [3:0]  staged;
  logic [10:0] staged_width;
  logic [2:0]  staged_leak;
  logic [7:0]  staged_gain;
  logic [15:0] staged_floor;
  logic        packet_open;
  int          beat;
  bit          resync;
  bit          restart_pending;
  int          previous_width;
  logic [10:0] line_width;
  logic [2:0]  line_leak;
  logic [7:0]  line_gain;
  logic [15:0] line_floor;
  bit          line_restart;

  task automatic reference_reset();
    shadow_width = 11'd1024;
    shadow_leak = 3'd4;
    shadow_gain = 8'd16;
    shadow_floor = 16'd16;
    staged = '0;
    packet_open = 1'b0;
    beat = 0;
    resync = 1'b0;
    restart_pending = 1'b1;
    previous_width = -1;
    expected.delete();
  endtask

  task automatic reference_beat(input logic [95:0] data, input logic last, input logic user);
    logic [15:0] value;
    expected_t   entry;

    value = data[31:16];
    if (user) begin
      if (!packet_open) begin
        staged = '0;
        packet_open = 1'b1;
      end
      case (data[7:0])
        8'h01: if (value[1:0] == 0 && value[10:0] >= 32 && value[10:0] <= 1024) begin
          staged[0] = 1'b1;
          staged_width = value[10:0];
        end
        8'h02: if (value[2:0] >= 1 && value[2:0] <= 5) begin
          staged[1] = 1'b1;
          staged_leak = value[2:0];
        end
        8'h03: begin
          staged[2] = 1'b1;
          staged_gain = value[7:0];
        end
        8'h04: begin
          staged[3] = 1'b1;
          staged_floor = (value == 0) ? 16'd1 : value;
        end
        default: ;
      endcase
      if (last) begin
        if (staged[0]) shadow_width = staged_width;
        if (staged[1]) shadow_leak = staged_leak;
        if (staged[2]) shadow_gain = staged_gain;
        if (staged[3]) shadow_floor = staged_floor;
        packet_open = 1'b0;
      end
      return;
    end

    packet_open = 1'b0;
    if (resync) begin
      if (last) begin
        resync = 1'b0;
        restart_pending = 1'b1;
      end
      return;
    end

    if (beat == 0) begin
      line_width = shadow_width;
      line_leak = shadow_leak;
      line_gain = shadow_gain;
      line_floor = shadow_floor;
      line_restart = restart_pending || (int'(shadow_width) != previous_width);
      restart_pending = 1'b0;
    end
    entry.data = {data[59:48], 10'(2 * beat + 1), line_restart, 1'b0, line_leak, line_gain, line_floor[4:0],
                  data[11:0], 10'(2 * beat), line_restart, beat == 0, line_leak, line_gain, line_floor[4:0]};
    entry.accepted = cycle;
    entry.last = (beat == int'(line_width) / 2 - 1);
    expected.push_back(entry);
    if (entry.last) begin
      previous_width = int'(line_width);
      beat = 0;
      if (!last)
        resync = 1'b1;
    end
    else begin
      beat++;
    end
  endtask

  // input side, called at a falling edge
  logic [15:0] sample_count = 0;

  task automatic offer(input logic [95:0] data, input logic last, input logic user, input int gap);
    repeat (gap) begin
      @(negedge clk);
      s_axis_tvalid = 1'b0;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tuser = user;
    while (!s_axis_tready) begin
      @(negedge clk);
    end
    reference_beat(data, last, user);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      s_axis_tvalid = 1'b0;
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value, input logic last);
    offer({64'd0, value, 8'd0, address}, last, 1'b1, 0);
  endtask

  function automatic logic [95:0] pixels();
    logic [95:0] data;
    for (int i = 0; i < 8; i++)
      data[i*12 +: 12] = 12'(sample_count + 16'(i));
    return data;
  endfunction

  // one line of the given number of beats, tlast on the chosen beat (-1 for none)
  task automatic line(input int beats, input int tlast_beat, input int gap_every);
    for (int b = 0; b < beats; b++) begin
      offer(pixels(), b == tlast_beat, 1'b0, (gap_every > 0 && b % gap_every == gap_every - 1) ? 1 : 0);
      sample_count = sample_count + 16'd8;
    end
  endtask

  // output side and checks
  int  stall_mode = 0;
  int  stall_cycles = 0;
  int  count_max = 0;

  always @(negedge clk) begin
    case (stall_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = ($urandom_range(0, 3) != 0);
      default: begin
        m_axis_tready = (stall_cycles == 0);
        if (stall_cycles > 0)
          stall_cycles--;
      end
    endcase

    if (output_stage.count > 3'(count_max))
      count_max = int'(output_stage.count);

    if (input_reset && s_axis_tvalid && s_axis_tready) begin
      $display("error: handshake in cycle %0d with the input reset asserted", cycle);
      errors++;
    end

    if (!rst_n_sampled && s_axis_tready) begin
      $display("error: s_axis_tready high in cycle %0d after rst_n was sampled low", cycle);
      errors++;
    end

    if (m_axis_tvalid && m_axis_tready) begin
      if (expected.size() == 0) begin
        $display("error: unexpected output beat in cycle %0d", cycle);
        errors++;
      end
      else begin
        expected_t entry;
        entry = expected.pop_front();
        if (m_axis_tdata !== entry.data || m_axis_tlast !== entry.last) begin
          $display("error: cycle %0d output %h last %b, expected %h last %b", cycle, m_axis_tdata, m_axis_tlast, entry.data, entry.last);
          errors++;
        end
        last_latency = cycle - entry.accepted;
        if (stall_mode == 0) begin
          latency_min = (last_latency < latency_min) ? last_latency : latency_min;
          latency_max = (last_latency > latency_max) ? last_latency : latency_max;
        end
        outputs++;
      end
    end

    // the reset takes the pipeline and the fifo with it
    if (input_reset)
      reference_reset();
  end

  // reset timing, measured from the cycle whose rising edge samples rst_n
  int reset_low_cycle;
  int reset_high_cycle;

  task automatic pulse_reset(input int cycles, output int to_effect, output int to_ready);
    @(negedge clk);
    rst_n = 1'b0;
    reset_low_cycle = cycle;
    while (!input_reset)
      @(negedge clk);
    to_effect = cycle - reset_low_cycle;
    while (cycle < reset_low_cycle + cycles - 1)
      @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reset_high_cycle = cycle;
    while (!s_axis_tready)
      @(negedge clk);
    to_ready = cycle - reset_high_cycle;
  endtask

  task automatic drain();
    int waited = 0;
    idle(1);
    while (expected.size() != 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      $display("error: %0d expected beats never came", expected.size());
      errors++;
    end
  endtask

  int to_effect;
  int to_ready;
  int steady_latency;

  initial begin
    reference_reset();
    repeat (4) @(negedge clk);
    pulse_reset(3, to_effect, to_ready);
    $display("power-up reset: rst_n sampled high to s_axis_tready %0d cycles", to_ready);

    // back to back at width 32 with floor 0 and a new leak and gain
    write_register(8'h01, 16'd32, 1'b0);
    write_register(8'h02, 16'd3, 1'b0);
    write_register(8'h03, 16'd20, 1'b0);
    write_register(8'h04, 16'd0, 1'b1);
    repeat (3) line(16, 15, 0);
    drain();
    $display("back to back: %0d beats, latency %0d to %0d cycles, fifo peak %0d", outputs, latency_min, latency_max, count_max);
    steady_latency = latency_max;

    // early and late tlast, then a line without tlast and its resync
    line(16, 5, 0);
    line(16, 15, 0);
    line(16, -1, 0);
    line(3, 2, 0);
    line(16, 15, 0);
    drain();

    // packets: one mid-line, one cut short, one with a width out of range
    for (int b = 0; b < 16; b++) begin
      if (b == 7) begin
        write_register(8'h03, 16'd99, 1'b0);
        write_register(8'h02, 16'd6, 1'b0);
        write_register(8'h01, 16'd36, 1'b0);
        write_register(8'h01, 16'd30, 1'b1);
      end
      offer(pixels(), b == 15, 1'b0, 0);
      sample_count = sample_count + 16'd8;
    end
    write_register(8'h04, 16'd77, 1'b0);
    line(16, 15, 0);
    write_register(8'h09, 16'd5, 1'b0);
    write_register(8'h01, 16'd64, 1'b1);
    line(18, 17, 0);
    line(32, 31, 3);
    drain();

    // single and long stalls of the output
    count_max = 0;
    fork
      begin
        repeat (4) line(32, 31, 0);
      end
      begin
        repeat (30) @(negedge clk);
        stall_cycles = 1;
        stall_mode = 2;
        repeat (25) @(negedge clk);
        stall_cycles = 6;
        repeat (25) @(negedge clk);
        stall_cycles = 17;
      end
    join
    drain();
    $display("stalls: fifo peak %0d, latency of the last beat %0d cycles", count_max, last_latency);
    if (count_max > 3 || last_latency != steady_latency) begin
      $display("error: stall rule broken");
      errors++;
    end

    // random ready and gaps
    stall_mode = 1;
    repeat (3) line(32, 31, 2);
    drain();
    stall_mode = 0;

    // reset in the middle of a line with the output stalled
    fork
      begin
        line(32, 31, 0);
      end
      begin
        repeat (12) @(negedge clk);
        stall_mode = 2;
        stall_cycles = 40;
        pulse_reset(2, to_effect, to_ready);
        $display("reset under a stall: rst_n sampled low to copies asserted %0d cycles, sampled high to s_axis_tready %0d cycles", to_effect, to_ready);
        if (to_effect != 3 || to_ready != 4) begin
          $display("error: reset timing changed");
          errors++;
        end
        stall_mode = 0;
      end
    join
    idle(1);
    stall_mode = 0;
    write_register(8'h01, 16'd32, 1'b1);
    line(16, 15, 0);
    line(16, 15, 0);
    drain();

    $display("front_tb at %0d lanes: %0d output beats, %0d errors", LANES, outputs, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("error: timeout");
    $display("FAIL");
    $finish;
  end

endmodule
