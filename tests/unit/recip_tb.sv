`timescale 1ns / 1ps

module recip_tb;

  localparam int DEPTH16 = 4;
  localparam int DEPTH19 = 8;
  localparam int COUNT16 = 1 << 15;
  localparam int COUNT19 = 1 << 18;
  localparam logic [47:0] END_MARK = '1;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        advance_next = 1'b0;
  logic        advance = 1'b0;
  logic        shifted = 1'b0;
  logic [15:0] operand16 = '0;
  logic [18:0] operand19 = '0;
  logic [11:0] result16;
  logic [20:0] result19;

  logic [47:0] vectors16 [COUNT16 + 1];
  logic [47:0] vectors19 [COUNT19 + 1];

  int          next16 = 0;
  int          next19 = 0;
  int          flight16 [DEPTH16];
  int          flight19 [DEPTH19];
  int          checked16 = 0;
  int          checked19 = 0;
  int          errors = 0;
  logic [15:0] stall_lfsr = 16'hace1;
  string       folder;

  always #0.37 clk = !clk;

  mdr_recip #(
    .IN_BITS  (16),
    .OUT_BITS (11)
  ) recip16 (
    .clk          (clk),
    .rst          (rst),
    .advance_next (advance_next),
    .scan_en      (scan_en),
    .operand      (operand16),
    .result       (result16)
  );

  mdr_recip #(
    .IN_BITS  (19),
    .OUT_BITS (20)
  ) recip19 (
    .clk          (clk),
    .rst          (rst),
    .advance_next (advance_next),
    .scan_en      (scan_en),
    .operand      (operand19),
    .result       (result19)
  );

  // bench copy of the pipeline occupancy
  always @(posedge clk) begin
    if (advance) begin
      for (int k = DEPTH16 - 1; k > 0; k--)
        flight16[k] <= flight16[k-1];
      for (int k = DEPTH19 - 1; k > 0; k--)
        flight19[k] <= flight19[k-1];
      flight16[0] <= (next16 < COUNT16) ? next16 : -1;
      flight19[0] <= (next19 < COUNT19) ? next19 : -1;
      if (next16 < COUNT16)
        next16 <= next16 + 1;
      if (next19 < COUNT19)
        next19 <= next19 + 1;
    end
    shifted <= advance;
    advance <= !rst && advance_next;
  end

  // compare after each step, then drive the next cycle
  always @(negedge clk) begin
    if (shifted && flight16[DEPTH16-1] >= 0) begin
      if (result16 !== 12'(vectors16[flight16[DEPTH16-1]])) begin
        if (errors < 10)
          $display("mismatch recip16 n=%0d: got %0d, expected %0d", vectors16[flight16[DEPTH16-1]][47:24],
                   result16, vectors16[flight16[DEPTH16-1]][23:0]);
        errors++;
      end
      checked16++;
    end
    if (shifted && flight19[DEPTH19-1] >= 0) begin
      if (result19 !== 21'(vectors19[flight19[DEPTH19-1]])) begin
        if (errors < 10)
          $display("mismatch recip19 n=%0d: got %0d, expected %0d", vectors19[flight19[DEPTH19-1]][47:24],
                   result19, vectors19[flight19[DEPTH19-1]][23:0]);
        errors++;
      end
      checked19++;
    end

    stall_lfsr <= {stall_lfsr[14:0], stall_lfsr[15] ^ stall_lfsr[13] ^ stall_lfsr[12] ^ stall_lfsr[10]};
    advance_next <= stall_lfsr[2:0] != 3'b000;
    operand16 <= (next16 < COUNT16) ? vectors16[next16][39:24] : 16'h8000;
    operand19 <= (next19 < COUNT19) ? vectors19[next19][42:24] : 19'h40000;
  end

  initial begin
    for (int k = 0; k < DEPTH16; k++)
      flight16[k] = -1;
    for (int k = 0; k < DEPTH19; k++)
      flight19[k] = -1;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL recip_tb: no +vectors=FOLDER given");
      $finish;
    end
    $readmemh({folder, "/recip16.hex"}, vectors16);
    $readmemh({folder, "/recip19.hex"}, vectors19);
    if (vectors16[COUNT16] !== END_MARK || vectors19[COUNT19] !== END_MARK) begin
      $display("FAIL recip_tb: vector files missing or of the wrong length");
      $finish;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    wait (checked16 == COUNT16 && checked19 == COUNT19);
    if (errors == 0)
      $display("PASS recip_tb: %0d recip16 and %0d recip19 operands", checked16, checked19);
    else
      $display("FAIL recip_tb: %0d mismatches in %0d recip16 and %0d recip19 operands", errors, checked16, checked19);
    $finish;
  end

  initial begin
    #((COUNT19 + 1000) * 2.0);
    $display("FAIL recip_tb: timeout after %0d recip16 and %0d recip19 checks", checked16, checked19);
    $finish;
  end

endmodule
