module fic_mbist #(
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 done,
  output logic                 fail,
  output logic                 mem_ce,
  output logic                 mem_we,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [63:0]          mem_wdata,
  input  logic [63:0]          mem_rdata
);

  localparam logic [ADDR_BITS-1:0] TOP_ADDR = '1;
  localparam logic [63:0] CHECKER = 64'h5555_5555_5555_5555;

  logic                 running;
  logic                 finished;
  logic                 background;
  logic [2:0]           element;
  logic                 second_op;
  logic [ADDR_BITS-1:0] address;

  logic                 descending;
  logic                 two_ops;
  logic                 op_write;
  logic                 op_value;
  logic                 last_op;
  logic                 last_address;
  logic [63:0]          pattern;

  logic                 check_issue;
  logic                 check_capture;
  logic                 check_compare;
  logic                 background_issue;
  logic                 background_capture;
  logic                 background_compare;
  logic                 value_issue;
  logic                 value_capture;
  logic                 value_compare;
  logic [63:0]          read_data;
  logic [63:0]          expected;

  // march c- element decode
  // elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
  always_comb begin
    descending = element >= 3'd3;
    two_ops = (element != 3'd0) && (element != 3'd5);
    op_write = (element == 3'd0) || second_op;
    if (second_op)
      op_value = element[0];
    else
      op_value = (element != 3'd0) && !element[0];
    last_op = !two_ops || second_op;
    last_address = descending ? (address == '0) : (address == TOP_ADDR);
    pattern = background ? CHECKER : 64'h0;
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= '0;
    end else if (!running) begin
      if (start && !finished)
        running <= 1'b1;
    end else if (!last_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (!last_address) begin
        if (descending)
          address <= address - 1'b1;
        else
          address <= address + 1'b1;
      end else if (element != 3'd5) begin
        element <= element + 3'd1;
        address <= (element >= 3'd2) ? TOP_ADDR : '0;
      end else if (!background) begin
        background <= 1'b1;
        element <= 3'd0;
        address <= '0;
      end else begin
        running <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  // memory port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_wdata <= 64'h0;
    end else begin
      mem_ce <= running;
      mem_we <= running && op_write;
      mem_addr <= address;
      mem_wdata <= pattern ^ {64{op_value}};
    end
  end

  // compare pipeline
  // the expected word is carried as its background and polarity, and read data is
  // registered once before the compare to keep the macro output free of logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_issue <= 1'b0;
      check_capture <= 1'b0;
      check_compare <= 1'b0;
    end else begin
      check_issue <= running && !op_write;
      check_capture <= check_issue;
      check_compare <= check_capture;
    end
  end

  always_ff @(posedge clk) begin
    background_issue <= background;
    background_capture <= background_issue;
    background_compare <= background_capture;
    value_issue <= op_value;
    value_capture <= value_issue;
    value_compare <= value_capture;
    read_data <= mem_rdata;
  end

  assign expected = (background_compare ? CHECKER : 64'h0) ^ {64{value_compare}};

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      if (check_compare && (read_data != expected))
        fail <= 1'b1;
      done <= finished && !check_issue && !check_capture && !check_compare;
    end
  end

endmodule
