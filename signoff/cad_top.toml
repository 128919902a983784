# ============================================================================
# cad_top.toml  Sign-off configuration of the top level
# ============================================================================
include = ["signoff/cad_top.limits.toml", "signoff/cad_top.sources.toml"]
design  = "designs/cad_top.json"
# The top reads four routed partitions flat in its layout checks, so every
# tool gets four times its usual time-out.
patience = 4

[files]
# The top is signed off at its routed stage, with the nets that shared a
# cell's name renamed (6_1_names), in this pass; its ECO round (make eco-top,
# 7_final) is not run yet.
synth = "build/cad_top/1_synth.v"
odb   = "build/cad_top/6_1_names.odb"
gds   = "build/cad_top/6_1_names.gds"

# ---- macros ----
# The partition, hardened once and placed four times; views come from its own run
[[macro]]
name = "cad_port"
lef  = "build/cad_port/cad_port.lef"
gds  = "build/cad_port/7_final.gds"
lib  = { SS = "build/cad_port/cad_port_SS.lib", TT = "build/cad_port/cad_port_TT.lib", FF = "build/cad_port/cad_port_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ---- modes ----
[[mode]]
name = "func"
sdc  = ["constraints/cad_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cad_top/shift.sdc"]

# ---- scan ----
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after placement; the RTL declares the ports and ties the outputs low"

# ---- shift-mode port budgets ----
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ---- test pins in functional mode ----
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
