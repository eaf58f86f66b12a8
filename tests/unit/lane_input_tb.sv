`timescale 1ns / 1ps

module lane_input_tb;

  localparam int WIDTH = 182;
  localparam int STAGES = 23;
  localparam int STALL_CYCLES = 3000;
  localparam int MIXED_CYCLES = 20000;
  localparam int WATCHDOG_CYCLES = 40000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         advance_next = 1'b0;
  logic         scan_en = 1'b0;
  logic         est_valid = 1'b0;
  logic         est_last = 1'b0;
  logic [47:0]  est_x = '0;
  logic [131:0] est_n25 = '0;
  logic [7:0]   scan_out;
  logic         res_valid;
  logic         res_last;
  logic [39:0]  res_data;

  always #0.37 clk = !clk;

  mdr_lane_back dut (
    .clk          (clk),
    .rst          (rst),
    .advance_next (advance_next),
    .scan_en      (scan_en),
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

  // model of the input stage and of the valid and last lines behind it
  logic              model_advance = 1'b0;
  logic [WIDTH-1:0]  model_word;
  logic [STAGES:1]   model_valid_line;
  logic [STAGES:1]   model_last_line;
  bit                armed = 1'b0;

  // edges that reached each case
  int reset_stalled = 0;
  int reset_advancing = 0;
  int reset_loads = 0;
  int stall_holds = 0;
  int scan_loads = 0;

  always @(posedge clk) begin
    logic open;
    logic [WIDTH-1:0] offered;

    open = model_advance | rst | scan_en;
    offered = {est_valid, est_last, est_x, est_n25};
    if (armed) begin
      reset_stalled += int'(rst && !model_advance && !scan_en && model_word[WIDTH-1]);
      reset_advancing += int'(rst && model_advance && model_word[WIDTH-1]);
      reset_loads += int'(rst && !model_advance && !scan_en && offered[WIDTH-3:0] != model_word[WIDTH-3:0]);
      stall_holds += int'(!open && offered != model_word);
      scan_loads += int'(scan_en && !rst && !model_advance && offered != model_word);
    end

    if (open) begin
      model_word <= rst ? {2'b00, offered[WIDTH-3:0]} : offered;
      model_valid_line <= rst ? '0 : {model_valid_line[STAGES-1:1], model_word[WIDTH-1]};
      model_last_line <= rst ? '0 : {model_last_line[STAGES-1:1], model_word[WIDTH-2]};
    end
    model_advance <= !rst && advance_next;
    if (rst)
      armed <= 1'b1;
  end

  // run state
  logic [31:0]       random_state = 32'h5a17_3c29;
  int                cycle = 0;
  int                checked = 0;
  int                errors = 0;
  string             phase = "reset";
  logic [WIDTH-1:0]  seen_one = '0;
  logic [WIDTH-1:0]  seen_zero = '0;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [WIDTH-1:0] random_word();
    logic [191:0] bits;

    for (int k = 0; k < 6; k++)
      bits[k*32 +: 32] = next_random();
    return bits[WIDTH-1:0];
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  task automatic fail(input string reason);
    errors++;
    if (errors <= 10)
      $display("error in %s, cycle %0d: %s", phase, cycle, reason);
  endtask

  task automatic compare();
    logic [WIDTH-1:0] held;

    if (!armed)
      return;
    held = {dut.input_valid, dut.input_last, dut.input_x, dut.input_n25};
    checked++;
    if (held !== model_word) begin
      if (held[WIDTH-1] !== model_word[WIDTH-1])
        fail($sformatf("input_valid %b, expected %b", held[WIDTH-1], model_word[WIDTH-1]));
      if (held[WIDTH-2] !== model_word[WIDTH-2])
        fail($sformatf("input_last %b, expected %b", held[WIDTH-2], model_word[WIDTH-2]));
      if (held[179:132] !== model_word[179:132])
        fail($sformatf("input_x %h, expected %h", held[179:132], model_word[179:132]));
      if (held[131:0] !== model_word[131:0])
        fail($sformatf("input_n25 %h, expected %h", held[131:0], model_word[131:0]));
    end

    // the stage feeds the weight units and the delay lines
    if ({dut.g_weight[3].weight_unit.noise, dut.g_weight[2].weight_unit.noise, dut.g_weight[1].weight_unit.noise,
         dut.g_weight[0].weight_unit.noise} !== model_word[131:0])
      fail("the weight units read other noise than the input stage's");
    if ({dut.valid_line[0], dut.last_line[0], dut.sample_line[0]} !== model_word[WIDTH-1:132])
      fail("the delay lines start from other words than the input stage's");
    if (dut.advance !== model_advance)
      fail($sformatf("advance %b, expected %b", dut.advance, model_advance));
    if (res_valid !== model_valid_line[STAGES] || res_last !== model_last_line[STAGES])
      fail($sformatf("res_valid %b res_last %b, expected %b %b", res_valid, res_last,
                     model_valid_line[STAGES], model_last_line[STAGES]));
    if (scan_out !== 8'd0)
      fail($sformatf("scan_out %h", scan_out));
    seen_one |= model_word;
    seen_zero |= ~model_word;
  endtask

  // one clock: the state of the last edge is checked, then the next inputs are set
  task automatic step(input logic reset, input logic next, input logic scan, input logic [WIDTH-1:0] word);
    @(negedge clk);
    cycle++;
    compare();
    rst = reset;
    advance_next = next;
    scan_en = scan;
    {est_valid, est_last, est_x, est_n25} = word;
  endtask

  // random inputs, drawn in a fixed order so that every simulator runs the same cycles
  task automatic random_step(input int reset_percent, input int advance_percent, input int scan_percent);
    logic reset;
    logic next;
    logic scan;

    reset = chance(reset_percent);
    next = chance(advance_percent);
    scan = chance(scan_percent);
    step(reset, next, scan, random_word());
  endtask

  // a beat with valid and last set is taken, then the pipeline stalls for two cycles
  task automatic load_and_stall();
    step(1'b0, 1'b1, 1'b0, {2'b11, random_word()});
    step(1'b0, 1'b0, 1'b0, random_word());
    step(1'b0, 1'b0, 1'b0, random_word());
  endtask

  initial begin
    // reset from power-up, with advance_next low and then high
    for (int k = 0; k < 6; k++)
      step(1'b1, k >= 3, 1'b0, random_word());

    // every bit taken alone, high and low, while advancing
    phase = "walking bits";
    for (int b = 0; b < WIDTH; b++)
      step(1'b0, 1'b1, 1'b0, WIDTH'(1) << b);
    for (int b = 0; b < WIDTH; b++)
      step(1'b0, 1'b1, 1'b0, ~(WIDTH'(1) << b));

    // stalls, with new inputs in every cycle
    phase = "stalls";
    for (int k = 0; k < STALL_CYCLES; k++)
      random_step(0, 40, 0);

    // reset taken while stalled and while advancing, each a few cycles long
    phase = "reset while stalled";
    for (int k = 1; k <= 4; k++) begin
      load_and_stall();
      for (int r = 0; r < k; r++)
        step(1'b1, 1'b0, 1'b0, random_word());
    end
    phase = "reset while advancing";
    for (int k = 1; k <= 4; k++) begin
      step(1'b0, 1'b1, 1'b0, {2'b11, random_word()});
      step(1'b0, 1'b1, 1'b0, {2'b11, random_word()});
      for (int r = 0; r < k; r++)
        random_step(100, 50, 0);
    end
    phase = "reset with advance_next high";
    load_and_stall();
    for (int r = 0; r < 5; r++)
      step(1'b1, 1'b1, 1'b0, random_word());

    // scan_en alone opens the gate
    phase = "scan_en while stalled";
    for (int k = 0; k < 4; k++) begin
      load_and_stall();
      for (int s = 0; s < 3; s++)
        step(1'b0, 1'b0, 1'b1, random_word());
      step(1'b0, 1'b0, 1'b0, random_word());
    end

    // everything at random
    phase = "mixed";
    for (int k = 0; k < MIXED_CYCLES; k++)
      random_step(3, 60, 4);

    // pipeline drained under a closed gate and then advancing
    phase = "drain";
    for (int k = 0; k < 2 * STAGES + 4; k++)
      step(1'b0, k >= 4, 1'b0, random_word());

    if (seen_one != '1 || seen_zero != '1)
      fail($sformatf("not every input bit was held at both levels: %h %h", seen_one, seen_zero));
    if (reset_stalled == 0 || reset_advancing == 0 || reset_loads == 0 || stall_holds == 0 || scan_loads == 0)
      fail($sformatf("a case was not reached: %0d %0d %0d %0d %0d", reset_stalled, reset_advancing, reset_loads,
                     stall_holds, scan_loads));

    if (errors == 0)
      $display("PASS lane_input_tb: %0d cycles checked, resets of a valid beat %0d stalled and %0d advancing, %0d held stalls, %0d scan loads",
               checked, reset_stalled, reset_advancing, stall_holds, scan_loads);
    else
      $display("FAIL lane_input_tb: %0d errors in %0d cycles checked", errors, checked);
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * 0.74);
    $display("FAIL lane_input_tb: timeout after %0d cycles", cycle);
    $finish;
  end

endmodule
