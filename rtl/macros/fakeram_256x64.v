// behavioural model with the pins of the kit's LEF and Liberty view
// the kit's own model ORs write data into the word, so a write here replaces it
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  import fic_plant_pkg::note_enable, fic_plant_pkg::note_write;

  // the testbench can plant a stuck bit or a coupling fault in one instance through this index
  integer plant_index;
  initial begin
    plant_index = fic_plant_pkg::enroll($sformatf("%m"), 256);
    if (fic_plant_pkg::prepare_fill(plant_index))
      for (int address = 0; address < 256; address++)
        mem[address] = fic_plant_pkg::fill_word(plant_index, address);
  end

  always @(posedge clk) begin
    if (ce_in || we_in)
      note_enable(plant_index);
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        note_write(plant_index, addr_in, wd_in);
        if (fic_plant_pkg::disturbs(plant_index, addr_in, mem[addr_in], wd_in))
          mem[fic_plant_pkg::fault_word[plant_index]][fic_plant_pkg::fault_bit[plant_index]] <= fic_plant_pkg::fault_value[plant_index];
      end
      rd_out <= fic_plant_pkg::read_word(plant_index, addr_in, mem[addr_in]);
    end
  end

endmodule
