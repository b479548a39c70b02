// Clip queue

module pac_clip_queue (
  input  logic         clk,
  input  logic         core_reset,

  // Write side from the classifier
  input  logic         clip_write_valid,
  output logic         clip_write_ready,
  input  logic [319:0] clip_write_data,

  // Read side to the clipper
  output logic [6:0]   clip_read_count,
  output logic [5:0]   clip_read_head,
  input  logic         clip_read_enable,
  input  logic [5:0]   clip_read_address,
  output logic [319:0] clip_read_data,
  input  logic         clip_read_release
);

  logic [5:0] write_address;
  logic [6:0] count;

  // Track entries held
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_address <= 6'd0;
      clip_read_head <= 6'd0;
      count <= 7'd0;
    end else begin
      if (clip_write_valid) begin
        write_address <= write_address + 6'd1;
      end
      if (clip_read_release) begin
        clip_read_head <= clip_read_head + 6'd3;
      end
      count <= count + {6'd0, clip_write_valid} - (clip_read_release ? 7'd3 : 7'd0);
    end
  end

  assign clip_read_count = count;
  assign clip_write_ready = !core_reset && (count <= 7'd61);

  // Storage banks
  for (genvar k = 0; k < 5; k++) begin : gen_bank
    pac_sram_64x64 u_bank (
      .clk           (clk),
      .read_enable   (clip_read_enable),
      .read_address  (clip_read_address),
      .read_data     (clip_read_data[64*k +: 64]),
      .write_enable  (clip_write_valid),
      .write_address (write_address),
      .write_data    (clip_write_data[64*k +: 64])
    );
  end

endmodule
