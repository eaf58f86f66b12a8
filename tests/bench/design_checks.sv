// Checks bound into the RTL units. Sign-off's bench may not reach inside the design, so only
// tests/bench/run_bench.py builds these in, on the RTL at both lane counts.

// skid fifo occupancy
module skid_fifo_check #(
  parameter int LANES = 2,
  parameter int COUNT_BITS = 3
) (
  input logic                  clk,
  input logic                  rst,
  input logic [COUNT_BITS-1:0] count
);

  // highest count that the advance rule allows
  localparam int PEAK = (LANES == 2) ? 3 : 2;

  string test_name;
  int    cycle = 0;
  int    highest = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst && int'(count) > highest) begin
      highest = int'(count);
      $display("skid fifo holds %0d beats in cycle %0d", highest, cycle);
      assert (highest <= PEAK)
        else $error("skid fifo holds %0d beats, more than the %0d that the advance rule allows", highest, PEAK);
    end
  end

  // the stalls run must fill the fifo to the bound, or it shows nothing about the depth
  final begin
    if (test_name == "stalls" && highest != PEAK)
      $error("skid fifo peaked at %0d beats in the stalls run, expected %0d", highest, PEAK);
  end

endmodule

// column-state writes at one lane
// A write that meets no read is followed by neither a read nor a write in the next cycle, and the
// holding path would give the same word then. Holding such a write for a cycle as well therefore
// changes nothing, so the read term of write-pending cannot be shown at this lane count.
module column_write_check #(
  parameter int LANES = 1
) (
  input logic            clk,
  input logic            rst,
  input logic            sum_read,
  input logic            write_wanted,
  input logic [7:0]      write_address,
  input logic [7:0]      pending_address,
  input logic [4*60-1:0] write_columns,
  input logic [4*94-1:0] window_history
);

  logic            lone_write = 1'b0;
  logic [4*60-1:0] lone_columns;
  logic [7:0]      lone_address;
  int              lone_writes = 0;

  always @(posedge clk) begin
    if (LANES == 1 && !rst && lone_write) begin
      lone_writes++;
      assert (!sum_read && !write_wanted)
        else $error("column-state access in the cycle after a lone write to word %0d", lone_address);
      for (int c = 0; c < 4; c++)
        assert (window_history[(3 - c)*94 +: 60] == lone_columns[c*60 +: 60] && pending_address == lone_address)
          else $error("holding path differs from the lone write to word %0d in column %0d", lone_address, c);
    end
    lone_write <= !rst && write_wanted && !sum_read;
    lone_columns <= write_columns;
    lone_address <= write_address;
  end

endmodule

// gain and floor of a line
// Outside the cycle that takes a line's first beat, the estimator's line gain and floor already
// equal what the input stage offers, and no first pair reaches the box sums in the two advancing
// cycles after that beat. Loading them in any other cycle therefore changes nothing that is used.
module line_gain_check (
  input logic        clk,
  input logic        rst,
  input logic        gate_enable,
  input logic        pix_valid,
  input logic        pix_first,
  input logic [7:0]  pix_gain,
  input logic [15:0] pix_floor,
  input logic [7:0]  line_gain,
  input logic [15:0] line_floor,
  input logic        box_load
);

  bit loaded = 1'b0;
  int since_first = 0;

  always @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
      since_first <= 0;
    end else if (gate_enable) begin
      if (box_load)
        assert (loaded && since_first >= 2)
          else $error("a line's gain loaded into the box sums %0d advancing cycles after a first beat", since_first + 1);
      if (pix_valid && pix_first) begin
        loaded <= 1'b1;
        since_first <= 0;
      end else begin
        if (loaded)
          assert (pix_gain == line_gain && pix_floor == line_floor)
            else $error("line gain %0d or floor %0d changed within a line to %0d and %0d",
                        line_gain, line_floor, pix_gain, pix_floor);
        if (since_first < 1000)
          since_first <= since_first + 1;
      end
    end
  end

endmodule

bind mdr_output_stage skid_fifo_check #(
  .LANES      (LANES),
  .COUNT_BITS ($bits(count))
) fifo_check (
  .clk   (clk),
  .rst   (rst),
  .count (count)
);

bind mdr_column_sums column_write_check #(
  .LANES (LANES)
) write_check (
  .clk             (clk),
  .rst             (rst),
  .sum_read        (sum_read),
  .write_wanted    (write_wanted),
  .write_address   (write_address),
  .pending_address (pending_address),
  .write_columns   (write_columns),
  .window_history  (window_history)
);

bind mdr_noise_estimator line_gain_check gain_check (
  .clk         (clk),
  .rst         (rst),
  .gate_enable (gate_enable),
  .pix_valid   (pix_valid),
  .pix_first   (pix_first),
  .pix_gain    (pix_gain),
  .pix_floor   (pix_floor),
  .line_gain   (line_gain),
  .line_floor  (line_floor),
  .box_load    (box_window.emit & box_window.history_first[box_window.AHEAD - 1])
);
