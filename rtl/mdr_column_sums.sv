module mdr_column_sums #(
  parameter int LANES = 2,
  parameter int POSITION_BITS = (LANES == 2) ? 1 : 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      advance,
  input  logic                      advance_next,
  input  logic                      gate_enable,
  input  logic                      source_valid,
  input  logic [POSITION_BITS-1:0]  source_position,
  input  logic                      read_valid,
  input  logic [POSITION_BITS-1:0]  read_position,
  input  logic [7:0]                read_address,
  input  logic [POSITION_BITS-1:0]  select_position,
  input  logic [2:0]                base_leak,
  input  logic [LANES*12-1:0]       delta_x,
  input  logic [2:0]                update_leak,
  input  logic [LANES*12-1:0]       update_x,
  input  logic                      update_restart,
  input  logic [LANES*13-1:0]       grad,
  input  logic [2:0]                square_leak,
  input  logic                      round_restart,
  input  logic                      write_ahead_valid,
  input  logic [POSITION_BITS-1:0]  write_ahead_position,
  input  logic                      write_valid,
  input  logic [POSITION_BITS-1:0]  write_position,
  input  logic [7:0]                write_address,
  input  logic [4*94-1:0]           window_history,
  output logic [LANES*94-1:0]       column_state
);

  localparam int POSITION_LAST = 4 / LANES - 1;

  logic [8:3]           stage_clk;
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

  logic [4:0]           base_shift [LANES];
  logic [4:0]           update_shift [LANES];
  logic [4:0]           square_shift [LANES];
  logic [4:0]           fall_shift [LANES];

  logic [LANES*18-1:0]  dx_next;
  logic [LANES*17-1:0]  distance_next;
  logic [LANES*21-1:0]  gradient_base_next;
  logic [LANES*32-1:0]  variance_base_next;
  logic [LANES*18-1:0]  dx;
  logic [LANES*17-1:0]  distance;
  logic [LANES*17-1:0]  distance_copy;
  logic [LANES*17-1:0]  mean_4;
  logic [LANES*21-1:0]  gradient_base;
  logic [LANES*32-1:0]  variance_base_4;

  logic [LANES*17-1:0]  mean_next;
  logic [LANES*16-1:0]  gradient_next;
  logic [LANES*17-1:0]  mean_5;
  logic [LANES*17-1:0]  mean_copy;
  logic [LANES*16-1:0]  gradient_5;
  logic [LANES*32-1:0]  variance_base_5;
  logic [LANES*16-1:0]  distance_high;
  logic [LANES*17-1:0]  distance_cross;
  logic [LANES*18-1:0]  distance_low;

  logic [LANES*43-1:0]  rise_next;
  logic [LANES*43-1:0]  fall_next;
  logic [LANES*17-1:0]  mean_6;
  logic [LANES*16-1:0]  gradient_6;
  logic [LANES*32-1:0]  variance_base_6;
  logic [LANES*43-1:0]  rise;
  logic [LANES*43-1:0]  fall;
  logic [LANES*16-1:0]  mean_high;
  logic [LANES*17-1:0]  mean_cross;
  logic [LANES*18-1:0]  mean_low;

  logic [LANES*43-1:0]  leaked_next;
  logic [LANES*34-1:0]  mean_square_next;
  logic [LANES*17-1:0]  mean_7;
  logic [LANES*16-1:0]  gradient_7;
  logic [LANES*43-1:0]  leaked;
  logic [LANES*34-1:0]  mean_square;

  logic [LANES*27-1:0]  variance_next;

  for (genvar s = 3; s <= 8; s++) begin : stage
    mdr_clock_gate gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // memory schedule
  // the strobes are registered from the next state of the beats in front of them, so the macros see no decode
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_read <= 1'b0;
      write_wanted <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      sum_read <= advance_next & (advance ? source_valid & (source_position == '0)
                                          : read_valid & (read_position == '0));
      write_wanted <= advance_next & (advance ? write_ahead_valid & (write_ahead_position == POSITION_BITS'(POSITION_LAST))
                                              : write_valid & (write_position == POSITION_BITS'(POSITION_LAST)));
      write_pending <= write_wanted & sum_read;
    end
    if (write_wanted)
      pending_address <= write_address;
  end

  // a write that meets a read is held for one cycle, and the next cycle never holds a read
  assign sum_write = (write_wanted & ~sum_read) | write_pending;
  assign sum_address = sum_write ? (write_pending ? pending_address : write_address) : read_address;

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

  // leak as one-hot shift selects, one copy per lane and stage
  always_ff @(posedge stage_clk[3]) begin
    for (int l = 0; l < LANES; l++)
      base_shift[l] <= 5'(1 << (base_leak - 3'd1));
  end

  always_ff @(posedge stage_clk[4]) begin
    for (int l = 0; l < LANES; l++)
      update_shift[l] <= 5'(1 << (update_leak - 3'd1));
  end

  always_ff @(posedge stage_clk[5]) begin
    for (int l = 0; l < LANES; l++) begin
      square_shift[l] <= 5'(1 << (square_leak - 3'd1));
      fall_shift[l] <= 5'(1 << (square_leak - 3'd1));
    end
  end

  // distance from the mean and leak bases
  for (genvar l = 0; l < LANES; l++) begin : bases
    logic [16:0]  pixel;
    logic [16:0]  mean;
    logic [26:0]  variance;
    logic [15:0]  gradient;
    logic [17:0]  forward;
    logic [17:0]  backward;
    logic [20:0]  gradient_scaled;
    logic [31:0]  variance_scaled;

    assign pixel = {delta_x[l*12 +: 12], 5'd0};
    assign mean = stored[l*60 +: 17];
    assign variance = stored[l*60+17 +: 27];
    assign gradient = stored[l*60+44 +: 16];

    assign forward = {1'b0, pixel} - {1'b0, mean};
    assign backward = {1'b0, mean} - {1'b0, pixel};
    assign dx_next[l*18 +: 18] = forward;
    assign distance_next[l*17 +: 17] = forward[17] ? backward[16:0] : forward[16:0];

    // (g << k) - g with half an output step added, so the update below rounds by truncation
    always_comb begin
      gradient_scaled = '0;
      variance_scaled = '0;
      for (int k = 1; k <= 5; k++) begin
        if (base_shift[l][k-1]) begin
          gradient_scaled |= (21'(gradient) << k) | (21'd1 << (k - 1));
          variance_scaled |= 32'(variance) << (5 - k);
        end
      end
    end

    assign gradient_base_next[l*21 +: 21] = gradient_scaled - 21'(gradient);
    assign variance_base_next[l*32 +: 32] = {variance, 5'd0} - variance_scaled;
  end

  // distance and mean are registered twice to split the load of the multipliers
  always_ff @(posedge stage_clk[4]) begin
    dx <= dx_next;
    distance <= distance_next;
    distance_copy <= distance_next;
    gradient_base <= gradient_base_next;
    variance_base_4 <= variance_base_next;
    for (int l = 0; l < LANES; l++)
      mean_4[l*17 +: 17] <= stored[l*60 +: 17];
  end

  // leaky mean and gradient, squared distance in parts
  for (genvar l = 0; l < LANES; l++) begin : leak_update
    logic signed [17:0]  step;
    logic [16:0]         mean;
    logic [17:0]         mean_step;
    logic                mean_round;
    logic [21:0]         gradient_sum;
    logic [15:0]         gradient_step;
    logic                gradient_tie;

    assign step = dx[l*18 +: 18];
    assign mean = mean_4[l*17 +: 17];
    assign gradient_sum = 22'(gradient_base[l*21 +: 21]) + {6'd0, grad[l*13 +: 13], 3'd0};

    // round to nearest even from the bits shifted out
    always_comb begin
      mean_step = '0;
      mean_round = 1'b0;
      gradient_step = '0;
      gradient_tie = 1'b0;
      for (int k = 1; k <= 5; k++) begin
        if (update_shift[l][k-1]) begin
          mean_step |= 18'(step >>> k);
          mean_round |= step[k-1] & ((|(step & ((18'd1 << (k - 1)) - 18'd1))) | (mean[0] ^ step[k]));
          gradient_step |= 16'(gradient_sum >> k);
          gradient_tie |= ~|(gradient_sum & ((22'd1 << k) - 22'd1));
        end
      end
    end

    assign mean_next[l*17 +: 17] = update_restart ? {update_x[l*12 +: 12], 5'd0} : 17'({1'b0, mean} + mean_step + 18'(mean_round));
    assign gradient_next[l*16 +: 16] = update_restart ? {grad[l*13 +: 13], 3'd0} : {gradient_step[15:1], gradient_step[0] & ~gradient_tie};
  end

  always_ff @(posedge stage_clk[5]) begin
    mean_5 <= mean_next;
    mean_copy <= mean_next;
    gradient_5 <= gradient_next;
    variance_base_5 <= variance_base_4;
    for (int l = 0; l < LANES; l++) begin
      distance_high[l*16 +: 16] <= distance[l*17+9 +: 8] * distance[l*17+9 +: 8];
      distance_cross[l*17 +: 17] <= distance_copy[l*17+9 +: 8] * distance_copy[l*17 +: 9];
      distance_low[l*18 +: 18] <= distance[l*17 +: 9] * distance[l*17 +: 9];
    end
  end

  // squared distance, placed for the leak
  for (genvar l = 0; l < LANES; l++) begin : square_terms
    logic [33:0]  square;

    assign square = {distance_high[l*16 +: 16], distance_low[l*18 +: 18]} + (34'(distance_cross[l*17 +: 17]) << 10);

    always_comb begin
      rise_next[l*43 +: 43] = '0;
      fall_next[l*43 +: 43] = '0;
      for (int k = 1; k <= 5; k++) begin
        if (square_shift[l][k-1])
          rise_next[l*43 +: 43] |= 43'(square) << (10 - k);
        if (fall_shift[l][k-1])
          fall_next[l*43 +: 43] |= 43'(square) << (10 - 2 * k);
      end
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    mean_6 <= mean_5;
    gradient_6 <= gradient_5;
    variance_base_6 <= variance_base_5;
    rise <= rise_next;
    fall <= fall_next;
    for (int l = 0; l < LANES; l++) begin
      mean_high[l*16 +: 16] <= mean_5[l*17+9 +: 8] * mean_5[l*17+9 +: 8];
      mean_cross[l*17 +: 17] <= mean_copy[l*17+9 +: 8] * mean_copy[l*17 +: 9];
      mean_low[l*18 +: 18] <= mean_5[l*17 +: 9] * mean_5[l*17 +: 9];
    end
  end

  // leaked variance and mean square
  for (genvar l = 0; l < LANES; l++) begin : variance_leak_sum
    assign leaked_next[l*43 +: 43] = {variance_base_6[l*32 +: 32], 11'd0} + rise[l*43 +: 43] - fall[l*43 +: 43];
    assign mean_square_next[l*34 +: 34] = {mean_high[l*16 +: 16], mean_low[l*18 +: 18]} + (34'(mean_cross[l*17 +: 17]) << 10);
  end

  always_ff @(posedge stage_clk[7]) begin
    leaked <= leaked_next;
    mean_square <= mean_square_next;
    mean_7 <= mean_6;
    gradient_7 <= gradient_6;
  end

  // variance rounding
  for (genvar l = 0; l < LANES; l++) begin : variance_round
    logic [42:0]  value;
    logic         round;

    assign value = leaked[l*43 +: 43];
    assign round = value[15] & ((|value[14:0]) | value[16]);
    assign variance_next[l*27 +: 27] = round_restart ? 27'd0 : value[42:16] + 27'(round);
  end

  always_ff @(posedge stage_clk[8]) begin
    for (int l = 0; l < LANES; l++) begin
      column_state[l*94 +: 17] <= mean_7[l*17 +: 17];
      column_state[l*94+17 +: 27] <= variance_next[l*27 +: 27];
      column_state[l*94+44 +: 16] <= gradient_7[l*16 +: 16];
      column_state[l*94+60 +: 34] <= mean_square[l*34 +: 34];
    end
  end

endmodule
