#include <cstdio>
#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vmemc_tb.h"
#include "Vmemc_tb__Dpi.h"

static int window_request = -1;

void activity_window_edge(int open) { window_request = open; }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const char* argument = context->commandArgsPlusMatch("saif=");
    std::string saif_name = argument[0] ? std::string(argument).substr(6) : "activity.saif";
    const std::unique_ptr<Vmemc_tb> top{new Vmemc_tb{context.get(), ""}};

    // the dump's time starts at the window's first edge, so that its duration is the window's
    VerilatedSaifC* saif = nullptr;
    uint64_t origin = 0;
    int windows = 0;
    while (!context->gotFinish()) {
        top->eval();
        if (window_request == 1 && !saif) {
            saif = new VerilatedSaifC;
            top->trace(saif, 99);
            origin = context->time();
            saif->open(saif_name.c_str());
            std::printf("ACTIVITY window opens at %.1f ns\n", origin / 1000.0);
        }
        if (saif) saif->dump(context->time() - origin);
        if (window_request == 0 && saif) {
            saif->close();
            delete saif;
            saif = nullptr;
            window_request = -1;
            windows++;
            std::printf("ACTIVITY window closes at %.1f ns, %.1f ns long\n", context->time() / 1000.0,
                        (context->time() - origin) / 1000.0);
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (saif) {
        saif->close();
        std::printf("ACTIVITY window never closed\n");
        return 1;
    }
    return windows == 1 ? 0 : 1;
}
