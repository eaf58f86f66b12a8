// words of the column memories that a read would spoil
// A copy whose macros write on every enabled cycle puts the write word into the read address at
// each read, and the read itself still returns the old word. Such a word is harmless while the
// next read of its address either follows a write to it or belongs to a restart line, whose
// columns ignore what is read. Reads in reset cycles are judged as well.
module column_spoil_check (
  input logic       clk,
  input logic       scan_en,
  input logic       advance,
  input logic       pix_restart,
  input logic       stage_restart,
  input logic       sum_read,
  input logic       sum_write,
  input logic [7:0] sum_address
);

  logic [255:0] spoiled = '0;
  logic         read_restart = 1'b0;
  int           reads = 0;
  int           restart_reads = 0;
  int           spoiled_reads = 0;

  // restart flag of the beat that each read serves, registered as sum_read is
  always @(posedge clk)
    read_restart <= advance ? pix_restart : stage_restart;

  always @(posedge clk) begin
    if (!scan_en && sum_read) begin
      if (read_restart) begin
        restart_reads++;
        if (spoiled[sum_address])
          spoiled_reads++;
      end else begin
        reads++;
        assert (!spoiled[sum_address])
          else $error("column word %0d read by a line that keeps its columns, with no write since its last read", sum_address);
      end
      spoiled[sum_address] <= 1'b1;
    end
    if (!scan_en && sum_write)
      spoiled[sum_address] <= 1'b0;
  end

  final begin
    $display("CHECK %m reads %0d restart_reads %0d spoiled_restart_reads %0d", reads, restart_reads, spoiled_reads);
    if (reads == 0)
      $error("column spoil check judged no read");
  end

endmodule

bind mdr_noise_estimator column_spoil_check spoil_check (
  .clk           (clk),
  .scan_en       (scan_en),
  .advance       (advance),
  .pix_restart   (pix_restart),
  .stage_restart (restart[1]),
  .sum_read      (column_sums.sum_read),
  .sum_write     (column_sums.sum_write),
  .sum_address   (column_sums.sum_address)
);
