// Clipper register FIFO

module pac_clip_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
)(
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (32'(write_pointer) == DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (32'(read_pointer) == DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  // Store entries
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // Read the head, clamping the pointer to the last entry where DEPTH is no power of two
  logic [POINTER_BITS-1:0] head_pointer;

  assign head_pointer = (32'(read_pointer) > DEPTH - 1) ? POINTER_BITS'(DEPTH - 1) : read_pointer;
  assign head_data = storage[head_pointer];

`ifndef SYNTHESIS
  // Check that both pointers stay inside the storage, once a reset has set them
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !core_reset) begin
      assert (32'(read_pointer) < DEPTH) else $error("pac_clip_fifo: read pointer %0d past the end", read_pointer);
      assert (32'(write_pointer) < DEPTH) else $error("pac_clip_fifo: write pointer %0d past the end", write_pointer);
    end
  end
`endif

endmodule
