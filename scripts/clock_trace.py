"""Clock sinks of a layout and the regional gate, if any, behind each of them."""
import re

from layout_reader import cell_kind

REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7")
GATE_NAME = re.compile(r"u_trunk\.u_gate_(\w+)\.")
MUX_NAME = re.compile(r"u_trunk\.u_mux_(\w+)\.")
FLOP = re.compile(r"^(S?DFF|SDF)\w*_ASAP7")
DEPTH = 64


class ClockTrace:
    def __init__(self, design, lef):
        self.components = design["components"]
        self.lef = lef
        self.pins_of = {}
        self.driver_of = {}
        for net, terms in design["nets"].items():
            for component, pin in terms:
                if component == "PIN":
                    if design["pins"].get(pin) == net:
                        self.driver_of.setdefault(net, ("PIN", pin))
                    continue
                self.pins_of.setdefault(component, {})[pin] = net
                master = lef[self.components[component]["master"]]
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver_of[net] = (component, pin)

    def master(self, component):
        return self.components[component]["master"]

    def sinks(self):
        """(flops, macros): instance names with their clock pin."""
        flops = []
        macros = []
        for name, component in self.components.items():
            macro = self.lef[component["master"]]
            kind = cell_kind(macro)
            if kind == "macro" and "clk" in macro["pins"]:
                macros.append((name, "clk"))
            elif kind == "cell" and FLOP.match(component["master"]) and "CLK" in macro["pins"]:
                flops.append((name, "CLK"))
        return flops, macros

    def source(self, component, pin):
        """Where the clock of a pin comes from, through buffers and inverters.

        Returns (kind, detail, inversions): kind is 'gate' (detail is the
        region), 'root' (the clock mux), 'port', 'open' or 'logic' (detail
        is the cell that stops the trace).
        """
        net = self.pins_of.get(component, {}).get(pin)
        inversions = 0
        for _ in range(DEPTH):
            if net is None or net not in self.driver_of:
                return "open", net, inversions
            driver, driver_pin = self.driver_of[net]
            if driver == "PIN":
                return "port", driver_pin, inversions
            master = self.master(driver)
            gate = GATE_NAME.search(driver)
            if gate and master.startswith("ICG") and driver_pin == "GCLK":
                return "gate", gate.group(1), inversions
            mux = MUX_NAME.search(driver)
            if mux:
                return "root", mux.group(1), inversions
            if not REPEATER.match(master):
                return "logic", f"{driver} ({master})", inversions
            if master.startswith(("INV", "CKINV")):
                inversions += 1
            net = self.pins_of[driver].get("A")
        return "logic", f"deeper than {DEPTH} stages", inversions
