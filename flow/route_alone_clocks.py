# ============================================================================
# route_alone_clocks.py — clock constraints for a placement routed alone
# ============================================================================
# A placement written with --write keeps no clock constraint, so a run with
# --no-pack --no-place takes this pre-route script. The periods are those
# that the packer derives from the pin file and the PLLs, in picoseconds.

PERIODS = {
    "core_clk":       10000,
    "sram_clk":       7500,
    "sram_pin_clk":   7500,
    "tx_sclk":        7142,
    "tx_eclk_pll":    3571,
    "tx_eclk_bridge": 3571,
    "tx_eclk_bank6":  3571,
    "tx_eclk_bank7":  3571,
}
for port in range(4):
    PERIODS[f"u_core.u_uplink.g_port[{port}].u_port.rx_sclk"] = 7142
    PERIODS[f"u_core.u_uplink.g_port[{port}].u_port.u_rx.rx_eclk"] = 3571

# the binding's net map iterates with next() only
names = []
cursor = iter(ctx.nets)
while True:
    try:
        names.append(str(next(cursor).first))
    except StopIteration:
        break

constrained = 0
for base, period in PERIODS.items():
    for name in names:
        if name in (base, "$glbnet$" + base) or name.startswith(base + "$eclk"):
            ctx.addClock(name, 1e6 / period)
            constrained += 1
if constrained < len(PERIODS):
    raise RuntimeError(f"route_alone_clocks: {constrained} nets found for {len(PERIODS)} clocks")
print(f"route_alone_clocks: {constrained} nets constrained")
