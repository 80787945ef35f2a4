module uoc_sram (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // the macro is outside the scan chains, so it is kept idle in test mode
  fakeram7_64x256 u_ram (
    .clk(clk),
    .ce_in(chip_enable & ~scan_mode),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
