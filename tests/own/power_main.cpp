// Verilator driver that records SAIF activity over given time windows
#include <verilated.h>
#include <verilated_saif_c.h>

#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vdpe_tb.h"

struct Window {
    std::string name;
    uint64_t start = 0;
    uint64_t end = 0;
    uint64_t opened = 0;
    uint64_t closed = 0;
    std::unique_ptr<VerilatedSaifC> saif;
    bool done = false;
};

// window arguments as +window=NAME:START_NS:END_NS
static bool parseWindow(const std::string& text, const double unitsPerNs, Window& window) {
    const size_t first = text.find(':');
    const size_t second = text.rfind(':');
    if (first == std::string::npos || second == first) return false;
    char* rest = nullptr;
    const double startNs = std::strtod(text.c_str() + first + 1, &rest);
    if (*rest != ':') return false;
    const double endNs = std::strtod(text.c_str() + second + 1, &rest);
    if (*rest != '\0' || !(endNs > startNs) || startNs < 0.0) return false;
    window.name = text.substr(0, first);
    window.start = static_cast<uint64_t>(std::llround(startNs * unitsPerNs));
    window.end = static_cast<uint64_t>(std::llround(endNs * unitsPerNs));
    return !window.name.empty();
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vdpe_tb> top{new Vdpe_tb{context.get(), "TOP"}};

    // time precision of the bench, in units per ns
    const double unitsPerNs = std::pow(10.0, -9 - context->timeprecision());

    std::string folder = ".";
    std::vector<Window> windows;
    for (int index = 1; index < argc; index++) {
        const std::string argument = argv[index];
        if (argument.rfind("+saif_dir=", 0) == 0) {
            folder = argument.substr(10);
        } else if (argument.rfind("+window=", 0) == 0) {
            windows.emplace_back();
            if (!parseWindow(argument.substr(8), unitsPerNs, windows.back())) {
                std::fprintf(stderr, "power_main: bad window %s\n", argument.c_str());
                return 2;
            }
        }
    }

    // Verilator counts a rising edge for every bit that is high at the first
    // dump, so a probe file opened and closed at the window start records that
    // state and the merge subtracts it.
    auto record = [&](uint64_t now) {
        for (Window& window : windows) {
            if (window.done) continue;
            if (!window.saif && now >= window.start) {
                VerilatedSaifC probe;
                top->trace(&probe, 99);
                probe.open((folder + "/" + window.name + ".probe.saif").c_str());
                probe.dump(now);
                probe.close();
                window.saif.reset(new VerilatedSaifC);
                top->trace(window.saif.get(), 99);
                window.saif->open((folder + "/" + window.name + ".raw.saif").c_str());
                window.opened = now;
            }
            if (window.saif) {
                window.saif->dump(now);
                if (now >= window.end) {
                    window.saif->close();
                    window.closed = now;
                    window.done = true;
                    std::printf("WINDOW %s %" PRIu64 " %" PRIu64 " %.0f\n", window.name.c_str(), window.opened,
                                window.closed, unitsPerNs);
                    std::fflush(stdout);
                }
            }
        }
    };

    while (!context->gotFinish()) {
        top->eval();
        record(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    int status = context->gotFinish() ? 0 : 3;
    for (const Window& window : windows) {
        if (!window.done) {
            std::printf("WINDOW %s not closed\n", window.name.c_str());
            status = 4;
        }
    }
    return status;
}
