// Reorder queue

module pac_reorder (
  input  logic         clk,
  input  logic         core_reset,

  // From the classifier
  input  logic         reorder_write_valid,
  output logic         reorder_write_ready,
  input  logic [255:0] reorder_write_data,

  // To the output unit
  output logic         reorder_read_valid,
  input  logic         reorder_read_ready,
  output logic [224:0] reorder_read_data,

  output logic         reorder_idle
);

  localparam int DEPTH = 128;

  // Macro queue state
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   stored_count;
  logic         read_pending;

  // Output buffer, head first
  logic         head_valid;
  logic [224:0] head_data;
  logic         next_valid;
  logic [224:0] next_data;

  logic         write_transfer;
  logic         read_transfer;
  logic         buffer_room;
  logic         bypass;
  logic         macro_write;
  logic         macro_read;
  logic         arrival_valid;
  logic [224:0] arrival_data;
  logic [255:0] macro_read_data;
  logic [7:0]   stored_count_next;

  assign write_transfer = reorder_write_valid & reorder_write_ready;
  assign read_transfer = reorder_read_valid & reorder_read_ready;

  // Find room in the output buffer at the end of this cycle
  assign buffer_room = ~next_valid | read_transfer;

  // Bypass the macros when they hold nothing
  assign bypass = write_transfer & (stored_count == 8'd0) & ~read_pending & buffer_room;
  assign macro_write = write_transfer & ~bypass;

  // Read ahead while the buffer can take the result in the next cycle
  assign macro_read = (stored_count != 8'd0) & ((~head_valid & ~next_valid) | (~read_pending & buffer_room) | (read_transfer & ~next_valid));

  // Queue pointers and fill level
  assign stored_count_next = stored_count + {7'd0, macro_write} - {7'd0, macro_read};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored_count <= 8'd0;
      read_pending <= 1'b0;
      reorder_write_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, macro_write};
      read_pointer <= read_pointer + {6'd0, macro_read};
      stored_count <= stored_count_next;
      read_pending <= macro_read;
      reorder_write_ready <= (stored_count_next != DEPTH[7:0]);
    end
  end

  // Entry arriving at the output buffer
  assign arrival_valid = bypass | read_pending;
  assign arrival_data = read_pending ? macro_read_data[224:0] : reorder_write_data[224:0];

  // Output buffer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (read_transfer) begin
      head_valid <= next_valid | arrival_valid;
      next_valid <= next_valid & arrival_valid;
    end else begin
      head_valid <= head_valid | arrival_valid;
      next_valid <= next_valid | (head_valid & arrival_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (read_transfer & next_valid) begin
      head_data <= next_data;
    end else if ((read_transfer | ~head_valid) & arrival_valid) begin
      head_data <= arrival_data;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid & (read_transfer ? next_valid : head_valid)) begin
      next_data <= arrival_data;
    end
  end

  assign reorder_read_valid = head_valid;
  assign reorder_read_data = head_data;
  assign reorder_idle = ~head_valid & ~read_pending & (stored_count == 8'd0);

  // Macros, 64 bits each
  pac_sram_128x64 u_bank0 (
    .clk           (clk),
    .read_enable   (macro_read),
    .read_address  (read_pointer),
    .read_data     (macro_read_data[63:0]),
    .write_enable  (macro_write),
    .write_address (write_pointer),
    .write_data    (reorder_write_data[63:0])
  );

  pac_sram_128x64 u_bank1 (
    .clk           (clk),
    .read_enable   (macro_read),
    .read_address  (read_pointer),
    .read_data     (macro_read_data[127:64]),
    .write_enable  (macro_write),
    .write_address (write_pointer),
    .write_data    (reorder_write_data[127:64])
  );

  pac_sram_128x64 u_bank2 (
    .clk           (clk),
    .read_enable   (macro_read),
    .read_address  (read_pointer),
    .read_data     (macro_read_data[191:128]),
    .write_enable  (macro_write),
    .write_address (write_pointer),
    .write_data    (reorder_write_data[191:128])
  );

  pac_sram_128x64 u_bank3 (
    .clk           (clk),
    .read_enable   (macro_read),
    .read_address  (read_pointer),
    .read_data     (macro_read_data[255:192]),
    .write_enable  (macro_write),
    .write_address (write_pointer),
    .write_data    (reorder_write_data[255:192])
  );

endmodule
