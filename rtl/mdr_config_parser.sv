module mdr_config_parser (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        config_beat,
  input  logic        pixel_beat,
  input  logic        beat_last,
  input  logic [7:0]  address,
  input  logic [15:0] value,
  output logic [10:0] width,
  output logic [2:0]  leak,
  output logic [7:0]  gain,
  output logic [15:0] noise_floor
);

  logic        gated_clk;
  logic        width_write;
  logic        leak_write;
  logic        gain_write;
  logic        floor_write;
  logic        commit;
  logic [3:0]  staged;
  logic [10:0] staged_width;
  logic [2:0]  staged_leak;
  logic [7:0]  staged_gain;
  logic [15:0] staged_floor;
  logic [10:0] merged_width;
  logic [2:0]  merged_leak;
  logic [7:0]  merged_gain;
  logic [15:0] merged_floor;
  logic [3:0]  merged;

  mdr_clock_gate gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // address decode and range checks
  assign width_write = config_beat & (address == 8'h01) & (value[1:0] == 2'd0) & (value[10:0] >= 11'd32) & (value[10:0] <= 11'd1024);
  assign leak_write = config_beat & (address == 8'h02) & (value[2:0] >= 3'd1) & (value[2:0] <= 3'd5);
  assign gain_write = config_beat & (address == 8'h03);
  assign floor_write = config_beat & (address == 8'h04);
  assign commit = config_beat & beat_last;

  // staging with this beat's write
  assign merged = staged | {floor_write, gain_write, leak_write, width_write};
  assign merged_width = width_write ? value[10:0] : staged_width;
  assign merged_leak = leak_write ? value[2:0] : staged_leak;
  assign merged_gain = gain_write ? value[7:0] : staged_gain;
  assign merged_floor = floor_write ? value : staged_floor;

  // a pixel beat inside a packet drops the packet
  always_ff @(posedge gated_clk) begin
    if (rst || commit || pixel_beat)
      staged <= 4'd0;
    else
      staged <= merged;
  end

  always_ff @(posedge gated_clk) begin
    staged_width <= merged_width;
    staged_leak <= merged_leak;
    staged_gain <= merged_gain;
    staged_floor <= merged_floor;
  end

  // shadow registers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      width <= 11'd1024;
      leak <= 3'd4;
      gain <= 8'd16;
      noise_floor <= 16'd16;
    end
    else if (commit) begin
      if (merged[0])
        width <= merged_width;
      if (merged[1])
        leak <= merged_leak;
      if (merged[2])
        gain <= merged_gain;
      if (merged[3])
        noise_floor <= (merged_floor == 16'd0) ? 16'd1 : merged_floor;
    end
  end

endmodule
