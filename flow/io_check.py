#!/usr/bin/env python3
# ============================================================================
# io_check.py — receive clock shift and LVDS input termination
# ============================================================================

import argparse
import collections
import json
import pathlib
import re
import sys

# ----------------------------------------------------------------------------
# Cell rules
# ----------------------------------------------------------------------------
# Edge-aligned data is centred by a 90 degree shift of the forwarded clock
# (DDRDLLA code into a DLLDELD), and the data delay must then be the aligned
# preset. Without the shift only a centre-aligned link with the centred preset
# samples in the eye. Every other preset fails, USER_DEFINED and the SCLK
# presets of the X1 interfaces among them, because nothing places its taps
# in the eye.
DATA_MODE = {True: "ECLK_ALIGNED", False: "ECLK_CENTERED"}
CAPTURE_CELLS = {"IDDRX2F": ("D", "ECLK"), "IDDR71B": ("D", "ECLK")}
DELAY_CELLS = {"DELAYG", "DELAYF"}
PAD_BUFFERS = {"TRELLIS_IO": "B", "IB": "I", "BB": "B", "IBPU": "I", "IBPD": "I"}
CLOCK_BUFFERS = {"DCCA": "CLKI"}
CLOCK_SOURCES = {"EHXPLLL", "OSCG", "CLKDIVF", "PCSCLKDIV", "EXTREFB", "DCUA", "DCSC"}
# cells that may sit on a receive edge clock besides the captures
EDGE_CLOCK_LOADS = {("CLKDIVF", "CLKI"), ("DDRDLLA", "CLK")}

# Differential input standards that the check judges. Each needs the 100 ohm
# on-die termination of the left and right banks.
TERMINATED_INPUTS = {"LVDS", "SUBLVDS", "SLVS", "MLVDS25", "BLVDS25", "LVPECL33"}
DIFFERENTIAL = re.compile(r"^(LVDS|SUBLVDS|SLVS|MLVDS|BLVDS|LVPECL|MIPI)|D(_I|_II)?$")
TERMINATION = "100"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        path = pathlib.Path(path)
        if not path.is_file():
            raise CheckError(f"netlist not found: {path}")
        try:
            data = json.loads(path.read_text())
            modules = data["modules"]
        except (ValueError, KeyError, TypeError) as error:
            raise CheckError(f"{path}: not a Yosys JSON netlist ({error})")
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError(f"{path}: {len(tops)} top modules, expected one")
        self.top = tops[0]
        self.ports = {}
        try:
            for name, port in modules[self.top].get("ports", {}).items():
                width, offset = len(port["bits"]), port.get("offset", 0)
                for index, bit in enumerate(port["bits"]):
                    number = offset + (width - 1 - index if port.get("upto") else index)
                    if not isinstance(bit, str):
                        label = name if width == 1 else f"{name}[{number}]"
                        self.ports[("", bit)] = (label, port["direction"])
            self.cells = {}
            self.walk(modules, self.top, "", {})
        except (KeyError, TypeError, AttributeError) as error:
            raise CheckError(f"{path}: netlist entry not understood ({error!r})")
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for pin, nets in cell["pins"].items():
                direction = cell["directions"].get(pin)
                if direction is None:
                    raise CheckError(f"{name} ({cell['type']}): no direction for pin {pin}")
                for net in nets:
                    if not isinstance(net, tuple):
                        continue
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def walk(self, modules, module_name, prefix, binding):
        # flattens kept hierarchy, so a unit kept for the floorplan is read too
        for name, cell in modules[module_name]["cells"].items():
            child = modules.get(cell["type"])
            pins = {pin: [bit if isinstance(bit, str) else binding.get(bit, (prefix, bit)) for bit in bits]
                    for pin, bits in cell["connections"].items()}
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                inner = {}
                for port, info in child["ports"].items():
                    for bit, outer in zip(info["bits"], pins.get(port, [])):
                        if not isinstance(bit, str):
                            inner[bit] = outer
                self.walk(modules, cell["type"], prefix + name + ".", inner)
                continue
            directions = dict(cell.get("port_directions", {}))
            if child is not None:
                for port, info in child.get("ports", {}).items():
                    directions.setdefault(port, info["direction"])
            self.cells[prefix + name] = {"type": cell["type"], "pins": pins, "directions": directions,
                                         "parameters": cell.get("parameters", {})}

    def pin(self, cell, pin):
        nets = self.cells[cell]["pins"].get(pin, [])
        if len(nets) != 1:
            raise CheckError(f"{cell} ({self.cells[cell]['type']}): pin {pin} has {len(nets)} bits")
        return nets[0]

    def parameter(self, cell, name, default):
        value = self.cells[cell]["parameters"].get(name, default)
        return value.rstrip() if isinstance(value, str) else value

    def describe(self, net):
        if not isinstance(net, tuple):
            return f"constant {net}"
        driver = self.drivers.get(net)
        return "an undriven net" if driver is None else f"{self.cells[driver[0]]['type']} {driver[0]}"


# ----------------------------------------------------------------------------
# Receive paths
# ----------------------------------------------------------------------------
Origin = collections.namedtuple("Origin", "kind name shifts bridged")


def pad_of(netlist, net):
    # the top-level input behind a net, through the pad buffers only
    if net in netlist.ports:
        label, direction = netlist.ports[net]
        return label if direction == "input" else None
    driver = netlist.drivers.get(net)
    if driver is not None and netlist.cells[driver[0]]["type"] in PAD_BUFFERS:
        cell = driver[0]
        return pad_of(netlist, netlist.pin(cell, PAD_BUFFERS[netlist.cells[cell]["type"]]))
    return None


def clock_origins(netlist, net, seen=frozenset()):
    if not isinstance(net, tuple):
        return [Origin("constant", net, (), False)]
    pad = pad_of(netlist, net)
    if pad is not None:
        return [Origin("pad", pad, (), False)]
    driver = netlist.drivers.get(net)
    if driver is None or net in seen:
        return [Origin("unknown", netlist.describe(net), (), False)]
    seen = seen | {net}
    cell = driver[0]
    kind = netlist.cells[cell]["type"]
    if kind == "DLLDELD":
        return [origin._replace(shifts=origin.shifts + (cell,))
                for origin in clock_origins(netlist, netlist.pin(cell, "A"), seen)]
    if kind in CLOCK_BUFFERS:
        return clock_origins(netlist, netlist.pin(cell, CLOCK_BUFFERS[kind]), seen)
    if kind == "ECLKBRIDGECS":
        # a tied select passes one input only, as the transmit bridge does
        select = netlist.pin(cell, "SEL")
        inputs = {"0": ["CLK0"], "1": ["CLK1"]}.get(select, ["CLK0", "CLK1"])
        return [origin._replace(bridged=True) for pin in inputs
                for origin in clock_origins(netlist, netlist.pin(cell, pin), seen)]
    if kind in CLOCK_SOURCES:
        return [Origin("internal", f"{kind} {cell}", (), False)]
    return [Origin("unknown", f"{kind} {cell}", (), False)]


def check_shift(netlist, cell):
    code = netlist.pin(cell, "DDRDEL")
    driver = netlist.drivers.get(code) if isinstance(code, tuple) else None
    if driver is None or netlist.cells[driver[0]]["type"] != "DDRDLLA" or driver[1] != "DDRDEL":
        return f"DLLDELD {cell} takes DDRDEL from {netlist.describe(code)}, not from a DDRDLLA"
    reference = netlist.pin(driver[0], "CLK")
    if not isinstance(reference, tuple):
        return f"DDRDLLA {driver[0]} has its CLK tied to {reference}"
    return None


def data_lane(netlist, cell, shifted):
    data_pin, _ = CAPTURE_CELLS[netlist.cells[cell]["type"]]
    net = netlist.pin(cell, data_pin)
    delay, mode = None, None
    driver = netlist.drivers.get(net) if isinstance(net, tuple) else None
    if driver is not None and netlist.cells[driver[0]]["type"] in DELAY_CELLS:
        delay = driver[0]
        mode = netlist.parameter(delay, "DEL_MODE", "USER_DEFINED")
        net = netlist.pin(delay, "A")
    pad = pad_of(netlist, net) if isinstance(net, tuple) else None
    expected = DATA_MODE[shifted]
    if pad is None:
        problem = f"data comes from {netlist.describe(net)}, not from an input pad"
    elif delay is None:
        problem = f"no data delay cell, {expected} needed"
    elif mode != expected:
        reason = "with the clock shift" if shifted else "without a clock shift"
        problem = f"{mode} {reason}, {expected} needed"
    else:
        problem = None
    return {"capture": cell, "pad": pad or "?", "delay": delay or "-", "mode": mode or "-", "problem": problem}


def receive_paths(netlist):
    paths, errors = [], []
    judged = set()
    internal_edges, untraced_edges = {}, {}
    for cell in sorted(name for name, info in netlist.cells.items() if info["type"] == "ECLKSYNCB"):
        origins = clock_origins(netlist, netlist.pin(cell, "ECLKI"))
        pads = [origin for origin in origins if origin.kind == "pad"]
        unknown = [origin for origin in origins if origin.kind == "unknown"]
        edge = netlist.pin(cell, "ECLKO")
        if unknown:
            errors.append(f"ECLKSYNCB {cell}: clock source not traced, reaches {unknown[0].name}")
            untraced_edges[edge] = cell
            continue
        if not pads:
            internal_edges[edge] = cell
            continue
        if len(origins) != 1:
            errors.append(f"ECLKSYNCB {cell}: edge clock can come from "
                          + ", ".join(origin.name for origin in origins))
            untraced_edges[edge] = cell
            continue
        origin = pads[0]
        problems = [f"{len(origin.shifts)} DLLDELD cells in series"] if len(origin.shifts) > 1 else []
        if origin.bridged:
            problems.append("receive clock passes an ECLKBRIDGECS, which the check does not judge")
        problems += [text for text in (check_shift(netlist, shift) for shift in origin.shifts) if text]
        lanes = []
        for load, pin in netlist.loads.get(edge, []):
            kind = netlist.cells[load]["type"]
            if kind in CAPTURE_CELLS and pin == CAPTURE_CELLS[kind][1]:
                lanes.append(data_lane(netlist, load, bool(origin.shifts)))
                judged.add(load)
            elif (kind, pin) not in EDGE_CLOCK_LOADS:
                problems.append(f"edge clock also drives {kind} {load}.{pin}, which the check does not judge")
        if not lanes:
            problems.append("no data capture on this edge clock")
        paths.append({"pad": origin.name, "eclksync": cell, "shift": origin.shifts[0] if origin.shifts else None,
                      "lanes": lanes, "problems": problems})

    # every capture cell is judged or named
    for cell in sorted(name for name, info in netlist.cells.items() if info["type"] in CAPTURE_CELLS):
        if cell in judged:
            continue
        edge = netlist.pin(cell, CAPTURE_CELLS[netlist.cells[cell]["type"]][1])
        source = internal_edges.get(edge)
        if edge in untraced_edges:
            continue
        if source is not None:
            errors.append(f"{netlist.cells[cell]['type']} {cell}: edge clock of ECLKSYNCB {source} "
                          "comes from no input pad, so its sampling point cannot be judged")
        else:
            errors.append(f"{netlist.cells[cell]['type']} {cell}: ECLK comes from {netlist.describe(edge)}, "
                          "not from an ECLKSYNCB")
    if not paths:
        errors.append("no source-synchronous receive path found")
    return paths, errors, sorted(internal_edges.values())


def netlist_report(path):
    netlist = Netlist(path)
    paths, errors, internal = receive_paths(netlist)
    lines = [f"receive paths in {netlist.top}: {len(paths)}"]
    if internal:
        lines.append(f"  edge clocks from no pad, not judged: {', '.join(internal)}")
    failures = list(errors)
    for item in paths:
        shift = f"shifted by DLLDELD {item['shift']}" if item["shift"] else "no clock shift"
        lines.append(f"  {item['pad']}: ECLKSYNCB {item['eclksync']}, {shift}")
        for problem in item["problems"]:
            lines.append(f"    FAIL  {problem}")
            failures.append(f"{item['pad']}: {problem}")
        for lane in item["lanes"]:
            verdict = f"FAIL  {lane['problem']}" if lane["problem"] else "pass"
            lines.append(f"    {lane['pad']:<14} {lane['mode']:<14} {verdict}")
            lines.append(f"    {'':<14} {lane['delay']}")
            if lane["problem"]:
                failures.append(f"{lane['pad']}: {lane['problem']}")
    for error in errors:
        lines.append(f"  FAIL  {error}")
    return lines, failures


# ----------------------------------------------------------------------------
# Pin file and top-level ports
# ----------------------------------------------------------------------------
PORT_ITEM = re.compile(r"^(?:(input|output|inout)\s+)?(?:(?:var\s+)?(?:logic|wire|reg|tri)\s+)?(?:signed\s+)?"
                       r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$")


def top_ports(path, top):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"top-level source not found: {path}")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if match is None:
        raise CheckError(f"{path}: no module {top}")
    position = match.end()

    def group(start):
        # the text inside the parentheses that open at start
        depth = 0
        for index in range(start, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                return text[start + 1:index], index + 1
        raise CheckError(f"{path}: unbalanced parentheses in the header of {top}")

    rest = text[position:].lstrip()
    position = len(text) - len(rest)
    if rest.startswith("#"):
        opening = text.index("(", position)
        _, position = group(opening)
        rest = text[position:].lstrip()
        position = len(text) - len(rest)
    if not rest.startswith("("):
        raise CheckError(f"{path}: {top} has no ANSI port list")
    body, _ = group(position)
    ports = {}
    direction = width = None
    for item in (part.strip() for part in body.split(",")):
        found = PORT_ITEM.match(" ".join(item.split()))
        if found is None:
            raise CheckError(f"{path}: port declaration not understood: {item!r}")
        if found.group(1):
            direction = found.group(1)
            width = (int(found.group(2)), int(found.group(3))) if found.group(2) else None
        elif direction is None:
            raise CheckError(f"{path}: port {found.group(4)} has no direction")
        ports[found.group(4)] = (direction, width)
    if not ports:
        raise CheckError(f"{path}: {top} has no ports")
    return ports


def port_direction(ports, name):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
    if match is None or match.group(1) not in ports:
        return None
    direction, width = ports[match.group(1)]
    if match.group(2) is None:
        return direction if width is None else None
    if width is None or not min(width) <= int(match.group(2)) <= max(width):
        return None
    return direction


def lpf_buffers(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"pin file not found: {path}")
    text = "\n".join(re.sub(r"(#|//).*", "", line) for line in path.read_text().splitlines())
    statements = text.split(";")
    if statements[-1].strip():
        raise CheckError(f"{path}: last statement has no semicolon: {statements[-1].strip()!r}")
    buffers = {}
    for statement in statements[:-1]:
        words = re.findall(r'"[^"]*"|[^\s"]+(?:"[^"]*")?', statement)
        if not words:
            continue
        head = [word.upper() for word in words[:2]]
        line = " ".join(statement.split())
        if head == ["LOCATE", "COMP"] and len(words) == 5 and words[3].upper() == "SITE":
            continue
        if head[0] == "FREQUENCY" and len(words) == 5 and head[1] in ("PORT", "NET"):
            continue
        # timing exceptions and configuration options set no I/O buffer
        if head[0] in ("BLOCK", "SYSCONFIG"):
            continue
        if head != ["IOBUF", "PORT"] or len(words) < 3 or not words[2].startswith('"'):
            raise CheckError(f"{path}: statement not understood: {line}")
        attributes = buffers.setdefault(words[2].strip('"'), {})
        for word in words[3:]:
            if "=" not in word:
                raise CheckError(f"{path}: attribute not understood in: {line}")
            key, value = word.split("=", 1)
            attributes[key.upper()] = value.strip('"').upper()
    return buffers


def termination_report(lpf, top_source, top):
    ports = top_ports(top_source, top)
    buffers = lpf_buffers(lpf)
    lines, failures = [], []
    inputs = 0
    for name in sorted(buffers, key=lambda text: [int(part) if part.isdigit() else part
                                                   for part in re.split(r"(\d+)", text)]):
        attributes = buffers[name]
        direction = port_direction(ports, name)
        standard = attributes.get("IO_TYPE", "LVCMOS33")
        resistor = attributes.get("DIFFRESISTOR")
        if direction is None:
            lines.append(f"  {name:<16} FAIL  not a port of {top}")
            failures.append(f"{name}: not a port of {top}")
            continue
        problem = None
        if direction == "input" and standard in TERMINATED_INPUTS:
            inputs += 1
            if resistor != TERMINATION:
                problem = f"DIFFRESISTOR={resistor or 'OFF'}, needs DIFFRESISTOR={TERMINATION}"
        elif direction != "output" and DIFFERENTIAL.search(standard):
            problem = f"{direction} of {standard}, a differential standard the check does not judge"
        elif resistor is not None:
            problem = f"DIFFRESISTOR={resistor} on an {direction} of {standard}"
        if direction == "input" and standard in TERMINATED_INPUTS or resistor is not None or problem:
            verdict = f"FAIL  {problem}" if problem else "pass"
            lines.append(f"  {name:<16} {direction:<7} {standard:<9} {resistor or 'OFF':<5} {verdict}")
        if problem:
            failures.append(f"{name}: {problem}")
    if inputs == 0:
        lines.append("  FAIL  no differential input found in the pin file")
        failures.append("no differential input found in the pin file")
    return [f"differential inputs in {lpf}: {inputs}"] + lines, failures


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def self_test(cases, netlists):
    cases, netlists = pathlib.Path(cases), pathlib.Path(netlists)
    top = cases / "io_pins_top.sv"
    checks = [
        ("DLL shift with the aligned delay passes", "net", "io_rx_shift", None),
        ("centred delay without a shift passes", "net", "io_rx_centred", None),
        ("aligned delay without a shift fails", "net", "io_rx_aligned", "ECLK_ALIGNED without a clock shift"),
        ("centred delay with the shift fails", "net", "io_rx_shift_centred", "ECLK_CENTERED with the clock shift"),
        ("shift cell without a DLL fails", "net", "io_rx_shift_no_dll", "not from a DDRDLLA"),
        ("netlist without a receive path fails", "net", "io_rx_none", "no source-synchronous receive path"),
        ("missing netlist fails", "net", "io_rx_missing", "netlist not found"),
        ("terminated inputs pass", "pins", "io_pins_good", None),
        ("unterminated LVDS input fails", "pins", "io_pins_unterminated", "rx_data[1]: DIFFRESISTOR=OFF"),
        ("termination on an output fails", "pins", "io_pins_output_terminated",
         "tx_clk: DIFFRESISTOR=100 on an output"),
        ("unknown statement fails", "pins", "io_pins_unparsed", "statement not understood: INPUT_SETUP"),
        ("pin file without LVDS inputs fails", "pins", "io_pins_no_lvds", "no differential input"),
        ("missing pin file fails", "pins", "io_pins_missing", "pin file not found"),
    ]
    failed = 0
    for label, kind, name, expected in checks:
        try:
            if kind == "net":
                lines, failures = netlist_report(netlists / f"{name}.json")
            else:
                lines, failures = termination_report(cases / f"{name}.lpf", top, "io_pins_top")
        except CheckError as error:
            lines, failures = [], [str(error)]
        if expected is None:
            ok = not failures
        else:
            ok = any(expected in text for text in failures)
        print(f"self-test {'ok' if ok else 'FAILED'}: {label}")
        if not ok or expected is not None:
            for text in failures[:3]:
                print(f"    {text}")
        failed += not ok
    print(f"io_check self-test: {'FAILED, ' + str(failed) + ' case(s) wrong' if failed else 'passed'}"
          f" ({len(checks)} cases)")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the receive clock shift and the LVDS input termination.")
    parser.add_argument("--netlist", help="synthesized JSON netlist, for the receive paths")
    parser.add_argument("--lpf", help="pin file, for the termination of differential inputs")
    parser.add_argument("--top-source", default="rtl/shell/router_top.sv", help="source holding the top port list")
    parser.add_argument("--top", default="router_top")
    parser.add_argument("--self-test", nargs=2, metavar=("CASES", "NETLISTS"),
                        help="run the cases in CASES against the netlists synthesized into NETLISTS")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    if args.self_test:
        return self_test(*args.self_test)
    if not args.netlist and not args.lpf:
        parser.error("give --netlist, --lpf or both")
    failures = []
    try:
        if args.netlist:
            lines, found = netlist_report(args.netlist)
            print("\n".join(lines))
            failures += found
        if args.lpf:
            lines, found = termination_report(args.lpf, args.top_source, args.top)
            print("\n".join(lines))
            failures += found
    except CheckError as error:
        print(f"io_check: {error}", file=sys.stderr)
        return 2
    if failures:
        print(f"io_check: FAILED, {len(failures)} problem(s)")
        return 1
    print("io_check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
