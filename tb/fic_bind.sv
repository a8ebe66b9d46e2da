// Checkers bound into the design's storage. The bench may not look inside the design, so they judge and
// report by themselves. A flat netlist has none of these modules, and there the binds are ignored.

// +storage_cover=LIST (buffer, pipeline, forward, bist, separated by commas) asks the storage checkers below
// to reach the worst fill of their storage that the ports can bring
package fic_bind_pkg;

  function automatic bit storage_wanted(string kind);
    string list;
    if (!$value$plusargs("storage_cover=%s", list))
      return 0;
    list = {",", list, ","};
    kind = {",", kind, ","};
    for (int i = 0; i + kind.len() <= list.len(); i++)
      if (list.substr(i, i + kind.len() - 1) == kind)
        return 1;
    return 0;
  endfunction

  // the number after the first occurrence of key in an instance path, or -1
  function automatic int path_index(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return path.getc(i + key.len()) - "0";
    return -1;
  endfunction

  function automatic void report(string name, int hits, bit wanted, string miss);
    $display("COVER %s %0d%s", name, hits, wanted ? "" : " (not required)");
    if (wanted && hits == 0)
      $error("%s", miss);
  endfunction

endpackage

// +result_fill=N asks every counter unit named in +result_fill_links=MASK (hex, bit 4k+j for link j of
// slice k, all sixteen by default) to reach a result buffer fill of N, to see a register access wait behind
// an open update with results buffered, and to see a burst of results meet a register access that holds
// the port
module fic_result_bound #(
  parameter int DEPTH = 7
) (
  input logic                         clk,
  input logic                         rst_n,
  input logic                         result_valid,
  input logic [7:0]                   result_src,
  input logic [2:0]                   result_code,
  input logic                         push,
  input logic [$clog2(DEPTH + 1)-1:0] fill,
  input logic                         reg_req,
  input logic                         reg_busy,
  input logic                         reg_done,
  input logic                         read_valid,
  input logic                         capture_valid,
  input logic                         modify_valid,
  input logic                         read_reg,
  input logic                         capture_reg,
  input logic                         modify_reg,
  input logic                         start_reg
);

  string name;
  int    link = -1;
  bit    armed = 0;
  int    fill_max = 0;
  int    fill_wanted = 0;
  bit    wanted = 0;
  int    fill_hits = 0;
  int    wait_hits = 0;
  int    ahead_hits = 0;
  bit    waiting = 0;
  bit    update;
  bit    update_open;
  bit    access_open;

  // link number from the instance path, for the plusargs and the cover names
  initial begin
    string path;
    int    slice;
    logic [15:0] links;
    path = $sformatf("%m");
    slice = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_slice")
        slice = path.getc(i + 7) - "0";
      if (slice >= 0 && path.substr(i, i + 6) == "g_link[")
        link = 4 * slice + path.getc(i + 7) - "0";
    end
    name = link >= 0 ? $sformatf("link%0d", link) : path;
    links = 16'hFFFF;
    void'($value$plusargs("result_fill_links=%h", links));
    if ($value$plusargs("result_fill=%d", fill_wanted))
      wanted = link < 0 || links[link];
  end

  assign update = result_valid && result_code <= 3'd5;
  assign update_open = read_valid || capture_valid || modify_valid;
  assign access_open = (read_valid && read_reg) || (capture_valid && capture_reg) || (modify_valid && modify_reg);

  // nothing is judged before the unit has been in reset, since gate-level runs start from random state
  always @(posedge clk) begin
    if (!rst_n)
      armed = 1;
    if (armed && rst_n) begin
      if (update && !push)
        $error("%m: result buffer dropped an update of source %0d (code %0d) at fill %0d", result_src, result_code, fill);

      if (int'(fill) > fill_max)
        fill_max = int'(fill);
      if (fill_wanted > 0 && int'(fill) >= fill_wanted)
        fill_hits++;

      // one hit per access, not per cycle of waiting
      if (reg_req && !reg_busy && !reg_done && update_open && fill != 0) begin
        if (!waiting)
          wait_hits++;
        waiting = 1;
      end else if (!reg_req) begin
        waiting = 0;
      end

      if (update && fill == 0 && (access_open || start_reg))
        ahead_hits++;
    end
  end

  final begin
    string note;
    note = wanted ? "" : " (not required)";
    if (fill_wanted > 0) begin
      $display("COVER result_fill_%0d_%s %0d%s", fill_wanted, name, fill_hits, note);
      $display("COVER access_waits_%s %0d%s", name, wait_hits, note);
      $display("COVER access_ahead_%s %0d%s", name, ahead_hits, note);
      if (wanted && fill_hits == 0)
        $error("%m: result buffer fill reached %0d, %0d required", fill_max, fill_wanted);
      if (wanted && wait_hits == 0)
        $error("%m: no register access waited behind an open update with results buffered");
      if (wanted && ahead_hits == 0)
        $error("%m: no result met a register access holding the port");
    end
  end

endmodule

// A descriptor that meets a full queue is counted in OVERFLOW (+1 unless saturated, bit 16 set). A
// register write of OVERFLOW in the same cycle wins, so the register then takes the written value.
// A tag clear flushes the queue on purpose and uncounted, while a descriptor that meets the full queue in
// the cycle of the flush is still counted. A fill that falls by more than the descriptors read, other than
// by a flush, is a descriptor lost without a count.
module fic_queue_bound #(
  parameter int DEPTH = 9
) (
  input logic                         clk,
  input logic                         rst_n,
  input logic                         write_valid,
  input logic                         read_valid,
  input logic                         read_pop,
  input logic                         flush,
  input logic [$clog2(DEPTH + 1)-1:0] fill,
  input logic                         overflow_we,
  input logic [16:0]                  reg_wdata,
  input logic [15:0]                  overflow_count,
  input logic                         overflow_seen
);

  bit          armed = 0;
  bit          judge = 0;
  bit          follow = 0;
  int          fill_expected;
  logic [15:0] count_expected;
  logic        seen_expected;

  always @(posedge clk) begin
    if (judge && {overflow_seen, overflow_count} != {seen_expected, count_expected})
      $error("%m: dropped descriptor left OVERFLOW at %05h, expected %05h",
             {overflow_seen, overflow_count}, {seen_expected, count_expected});

    judge = 0;
    if (!rst_n)
      armed = 1;
    if (armed && rst_n && write_valid && int'(fill) == DEPTH) begin
      judge = 1;
      if (overflow_we) begin
        count_expected = reg_wdata[15:0];
        seen_expected = reg_wdata[16];
      end else begin
        count_expected = overflow_count == 16'hFFFF ? overflow_count : overflow_count + 16'd1;
        seen_expected = 1'b1;
      end
    end
  end

  // The flush comes from a register of the top, so the fill is judged in mid-cycle, where the queue's inputs
  // have settled, rather than at the edge.
  always @(negedge clk) begin
    if (follow && rst_n && int'(fill) < fill_expected)
      $error("%m: %0d descriptors left the queue without a read, a count or a flush", fill_expected - int'(fill));
    follow = armed && rst_n;
    if (flush)
      fill_expected = 0;
    else
      fill_expected = int'(fill) + int'(write_valid && int'(fill) != DEPTH) - int'(read_pop && read_valid);
  end

endmodule

// The top's input buffer of a slice takes a descriptor only with a slot free, and the slice holds its dsc_*
// register while the buffer is full
module fic_buffer_bound (
  input logic        clk,
  input logic        rst_n,
  input logic        flush,
  input logic        dsc_valid,
  input logic        dsc_ready,
  input logic [35:0] dsc_word,
  input logic [1:0]  slot_valid
);

  string       suffix;
  bit          wanted;
  bit          armed = 0;
  bit          held = 0;
  logic [35:0] held_word;
  int          full_hits = 0;
  int          held_hits = 0;

  initial begin
    suffix = $sformatf("_slice%0d", fic_bind_pkg::path_index($sformatf("%m"), "g_buffer["));
    wanted = fic_bind_pkg::storage_wanted("buffer");
  end

  // From a random start the reset registers can read high for a cycle before the pin's reset reaches
  // them, and the slice leaves reset a cycle after the top, so judging starts two cycles after a reset
  // of at least four cycles.
  int low_cycles = 0;
  int high_cycles = 0;

  // The flush comes from a register of the top, so it is sampled in mid-cycle and read at the next edge.
  bit flush_cycle = 0;

  always @(negedge clk)
    flush_cycle = flush;

  always @(posedge clk) begin
    low_cycles = rst_n ? 0 : low_cycles + 1;
    high_cycles = rst_n ? high_cycles + 1 : 0;
    if (low_cycles >= 4)
      armed = 1;
    if (armed && rst_n && high_cycles >= 2) begin
      if (dsc_ready && &slot_valid)
        $error("%m: dsc_ready high with both buffer slots taken");
      if (held && (!dsc_valid || dsc_word != held_word))
        $error("%m: dsc_* changed from %09h to %0d/%09h while dsc_ready was low", held_word, dsc_valid, dsc_word);
      if (&slot_valid)
        full_hits++;
      if (&slot_valid && dsc_valid && !dsc_ready)
        held_hits++;
    end
    // a flush empties the slice's dsc_* register on purpose
    held = armed && rst_n && high_cycles >= 1 && dsc_valid && !dsc_ready && !flush_cycle;
    held_word = dsc_word;
  end

  final begin
    fic_bind_pkg::report({"top_buffer_full", suffix}, full_hits, wanted, $sformatf("%m: the buffer never held 2 descriptors"));
    fic_bind_pkg::report({"dsc_held", suffix}, held_hits, wanted,
                         $sformatf("%m: the slice never held a descriptor against a full buffer"));
  end

endmodule

// The per-source pipeline holds a cell in every stage, and the forwarding registers hold three results of the
// source of the cell that reads
module fic_pipeline_bound (
  input logic       clk,
  input logic       rst_n,
  input logic       iss_valid,
  input logic       s1_valid,
  input logic [1:0] s1_stat,
  input logic       s2_valid,
  input logic       s3_valid,
  input logic       match0,
  input logic       match1,
  input logic       match2
);

  bit armed = 0;
  bit pipeline_wanted;
  bit forward_wanted;
  int pipeline_hits = 0;
  int forward_hits = 0;

  initial begin
    pipeline_wanted = fic_bind_pkg::storage_wanted("pipeline");
    forward_wanted = fic_bind_pkg::storage_wanted("forward");
  end

  always @(posedge clk) begin
    if (!rst_n)
      armed = 1;
    if (armed && rst_n) begin
      if (iss_valid && s1_valid && s2_valid && s3_valid)
        pipeline_hits++;
      if (s1_valid && s1_stat == 2'b00 && match0 && match1 && match2)
        forward_hits++;
    end
  end

  final begin
    fic_bind_pkg::report("source_pipeline_4", pipeline_hits, pipeline_wanted,
                         $sformatf("%m: the per-source pipeline never held 4 cells"));
    fic_bind_pkg::report("forward_3_results", forward_hits, forward_wanted,
                         $sformatf("%m: no good cell found 3 results of its source ahead"));
  end

endmodule

// A BIST engine has its last element read every cycle, so 3 reads are in flight, and it reports done only
// after the last compare and never starts again before a reset
module fic_engine_bound (
  input logic clk,
  input logic rst_n,
  input logic running,
  input logic finished,
  input logic done,
  input logic check_issue,
  input logic check_capture,
  input logic check_compare
);

  string name;
  bit    wanted;
  bit    armed = 0;
  int    hits = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    if (fic_bind_pkg::path_index(path, "g_mbist[") >= 0)
      name = $sformatf("rf%0d", fic_bind_pkg::path_index(path, "g_mbist["));
    else
      name = $sformatf("link%0d", 4 * fic_bind_pkg::path_index(path, "u_slice") + fic_bind_pkg::path_index(path, "g_link["));
    wanted = fic_bind_pkg::storage_wanted("bist");
  end

  always @(posedge clk) begin
    if (!rst_n)
      armed = 1;
    if (armed && rst_n) begin
      if (check_issue && check_capture && check_compare)
        hits++;
      if (running && finished)
        $error("%m: the engine runs again after it finished");
      if (done && (check_issue || check_capture || check_compare))
        $error("%m: done with a read still in flight");
    end
  end

  final
    fic_bind_pkg::report({"bist_reads_3_", name}, hits, wanted, $sformatf("%m: never 3 reads in flight"));

endmodule

// The registered bist_en is a mode constant for timing, so the macro pins may be wrong in the cycle after it
// changes. Every counter word is unknown from power-up until a write that the macro takes in a normal cycle,
// and an enable of either side in the cycle after a change leaves the whole macro unknown. A read of an
// unknown word is an error.
module fic_mode_bound (
  input logic       clk,
  input logic       scan_en,
  input logic       bist_en,
  input logic       func_ce,
  input logic       func_we,
  input logic [7:0] func_addr,
  input logic       bist_ce,
  input logic       bist_we,
  input logic [7:0] bist_addr,
  input logic       ce,
  input logic       we,
  input logic [7:0] addr,
  input logic       func_rst_n,
  input logic       bist_rst_n
);

  localparam int ARM_EDGES = 16;

  string macro;
  string name;
  bit    known [256];
  bit    armed = 0;
  int    reset_edges = 0;
  bit    sampled = 0;
  logic  bist_en_last;
  bit    change;
  bit    access;
  string lost = "power-up";
  int    change_hits = 0;
  int    access_hits = 0;
  int    read_hits = 0;

  // edges left to see the reader's reset, 0 when no read of a change cycle is open
  int         func_left = 0;
  int         bist_left = 0;
  logic [7:0] func_read_addr;
  logic [7:0] bist_read_addr;
  realtime    read_time;

  initial begin
    macro = $sformatf("%m");
    name = $sformatf("link%0d", 4 * fic_bind_pkg::path_index(macro, "u_slice")
                                + fic_bind_pkg::path_index(macro, "g_link["));
    for (int i = macro.len() - 1; i > 0; i--)
      if (macro.getc(i) == ".") begin
        macro = {macro.substr(0, i), "u_macro"};
        break;
      end
  end

  always @(posedge clk) begin
    change = sampled && bist_en != bist_en_last;
    sampled = 1;
    bist_en_last = bist_en;
    access = bist_ce || (func_ce && !scan_en);

    if (armed && change) begin
      change_hits++;
      if (access) begin
        access_hits++;
        foreach (known[i])
          known[i] = 0;
        lost = $sformatf("the access taken at %0.3f ns after a bist_en change", $realtime);
      end
      if (func_ce && !scan_en && !func_we) begin
        read_hits++;
        func_left = 3;
        func_read_addr = func_addr;
        read_time = $realtime;
      end
      if (bist_ce && !bist_we) begin
        read_hits++;
        bist_left = 3;
        bist_read_addr = bist_addr;
        read_time = $realtime;
      end
    end else if (armed && ce && we) begin
      known[addr] = 1;
    end else if (armed && ce && !known[addr]) begin
      $error("%s: read of word %0d at %0.3f ns, unknown since %s", macro, addr, $realtime, lost);
    end

    // Both readers carry a read's valid bit through two registers that reset clears, and reset also holds
    // back the third edge (counter write-back, register answer, fail bit). A read of a change cycle whose
    // reader is in reset at one of these three edges is dropped, and any other is an error.
    if (func_left > 0 && !func_rst_n) begin
      func_left = 0;
    end else if (func_left > 0) begin
      func_left--;
      if (func_left == 0)
        $error("%s: read of word %0d at %0.3f ns, in the cycle after a bist_en change, reached the counter unit",
               macro, func_read_addr, read_time);
    end

    if (bist_left > 0 && !bist_rst_n) begin
      bist_left = 0;
    end else if (bist_left > 0) begin
      bist_left--;
      if (bist_left == 0)
        $error("%s: read of word %0d at %0.3f ns, in the cycle after a bist_en change, reached the BIST engine",
               macro, bist_read_addr, read_time);
    end

    // From a random start the four reset registers between the pin and the counter unit can hold it in
    // reset for a few edges and then let it run from random state. Judging therefore starts only after
    // 16 edges in a row in reset, which only the pin's reset gives.
    if (!func_rst_n)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= ARM_EDGES)
      armed = 1;
  end

  final begin
    fic_bind_pkg::report({"bist_en_changes_", name}, change_hits, 0, "");
    fic_bind_pkg::report({"bist_en_change_access_", name}, access_hits, 0, "");
    fic_bind_pkg::report({"bist_en_change_reads_", name}, read_hits, 0, "");
  end

endmodule

bind fic_counter_unit fic_result_bound #(
  .DEPTH(BUFFER_DEPTH)
) u_result_bound (
  .clk          (clk),
  .rst_n        (rst_n),
  .result_valid (result_valid),
  .result_src   (result_src),
  .result_code  (result_code),
  .push         (push),
  .fill         (fill),
  .reg_req      (reg_req),
  .reg_busy     (reg_busy),
  .reg_done     (reg_done),
  .read_valid   (read_valid),
  .capture_valid(capture_valid),
  .modify_valid (modify_valid),
  .read_reg     (read_reg),
  .capture_reg  (capture_reg),
  .modify_reg   (modify_reg),
  .start_reg    (start_reg)
);

bind fic_desc_queue fic_queue_bound #(
  .DEPTH(DEPTH)
) u_queue_bound (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_valid   (write_valid),
  .read_valid    (read_valid),
  .read_pop      (read_pop),
  .flush         (flush),
  .fill          (fill),
  .overflow_we   (overflow_we),
  .reg_wdata     (reg_wdata),
  .overflow_count(overflow_count),
  .overflow_seen (overflow_seen)
);

bind fic_top_buffer fic_buffer_bound u_buffer_bound (
  .clk       (clk),
  .rst_n     (rst_n),
  .flush     (flush),
  .dsc_valid (dsc_valid),
  .dsc_ready (dsc_ready),
  .dsc_word  (dsc_word),
  .slot_valid(slot_valid)
);

bind fic_source_check fic_pipeline_bound u_pipeline_bound (
  .clk      (clk),
  .rst_n    (rst_n),
  .iss_valid(iss_valid),
  .s1_valid (s1_valid),
  .s1_stat  (s1_stat),
  .s2_valid (s2_valid),
  .s3_valid (s3_valid),
  .match0   (match0),
  .match1   (match1),
  .match2   (match2)
);

bind fic_mbist fic_engine_bound u_engine_bound (
  .clk          (clk),
  .rst_n        (rst_n),
  .running      (running),
  .finished     (finished),
  .done         (done),
  .check_issue  (check_issue),
  .check_capture(check_capture),
  .check_compare(check_compare)
);

// The readers' resets are found by upward name lookup from the wrapper, which therefore has to sit beside
// u_counters and u_mbist, as it does in every link of the slice.
bind fic_sram_sp256x64 fic_mode_bound u_mode_bound (
  .clk       (clk),
  .scan_en   (scan_en),
  .bist_en   (bist_en),
  .func_ce   (func_ce),
  .func_we   (func_we),
  .func_addr (func_addr),
  .bist_ce   (bist_ce),
  .bist_we   (bist_we),
  .bist_addr (bist_addr),
  .ce        (ce),
  .we        (we),
  .addr      (addr),
  .func_rst_n(u_counters.rst_n),
  .bist_rst_n(u_mbist.rst_n)
);
