include = "signoff/fic_slice_1g25.limits.toml"
design = "designs/fic_slice_1g25.json"

# one layout serves both grades
[files]
synth = "build/fic_slice/1_synth.v"
odb = "build/fic_slice/8_final.odb"
gds = "build/fic_slice/8_final.gds"

# port budgets of the partition at 800 ps
[[timing.port]]
name = ["lnk_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# The register port's requests take 340 ps: the slice decodes their address into every counter
# in the cycle that they arrive, and the top drives them from its registers over one net.
[[timing.port]]
name = ["sreg_req", "sreg_we", "sreg_addr*", "sreg_wdata*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.340]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Each side of a spine crossing takes half of what the 30 ps setup uncertainty leaves of the
# period, (800 - 30) / 2 = 385 ps, where the 941 ps grade gives 470 ps.
[[timing.port]]
name = ["rst_n", "tag_clear", "dsc_*", "res_*", "sreg_*", "bist_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]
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
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]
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
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "bist"
sdc = ["constraints/fic_slice.bist.sdc"]
vars = { CORE_PERIOD_PS = "800" }

# scan shift stays at 5000 ps in both grades
[[mode]]
name = "shift"
sdc = ["constraints/fic_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout"
