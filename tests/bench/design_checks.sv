// Checks bound into the RTL units. Sign-off's bench may not reach inside the design, so only
// tests/bench/run_bench.py builds these in, on the RTL at both lane counts. Each check ends a run
// with a CHECK line of the events it judged, which run_bench.py sums over the four dies.

// skid fifo occupancy
module skid_fifo_check #(
  parameter int LANES = 2,
  parameter int COUNT_BITS = 3
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  push,
  input logic [COUNT_BITS-1:0] count
);

  // highest count that the advance rule allows
  localparam int PEAK = (LANES == 2) ? 3 : 2;

  string test_name;
  int    cycle = 0;
  int    highest = 0;
  int    previous = 0;
  int    pushes = 0;
  int    rises = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
  end

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      previous = 0;
    end else begin
      if (push)
        pushes++;
      if (int'(count) > previous) begin
        rises++;
        assert (int'(count) <= PEAK)
          else $error("skid fifo holds %0d beats, more than the %0d that the advance rule allows", count, PEAK);
      end
      if (int'(count) > highest) begin
        highest = int'(count);
        $display("skid fifo holds %0d beats in cycle %0d", highest, cycle);
      end
      previous = int'(count);
    end
  end

  // the stalls run must fill the fifo to the bound, or it shows nothing about the depth
  final begin
    $display("CHECK %m rises %0d", rises);
    if (pushes > 0 && rises == 0)
      $error("skid fifo took %0d beats and judged no rise of its count", pushes);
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
  int              writes = 0;
  int              lone_writes = 0;

  always @(posedge clk) begin
    if (!rst && write_wanted)
      writes++;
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

  // at two lanes the check judges nothing, so only the counts are reported
  final begin
    $display("CHECK %m writes %0d lone_writes %0d", writes, lone_writes);
    if (LANES == 1 && writes > 0 && lone_writes == 0)
      $error("column state took %0d writes and judged no lone write", writes);
  end

endmodule

// gain and floor offered within a line
// The input stage changes them only with a line's first beat, so every other advancing cycle must
// offer what that beat offered.
module line_offer_check (
  input logic        clk,
  input logic        rst,
  input logic        gate_enable,
  input logic        pix_valid,
  input logic        pix_first,
  input logic [7:0]  pix_gain,
  input logic [15:0] pix_floor
);

  bit          started = 1'b0;
  logic [7:0]  gain;
  logic [15:0] floor;
  int          first_beats = 0;
  int          cycles = 0;

  always @(posedge clk) begin
    if (rst) begin
      started = 1'b0;
    end else if (gate_enable) begin
      if (pix_valid && pix_first) begin
        first_beats++;
        started = 1'b1;
        gain = pix_gain;
        floor = pix_floor;
      end else if (started) begin
        cycles++;
        assert (pix_gain == gain && pix_floor == floor)
          else $error("gain %0d or floor %0d offered with a line's first beat changed within the line to %0d and %0d",
                      gain, floor, pix_gain, pix_floor);
      end
    end
  end

  final begin
    $display("CHECK %m first_beats %0d cycles %0d", first_beats, cycles);
    if (first_beats > 0 && cycles == 0)
      $error("line offer judged no cycle after %0d first beats", first_beats);
  end

endmodule

// box load spacing
// No box load may come in the two advancing cycles after a first beat. The line gain and the scaled
// gain are two registers deep, so a load from the third cycle on takes that beat's gain even when
// the line gain is loaded one cycle late.
module box_load_check (
  input logic clk,
  input logic rst,
  input logic gate_enable,
  input logic pix_valid,
  input logic pix_first,
  input logic box_load
);

  bit loaded = 1'b0;
  int since_first = 0;
  int first_beats = 0;
  int loads = 0;

  always @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
      since_first <= 0;
    end else if (gate_enable) begin
      if (box_load) begin
        loads++;
        assert (loaded && since_first >= 2)
          else $error("a line's gain loaded into the box sums %0d advancing cycles after a first beat", since_first + 1);
      end
      if (pix_valid && pix_first) begin
        first_beats++;
        loaded <= 1'b1;
        since_first <= 0;
      end else if (since_first < 1000) begin
        since_first <= since_first + 1;
      end
    end
  end

  final begin
    $display("CHECK %m first_beats %0d loads %0d", first_beats, loads);
    if (first_beats > 0 && loads == 0)
      $error("box load spacing judged no load after %0d first beats", first_beats);
  end

endmodule

// gain and floor that the box sums use
// Every beat that enters the estimator leaves the box window once and in order, so a queue of the
// beats names the line of each leaving pair. A line's first pair must load the gain and floor
// offered with that line's first beat, and every pair up to the next load must use them.
module box_gain_check #(
  parameter int LANES = 2
) (
  input logic                clk,
  input logic                rst,
  input logic                gate_enable,
  input logic                pix_valid,
  input logic                pix_first,
  input logic [7:0]          pix_gain,
  input logic [15:0]         pix_floor,
  input logic                emit,
  input logic                box_load,
  input logic                box_valid,
  input logic [LANES*33-1:0] box_gain,
  input logic [20:0]         box_floor
);

  typedef struct packed {
    logic        first;
    logic [7:0]  gain;
    logic [15:0] floor;
  } beat_t;

  beat_t       beats [$];
  beat_t       leaving;
  beat_t       used;
  bit          loaded = 1'b0;
  logic [7:0]  gain;
  logic [15:0] floor;
  int          entered = 0;
  int          loads = 0;
  int          changes = 0;
  int          pairs = 0;

  always @(posedge clk) begin
    if (rst) begin
      beats.delete();
      loaded = 1'b0;
    end else if (gate_enable) begin
      // pair left in the previous advancing cycle
      if (box_valid && loaded) begin
        pairs++;
        assert (box_gain == {LANES*3{11'(5 * used.gain)}} && box_floor == 21'(25 * used.floor))
          else $error("box sums use gain %0d and floor %0d in a line offered gain %0d and floor %0d",
                      box_gain[10:0] / 5, box_floor / 25, used.gain, used.floor);
      end

      // leaving pair
      if (emit) begin
        assert (beats.size() > 0)
          else $error("box window emits a pair that never entered the estimator");
        if (beats.size() > 0) begin
          leaving = beats.pop_front();
          assert (box_load == leaving.first)
            else $error(box_load ? "box sums load a gain at a pair that is not a line's first"
                                 : "a line's first pair leaves the box window without a gain load");
          if (box_load) begin
            loads++;
            if (loaded && (leaving.gain != used.gain || leaving.floor != used.floor))
              changes++;
            used = leaving;
            loaded = 1'b1;
          end
        end
      end

      // entering beat
      if (pix_valid) begin
        entered++;
        if (pix_first) begin
          gain = pix_gain;
          floor = pix_floor;
        end
        beats.push_back('{pix_first, gain, floor});
      end
    end
  end

  // only loads whose gain or floor changes tell a late line gain from a right one
  final begin
    $display("CHECK %m loads %0d changes %0d pairs %0d", loads, changes, pairs);
    if (entered > 0 && loads == 0)
      $error("box gain judged no load after %0d beats entered", entered);
  end

endmodule

bind mdr_output_stage skid_fifo_check #(
  .LANES      (LANES),
  .COUNT_BITS ($bits(count))
) fifo_check (
  .clk   (clk),
  .rst   (rst),
  .push  (push),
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

bind mdr_noise_estimator line_offer_check offer_check (
  .clk         (clk),
  .rst         (rst),
  .gate_enable (gate_enable),
  .pix_valid   (pix_valid),
  .pix_first   (pix_first),
  .pix_gain    (pix_gain),
  .pix_floor   (pix_floor)
);

bind mdr_noise_estimator box_load_check load_check (
  .clk         (clk),
  .rst         (rst),
  .gate_enable (gate_enable),
  .pix_valid   (pix_valid),
  .pix_first   (pix_first),
  .box_load    (box_window.emit & box_window.history_first[box_window.AHEAD - 1])
);

bind mdr_noise_estimator box_gain_check #(
  .LANES (LANES)
) box_check (
  .clk         (clk),
  .rst         (rst),
  .gate_enable (gate_enable),
  .pix_valid   (pix_valid),
  .pix_first   (pix_first),
  .pix_gain    (pix_gain),
  .pix_floor   (pix_floor),
  .emit        (box_window.emit),
  .box_load    (box_window.emit & box_window.history_first[box_window.AHEAD - 1]),
  .box_valid   (box_valid),
  .box_gain    (box_gain),
  .box_floor   (box_floor)
);
