module fic_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic        sreg_req,
  input  logic        sreg_we,
  input  logic [11:0] sreg_addr,
  output logic        sreg_ack,
  output logic [31:0] sreg_rdata,
  input  logic [15:0] frame_errors [4],
  input  logic [15:0] dropped_beats [4],
  input  logic [15:0] overflow_count [4],
  input  logic [3:0]  overflow_seen,
  input  logic [7:0]  next_tag [4],
  input  logic [3:0]  cell_open,
  output logic [3:0]  frame_errors_we,
  output logic [3:0]  dropped_beats_we,
  output logic [3:0]  overflow_we,
  output logic [3:0]  counter_req,
  input  logic [3:0]  counter_done,
  input  logic [31:0] counter_rdata [4]
);

  logic        busy;
  logic        accept;
  logic        counter_access;
  logic        local_access;
  logic [1:0]  link;
  logic [1:0]  field;
  logic        link_register;
  logic [31:0] local_rdata;
  logic        counter_finished;

  // request decode
  // sreg_* is held until the acknowledge, so it is decoded straight from the port
  assign accept = sreg_req && !busy && !sreg_ack;
  assign counter_access = sreg_addr[11] && !bist_en;
  assign link_register = !sreg_addr[11] && (sreg_addr[10:4] == 7'd0);
  assign link = sreg_addr[11] ? sreg_addr[10:9] : sreg_addr[3:2];
  assign field = sreg_addr[1:0];
  assign counter_finished = |(counter_req & counter_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      local_access <= 1'b0;
      counter_req <= 4'b0000;
    end else begin
      local_access <= accept && !counter_access;
      if (accept && counter_access)
        counter_req[link] <= 1'b1;
      else if (counter_finished)
        counter_req <= 4'b0000;
      if (accept)
        busy <= 1'b1;
      else if (local_access || counter_finished)
        busy <= 1'b0;
    end
  end

  // per-link registers
  always_comb begin
    frame_errors_we = 4'b0000;
    dropped_beats_we = 4'b0000;
    overflow_we = 4'b0000;
    if (local_access && sreg_we && link_register) begin
      case (field)
        2'd0: frame_errors_we[link] = 1'b1;
        2'd1: dropped_beats_we[link] = 1'b1;
        2'd2: overflow_we[link] = 1'b1;
        default: ;
      endcase
    end
  end

  always_comb begin
    local_rdata = 32'h0;
    if (link_register) begin
      case (field)
        2'd0: local_rdata[15:0] = frame_errors[link];
        2'd1: local_rdata[15:0] = dropped_beats[link];
        2'd2: local_rdata[16:0] = {overflow_seen[link], overflow_count[link]};
        default: local_rdata[8:0] = {cell_open[link], next_tag[link]};
      endcase
    end
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sreg_ack <= 1'b0;
      sreg_rdata <= 32'h0;
    end else begin
      sreg_ack <= local_access || counter_finished;
      if (local_access && !sreg_we)
        sreg_rdata <= local_rdata;
      else if (counter_finished && !sreg_we)
        sreg_rdata <= counter_rdata[link];
      else
        sreg_rdata <= 32'h0;
    end
  end

endmodule
