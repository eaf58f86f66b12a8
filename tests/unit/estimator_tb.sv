`timescale 1ns / 1ps

module estimator_tb #(parameter int LANES = 2);

  localparam int MAX_WORDS = 65536;
  localparam int AHEAD = 2 / LANES;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          advance_next = 1'b0;
  logic          advance = 1'b0;
  logic          scan_en = 1'b0;

  logic          pix_valid = 1'b0;
  logic          pix_first = 1'b0;
  logic          pix_last = 1'b0;
  logic [9:0]    pix_beat = '0;
  logic          pix_restart = 1'b0;
  logic [2:0]    pix_leak = 3'd4;
  logic [7:0]    pix_gain = 8'd16;
  logic [15:0]   pix_floor = 16'd16;
  logic [LANES*12-1:0] pix_x = '0;

  logic          est_valid;
  logic          est_last;
  logic [LANES*12-1:0] est_x;
  logic [LANES*33-1:0] est_n25;
  logic [90:0]   observed;

  logic [95:0]   beats [MAX_WORDS];
  logic [95:0]   expected [MAX_WORDS];

  int            stall_mode;
  int            seed;
  int            next_beat;
  int            gap_left;
  int            next_expected;
  int            errors;
  int            cycles;
  int            stalls;
  longint        advancing;
  longint        beat_time [MAX_WORDS];
  int            line_end [MAX_WORDS];
  int            latency_min [AHEAD+1];
  int            latency_max [AHEAD+1];
  logic          memory_read;

  mdr_noise_estimator #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .advance_next (advance_next),
    .scan_en      (scan_en),
    .pix_valid    (pix_valid),
    .pix_first    (pix_first),
    .pix_last     (pix_last),
    .pix_beat     (pix_beat),
    .pix_restart  (pix_restart),
    .pix_leak     (pix_leak),
    .pix_gain     (pix_gain),
    .pix_floor    (pix_floor),
    .pix_x        (pix_x),
    .est_valid    (est_valid),
    .est_last     (est_last),
    .est_x        (est_x),
    .est_n25      (est_n25)
  );

  always #1 clk = ~clk;

  assign memory_read = dut.column_sums.sum_read | dut.gradient.line_read;

  // stall pattern, 0 none, 1 random, 2 after every memory read, 3 both
  always @(negedge clk) begin
    if (rst)
      advance_next <= 1'b0;
    else if ((stall_mode & 2) && memory_read)
      advance_next <= 1'b0;
    else if ((stall_mode & 1) && $urandom_range(99) < 20)
      advance_next <= 1'b0;
    else
      advance_next <= 1'b1;
  end

  // source register
  always @(posedge clk) begin
    advance <= rst ? 1'b0 : advance_next;
    if (advance) begin
      advancing <= advancing + 1;
      if (gap_left > 0 || beats[next_beat][87]) begin
        pix_valid <= 1'b0;
        if (gap_left > 0)
          gap_left <= gap_left - 1;
      end else begin
        pix_valid <= 1'b1;
        pix_first <= beats[next_beat][86];
        pix_last <= beats[next_beat][85];
        pix_restart <= beats[next_beat][84];
        pix_leak <= beats[next_beat][82:80];
        pix_gain <= beats[next_beat][79:72];
        pix_floor <= beats[next_beat][71:56];
        pix_beat <= beats[next_beat][49:40];
        pix_x <= beats[next_beat][LANES*12-1:0];
        beat_time[next_beat] <= advancing;
        next_beat <= next_beat + 1;
        gap_left <= int'(beats[next_beat + 1][95:88]);
      end
    end
  end

  // compare every pair that the next stage would take
  always_comb begin
    observed = '0;
    observed[90] = est_last;
    observed[66 +: LANES*12] = est_x;
    observed[0 +: LANES*33] = est_n25;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!advance)
      stalls <= stalls + 1;
    if (advance && est_valid && !rst) begin
      if (expected[next_expected][91]) begin
        $display("ERROR: extra output pair %0d", next_expected);
        errors <= errors + 1;
      end else if (observed !== expected[next_expected][90:0]) begin
        if (errors < 10)
          $display("ERROR: pair %0d: got last %0d x %h n25 %0d %0d, expected last %0d x %h n25 %0d %0d",
                   next_expected, observed[90], observed[89:66], observed[32:0], observed[65:33],
                   expected[next_expected][90], expected[next_expected][89:66],
                   expected[next_expected][32:0], expected[next_expected][65:33]);
        errors <= errors + 1;
      end
      check_latency(next_expected);
      next_expected <= next_expected + 1;
    end
  end

  // latency from the completing beat, per distance from the line end
  task automatic check_latency(input int pair);
    int ahead;
    int latency;
    ahead = (line_end[pair] - pair < AHEAD) ? line_end[pair] - pair : AHEAD;
    latency = int'(advancing - beat_time[pair + ahead]);
    latency_min[ahead] = (latency < latency_min[ahead]) ? latency : latency_min[ahead];
    latency_max[ahead] = (latency > latency_max[ahead]) ? latency : latency_max[ahead];
  endtask

  initial begin
    string in_path;
    string out_path;

    if (!$value$plusargs("in=%s", in_path))
      in_path = "estimator_in.hex";
    if (!$value$plusargs("out=%s", out_path))
      out_path = "estimator_out.hex";
    if (!$value$plusargs("stall=%d", stall_mode))
      stall_mode = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $readmemh(in_path, beats);
    $readmemh(out_path, expected);

    next_beat = 0;
    next_expected = 0;
    errors = 0;
    cycles = 0;
    stalls = 0;
    advancing = 0;
    for (int a = 0; a <= AHEAD; a++) begin
      latency_min[a] = 1000;
      latency_max[a] = 0;
    end
    for (int i = MAX_WORDS - 1, end_index = 0; i >= 0; i--) begin
      if (beats[i][85] === 1'b1)
        end_index = i;
      line_end[i] = end_index;
    end
    gap_left = int'(beats[0][95:88]);

    repeat (4) @(posedge clk);
    rst <= 1'b0;

    while (!expected[next_expected][91] && cycles < 200000)
      @(posedge clk);
    repeat (40) @(posedge clk);

    if (!expected[next_expected][91]) begin
      $display("ERROR: %0d pairs checked, output stopped", next_expected);
      errors++;
    end
    for (int a = 0; a <= AHEAD; a++) begin
      if (latency_min[a] != latency_max[a]) begin
        $display("ERROR: latency not fixed, %0d beats from the line end: %0d..%0d", a, latency_min[a], latency_max[a]);
        errors++;
      end else begin
        $display("latency %0d, %0d beats from the line end", latency_min[a], a);
      end
    end
    $display("pairs %0d, cycles %0d, stalled %0d", next_expected, cycles, stalls);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
