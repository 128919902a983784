# ============================================================================
# cad_top.toml  Sign-off configuration of the top level
# ============================================================================
include = ["signoff/cad_top.limits.toml", "signoff/cad_top.sources.toml"]
design  = "designs/cad_top.json"
# The top reads four routed partitions flat in its layout checks, so every
# tool gets four times its usual time-out.
patience = 4

# The routed stage before the ECO round can be judged with -D stage=6_final.
[vars]
stage = "7_final"

[files]
synth = "build/cad_top/1_synth.v"
odb   = "build/cad_top/$stage.odb"
gds   = "build/cad_top/$stage.gds"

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

# ---- power ----
# Power and static IR drop are judged at the slow corner, as every target is.
[power]
corner = "SS"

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

# ---- crossings ----
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_q", "u_regs.ack_q"]
reason = "the APB request and the core acknowledge of the register handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_addr", "u_regs.hold_write", "u_regs.hold_wdata"]
to     = ["u_regs.access_addr", "u_regs.access_write", "u_regs.access_wdata"]
reason = "the APB side holds the access until it is acknowledged, and the core side takes it only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.answer_rdata", "u_regs.answer_error"]
to     = ["u_regs.apb_prdata", "u_regs.apb_pslverr"]
reason = "the core side holds the answer with its acknowledge, and the APB side takes it only when the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_clk_rst.u_apb_rst_sync.stage1_q", "u_clk_rst.u_apb_rst_sync.stage2_q",
          "u_clk_rst.u_apb_core_rst_sync.stage1_q"]
reason = "the APB reset asserts the APB-side and the core-side reset synchronizers asynchronously and is released through their stages"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clk_rst.u_core_rst_sync.stage1_q", "u_clk_rst.u_core_rst_sync.stage2_q",
          "u_clk_rst.g_pipe[*].stage_q"]
reason = "the core reset asserts its synchronizer and the reset pipeline to each partition asynchronously, and is released through their stages"

[[crossing]]
scheme = "other"
from   = ["p*_l*_rx_rst_n"]
to     = ["u_port*.l*_rx_rst_n"]
reason = "each lane reset goes straight to its partition, which synchronizes it in the lane's rx-side reset synchronizer; that crossing is checked in the partition's own run"

[[crossing]]
scheme = "other"
from   = ["u_clk_rst.g_pipe[*].stage_q"]
to     = ["u_port*.core_rst_n"]
reason = "the pipelined core reset enters each partition, which asserts its lane-side reset synchronizers with it asynchronously; that crossing is checked in the partition's own run"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
reason = "in functional mode scan_en is 0, so each partition scan input reaches only SI pins that its scan flops do not select, and the functional constraints check no setup from the scan pins (Interface specification, section 1.6, Scan shift); in shift mode the shift constraints time them"

# ---- structure ----
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
          "axi_araddr[5]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is an INCR burst of four 16-byte beats at a 64-byte aligned address (Bolsover-CAD Interface Specification, section 1.3)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB address bits 1:0 are ignored (Bolsover-CAD Interface Specification, section 1.4)"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "the miss table counts the four beats of each burst itself; RLAST is compared with that count only by a simulation assertion"

[[allow]]
what   = "unread_input"
names  = ["axi_rresp[0]"]
reason = "the master issues no exclusive access, so a compliant slave never answers EXOKAY; bit 1 alone tells OKAY from SLVERR and DECERR"
