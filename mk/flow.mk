# ============================================================================
# flow.mk — lint, synthesis, place and route, and bitstream targets
# ============================================================================

# ----------------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------------
RTL_PACKAGES := rtl/common/router_pkg.sv $(filter-out rtl/common/router_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL_FILES    := $(RTL_PACKAGES) \
                $(filter-out $(RTL_PACKAGES),$(sort $(RTL_COMMON) $(wildcard rtl/*/*.sv)))
PRIMITIVES   := $(sort $(wildcard sim/primitives/*.v))
LINT_CONFIG  := flow/lint.vlt $(sort $(wildcard rtl/*/*.vlt))

VARIANT_VALUE = $(if $(filter access,$(VARIANT)),0,$(if $(filter transit,$(VARIANT)),1,$(error VARIANT must be access or transit)))

FLOW_DIR     = $(BUILD)/flow/$(VARIANT)
DEVICE_FLAGS := --85k --package CABGA554 --speed 7
LPF          := constraints/router.lpf
STAMP        := python3 flow/stamp.py
YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)

.PHONY: lint flow-lint pins pins-check synth flow-synth pack flow-pack pnr flow-pnr ooc flow-ooc \
        bit flow-selftest

# Other makefiles add their unit targets to lint, synth and ooc, so every
# stage here has its own flow-* target that runs it alone.
lint: flow-lint
synth: flow-synth
pack: flow-pack
pnr: flow-pnr
ooc: flow-ooc

# ----------------------------------------------------------------------------
# Lint, both variants
# ----------------------------------------------------------------------------
flow-lint:
	@for value in 0 1; do \
	  echo "verilator lint VARIANT=$$value"; \
	  verilator --lint-only -Wall --timing $(LINT_CONFIG) $(RTL_FILES) $(PRIMITIVES) \
	    --top-module router_top -GVARIANT=$$value || exit 1; \
	done

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
pins:
	python3 scripts/gen_pins.py

pins-check:
	python3 scripts/gen_pins.py --check --self-test

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/io_cells.v

flow-synth:
	@mkdir -p $(FLOW_DIR)
	@if $(STAMP) check $(FLOW_DIR)/synth.stamp --text "$(VARIANT_VALUE)" -- $(SYNTH_INPUTS); then \
	  echo "synth $(VARIANT): inputs unchanged, $(FLOW_DIR)/router_top_synth.json kept"; \
	else \
	  FLOW_TOP=router_top FLOW_VARIANT=$(VARIANT_VALUE) FLOW_OUT=$(FLOW_DIR)/router_top_synth \
	  FLOW_SOURCES="$(RTL_FILES)" YOSYS_DATDIR=$(YOSYS_DATDIR) \
	    yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl && \
	  $(STAMP) write $(FLOW_DIR)/synth.stamp --text "$(VARIANT_VALUE)" -- $(SYNTH_INPUTS) && \
	  cat $(FLOW_DIR)/router_top_synth.stat.txt | grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|cells$$"; \
	fi

# ----------------------------------------------------------------------------
# Pack with the pin file
# ----------------------------------------------------------------------------
flow-pack: flow-synth
	@if $(STAMP) check $(FLOW_DIR)/pack.stamp -- $(FLOW_DIR)/router_top_synth.json $(LPF); then \
	  echo "pack $(VARIANT): inputs unchanged"; \
	else \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --json $(FLOW_DIR)/router_top_synth.json --lpf $(LPF) \
	    --pack-only --log $(FLOW_DIR)/pack.log -q && \
	  $(STAMP) write $(FLOW_DIR)/pack.stamp -- $(FLOW_DIR)/router_top_synth.json $(LPF) && \
	  echo "pack $(VARIANT): passed"; \
	fi

# ----------------------------------------------------------------------------
# Place and route with the shell floorplan
# ----------------------------------------------------------------------------
PNR_OUT    = $(FLOW_DIR)/seed$(SEED)
PNR_INPUTS = $(FLOW_DIR)/router_top_synth.json $(LPF) flow/floorplan.py
PLACER    ?= static

flow-pnr: flow-synth
	@if $(STAMP) check $(PNR_OUT)/pnr.stamp --text "$(SEED) $(PLACER)" -- $(PNR_INPUTS); then \
	  echo "pnr $(VARIANT) seed $(SEED): inputs unchanged"; \
	else \
	  mkdir -p $(PNR_OUT) && \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --json $(FLOW_DIR)/router_top_synth.json --lpf $(LPF) \
	    --pre-place flow/floorplan.py --post-route flow/floorplan.py \
	    --placer $(PLACER) --seed $(SEED) --threads 3 \
	    --report $(PNR_OUT)/report.json --placed-svg $(PNR_OUT)/placed.svg \
	    --textcfg $(PNR_OUT)/router_top.config --log $(PNR_OUT)/pnr.log -q && \
	  $(STAMP) write $(PNR_OUT)/pnr.stamp --text "$(SEED) $(PLACER)" -- $(PNR_INPUTS); \
	fi
	set -o pipefail; python3 flow/report.py $(PNR_OUT)/report.json $(PNR_OUT)/pnr.log \
	  --variant $(VARIANT) | tee $(PNR_OUT)/summary.txt
	python3 flow/svg_png.py $(PNR_OUT)/placed.svg $(PNR_OUT)/placed.png 800

# ----------------------------------------------------------------------------
# Bitstream
# ----------------------------------------------------------------------------
bit: flow-pnr
	ecppack --input $(PNR_OUT)/router_top.config --bit $(PNR_OUT)/router_top.bit

# ----------------------------------------------------------------------------
# One unit out of context, clocks at four thirds
# ----------------------------------------------------------------------------
UNIT    ?= host
OOC_DIR  = $(BUILD)/flow/ooc/$(UNIT)_$(VARIANT)

flow-ooc:
	@mkdir -p $(OOC_DIR)
	python3 flow/ooc_clocks.py $(UNIT) $(RTL_FILES) > $(OOC_DIR)/clocks.sdc
	FLOW_TOP=$(UNIT) FLOW_VARIANT=$(VARIANT_VALUE) FLOW_OUT=$(OOC_DIR)/$(UNIT) \
	FLOW_SOURCES="$(RTL_FILES)" YOSYS_DATDIR=$(YOSYS_DATDIR) \
	  yosys -q -l $(OOC_DIR)/synth.log -c flow/synth.tcl
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(OOC_DIR)/$(UNIT).json --out-of-context \
	  --placer static --seed $(SEED) --threads 3 --sdc $(OOC_DIR)/clocks.sdc \
	  --report $(OOC_DIR)/report.json --log $(OOC_DIR)/pnr.log -q
	set -o pipefail; python3 flow/report.py $(OOC_DIR)/report.json $(OOC_DIR)/pnr.log --ooc \
	  | tee $(OOC_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Checks of the flow scripts themselves
# ----------------------------------------------------------------------------
flow-selftest:
	python3 flow/stamp.py --self-test
	python3 flow/report.py --self-test
	python3 scripts/gen_pins.py --check --self-test
