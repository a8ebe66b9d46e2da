module fic_top_streak (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             rsl_valid,
  input  logic [3:0]       rsl_link,
  input  logic [2:0]       rsl_code,

  input  logic [7:0]       threshold,
  input  logic [15:0]      restore,

  output logic [15:0][7:0] streak,
  output logic [15:0]      spray_mask
);

  localparam logic [2:0] CODE_CRC = 3'd5;
  localparam logic [2:0] CODE_FRAME = 3'd6;

  logic             bad;
  logic             above_zero;
  logic             below_max;
  logic [15:0]      counted;
  logic [15:0][7:0] streak_up;
  logic [15:0][7:0] streak_next;
  logic [15:0]      clear_next;
  logic [15:0]      clear;

  assign bad = rsl_code == CODE_CRC || rsl_code == CODE_FRAME;
  assign above_zero = threshold != 8'd0;
  assign below_max = threshold != 8'hff;

  // a restore in the same cycle as a verdict clears the streak first, and the verdict is then counted
  // the compare reads the old streak so that the restore selects only at the end (streak + 1 > threshold
  // is streak >= threshold for any threshold below 255)
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      counted[n] = rsl_valid && rsl_link == 4'(n);
      streak_up[n] = (&streak[n]) ? streak[n] : streak[n] + 8'd1;
      if (counted[n] && bad) begin
        streak_next[n] = restore[n] ? 8'd1 : streak_up[n];
        clear_next[n] = restore[n] ? !above_zero : streak[n] >= threshold && below_max;
      end else if (counted[n]) begin
        streak_next[n] = 8'd0;
        clear_next[n] = 1'b0;
      end else begin
        streak_next[n] = restore[n] ? 8'd0 : streak[n];
        clear_next[n] = 1'b0;
      end
    end
  end

  // clear wins against a restore of the same bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streak <= '0;
      clear <= '0;
      spray_mask <= '1;
    end else begin
      streak <= streak_next;
      clear <= clear_next;
      spray_mask <= (spray_mask | restore) & ~clear;
    end
  end

endmodule
