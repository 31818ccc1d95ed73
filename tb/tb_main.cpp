// ============================================================================
// tb_main.cpp — Verilator driver for the timed testbench
// ============================================================================

#include <memory>

#include <verilated.h>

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

    // a testbench that runs out of events has hung, so it has no verdict
    if (!context->gotFinish()) {
        VL_PRINTF("FAIL simulation ran out of events at %s\n", context->timeunitString());
        return 2;
    }
    top->final();
    return 0;
}
