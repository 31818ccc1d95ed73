// ============================================================================
// tb_main.cpp — Verilator driver for the timed testbench
// ============================================================================

#include <memory>

#include <verilated.h>

#ifdef TB_COVERAGE
#include <string>
#include <unistd.h>
#include <verilated_cov.h>
#endif

#include "Vtb_top.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);

    const std::unique_ptr<Vtb_top> top{new Vtb_top{context.get(), "TOP"}};

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

#ifdef TB_COVERAGE
    // cases of one variant run side by side in one folder, so each writes
    // its own data file named by case and process
    std::string name = context->commandArgsPlusMatch("case=");
    name = name.empty() ? "smoke" : name.substr(6);
    context->coveragep()->write(("coverage_" + name + "_" + std::to_string(getpid()) + ".dat").c_str());
#endif

    // a testbench that runs out of events has hung, so it has no verdict
    if (!context->gotFinish()) {
        VL_PRINTF("FAIL simulation ran out of events at %s\n", context->timeunitString());
        return 2;
    }
    top->final();
    return 0;
}
