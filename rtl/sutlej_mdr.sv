module sutlej_mdr #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic [79:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic                  input_reset;
  logic                  input_reset_pending;
  logic                  output_reset_pending;
  logic [3:0]            estimator_reset;
  logic [LANES-1:0]      lane_reset;
  logic                  output_reset;
  logic                  advance_next;

  logic                  pix_valid;
  logic                  pix_first;
  logic                  pix_last;
  logic [9:0]            pix_beat;
  logic                  pix_restart;
  logic [2:0]            pix_leak;
  logic [7:0]            pix_gain;
  logic [15:0]           pix_floor;
  logic [4*LANES*12-1:0] pix_x;

  logic [3:0]            est_valid;
  logic [3:0]            est_last;
  logic [LANES*12-1:0]   est_x [4];
  logic [LANES*33-1:0]   est_n25 [4];

  logic [LANES-1:0]      res_valid;
  logic [LANES-1:0]      res_last;
  logic [LANES*40-1:0]   res_data;

  // scan chains are stitched in layout
  assign scan_out = 16'd0;

  mdr_reset_tree #(
    .LANES (LANES)
  ) reset_tree (
    .clk                 (clk),
    .rst_n               (rst_n),
    .input_reset         (input_reset),
    .input_reset_pending (input_reset_pending),
    .output_reset_pending (output_reset_pending),
    .estimator_reset     (estimator_reset),
    .lane_reset          (lane_reset),
    .output_reset        (output_reset)
  );

  mdr_input_stage #(
    .LANES (LANES)
  ) input_stage (
    .clk           (clk),
    .rst           (input_reset),
    .reset_pending (input_reset_pending),
    .advance_next  (advance_next),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .pix_valid     (pix_valid),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_beat      (pix_beat),
    .pix_restart   (pix_restart),
    .pix_leak      (pix_leak),
    .pix_gain      (pix_gain),
    .pix_floor     (pix_floor),
    .pix_x         (pix_x)
  );

  // one estimator per die
  for (genvar d = 0; d < 4; d++) begin : die
    logic [LANES*12-1:0] die_x;

    for (genvar l = 0; l < LANES; l++) begin : lane
      assign die_x[l*12 +: 12] = pix_x[(4*l+d)*12 +: 12];
    end

    mdr_noise_estimator #(
      .LANES (LANES)
    ) estimator (
      .clk          (clk),
      .rst          (estimator_reset[d]),
      .advance_next (advance_next),
      .scan_en      (scan_en),
      .pix_valid    (pix_valid),
      .pix_first    (pix_first),
      .pix_last     (pix_last),
      .pix_beat     (pix_beat),
      .pix_restart  (pix_restart),
      .pix_leak     (pix_leak),
      .pix_gain     (pix_gain),
      .pix_floor    (pix_floor),
      .pix_x        (die_x),
      .est_valid    (est_valid[d]),
      .est_last     (est_last[d]),
      .est_x        (est_x[d]),
      .est_n25      (est_n25[d])
    );
  end

  // one back end per lane, valid and last from die 0
  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [47:0]  lane_x;
    logic [131:0] lane_n25;

    for (genvar d = 0; d < 4; d++) begin : die
      assign lane_x[d*12 +: 12] = est_x[d][l*12 +: 12];
      assign lane_n25[d*33 +: 33] = est_n25[d][l*33 +: 33];
    end

    mdr_lane_back back (
      .clk          (clk),
      .rst          (lane_reset[l]),
      .advance_next (advance_next),
      .scan_en      (scan_en),
      .est_valid    (est_valid[0]),
      .est_last     (est_last[0]),
      .est_x        (lane_x),
      .est_n25      (lane_n25),
      .res_valid    (res_valid[l]),
      .res_last     (res_last[l]),
      .res_data     (res_data[l*40 +: 40])
    );
  end

  mdr_output_stage #(
    .LANES (LANES)
  ) output_stage (
    .clk           (clk),
    .rst           (output_reset),
    .reset_pending (output_reset_pending),
    .scan_en       (scan_en),
    .advance_next  (advance_next),
    .res_valid     (res_valid[0]),
    .res_last      (res_last[0]),
    .res_data      (res_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
