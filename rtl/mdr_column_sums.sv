module mdr_column_sums #(
  parameter int LANES = 2,
  parameter int POSITION_BITS = (LANES == 2) ? 1 : 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      advance,
  input  logic                      gate_enable,
  input  logic                      read_valid,
  input  logic [POSITION_BITS-1:0]  read_position,
  input  logic [7:0]                read_address,
  input  logic [POSITION_BITS-1:0]  select_position,
  input  logic [LANES*12-1:0]       delta_x,
  input  logic [LANES*12-1:0]       update_x,
  input  logic                      update_restart,
  input  logic [2:0]                update_leak,
  input  logic [LANES*13-1:0]       grad,
  input  logic [2:0]                variance_leak,
  input  logic                      round_restart,
  input  logic                      write_valid,
  input  logic [POSITION_BITS-1:0]  write_position,
  input  logic [7:0]                write_address,
  input  logic [4*94-1:0]           window_history,
  output logic [LANES*94-1:0]       column_state
);

  localparam int POSITION_LAST = 4 / LANES - 1;

  logic [7:3]           stage_clk;
  logic                 sum_read;
  logic                 write_wanted;
  logic                 sum_write;
  logic                 write_pending;
  logic [7:0]           pending_address;
  logic [7:0]           sum_address;
  logic [4*60-1:0]      write_columns;
  logic [4*60-1:0]      read_columns;
  logic [127:0]         lower_word;
  logic [127:0]         upper_word;
  logic [LANES*60-1:0]  stored;

  logic [LANES*18-1:0]  dx_next;
  logic [LANES*18-1:0]  dx;
  logic [LANES*17-1:0]  mean_4;
  logic [LANES*27-1:0]  variance_4;
  logic [LANES*16-1:0]  gradient_4;

  logic [LANES*17-1:0]  mean_next;
  logic [LANES*16-1:0]  gradient_next;
  logic [LANES*34-1:0]  square_next;
  logic [LANES*17-1:0]  mean_5;
  logic [LANES*16-1:0]  gradient_5;
  logic [LANES*27-1:0]  variance_5;
  logic [LANES*34-1:0]  square_5;

  logic [LANES*44-1:0]  leaked_next;
  logic [LANES*34-1:0]  mean_square_next;
  logic [LANES*44-1:0]  leaked_6;
  logic [LANES*17-1:0]  mean_6;
  logic [LANES*16-1:0]  gradient_6;
  logic [LANES*34-1:0]  mean_square_6;

  logic [LANES*27-1:0]  variance_next;

  for (genvar s = 3; s <= 7; s++) begin : stage
    mdr_clock_gate gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // memory schedule
  assign sum_read = read_valid & (read_position == '0) & advance;
  assign write_wanted = write_valid & (write_position == POSITION_BITS'(POSITION_LAST)) & advance;
  assign sum_write = (write_wanted & ~sum_read) | write_pending;
  assign sum_address = sum_write ? (write_pending ? pending_address : write_address) : read_address;

  // a write that meets a read is held for one cycle, and the next cycle never holds a read
  always_ff @(posedge clk) begin
    if (rst)
      write_pending <= 1'b0;
    else
      write_pending <= write_wanted & sum_read;
    if (write_wanted)
      pending_address <= write_address;
  end

  // the write word comes from the window once the last beat of the quartet has moved on
  for (genvar c = 0; c < 4; c++) begin : write_word
    localparam int HELD = 4 - 1 - c;

    if (c >= 4 - LANES) begin : from_stage
      assign write_columns[c*60 +: 60] = write_pending ? window_history[HELD*94 +: 60] : column_state[(c - 4 + LANES)*94 +: 60];
    end else begin : from_window
      assign write_columns[c*60 +: 60] = write_pending ? window_history[HELD*94 +: 60] : window_history[(HELD - LANES)*94 +: 60];
    end
  end

  mdr_sram_256x128 lower_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (sum_read),
    .write      (sum_write),
    .address    (sum_address),
    .write_data ({8'd0, write_columns[0 +: 120]}),
    .read_data  (lower_word)
  );

  mdr_sram_256x128 upper_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (sum_read),
    .write      (sum_write),
    .address    (sum_address),
    .write_data ({8'd0, write_columns[120 +: 120]}),
    .read_data  (upper_word)
  );

  // stored columns of this beat
  assign read_columns = {upper_word[119:0], lower_word[119:0]};

  always_ff @(posedge stage_clk[3]) begin
    stored <= read_columns[select_position*LANES*60 +: LANES*60];
  end

  // distance from the mean
  for (genvar l = 0; l < LANES; l++) begin : mean_distance
    assign dx_next[l*18 +: 18] = {1'b0, delta_x[l*12 +: 12], 5'd0} - {1'b0, stored[l*60 +: 17]};
  end

  always_ff @(posedge stage_clk[4]) begin
    dx <= dx_next;
    for (int l = 0; l < LANES; l++) begin
      mean_4[l*17 +: 17] <= stored[l*60 +: 17];
      variance_4[l*27 +: 27] <= stored[l*60+17 +: 27];
      gradient_4[l*16 +: 16] <= stored[l*60+44 +: 16];
    end
  end

  // leaky mean and gradient
  for (genvar l = 0; l < LANES; l++) begin : leak_update
    logic [2:0]          shift;
    logic signed [17:0]  distance;
    logic signed [22:0]  mean_sum;
    logic                mean_round;
    logic signed [16:0]  gradient_step;
    logic signed [21:0]  gradient_sum;
    logic                gradient_round;
    logic [15:0]         gradient_old;

    assign shift = 3'd5 - update_leak;
    assign distance = dx[l*18 +: 18];
    assign gradient_old = gradient_4[l*16 +: 16];

    assign mean_sum = $signed({1'b0, mean_4[l*17 +: 17], 5'd0}) + (23'(distance) <<< shift);
    assign mean_round = mean_sum[4] & ((|mean_sum[3:0]) | mean_sum[5]);

    assign gradient_step = $signed({1'b0, grad[l*13 +: 13], 3'd0}) - $signed({1'b0, gradient_old});
    assign gradient_sum = $signed({1'b0, gradient_old, 5'd0}) + (22'(gradient_step) <<< shift);
    assign gradient_round = gradient_sum[4] & ((|gradient_sum[3:0]) | gradient_sum[5]);

    assign mean_next[l*17 +: 17] = update_restart ? {update_x[l*12 +: 12], 5'd0} : mean_sum[21:5] + 17'(mean_round);
    assign gradient_next[l*16 +: 16] = update_restart ? {grad[l*13 +: 13], 3'd0} : gradient_sum[20:5] + 16'(gradient_round);
    assign square_next[l*34 +: 34] = 34'(distance * distance);
  end

  always_ff @(posedge stage_clk[5]) begin
    mean_5 <= mean_next;
    gradient_5 <= gradient_next;
    variance_5 <= variance_4;
    square_5 <= square_next;
  end

  // leaked variance and mean square
  for (genvar l = 0; l < LANES; l++) begin : variance_leak_sum
    logic [43:0]  variance;
    logic [43:0]  square;

    assign variance = 44'(variance_5[l*27 +: 27]);
    assign square = 44'(square_5[l*34 +: 34]);
    assign leaked_next[l*44 +: 44] = (variance << 16) - (variance << (5'd16 - 5'(variance_leak)))
                                   + (square << (4'd10 - 4'(variance_leak)))
                                   - (square << (4'd10 - {variance_leak, 1'b0}));
    assign mean_square_next[l*34 +: 34] = 34'(mean_5[l*17 +: 17] * mean_5[l*17 +: 17]);
  end

  always_ff @(posedge stage_clk[6]) begin
    leaked_6 <= leaked_next;
    mean_6 <= mean_5;
    gradient_6 <= gradient_5;
    mean_square_6 <= mean_square_next;
  end

  // variance rounding
  for (genvar l = 0; l < LANES; l++) begin : variance_round
    logic [43:0]  leaked;
    logic         round;

    assign leaked = leaked_6[l*44 +: 44];
    assign round = leaked[15] & ((|leaked[14:0]) | leaked[16]);
    assign variance_next[l*27 +: 27] = round_restart ? 27'd0 : leaked[42:16] + 27'(round);
  end

  always_ff @(posedge stage_clk[7]) begin
    for (int l = 0; l < LANES; l++) begin
      column_state[l*94 +: 17] <= mean_6[l*17 +: 17];
      column_state[l*94+17 +: 27] <= variance_next[l*27 +: 27];
      column_state[l*94+44 +: 16] <= gradient_6[l*16 +: 16];
      column_state[l*94+60 +: 34] <= mean_square_6[l*34 +: 34];
    end
  end

endmodule
