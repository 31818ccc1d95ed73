# ============================================================================
# tb.mk — top-level testbench build and case runs
# ============================================================================

TB_DIR      := $(BUILD)/tb
TB_JOBS     ?= 12
TB_VARIANTS ?= access transit
TB_CASES    ?= tests/cases/ci.list
TB_MISSES   ?= tests/cases/known_misses.txt
TB_FULL     ?= tests/cases/full.list

# CI has the machine to itself: both variants build at once, six cores each
TB_BUILD_JOBS ?= 6

TB_SOURCES  := tb/tb_pkg.sv tb/demod_tx.sv tb/mod_rx.sv tb/zbt_sram.sv tb/spi_host.sv \
               tb/tb_top.sv
TB_MODEL_SRC = $(sort $(wildcard model/src/*.cpp)) $(wildcard model/dpi/router_model_dpi.cpp)
TB_RTL_DIR  ?= rtl
TB_PACKAGES  = $(TB_RTL_DIR)/common/router_pkg.sv \
               $(filter-out $(TB_RTL_DIR)/common/router_pkg.sv,$(sort $(wildcard $(TB_RTL_DIR)/*/*_pkg.sv)))
TB_RTL       = $(TB_PACKAGES) \
               $(filter-out $(TB_PACKAGES),$(sort $(patsubst rtl/%,$(TB_RTL_DIR)/%,$(RTL_COMMON)) \
                 $(wildcard $(TB_RTL_DIR)/*/*.sv))) \
               $(sort $(wildcard sim/primitives/*.v))

# the design is linted elsewhere, so its style warnings are not repeated here
TB_VFLAGS    = --timing --cc --exe --build -j $(TB_BUILD_JOBS) --output-split 20000 --top-module tb_top \
               --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
               -CFLAGS -O1 -CFLAGS -std=c++17 -Itb -Imodel/dpi $(TB_EXTRA_VFLAGS)
TB_EXTRA_VFLAGS ?=

variant_number = $(if $(filter transit,$(1)),1,0)

.PHONY: tb-build test test-full tb-selftest-build tb-fourstate tb-netlist coverage coverage-parser-check

# a failed build leaves no stamp, so the runner fails every case of it; a
# model that does not build leaves a testbench whose cases fail on that
tb-build:
	@for variant in $(TB_VARIANTS); do ( \
	  rm -f $(TB_DIR)/$$variant/built; \
	  mkdir -p $(TB_DIR)/$$variant; \
	  python3 tb/obs_probe.py $(TB_RTL_DIR) $(TB_DIR)/$$variant/tb_obs.svh; \
	  number=$$( [ $$variant = transit ] && echo 1 || echo 0 ); \
	  select=$$( [ $$variant = transit ] && echo +define+TB_TRANSIT ); \
	  verilator $(TB_VFLAGS) -GVARIANT=$$number $$select +define+TB_MODEL \
	    -I$(TB_DIR)/$$variant -Mdir $(TB_DIR)/$$variant/obj -o tb_$$variant \
	    $(TB_RTL) $(TB_SOURCES) tb/tb_main.cpp $(abspath $(TB_MODEL_SRC)) \
	    > $(TB_DIR)/$$variant/build.log 2>&1 \
	  || { echo "tb-build: $$variant with the model failed, building without it"; \
	       grep -m 5 -i 'error' $(TB_DIR)/$$variant/build.log; \
	       verilator $(TB_VFLAGS) -GVARIANT=$$number $$select \
	         -I$(TB_DIR)/$$variant -Mdir $(TB_DIR)/$$variant/obj_plain -o tb_$$variant \
	         $(TB_RTL) $(TB_SOURCES) tb/tb_main.cpp \
	         > $(TB_DIR)/$$variant/build_plain.log 2>&1 \
	       && mkdir -p $(TB_DIR)/$$variant/obj \
	       && cp $(TB_DIR)/$$variant/obj_plain/tb_$$variant $(TB_DIR)/$$variant/obj/; } \
	  && touch $(TB_DIR)/$$variant/built \
	  || { echo "tb-build: $$variant failed, see $(TB_DIR)/$$variant/build_plain.log"; \
	       grep -m 5 '%Error' $(TB_DIR)/$$variant/build_plain.log; } ) & \
	done; wait

test:
	python3 tb/run_cases.py --self-test
	-@$(MAKE) --no-print-directory tb-build tb-selftest-build
	python3 tb/run_cases.py --build $(TB_DIR) --jobs $(TB_JOBS) --misses $(TB_MISSES) $(TB_CASES)

test-full:
	-@$(MAKE) --no-print-directory tb-build
	python3 tb/run_cases.py --build $(TB_DIR) --jobs 3 --report $(TB_DIR)/full_report.txt $(TB_FULL)

# the link models looped into each other; the case list runs it with and
# without a planted CRC error
tb-selftest-build:
	@mkdir -p $(TB_DIR)/selftest
	@rm -f $(TB_DIR)/selftest/built
	verilator --binary --timing -j $(TB_BUILD_JOBS) --top-module link_selftest --timescale 1ns/1ps \
	  -Wno-fatal -Wno-ZERODLY -Mdir $(TB_DIR)/selftest/obj -o link_selftest \
	  rtl/common/router_pkg.sv tb/tb_pkg.sv tb/demod_tx.sv tb/mod_rx.sv tb/link_selftest.sv \
	  > $(TB_DIR)/selftest/build.log 2>&1 && touch $(TB_DIR)/selftest/built

# Icarus cannot read the SystemVerilog sources, so Yosys elaborates them into
# plain Verilog first; no optimization or mapping is applied. The flow's I/O
# buffer declarations stand in for the techmap-only BB. The fabric flop and
# the I/O register flops built on it are cut out of the Yosys cell library,
# whose other cells would clash with the primitive models. The block RAM
# comes from the primitive models, because the library declares it empty
TB_RTL_ONLY = $(filter-out sim/primitives/%,$(TB_RTL))
YOSYS_SHARE ?= $(shell yosys-config --datdir 2>/dev/null)

tb-fourstate:
	@mkdir -p $(TB_DIR)/fourstate
	@for variant in $(TB_VARIANTS); do \
	  number=$$( [ $$variant = transit ] && echo 1 || echo 0 ); \
	  yosys -q -l $(TB_DIR)/fourstate/yosys_$$variant.log -p "read_slang --compat vcs \
	    --unroll-limit 100000 --empty-blackboxes -G VARIANT=$$number --top router_top \
	    $(YOSYS_SHARE)/ecp5/cells_bb.v flow/io_cells.v $(TB_RTL_ONLY); proc; bwmuxmap; opt_clean; \
	    write_verilog -noattr $(TB_DIR)/fourstate/router_top_$$variant.v" || exit 1; \
	  sed -n '/^module \(TRELLIS_FF\|LUT4\)\b/,/^endmodule/p' $(YOSYS_SHARE)/ecp5/common_sim.vh > $(TB_DIR)/fourstate/cells_sim.v; \
	  grep -E '^module [IO]FS1P3[BDIJ]X' $(YOSYS_SHARE)/ecp5/cells_ff.vh >> $(TB_DIR)/fourstate/cells_sim.v; \
	  [ $$(grep -cE '^module (TRELLIS_FF|LUT4|[IO]FS1P3[BDIJ]X)\b' $(TB_DIR)/fourstate/cells_sim.v) -eq 10 ] \
	    || { echo "FAIL fourstate: LUT4, TRELLIS_FF or an I/O flop model missing from the Yosys cell library"; exit 1; }; \
	  iverilog -g2012 -o $(TB_DIR)/fourstate/sim_$$variant -s tb_fourstate -P tb_fourstate.VARIANT=$$number \
	    $(TB_DIR)/fourstate/router_top_$$variant.v $(sort $(wildcard sim/primitives/*.v)) \
	    $(TB_DIR)/fourstate/cells_sim.v tb/tb_fourstate.sv || exit 1; \
	  vvp -n $(TB_DIR)/fourstate/sim_$$variant | tee $(TB_DIR)/fourstate/run_$$variant.log; \
	  grep -q '^PASS fourstate' $(TB_DIR)/fourstate/run_$$variant.log || exit 1; \
	done

# smoke case on the synthesized netlist, which has no observation signals, so
# only the link-level checks apply; the flow must have written the netlist.
# The primitive models come first, because Verilator keeps the first
# declaration of a cell. The Yosys block RAM is an empty declaration and its
# I/O buffer model does not build in Verilator
TB_NETLIST_VARIANT ?= access
TB_NETLIST_PROFILE ?= fast
TB_NETLIST ?= $(BUILD)/flow/$(TB_NETLIST_VARIANT)/$(TB_NETLIST_PROFILE)/router_top_synth.v

tb-netlist:
	@test -f $(TB_NETLIST) || { echo "FAIL netlist smoke: $(TB_NETLIST) missing, run make flow-synth VARIANT=$(TB_NETLIST_VARIANT)"; exit 1; }
	@mkdir -p $(TB_DIR)/netlist
	@echo "// netlist: no observation signals" > $(TB_DIR)/netlist/tb_obs.svh
	verilator $(TB_VFLAGS) -GVARIANT=$(call variant_number,$(TB_NETLIST_VARIANT)) +define+TB_NETLIST \
	  -I$(TB_DIR)/netlist -I$(YOSYS_SHARE)/ecp5 -Mdir $(TB_DIR)/netlist/obj -o tb_netlist \
	  $(filter-out sim/primitives/BB.v,$(sort $(wildcard sim/primitives/*.v))) $(YOSYS_SHARE)/ecp5/cells_sim.v $(TB_NETLIST) \
	  rtl/common/router_pkg.sv $(TB_SOURCES) tb/tb_main.cpp > $(TB_DIR)/netlist/build.log 2>&1 \
	  || { echo "FAIL netlist smoke: build failed, see $(TB_DIR)/netlist/build.log"; exit 1; }
	cd $(TB_DIR)/netlist && ./obj/tb_netlist +case=smoke +limit_us=1500 | tee run.log
	@grep -q '^PASS smoke' $(TB_DIR)/netlist/run.log

# ----------------------------------------------------------------------------
# Line coverage of the CI set
# ----------------------------------------------------------------------------
# Both variants are built with line coverage in their own folder and run the
# CI cases, the link self-test aside because it holds no RTL. Only files
# under rtl/ count. A figure below COV_TARGET fails the target after the
# table is printed, and a figure that cannot be made fails it too.
# The build reads a copy of rtl/ taken at its start, so the annotated
# sources match the coverage data while the tree keeps changing.
COV_DIR        = $(BUILD)/coverage
COV_BUILD_JOBS ?= 2
COV_JOBS       ?= 3
COV_TARGET     ?= 90

coverage: coverage-parser-check
	@mkdir -p $(COV_DIR)
	@rm -f $(COV_DIR)/*/coverage_*.dat $(COV_DIR)/merged.* $(COV_DIR)/uncovered.txt
	@rm -rf $(COV_DIR)/annotated $(COV_DIR)/source
	@mkdir -p $(COV_DIR)/source && cp -r rtl $(COV_DIR)/source/
	@{ git rev-parse HEAD; git status --short rtl; } > $(COV_DIR)/source/commit.txt
	-@$(MAKE) --no-print-directory tb-build TB_DIR=$(COV_DIR) TB_VARIANTS="access transit" \
	  TB_RTL_DIR=$(COV_DIR)/source/rtl TB_BUILD_JOBS=$(COV_BUILD_JOBS) \
	  TB_EXTRA_VFLAGS="--coverage-line -CFLAGS -DTB_COVERAGE"
	grep -Ev '^[[:space:]]*selftest[[:space:]]' $(TB_CASES) > $(COV_DIR)/cases.list
	-set -o pipefail; python3 tb/run_cases.py --build $(COV_DIR) --jobs $(COV_JOBS) --misses $(TB_MISSES) \
	  $(COV_DIR)/cases.list | tee $(COV_DIR)/cases.log
	@ls $(COV_DIR)/access/coverage_*.dat $(COV_DIR)/transit/coverage_*.dat > $(COV_DIR)/data.list \
	  || { echo "FAIL coverage: a variant wrote no coverage data"; exit 1; }
	@echo "merging $$(wc -l < $(COV_DIR)/data.list) coverage data files"
	verilator_coverage --write $(COV_DIR)/merged.dat --write-info $(COV_DIR)/merged.info $$(cat $(COV_DIR)/data.list)
	set -o pipefail; python3 tb/coverage_report.py --info $(COV_DIR)/merged.info --root rtl --target $(COV_TARGET) \
	  --uncovered $(COV_DIR)/uncovered.txt --annotate $(COV_DIR)/annotated --source $(COV_DIR)/source \
	  $(TB_RTL_ONLY) | tee $(COV_DIR)/report.txt

# The report must refuse cut or foreign data and print a figure below target
COV_CASES  := tests/cases/coverage
COV_REPORT ?= tb/coverage_report.py

coverage-parser-check:
	@python3 $(COV_REPORT) --info $(COV_CASES)/truncated.info > /dev/null; \
	  [ $$? -eq 2 ] || { echo "FAIL coverage parser: cut data was accepted"; exit 1; }
	@python3 $(COV_REPORT) --info $(COV_CASES)/no_design.info > /dev/null; \
	  [ $$? -eq 2 ] || { echo "FAIL coverage parser: data without design files was accepted"; exit 1; }
	@python3 $(COV_REPORT) --info $(COV_CASES)/missing.info > /dev/null; \
	  [ $$? -eq 2 ] || { echo "FAIL coverage parser: a missing file was accepted"; exit 1; }
	@output=$$(python3 $(COV_REPORT) --info $(COV_CASES)/below_target.info); status=$$?; \
	  [ $$status -eq 1 ] && grep -q '^FAIL coverage: 66.67%' <<< "$$output" \
	  || { echo "FAIL coverage parser: 66.67% was not reported as below target"; exit 1; }
	@output=$$(python3 $(COV_REPORT) --info $(COV_CASES)/at_target.info); status=$$?; \
	  [ $$status -eq 0 ] && grep -q '^PASS coverage: 90.00%' <<< "$$output" \
	  || { echo "FAIL coverage parser: 90.00% was not reported as met"; exit 1; }
	@echo "PASS coverage parser: 5 inputs"
