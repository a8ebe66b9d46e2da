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
