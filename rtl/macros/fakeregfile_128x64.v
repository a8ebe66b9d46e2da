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
  reg [63:0] written;

  import fic_plant_pkg::note_enable, fic_plant_pkg::note_write;

  // the testbench can plant a stuck bit or a coupling fault in one instance through this index
  integer plant_index;
  initial begin
    plant_index = fic_plant_pkg::enroll($sformatf("%m"), 128);
    if (fic_plant_pkg::prepare_fill(plant_index))
      for (int address = 0; address < 128; address++)
        mem[address] = fic_plant_pkg::fill_word(plant_index, address);
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      note_enable(plant_index);
      rdata_out <= fic_plant_pkg::read_word(plant_index, raddr_in, mem[raddr_in]);
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      note_enable(plant_index);
      written = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      mem[waddr_in] <= written;
      note_write(plant_index, waddr_in, written);
      if (fic_plant_pkg::disturbs(plant_index, waddr_in, mem[waddr_in], written))
        mem[fic_plant_pkg::fault_word[plant_index]][fic_plant_pkg::fault_bit[plant_index]] <= fic_plant_pkg::fault_value[plant_index];
    end
  end

endmodule
