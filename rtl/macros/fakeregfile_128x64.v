// behavioural model with the pins of the kit's LEF and Liberty view
// a read and a write of one address on the same edge return the old word
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // the testbench can plant a stuck read data bit in one instance through this index
  integer plant_index;
  initial plant_index = fic_plant_pkg::enroll($sformatf("%m"), 128);

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= fic_plant_pkg::read_word(plant_index, mem[raddr_in]);
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
