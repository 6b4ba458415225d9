#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vwryneck_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string prefix = "+" + name + "=";
    const std::string match = context.commandArgsPlusMatch(name.c_str());
    return match.rfind(prefix, 0) == 0 ? match.substr(prefix.size()) : std::string{};
}

// Bench time is in its precision of 1 ps.
static uint64_t picoseconds(const std::string& nanoseconds) {
    return static_cast<uint64_t>(std::atof(nanoseconds.c_str()) * 1000.0 + 0.5);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vwryneck_tb> bench{new Vwryneck_tb{context.get(), "TOP"}};

    // ACTIVITY WINDOW
    // Without +saif the run is plain, which gives the window's times for a traced run.
    const std::string file = plusarg(*context, "saif");
    const std::string start_text = plusarg(*context, "window_start_ns");
    const std::string end_text = plusarg(*context, "window_end_ns");
    if (!file.empty() && (start_text.empty() || end_text.empty())) {
        std::fprintf(stderr, "+saif needs +window_start_ns and +window_end_ns\n");
        return 2;
    }
    const uint64_t start = picoseconds(start_text);
    const uint64_t end = picoseconds(end_text);
    VerilatedSaifC saif;
    if (!file.empty()) bench->trace(&saif, 99);

    // SIMULATION
    // Trace time is counted from the window's start, so that the file's duration and
    // high times cover the window alone.
    bool tracing = false;
    bool traced = false;
    uint64_t opened = 0;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!file.empty() && !tracing && !traced && now >= start) {
            saif.open(file.c_str());
            tracing = true;
            opened = now;
        }
        if (tracing) {
            saif.dump(now - opened);
            if (now >= end) {
                saif.close();
                tracing = false;
                traced = true;
                std::printf("WINDOW traced from %.3f to %.3f ns\n", opened / 1000.0, now / 1000.0);
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    if (tracing) {
        saif.close();
        std::printf("WINDOW not closed: the run ended at %.3f ns\n", context->time() / 1000.0);
        return 3;
    }
    if (!file.empty() && !traced) {
        std::printf("WINDOW never opened\n");
        return 3;
    }
    return 0;
}
