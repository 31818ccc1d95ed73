# ============================================================================
# ports.mk — lint, synthesis and out-of-context timing of the link ports
# ============================================================================

PORTS_BUILD := $(BUILD)/ports

PORTS_LINK := rtl/uplink/link_crc32.sv \
              rtl/uplink/link_crc8.sv \
              rtl/uplink/link_lane_rx.sv \
              rtl/uplink/link_manchester_tx.sv \
              rtl/uplink/link_manchester_rx.sv

UPLINK_RTL   := $(PORTS_LINK) \
                rtl/uplink/uplink_rx.sv \
                rtl/uplink/uplink_counters.sv \
                rtl/uplink/uplink_port.sv \
                rtl/uplink/uplink.sv

DOWNLINK_RTL := $(PORTS_LINK) \
                rtl/downlink/downlink_sched.sv \
                rtl/downlink/downlink_rewrite.sv \
                rtl/downlink/downlink_tx.sv \
                rtl/downlink/downlink.sv

PORTS_PRIMITIVES := sim/primitives/IDDRX2F.v \
                    sim/primitives/ODDRX2F.v \
                    sim/primitives/DP16KD.v \
                    sim/primitives/ECLKSYNCB.v \
                    sim/primitives/CLKDIVF.v \
                    sim/primitives/DELAYG.v

# The block RAM cell is declared empty by the lookup's cell file under
# SYNTHESIS, as in the full-chip flow, because the Yosys black-box library
# has no DP16KD. Without --empty-blackboxes the empty cell is flattened away.
PORTS_SLANG := read_slang --allow-use-before-declare --empty-blackboxes -D SYNTHESIS \
               -v /usr/local/share/yosys/ecp5/cells_bb.v rtl/lookup/lookup_dp16kd.sv

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
PORTS_LINT := verilator --lint-only -Wall --timing rtl/uplink/lint.vlt

.PHONY: ports-lint
ports-lint:
	$(PORTS_LINT) --top-module uplink $(RTL_COMMON) $(UPLINK_RTL) $(PORTS_PRIMITIVES)
	$(PORTS_LINT) --top-module downlink -GVARIANT=0 $(RTL_COMMON) $(DOWNLINK_RTL) $(PORTS_PRIMITIVES)
	$(PORTS_LINT) --top-module downlink -GVARIANT=1 $(RTL_COMMON) $(DOWNLINK_RTL) $(PORTS_PRIMITIVES)

lint: ports-lint

# ----------------------------------------------------------------------------
# Synthesis, one netlist per unit and variant
# ----------------------------------------------------------------------------
$(PORTS_BUILD)/uplink.json: $(RTL_COMMON) $(UPLINK_RTL) rtl/lookup/lookup_dp16kd.sv
	mkdir -p $(PORTS_BUILD)
	yosys -q -l $(PORTS_BUILD)/uplink_synth.log -p \
	  "$(PORTS_SLANG) $(RTL_COMMON) $(UPLINK_RTL) --top uplink; \
	   synth_ecp5 -top uplink -nowidelut -json $@; tee -o $(PORTS_BUILD)/uplink_stat.txt stat"

$(PORTS_BUILD)/downlink_%.json: $(RTL_COMMON) $(DOWNLINK_RTL) rtl/lookup/lookup_dp16kd.sv
	mkdir -p $(PORTS_BUILD)
	yosys -q -l $(PORTS_BUILD)/downlink_$*_synth.log -p \
	  "$(PORTS_SLANG) -G VARIANT=$(if $(filter transit,$*),1,0) $(RTL_COMMON) $(DOWNLINK_RTL) --top downlink; \
	   synth_ecp5 -top downlink -nowidelut -json $@; tee -o $(PORTS_BUILD)/downlink_$*_stat.txt stat"

.PHONY: ports-synth
synth: ports-synth
ports-synth: $(PORTS_BUILD)/uplink.json $(PORTS_BUILD)/downlink_access.json \
             $(PORTS_BUILD)/downlink_transit.json

# ----------------------------------------------------------------------------
# Out-of-context timing at four thirds of each clock
# ----------------------------------------------------------------------------
# The I/O cells only place next to a package pin, which an out-of-context run
# does not have. For this run they are swapped for stand-ins that keep their
# SCLK registers (IDDRX2F, ODDRX2F) or pass the clock (ECLKSYNCB, CLKDIVF,
# DELAYG), so the forwarded clock pin is timed as the port SCLK.
$(PORTS_BUILD)/ooc_io.v:
	mkdir -p $(PORTS_BUILD)
	printf '%s\n' \
	  'module ooc_iddr #(parameter GSR = "ENABLED") (input D, SCLK, ECLK, RST, ALIGNWD, output reg Q3, Q2, Q1, Q0);' \
	  '  always @(posedge SCLK or posedge RST) if (RST) {Q3, Q2, Q1, Q0} <= 0; else {Q3, Q2, Q1, Q0} <= {Q2, Q1, Q0, D};' \
	  'endmodule' \
	  'module ooc_oddr #(parameter GSR = "ENABLED") (input SCLK, ECLK, RST, D3, D2, D1, D0, output reg Q);' \
	  '  always @(posedge SCLK or posedge RST) if (RST) Q <= 0; else Q <= D0 ^ D1 ^ D2 ^ D3;' \
	  'endmodule' \
	  'module ooc_eclk (input ECLKI, STOP, output ECLKO); assign ECLKO = ECLKI; endmodule' \
	  'module ooc_div #(parameter GSR = "DISABLED", parameter DIV = "2.0") (input CLKI, RST, ALIGNWD, output CDIVX);' \
	  '  assign CDIVX = CLKI;' \
	  'endmodule' \
	  'module ooc_delay #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input A, output Z);' \
	  '  assign Z = A;' \
	  'endmodule' > $@

PORTS_OOC_SWAP := chtype -map IDDRX2F ooc_iddr -map ODDRX2F ooc_oddr -map ECLKSYNCB ooc_eclk \
                  -map CLKDIVF ooc_div -map DELAYG ooc_delay

$(PORTS_BUILD)/uplink_ooc.json: $(RTL_COMMON) $(UPLINK_RTL) rtl/lookup/lookup_dp16kd.sv $(PORTS_BUILD)/ooc_io.v
	yosys -q -l $(PORTS_BUILD)/uplink_ooc_synth.log -p \
	  "$(PORTS_SLANG) $(RTL_COMMON) $(UPLINK_RTL) --top uplink; \
	   read_verilog $(PORTS_BUILD)/ooc_io.v; $(PORTS_OOC_SWAP); hierarchy -top uplink; \
	   synth_ecp5 -top uplink -nowidelut -json $@"

$(PORTS_BUILD)/downlink_%_ooc.json: $(RTL_COMMON) $(DOWNLINK_RTL) rtl/lookup/lookup_dp16kd.sv $(PORTS_BUILD)/ooc_io.v
	yosys -q -l $(PORTS_BUILD)/downlink_$*_ooc_synth.log -p \
	  "$(PORTS_SLANG) -G VARIANT=$(if $(filter transit,$*),1,0) $(RTL_COMMON) $(DOWNLINK_RTL) --top downlink; \
	   read_verilog $(PORTS_BUILD)/ooc_io.v; $(PORTS_OOC_SWAP); hierarchy -top downlink; \
	   synth_ecp5 -top downlink -nowidelut -json $@"

# core_clk 100 -> 133.3 MHz, every port SCLK 140 -> 186.7 MHz
$(PORTS_BUILD)/ooc_clocks.py:
	mkdir -p $(PORTS_BUILD)
	printf '%s\n' \
	  'ctx.addClock("core_clk", 133.3)' \
	  'for net in ["tx_sclk"] + ["pad_clk[%d]" % index for index in range(4)]:' \
	  '    if net in ctx.nets:' \
	  '        ctx.addClock(net, 186.7)' > $@

# one log per seed, SEED=2 make ports-ooc for the second seed
$(PORTS_BUILD)/%_ooc_s$(SEED).log: $(PORTS_BUILD)/%_ooc.json $(PORTS_BUILD)/ooc_clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	  --threads 1 --seed $(SEED) --json $< --pre-pack $(PORTS_BUILD)/ooc_clocks.py \
	  --report $(PORTS_BUILD)/$*_ooc_s$(SEED)_report.json --log $@

.PHONY: ports-ooc
ooc: ports-ooc
ports-ooc: $(PORTS_BUILD)/uplink_ooc_s$(SEED).log $(PORTS_BUILD)/downlink_access_ooc_s$(SEED).log \
           $(PORTS_BUILD)/downlink_transit_ooc_s$(SEED).log
