#!/usr/bin/env python3
"""Edit list that puts the synthesized delta into the 1.0 database.

Reads the delta netlist and writes one line per edit for eco/flow/insert.tcl:
  cell NAME MASTER          new cell (plain flops become scan flops there)
  net NAME                  new net
  pin CELL PIN REF          connect a new cell's pin, REF being a new net or
                            an existing object (qn:, d:, port:, clock:)
  dpin FLOP NET             move an existing flop's D pin onto a new net
  qnload FLOP NET           move the start cells' loads of a flop's QN net,
                            scan inputs aside, onto a new net
"""
import argparse
import re
import sys

FLOP_NAMES = [
    (r"^u_echo\.", "u_swap.u_echo."),
    (r"^echo_clear_q", "u_config.echo_clear_q"),
]


def binding(port, bit):
    """Existing object behind a delta port bit."""
    entries = "u_swap.u_entries."
    axi = "u_config.u_axi."
    port_regs = "u_swap.u_port."
    table = {
        "pending_qn": ("qn", f"{entries}pending[{bit}]"),
        "moving_qn": ("qn", f"{entries}moving[{bit}]"),
        "slot_qn": ("qn", f"{entries}slot[{bit}]"),
        "line_qn": ("qn", f"{entries}line[{bit}]"),
        "restore_qn": ("qn", f"u_swap.gen_slot[{bit}].u_slot.restore"),
        "stripe_a_qn": ("qn", f"u_swap.gen_slot[{bit // 32 if bit is not None else 0}].u_slot.stripe_a[{bit % 32 if bit is not None else 0}]"),
        "stripe_b_qn": ("qn", f"u_swap.gen_slot[{bit // 32 if bit is not None else 0}].u_slot.stripe_b[{bit % 32 if bit is not None else 0}]"),
        "in_cmd_valid_qn": ("qn", f"{port_regs}in_cmd_valid"),
        "out_cmd_valid_qn": ("qn", f"{port_regs}swp_out_cmd_valid"),
        "out_cmd_head_qn": ("qn", f"{port_regs}swp_out_cmd[{bit + 40 if bit is not None else 0}]"),
        "in_data_valid_qn": ("qn", f"{port_regs}in_data_valid"),
        "in_index_qn": ("qn", f"{port_regs}in_index[{bit}]"),
        "reads_out_qn": ("qn", f"{port_regs}reads_out[{bit}]"),
        "en_swap_qn": ("qn", "u_trunk.en_swap_q"),
        "rst_core_qn": ("qn", "u_trunk.rst_core_q"),
        "rst_cfg_qn": ("qn", "u_trunk.rst_cfg_q"),
        "read_held_qn": ("qn", f"{axi}read_held_q"),
        "rvalid_qn": ("qn", f"{axi}rvalid_q"),
        "read_address_qn": ("qn", f"{axi}read_address_q[{bit}]"),
        "address_held_qn": ("qn", f"{axi}address_held_q"),
        "data_held_qn": ("qn", f"{axi}data_held_q"),
        "bvalid_qn": ("qn", f"{axi}bvalid_q"),
        "write_address_qn": ("qn", f"{axi}write_address_q[{bit}]"),
        "write_data7_qn": ("qn", f"{axi}write_data_q[7]"),
        "write_strobe0_qn": ("qn", f"{axi}write_strobe_q[0]"),
        "need_d": ("d", f"{entries}need[{bit}]"),
        "pending_d": ("d", f"{entries}pending[{bit}]"),
        "staged_d": ("d", f"{entries}staged[{bit}]"),
        "reads_out_d": ("d", f"{port_regs}reads_out[{bit}]"),
        "read_valid_d": ("d", f"{entries}read_valid"),
        "in_data_valid_d": ("d", f"{port_regs}in_data_valid"),
        "credit_d": ("d", f"{port_regs}swp_in_credit"),
        "rdata_d": ("d", f"{axi}rdata_q[{bit + 7 if bit is not None else 0}]"),
        "en_swap_d": ("d", "u_trunk.en_swap_q"),
        "need_dn": ("dpin", f"{entries}need[{bit}]"),
        "pending_dn": ("dpin", f"{entries}pending[{bit}]"),
        "staged_dn": ("dpin", f"{entries}staged[{bit}]"),
        "reads_out_dn": ("dpin", f"{port_regs}reads_out[{bit}]"),
        "read_valid_dn": ("dpin", f"{entries}read_valid"),
        "in_data_valid_dn": ("dpin", f"{port_regs}in_data_valid"),
        "staging_we_d": ("d", "u_swap.u_staging.u_mem/we_in"),
        "staging_we_dn": ("dpin", "u_swap.u_staging.u_mem/we_in"),
        "credit_dn": ("dpin", f"{port_regs}swp_in_credit"),
        "rdata_dn": ("dpin", f"{axi}rdata_q[{bit + 7 if bit is not None else 0}]"),
        "en_swap_dn": ("dpin", "u_trunk.en_swap_q"),
        "rst_n": ("port", "rst_n"),
        "swp_in_cmd_valid": ("port", "swp_in_cmd_valid"),
        "swp_in_cmd": ("port", f"swp_in_cmd[{bit}]"),
        "clk_swap": ("clock", "swap"),
        "clk_free": ("clock", "free"),
        "clk_config": ("clock", "config"),
    }
    if port not in table:
        sys.exit(f"FAIL no binding for delta port {port}")
    return table[port]


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = (direction, name, bit)
            else:
                ports[name] = (direction, name, None)
    cells = []
    for master, name, body in re.findall(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", text,
                                         flags=re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        pins = []
        for pin, net in re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body):
            pins.append((pin, net.lstrip("\\").strip()))
        cells.append((master, name, pins))
    if re.search(r"\bassign\b", text):
        sys.exit("FAIL the delta netlist has assign statements, which the edit list does not carry")
    return ports, cells


def cell_name(name):
    for pattern, replacement in FLOP_NAMES:
        if re.match(pattern, name):
            return re.sub(pattern, replacement, name)
    return "eco_" + name.strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    ports, cells = parse(args.netlist)
    if not cells:
        sys.exit("FAIL no cells in the delta netlist")

    lines = []
    new_nets = {}
    dpins = {}
    qnloads = {}
    for net in sorted({net for _, _, pins in cells for _, net in pins}):
        if net in ports:
            direction, port, bit = ports[net]
            kind, target = binding(port, bit)
            if direction == "output" and kind == "qnload":
                new_net = f"eco_q_{len(qnloads)}"
                new_nets[net] = new_net
                qnloads[target] = new_net
            elif direction == "output":
                if kind != "dpin":
                    sys.exit(f"FAIL output {net} has no D pin binding")
                new_net = f"eco_d_{len(dpins)}"
                new_nets[net] = new_net
                dpins[target] = new_net
            else:
                new_nets[net] = f"{kind}:{target}"
        elif re.fullmatch(r"\d+'[bh][0-9a-fA-Fx]+", net):
            sys.exit(f"FAIL constant {net} in the delta netlist")
        else:
            new_nets[net] = "eco_n" + re.sub(r"\W", "_", net).strip("_")

    for net in sorted(set(v for v in new_nets.values() if ":" not in v)):
        lines.append(f"net {net}")
    for master, name, pins in cells:
        lines.append(f"cell {cell_name(name)} {master}")
        for pin, net in pins:
            lines.append(f"pin {cell_name(name)} {pin} {new_nets[net]}")
    for flop, net in sorted(dpins.items()):
        lines.append(f"dpin {flop} {net}")
    for flop, net in sorted(qnloads.items()):
        lines.append(f"qnload {flop} {net}")

    unused = [p for p, (d, _, _) in ports.items() if d == "output" and p not in new_nets]
    if unused:
        sys.exit(f"FAIL outputs driven by nothing: {' '.join(unused)}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    flops = sum(1 for master, _, _ in cells if master.startswith("DFF"))
    print(f"delta: {len(cells)} cells, {flops} flops, {len(dpins)} D pins moved")


if __name__ == "__main__":
    main()
