# ============================================================================
# cad_port.toml  Sign-off configuration of the port partition
# ============================================================================
include = "signoff/cad_port.limits.toml"
design  = "designs/cad_port.json"

[files]
synth = "build/cad_port/1_synth.v"
odb   = "build/cad_port/7_final.odb"
gds   = "build/cad_port/7_final.gds"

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

# ---- power ----
# Power and static IR drop are judged at the slow corner, as every target is.
[power]
corner = "SS"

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
name      = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]",
             "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
against   = "pin"

[[timing.port]]
name      = ["scan_in", "scan_out"]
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

# ---- crossings ----
[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.write_gray_q", "u_lane*.read_gray_q", "u_lane*.overflow_toggle_q",
          "u_lane*.write_bin_q", "u_lane*.read_bin_q"]
reason = "elastic buffer pointers in Gray code and the overflow toggle, each through two flops; synthesis merges the top Gray bit with the top binary bit, so the binary counts are named too"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "l*_rx_rst_n"]
to     = ["u_lane*.u_rx_reset_sync.stage*_q"]
reason = "lane and core resets assert the rx-side reset synchronizer asynchronously and release through its two stages"

[[crossing]]
scheme = "reset"
from   = ["u_lane*.u_rx_reset_sync.stage*_q"]
reason = "the synchronized lane reset enters the core side through a reset synchronizer of its own"

[[crossing]]
scheme = "qualified"
from   = ["u_lane*.buffer_q"]
to     = ["u_lane*.read_data_q"]
reason = "buffer entries are read only after the synchronized write pointer shows them written, and are held until the read pointer passes"

# ---- structure ----
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]",
          "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
          "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
          "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the port registers take only the enable bit 0 and the status clear bits 13 to 8 of a write"
