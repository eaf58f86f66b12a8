`timescale 1ns / 1ps

module noise_round_tb;

  localparam int ROUNDS = 4;
  localparam int POSITIONS = ROUNDS * 128 * 16;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        box_valid = 1'b0;
  logic [39:0] box_b2_sum = '0;
  logic [32:0] box_bv_sum = '0;
  logic [18:0] box_bg = '0;
  logic [20:0] box_floor = '0;
  logic        est_valid;
  logic        est_last;
  logic [11:0] est_x;
  logic [32:0] est_n25;

  always #0.37 clk = !clk;

  // spread from b2 alone and noise from bv and a gain of 1, so both reach the sum unchanged
  mdr_noise_calc #(
    .LANES (1)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .gate_enable  (1'b1),
    .box_valid    (box_valid),
    .box_last     (1'b0),
    .box_x        (12'd0),
    .box_b1       (20'd0),
    .box_b1_cross (20'd0),
    .box_b2_sum   (box_b2_sum),
    .box_b2_carry (40'd0),
    .box_bv_sum   (box_bv_sum),
    .box_bv_carry (33'd0),
    .box_bg       (box_bg),
    .box_gain     (33'd1),
    .box_floor    (box_floor),
    .est_valid    (est_valid),
    .est_last     (est_last),
    .est_x        (est_x),
    .est_n25      (est_n25)
  );

  // RNE to 4 fraction bits, then the floor
  function automatic logic [32:0] rounded(logic [40:0] sum, logic [20:0] floor);
    logic [34:0] kept;
    kept = sum[40:6];
    if (sum[5:0] > 6'd32 || (sum[5:0] == 6'd32 && kept[0]))
      kept++;
    return 33'(kept + 35'(floor));
  endfunction

  logic [32:0] expected [$];
  int          checked = 0;
  int          errors = 0;
  int          ties = 0;

  always @(negedge clk) begin
    if (est_valid) begin
      if (expected.size() == 0) begin
        $display("unexpected result %0d", est_n25);
        errors++;
      end else begin
        logic [32:0] want;
        want = expected.pop_front();
        if (est_n25 !== want) begin
          if (errors < 10)
            $display("mismatch at position %0d: n25 %0d, expected %0d", checked, est_n25, want);
          errors++;
        end
        checked++;
      end
    end
  end

  // every pair of the low seven bits of spread and noise, whose bits 2:0 are 0 by construction
  initial begin
    logic [40:0] spread;
    logic [40:0] noise;
    logic [6:0]  gain_term;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int low_spread = 0; low_spread < 128; low_spread++) begin
        for (int low_noise = 0; low_noise < 16; low_noise++) begin
          @(negedge clk);
          gain_term = {3'($urandom), 4'(low_noise)};
          box_valid = 1'b1;
          box_b2_sum = {4'd0, 29'($urandom), 7'(low_spread)};
          box_bv_sum = {5'd0, 27'($urandom), 1'b0};
          box_bg = {12'd0, gain_term};
          box_floor = 21'($urandom);
          spread = 41'(box_b2_sum);
          noise = (41'(box_bv_sum) << 6) + (41'(gain_term) << 3);
          ties += (spread + noise) % 64 == 32;
          expected.push_back(rounded(spread + noise, box_floor));
        end
      end
    end
    @(negedge clk);
    box_valid = 1'b0;

    repeat (8) @(negedge clk);
    if (errors == 0 && checked == POSITIONS)
      $display("PASS noise_round_tb: %0d sums, %0d of them ties", checked, ties);
    else
      $display("FAIL noise_round_tb: %0d mismatches, %0d of %0d sums seen", errors, checked, POSITIONS);
    $finish;
  end

endmodule
