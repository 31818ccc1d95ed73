# ============================================================================
# sram.mk — SRAM controller synthesis, timing and pad packing
# ============================================================================

SRAM_BUILD := $(BUILD)/sram

SRAM_UNIT_RTL    := rtl/sram/sram_oreg.sv \
                    rtl/sram/sram_dq_pad.sv \
                    rtl/sram/sram_clkout.sv \
                    rtl/sram/sram_stage.sv \
                    rtl/sram/sram_pad_slice.sv \
                    rtl/sram/sram_core.sv \
                    rtl/sram/sram_ctrl.sv
SRAM_UNIT_COMMON := rtl/common/router_pkg.sv rtl/common/sync_bit.sv rtl/common/sync_reset.sv rtl/common/reset_copy.sv \
                    rtl/common/async_fifo.sv

# ----------------------------------------------------------------------------
# Out-of-context timing at four thirds of each clock
# ----------------------------------------------------------------------------
# The I/O cells cannot be placed out of context, so the netlist uses plain
# registers and turns the data tristates into logic. Each seed is its own
# single-thread nextpnr process, so two seeds run side by side under make -j2.
SRAM_SEEDS ?= 1 2
SRAM_PNR   := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1

.PHONY: sram-ooc sram-ooc-synth
ooc: sram-ooc
# A seed counts when routing completed and both clocks meet their targets.
# The target fails unless at least one seed counts.
sram-ooc: $(foreach s,$(SRAM_SEEDS),$(SRAM_BUILD)/ooc/sram_ctrl_s$(s).log)
	@pass=0; for log in $^; do \
	  grep -q "Routing complete" $$log || { echo "$$log: routing did not complete"; exit 1; }; \
	  result=$$(sed -n '/Routing complete/,$$p' $$log | grep "Max frequency for clock" | sed 's/^.*clock //'); \
	  [ $$(echo "$$result" | grep -c "MHz (") -eq 2 ] || { echo "$$log: no timing result for both clocks"; exit 1; }; \
	  echo "$$result" | sed "s|^|$$log: |"; \
	  echo "$$result" | grep -q FAIL || pass=1; \
	done; \
	[ $$pass -eq 1 ] || { echo "sram-ooc: no seed meets both clocks"; exit 1; }

sram-ooc-synth: $(SRAM_BUILD)/ooc/sram_ctrl.json

$(SRAM_BUILD)/ooc/sram_ctrl.json: $(SRAM_UNIT_COMMON) $(SRAM_UNIT_RTL)
	mkdir -p $(SRAM_BUILD)/ooc
	yosys -q -l $(SRAM_BUILD)/ooc/synth.log -p "read_slang -U SYNTHESIS -D NO_SIM_CHECKS $(SRAM_UNIT_COMMON) $(SRAM_UNIT_RTL) --top sram_ctrl; \
	  hierarchy -top sram_ctrl; proc; flatten; tribuf -formal; \
	  synth_ecp5 -nowidelut -top sram_ctrl -json $@; tee -o $(SRAM_BUILD)/ooc/sram_ctrl_stat.txt stat"

$(SRAM_BUILD)/ooc/clocks.py:
	mkdir -p $(SRAM_BUILD)/ooc
	echo 'ctx.addClock("core_clk", 133.3)' > $@
	echo 'ctx.addClock("sram_clk", 177.8)' >> $@

$(SRAM_BUILD)/ooc/sram_ctrl_s%.log: $(SRAM_BUILD)/ooc/sram_ctrl.json $(SRAM_BUILD)/ooc/clocks.py
	-timeout 2400 $(SRAM_PNR) --seed $* --json $< --pre-pack $(SRAM_BUILD)/ooc/clocks.py \
	  --report $(SRAM_BUILD)/ooc/sram_ctrl_s$*_timing.json --log $@ -q

# ----------------------------------------------------------------------------
# Resources with the I/O cells, as the top-level flow maps them
# ----------------------------------------------------------------------------
.PHONY: sram-synth
synth: sram-synth
sram-synth: $(SRAM_BUILD)/synth/sram_ctrl.json

$(SRAM_BUILD)/synth/sram_ctrl.json: $(SRAM_UNIT_COMMON) $(SRAM_UNIT_RTL) flow/io_cells.v
	mkdir -p $(SRAM_BUILD)/synth
	yosys -q -l $(SRAM_BUILD)/synth/synth.log -p "read_slang -D SYNTHESIS --empty-blackboxes --top sram_ctrl \
	  $(YOSYS_DATDIR)/ecp5/cells_bb.v flow/io_cells.v $(SRAM_UNIT_COMMON) $(SRAM_UNIT_RTL); \
	  synth_ecp5 -nowidelut -top sram_ctrl -json $@; tee -o $(SRAM_BUILD)/synth/sram_ctrl_stat.txt stat"

# ----------------------------------------------------------------------------
# I/O registers of every SRAM pin in the packed top level
# ----------------------------------------------------------------------------
# Packs the flow's netlist of one variant and fails unless every data pin has
# its output, tristate and input registers in its I/O logic, no data-pin
# register is left in the fabric, and every address, control and clock pin
# has its DDR output cell in its I/O logic. sram-pack-verify checks a packed
# netlist alone, so a netlist with a fault can be given to it.
SRAM_PACK_JSON ?= $(BUILD)/flow/$(VARIANT)/$(SYNTH_PROFILE)/router_top_synth.json
SRAM_PACKED    ?= $(SRAM_BUILD)/pack/packed.json

.PHONY: sram-pack-check sram-pack-verify
sram-pack-check:
	@test -f $(SRAM_PACK_JSON) || { echo "sram-pack-check: $(SRAM_PACK_JSON) missing, run make flow-synth"; exit 1; }
	@mkdir -p $(SRAM_BUILD)/pack
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(SRAM_PACK_JSON) --lpf $(LPF) --pack-only \
	  --write $(SRAM_BUILD)/pack/packed.json --log $(SRAM_BUILD)/pack/pack.log -q
	@$(MAKE) --no-print-directory sram-pack-verify SRAM_PACKED=$(SRAM_BUILD)/pack/packed.json

sram-pack-verify:
	@python3 -c 'import json, re, sys; \
	  cells = next(iter(json.load(open(sys.argv[1]))["modules"].values()))["cells"]; \
	  pin = re.compile(r"u_core\.u_sram\.u_slice_(a_left|a_right|b)\.u_dq\.g_bit\[\d+\]\."); \
	  want = {"TSREG.OUTREGMODE": "FF", "OUTREG.OUTREGMODE": "FF", "FF.INREGMODE": "FF"}; \
	  iol = [n for n, c in cells.items() if pin.match(n) and c["type"] in ("IOLOGIC", "SIOLOGIC") \
	         and all(c["parameters"].get(k) == v for k, v in want.items())]; \
	  loose = [n for n, c in cells.items() if pin.match(n) and c["type"] == "TRELLIS_FF"]; \
	  ctrl = re.compile(r"sram_[ab]_(addr\[\d+\]|ce_n|we_n|oe_n|clk)\$$tr_io\$$IOL$$"); \
	  oddr = [n for n, c in cells.items() if ctrl.match(n) and c["type"] in ("IOLOGIC", "SIOLOGIC") \
	          and c["parameters"].get("MODE") == "IDDRX1_ODDRX1"]; \
	  print("sram-pack-check: %d of 72 data pins with all three I/O registers, %d data-pin flops in the fabric" % (len(iol), len(loose))); \
	  print("sram-pack-check: %d of 48 address, control and clock pins with their DDR output cell in the I/O logic" % len(oddr)); \
	  sys.exit(0 if len(iol) == 72 and not loose and len(oddr) == 48 else 1)' $(SRAM_PACKED)
