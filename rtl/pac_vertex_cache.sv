// Vertex cache

module pac_vertex_cache
  import pac_pkg::*;
(
  input  logic                 clk,

  // Write from the intake
  input  logic                 write_enable,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [319:0]         write_data,

  // Read by the assembler
  input  logic                 read_enable,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [319:0]         read_data
);

  // Five banks of 64 bits side by side
  for (genvar b = 0; b < 5; b++) begin : gen_bank
    pac_sram_128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_slot),
      .read_data     (read_data[64 * b +: 64]),
      .write_enable  (write_enable),
      .write_address (write_slot),
      .write_data    (write_data[64 * b +: 64])
    );
  end

endmodule
