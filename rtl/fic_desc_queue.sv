module fic_desc_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop,
  input  logic             flush,
  input  logic             overflow_we,
  input  logic [16:0]      reg_wdata,
  output logic [15:0]      overflow_count,
  output logic             overflow_seen
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fill;
  logic                    full;
  logic                    push;
  logic                    pop;
  logic                    dropped;

  // A descriptor that meets a full queue is dropped even if the head leaves in the same cycle.
  // A flush empties the queue and overrides a write or a pop of its cycle, so it needs no
  // gate on either path.
  assign full = fill == FULL_COUNT;
  assign push = write_valid && !full;
  assign dropped = write_valid && full;
  assign read_valid = fill != '0;
  assign pop = read_pop && read_valid;
  assign read_data = entries[read_pointer];

  // storage
  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= write_data;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else if (flush) begin
      read_pointer <= write_pointer;
      fill <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      if (push && !pop)
        fill <= fill + 1'b1;
      else if (pop && !push)
        fill <= fill - 1'b1;
    end
  end

  // overflow counter and sticky flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_count <= 16'd0;
      overflow_seen <= 1'b0;
    end else if (overflow_we) begin
      overflow_count <= reg_wdata[15:0];
      overflow_seen <= reg_wdata[16];
    end else if (dropped) begin
      if (overflow_count != 16'hFFFF)
        overflow_count <= overflow_count + 16'd1;
      overflow_seen <= 1'b1;
    end
  end

endmodule
