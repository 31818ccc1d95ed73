# ============================================================================
# unit.mk — unit testbenches of the shared and link cells
# ============================================================================

UNITTEST_BUILD := $(BUILD)/unit

.PHONY: unit-test lint-unit
lint: lint-unit

unit-test:
	python3 tests/unit/run_unit_tests.py --build $(UNITTEST_BUILD) --jobs 3
	@mkdir -p $(UNITTEST_BUILD)/async_fifo_options
	for option in 0_0 0_1 1_0 1_1; do \
	  gap=$${option%_*}; ahead=$${option#*_}; \
	  iverilog -g2012 -s tb_async_fifo_options -Ptb_async_fifo_options.READ_GAP=$$gap \
	    -Ptb_async_fifo_options.STEP_AHEAD=$$ahead \
	    -o $(UNITTEST_BUILD)/async_fifo_options/tb_$$option.vvp rtl/common/sync_bit.sv rtl/common/async_fifo.sv \
	    tests/unit/tb_async_fifo.sv tests/unit/tb_async_fifo_options.sv || exit 1; \
	  timeout 120 vvp -n $(UNITTEST_BUILD)/async_fifo_options/tb_$$option.vvp \
	    > $(UNITTEST_BUILD)/async_fifo_options/run_$$option.log; \
	  grep -q '^TEST PASSED' $(UNITTEST_BUILD)/async_fifo_options/run_$$option.log \
	    && ! grep -q '^ERROR' $(UNITTEST_BUILD)/async_fifo_options/run_$$option.log \
	    || { tail -n 5 $(UNITTEST_BUILD)/async_fifo_options/run_$$option.log; \
	         echo "FAIL async_fifo_options READ_GAP=$$gap STEP_AHEAD=$$ahead"; exit 1; }; \
	  echo "PASS async_fifo_options READ_GAP=$$gap STEP_AHEAD=$$ahead"; \
	done

# Testbench delays are variables, and the shared cells have their own lint.
UNITTEST_LINT  := --lint-only --timing --timescale 1ns/1ps -Wno-ZERODLY -Wno-SYMRSVDWORD -Wno-CMPCONST

lint-unit:
	verilator $(UNITTEST_LINT) --top-module tb_secded rtl/common/router_pkg.sv \
	  rtl/common/secded_enc.sv rtl/common/secded_correct.sv rtl/common/secded_dec.sv tests/unit/tb_secded.sv
	verilator $(UNITTEST_LINT) --top-module tb_async_fifo rtl/common/sync_bit.sv \
	  rtl/common/async_fifo.sv tests/unit/tb_async_fifo.sv
	verilator $(UNITTEST_LINT) --top-module tb_sync_cells rtl/common/sync_bit.sv \
	  rtl/common/sync_pulse.sv rtl/common/sync_reset.sv tests/unit/tb_sync_cells.sv
	verilator $(UNITTEST_LINT) --top-module tb_link_crc rtl/uplink/link_crc32.sv \
	  rtl/uplink/link_crc8.sv tests/unit/tb_link_crc.sv
	verilator $(UNITTEST_LINT) --top-module tb_link_manchester rtl/common/router_pkg.sv \
	  rtl/common/sync_bit.sv rtl/uplink/link_crc8.sv rtl/uplink/link_manchester_tx.sv \
	  rtl/uplink/link_manchester_rx.sv tests/unit/tb_link_manchester.sv
	verilator $(UNITTEST_LINT) --top-module tb_uplink_counters rtl/common/sync_bit.sv \
	  rtl/uplink/uplink_counters.sv tests/unit/tb_uplink_counters.sv
	verilator $(UNITTEST_LINT) --top-module tb_downlink_sched rtl/common/router_pkg.sv \
	  rtl/downlink/downlink_sched.sv tests/unit/tb_downlink_sched.sv
	verilator $(UNITTEST_LINT) --top-module tb_lookup_leaf rtl/common/router_pkg.sv \
	  rtl/common/secded_enc.sv rtl/common/secded_correct.sv rtl/lookup/lookup_parity.sv \
	  rtl/lookup/lookup_check.sv rtl/lookup/lookup_bram.sv rtl/lookup/lookup_maint.sv \
	  rtl/lookup/lookup_leaf.sv tests/unit/tb_lookup_leaf.sv
