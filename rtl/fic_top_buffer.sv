module fic_top_buffer #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             dsc_valid,
  output logic             dsc_ready,
  input  logic [WIDTH-1:0] dsc_word,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  input  logic             pop
);

  logic [WIDTH-1:0] slot0_word;
  logic [WIDTH-1:0] slot1_word;
  logic [1:0]       slot_valid;
  logic [1:0]       valid_next;
  logic             write_ptr;
  logic             read_ptr;
  logic             push;

  // A flush empties both slots and overrides a push of its cycle, because the
  // slice empties its output register at the same edge. The head is hidden so
  // that the merge issues nothing.
  assign push = dsc_valid && dsc_ready;
  assign head_valid = slot_valid[read_ptr] && !flush;
  assign head_word = read_ptr ? slot1_word : slot0_word;

  // slot occupancy
  always_comb begin
    valid_next = slot_valid;
    if (pop)
      valid_next[read_ptr] = 1'b0;
    if (push)
      valid_next[write_ptr] = 1'b1;
  end

  // words from the slice go straight into a slot under an enable, which keeps the boundary path short
  always_ff @(posedge clk) begin
    if (push && !write_ptr)
      slot0_word <= dsc_word;
    if (push && write_ptr)
      slot1_word <= dsc_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      dsc_ready <= 1'b0;
    end else if (flush) begin
      slot_valid <= 2'b00;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      dsc_ready <= 1'b1;
    end else begin
      slot_valid <= valid_next;
      if (push)
        write_ptr <= !write_ptr;
      if (pop)
        read_ptr <= !read_ptr;
      dsc_ready <= !(&valid_next);
    end
  end

endmodule
