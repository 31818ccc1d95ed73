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

# RTL_PATCH names replacement files for a trial run. Each one takes the place
# of the design file with its name, and the run record lists it.
RTL_PATCH    ?=
FLOW_SOURCES  = $(foreach file,$(RTL_FILES),$(or $(filter %/$(notdir $(file)),$(RTL_PATCH)),$(file)))
LINT_CONFIG  := flow/lint.vlt $(sort $(wildcard rtl/*/*.vlt))

VARIANT_VALUE = $(if $(filter access,$(VARIANT)),0,$(if $(filter transit,$(VARIANT)),1,$(error VARIANT must be access or transit)))

FLOW_DIR     = $(BUILD)/flow/$(VARIANT)
DEVICE_FLAGS := --85k --package CABGA554 --speed 7
LPF          := constraints/router.lpf
STAMP        := python3 flow/stamp.py
YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)

.PHONY: lint flow-lint pins pins-check synth flow-synth pack flow-pack pnr flow-pnr ooc flow-ooc \
        bit flow-selftest flow-record-synth flow-region-test flow-region-check flow-io-check flow-io-selftest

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

# Both checks run even when the first fails, so that one run shows both.
pins-check:
	@python3 scripts/gen_pins.py --check --self-test; generated=$$?; \
	python3 flow/io_check.py --lpf $(LPF) --top-source rtl/shell/router_top.sv --top router_top; terminated=$$?; \
	[ $$generated -eq 0 ] && [ $$terminated -eq 0 ]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# CI synthesizes with the fast ABC9 script. Place and route, the release and
# every run record use the full script. Each profile has its own folder.
SYNTH_PROFILE ?= fast
SYNTH_DIR      = $(FLOW_DIR)/$(SYNTH_PROFILE)
SYNTH_INPUTS   = $(FLOW_SOURCES) flow/synth.tcl flow/io_cells.v flow/carry_ends.py flow/carry_map.v flow/abc_check.py
# Units kept as their own hierarchy, so that every cell carries its
# instance path. The floorplan regions need it and name the modules.
FLOORPLAN_TABLE := constraints/regions.tsv
FLOORPLAN_KEEP  := $(shell awk '$$1 == "keep" { $$1 = ""; print }' $(FLOORPLAN_TABLE))
SYNTH_KEEP      ?= $(if $(filter 1,$(FLOORPLAN)),$(strip $(FLOORPLAN_KEEP)))

flow-synth:
	@mkdir -p $(SYNTH_DIR)
	@if $(STAMP) check $(SYNTH_DIR)/synth.stamp --text "$(VARIANT_VALUE) $(SYNTH_PROFILE) $(SYNTH_KEEP)" -- $(SYNTH_INPUTS); then \
	  echo "synth $(VARIANT) $(SYNTH_PROFILE): inputs unchanged, $(SYNTH_DIR)/router_top_synth.json kept"; \
	else \
	  rm -f $(SYNTH_DIR)/synth.stamp $(SYNTH_DIR)/synth.seconds $(SYNTH_DIR)/pack.log \
	    $(SYNTH_DIR)/router_top_synth.stat.txt; \
	  $(STAMP) write $(SYNTH_DIR)/synth.stamp.new --text "$(VARIANT_VALUE) $(SYNTH_PROFILE) $(SYNTH_KEEP)" -- $(SYNTH_INPUTS); \
	  start=$$(date +%s); \
	  FLOW_TOP=router_top FLOW_VARIANT=$(VARIANT_VALUE) FLOW_PROFILE=$(SYNTH_PROFILE) FLOW_KEEP="$(SYNTH_KEEP)" \
	  FLOW_OUT=$(SYNTH_DIR)/router_top_synth FLOW_SOURCES="$(FLOW_SOURCES)" YOSYS_DATDIR=$(YOSYS_DATDIR) \
	    yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl || exit 1; \
	  python3 flow/abc_check.py $(SYNTH_DIR)/synth.log || \
	    { echo "synth $(VARIANT) $(SYNTH_PROFILE): ABC failed"; exit 1; }; \
	  python3 flow/carry_ends.py $(SYNTH_DIR)/router_top_synth.json || exit 1; \
	  echo "$$(( $$(date +%s) - start ))" > $(SYNTH_DIR)/synth.seconds; \
	  mv $(SYNTH_DIR)/synth.stamp.new $(SYNTH_DIR)/synth.stamp; \
	  grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C" $(SYNTH_DIR)/router_top_synth.stat.txt; \
	  echo "synth $(VARIANT) $(SYNTH_PROFILE): $$(cat $(SYNTH_DIR)/synth.seconds) s"; \
	fi

# ----------------------------------------------------------------------------
# Receive clock shift of every forwarded-clock input
# ----------------------------------------------------------------------------
flow-io-check: flow-synth
	@set -o pipefail; python3 flow/io_check.py --netlist $(SYNTH_DIR)/router_top_synth.json \
	  | tee $(SYNTH_DIR)/io_check.txt

# ----------------------------------------------------------------------------
# Pack with the pin file
# ----------------------------------------------------------------------------
# A design over the device fails here, and the packer's utilization is kept.
flow-pack: flow-synth
	@if $(STAMP) check $(SYNTH_DIR)/pack.stamp -- $(SYNTH_DIR)/router_top_synth.json $(LPF); then \
	  echo "pack $(VARIANT) $(SYNTH_PROFILE): inputs unchanged"; \
	else \
	  rm -f $(SYNTH_DIR)/pack.stamp; \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --json $(SYNTH_DIR)/router_top_synth.json --lpf $(LPF) \
	    --pack-only --log $(SYNTH_DIR)/pack.log -q; status=$$?; \
	  python3 flow/report.py --pack $(SYNTH_DIR)/pack.log --variant $(VARIANT) \
	    > $(SYNTH_DIR)/pack_summary.txt; fit=$$?; \
	  cat $(SYNTH_DIR)/pack_summary.txt; \
	  [ $$status -eq 0 ] || { echo "pack $(VARIANT): nextpnr failed, see $(SYNTH_DIR)/pack.log"; exit 1; }; \
	  [ $$fit -eq 0 ] || { echo "pack $(VARIANT): the design does not fit the device"; exit 1; }; \
	  $(STAMP) write $(SYNTH_DIR)/pack.stamp -- $(SYNTH_DIR)/router_top_synth.json $(LPF); \
	  echo "pack $(VARIANT): passed"; \
	fi

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# Regions stay off by default. With them on, the HeAP placer is used,
# because the static placer's global placement does not see the regions.
# The floorplan script moves a held cell that the refinement swapped out
# of its region back before routing and checks every held cell after it.
FLOORPLAN   ?= 0
PLACER      ?= $(if $(filter 1,$(FLOORPLAN)),heap,static)
PNR_ROUTER  ?= router2
PNR_LIMIT   ?= 5400
# One thread keeps a run reproducible: with more, the static placer's result
# changes from run to run for the same netlist and seed.
PNR_THREADS ?= 1
PNR_FLAGS   ?=
# nextpnr settings that have no command-line option, added to a copy of the
# netlist by flow/pnr_settings.py. router2 searches each net only within its
# bounding box and this margin, 3 tiles by default; with the access image's
# congestion around the leaf stores the nets there need room to go round it.
# router2 raises the weight of a wire's present sharing by a fixed step
# after every pass, 2 by default. At that rate the access image's nets
# around its hot spots are driven into ever longer detours and the overuse
# grows again after its minimum. A step of 1 raises the weight half as fast
# and leaves more of the work to the history cost.
PNR_SETTINGS ?= router2/bbMargin/x=6 router2/bbMargin/y=6 router2/currCongWeightMult=1.0
PNR_OUT      = $(FLOW_DIR)/pnr-s$(SEED)-$(PLACER)-fp$(FLOORPLAN)
PNR_JSON     = $(FLOW_DIR)/full/router_top_synth.json
PNR_NETLIST  = $(if $(strip $(PNR_SETTINGS)),$(PNR_OUT)/netlist.json,$(PNR_JSON))
# A variant with a file constraints/ebr_<variant>.txt has block RAMs locked
# to EBR rows before placement, unless the floorplan regions take the
# pre-place script.
EBR_SPEC    ?= $(wildcard constraints/ebr_$(VARIANT).txt)
# every setting that changes the result, so that a change reruns the stage
PNR_STAMP_TEXT = $(SEED) $(PLACER) $(PNR_ROUTER) $(FLOORPLAN) $(EBR_SPEC) $(PNR_FLAGS) $(PNR_SETTINGS) $(PNR_THREADS)
FLOORPLAN_INPUTS = $(if $(filter 1,$(FLOORPLAN)),$(FLOORPLAN_TABLE) constraints/ebr_table.txt flow/regions.py)
PNR_INPUTS   = $(PNR_JSON) $(LPF) flow/floorplan.py flow/ebr_rows.py flow/pnr_settings.py $(EBR_SPEC) $(FLOORPLAN_INPUTS)
# With the regions on, the pre-place script also locks every block RAM to
# its site in constraints/ebr_table.txt. HeAP's attempt limit per cell is
# lifted, because a held flip-flop can need more than its 10,000 tries to
# find a slice of its control set, and every other value of the option
# left the limit at 10,000 on these netlists.
PNR_REGIONS  = $(if $(filter 1,$(FLOORPLAN)),--pre-place flow/floorplan.py --pre-route flow/floorplan.py \
                 --post-route flow/floorplan.py --placer-heap-cell-placement-timeout 0,\
                 $(if $(EBR_SPEC),--pre-place flow/ebr_rows.py))
RUN_RECORDS ?= runs
# Hold and crossing checks on the routed SDF. Each writes its report and exit
# status into the run's folder, where the run record and the release read
# them. The netlist gives the crossing check its register names.
SIGNOFF_CHECKS = python3 flow/hold_check.py $(PNR_OUT)/routed.sdf $(PNR_OUT)/report.json \
                   > $(PNR_OUT)/hold.txt 2>&1; echo $$? > $(PNR_OUT)/hold.status; \
                 python3 flow/cdc_check.py $(PNR_OUT)/routed.sdf $(PNR_OUT)/report.json $(PNR_JSON) \
                   > $(PNR_OUT)/cdc.txt 2>&1; echo $$? > $(PNR_OUT)/cdc.status; \
                 python3 flow/setup_paths.py $(PNR_OUT)/routed.sdf $(PNR_OUT)/report.json --top 20 --groups 30 \
                   > $(PNR_OUT)/setup.txt 2>&1; echo $$? > $(PNR_OUT)/setup.status
RECORD       = python3 flow/run_record.py --variant $(VARIANT) --synth $(FLOW_DIR)/full --runs $(RUN_RECORDS) \
               --patch "$(RTL_PATCH)" --note "$(RUN_NOTE)"

flow-pnr:
	@$(MAKE) --no-print-directory flow-pack SYNTH_PROFILE=full || \
	  { $(RECORD) --seed none; exit 1; }
	@if $(STAMP) check $(PNR_OUT)/pnr.stamp --text "$(PNR_STAMP_TEXT)" -- $(PNR_INPUTS); then \
	  echo "pnr $(VARIANT) seed $(SEED): inputs unchanged, $(PNR_OUT) kept"; \
	else \
	  rm -rf $(PNR_OUT) && mkdir -p $(PNR_OUT) && \
	  cp $(FLOW_DIR)/full/router_top_synth.stat.txt $(FLOW_DIR)/full/synth.seconds \
	    $(FLOW_DIR)/full/synth.stamp $(PNR_OUT)/ && \
	  { [ -z "$(strip $(PNR_SETTINGS))" ] || python3 flow/pnr_settings.py $(PNR_JSON) $(PNR_NETLIST) $(PNR_SETTINGS); } && \
	  echo "pnr $(VARIANT) seed $(SEED) $(PLACER) floorplan $(FLOORPLAN): limit $(PNR_LIMIT) s, log $(PNR_OUT)/pnr.log"; \
	  start=$$(date +%s); \
	  timeout --kill-after=60 $(PNR_LIMIT) \
	    env EBR_SPEC=$(EBR_SPEC) nextpnr-ecp5 $(DEVICE_FLAGS) --json $(PNR_NETLIST) --lpf $(LPF) $(PNR_REGIONS) \
	      --placer $(PLACER) --router $(PNR_ROUTER) --seed $(SEED) --threads $(PNR_THREADS) $(PNR_FLAGS) \
	      --report $(PNR_OUT)/report.json --placed-svg $(PNR_OUT)/placed.svg --sdf $(PNR_OUT)/routed.sdf \
	      --textcfg $(PNR_OUT)/router_top.config --log $(PNR_OUT)/pnr.log -q \
	      > $(PNR_OUT)/pnr.out 2>&1; \
	  status=$$?; \
	  echo "$$status $$(( $$(date +%s) - start ))" > $(PNR_OUT)/pnr.status; \
	  if [ -s $(PNR_OUT)/placed.svg ]; then \
	    python3 flow/svg_png.py $(PNR_OUT)/placed.svg $(PNR_OUT)/placed.png 480; \
	  fi; \
	  $(SIGNOFF_CHECKS); \
	  $(RECORD) --pnr $(PNR_OUT) --seed $(SEED) --placer $(PLACER) --router $(PNR_ROUTER) \
	    --floorplan $(FLOORPLAN) --limit $(PNR_LIMIT) --flags "$(PNR_FLAGS)" --settings "$(PNR_SETTINGS)" --threads $(PNR_THREADS); \
	  rm -f $(PNR_OUT)/netlist.json; \
	  [ $$status -ne 0 ] || \
	    $(STAMP) write $(PNR_OUT)/pnr.stamp --text "$(PNR_STAMP_TEXT)" -- $(PNR_INPUTS); \
	fi
	@set -o pipefail; python3 flow/report.py $(PNR_OUT)/report.json $(PNR_OUT)/pnr.log \
	  --variant $(VARIANT) | tee $(PNR_OUT)/summary.txt

# ----------------------------------------------------------------------------
# Region boundaries, register to register
# ----------------------------------------------------------------------------
# The check reads the full netlist with the floorplan's units kept, the one
# that FLOORPLAN=1 places. It fails while any boundary net has logic.
flow-region-check:
	python3 flow/region_check.py --self-test
	$(MAKE) --no-print-directory flow-synth SYNTH_PROFILE=full FLOORPLAN=1
	set -o pipefail; python3 flow/region_check.py $(FLOW_DIR)/full/router_top_synth.json --table $(FLOORPLAN_TABLE) \
	  | tee $(FLOW_DIR)/full/region_check.txt

# A record of the last full synthesis and pack, for a run that stopped there
flow-record-synth:
	$(RECORD) --seed none

# ----------------------------------------------------------------------------
# Hold and clock-crossing checks of a routed run
# ----------------------------------------------------------------------------
# Reruns both checks on the folder of an earlier make pnr. A run routed
# elsewhere with --write can be checked by naming its netlist in ROUTED, from
# which nextpnr writes the SDF again without placing or routing.
ROUTED ?=

.PHONY: signoff flow-signoff-selftest
signoff:
	@[ -s $(PNR_OUT)/report.json ] || { echo "signoff: no routed run in $(PNR_OUT)"; exit 1; }
	@cmp -s $(PNR_OUT)/synth.stamp $(FLOW_DIR)/full/synth.stamp || \
	  { echo "signoff: $(PNR_JSON) is not the netlist that $(PNR_OUT) placed"; exit 1; }
	@if [ -n "$(ROUTED)" ]; then \
	  nextpnr-ecp5 $(DEVICE_FLAGS) --json $(ROUTED) --lpf $(LPF) --no-pack --no-place --no-route \
	    --sdf $(PNR_OUT)/routed.sdf --log $(PNR_OUT)/sdf.log -q || exit 1; \
	fi
	@$(SIGNOFF_CHECKS); \
	cat $(PNR_OUT)/hold.txt $(PNR_OUT)/cdc.txt; \
	[ "$$(cat $(PNR_OUT)/hold.status) $$(cat $(PNR_OUT)/cdc.status)" = "0 0" ] || \
	  { echo "signoff $(VARIANT) seed $(SEED): hold status $$(cat $(PNR_OUT)/hold.status), crossing status $$(cat $(PNR_OUT)/cdc.status)"; exit 1; }

# Both checks on a small routed design, once on good input and then on bad
SIGNOFF_CASE := tests/cases/flow
SIGNOFF_TEST  = $(BUILD)/flow/signoff-selftest

flow-signoff-selftest:
	@mkdir -p $(SIGNOFF_TEST)
	yosys -q -p "read_verilog $(SIGNOFF_CASE)/signoff_pair.v; synth_ecp5 -top signoff_pair -json $(SIGNOFF_TEST)/pair.json"
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(SIGNOFF_TEST)/pair.json --lpf $(SIGNOFF_CASE)/signoff_pair.lpf \
	  --placer static --seed 1 --threads 1 --sdf $(SIGNOFF_TEST)/pair.sdf --report $(SIGNOFF_TEST)/report.json \
	  --log $(SIGNOFF_TEST)/pnr.log -q
	python3 flow/hold_check.py --self-test $(SIGNOFF_TEST)/pair.sdf $(SIGNOFF_TEST)/report.json
	python3 flow/setup_paths.py --self-test $(SIGNOFF_TEST)/pair.sdf $(SIGNOFF_TEST)/report.json
	python3 flow/cdc_check.py --self-test $(SIGNOFF_TEST)/pair.sdf $(SIGNOFF_TEST)/report.json $(SIGNOFF_TEST)/pair.json \
	  --spec $(SIGNOFF_CASE)/signoff_pair_crossings.rst --rules $(SIGNOFF_CASE)/signoff_pair_crossings.tsv

# ----------------------------------------------------------------------------
# Bitstream
# ----------------------------------------------------------------------------
bit: flow-pnr
	ecppack --input $(PNR_OUT)/router_top.config --bit $(PNR_OUT)/router_top.bit

# ----------------------------------------------------------------------------
# Release: both variants, the committed seed and three others
# ----------------------------------------------------------------------------
# The eight nextpnr processes run side by side, one thread each. The release
# passes when the committed seed and at least one other seed meet timing, and
# when no figure is worse than at release 1.0. Each verdict is reported alone.
# nextpnr writes its configuration even when timing fails, so the committed
# seeds are packed before the timing check, which shows that both images
# pack whether or not the release passes.
COMMITTED_SEED := 1
RELEASE_SEEDS  := $(COMMITTED_SEED) 2 3 4
RELEASE_RUNS   := $(foreach variant,access transit,$(foreach seed,$(RELEASE_SEEDS),release-pnr-$(variant)-$(seed)))
RELEASE_DIRS    = $(foreach variant,access transit,$(foreach seed,$(RELEASE_SEEDS),$(BUILD)/flow/$(variant)/pnr-s$(seed)-static-fp0))
RELEASE_JOBS   ?= 8

# run records of release 1.0 (0c3769b), one per image and seed
RELEASE_BASELINE := runs/2026-12-23-0633-transit-s1.md runs/2026-12-23-0632-transit-s2.md \
                    runs/2026-12-23-0632-transit-s3.md runs/2026-12-23-0633-transit-s4.md \
                    runs/2026-12-23-0639-access-s1.md  runs/2026-12-23-0641-access-s2.md \
                    runs/2026-12-23-0639-access-s3.md  runs/2026-12-23-0641-access-s4.md
RELEASE_COMPARE   = python3 flow/release_compare.py --name "release 1.0" --seeds "$(RELEASE_SEEDS)" \
                    $(addprefix --baseline ,$(RELEASE_BASELINE))

.PHONY: release release-pack-access release-pack-transit $(RELEASE_RUNS)
release:
	$(MAKE) -j2 release-pack-access release-pack-transit
	-$(MAKE) -j$(RELEASE_JOBS) -k $(RELEASE_RUNS)
	-for variant in access transit; do \
	  out=$(BUILD)/flow/$$variant/pnr-s$(COMMITTED_SEED)-static-fp0; \
	  ecppack --input $$out/router_top.config --bit $$out/router_top.bit; \
	done
	set -o pipefail; python3 flow/release_check.py --committed $(COMMITTED_SEED) $(RELEASE_DIRS) \
	  | tee $(BUILD)/release_check.txt; rule=$$?; \
	$(RELEASE_COMPARE) $(RELEASE_DIRS) | tee $(BUILD)/release_compare.txt; compare=$$?; \
	echo "release rule: $$([ $$rule -eq 0 ] && echo met || echo NOT met)"; \
	echo "against release 1.0: $$(case $$compare in 0) echo no figure worse;; 1) echo figures worse;; *) echo comparison could not run;; esac)"; \
	[ $$rule -eq 0 ] && [ $$compare -eq 0 ]

release-pack-access release-pack-transit: release-pack-%:
	$(MAKE) flow-pack VARIANT=$* SYNTH_PROFILE=full

$(RELEASE_RUNS): release-pnr-%:
	$(MAKE) flow-pnr VARIANT=$(word 1,$(subst -, ,$*)) SEED=$(word 2,$(subst -, ,$*)) PNR_THREADS=1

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
	python3 flow/regions.py --self-test
	python3 flow/pnr_settings.py --self-test
	python3 flow/congestion.py --self-test
	python3 flow/abc_check.py --self-test
	python3 flow/carry_ends.py --self-test
	python3 flow/carry_map_check.py flow/carry_map.v
	python3 flow/report.py --self-test
	python3 flow/release_check.py --self-test
	$(RELEASE_COMPARE) --self-test tests/cases/flow/release_compare.tsv
	python3 scripts/gen_pins.py --check --self-test
	$(MAKE) --no-print-directory flow-signoff-selftest
	$(MAKE) --no-print-directory flow-io-selftest

# The I/O check on small synthesized designs, each good or bad in one way
IO_CASES := $(sort $(wildcard tests/cases/flow/io_rx_*.v))
IO_TEST   = $(BUILD)/flow/io-selftest

flow-io-selftest:
	@mkdir -p $(IO_TEST) && rm -f $(IO_TEST)/*.json
	@for source in $(IO_CASES); do \
	  name=$$(basename $$source .v); \
	  yosys -q -p "read_verilog $$source; synth_ecp5 -top $$name -json $(IO_TEST)/$$name.json" || exit 1; \
	done
	python3 flow/io_check.py --self-test tests/cases/flow $(IO_TEST)
