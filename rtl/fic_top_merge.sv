module fic_top_merge (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       head_valid,
  input  logic [3:0][35:0] head_word,
  output logic [3:0]       pop,

  output logic             iss_valid,
  output logic [3:0]       iss_link,
  output logic [7:0]       iss_tag,
  output logic [7:0]       iss_src,
  output logic [15:0]      iss_seq,
  output logic [1:0]       iss_stat
);

  logic [1:0]  last;
  logic [1:0]  candidate;
  logic        found;
  logic [3:0]  grant;
  logic [1:0]  winner;
  logic [35:0] word;

  // round robin, starting after the last winner
  always_comb begin
    grant = 4'b0000;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last + 2'(step);
      if (!found && head_valid[candidate]) begin
        grant[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign winner = {grant[3] || grant[2], grant[3] || grant[1]};
  assign pop = grant;

  // and-or select, all zeros when nothing is granted
  always_comb begin
    word = '0;
    for (int k = 0; k < 4; k++)
      word = word | (head_word[k] & {36{grant[k]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
      iss_valid <= 1'b0;
    end else begin
      if (found)
        last <= winner;
      iss_valid <= found;
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    iss_link <= {winner, word[35:34]};
    iss_tag <= word[33:26];
    iss_src <= word[25:18];
    iss_seq <= word[17:2];
    iss_stat <= word[1:0];
  end

endmodule
