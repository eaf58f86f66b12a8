module lane_back_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STEPS = 23;
  localparam int MAX_POSITIONS = 1 << 13;
  localparam logic [191:0] IN_END_MARK = '1;
  localparam logic [43:0] OUT_END_MARK = '1;
  localparam int ROUNDS = 30;
  localparam int PROBE_CYCLES = 120;
  localparam int WATCHDOG_CYCLES = 100000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         advance_next = 1'b0;
  logic         est_valid = 1'b0;
  logic         est_last = 1'b0;
  logic [47:0]  est_x = '0;
  logic [131:0] est_n25 = '0;
  logic [7:0]   scan_out;
  logic         res_valid;
  logic         res_last;
  logic [39:0]  res_data;

  mdr_lane_back dut (
    .clk          (clk),
    .rst          (rst),
    .advance_next (advance_next),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .est_valid    (est_valid),
    .est_last     (est_last),
    .est_x        (est_x),
    .est_n25      (est_n25),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_data     (res_data)
  );

  real period_ns = 0.7407;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // the block's own copy of advance, which decides whether the next edge takes est_*
  logic advance = 1'b0;

  always @(posedge clk)
    advance <= !rst && advance_next;

  // run state
  logic [191:0] inputs [MAX_POSITIONS + 1];
  logic [43:0]  expected [MAX_POSITIONS + 1];
  int           taken_step [MAX_POSITIONS];
  string        folder;
  int           seed = 1;
  int           stall_percent = 25;
  logic [31:0]  random_state;
  int           positions = 0;
  int           offered = -1;
  int           next_input = 0;
  int           gap_left = 0;
  int           checked = 0;
  int           steps = 0;
  int           cycle = 0;
  bit           shifted = 1'b0;
  logic [41:0]  last_output;
  bit           checking = 1'b0;

  // probe record
  logic [41:0]  reference [PROBE_CYCLES];
  int           compared_cycles = 0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic logic [181:0] random_word();
    logic [191:0] bits;

    for (int k = 0; k < 6; k++)
      bits[k*32 +: 32] = next_random();
    return bits[181:0];
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $error("%s", reason);
    $finish;
  endtask

  // the edge that passed, and the inputs for the next one
  bit moving = 1'b0;

  task automatic wait_edge();
    @(negedge clk);
    cycle++;
    if (cycle >= WATCHDOG_CYCLES)
      fail("watchdog");
    shifted = moving;
    if (checking && !shifted && {res_valid, res_last, res_data} !== last_output)
      fail($sformatf("the outputs moved in a stalled cycle: %b %b %h, held %b %b %h", res_valid, res_last, res_data,
                     last_output[41], last_output[40], last_output[39:0]));
    if (scan_out !== 8'd0)
      fail($sformatf("scan_out %h", scan_out));
    last_output = {res_valid, res_last, res_data};
  endtask

  task automatic drive(input logic reset, input logic next, input logic [181:0] word);
    moving = advance | reset;
    rst = reset;
    advance_next = next;
    {est_valid, est_last, est_x, est_n25} = word;
  endtask

  task automatic tick(input logic reset, input logic next, input logic [181:0] word);
    wait_edge();
    drive(reset, next, word);
  endtask

  // random inputs, drawn in a fixed order so that every simulator runs the same cycles
  task automatic random_tick(input logic next);
    tick(1'b0, next, random_word());
  endtask

  // the vectors under stalls, each result checked with its number of steps
  task automatic stream();
    logic [181:0] word;

    checking = 1'b1;
    while (checked < positions) begin
      wait_edge();
      if (shifted) begin
        steps++;
        if (offered >= 0)
          taken_step[offered] = steps;
        if (res_valid) begin
          if ({res_last, res_data} !== expected[checked][40:0])
            fail($sformatf("position %0d: last %b mean %0d variance %0d, expected last %b mean %0d variance %0d",
                           checked, res_last, res_data[15:0], res_data[39:16],
                           expected[checked][40], expected[checked][15:0], expected[checked][39:16]));
          if (steps - taken_step[checked] != STEPS)
            fail($sformatf("position %0d came out after %0d steps", checked, steps - taken_step[checked]));
          checked++;
        end
      end

      // a new word only where the next edge takes it, with other words on est_* while stalled
      offered = -1;
      word = random_word();
      if (advance) begin
        if (gap_left > 0 || next_input >= positions) begin
          word[181] = 1'b0;
          gap_left--;
        end else begin
          word = {1'b1, inputs[next_input][180:0]};
          offered = next_input;
          next_input++;
          gap_left = int'(inputs[next_input][189:182]);
        end
      end
      drive(1'b0, chance(100 - stall_percent), word);
    end
    checking = 1'b0;
  endtask

  // a history, a reset and then the same probe, whose outputs in every cycle must match the first probe's
  task automatic reset_round(input int round);
    logic [31:0] saved_state;

    repeat (20 + int'(next_random() % 40))
      random_tick(chance(50));
    case (round % 3)
      0: repeat (3) tick(1'b0, 1'b0, random_word());
      1: repeat (3) tick(1'b0, 1'b1, random_word());
      default: ;
    endcase
    repeat (32 + int'(next_random() % 8))
      tick(1'b1, chance(50), '1);

    saved_state = random_state;
    random_state = 32'h0bad_5eed;
    for (int k = 0; k < PROBE_CYCLES; k++) begin
      random_tick(k >= 4 && chance(70));
      if (k > 0) begin
        if (round == 0)
          reference[k] = last_output;
        else begin
          compared_cycles++;
          if (last_output !== reference[k])
            fail($sformatf("probe cycle %0d after reset round %0d: %b %b %h, first probe gave %b %b %h", k, round,
                           last_output[41], last_output[40], last_output[39:0],
                           reference[k][41], reference[k][40], reference[k][39:0]));
        end
      end
    end
    random_state = saved_state;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "tests/twolane/lane_back";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    random_state = 32'h9e37_79b9 ^ 32'(seed);

    for (int i = 0; i <= MAX_POSITIONS; i++)
      inputs[i] = 'x;
    $readmemh({folder, "/back_in.hex"}, inputs);
    $readmemh({folder, "/back_out.hex"}, expected);
    while (positions < MAX_POSITIONS && inputs[positions] !== IN_END_MARK && inputs[positions] !== 'x)
      positions++;
    if (positions == 0 || inputs[positions] !== IN_END_MARK || expected[positions] !== OUT_END_MARK)
      fail($sformatf("vector files in %s missing or of unequal length", folder));
    gap_left = int'(inputs[0][189:182]);

    repeat (40)
      tick(1'b1, 1'b0, random_word());
    tick(1'b0, 1'b0, random_word());
    stream();

    for (int round = 0; round < ROUNDS; round++)
      reset_round(round);

    $display("lane_back_tb: %0d positions at %0d%% stalls, %0d probe cycles compared over %0d resets",
             checked, stall_percent, compared_cycles, ROUNDS);
    $display("BENCH PASS");
    $finish;
  end

endmodule
