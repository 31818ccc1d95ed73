#!/usr/bin/env python3
# ============================================================================
# pnr_settings.py — copy of a netlist with nextpnr settings added
# ============================================================================
# nextpnr reads its settings, among them router2's, from the "settings" map
# of the top module of the JSON netlist; the command line sets only a few.
# This script writes a copy of the netlist with KEY=VALUE settings added to
# the module marked as top, so that make pnr can pass, for example, the
# margin that router2 adds to each net's bounding box.
#
# usage: pnr_settings.py IN.json OUT.json KEY=VALUE...
#        pnr_settings.py --self-test

import json
import sys


def add_settings(netlist, pairs):
    tops = [module for module in netlist.get("modules", {}).values()
            if module.get("attributes", {}).get("top") not in (None, "", "0", "00000000000000000000000000000000")]
    if len(tops) != 1:
        raise SystemExit(f"pnr_settings.py: expected one top module, found {len(tops)}")
    settings = tops[0].setdefault("settings", {})
    for pair in pairs:
        key, sep, value = pair.partition("=")
        if not sep or not key or not value:
            raise SystemExit(f"pnr_settings.py: setting not KEY=VALUE: {pair!r}")
        settings[key] = value
    return settings


def self_test():
    netlist = {"modules": {"leaf": {"attributes": {}},
                           "chip": {"attributes": {"top": "00000000000000000000000000000001"}}}}
    settings = add_settings(netlist, ["router2/bbMargin/x=6"])
    assert settings == {"router2/bbMargin/x": "6"}, settings
    assert "settings" not in netlist["modules"]["leaf"]
    for bad in (["router2/bbMargin/x"], ["=6"], ["key="]):
        try:
            add_settings(netlist, bad)
        except SystemExit:
            continue
        raise AssertionError(f"accepted {bad}")
    try:
        add_settings({"modules": {"a": {"attributes": {}}}}, ["k=v"])
    except SystemExit:
        pass
    else:
        raise AssertionError("accepted a netlist without a top module")
    print("pnr_settings.py: self-test passed")


def main():
    if sys.argv[1:] == ["--self-test"]:
        self_test()
        return
    if len(sys.argv) < 4:
        raise SystemExit("usage: pnr_settings.py IN.json OUT.json KEY=VALUE...")
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    settings = add_settings(netlist, sys.argv[3:])
    with open(sys.argv[2], "w") as handle:
        json.dump(netlist, handle)
    print("pnr_settings.py: " + ", ".join(f"{key}={settings[key]}" for key in
                                          (pair.partition("=")[0] for pair in sys.argv[3:])))


if __name__ == "__main__":
    main()
