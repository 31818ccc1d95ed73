# ============================================================================
# model.mk — reference model build and unit tests
# ============================================================================

MODEL_BUILD    := $(BUILD)/model
MODEL_CXX      ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -MMD -MP
MODEL_SRC      := $(wildcard model/src/*.cpp)
MODEL_TESTS    := $(wildcard model/tests/*.cpp)
MODEL_LIB_OBJ  := $(patsubst model/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_SRC))
MODEL_TEST_OBJ := $(patsubst model/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_TESTS))
MODEL_CLI_OBJ  := $(MODEL_BUILD)/obj/cli/router_model_main.o
MODEL_DPI_OBJ  := $(MODEL_BUILD)/obj/dpi/router_model_dpi.o

.PHONY: model-build model-test

model-build: $(MODEL_BUILD)/model_tests $(MODEL_BUILD)/router_model $(MODEL_BUILD)/dpi/obj/Vdpi_smoke

$(MODEL_BUILD)/obj/%.o: model/%.cpp
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c -o $@ $<

$(MODEL_BUILD)/model_tests: $(MODEL_LIB_OBJ) $(MODEL_TEST_OBJ)
	$(MODEL_CXX) -o $@ $^

$(MODEL_BUILD)/router_model: $(MODEL_LIB_OBJ) $(MODEL_CLI_OBJ)
	$(MODEL_CXX) -o $@ $^

# the DPI check links the model objects built above
$(MODEL_BUILD)/dpi/obj/Vdpi_smoke: model/tests/dpi_smoke.sv model/dpi/router_model_dpi.svh $(MODEL_DPI_OBJ) $(MODEL_LIB_OBJ)
	@mkdir -p $(MODEL_BUILD)/dpi
	verilator --binary -j 3 -Wall --top-module dpi_smoke -Imodel/dpi -Mdir $(MODEL_BUILD)/dpi/obj \
	  model/tests/dpi_smoke.sv $(abspath $(MODEL_DPI_OBJ) $(MODEL_LIB_OBJ)) > $(MODEL_BUILD)/dpi/verilator.log 2>&1 \
	  || { tail -n 30 $(MODEL_BUILD)/dpi/verilator.log; exit 1; }

model-test: model-build
	model/tests/run_model_tests.sh $(MODEL_BUILD)

-include $(wildcard $(MODEL_BUILD)/obj/*/*.d)
