`timescale 1ns / 1ps

`ifndef SCAN_TOP
`define SCAN_TOP fic_slice
`endif
`ifndef SCAN_PORTS
`define SCAN_PORTS 16
`endif

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int MAX_FLOPS = 300;
  localparam int PATTERN_BITS = 32;
  // a flush of twice the limit still measures a chain that is too long
  localparam int FLUSH = 2 * MAX_FLOPS;
  localparam int CYCLES = 2 * FLUSH + PATTERN_BITS;

  logic             clk = 1'b0;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .bist_en  (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 200 MHz shift clock
  always #2.5 clk = ~clk;

  function automatic logic [PATTERN_BITS-1:0] chain_pattern(int chain);
    logic [31:0] value;
    value = 32'h1 + chain * 32'h9E37_79B9;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value | 32'h1;
  endfunction

  logic [PORTS-1:0] trace [CYCLES];
  logic [PATTERN_BITS-1:0] pattern [PORTS];
  int failures = 0;
  int total = 0;

  // shift zeros, then each chain's own pattern, then zeros
  initial begin
    for (int chain = 0; chain < PORTS; chain++)
      pattern[chain] = chain_pattern(chain);
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      trace[cycle] = scan_out;
      for (int chain = 0; chain < PORTS; chain++)
        scan_in[chain] = (cycle >= FLUSH && cycle < FLUSH + PATTERN_BITS) ? pattern[chain][cycle - FLUSH] : 1'b0;
    end

    for (int chain = 0; chain < PORTS; chain++) begin
      logic idle;
      int length;
      bit good;
      idle = trace[FLUSH][chain];
      length = 0;
      for (int cycle = FLUSH; cycle < CYCLES && length == 0; cycle++)
        if (trace[cycle][chain] !== idle)
          length = cycle - FLUSH;
      good = (idle !== 1'bx) && (idle !== 1'bz) && length > 0;
      for (int bit_index = 0; good && bit_index < PATTERN_BITS; bit_index++)
        good = trace[FLUSH + length + bit_index][chain] === (pattern[chain][bit_index] ^ idle);
      for (int cycle = FLUSH + length + PATTERN_BITS; good && cycle < CYCLES; cycle++)
        good = trace[cycle][chain] === idle;

      // a chain idles at 1 when shifting zeros only if it inverts, which an odd length does
      if (!good) begin
        $display("scan_in[%0d] scan_out[%0d] broken: idle %b, pattern not seen", chain, chain, idle);
        failures++;
      end else if (idle != length % 2) begin
        $display("scan_in[%0d] scan_out[%0d] %0d wrong polarity", chain, chain, length);
        failures++;
      end else begin
        $display("scan_in[%0d] scan_out[%0d] %0d %s", chain, chain, length, idle ? "inverting" : "noninverting");
        total += length;
        if (length > MAX_FLOPS) begin
          $display("scan_in[%0d] scan_out[%0d] longer than %0d flops", chain, chain, MAX_FLOPS);
          failures++;
        end
      end
    end

    if (failures > 0)
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, PORTS);
    $display("scan shift: %0d chains, %0d flops, all shifted", PORTS, total);
    $finish;
  end

endmodule
