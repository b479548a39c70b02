// Polygon buffer

module pac_clip_buffer (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [4:0]   read_address,
  output logic [321:0] read_data,
  input  logic         write_enable,
  input  logic [4:0]   write_address,
  input  logic [321:0] write_data
);

  // Storage banks
  for (genvar k = 0; k < 7; k++) begin : gen_bank
    pac_sram_32x46 u_bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[46*k +: 46]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[46*k +: 46])
    );
  end

endmodule
