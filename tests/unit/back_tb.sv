`timescale 1ns / 1ps

module back_tb;

  localparam int DEPTH = 23;
  localparam int MAX_POSITIONS = 1 << 17;
  localparam logic [191:0] IN_END_MARK = '1;
  localparam logic [43:0] OUT_END_MARK = '1;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         advance_next = 1'b0;
  logic         advance = 1'b0;
  logic         shifted = 1'b0;
  logic         est_valid = 1'b0;
  logic         est_last = 1'b0;
  logic [47:0]  est_x = '0;
  logic [131:0] est_n25 = '0;
  logic         res_valid;
  logic         res_last;
  logic [39:0]  res_data;

  logic [191:0] inputs [MAX_POSITIONS + 1];
  logic [43:0]  expected [MAX_POSITIONS + 1];

  int           positions = 0;
  int           next_input = 0;
  int           gap_left = 0;
  int           steps = 0;
  int           taken_step [MAX_POSITIONS];
  int           checked = 0;
  int           errors = 0;
  int           depth_errors = 0;
  logic [15:0]  stall_lfsr = 16'h1d2b;
  string        folder;

  always #0.37 clk = !clk;

  mdr_lane_back dut (
    .clk          (clk),
    .rst          (rst),
    .advance_next (advance_next),
    .scan_en      (scan_en),
    .est_valid    (est_valid),
    .est_last     (est_last),
    .est_x        (est_x),
    .est_n25      (est_n25),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_data     (res_data)
  );

  // the estimator registers move only when the pipeline advances
  always @(posedge clk) begin
    if (advance) begin
      steps <= steps + 1;
      if (est_valid)
        taken_step[next_input - 1] <= steps;
    end
    shifted <= advance;
    advance <= !rst && advance_next;
  end

  // check the output after each step, then offer the next position or a bubble
  always @(negedge clk) begin
    if (shifted) begin
      if (res_valid) begin
        if (checked >= positions) begin
          if (errors < 10)
            $display("unexpected output beat after %0d", checked);
          errors++;
        end else begin
          if ({res_last, res_data} !== expected[checked][40:0]) begin
            if (errors < 10)
              $display("mismatch at position %0d: got last %0d mean %0d variance %0d, expected last %0d mean %0d variance %0d",
                       checked, res_last, res_data[15:0], res_data[39:16],
                       expected[checked][40], expected[checked][15:0], expected[checked][39:16]);
            errors++;
          end
          if (steps - taken_step[checked] != DEPTH) begin
            if (depth_errors < 10)
              $display("position %0d came out after %0d steps", checked, steps - taken_step[checked]);
            depth_errors++;
          end
        end
        checked++;
      end

      if (gap_left > 0 || next_input >= positions) begin
        est_valid <= 1'b0;
        est_last <= 1'b0;
        est_x <= {4{12'hfff}};
        est_n25 <= '1;
        gap_left <= gap_left - 1;
      end else begin
        est_valid <= 1'b1;
        est_last <= inputs[next_input][180];
        est_x <= inputs[next_input][179:132];
        est_n25 <= inputs[next_input][131:0];
        next_input <= next_input + 1;
        gap_left <= int'(inputs[next_input + 1][189:182]);
      end
    end

    stall_lfsr <= {stall_lfsr[14:0], stall_lfsr[15] ^ stall_lfsr[13] ^ stall_lfsr[12] ^ stall_lfsr[10]};
    advance_next <= stall_lfsr[3:0] != 4'b0000 && stall_lfsr[7:5] != 3'b000;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL back_tb: no +vectors=FOLDER given");
      $finish;
    end
    $readmemh({folder, "/back_in.hex"}, inputs);
    $readmemh({folder, "/back_out.hex"}, expected);
    while (positions < MAX_POSITIONS && inputs[positions] !== IN_END_MARK && inputs[positions] !== 'x)
      positions++;
    if (positions == 0 || inputs[positions] !== IN_END_MARK || expected[positions] !== OUT_END_MARK) begin
      $display("FAIL back_tb: vector files missing or of unequal length");
      $finish;
    end
    gap_left = int'(inputs[0][189:182]);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    wait (next_input == positions);
    repeat (4 * DEPTH) @(negedge clk);
    if (errors == 0 && depth_errors == 0 && checked == positions)
      $display("PASS back_tb: %0d positions, depth %0d", checked, DEPTH);
    else
      $display("FAIL back_tb: %0d mismatches, %0d depth errors, %0d of %0d positions seen",
               errors, depth_errors, checked, positions);
    $finish;
  end

  initial begin
    #(MAX_POSITIONS * 100.0);
    $display("FAIL back_tb: timeout after %0d of %0d positions", checked, positions);
    $finish;
  end

endmodule
