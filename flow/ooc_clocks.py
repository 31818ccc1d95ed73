#!/usr/bin/env python3
# ============================================================================
# ooc_clocks.py — SDC clocks at four thirds for one unit
# ============================================================================

import re
import sys

# clock port name, frequency in MHz
CLOCKS = {
    "core_clk": 100.0,
    "sram_clk": 400.0 / 3.0,
    "sram_pin_clk": 400.0 / 3.0,
    "tx_sclk":  140.0,
    "tx_eclk":  280.0,
    "pad_clk":  280.0,
}
BUS_WIDTH = {"tx_eclk": 4, "pad_clk": 4}
SCALE = 4.0 / 3.0


def module_header(unit, files):
    pattern = re.compile(r"\bmodule\s+" + re.escape(unit) + r"\b(.*?)\);", re.S)
    for name in files:
        with open(name) as handle:
            match = pattern.search(handle.read())
        if match:
            return match.group(1)
    raise SystemExit(f"ooc_clocks: module {unit} not found in the design sources")


def main(argv):
    if len(argv) < 2:
        raise SystemExit("usage: ooc_clocks.py UNIT FILE...")
    header = module_header(argv[0], argv[1:])
    found = [name for name in CLOCKS if re.search(r"\b" + name + r"\b", header)]
    if not found:
        raise SystemExit(f"ooc_clocks: {argv[0]} has no known clock port")
    for name in found:
        period = 1000.0 / (CLOCKS[name] * SCALE)
        width = BUS_WIDTH.get(name)
        ports = [f"{name}[{bit}]" for bit in range(width)] if width else [name]
        for port in ports:
            print(f"create_clock -period {period:.3f} -name {port} [get_ports {{{port}}}]")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
