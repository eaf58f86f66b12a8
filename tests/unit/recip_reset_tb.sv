`timescale 1ns / 1ps

module recip_reset_tb #(
  parameter int IN_BITS = 16,
  parameter int OUT_BITS = 11
);

  localparam bit NEWTON = OUT_BITS > 12;
  localparam int STAGES = NEWTON ? 8 : 4;
  localparam int RESET_CYCLES = STAGES + 2;
  localparam int HOLD_CYCLES = 6;
  localparam int ROUNDS = 40;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                advance_next = 1'b0;
  logic [IN_BITS-1:0]  operand;
  logic [IN_BITS-1:0]  reference_operand;
  logic [OUT_BITS:0]   result;
  logic [OUT_BITS:0]   reference_result;

  always #0.37 clk = !clk;

  mdr_recip #(
    .IN_BITS  (IN_BITS),
    .OUT_BITS (OUT_BITS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .advance_next (advance_next),
    .scan_en      (1'b0),
    .operand      (operand),
    .result       (result)
  );

  // free-running copy that settles on the operand that the reset holds
  mdr_recip #(
    .IN_BITS  (IN_BITS),
    .OUT_BITS (OUT_BITS)
  ) reference (
    .clk          (clk),
    .rst          (1'b0),
    .advance_next (1'b1),
    .scan_en      (1'b0),
    .operand      (reference_operand),
    .result       (reference_result)
  );

  // every register behind the stage gates, dut against reference
  int errors = 0;
  int compared = 0;

  task automatic compare(input string name, input logic [127:0] got, input logic [127:0] want);
    compared++;
    if (got !== want) begin
      if (errors < 10)
        $display("%s after reset: %h, expected %h", name, got, want);
      errors++;
    end
  endtask

  task automatic check_registers();
    compare("base_1", 128'(dut.base_1), 128'(reference.base_1));
    compare("slope_1", 128'(dut.slope_1), 128'(reference.slope_1));
    compare("offset_1", 128'(dut.offset_1), 128'(reference.offset_1));
    compare("operand_1", 128'(dut.operand_1), 128'(reference.operand_1));
    compare("seed_2", 128'(dut.seed_2), 128'(reference.seed_2));
    compare("operand_2", 128'(dut.operand_2), 128'(reference.operand_2));
    compare("check_words_check", 128'(dut.check_words_check), 128'(reference.check_words_check));
    compare("half_estimate", 128'(dut.half_estimate), 128'(reference.half_estimate));
    compare("estimate_odd", 128'(dut.estimate_odd), 128'(reference.estimate_odd));
    compare("result", 128'(result), 128'(reference_result));
  endtask

  event registers_due;

  if (NEWTON) begin : g_newton_check
    always @(registers_due) begin
      compare("error_words_3", 128'(dut.g_newton.error_words_3), 128'(reference.g_newton.error_words_3));
      compare("seed_3", 128'(dut.g_newton.seed_3), 128'(reference.g_newton.seed_3));
      compare("operand_3", 128'(dut.g_newton.operand_3), 128'(reference.g_newton.operand_3));
      compare("step_4", 128'(dut.g_newton.step_4), 128'(reference.g_newton.step_4));
      compare("seed_4", 128'(dut.g_newton.seed_4), 128'(reference.g_newton.seed_4));
      compare("operand_4", 128'(dut.g_newton.operand_4), 128'(reference.g_newton.operand_4));
      compare("update_words_5", 128'(dut.g_newton.update_words_5), 128'(reference.g_newton.update_words_5));
      compare("operand_5", 128'(dut.g_newton.operand_5), 128'(reference.g_newton.operand_5));
      compare("estimate_6", 128'(dut.g_newton.estimate_6), 128'(reference.g_newton.estimate_6));
      compare("operand_6", 128'(dut.g_newton.operand_6), 128'(reference.g_newton.operand_6));
    end
  end

  function automatic logic [IN_BITS-1:0] normalized();
    return {1'b1, (IN_BITS - 1)'({$urandom, $urandom})};
  endfunction

  // reset with advance low and the operand held, then a few idle cycles, then the check
  task automatic reset_and_check(input logic [IN_BITS-1:0] held);
    @(negedge clk);
    operand = held;
    reference_operand = held;
    rst = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    repeat (HOLD_CYCLES) @(negedge clk);
    check_registers();
    -> registers_due;
  endtask

  initial begin
    logic [IN_BITS-1:0] filled;
    logic [IN_BITS-1:0] held;

    process::self().srandom(5);

    // reset from x
    reset_and_check(normalized());

    // pipeline full of one operand, advance dropped, then a reset on another
    for (int round = 0; round < ROUNDS; round++) begin
      filled = normalized();
      do
        held = normalized();
      while (held == filled);
      operand = filled;
      advance_next = 1'b1;
      repeat (STAGES + 2) @(negedge clk);
      advance_next = 1'b0;
      repeat (3) @(negedge clk);
      operand = 'x;
      repeat (2) @(negedge clk);
      reset_and_check(held);
    end
    @(negedge clk);

    if (errors == 0)
      $display("PASS recip_reset_tb %0d/%0d: %0d registers after %0d resets", IN_BITS, OUT_BITS, compared, ROUNDS + 1);
    else
      $display("FAIL recip_reset_tb %0d/%0d: %0d of %0d registers differ", IN_BITS, OUT_BITS, errors, compared);
    $finish;
  end

endmodule
