// Activity capture for the workload run

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vspc_tb.h"

struct Window {
    std::string name;
    uint64_t start;
    uint64_t end;
};

// Read +activity_windows=NAME:START_PS:END_PS,... and +activity_dir=DIR
static std::vector<Window> read_windows(VerilatedContext* context, std::string& folder) {
    std::vector<Window> windows;
    const std::string windows_arg = context->commandArgsPlusMatch("activity_windows=");
    const std::string folder_arg = context->commandArgsPlusMatch("activity_dir=");
    if (windows_arg.empty() || folder_arg.empty()) {
        std::fprintf(stderr, "activity: +activity_windows= and +activity_dir= are needed\n");
        std::exit(2);
    }
    folder = folder_arg.substr(folder_arg.find('=') + 1);
    std::stringstream list(windows_arg.substr(windows_arg.find('=') + 1));
    std::string item;
    while (std::getline(list, item, ',')) {
        Window window;
        char name[64];
        unsigned long long start = 0;
        unsigned long long end = 0;
        if (std::sscanf(item.c_str(), "%63[^:]:%llu:%llu", name, &start, &end) != 3 || end <= start) {
            std::fprintf(stderr, "activity: bad window '%s'\n", item.c_str());
            std::exit(2);
        }
        window.name = name;
        window.start = start;
        window.end = end;
        if (!windows.empty() && window.start < windows.back().end) {
            std::fprintf(stderr, "activity: window %s overlaps the one before\n", name);
            std::exit(2);
        }
        windows.push_back(window);
    }
    return windows;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    std::string folder;
    const std::vector<Window> windows = read_windows(context.get(), folder);
    auto top = std::make_unique<Vspc_tb>(context.get(), "");

    // Two dumps per window: the probe holds only the values at the start. The window dump counts a toggle for
    // every bit that is high when it opens, and the probe gives those toggles back to the post-processing. Each
    // dump is opened once, because the simulator's SAIF writer cannot be opened again after it is closed.
    std::vector<std::unique_ptr<VerilatedSaifC>> probes;
    std::vector<std::unique_ptr<VerilatedSaifC>> dumps;
    for (size_t count = 0; count < windows.size(); count++) {
        probes.push_back(std::make_unique<VerilatedSaifC>());
        dumps.push_back(std::make_unique<VerilatedSaifC>());
        top->trace(probes.back().get(), 99);
        top->trace(dumps.back().get(), 99);
    }

    size_t index = 0;
    bool open = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (index < windows.size()) {
            const Window& window = windows[index];
            if (!open && now == window.start) {
                probes[index]->open((folder + "/" + window.name + "_probe.saif").c_str());
                probes[index]->dump(now);
                probes[index]->close();
                dumps[index]->open((folder + "/" + window.name + "_raw.saif").c_str());
                dumps[index]->dump(now);
                open = true;
                std::printf("activity: window %s opened at %llu ps\n", window.name.c_str(),
                            static_cast<unsigned long long>(now));
            } else if (open) {
                dumps[index]->dump(now);
                if (now == window.end) {
                    dumps[index]->close();
                    open = false;
                    index++;
                    std::printf("activity: window %s closed at %llu ps\n", window.name.c_str(),
                                static_cast<unsigned long long>(now));
                }
            }
        }
        if (!top->eventsPending()) break;

        // Stop exactly on the next window edge
        uint64_t next = top->nextTimeSlot();
        if (index < windows.size()) {
            const uint64_t edge = open ? windows[index].end : windows[index].start;
            if (edge > now && edge < next) next = edge;
        }
        context->time(next);
    }
    top->final();
    if (open || index != windows.size()) {
        std::fprintf(stderr, "activity: the run ended with %zu of %zu windows closed\n", index, windows.size());
        return 3;
    }
    return 0;
}
