// ----------------------------------------------------------------------------
// bench_main.cpp : Verilator main with a windowed activity trace
// ----------------------------------------------------------------------------

#include <cstdint>
#include <cstdlib>
#include <cmath>
#include <cstring>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vbench.h"

static const char* plusarg(int argc, char** argv, const char* name) {
    const size_t length = std::strlen(name);
    for (int index = 1; index < argc; index++)
        if (argv[index][0] == '+' && std::strncmp(argv[index] + 1, name, length) == 0)
            return argv[index] + 1 + length;
    return nullptr;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), ""}};

    // Trace window
    // Times are in the context's precision (ps). The trace opens at trace_from_ns and closes at
    // trace_to_ns, both exactly, so that the activity covers the window and nothing else.
    const char* trace_file = plusarg(argc, argv, "trace_file=");
    const char* from_text  = plusarg(argc, argv, "trace_from_ns=");
    const char* to_text    = plusarg(argc, argv, "trace_to_ns=");
    const double scale     = 1e-9 / std::pow(10.0, context->timeprecision());
    uint64_t trace_from    = from_text ? static_cast<uint64_t>(std::atof(from_text) * scale) : 0;
    uint64_t trace_to      = to_text ? static_cast<uint64_t>(std::atof(to_text) * scale) : UINT64_MAX;
    std::unique_ptr<VerilatedVcdC> trace;
    bool trace_done = trace_file == nullptr;
    if (trace_file)
        context->traceEverOn(true);

    // Simulation loop
    while (!context->gotFinish()) {
        top->eval();
        if (trace && !trace_done)
            trace->dump(context->time());
        if (!top->eventsPending())
            break;
        const uint64_t next = top->nextTimeSlot();
        if (!trace_done && !trace && next > trace_from) {
            context->time(trace_from);
            trace.reset(new VerilatedVcdC);
            top->trace(trace.get(), 99);
            trace->open(trace_file);
            trace->dump(trace_from);
        }
        if (trace && !trace_done && next > trace_to) {
            trace->dump(trace_to);
            trace->close();
            trace_done = true;
        }
        context->time(next);
    }

    if (trace && !trace_done) {
        trace->close();
        VL_PRINTF("TRACE ERROR window end %s ns not reached\n", to_text ? to_text : "");
    }
    if (!trace_done && !trace)
        VL_PRINTF("TRACE ERROR window start %s ns not reached\n", from_text ? from_text : "");
    if (trace_file && trace_done)
        VL_PRINTF("TRACE written %s\n", trace_file);
    top->final();
    return 0;
}
