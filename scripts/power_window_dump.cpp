// Runs the bench up to +power_stop_ns and writes the netlist's net activity from time 0 to there as SAIF.
//
// Verilator's SAIF counts from the start of the run, so a window's activity is
// the difference of two runs of the same seed: one stopped at the window's
// start and one at its end (scripts/saif_window.py). A stop beyond the end of
// the bench ends with the bench, and the file's DURATION says where.

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <unistd.h>

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string found = context.commandArgsPlusMatch((name + "=").c_str());
    return found.empty() ? found : found.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    const std::string saif_file = plusarg(*context, "power_saif");
    const std::string stop_text = plusarg(*context, "power_stop_ns");
    if (saif_file.empty() || stop_text.empty()) {
        std::fprintf(stderr, "POWER FAIL: +power_saif=FILE and +power_stop_ns=TIME are both required\n");
        return 2;
    }

    // Time is counted in the precision that the model gives the context, 1 ps here.
    const auto bench = std::make_unique<Vbench>(context.get(), "");
    const double per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t stop = static_cast<uint64_t>(std::llround(std::atof(stop_text.c_str()) * per_ns));
    const auto saif = std::make_unique<VerilatedSaifC>();
    bench->trace(saif.get(), 99);
    saif->open(saif_file.c_str());

    // Every time slot is dumped once, after it settles, so a change counts
    // once however many deltas it took.
    bool finished = false;
    while (true) {
        bench->eval();
        saif->dump(context->time());
        if (context->gotFinish() || !bench->eventsPending()) {
            finished = true;
            break;
        }
        const uint64_t next = bench->nextTimeSlot();
        if (next > stop) break;
        context->time(next);
    }

    // Nothing changes before the next slot, so the values hold up to the stop.
    uint64_t end = context->time();
    if (!finished && stop > end) {
        saif->dump(stop);
        end = stop;
    }
    saif->close();
    std::printf("POWER dump %s to %.3f ns, bench %s\n", saif_file.c_str(), end / per_ns,
                finished ? "finished" : "stopped");
    std::fflush(stdout);

    if (finished) {
        bench->final();
        return 0;
    }
    // The bench is cut short: skip its final blocks and report nothing of it.
    _exit(0);
}
