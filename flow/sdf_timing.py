#!/usr/bin/env python3
# ============================================================================
# sdf_timing.py — timing graph of a routed design from its SDF
# ============================================================================

import collections
import heapq
import json
import re

# clock buffers that a clock passes through on its way to the registers
CLOCK_BUFFERS = {"DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "ECLKBRIDGECS"}
CLOCK_INPUTS = ("CLKI", "ECLKI", "CLK0", "CLK1")
GLOBAL_PREFIX = "$gbuf$"
REPORT_PREFIX = "$glbnet$"
# nextpnr gives the I/O logic fixed figures, not device data
IO_LOGIC = {"IOLOGIC", "SIOLOGIC"}
PAD = "pad"

TOKEN = re.compile(r"(?:\\.|[^\s()\\])+")
TRIPLE = re.compile(r"\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)")
EDGE = re.compile(r"\((posedge|negedge) ((?:\\.|[^\s()\\])+)\)")
HEADER = ("(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER /)")
FRAME = ("(CELL", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK", ")")


class SdfError(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(token):
    # the last unescaped slash separates the instance from its port
    match = re.match(r"^((?:\\.|[^\\])*)/([^/]*)$", token)
    if not match:
        raise SdfError(f"no port in '{token}'")
    return unescape(match.group(1)), unescape(match.group(2))


def delays(text, count, line_number):
    triples = TRIPLE.findall(text)
    if len(triples) != count:
        raise SdfError(f"line {line_number}: expected {count} delay triples")
    values = [[float(value) for value in triple] for triple in triples]
    return values


class Design:
    def __init__(self):
        self.cell_type = {}
        self.fanout = collections.defaultdict(list)
        self.driver = {}
        self.arcs = collections.defaultdict(list)
        self.checks = {}
        self.clock_ports = collections.defaultdict(set)
        self.domain_memo = {}

    # ------------------------------------------------------------------------
    # Reading
    # ------------------------------------------------------------------------
    def read(self, path):
        cell = None
        scale_seen = False
        depth = 0
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text:
                    continue
                # a file cut at a line boundary parses line by line, so the
                # parentheses are counted to the closing one of DELAYFILE
                bare = re.sub(r"\\.", "", text)
                depth += bare.count("(") - bare.count(")")
                if depth < 0 or (depth == 0 and number > 1 and text != ")"):
                    raise SdfError(f"line {number}: unbalanced parentheses")
                if text.startswith("(INTERCONNECT"):
                    tokens = TOKEN.findall(text[len("(INTERCONNECT"):])[:2]
                    if len(tokens) != 2:
                        raise SdfError(f"line {number}: unparsed interconnect")
                    rise, fall = delays(text, 2, number)
                    source, sink = split_pin(tokens[0]), split_pin(tokens[1])
                    low, high = min(rise[0], fall[0]), max(rise[2], fall[2])
                    self.fanout[source].append((sink, low, high))
                    if sink in self.driver:
                        raise SdfError(f"line {number}: {sink[0]}/{sink[1]} has two drivers")
                    self.driver[sink] = (source, low, high)
                elif text.startswith("(IOPATH"):
                    tokens = TOKEN.findall(text[len("(IOPATH"):])[:2]
                    if cell is None or len(tokens) != 2:
                        raise SdfError(f"line {number}: unparsed IOPATH")
                    rise, fall = delays(text, 2, number)
                    self.arcs[cell].append((unescape(tokens[0]), unescape(tokens[1]),
                                            min(rise[0], fall[0]), max(rise[2], fall[2])))
                elif text.startswith("(SETUPHOLD"):
                    edges = EDGE.findall(text)
                    if cell is None or len(edges) != 2:
                        raise SdfError(f"line {number}: unparsed SETUPHOLD")
                    setup, hold = delays(text, 2, number)
                    port, clock = unescape(edges[0][1]), unescape(edges[1][1])
                    if edges[1][0] != "posedge":
                        raise SdfError(f"line {number}: {cell}/{port} is timed from a falling "
                                       "clock edge, which the checks do not analyse")
                    # rising and falling data edges carry the same figures
                    key = (cell, port, clock)
                    old = self.checks.get(key, ((setup[0], setup[2]), (hold[0], hold[2])))
                    self.checks[key] = ((min(old[0][0], setup[0]), max(old[0][1], setup[2])),
                                        (min(old[1][0], hold[0]), max(old[1][1], hold[2])))
                    self.clock_ports[self.cell_type[cell]].add(clock)
                elif text.startswith("(CELLTYPE"):
                    match = re.match(r'^\(CELLTYPE "([^"]+)"\)$', text)
                    if not match:
                        raise SdfError(f"line {number}: unparsed CELLTYPE")
                    kind, cell = match.group(1), None
                elif text.startswith("(INSTANCE"):
                    tokens = TOKEN.findall(text[len("(INSTANCE"):])
                    cell = unescape(tokens[0]) if tokens else ""
                    self.cell_type[cell] = kind
                elif text.startswith("(TIMESCALE"):
                    if text != "(TIMESCALE 1ps)":
                        raise SdfError(f"line {number}: time scale other than 1 ps")
                    scale_seen = True
                elif text.startswith(HEADER) or text in FRAME:
                    continue
                else:
                    raise SdfError(f"line {number}: unparsed: {text[:80]}")
        if depth != 0:
            raise SdfError("file ends inside an open parenthesis, cut short")
        if not scale_seen:
            raise SdfError("no TIMESCALE line")
        if not self.checks or not self.fanout:
            raise SdfError("no timing checks or interconnect in the file")
        self.build()

    def build(self):
        self.comb = collections.defaultdict(list)
        self.launches = collections.defaultdict(list)
        for cell, arcs in self.arcs.items():
            clocks = self.clock_ports.get(self.cell_type[cell], set())
            for source, sink, low, high in arcs:
                if source in clocks:
                    self.launches[(cell, source)].append((sink, low, high))
                elif self.cell_type[cell] not in CLOCK_BUFFERS:
                    self.comb[(cell, source)].append(((cell, sink), low, high))

    # ------------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------------
    def clock(self, cell, port):
        # domain name and (earliest, latest) arrival of the clock at a pin
        node, low, high, name = (cell, port), 0.0, 0.0, None
        for _ in range(16):
            entry = self.driver.get(node)
            if entry is None:
                break
            (source_cell, source_port), wire_low, wire_high = entry
            low, high = low + wire_low, high + wire_high
            kind = self.cell_type.get(source_cell)
            if kind not in CLOCK_BUFFERS:
                node = (source_cell, source_port)
                break
            if kind == "DCCA" and name is None:
                name = source_cell[len(GLOBAL_PREFIX):] if source_cell.startswith(GLOBAL_PREFIX) else source_cell
            inputs = [arc for arc in self.arcs.get(source_cell, []) if arc[1] == source_port]
            if inputs:
                low, high = low + inputs[0][2], high + inputs[0][3]
                node = (source_cell, inputs[0][0])
            else:
                ports = [p for p in CLOCK_INPUTS if (source_cell, p) in self.driver]
                if not ports:
                    node = (source_cell, source_port)
                    break
                node = (source_cell, ports[0])
        else:
            raise SdfError(f"clock of {cell}/{port} passes through more than 16 buffers")
        if name is None:
            name = f"{node[0]}/{node[1]}"
        return name, low, high

    def domain(self, cell, port):
        key = (cell, port)
        if key not in self.domain_memo:
            self.domain_memo[key] = self.clock(cell, port)
        return self.domain_memo[key]

    def is_clock_port(self, node):
        return node[1] in self.clock_ports.get(self.cell_type.get(node[0]), ())

    def successors(self, node):
        for sink, low, high in self.fanout.get(node, ()):
            if not self.is_clock_port(sink):
                yield sink, low, high
        yield from self.comb.get(node, ())

    def launch_points(self):
        # (domain, output node, earliest arrival, latest arrival) of every register output
        for (cell, clock), outputs in self.launches.items():
            name, clock_low, clock_high = self.domain(cell, clock)
            for output, low, high in outputs:
                yield name, (cell, output), clock_low + low, clock_high + high
        for cell, kind in self.cell_type.items():
            if kind == "TRELLIS_IO" and (cell, "O") in self.fanout:
                yield PAD, (cell, "O"), 0.0, 0.0

    # ------------------------------------------------------------------------
    # Paths
    # ------------------------------------------------------------------------
    def earliest(self, starts):
        # earliest arrival at every node reached from the start points
        arrival, previous = {}, {}
        queue = []
        for node, time in starts:
            if time < arrival.get(node, float("inf")):
                arrival[node] = time
                previous[node] = None
                heapq.heappush(queue, (time, node))
        while queue:
            time, node = heapq.heappop(queue)
            if time > arrival[node]:
                continue
            for successor, low, _ in self.successors(node):
                reach = time + low
                if reach < arrival.get(successor, float("inf")):
                    arrival[successor] = reach
                    previous[successor] = node
                    heapq.heappush(queue, (reach, successor))
        return arrival, previous

    def reached(self, starts):
        seen = set(starts)
        stack = list(starts)
        while stack:
            node = stack.pop()
            for successor, _, _ in self.successors(node):
                if successor not in seen:
                    seen.add(successor)
                    stack.append(successor)
        return seen

    def latest_sources(self, node, memo):
        # {domain: (latest data arrival, earliest, start node)} over the fan-in of a node
        if node in memo:
            return memo[node]
        memo[node] = {}
        found = {}

        def merge(domain, high, low, start):
            if domain in found:
                old = found[domain]
                found[domain] = (max(old[0], high), min(old[1], low), start if high > old[0] else old[2])
            else:
                found[domain] = (high, low, start)

        entry = self.driver.get(node)
        if entry is not None and not self.is_clock_port(node):
            source, low, high = entry
            for domain, (late, early, start) in self.latest_sources(source, memo).items():
                merge(domain, late + high, early + low, start)
        cell, port = node
        if self.cell_type.get(cell) == "TRELLIS_IO" and port == "O":
            merge(PAD, 0.0, 0.0, node)
        for clock in self.clock_ports.get(self.cell_type.get(cell), ()):
            for output, low, high in self.launches.get((cell, clock), ()):
                if output == port:
                    merge(self.domain(cell, clock)[0], high, low, node)
        for source_port, sink_port, low, high in self.arcs.get(cell, ()):
            if sink_port == port and source_port not in self.clock_ports.get(self.cell_type[cell], ()) \
                    and self.cell_type[cell] not in CLOCK_BUFFERS:
                for domain, (late, early, start) in self.latest_sources((cell, source_port), memo).items():
                    merge(domain, late + high, early + low, start)
        memo[node] = found
        return found


def clock_periods(report_path):
    # period in ns of every clock that nextpnr constrained
    with open(report_path) as handle:
        report = json.load(handle)
    if "fmax" not in report or not report["fmax"]:
        raise SdfError(f"{report_path} lists no constrained clock")
    periods = {}
    for name, entry in report["fmax"].items():
        if "constraint" not in entry:
            raise SdfError(f"{report_path}: clock {name} has no constraint")
        key = name[len(REPORT_PREFIX):] if name.startswith(REPORT_PREFIX) else name
        periods[key] = 1000.0 / entry["constraint"]
    return periods


def node_name(node):
    return f"{node[0]}/{node[1]}"


def self_test_result(cases, text):
    # cases are (label, passed); the report of the good case follows them
    for label, ok in cases:
        print(f"self-test {'ok' if ok else 'FAILED'}: {label}")
    print(text)
    return 0 if all(ok for _, ok in cases) else 1
