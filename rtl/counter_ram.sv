// ----------------------------------------------------------------------------
// counter_ram.sv  Counter bank SRAM wrapper
// ----------------------------------------------------------------------------
module counter_ram (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data
);

  // Scan shift must not disturb the array
  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
