// ----------------------------------------------------------------------------
// remap_ram.sv  Remap way SRAM wrapper
// ----------------------------------------------------------------------------
module remap_ram (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          write,
  input  logic [10:0]   address,
  input  logic [38:0]   write_data,
  output logic [38:0]   read_data
);

  // Scan shift must not disturb the array
  fakeram7_2048x39 macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
