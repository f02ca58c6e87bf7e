// Coverage bench main

#include "verilated.h"
#include "verilated_cov.h"
#include "Vbench.h"

#include <memory>

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);

    // Keep a count per instance. The default sums every instance of a module,
    // which would mix the lanes' ring nodes with the top's own one.
    context->coveragep()->forcePerInstance(true);

    const std::unique_ptr<Vbench> bench{new Vbench{context.get(), ""}};

    // Run until $finish
    while (!context->gotFinish()) {
        bench->eval();
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (!context->gotFinish()) VL_PRINTF("coverage: bench stopped without $finish\n");

    bench->final();
    context->coveragep()->write();
    return context->gotFinish() ? 0 : 1;
}
