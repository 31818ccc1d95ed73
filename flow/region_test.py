#!/usr/bin/env python3
# ============================================================================
# region_test.py — placer legalisation with and without floorplan regions
# ============================================================================

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import threading
import time

BLOCK = """
module block (input logic clk, input logic [31:0] seed, output logic [31:0] sum);
  logic [31:0] state, mix;
  always_ff @(posedge clk) begin
    state <= {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]} ^ seed;
    mix   <= mix + (state ^ {state[15:0], state[31:16]});
    sum   <= mix ^ (mix >> 3) ^ (state & {mix[7:0], mix[31:8]});
  end
endmodule

module region_top #(parameter int BLOCKS = 8) (
  input  logic clk, input logic [31:0] seed, output logic [31:0] result);
  logic [31:0] sums [BLOCKS];
  for (genvar i = 0; i < BLOCKS; i++) begin : g_block
    block u_block (.clk(clk), .seed(seed + i), .sum(sums[i]));
  end
  always_comb begin
    result = '0;
    for (int i = 0; i < BLOCKS; i++) result ^= sums[i];
  end
endmodule
"""

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]


def run_place(folder, json_file, placer, regions, limit):
    name = f"{placer}-{'regions' if regions else 'free'}"
    log = folder / f"{name}.log"
    command = ["nextpnr-ecp5", *DEVICE, "--json", str(json_file), "--out-of-context",
               "--placer", placer, "--seed", "1", "--threads", "1", "--log", str(log)]
    environment = None
    if regions:
        command += ["--pre-place", "flow/floorplan.py", "--pre-route", "flow/floorplan.py",
                    "--post-route", "flow/floorplan.py"]
        environment = dict(os.environ, FLOORPLAN_FILE=str(folder / "regions.json"))
    start = time.time()
    process = subprocess.Popen(["timeout", str(limit), *command], env=environment, text=True,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    marks = {}
    watcher = threading.Thread(target=watch, args=(process, start, marks), daemon=True)
    watcher.start()
    return name, process, start, log, marks, watcher


def watch(process, start, marks):
    # seconds from the start at which the logic legalisation begins and ends
    for line in process.stdout:
        if "Strict legalising" in line and "legalising 0 cells" not in line:
            marks.setdefault("legalise", time.time() - start)
        elif "HPWL after legalise" in line and "legalise" in marks:
            marks.setdefault("legalised", time.time() - start)
        elif line.startswith("floorplan:"):
            marks.setdefault("held", line.split(":", 2)[-1].strip())
        elif line.startswith("floorplan repair:") and "moved" in line:
            marks.setdefault("repair", line.split(":", 1)[-1].strip())
        elif line.startswith(("floorplan check", "RuntimeError", "KeyError", "TypeError", "AttributeError")):
            marks.setdefault("script", line.strip())


def outcome(log_text):
    # the step that the run ended in
    if "Program finished normally" in log_text:
        return "finished"
    for marker in ("Strict legalising", "Running main analytical placer", "Running Static placer"):
        if marker in log_text:
            return f"stopped in '{marker}'"
    return "stopped before placement"


def main():
    parser = argparse.ArgumentParser(description="Place generated blocks with a quarter held in a left strip.")
    parser.add_argument("--blocks", type=int, default=64)
    parser.add_argument("--limit", type=int, default=600, help="seconds per placement")
    parser.add_argument("--out", default="build/flow/region")
    parser.add_argument("--modes", default="static-free,static-regions,heap-free,heap-regions")
    parser.add_argument("--jobs", type=int, default=1, help="placements run side by side")
    parser.add_argument("--strip", type=int, default=12, help="width of the left strip in tiles")
    args = parser.parse_args()

    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "region_top.sv").write_text(BLOCK)
    held = args.blocks // 4
    pattern = r"^g_block\[(" + "|".join(str(i) for i in range(held)) + r")\]\."
    (folder / "regions.json").write_text(json.dumps({
        "regions": {"left_strip": [[1, 1, args.strip, 94]]},
        "owners": [[pattern, "left_strip"]],
    }))

    json_file = folder / "region_top.json"
    subprocess.run(["yosys", "-q", "-l", str(folder / "synth.log"), "-p",
                    f"read_slang -G BLOCKS={args.blocks} --top region_top {folder / 'region_top.sv'}; "
                    f"synth_ecp5 -nowidelut -top region_top -json {json_file}; tee -q -o {folder / 'stat.txt'} stat"],
                   check=True)
    luts = re.search(r"([0-9]+)\s+LUT4", (folder / "stat.txt").read_text())
    print(f"region_test: {args.blocks} blocks, {luts.group(1) if luts else '?'} LUT4, "
          f"blocks 0 to {held - 1} held in x 1-{args.strip}")

    configs = [(mode.split("-")[0], mode.endswith("-regions")) for mode in args.modes.split(",")]
    failed = False
    while configs:
        runs = [run_place(folder, json_file, placer, regions, args.limit)
                for placer, regions in configs[:args.jobs]]
        configs = configs[args.jobs:]
        for name, process, start, log, marks, watcher in runs:
            code = process.wait()
            watcher.join(timeout=10)
            seconds = time.time() - start
            if "legalised" in marks:
                steps = f"legalisation {marks['legalised'] - marks['legalise']:.1f} s"
            elif "legalise" in marks:
                steps = f"legalisation unfinished after {seconds - marks['legalise']:.1f} s"
            else:
                steps = "no legalisation"
            held = f"  held {marks['held']}" if "held" in marks else ""
            held += f"  {marks['script']}" if "script" in marks else ""
            held += f"  repair: {marks['repair']}" if "repair" in marks else ""
            text = log.read_text(errors="replace") if log.is_file() else ""
            check = re.search(r"floorplan check: .*", text)
            errors = [line for line in text.splitlines() if line.startswith("ERROR")]
            print(f"{name:<16} exit {code:3d}  {seconds:7.1f} s  {outcome(text)}, {steps}{held}"
                  + (f"  {check.group(0)}" if check else "") + (f"  {errors[0]}" if errors else ""), flush=True)
            failed |= code != 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
