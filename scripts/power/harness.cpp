#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static const char* plusarg(int argc, char** argv, const char* name) {
    size_t length = std::strlen(name);
    for (int i = 1; i < argc; i++) {
        if (std::strncmp(argv[i], name, length) == 0) return argv[i] + length;
    }
    return nullptr;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get(), "grunion_vru_tb");

    // DUMP WINDOW
    const char* path = plusarg(argc, argv, "+vcd=");
    const char* from_text = plusarg(argc, argv, "+vcd_from_ns=");
    const char* to_text = plusarg(argc, argv, "+vcd_to_ns=");
    if (path && (!from_text || !to_text)) {
        std::fprintf(stderr, "harness: +vcd needs +vcd_from_ns and +vcd_to_ns\n");
        return 2;
    }
    double units_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    uint64_t from = path ? uint64_t(std::atof(from_text) * units_per_ns + 0.5) : 0;
    uint64_t to = path ? uint64_t(std::atof(to_text) * units_per_ns + 0.5) : 0;
    if (path && to <= from) {
        std::fprintf(stderr, "harness: empty dump window\n");
        return 2;
    }

    // Both window edges get a dump of their own, even with no event there, so
    // that the file spans exactly the window that the power tool divides by.
    std::unique_ptr<VerilatedVcdC> trace;
    if (path) {
        trace = std::make_unique<VerilatedVcdC>();
        top->trace(trace.get(), 99);
    }
    bool dumped_last = false;
    while (!context->gotFinish()) {
        top->eval();
        uint64_t now = context->time();
        if (trace && !trace->isOpen() && !dumped_last && now >= from) trace->open(path);
        if (trace && trace->isOpen()) {
            trace->dump(now);
            if (now >= to) {
                trace->close();
                dumped_last = true;
            }
        }
        if (!top->eventsPending()) break;
        uint64_t next = top->nextTimeSlot();
        if (trace && !trace->isOpen() && !dumped_last && next > from) next = from;
        if (trace && trace->isOpen() && next > to) next = to;
        context->time(next);
    }
    top->final();

    if (path && !dumped_last) {
        std::fprintf(stderr, "harness: the run ended at %llu before the dump window closed at %llu\n",
                     (unsigned long long)context->time(), (unsigned long long)to);
        if (trace->isOpen()) trace->close();
        return 3;
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "harness: no events left before $finish\n");
        return 3;
    }
    return 0;
}
