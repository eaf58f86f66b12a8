module mdr_sram_256x128 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           read,
  input  logic           write,
  input  logic [7:0]     address,
  input  logic [127:0]   write_data,
  output logic [127:0]   read_data
);

  logic [127:0]   macro_data;
  logic           read_done;
  logic [127:0]   hold_data;

  // macro enables, blocked during scan shift
  fakeram_256x128 macro (
    .clk     (clk),
    .ce_in   ((read | write) & ~scan_en),
    .we_in   (write & ~scan_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // the hold register stays on the free clock, so a stall right after a read keeps the word
  always_ff @(posedge clk) begin
    read_done <= read & ~scan_en;
    if (read_done)
      hold_data <= macro_data;
  end

  assign read_data = read_done ? macro_data : hold_data;

endmodule
