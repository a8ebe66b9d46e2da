module fic_slice_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [3:0]  queue_valid,
  input  logic [33:0] queue_data [4],
  output logic [3:0]  queue_pop,
  output logic        dsc_valid,
  input  logic        dsc_ready,
  output logic [1:0]  dsc_link,
  output logic [7:0]  dsc_tag,
  output logic [7:0]  dsc_src,
  output logic [15:0] dsc_seq,
  output logic [1:0]  dsc_stat
);

  logic [1:0] last_grant;
  logic       load;
  logic       any_valid;
  logic [1:0] grant;

  assign load = !dsc_valid || dsc_ready;
  assign any_valid = |queue_valid;

  // round robin, starting after the last link served
  always_comb begin
    logic [1:0] candidate;
    grant = last_grant;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_grant + 2'(step);
      if (queue_valid[candidate])
        grant = candidate;
    end
  end

  always_comb begin
    queue_pop = 4'b0000;
    if (load && any_valid)
      queue_pop[grant] = 1'b1;
  end

  // output register, held while the top is not ready and emptied by a flush,
  // which also discards the queue's pop of that cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsc_valid <= 1'b0;
      last_grant <= 2'd3;
    end else if (flush) begin
      dsc_valid <= 1'b0;
    end else if (load) begin
      dsc_valid <= any_valid;
      if (any_valid)
        last_grant <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsc_link <= 2'd0;
      {dsc_tag, dsc_src, dsc_seq, dsc_stat} <= 34'd0;
    end else if (load && any_valid) begin
      dsc_link <= grant;
      {dsc_tag, dsc_src, dsc_seq, dsc_stat} <= queue_data[grant];
    end
  end

endmodule
