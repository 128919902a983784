# ============================================================================
# cad_port.toml  Sign-off configuration of the port partition
# ============================================================================
include = "signoff/cad_port.limits.toml"
design  = "designs/cad_port.json"

[files]
synth = "build/cad_port/1_synth.v"
odb   = "build/cad_port/6_final.odb"
gds   = "build/cad_port/6_final.gds"

# ---- macros ----
# The kit memories stand in the top's RTL, which the partition's bench runs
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
sdc  = ["constraints/cad_port/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cad_port/shift.sdc"]

# ---- scan ----
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched after placement; the RTL declares the ports and ties the outputs low"

# ---- port budgets, derived from the top's ----
[[timing.port]]
name     = ["l*_rx_block", "l*_rx_valid"]
modes    = ["func"]
input_ns = [0.1, 1.0]
against  = "pin"

[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name      = ["req_*", "ret_*", "tgt_*", "reg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10
