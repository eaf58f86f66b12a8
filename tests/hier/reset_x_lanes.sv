// lane blocks' and tap's outputs after a reset from x, bound into reset_x_tb
// The top reads only lane 0's valid and last, so lane 1's block could miss its reset while every
// check of the bench passes. Each block is therefore judged at its own ports, from the edge where
// the bench judges the tap's control outputs.
module lane_reset_check (
  input logic        clk,
  input logic        res_valid,
  input logic        res_last,
  input logic [39:0] res_data
);

  int judged = 0;
  int results = 0;
  int unknown = 0;

  always @(negedge clk) begin
    if (reset_x_tb.reset_edges >= reset_x_tb.RESET_EFFECT) begin
      judged++;
      if ($isunknown({res_valid, res_last}) || (res_valid === 1'b1 && $isunknown(res_data))) begin
        unknown++;
        if (unknown <= reset_x_tb.MAX_REPORTS)
          $error("%m: cycle %0d after reset: res_valid %b, res_last %b, res_data %h",
                 reset_x_tb.reset_edges, res_valid, res_last, res_data);
      end else if (res_valid) begin
        results++;
      end
    end
  end

  final begin
    $display("CHECK %m cycles %0d results %0d unknown %0d", judged, results, unknown);
    if (results == 0)
      $error("%m judged no result");
  end

endmodule

module tap_output_check (
  input logic        clk,
  input logic        m_axis_tvalid,
  input logic        m_axis_tready,
  input logic [79:0] m_axis_tdata
);

  int beats = 0;
  int unknown = 0;

  always @(negedge clk) begin
    if (reset_x_tb.reset_edges >= reset_x_tb.RESET_EFFECT && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats++;
      if ($isunknown(m_axis_tdata)) begin
        unknown++;
        if (unknown <= reset_x_tb.MAX_REPORTS)
          $error("%m: output beat %0d, cycle %0d after reset: lane 1 %h, lane 0 %h",
                 beats, reset_x_tb.reset_edges, m_axis_tdata[79:40], m_axis_tdata[39:0]);
      end
    end
  end

  final begin
    $display("CHECK %m beats %0d unknown %0d", beats, unknown);
    if (beats == 0)
      $error("%m judged no output beat");
  end

endmodule

bind mdr_lane_back lane_reset_check reset_check (
  .clk       (clk),
  .res_valid (res_valid),
  .res_last  (res_last),
  .res_data  (res_data)
);

bind sutlej_mdr tap_output_check output_check (
  .clk           (clk),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready),
  .m_axis_tdata  (m_axis_tdata)
);
