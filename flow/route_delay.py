# ============================================================================
# route_delay.py — routed delay against Manhattan distance, nextpnr script
# ============================================================================
# Run on a routed netlist with `nextpnr-ecp5 ... --json routed.json --run
# flow/route_delay.py`. Global clock nets and the dedicated carry and LUT
# RAM connections are left out, because their delay does not grow with
# distance.

import os

BIN = int(os.environ.get("ROUTE_DELAY_BIN", "10"))
FANOUT = int(os.environ.get("ROUTE_DELAY_FANOUT", "4"))
DEDICATED = {"FCI", "FXA", "FXB", "WAD0", "WAD1", "WAD2", "WAD3", "WD0", "WD1", "WDI0", "WDI1"}

bins = {}
pairs = 0
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or driver.bel is None or str(name).startswith("$glbnet$"):
        continue
    users = list(net.users)
    if not users or len(users) > FANOUT:
        continue
    source = ctx.getBelLocation(driver.bel)
    for user in users:
        if user.cell is None or user.cell.bel is None or str(user.port) in DEDICATED:
            continue
        sink = ctx.getBelLocation(user.cell.bel)
        distance = abs(sink.x - source.x) + abs(sink.y - source.y)
        delay = ctx.getNetinfoRouteDelay(net, user)
        if delay <= 0:
            continue
        bins.setdefault(distance // BIN, []).append(delay / 1000.0)
        pairs += 1

if pairs == 0:
    raise RuntimeError("route_delay: no routed connection found, is the netlist routed?")

print(f"route_delay: {pairs} connections of nets with at most {FANOUT} loads")
print(f"{'tiles':>9} {'count':>8} {'median ns':>10} {'p90 ns':>8} {'max ns':>8}")
curve = []
for index in sorted(bins):
    delays = sorted(bins[index])
    median = delays[len(delays) // 2]
    p90 = delays[min(len(delays) - 1, (len(delays) * 9) // 10)]
    print(f"{index * BIN:4d}-{index * BIN + BIN - 1:<4d} {len(delays):8d} {median:10.2f} {p90:8.2f} {delays[-1]:8.2f}")
    curve.append((index * BIN + (BIN - 1) / 2, p90))

# Spacing: the distance at which the 90th percentile reaches half the
# period, between bin centres
for clock, period in (("core_clk", 10.0), ("sram_clk", 7.5), ("port SCLK", 1000 / 140.02)):
    budget = period / 2
    spacing = None
    for (near, low), (far, high) in zip(curve, curve[1:]):
        if low <= budget < high:
            spacing = near + (far - near) * (budget - low) / (high - low)
            break
    text = f"{spacing:.0f} tiles" if spacing is not None else "not reached in one crossing of the bins"
    print(f"route_delay: spacing {clock}: {budget:.2f} ns of routing at {text}")
