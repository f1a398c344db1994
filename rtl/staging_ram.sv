// ----------------------------------------------------------------------------
// staging_ram.sv  Staging buffer SRAM wrapper
// ----------------------------------------------------------------------------
module staging_ram (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          write,
  input  logic [5:0]    address,
  input  logic [255:0]  write_data,
  output logic [255:0]  read_data
);

  // Scan shift must not disturb the array
  fakeram7_64x256 macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
