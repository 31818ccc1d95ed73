#!/usr/bin/env python3
# ============================================================================
# carry_ends.py — carry chain ends that need no feed cell
# ============================================================================
# nextpnr-ecp5 ends every carry chain whose last COUT has a net with a feed-out
# CCU2C, two logic cells, even when nothing reads that net, and starts every
# chain whose CIN has a net, a constant among them, with a feed-in CCU2C.
# Yosys leaves a net on the top carry of each adder whose carry is not used,
# and ABC9 ties the open CIN of the carry map's first cell to 0, although
# that cell's lower half generates the carry itself. The script marks both
# ports unconnected before the netlist is packed.
#
# usage: carry_ends.py NETLIST.json      (rewritten in place)
#        carry_ends.py --self-test

import json
import sys


def top_module(netlist):
    tops = [module for module in netlist.get("modules", {}).values()
            if module.get("attributes", {}).get("top") not in (None, "", "0", "00000000000000000000000000000000")]
    if len(tops) != 1:
        raise SystemExit(f"carry_ends.py: expected one top module, found {len(tops)}")
    return tops[0]


def read_bits(module):
    # every net bit that a cell input or a module port reads
    read = set()
    for cell in module.get("cells", {}).values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                read.update(bit for bit in bits if isinstance(bit, int))
    for port in module.get("ports", {}).values():
        read.update(bit for bit in port["bits"] if isinstance(bit, int))
    return read


def cut_unused(module):
    read = read_bits(module)

    cut = 0
    carries = 0
    for cell in module.get("cells", {}).values():
        if cell["type"] != "CCU2C":
            continue
        carries += 1
        bits = cell["connections"].get("COUT", [])
        if len(bits) != 1:
            raise SystemExit(f"carry_ends.py: CCU2C with {len(bits)} COUT bits")
        if isinstance(bits[0], int) and bits[0] not in read:
            cell["connections"]["COUT"] = ["x"]
            cut += 1
    return cut, carries


def generates_carry(cell, read):
    # the lower half's LUT4 sees only tied-high inputs and gives 0, so its
    # carry is the LUT2 value whatever CIN is, and its sum (CIN) is unread
    inputs = [cell["connections"].get(port) for port in ("A0", "B0", "C0", "D0")]
    if any(bits != ["1"] for bits in inputs):
        return False
    table = cell.get("parameters", {}).get("INIT0")
    if table is None:
        return False
    table = int(table, 2) if isinstance(table, str) else int(table)
    if (table >> 15) & 1:
        return False
    sum_bits = cell["connections"].get("S0", [])
    return not any(isinstance(bit, int) and bit in read for bit in sum_bits)


def cut_constant_carry_in(module):
    read = read_bits(module)

    cut = 0
    for cell in module.get("cells", {}).values():
        if cell["type"] != "CCU2C":
            continue
        bits = cell["connections"].get("CIN", [])
        if bits in (["0"], ["1"]) and generates_carry(cell, read):
            cell["connections"]["CIN"] = ["x"]
            cut += 1
    return cut


def self_test():
    def cell(kind, **ports):
        directions = {name: ("output" if name in ("COUT", "S0", "S1", "Z") else "input") for name in ports}
        return {"type": kind, "port_directions": directions, "connections": ports}

    netlist = {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {"carry": {"direction": "output", "bits": [12]}},
        "cells": {
            "low": cell("CCU2C", CIN=["0"], COUT=[10], S0=[20], S1=[21]),
            "high": cell("CCU2C", CIN=[10], COUT=[11], S0=[22], S1=[23]),
            "compare": cell("CCU2C", CIN=["1"], COUT=[13], S0=[24], S1=[25]),
            "use": cell("LUT4", A=[13], B=["0"], C=["0"], D=["0"], Z=[30]),
            "port": cell("CCU2C", CIN=["0"], COUT=[12], S0=[26], S1=[27]),
            "start": dict(cell("CCU2C", CIN=["0"], A0=["1"], B0=["1"], C0=["1"], D0=["1"], COUT=[14],
                               S0=[28], S1=[29]), parameters={"INIT0": "0000000000001111"}),
            "summed": dict(cell("CCU2C", CIN=["1"], A0=[40], B0=[41], C0=["0"], D0=["1"], COUT=[15],
                                S0=[31], S1=[32]), parameters={"INIT0": "1001011010101010"}),
            "read": dict(cell("CCU2C", CIN=["0"], A0=["1"], B0=["1"], C0=["1"], D0=["1"], COUT=[16],
                              S0=[33], S1=[34]), parameters={"INIT0": "0000000000000000"}),
            "passing": dict(cell("CCU2C", CIN=["0"], A0=["1"], B0=["1"], C0=["1"], D0=["1"], COUT=[17],
                                 S0=[36], S1=[37]), parameters={"INIT0": "1000000000001111"}),
            "sum_use": cell("LUT4", A=[33], B=[14], C=[15], D=[16], Z=[35]),
            "carry_use": cell("LUT4", A=[17], B=["0"], C=["0"], D=["0"], Z=[38]),
        }}}}
    cells = netlist["modules"]["top"]["cells"]
    cut, _ = cut_unused(top_module(netlist))
    started = cut_constant_carry_in(top_module(netlist))
    checks = [
        ("unread chain end cut", cells["high"]["connections"]["COUT"] == ["x"]),
        ("carry into the next CCU2C kept", cells["low"]["connections"]["COUT"] == [10]),
        ("carry read by logic kept", cells["compare"]["connections"]["COUT"] == [13]),
        ("carry on a module port kept", cells["port"]["connections"]["COUT"] == [12]),
        ("one cut counted", cut == 1),
        ("constant carry-in of a generating first half cut", cells["start"]["connections"]["CIN"] == ["x"]),
        ("constant carry-in of a summing first half kept", cells["summed"]["connections"]["CIN"] == ["1"]),
        ("constant carry-in kept while the first sum is read", cells["read"]["connections"]["CIN"] == ["0"]),
        ("constant carry-in kept where the first half passes it", cells["passing"]["connections"]["CIN"] == ["0"]),
        ("one carry-in cut counted", started == 1),
    ]
    try:
        cut_unused({"cells": {"bad": cell("CCU2C", CIN=["0"], COUT=[])}})
    except SystemExit:
        checks.append(("CCU2C without COUT rejected", True))
    else:
        checks.append(("CCU2C without COUT rejected", False))
    for label, ok in checks:
        print(f"carry_ends.py self-test {'ok' if ok else 'FAILED'}: {label}")
    return 0 if all(ok for _, ok in checks) else 1


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    if len(sys.argv) != 2:
        raise SystemExit("usage: carry_ends.py NETLIST.json")
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    cut, carries = cut_unused(top_module(netlist))
    started = cut_constant_carry_in(top_module(netlist))
    with open(sys.argv[1], "w") as handle:
        json.dump(netlist, handle)
    print(f"carry_ends.py: COUT cut on {cut} and constant CIN on {started} of {carries} CCU2C")
    return 0


if __name__ == "__main__":
    sys.exit(main())
