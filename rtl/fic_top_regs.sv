module fic_top_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic [3:0]       sreg_req,
  output logic             sreg_we,
  output logic [11:0]      sreg_addr,
  output logic [31:0]      sreg_wdata,
  input  logic [3:0]       sreg_ack,
  input  logic [3:0][31:0] sreg_rdata,

  input  logic [15:0]      spray_mask,
  input  logic [15:0][7:0] streak,
  output logic [15:0]      restore,
  output logic [7:0]       threshold,

  input  logic             bist_en,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic [19:0]      bist_fail_bits,

  output logic             snap_start,
  output logic [7:0]       snap_src,
  input  logic             snap_pending,
  input  logic             snap_done,
  input  logic [63:0]      snap_window,
  input  logic [63:0]      snap_state
);

  localparam logic [31:0] ID_VALUE = 32'h4649_4301;
  localparam logic [7:0]  THRESHOLD_RESET = 8'd8;

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_STATUS = 14'h0001;
  localparam logic [13:0] ADDR_SPRAY_MASK = 14'h0002;
  localparam logic [13:0] ADDR_THRESHOLD = 14'h0003;
  localparam logic [13:0] ADDR_BIST_FAIL = 14'h0004;
  localparam logic [13:0] ADDR_SNAP_SOURCE = 14'h0005;
  localparam logic [13:0] ADDR_SNAP_WINDOW_LO = 14'h0006;
  localparam logic [13:0] ADDR_SNAP_WINDOW_HI = 14'h0007;
  localparam logic [13:0] ADDR_SNAP_STATE_LO = 14'h0008;
  localparam logic [13:0] ADDR_SNAP_STATE_HI = 14'h0009;

  logic        req_q;
  logic        we_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        taken;

  logic        accept;
  logic        top_select;
  logic        slice_select;
  logic [13:0] offset;
  logic        local_access;
  logic        local_write;
  logic        slice_done;
  logic [31:0] local_rdata;
  logic [31:0] slice_rdata;

  // port input registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_q <= 1'b0;
    else
      req_q <= reg_req;
  end

  always_ff @(posedge clk) begin
    we_q <= reg_we;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // request decode
  assign top_select = addr_q[15:14] == 2'd0;
  assign slice_select = addr_q[15:14] == 2'd1;
  assign offset = addr_q[13:0];

  assign accept = req_q && !taken;
  assign local_access = accept && !slice_select;
  assign local_write = local_access && we_q && top_select;

  // req stays high for two cycles after the ack, so a new request is taken only once req_q has fallen
  always_ff @(posedge clk) begin
    if (!rst_n)
      taken <= 1'b0;
    else if (accept)
      taken <= 1'b1;
    else if (!req_q)
      taken <= 1'b0;
  end

  // top register writes
  assign restore = (local_write && offset == ADDR_SPRAY_MASK) ? wdata_q[15:0] : 16'h0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
      snap_src <= 8'd0;
      snap_start <= 1'b0;
    end else begin
      if (local_write && offset == ADDR_THRESHOLD)
        threshold <= wdata_q[7:0];
      if (local_write && offset == ADDR_SNAP_SOURCE && !bist_en)
        snap_src <= wdata_q[7:0];
      snap_start <= local_write && offset == ADDR_SNAP_SOURCE && !bist_en;
    end
  end

  // top register reads
  always_comb begin
    local_rdata = 32'd0;
    if (top_select) begin
      case (offset)
        ADDR_ID: local_rdata = ID_VALUE;
        ADDR_STATUS: local_rdata = {28'd0, snap_done, snap_pending, bist_fail, bist_done};
        ADDR_SPRAY_MASK: local_rdata = {16'd0, spray_mask};
        ADDR_THRESHOLD: local_rdata = {24'd0, threshold};
        ADDR_BIST_FAIL: local_rdata = {12'd0, bist_fail_bits};
        ADDR_SNAP_SOURCE: local_rdata = {24'd0, snap_src};
        ADDR_SNAP_WINDOW_LO: local_rdata = snap_window[31:0];
        ADDR_SNAP_WINDOW_HI: local_rdata = snap_window[63:32];
        ADDR_SNAP_STATE_LO: local_rdata = snap_state[31:0];
        ADDR_SNAP_STATE_HI: local_rdata = snap_state[63:32];
        default: begin
          if (offset[13:4] == 10'd1)
            local_rdata = {24'd0, streak[offset[3:0]]};
        end
      endcase
    end
  end

  // slice register bus, address and data straight from the port registers, which hold while req is high
  assign sreg_we = we_q;
  assign sreg_addr = addr_q[11:0];
  assign sreg_wdata = wdata_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n)
        sreg_req[k] <= 1'b0;
      else if (accept && slice_select && addr_q[13:12] == 2'(k))
        sreg_req[k] <= 1'b1;
      else if (sreg_ack[k])
        sreg_req[k] <= 1'b0;
    end
  end

  assign slice_done = |(sreg_req & sreg_ack);
  assign slice_rdata = sreg_rdata[addr_q[13:12]];

  // port output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= local_access || slice_done;
      if (local_access && !we_q)
        reg_rdata <= local_rdata;
      else if (slice_done && !we_q)
        reg_rdata <= slice_rdata;
      else
        reg_rdata <= 32'd0;
    end
  end

endmodule
