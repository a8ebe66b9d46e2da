include = "signoff/fic_top.limits.toml"
design = "design.json"

[files]
synth = "build/fic_top/1_synth.v"
odb = "build/fic_top/6_final.odb"
gds = "build/fic_top/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fic_slice"
lef = "build/fic_slice/fic_slice.lef"
gds = "build/fic_slice/6_final.gds"
lib = { slow = "build/fic_slice/fic_slice_slow.lib", fast = "build/fic_slice/fic_slice_fast.lib", typical = "build/fic_slice/fic_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fic_top.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fic_top.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fic_top.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the reset pin is asynchronous to core_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout"

# port budgets that the specification leaves to the project
[[timing.port]]
name = ["bist_*"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.3764]
output_ns = [0.0, 0.3764]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["spray_mask*"]
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
