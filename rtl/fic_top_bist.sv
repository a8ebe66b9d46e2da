module fic_top_bist (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            bist_en_pin,
  input  logic            bist_start_pin,
  output logic            bist_en,
  output logic            bist_start,

  input  logic [3:0]      slice_done,
  input  logic [3:0][3:0] slice_fail,
  input  logic            rf_done,
  input  logic [3:0]      rf_fail,

  output logic            bist_done,
  output logic            bist_fail,
  output logic [19:0]     fail_bits
);

  logic        out_of_reset;
  logic        all_done;
  logic [19:0] fail_now;

  assign all_done = (&slice_done) && rf_done;
  assign fail_now = {rf_fail, slice_fail[3], slice_fail[2], slice_fail[1], slice_fail[0]};

  // The slices leave reset a cycle after this block, and their clear walk writes the counter
  // macros until then. bist_en rises no earlier than the cycle after, so that the macros'
  // multiplexers never switch under a write.
  always_ff @(posedge clk)
    out_of_reset <= rst_n;

  // a start without bist_en is dropped so that no engine touches a macro in functional mode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_start <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      fail_bits <= '0;
    end else begin
      bist_en <= bist_en_pin && out_of_reset;
      bist_start <= bist_start_pin && bist_en_pin;
      bist_done <= all_done;
      bist_fail <= all_done && (|fail_now);
      fail_bits <= fail_now;
    end
  end

endmodule
