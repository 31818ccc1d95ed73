#!/usr/bin/env python3
# ============================================================================
# gen_pins.py — pin assignment, LPF and pin table generator
# ============================================================================

import argparse
import copy
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DATABASE = pathlib.Path("/usr/local/share/trellis/database/ECP5")
IODB = DATABASE / "LFE5U-85F" / "iodb.json"
TILEGRID = DATABASE / "LFE5U-85F" / "tilegrid.json"
PACKAGE = "CABGA554"
LPF_PATH = ROOT / "constraints" / "router.lpf"
DOC_PATH = ROOT / "doc" / "pins.rst"
DOC_BEGIN = ".. begin generated pin tables"
DOC_END = ".. end generated pin tables"

# ----------------------------------------------------------------------------
# Bank plan
# ----------------------------------------------------------------------------
LVDS_BANKS = {2, 3, 6, 7}
BANK_VCCIO = {0: "1.8", 1: "1.8", 2: "2.5", 3: "1.8", 4: "1.8", 6: "2.5", 7: "2.5"}
STANDARDS_BY_VCCIO = {"1.8": {"LVCMOS18"}, "2.5": {"LVCMOS25", "LVDS"}}

# Every LVDS input takes the on-die 100-ohm differential termination.
# Outputs are terminated at the far end.
LVDS_TERMINATION = "100"

UPLINK_BANK = {0: 7, 1: 6, 2: 2, 3: 2}
DOWNLINK_BANK = {0: 7, 1: 6, 2: 6, 3: 6}

# Forwarded clocks keep the C/D pair where one exists, so the A/B pairs stay
# free for LVDS outputs. These are the pins proven in place and route.
UPLINK_CLOCK_PIN = {0: "PCLKT7_0", 1: "PCLKT6_0", 2: "PCLKT2_0", 3: "PCLKT2_1"}

CORE_PLL_INPUT = "URC_GPLL0T_IN"
TX_PLL_INPUT = "ULC_GPLL0T_IN"

SRAM_A_BANKS = {0, 1}
SRAM_B_BANKS = {3, 4}
HOST_BANK = 2
HOST_PINS = ["reset_n", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "irq_n"]

CLOCK_FREQUENCIES = [
    ("refclk_core", 25.0),
    ("refclk_tx", 40.0),
] + [(f"up_clk[{port}]", 280.0) for port in range(4)]


class PinError(Exception):
    pass


# ----------------------------------------------------------------------------
# Device data
# ----------------------------------------------------------------------------
class Site:
    def __init__(self, pin, bank, row, col, pio, function, dqs, terminations=()):
        self.pin = pin
        self.bank = bank
        self.row = row
        self.col = col
        self.pio = pio
        self.function = function
        self.dqs = dqs
        self.terminations = set(terminations)

    @property
    def is_true_side(self):
        return self.pio in ("A", "C")


def termination_options(tilegrid):
    # DIFFRESISTOR values of each PIO, keyed by (row, col, pio). The setting
    # sits in the PIC tile one row below the PIO's own row.
    options = {}
    enums = {}
    for name, tile in tilegrid.items():
        kind = tile["type"]
        if not kind.startswith(("PICL", "PICR", "PICT", "PICB")):
            continue
        if kind not in enums:
            bits = DATABASE / "tiledata" / kind / "bits.db"
            if not bits.exists():
                raise PinError(f"tile database not found: {bits}")
            found = {}
            current = None
            for line in bits.read_text().splitlines():
                if line.startswith(".config_enum"):
                    field = line.split()[1]
                    current = field[:4] if field.endswith(".DIFFRESISTOR") else None
                    if current:
                        found[current] = set()
                elif current and line.strip():
                    found[current].add(line.split()[0])
                else:
                    current = None
            enums[kind] = found
        row, col = (int(part) for part in name.split(":")[0][len("MIB_R"):].split("C"))
        for pio, values in enums[kind].items():
            options.setdefault((row - 1, col, pio[-1]), set()).update(values - {"OFF"})
    return options


def load_device(path=IODB, grid=TILEGRID):
    for item in (path, grid):
        if not item.exists():
            raise PinError(f"I/O database not found: {item}")
    data = json.loads(path.read_text())
    terminations = termination_options(json.loads(grid.read_text()))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    sites = {}
    for pin, loc in data["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        meta = metadata.get(key)
        if meta is None:
            raise PinError(f"pin {pin} has no PIO metadata")
        sites[pin] = Site(pin, meta["bank"], loc["row"], loc["col"], loc["pio"],
                          meta.get("function", ""), meta.get("dqs", ""), terminations.get(key, ()))
    return sites


def complement(sites, site):
    partner = {"A": "B", "C": "D"}.get(site.pio)
    if partner is None:
        return None
    for other in sites.values():
        if (other.row, other.col, other.pio) == (site.row, site.col, partner):
            return other
    return None


def by_function(sites, function):
    found = [s for s in sites.values() if s.function == function]
    if len(found) != 1:
        raise PinError(f"expected one site with function {function}, found {len(found)}")
    return found[0]


# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------
def lvds_signals():
    signals = []
    for port in range(4):
        signals += [(f"up_clk[{port}]", "in"), (f"up_data0[{port}]", "in"),
                    (f"up_data1[{port}]", "in"), (f"up_credit[{port}]", "out")]
    for port in range(4):
        signals += [(f"dn_clk[{port}]", "out"), (f"dn_data0[{port}]", "out"),
                    (f"dn_data1[{port}]", "out"), (f"dn_credit[{port}]", "in")]
    return signals


def sram_signals(side):
    names = [f"sram_{side}_addr[{bit}]" for bit in range(20)]
    names += [f"sram_{side}_{name}" for name in ("ce_n", "we_n", "oe_n", "clk")]
    names += [f"sram_{side}_dq[{bit}]" for bit in range(36)]
    return names


def all_ports():
    ports = ["refclk_core", "refclk_tx"] + HOST_PINS
    ports += [name for name, _ in lvds_signals()]
    for side in ("a", "b"):
        ports += sram_signals(side) + [f"sram_{side}_fb"]
    return ports


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------
class Assignment:
    def __init__(self):
        self.entries = {}

    def add(self, port, site, standard, direction):
        if port in self.entries:
            raise PinError(f"{port} assigned twice")
        termination = LVDS_TERMINATION if standard == "LVDS" and direction == "in" else None
        self.entries[port] = {"pin": site.pin, "standard": standard, "direction": direction,
                              "termination": termination}


def allocate(sites):
    taken = set()
    result = Assignment()

    def take(port, site, standard, direction):
        occupied = [site.pin]
        if standard == "LVDS":
            partner = complement(sites, site)
            if partner is None:
                raise PinError(f"{port} on {site.pin} has no complementary pin")
            occupied.append(partner.pin)
        for pin in occupied:
            if pin in taken:
                raise PinError(f"{port} needs {pin}, which is already used")
        taken.update(occupied)
        result.add(port, site, standard, direction)

    # reference clocks on the PLL inputs
    take("refclk_core", by_function(sites, CORE_PLL_INPUT), "LVCMOS25", "in")
    take("refclk_tx", by_function(sites, TX_PLL_INPUT), "LVCMOS25", "in")

    def free_pairs(bank, pio):
        pairs = []
        for site in sites.values():
            if site.bank != bank or site.pio != pio or site.pin in taken:
                continue
            if "GPLL" in site.function or site.function.startswith("VREF"):
                continue
            partner = complement(sites, site)
            if partner is None or partner.pin in taken:
                continue
            pairs.append(site)
        return pairs

    def nearest(candidates, anchor):
        return sorted(candidates, key=lambda s: (s.dqs != anchor.dqs, abs(s.row - anchor.row), s.row))

    def place_port(prefix, port, bank, anchor):
        for name, direction in lvds_signals():
            if not name.startswith(prefix) or not name.endswith(f"[{port}]") or name in result.entries:
                continue
            pio = "A" if direction == "out" else "C"
            candidates = nearest(free_pairs(bank, pio), anchor)
            if not candidates and direction == "in":
                candidates = nearest(free_pairs(bank, "A"), anchor)
            if not candidates:
                raise PinError(f"no free {pio} pair in bank {bank} for {name}")
            take(name, candidates[0], "LVDS", direction)

    # uplinks, anchored at their forwarded clock
    for port in UPLINK_BANK:
        take(f"up_clk[{port}]", by_function(sites, UPLINK_CLOCK_PIN[port]), "LVDS", "in")
    for port, bank in UPLINK_BANK.items():
        place_port("up_", port, bank, by_function(sites, UPLINK_CLOCK_PIN[port]))

    # downlinks, anchored at the DQS group with the most free output pairs
    for port, bank in DOWNLINK_BANK.items():
        outputs = free_pairs(bank, "A")
        groups = {}
        for site in outputs:
            groups.setdefault(site.dqs, []).append(site)
        best = max(groups.values(), key=lambda group: (len(group) >= 3, -min(s.row for s in group)))
        anchor = min(best, key=lambda s: s.row)
        place_port("dn_", port, bank, anchor)

    # host pins on the spare bank 2 pins next to the core reference
    anchor = by_function(sites, CORE_PLL_INPUT)
    spare = [s for s in sites.values()
             if s.bank == HOST_BANK and s.pin not in taken and not s.function.startswith("VREF")]
    spare.sort(key=lambda s: (abs(s.row - anchor.row), s.pio))
    if len(spare) < len(HOST_PINS):
        raise PinError("bank 2 has too few free pins for the host interface")
    for port, site in zip(HOST_PINS, spare):
        direction = "out" if port in ("spi_miso", "irq_n") else "in"
        take(port, site, "LVCMOS25", direction)

    # SRAM A along the top edge, feedback on a primary clock pin
    place_sram("a", SRAM_A_BANKS, sites, taken, take, keep_free=("GPLL",))
    # SRAM B down the lower right side and along the bottom corner
    place_sram("b", SRAM_B_BANKS, sites, taken, take, keep_free=("LRC_GPLL0T_IN",))
    return result


def place_sram(side, banks, sites, taken, take, keep_free):
    pool = [s for s in sites.values() if s.bank in banks and s.pin not in taken
            and not any(tag in s.function for tag in keep_free)]
    clocks = [s for s in pool if s.function.startswith("PCLKT")]
    if side == "b":
        clocks = [s for s in clocks if s.bank == 3]
    if not clocks:
        raise PinError(f"no primary clock pin free for sram_{side}_fb")
    if side == "a":
        pool.sort(key=lambda s: (s.col, s.pio))
    else:
        pool.sort(key=lambda s: (s.bank, s.row if s.bank == 3 else -s.col, s.pio))
    middle = pool[len(pool) // 2]
    feedback = min(clocks, key=lambda s: (abs(s.col - middle.col) + abs(s.row - middle.row), s.pin))
    take(f"sram_{side}_fb", feedback, "LVCMOS18", "in")
    pool = [s for s in pool if s.pin != feedback.pin]
    names = sram_signals(side)
    if len(pool) < len(names):
        raise PinError(f"SRAM {side.upper()} needs {len(names) + 1} pins, banks {sorted(banks)} "
                       f"have {len(pool) + 1} usable")
    for name, site in zip(names, pool):
        direction = "inout" if "_dq[" in name else "out"
        take(name, site, "LVCMOS18", direction)


# ----------------------------------------------------------------------------
# Rule check
# ----------------------------------------------------------------------------
def check(assignment, sites):
    errors = []
    entries = assignment.entries
    expected = set(all_ports())
    missing = expected - set(entries)
    extra = set(entries) - expected
    if missing:
        errors.append(f"unassigned ports: {sorted(missing)}")
    if extra:
        errors.append(f"unknown ports: {sorted(extra)}")

    used = {}
    bank_standards = {}
    for port, entry in sorted(entries.items()):
        site = sites.get(entry["pin"])
        if site is None:
            errors.append(f"{port}: pin {entry['pin']} is not in {PACKAGE}")
            continue
        standard = entry["standard"]
        occupied = [site]
        if standard == "LVDS":
            partner = complement(sites, site)
            if not site.is_true_side or partner is None:
                errors.append(f"{port}: LVDS needs an A or C site with its pair, got {site.pin} ({site.pio})")
            else:
                occupied.append(partner)
            if site.bank not in LVDS_BANKS:
                errors.append(f"{port}: LVDS in bank {site.bank}")
            if entry["direction"] == "out" and site.pio != "A":
                errors.append(f"{port}: LVDS output on {site.pin} ({site.pio}) is not a true LVDS A/B pair")
        termination = entry.get("termination")
        if standard == "LVDS" and entry["direction"] == "in":
            if termination != LVDS_TERMINATION:
                errors.append(f"{port}: LVDS input without the {LVDS_TERMINATION}-ohm termination")
            elif LVDS_TERMINATION not in site.terminations:
                errors.append(f"{port}: site {site.pin} offers no {LVDS_TERMINATION}-ohm termination")
        elif termination is not None:
            errors.append(f"{port}: termination on a {standard} {entry['direction']}")
        for item in occupied:
            if item.pin in used:
                errors.append(f"{port}: pin {item.pin} also used by {used[item.pin]}")
            used[item.pin] = port
        if site.bank == 8:
            errors.append(f"{port}: configuration bank 8 used")
        vccio = BANK_VCCIO.get(site.bank)
        if vccio is None or standard not in STANDARDS_BY_VCCIO[vccio]:
            errors.append(f"{port}: {standard} not allowed in bank {site.bank} ({vccio} V)")
        bank_standards.setdefault(site.bank, set()).add(standard)

        if port.startswith("sram_a_") and site.bank not in SRAM_A_BANKS:
            errors.append(f"{port}: SRAM A in bank {site.bank}")
        if port.startswith("sram_b_") and site.bank not in SRAM_B_BANKS:
            errors.append(f"{port}: SRAM B in bank {site.bank}")
        for prefix, plan in (("up_", UPLINK_BANK), ("dn_", DOWNLINK_BANK)):
            if port.startswith(prefix):
                number = int(port.split("[")[1].rstrip("]"))
                if site.bank != plan[number]:
                    errors.append(f"{port}: bank {site.bank}, plan says {plan[number]}")
        if port in HOST_PINS and site.bank != HOST_BANK:
            errors.append(f"{port}: host pin in bank {site.bank}")
        if port.startswith("up_clk["):
            number = int(port[7])
            if site.function != UPLINK_CLOCK_PIN[number]:
                errors.append(f"{port}: forwarded clock on {site.pin} ({site.function or 'no clock function'}),"
                              f" needs {UPLINK_CLOCK_PIN[number]}")
        if port == "sram_b_fb" and not (site.bank == 3 and site.function.startswith("PCLK")):
            errors.append(f"sram_b_fb: {site.pin} is not a bank 3 PCLK pin")
        if port == "sram_a_fb" and not site.function.startswith("PCLK"):
            errors.append(f"sram_a_fb: {site.pin} is not a PCLK pin")
        if port == "refclk_core" and site.function != CORE_PLL_INPUT:
            errors.append(f"refclk_core: {site.pin} is not {CORE_PLL_INPUT}")
        if port == "refclk_tx" and site.function != TX_PLL_INPUT:
            errors.append(f"refclk_tx: {site.pin} is not {TX_PLL_INPUT}")

    if errors:
        raise PinError("pin rule check failed:\n  " + "\n  ".join(errors))
    return used


def bank_summary(used, sites):
    summary = {}
    for bank in sorted(BANK_VCCIO):
        total = sum(1 for s in sites.values() if s.bank == bank)
        count = sum(1 for pin in used if sites[pin].bank == bank)
        summary[bank] = (count, total)
    return summary


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def self_test(assignment, sites):
    def moved(port, pin):
        bad = copy.deepcopy(assignment)
        bad.entries[port]["pin"] = pin
        return bad

    def swapped(first, second):
        bad = copy.deepcopy(assignment)
        bad.entries[first]["pin"], bad.entries[second]["pin"] = (
            bad.entries[second]["pin"], bad.entries[first]["pin"])
        return bad

    def restandard(port, standard):
        bad = copy.deepcopy(assignment)
        bad.entries[port]["standard"] = standard
        return bad

    def dropped(port):
        bad = copy.deepcopy(assignment)
        del bad.entries[port]
        return bad

    def terminated(port, value):
        bad = copy.deepcopy(assignment)
        bad.entries[port]["termination"] = value
        return bad

    in_use = {entry["pin"] for entry in assignment.entries.values()}
    free_c = next(s.pin for s in sorted(sites.values(), key=lambda s: s.pin)
                  if s.bank == 6 and s.pio == "C" and s.pin not in in_use
                  and complement(sites, s).pin not in in_use)
    free_top = next(s.pin for s in sorted(sites.values(), key=lambda s: s.pin)
                    if s.bank == 0 and s.pio == "A" and s.pin not in in_use
                    and complement(sites, s).pin not in in_use)
    cases = [
        ("LVDS output on a C site", moved("dn_clk[1]", free_c), "not a true LVDS A/B pair"),
        ("SRAM B feedback off PCLK", swapped("sram_b_fb", "sram_b_addr[4]"), "is not a bank 3 PCLK pin"),
        ("pin used twice", moved("sram_a_dq[0]", assignment.entries["sram_a_dq[1]"]["pin"]), "also used by"),
        ("SRAM A in bank 2", swapped("sram_a_addr[0]", "spi_sck"), "SRAM A in bank 2"),
        ("1.8 V standard in a 2.5 V bank", restandard("spi_mosi", "LVCMOS18"), "not allowed in bank 2"),
        ("port left unassigned", dropped("irq_n"), "unassigned ports"),
        ("forwarded clock off its PCLK pin", swapped("up_clk[2]", "up_clk[3]"), "needs PCLKT2_0"),
        ("LVDS input unterminated", terminated("dn_credit[2]", None), "without the 100-ohm termination"),
        ("LVDS input on a top bank site", moved("dn_credit[0]", free_top), "offers no 100-ohm termination"),
        ("termination on an output", terminated("dn_clk[0]", LVDS_TERMINATION), "termination on a LVDS out"),
    ]
    failures = 0
    for label, bad, expected in cases:
        try:
            check(bad, sites)
        except PinError as error:
            hits = [line.strip() for line in str(error).splitlines() if expected in line]
            if hits:
                print(f"self-test caught: {label}: {hits[0]}")
                continue
        print(f"self-test MISSED: {label}")
        failures += 1
    if failures:
        raise PinError(f"rule check missed {failures} bad assignment(s)")
    print(f"self-test: {len(cases)} bad assignments rejected")


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def lpf_text(assignment, sites):
    lines = [
        "# " + "=" * 76,
        "# router.lpf — pins, I/O standards and clock constraints",
        "# " + "=" * 76,
        "# Generated by scripts/gen_pins.py from the Trellis I/O database.",
        "# Edit the generator and rerun it, never this file.",
        "",
    ]

    def section(title):
        lines.extend(["", "# " + "-" * 76, f"# {title}", "# " + "-" * 76])

    def port_lines(port):
        entry = assignment.entries[port]
        quoted = f'"{port}"'
        lines.append(f"LOCATE COMP {quoted:<22} SITE \"{entry['pin']}\";")
        termination = f" DIFFRESISTOR={entry['termination']}" if entry.get("termination") else ""
        lines.append(f"IOBUF  PORT {quoted:<22} IO_TYPE={entry['standard']}{termination};")

    section("Reference clocks")
    for port, frequency in CLOCK_FREQUENCIES[:2]:
        port_lines(port)
        lines.append(f'FREQUENCY PORT "{port}" {frequency:g} MHZ;')

    for port in range(4):
        section(f"Uplink {port}, bank {UPLINK_BANK[port]}")
        for name in ("up_clk", "up_data0", "up_data1", "up_credit"):
            port_lines(f"{name}[{port}]")
        lines.append(f'FREQUENCY PORT "up_clk[{port}]" 280 MHZ;')

    for port in range(4):
        section(f"Downlink {port}, bank {DOWNLINK_BANK[port]}")
        for name in ("dn_clk", "dn_data0", "dn_data1", "dn_credit"):
            port_lines(f"{name}[{port}]")

    for side, banks in (("a", "0 and 1"), ("b", "3 and 4")):
        section(f"SRAM {side.upper()}, banks {banks}")
        for port in sram_signals(side) + [f"sram_{side}_fb"]:
            port_lines(port)

    section("Host interface and reset, bank 2")
    for port in HOST_PINS:
        port_lines(port)
    return "\n".join(lines) + "\n"


def doc_tables(assignment, sites, used):
    summary = bank_summary(used, sites)
    rows = []
    for bank, (count, total) in summary.items():
        rows.append((str(bank), BANK_VCCIO[bank] + " V", str(count), str(total)))
    out = [DOC_BEGIN, "", "..", "   Generated by scripts/gen_pins.py. Edit the generator, never this table.", "",
           "The bank use below counts both pins of every LVDS pair.", ""]
    out += rst_table(("Bank", "VCCIO", "Pins used", "Pins in bank"), rows)
    out += ["", "The pin table lists every top-level port with its site, the complementary pin of an LVDS",
            "pair, its on-die differential termination, and the site's bank, special function and DQS",
            "group from the I/O database.", ""]
    rows = []
    for port in all_ports():
        entry = assignment.entries[port]
        site = sites[entry["pin"]]
        partner = complement(sites, site) if entry["standard"] == "LVDS" else None
        termination = f"{entry['termination']} Ω" if entry.get("termination") else ""
        rows.append((f"``{port}``", entry["pin"], partner.pin if partner else "", str(site.bank),
                     entry["standard"], entry["direction"], termination, site.function, site.dqs))
    out += rst_table(("Port", "Site", "N pin", "Bank", "Standard", "Dir", "Term", "Function", "DQS"), rows)
    out += ["", DOC_END]
    return "\n".join(out)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    widths = [max(width, 1) for width in widths]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def splice_doc(text, tables):
    if DOC_BEGIN not in text or DOC_END not in text:
        raise PinError(f"{DOC_PATH} lacks the generated-table markers")
    head = text.split(DOC_BEGIN)[0]
    tail = text.split(DOC_END)[1]
    return head + tables + tail


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Assign router_top pins and write the LPF and pin tables.")
    parser.add_argument("--check", action="store_true",
                        help="fail if the committed LPF or pin tables differ from a fresh generation")
    parser.add_argument("--self-test", action="store_true",
                        help="show that the rule check rejects known bad assignments")
    args = parser.parse_args()

    try:
        sites = load_device()
        assignment = allocate(sites)
        used = check(assignment, sites)
        if args.self_test:
            self_test(assignment, sites)
        lpf = lpf_text(assignment, sites)
        doc = splice_doc(DOC_PATH.read_text(), doc_tables(assignment, sites, used))
        if args.check:
            stale = [str(path.relative_to(ROOT)) for path, text in ((LPF_PATH, lpf), (DOC_PATH, doc))
                     if not path.exists() or path.read_text() != text]
            if stale:
                raise PinError("out of date, rerun scripts/gen_pins.py: " + ", ".join(stale))
        else:
            LPF_PATH.write_text(lpf)
            DOC_PATH.write_text(doc)
        summary = bank_summary(used, sites)
        for bank, (count, total) in summary.items():
            print(f"bank {bank}: {count:3d} of {total:3d} pins")
        print(f"SRAM B: {sum(1 for p in assignment.entries if p.startswith('sram_b_'))} signals "
              f"on banks 3 and 4, {summary[3][0] + summary[4][0]} of {summary[3][1] + summary[4][1]} pins")
    except PinError as error:
        print(f"gen_pins: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
