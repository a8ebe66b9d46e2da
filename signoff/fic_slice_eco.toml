# Written by eco/slice_config.py from signoff/fic_slice.toml and the ECO's reports; do not edit.
include = "signoff/fic_slice.limits.toml"
design = "designs/fic_slice_1_2.json"

[files]
synth = "build/fic_slice_1_2/1_synth.v"
odb = "build/fic_slice_eco/9_eco.odb"
gds = "build/fic_slice_eco/9_eco.gds"

# port budgets of the partition, derived in the specification (Slice port budgets)
[[timing.port]]
name = ["lnk_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["rst_n", "tag_clear", "dsc_*", "res_*", "sreg_*", "bist_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["scan_*", "clk"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Once stitched, the chain ends are timed in func and bist too, where scan_en holds shifting off.
# They take the spine budget there, as the constraints of those modes state.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/fic_slice.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fic_slice.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fic_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout"

# 14 fill cells gave way where the 4 gates went, and the gaps beside them
# took 4 new ones (reports/eco_fill_gave_way.txt and eco_fill_added.txt of the ECO)
[frozen]
start = "build/fic_slice/8_final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.2 gates the registered link beats with bist_en, a change of function, so the logic differs"

# 4 gates; 16 nets routed again, the 10 of the ECO and 6 whose
# wires the router rewrote besides: clk, clknet_0_clk, clknet_2_0_0_clk, clknet_2_1_0_clk, clknet_2_2_0_clk, clknet_2_3_0_clk
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "nets_rerouted"
max = 16
