// Gate-level workload run with a VCD for each power window

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vadm_tb.h"

struct Window {
    std::string path;
    uint64_t start;
    uint64_t end;
    bool opened;
    bool closed;
};

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    context->traceEverOn(true);
    auto top = std::make_unique<Vadm_tb>(context.get());
    auto trace = std::make_unique<VerilatedVcdC>();
    top->trace(trace.get(), 99);

    // Windows come as +vcd_window=PATH,START_NS,END_NS, counted in the precision that the model sets
    std::vector<Window> windows;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        const std::string key = "+vcd_window=";
        if (arg.compare(0, key.size(), key) != 0) {
            continue;
        }
        std::string value = arg.substr(key.size());
        size_t first = value.find(',');
        size_t second = value.find(',', first + 1);
        if (first == std::string::npos || second == std::string::npos) {
            std::fprintf(stderr, "power-harness: unreadable %s\n", arg.c_str());
            return 2;
        }
        double start_ns = std::atof(value.substr(first + 1, second - first - 1).c_str());
        double end_ns = std::atof(value.substr(second + 1).c_str());
        double scale = 1.0;
        for (int digits = context->timeprecision(); digits < -9; ++digits) {
            scale *= 10.0;
        }
        windows.push_back({value.substr(0, first), static_cast<uint64_t>(start_ns * scale + 0.5),
                           static_cast<uint64_t>(end_ns * scale + 0.5), false, false});
    }
    if (context->timeprecision() > -9) {
        std::fprintf(stderr, "power-harness: time precision 1e%d s is coarser than 1 ns\n", context->timeprecision());
        return 2;
    }
    Window* active = nullptr;

    // Step through the time slots, opening and closing each window's dump on its edges
    while (!context->gotFinish()) {
        top->eval();
        uint64_t now = context->time();
        if (active && now >= active->end) {
            trace->dump(active->end);
            trace->close();
            active->closed = true;
            std::printf("power-harness: closed %s at %llu\n", active->path.c_str(),
                        static_cast<unsigned long long>(now));
            active = nullptr;
        }
        if (!active) {
            for (auto& window : windows) {
                if (!window.opened && now >= window.start) {
                    trace->open(window.path.c_str());
                    window.opened = true;
                    active = &window;
                    std::printf("power-harness: opened %s at %llu\n", window.path.c_str(),
                                static_cast<unsigned long long>(now));
                    break;
                }
            }
        }
        if (active) {
            trace->dump(now);
        }
        if (!top->eventsPending()) {
            break;
        }
        uint64_t next = top->nextTimeSlot();
        if (active && next > active->end) {
            next = active->end;
        }
        for (auto& window : windows) {
            if (!window.opened && window.start > now && window.start < next) {
                next = window.start;
            }
        }
        context->time(next);
    }
    if (active) {
        trace->close();
        std::printf("power-harness: the run ended inside window %s\n", active->path.c_str());
        return 3;
    }
    top->final();
    for (auto& window : windows) {
        if (!window.closed) {
            std::printf("power-harness: window %s was never reached\n", window.path.c_str());
            return 3;
        }
    }
    return 0;
}
