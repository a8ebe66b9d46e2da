module fic_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic meta_n;

  always_ff @(posedge clk) begin
    meta_n <= async_rst_n;
    rst_n <= meta_n;
  end

endmodule
