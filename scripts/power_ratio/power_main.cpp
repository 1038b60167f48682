// ============================================================================
// power_main.cpp : simulation loop that writes SAIF over the window
// ============================================================================

#include <cstdio>
#include <cstring>
#include <memory>
#include <string>

#include "Vpower_bench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

namespace {
int window_request = -1;
}

extern "C" void power_window(int open) { window_request = open; }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower_bench> bench{new Vpower_bench{context.get(), ""}};

    const char* plusarg = context->commandArgsPlusMatch("saif=");
    const std::string saif_path = std::strlen(plusarg) > 6 ? plusarg + 6 : "activity.saif";
    std::unique_ptr<VerilatedSaifC> saif;
    int state = 0;
    uint64_t opened = 0;

    // Main loop
    while (!context->gotFinish()) {
        bench->eval();
        if (state == 0 && window_request == 1) {
            saif.reset(new VerilatedSaifC);
            bench->trace(saif.get(), 99);
            saif->open(saif_path.c_str());
            opened = context->time();
            state = 1;
        }
        if (state == 1) {
            saif->dump(context->time());
            if (window_request == 0) {
                saif->close();
                std::printf("POWER SAIF %s %llu %llu\n", saif_path.c_str(),
                            static_cast<unsigned long long>(opened),
                            static_cast<unsigned long long>(context->time()));
                state = 2;
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    // A window that never closed leaves no usable activity
    if (state != 2) {
        std::printf("POWER WINDOW ERROR: the window %s\n", state == 0 ? "never opened" : "never closed");
        if (saif) saif->close();
        return 1;
    }
    return 0;
}
