module fic_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic        tag_clear,
  input  logic        lnk_valid,
  input  logic        lnk_sop,
  input  logic [63:0] lnk_data,
  output logic        desc_valid,
  output logic [7:0]  desc_tag,
  output logic [7:0]  desc_src,
  output logic [15:0] desc_seq,
  output logic [1:0]  desc_stat,
  input  logic        frame_errors_we,
  input  logic        dropped_beats_we,
  input  logic [15:0] reg_wdata,
  output logic [15:0] frame_errors,
  output logic [15:0] dropped_beats,
  output logic [7:0]  next_tag,
  output logic        cell_open
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  logic        beat_valid;
  logic        beat_sop;
  logic [63:0] beat_data;

  logic        cell_start;
  logic        cell_beat;
  logic        short_end;
  logic        full_end;
  logic        beat_dropped;
  logic [7:0]  start_tag;
  logic [3:0]  beat_count;
  logic [7:0]  cell_tag;
  logic [7:0]  cell_src;
  logic [15:0] cell_seq;
  logic [31:0] crc_seed;
  logic [31:0] crc_next;
  logic [31:0] crc_state;
  logic        end_short;
  logic        cell_stale;

  // link input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= lnk_valid && !bist_en;
  end

  always_ff @(posedge clk) begin
    beat_sop <= lnk_sop;
    beat_data <= lnk_data;
  end

  // framing
  assign cell_start = beat_valid && beat_sop;
  assign cell_beat = beat_valid && !beat_sop && cell_open;
  assign short_end = cell_start && cell_open;
  assign full_end = cell_beat && (beat_count == 4'd15);
  assign beat_dropped = beat_valid && !beat_sop && !cell_open;
  assign start_tag = tag_clear ? 8'd0 : next_tag;

  // A clear retires the cells whose lnk_sop beat came before it. The open cell
  // is marked and gives no descriptor when it ends, nor does a cell that ends
  // with the clear. The queue's flush drops the descriptor already here.
  always_ff @(posedge clk) begin
    if (!rst_n)
      cell_stale <= 1'b0;
    else if (cell_start)
      cell_stale <= 1'b0;
    else if (tag_clear && cell_open)
      cell_stale <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_open <= 1'b0;
      beat_count <= 4'd0;
      next_tag <= 8'd0;
    end else begin
      if (cell_start) begin
        cell_open <= 1'b1;
        beat_count <= 4'd1;
      end else if (cell_beat) begin
        cell_open <= !full_end;
        beat_count <= beat_count + 4'd1;
      end

      if (cell_start)
        next_tag <= start_tag + 8'd1;
      else if (tag_clear)
        next_tag <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_start) begin
      cell_tag <= start_tag;
      cell_src <= beat_data[63:56];
      cell_seq <= beat_data[55:40];
    end
  end

  // crc over all 16 beats, frame check sequence included
  assign crc_seed = cell_start ? 32'hFFFF_FFFF : crc_state;

  fic_crc32_d64 u_crc (
    .crc_in  (crc_seed),
    .data    (beat_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (cell_start || cell_beat)
      crc_state <= crc_next;
  end

  // cell end, checked in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_valid <= 1'b0;
    else
      desc_valid <= (short_end || full_end) && !cell_stale && !tag_clear;
  end

  always_ff @(posedge clk) begin
    if (short_end || full_end) begin
      end_short <= short_end;
      desc_tag <= cell_tag;
      desc_src <= cell_src;
      desc_seq <= cell_seq;
    end
  end

  assign desc_stat[1] = end_short;
  assign desc_stat[0] = !end_short && (crc_state != CRC_RESIDUE);

  // error counters, a register write wins over a count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_errors <= 16'd0;
      dropped_beats <= 16'd0;
    end else begin
      if (frame_errors_we)
        frame_errors <= reg_wdata;
      else if (short_end && (frame_errors != 16'hFFFF))
        frame_errors <= frame_errors + 16'd1;

      if (dropped_beats_we)
        dropped_beats <= reg_wdata;
      else if (beat_dropped && (dropped_beats != 16'hFFFF))
        dropped_beats <= dropped_beats + 16'd1;
    end
  end

endmodule
