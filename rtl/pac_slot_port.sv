// Slot stream port registers

module pac_slot_port
  import pac_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      port_open,

  // Slot stream
  input  logic                      slot_valid,
  output logic                      slot_ready,
  input  logic [SLOT_WORD_BITS-1:0] slot_data,

  // Assembler side
  output logic                      slot_word_valid,
  input  logic                      slot_word_ready,
  output logic [SLOT_WORD_BITS-1:0] slot_word_data,

  output logic                      slot_port_idle,

  // Transfers on the link, for the event counters
  output logic                      event_slot_word,
  output logic                      event_malformed
);

  logic [1:0] count;
  logic [1:0] count_next;
  logic [SLOT_WORD_BITS-1:0] head_data;
  logic [SLOT_WORD_BITS-1:0] tail_data;
  logic push;
  logic pop;
  logic head_from_tail;
  logic head_from_link;
  logic tail_from_link;
  logic link_malformed;

  // Transfers on both sides
  assign push = slot_valid && slot_ready;
  assign pop = slot_word_valid && slot_word_ready;

  // Keep the oldest entry in the head register
  assign head_from_tail = pop && (count == 2'd2);
  assign head_from_link = push && ((count == 2'd0) || (pop && (count == 2'd1)));
  assign tail_from_link = push && !head_from_link;

  // Occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= 2'd0;
      slot_ready <= 1'b0;
    end else begin
      count <= count_next;
      slot_ready <= port_open && (count_next != 2'd2);
    end
  end

  // Entry registers
  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head_data <= tail_data;
    end else if (head_from_link) begin
      head_data <= slot_data;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_from_link) begin
      tail_data <= slot_data;
    end
  end

  // Count words as the link transfers them
  assign link_malformed = (|slot_data[31:11]) || (slot_data[8] && (slot_data[10:9] == 2'd3));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_slot_word <= 1'b0;
      event_malformed <= 1'b0;
    end else begin
      event_slot_word <= push;
      event_malformed <= push && link_malformed;
    end
  end

  assign slot_word_valid = count != 2'd0;
  assign slot_word_data = head_data;
  assign slot_port_idle = count == 2'd0;

endmodule
