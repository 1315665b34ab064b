// Gate-level bench run that writes one SAIF per window: +saif_windows=NAME:FROM_NS:TO_NS,... +saif_folder=DIR

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vpcu_tb.h"

struct Window {
    std::string name;
    double from_ns;
    double to_ns;
    uint64_t from;
    uint64_t to;
    uint64_t first;
    uint64_t last;
};

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string found = context->commandArgsPlusMatch(name);
    return found.empty() ? found : found.substr(std::strlen(name) + 1);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpcu_tb> top{new Vpcu_tb{context.get(), ""}};

    // Windows, in time order
    const double per_ns = std::pow(10.0, -9 - context->timeprecision());
    const std::string folder = plusarg(context.get(), "saif_folder=");
    std::vector<Window> windows;
    std::stringstream list{plusarg(context.get(), "saif_windows=")};
    std::string entry;
    while (std::getline(list, entry, ',')) {
        Window window{};
        char name[64];
        if (std::sscanf(entry.c_str(), "%63[^:]:%lf:%lf", name, &window.from_ns, &window.to_ns) != 3
            || window.to_ns <= window.from_ns
            || (!windows.empty() && window.from_ns < windows.back().to_ns)) {
            std::fprintf(stderr, "unreadable or overlapping SAIF window '%s'\n", entry.c_str());
            return 2;
        }
        window.name = name;
        window.from = std::llround(window.from_ns * per_ns);
        window.to = std::llround(window.to_ns * per_ns);
        windows.push_back(window);
    }
    if (windows.empty() || folder.empty()) {
        std::fprintf(stderr, "no SAIF windows: +saif_windows=NAME:FROM_NS:TO_NS,... +saif_folder=DIR\n");
        return 2;
    }

    // A trace is attached when its window opens and dumped with times from
    // the window's start, so that the SAIF's duration is the window's.
    std::unique_ptr<VerilatedSaifC> saif;
    size_t open = 0;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!saif && open < windows.size() && now >= windows[open].from) {
            saif.reset(new VerilatedSaifC);
            top->trace(saif.get(), 99);
            saif->open((folder + "/" + windows[open].name + ".saif").c_str());
            windows[open].first = now;
        }
        if (saif) {
            saif->dump(now - windows[open].first);
            windows[open].last = now;
        }
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (saif && next >= windows[open].to) {
            saif->close();
            saif.reset();
            open++;
        }
        context->time(next);
    }
    top->final();

    for (size_t index = 0; index < windows.size(); index++) {
        if (index < open) {
            std::printf("SAIF %s from %.3f to %.3f ns\n", windows[index].name.c_str(), windows[index].first / per_ns,
                        windows[index].last / per_ns);
        } else {
            std::printf("SAIF %s not written, the run ended first\n", windows[index].name.c_str());
        }
    }
    return open == windows.size() ? 0 : 2;
}
