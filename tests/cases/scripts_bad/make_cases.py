# ============================================================================
# make_cases.py  Bad inputs for the project's own measurement scripts
# ============================================================================

import argparse
import os
import re

# ----------------------------------------------------------------------------
# Faults built into the cases
# ----------------------------------------------------------------------------
# Each fault is a wire with far more resistance than any routed net, so its
# script must fail on it, and on nothing else that it judges:
#   top net to u_port3/ret_valid      setup in the flat run
#   top core_clk branch to u_port3    core_clk insertion and skew
#   partition l2_rx_clk to one flop   lane 2 clock skew in every placement
#   lane 1 write_gray_q[2] to sync    Gray bit and spread
#   lane 3 buffer_q[0] to read_data   buffer data bound
# Resistance in kohm, capacitance in fF.
SLOW_WIRES = {
    ("cad_top", "ret_valid_p3"): (40.0, 60.0),
    ("cad_top", "core_clk:u_port3"): (12.0, 40.0),
    ("cad_port", "l2_rx_clk:u_lane2.u_read_gray_sync.stage1_q[3]"): (14.0, 20.0),
    ("cad_port", "lane1_write_gray_2"): (40.0, 40.0),
    ("cad_port", "lane3_buffer_0"): (60.0, 60.0),
}
PLAIN_WIRE = (0.05, 0.5)

FLOP = ("DFFHQNx1_ASAP7_75t_R", "CLK", "D", "QN")
BUFFER = ("BUFx2_ASAP7_75t_R", "A", "Y")
AND = ("AND2x2_ASAP7_75t_R", "A", "B", "Y")


class Level:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.cells = []
        self.nets = {}

    def connect(self, net, pin, direction):
        self.nets.setdefault(net, {"driver": None, "loads": []})
        if direction == "O":
            self.nets[net]["driver"] = pin
        else:
            self.nets[net]["loads"].append(pin)

    def port(self, name, direction):
        (self.inputs if direction == "input" else self.outputs).append(name)
        self.connect(name, ("", name), "O" if direction == "input" else "I")

    def flop(self, name, clock, data, output):
        self.cells.append((FLOP[0], name, {FLOP[1]: clock, FLOP[2]: data, FLOP[3]: output}))
        self.connect(clock, (name, FLOP[1]), "I")
        self.connect(data, (name, FLOP[2]), "I")
        self.connect(output, (name, FLOP[3]), "O")

    def buffer(self, name, source, target):
        self.cells.append((BUFFER[0], name, {BUFFER[1]: source, BUFFER[2]: target}))
        self.connect(source, (name, BUFFER[1]), "I")
        self.connect(target, (name, BUFFER[2]), "O")

    def gate(self, name, first, second, target):
        self.cells.append((AND[0], name, {AND[1]: first, AND[2]: second, AND[3]: target}))
        self.connect(first, (name, AND[1]), "I")
        self.connect(second, (name, AND[2]), "I")
        self.connect(target, (name, AND[3]), "O")

    def block(self, master, name, pins):
        self.cells.append((master, name, pins))


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
PORT_INPUTS = ["core_clk", "core_rst_n", "scan_clk", "scan_mode", "scan_en",
               "req_credit", "ret_valid", "ret_tag", "ret_data", "ret_err", "tgt_credit",
               "reg_valid", "reg_write", "reg_addr", "reg_wdata"]
PORT_OUTPUTS = ["req_valid", "req_addr", "req_tag", "tgt_data", "tgt_be", "tgt_valid", "reg_rdata", "reg_ready"]
LANE_INPUTS = ["rx_clk", "rx_rst_n", "rx_valid", "rx_block"]


def partition():
    level = Level("cad_port")
    for name in PORT_INPUTS:
        level.port(name, "input")
    for lane in range(4):
        for name in LANE_INPUTS:
            level.port(f"l{lane}_{name}", "input")
    for name in PORT_OUTPUTS:
        level.port(name, "output")

    for lane in range(4):
        rx_clk = f"l{lane}_rx_clk"
        prefix = f"u_lane{lane}"
        level.buffer(f"{prefix}.valid_buf", f"l{lane}_rx_valid", f"lane{lane}_valid")
        level.buffer(f"{prefix}.core_buf", "ret_valid", f"lane{lane}_core_in")

        # Gray pointers and their synchronizers
        for bit in range(4):
            level.flop(f"{prefix}.write_gray_q[{bit}]", rx_clk, f"lane{lane}_valid", f"lane{lane}_write_gray_{bit}")
            level.flop(f"{prefix}.u_write_gray_sync.stage1_q[{bit}]", "core_clk",
                       f"lane{lane}_write_gray_{bit}", f"lane{lane}_write_sync_{bit}")
            level.flop(f"{prefix}.read_gray_q[{bit}]", "core_clk", f"lane{lane}_core_in", f"lane{lane}_read_gray_{bit}")
            level.flop(f"{prefix}.u_read_gray_sync.stage1_q[{bit}]", rx_clk,
                       f"lane{lane}_read_gray_{bit}", f"lane{lane}_read_sync_{bit}")

        # Buffer data, overflow toggle and lane reset
        level.flop(f"{prefix}.buffer_q[0]", rx_clk, f"l{lane}_rx_block", f"lane{lane}_buffer_0")
        level.flop(f"{prefix}.read_data_q[0]", "core_clk", f"lane{lane}_buffer_0", f"lane{lane}_read_data_0")
        level.flop(f"{prefix}.overflow_toggle_q", rx_clk, f"lane{lane}_valid", f"lane{lane}_toggle")
        level.flop(f"{prefix}.u_overflow_sync.stage1_q", "core_clk", f"lane{lane}_toggle", f"lane{lane}_toggle_sync")
        level.gate(f"{prefix}.reset_and", "core_rst_n", f"l{lane}_rx_rst_n", f"lane{lane}_reset_in")
        level.flop(f"{prefix}.u_rx_reset_sync.stage2_q", rx_clk, f"lane{lane}_reset_in", f"lane{lane}_rx_reset")
        level.flop(f"{prefix}.u_lane_reset_sync.stage1_q", "core_clk", f"lane{lane}_rx_reset", f"lane{lane}_reset_sync")

    # Core boundary: one register in, one out
    level.flop("u_window.ret_q", "core_clk", "ret_valid", "ret_held")
    level.flop("u_rob.out_q", "core_clk", "ret_held", "out_held")
    for name in PORT_OUTPUTS:
        level.buffer(f"u_rob.{name}_buf", "out_held", name)
    return level


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
AXI_OUTPUTS = ["axi_arid", "axi_araddr", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arvalid", "axi_rready"]
AXI_INPUTS = ["axi_arready", "axi_rid", "axi_rdata", "axi_rresp", "axi_rlast", "axi_rvalid"]
APB_INPUTS = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
APB_OUTPUTS = ["apb_prdata", "apb_pready", "apb_pslverr"]


def top(port_level):
    level = Level("cad_top")
    for name in ["core_clk", "core_rst_n", "apb_clk", "apb_rst_n", "scan_clk", "scan_mode", "scan_en", "scan_in"]:
        level.port(name, "input")
    level.port("scan_out", "output")
    for port in range(4):
        for lane in range(4):
            for name in LANE_INPUTS:
                level.port(f"p{port}_l{lane}_{name}", "input")
        level.port(f"p{port}_tgt_ready", "input")
        for name in ["tgt_data", "tgt_be", "tgt_valid"]:
            level.port(f"p{port}_{name}", "output")
    for name in AXI_INPUTS + APB_INPUTS:
        level.port(name, "input")
    for name in AXI_OUTPUTS + APB_OUTPUTS:
        level.port(name, "output")

    # Miss table and AXI
    level.flop("u_miss.r_q", "core_clk", "axi_rvalid", "miss_r")
    level.flop("u_miss.ar_q", "core_clk", "miss_r", "miss_ar")
    for name in AXI_OUTPUTS:
        level.buffer(f"u_miss.{name}_buf", "miss_ar", name)
    level.buffer("u_miss.scan_out_buf", "miss_ar", "scan_out")

    # Register handshake, both sides
    level.flop("u_regs.req_q", "apb_clk", "apb_psel", "regs_req")
    level.flop("u_regs.u_req_sync.stage1_q[0]", "core_clk", "regs_req", "regs_req_sync")
    level.flop("u_regs.ack_q", "core_clk", "regs_req_sync", "regs_ack")
    level.flop("u_regs.u_ack_sync.stage1_q[0]", "apb_clk", "regs_ack", "regs_ack_sync")
    for held, source, net in [("hold_addr[0]", "apb_paddr", "regs_addr"), ("hold_write", "apb_pwrite", "regs_write"),
                              ("hold_wdata[0]", "apb_pwdata", "regs_wdata")]:
        level.flop(f"u_regs.{held}", "apb_clk", source, net)
        level.flop(f"u_regs.core_{held}", "core_clk", net, f"{net}_core")
    level.flop("u_regs.answer_rdata[0]", "core_clk", "regs_ack", "regs_answer")
    level.flop("u_regs.answer_error", "core_clk", "regs_ack", "regs_error")
    level.gate("u_regs.answer_and", "regs_answer", "regs_error", "regs_answer_both")
    level.flop("u_regs.prdata_q", "apb_clk", "regs_answer_both", "regs_prdata")
    level.flop("u_regs.apb_reset_q", "apb_clk", "apb_rst_n", "regs_apb_reset")
    for name in APB_OUTPUTS:
        level.buffer(f"u_regs.{name}_buf", "regs_prdata", name)

    # Partitions with their boundary registers
    for port in range(4):
        level.flop(f"u_clk_rst.reset_q[{port}]", "core_clk", "core_rst_n", f"reset_p{port}")
        level.flop(f"u_ret_xbar.ret_q[{port}]", "core_clk", "miss_r", f"ret_p{port}")
        level.buffer(f"u_ret_xbar.ret_buf[{port}]", f"ret_p{port}", f"ret_valid_p{port}")
        level.flop(f"u_req_xbar.req_q[{port}]", "core_clk", f"req_valid_p{port}", f"req_p{port}")
        level.flop(f"u_tgt_out.data_q[{port}]", "core_clk", f"tgt_data_p{port}", f"tgt_p{port}")
        level.flop(f"u_tgt_out.ready_q[{port}]", "core_clk", f"p{port}_tgt_ready", f"tgt_ready_p{port}")
        for name in ["tgt_data", "tgt_be", "tgt_valid"]:
            level.buffer(f"u_tgt_out.{name}_buf[{port}]", f"tgt_p{port}", f"p{port}_{name}")

        pins = {}
        for name in port_level.inputs + port_level.outputs:
            lane = re.match(r"l(\d)_(.*)", name)
            if lane:
                net = f"p{port}_{name}"
            elif name == "core_rst_n":
                net = f"reset_p{port}"
            elif name in ("core_clk", "scan_clk", "scan_mode", "scan_en"):
                net = name
            elif name == "ret_valid":
                net = f"ret_valid_p{port}"
            elif name in ("req_valid", "tgt_data"):
                net = f"{name}_p{port}"
            else:
                net = f"open_p{port}_{name}"
            pins[name] = net
            inst = f"u_port{port}"
            level.connect(net, (inst, name), "O" if name in port_level.outputs else "I")
        level.block("cad_port", f"u_port{port}", pins)
    return level


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------
def verilog_name(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def spef_name(name):
    return re.sub(r"([\[\]$])", r"\\\1", name)


def write_verilog(level, path):
    lines = [f"module {level.name} ({', '.join(level.inputs + level.outputs)});"]
    lines += [f" input {name};" for name in level.inputs]
    lines += [f" output {name};" for name in level.outputs]
    ports = set(level.inputs + level.outputs)
    lines += [f" wire {verilog_name(net)};" for net in sorted(level.nets) if net not in ports]
    for master, name, pins in level.cells:
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        lines.append(f" {master} {verilog_name(name)} ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def pin_name(pin):
    inst, name = pin
    return spef_name(name) if inst == "" else f"{spef_name(inst)}:{name}"


def write_spef(level, path):
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{level.name}"', '*DATE "0"', '*VENDOR "Bolsover-CAD"',
             '*PROGRAM "make_cases.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM",
             "*L_UNIT 1 HENRY", ""]
    for net, ends in sorted(level.nets.items()):
        if ends["driver"] is None:
            continue
        wire = spef_name(net)
        segments = []
        for load in ends["loads"]:
            key = f"{net}:{load[0] or load[1]}"
            segments.append((load, SLOW_WIRES.get((level.name, key), SLOW_WIRES.get((level.name, net), PLAIN_WIRE))))
        total = sum(cap for _, (_, cap) in segments) or PLAIN_WIRE[1]
        lines += [f"*D_NET {wire} {total:.3f}", "*CONN"]
        for pin, direction in [(ends["driver"], "O")] + [(load, "I") for load in ends["loads"]]:
            kind = "*P" if pin[0] == "" else "*I"
            port_direction = {"O": "I", "I": "O"}[direction] if kind == "*P" else direction
            lines.append(f"{kind} {pin_name(pin)} {port_direction}")
        lines.append("*CAP")
        if not segments:
            lines.append(f"1 {pin_name(ends['driver'])} {total:.3f}")
        for index, (load, (_, cap)) in enumerate(segments, 1):
            lines.append(f"{index} {wire}:{index} {cap:.3f}")
        lines.append("*RES")
        for index, (load, (resistance, _)) in enumerate(segments, 1):
            lines.append(f"{2 * index - 1} {pin_name(ends['driver'])} {wire}:{index} {resistance / 2:.4f}")
            lines.append(f"{2 * index} {wire}:{index} {pin_name(load)} {resistance / 2:.4f}")
        lines += ["*END", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder that takes a layout and parasitics folder for each level")
    args = parser.parse_args()

    port_level = partition()
    for level in (port_level, top(port_level)):
        for folder in ("layout", "parasitics"):
            os.makedirs(os.path.join(args.out, level.name, folder), exist_ok=True)
        write_verilog(level, os.path.join(args.out, level.name, "layout", "final.v"))
        for corner in ("SS", "FF"):
            write_spef(level, os.path.join(args.out, level.name, "parasitics", f"{corner}.spef"))


main()
