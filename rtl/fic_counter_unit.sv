module fic_counter_unit #(
  parameter int BUFFER_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [7:0]  result_src,
  input  logic [2:0]  result_code,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [8:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        mem_ce,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  localparam int POINTER_BITS = (BUFFER_DEPTH > 1) ? $clog2(BUFFER_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(BUFFER_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(BUFFER_DEPTH);

  localparam logic [1:0] KIND_CELL = 2'd0;
  localparam logic [1:0] KIND_CRC = 2'd1;
  localparam logic [1:0] KIND_GAP = 2'd2;
  localparam logic [1:0] KIND_DUP = 2'd3;

  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  logic [7:0]              clear_count;
  logic                    walk_active;

  logic                    update_valid;
  logic [1:0]              update_kind;
  logic [9:0]              buffer [BUFFER_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fill;
  logic                    buffer_valid;
  logic                    push;
  logic [7:0]              head_src;
  logic [1:0]              head_kind;

  logic                    reg_busy;
  logic                    reg_pending;
  logic                    slot_free;
  logic                    start_reg;
  logic                    start_update;
  logic [7:0]              start_src;

  logic                    read_valid;
  logic                    read_reg;
  logic [7:0]              read_src;
  logic [1:0]              read_kind;
  logic                    read_forward;
  logic                    capture_valid;
  logic                    capture_reg;
  logic [7:0]              capture_src;
  logic [1:0]              capture_kind;
  logic                    capture_forward;
  logic                    modify_valid;
  logic                    modify_reg;
  logic [7:0]              modify_src;
  logic [1:0]              modify_kind;
  logic                    modify_forward;

  logic                    op_read;
  logic                    op_write;
  logic [7:0]              op_addr;
  logic [63:0]             op_wdata;
  logic [63:0]             read_word;
  logic [63:0]             base_word;
  logic [63:0]             new_word;

  // clear walk
  // the address wraps while reset is held, so every word is cleared in any 256 cycles of a reset,
  // whatever state the unit starts in; it is cleared outside reset so that four-state simulation
  // starts the walk from a known address
  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_count <= clear_count + 8'd1;
    else
      clear_count <= 8'd0;
  end

  assign walk_active = !rst_n;

  // result buffer
  assign update_valid = result_valid && (result_code <= 3'd5);

  always_comb begin
    case (result_code)
      3'd1: update_kind = KIND_GAP;
      3'd3: update_kind = KIND_DUP;
      3'd5: update_kind = KIND_CRC;
      default: update_kind = KIND_CELL;
    endcase
  end

  assign buffer_valid = fill != '0;
  assign push = update_valid && ((fill != FULL_COUNT) || start_update);
  assign {head_src, head_kind} = buffer[read_pointer];

  always_ff @(posedge clk) begin
    if (push)
      buffer[write_pointer] <= {result_src, update_kind};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      if (start_update)
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      if (push && !start_update)
        fill <= fill + 1'b1;
      else if (start_update && !push)
        fill <= fill - 1'b1;
    end
  end

  // port schedule
  // a read is never placed in a write cycle nor right after another read, so at most one
  // older read-modify-write is still unwritten when a read starts, and its word is forwarded
  assign reg_pending = reg_req && !reg_busy && !reg_done;
  assign slot_free = rst_n && !walk_active && !modify_valid && !read_valid;
  // a register access also waits for an empty result buffer, so that it never takes a port slot
  // that a burst of buffered updates needs
  assign start_reg = slot_free && !capture_valid && !buffer_valid && reg_pending;
  assign start_update = slot_free && !start_reg && buffer_valid;
  assign start_src = start_reg ? reg_addr[8:1] : head_src;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      modify_valid <= 1'b0;
      reg_busy <= 1'b0;
    end else begin
      read_valid <= start_reg || start_update;
      capture_valid <= read_valid;
      modify_valid <= capture_valid;
      if (start_reg)
        reg_busy <= 1'b1;
      else if (reg_done)
        reg_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    read_reg <= start_reg;
    read_src <= start_src;
    read_kind <= head_kind;
    read_forward <= capture_valid && (capture_src == start_src);
    capture_reg <= read_reg;
    capture_src <= read_src;
    capture_kind <= read_kind;
    capture_forward <= read_forward;
    modify_reg <= capture_reg;
    modify_src <= capture_src;
    modify_kind <= capture_kind;
    modify_forward <= capture_forward;
  end

  // modify
  // read data is registered with no logic ahead of the flop
  always_ff @(posedge clk) begin
    read_word <= mem_rdata;
  end

  assign base_word = modify_forward ? op_wdata : read_word;

  always_comb begin
    new_word = base_word;
    if (modify_reg) begin
      if (reg_we && reg_addr[0])
        new_word[63:32] = reg_wdata;
      else if (reg_we)
        new_word[31:0] = reg_wdata;
    end else begin
      new_word[15:0] = saturating_increment(base_word[15:0]);
      if (modify_kind == KIND_CRC)
        new_word[31:16] = saturating_increment(base_word[31:16]);
      if (modify_kind == KIND_GAP)
        new_word[47:32] = saturating_increment(base_word[47:32]);
      if (modify_kind == KIND_DUP)
        new_word[63:48] = saturating_increment(base_word[63:48]);
    end
  end

  // macro port register
  always_ff @(posedge clk) begin
    if (walk_active) begin
      op_read <= 1'b0;
      op_write <= 1'b1;
      op_addr <= clear_count;
      op_wdata <= 64'h0;
    end else if (modify_valid) begin
      op_read <= 1'b0;
      op_write <= 1'b1;
      op_addr <= modify_src;
      op_wdata <= new_word;
    end else begin
      op_read <= start_reg || start_update;
      op_write <= 1'b0;
      op_addr <= start_src;
    end
  end

  assign mem_ce = op_read || op_write;
  assign mem_we = op_write;
  assign mem_addr = op_addr;
  assign mem_wdata = op_wdata;

  // register answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_rdata <= 32'h0;
    end else begin
      reg_done <= modify_valid && modify_reg;
      reg_rdata <= reg_addr[0] ? base_word[63:32] : base_word[31:0];
    end
  end

endmodule
