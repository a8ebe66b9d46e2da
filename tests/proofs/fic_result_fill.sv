// One slice with the top's input buffer and merge in front of it. The heads of the other three slices
// are free, which lets them take any share of the top merge that its round robin allows, and the slice
// may stand at any of the four merge positions. Between the issue register and res_* the top has the
// read, read data and result registers of the per-source check and the res_* register, with no enable
// and no stall, so every result returns four cycles after its issue, in issue order, one a cycle. The
// verdict of a full cell is free from OK to CRC, because every one of those codes makes the same update
// in the counter unit, and the link's CRC check then leaves the cone. rst_n is low for the first two
// cycles, which reaches every register through the distribution register, and free after that.
//
// The bound is proved in two parts that meet at a credit per link. A full cell pushed into a result
// buffer takes 16 from the credit, and every cycle gives one back up to 176, so the pushes of a link
// never come more than 11 at once or faster than one in 16 cycles after that. The stream task proves
// that no push finds less than 16. The prove task assumes it, frees res_*, and bounds the fill.
module fic_result_fill (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lnk_valid,
  input  logic [3:0]       lnk_sop,
  input  logic [255:0]     lnk_data,
  input  logic             tag_clear,
  input  logic [1:0]       slice_index,
  input  logic [3:0]       other_valid,
  input  logic [3:0][35:0] other_word,
  input  logic [2:0]       full_code,
  input  logic             sreg_req,
  input  logic             sreg_we,
  input  logic [11:0]      sreg_addr,
  input  logic [31:0]      sreg_wdata,
  input  logic             bist_en,
  input  logic             bist_start,
  input  logic             scan_en,
  input  logic [15:0]      scan_in
);

  localparam logic [2:0] CODE_CRC = 3'd5;
  localparam logic [2:0] CODE_FRAME = 3'd6;
  localparam logic [2:0] FILL_LIMIT = 3'd6;
  localparam logic [7:0] CREDIT_LIMIT = 8'd176;
  localparam logic [7:0] CREDIT_CELL = 8'd16;

  function automatic logic [7:0] credit_step(input logic [7:0] credit, input logic taken);
    return ((credit == CREDIT_LIMIT) ? CREDIT_LIMIT : credit + 8'd1) - (taken ? CREDIT_CELL : 8'd0);
  endfunction

  logic        top_rst_n;
  logic        dsc_valid;
  logic        dsc_ready;
  logic [1:0]  dsc_link;
  logic [7:0]  dsc_tag;
  logic [7:0]  dsc_src;
  logic [15:0] dsc_seq;
  logic [1:0]  dsc_stat;
  logic        res_valid;
  logic [1:0]  res_link;
  logic [7:0]  res_src;
  logic [2:0]  res_code;
  logic        sreg_ack;
  logic [31:0] sreg_rdata;
  logic        bist_done;
  logic [3:0]  bist_fail;
  logic [15:0] scan_out;

  // top and slice reset registers load together
  always_ff @(posedge clk) begin
    top_rst_n <= rst_n;
  end

  // merge position of the slice, taken in the first cycle and kept
  logic [1:0] slice_position;
  logic [1:0] settled = '0;

  always_ff @(posedge clk) begin
    if (settled == 2'd0)
      slice_position <= slice_index;
    if (settled != 2'd3)
      settled <= settled + 2'd1;
  end

  fic_slice dut (
    .rst_n (top_rst_n),
    .*
  );

  // input buffer and merge of the top
  logic             slice_head_valid;
  logic [35:0]      slice_head_word;
  logic [3:0]       head_valid;
  logic [3:0][35:0] head_word;
  logic [3:0]       pop;
  logic             iss_valid;
  logic [3:0]       iss_link;
  logic [7:0]       iss_tag;
  logic [7:0]       iss_src;
  logic [15:0]      iss_seq;
  logic [1:0]       iss_stat;

  fic_top_buffer u_buffer (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .dsc_valid  (dsc_valid),
    .dsc_ready  (dsc_ready),
    .dsc_word   ({dsc_link, dsc_tag, dsc_src, dsc_seq, dsc_stat}),
    .head_valid (slice_head_valid),
    .head_word  (slice_head_word),
    .pop        (pop[slice_position])
  );

  always_comb begin
    head_valid = other_valid;
    head_word = other_word;
    head_valid[slice_position] = slice_head_valid;
    head_word[slice_position] = slice_head_word;
  end

  fic_top_merge u_merge (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .head_valid (head_valid),
    .head_word  (head_word),
    .pop        (pop),
    .iss_valid  (iss_valid),
    .iss_link   (iss_link),
    .iss_tag    (iss_tag),
    .iss_src    (iss_src),
    .iss_seq    (iss_seq),
    .iss_stat   (iss_stat)
  );

  // read, read data and result registers, then res_*
  logic       read_valid;
  logic [3:0] read_link;
  logic [7:0] read_src;
  logic       read_frame;
  logic       data_valid;
  logic [3:0] data_link;
  logic [7:0] data_src;
  logic       data_frame;
  logic       result_valid;
  logic [3:0] result_link;
  logic [7:0] result_src;
  logic [2:0] result_code;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      result_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      read_valid <= iss_valid && !bist_en;
      data_valid <= read_valid;
      result_valid <= data_valid;
      res_valid <= result_valid && result_link[3:2] == slice_position;
    end
  end

  always_ff @(posedge clk) begin
    read_link <= iss_link;
    read_src <= iss_src;
    read_frame <= iss_stat[1];
    data_link <= read_link;
    data_src <= read_src;
    data_frame <= read_frame;
    result_link <= data_link;
    result_src <= data_src;
    // a flawed variant gives short cells a free code as well, as if FRAME verdicts were counted
`ifdef FLAWED_FRAME
    result_code <= full_code;
`else
    result_code <= data_frame ? CODE_FRAME : full_code;
`endif
    res_link <= result_link[1:0];
    res_src <= result_src;
    res_code <= result_code;
  end

  // reset first, slice register bus as fic_top_regs drives it
  logic        past_req;
  logic        past_ack;
  logic        past_we;
  logic [11:0] past_addr;
  logic [31:0] past_wdata;

  always_ff @(posedge clk) begin
    past_req <= sreg_req;
    past_ack <= sreg_ack;
    past_we <= sreg_we;
    past_addr <= sreg_addr;
    past_wdata <= sreg_wdata;
  end

  always @(*) begin
    if (settled < 2'd2)
      assume (!rst_n);
    if (settled != 2'd0 && past_req && !past_ack)
      assume (sreg_req && sreg_we == past_we && sreg_addr == past_addr && sreg_wdata == past_wdata);
    if (settled != 2'd0 && past_ack)
      assume (!sreg_req);
    assume (!scan_en);
    assume (full_code <= CODE_CRC);
  end

  // The reach task drives the links and the other slices' heads with one schedule, because a free
  // search does not get near the depth. Links 1 to 3 start a cell in every cycle from 6 to 39, so each
  // start ends a short cell, which keeps link 0 to one grant in four. Link 0 ends eleven short cells and
  // then a full cell every 16 cycles, so its queue fills with full cells behind the short ones. The
  // other heads stay valid until cycle 190 and then leave the top merge to this slice. Reset, modes and
  // the register bus stay free.
`ifdef REACH
  logic [7:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 8'hFF)
      cycle <= cycle + 8'd1;
  end

  always @(*) begin
    assume (slice_index == 2'd0);
    assume (lnk_valid[0] == (cycle >= 8'd6));
    assume (lnk_sop[0] == ((cycle >= 8'd6 && cycle < 8'd17) || (cycle >= 8'd17 && cycle[3:0] == 4'd1)));
    for (int k = 1; k < 4; k++) begin
      assume (lnk_valid[k] == (cycle >= 8'd6 && cycle < 8'd40));
      assume (lnk_sop[k]);
    end
    assume (other_valid == ((cycle < 8'd190) ? 4'b1110 : 4'b0000));
  end
`endif

  // full cells of each link at the queue, the issue register and the result buffer
  logic [3:0]      full_desc;
  logic [3:0]      full_write;
  logic [3:0]      full_issue;
  logic [3:0]      full_push;
  logic [3:0][7:0] push_credit = {4{CREDIT_LIMIT}};

  for (genvar j = 0; j < 4; j++) begin : g_event
    assign full_desc[j] = dut.g_link[j].u_rx.desc_valid && !dut.g_link[j].u_rx.end_short;
    assign full_write[j] = full_desc[j] && dut.g_link[j].u_queue.push;
    assign full_issue[j] = settled == 2'd3 && iss_valid && iss_link == {slice_position, 2'(j)} && !iss_stat[1];
    assign full_push[j] = settled == 2'd3 && res_valid && res_link == 2'(j) && res_code <= CODE_CRC;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      push_credit[j] <= credit_step(push_credit[j], full_push[j]);
  end

`ifdef STREAM
  // Between a link's queue and the issue register an item stands in one of four places: the dsc
  // register (0), the two top buffer slots (1, 2) and the issue register (3). Each place carries the
  // cycles since its item left the queue (age), the entries of that queue that were already there
  // then (kept) and the full cells written into that queue since (late). With n of a link's items in
  // the places, its queue keeps at most 9 - n older entries. An item reaches the issue register within
  // 13 cycles of leaving and full cells end at least 16 cycles apart, so at most one late entry is
  // full, and a link holds at most 10 full cells ahead of the issue register.
  logic [3:0][4:0]      spacing;
  logic [3:0][7:0]      issue_credit = {4{CREDIT_LIMIT}};
  logic [3:0][3:0]      issue_history = '0;
  logic [3:0][3:0][7:0] credit_history = {16{CREDIT_LIMIT}};

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (!dut.local_rst_n)
        spacing[j] <= 5'd0;
      else if (full_desc[j])
        spacing[j] <= 5'd1;
      else if (spacing[j] != 5'd16)
        spacing[j] <= spacing[j] + 5'd1;
      issue_credit[j] <= credit_step(issue_credit[j], full_issue[j]);
    end
    issue_history <= {issue_history[2:0], full_issue};
    credit_history <= {credit_history[2:0], issue_credit};
  end

  // places
  logic [3:0]      place_valid;
  logic [3:0][1:0] place_link;
  logic [3:0]      place_full;
  logic [3:0][1:0] place_rank;
  logic [3:0][4:0] place_due;
  logic [3:0][4:0] place_age;
  logic [3:0][3:0] place_kept;
  logic [3:0][1:0] place_late;
  logic [3:0][4:0] age_next;
  logic [3:0][3:0] kept_next;
  logic [3:0][1:0] late_next;
  logic [3:0]      link_pop;
  logic [3:0][3:0] queue_fill;
  logic [1:0]      head_distance;
  logic [2:0]      head_wait;

  for (genvar j = 0; j < 4; j++) begin : g_queue
    assign link_pop[j] = dut.g_link[j].u_queue.pop;
    assign queue_fill[j] = dut.g_link[j].u_queue.fill;
  end

  assign place_valid = {iss_valid && iss_link[3:2] == slice_position, u_buffer.slot_valid, dsc_valid};
  assign place_link = {iss_link[1:0], u_buffer.slot1_word[35:34], u_buffer.slot0_word[35:34], dsc_link};
  assign place_full = {!iss_stat[1], !u_buffer.slot1_word[1], !u_buffer.slot0_word[1], !dsc_stat[1]};
  assign place_rank = {2'd0, u_buffer.read_ptr ? 2'd1 : 2'd2, u_buffer.read_ptr ? 2'd2 : 2'd1, 2'd3};

  // cycles until the item is in the issue register, at most
  assign head_distance = slice_position - u_merge.last;
  assign head_wait = (head_distance == 2'd0) ? 3'd4 : 3'(head_distance);

  always_comb begin
    place_due[3] = 5'd0;
    for (int k = 1; k < 3; k++)
      place_due[k] = (place_rank[k] == 2'd1) ? 5'(head_wait) : 5'(head_wait) + 5'd4;
    if (u_buffer.dsc_ready)
      place_due[0] = (u_buffer.slot_valid == 2'b00) ? 5'd5 : 5'(head_wait) + 5'd4;
    else
      place_due[0] = (u_buffer.slot_valid == 2'b11) ? 5'(head_wait) + 5'd8 : 5'd6;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      age_next[p] = (place_age[p] == 5'd31) ? place_age[p] : place_age[p] + 5'd1;
      kept_next[p] = place_kept[p] - 4'(link_pop[place_link[p]] && place_kept[p] != 4'd0);
      late_next[p] = (place_late[p] == 2'd3) ? place_late[p] : place_late[p] + 2'(full_write[place_link[p]]);
    end
  end

  always_ff @(posedge clk) begin
    if (dut.u_merge.load && |dut.queue_valid) begin
      place_age[0] <= 5'd1;
      place_kept[0] <= queue_fill[dut.u_merge.grant] - 4'd1;
      place_late[0] <= 2'(full_write[dut.u_merge.grant]);
    end else begin
      place_age[0] <= age_next[0];
      place_kept[0] <= kept_next[0];
      place_late[0] <= late_next[0];
    end
    for (int k = 1; k < 3; k++) begin
      if (u_buffer.push && u_buffer.write_ptr == 1'(k - 1)) begin
        place_age[k] <= age_next[0];
        place_kept[k] <= kept_next[0];
        place_late[k] <= late_next[0];
      end else begin
        place_age[k] <= age_next[k];
        place_kept[k] <= kept_next[k];
        place_late[k] <= late_next[k];
      end
    end
    place_age[3] <= age_next[1 + u_buffer.read_ptr];
    place_kept[3] <= kept_next[1 + u_buffer.read_ptr];
    place_late[3] <= late_next[1 + u_buffer.read_ptr];
  end

  // full cells of each queue from an offset to the tail
  logic [3:0][9:0][3:0] queue_fulls;
  logic [3:0]           link_ok;

  for (genvar j = 0; j < 4; j++) begin : g_fulls
    logic [9:0][3:0] fulls;

    always_comb begin
      for (int b = 0; b <= 9; b++) begin
        fulls[b] = '0;
        for (int o = 0; o < 9; o++)
          if (o >= b && 4'(o) < queue_fill[j]
              && !dut.g_link[j].u_queue.entries[(int'(dut.g_link[j].u_queue.read_pointer) + o) % 9][1])
            fulls[b] = fulls[b] + 4'd1;
      end
    end

    assign queue_fulls[j] = fulls;
    assign link_ok[j] = queue_fill[j] <= 4'd9 && dut.g_link[j].u_queue.read_pointer <= 4'd8
                     && dut.g_link[j].u_queue.write_pointer
                        == 4'((int'(dut.g_link[j].u_queue.read_pointer) + int'(queue_fill[j])) % 9)
                     && spacing[j] <= 5'd16
                     && (!dut.g_link[j].u_rx.cell_open || 5'(dut.g_link[j].u_rx.beat_count) <= spacing[j])
                     && (!full_desc[j] || (spacing[j] == 5'd16 && !dut.g_link[j].u_rx.cell_open));
  end

  // lemmas
  logic [3:0][3:0] held_fulls;
  logic [3:0][3:0] place_behind;
  logic            buffer_ok;
  logic            reset_ok;
  logic            order_ok;
  logic [3:0]      credit_ok;
  logic [3:0]      place_ok;
  logic            stream_ok;
  logic            start_ok;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      held_fulls[j] = queue_fulls[j][0];
      for (int p = 0; p < 4; p++)
        if (place_valid[p] && place_link[p] == 2'(j) && place_full[p])
          held_fulls[j] = held_fulls[j] + 4'd1;
    end
    for (int p = 0; p < 4; p++) begin
      place_behind[p] = '0;
      for (int q = 0; q < 4; q++)
        if (place_rank[q] >= place_rank[p] && place_valid[q] && place_link[q] == place_link[p])
          place_behind[p] = place_behind[p] + 4'd1;
    end
  end

  always_comb begin
    buffer_ok = !(u_buffer.slot_valid[!u_buffer.read_ptr] && !u_buffer.slot_valid[u_buffer.read_ptr])
             && (u_buffer.slot_valid == 2'b00 || u_buffer.slot_valid == 2'b11) == (u_buffer.write_ptr == u_buffer.read_ptr)
             && !(u_buffer.dsc_ready && u_buffer.slot_valid == 2'b11);

    // the top's registers reset one cycle ahead of the slice
    reset_ok = !(!u_buffer.dsc_ready && u_buffer.slot_valid != 2'b11 && (u_buffer.slot_valid != 2'b00 || dut.local_rst_n))
            && (dut.local_rst_n || (u_buffer.slot_valid == 2'b00 && !u_buffer.dsc_ready && !iss_valid
                                    && u_merge.last == 2'd3 && !read_valid && !data_valid && !result_valid && !res_valid));

    order_ok = 1'b1;
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 4; q++)
        if (place_valid[p] && place_valid[q] && place_rank[p] < place_rank[q])
          if (place_age[p] <= place_age[q] || (place_link[p] == place_link[q] && place_kept[q] < place_kept[p]))
            order_ok = 1'b0;

    for (int j = 0; j < 4; j++) begin
      credit_ok[j] = issue_credit[j] <= CREDIT_LIMIT && push_credit[j] <= CREDIT_LIMIT
                  && held_fulls[j] <= 4'd10
                  && 10'(issue_credit[j]) >= 10'(held_fulls[j]) * 10'd16 + 10'(spacing[j])
                  && issue_credit[j] == credit_step(credit_history[0][j], issue_history[0][j])
                  && push_credit[j] >= credit_history[3][j]
                  && !(read_valid && read_link == {slice_position, 2'(j)} && !read_frame && !issue_history[0][j])
                  && !(data_valid && data_link == {slice_position, 2'(j)} && !data_frame && !issue_history[1][j])
                  && !(result_valid && result_link == {slice_position, 2'(j)} && result_code <= CODE_CRC && !issue_history[2][j])
                  && !(full_push[j] && !issue_history[3][j]);
      for (int d = 0; d < 4; d++)
        if (credit_history[d][j] > CREDIT_LIMIT || (issue_history[d][j] && credit_history[d][j] < CREDIT_CELL))
          credit_ok[j] = 1'b0;
      for (int d = 0; d < 3; d++)
        if (credit_history[d][j] != credit_step(credit_history[d + 1][j], issue_history[d + 1][j]))
          credit_ok[j] = 1'b0;
    end

    for (int p = 0; p < 4; p++)
      place_ok[p] = !place_valid[p]
                 || (place_late[p] <= 2'd1
                     && (place_late[p] == 2'd0 || spacing[place_link[p]] <= place_age[p])
                     && place_kept[p] <= queue_fill[place_link[p]]
                     && place_kept[p] + place_behind[p] <= 4'd9
                     && queue_fulls[place_link[p]][place_kept[p]] <= 4'(place_late[p])
                     && place_age[p] != 5'd0 && place_age[p] <= 5'd15
                     && (!dut.local_rst_n || 6'(place_age[p]) + 6'(place_due[p]) <= 6'd13));

    stream_ok = buffer_ok && reset_ok && order_ok && &link_ok && &credit_ok && &place_ok;
    for (int j = 0; j < 4; j++)
      if (full_push[j] && push_credit[j] < CREDIT_CELL)
        stream_ok = 1'b0;

    start_ok = issue_credit == {4{CREDIT_LIMIT}} && push_credit == {4{CREDIT_LIMIT}}
            && credit_history == {16{CREDIT_LIMIT}} && issue_history == '0
            && (settled == 2'd0 || !top_rst_n) && (settled != 2'd2 || !dut.local_rst_n);
  end

  always @(*) begin
    assert ((settled == 2'd3) ? stream_ok : start_ok);
  end

`elsif REACH
  always @(posedge clk) begin
    if (settled == 2'd3)
      cover (dut.g_link[0].u_counters.fill == FILL_LIMIT);
  end

`else
  // result buffer of every counter unit, fed under the stream's guarantee unless a variant is flawed
  for (genvar j = 0; j < 4; j++) begin : g_link
`ifndef FLAWED_FRAME
    always @(*) begin
      if (settled == 2'd3 && full_push[j])
        assume (push_credit[j] >= CREDIT_CELL);
    end
`endif

    always @(posedge clk) begin
      if (settled == 2'd3) begin
        assert (dut.g_link[j].u_counters.fill <= FILL_LIMIT);
        assert (!dut.g_link[j].u_counters.update_valid || dut.g_link[j].u_counters.push);
      end
    end
  end
`endif

endmodule
