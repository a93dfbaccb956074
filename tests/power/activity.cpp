#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <string>

#include "Vrebinner_tb.h"
#include "Vrebinner_tb___024root.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static void stop(const char* message) {
    std::fprintf(stderr, "activity: %s\n", message);
    std::exit(2);
}

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string prefix = std::string{"+"} + name + "=";
    const std::string match = context->commandArgsPlusMatch(name);
    if (match.compare(0, prefix.size(), prefix) != 0 || match.size() == prefix.size()) {
        stop((prefix + "VALUE is missing").c_str());
    }
    return match.substr(prefix.size());
}

// Verilator counts a toggle for every bit that is high when the file opens, so the counts of a
// zero-length file opened at the same instant are taken off the window's.
static void remove_opening_toggles(const std::string& opening, const std::string& window,
                                   const std::string& saif) {
    std::ifstream opening_file{opening};
    std::ifstream window_file{window};
    std::ofstream saif_file{saif};
    if (!opening_file || !window_file || !saif_file) stop(("cannot rewrite " + saif).c_str());
    std::string opening_line;
    std::string window_line;
    while (std::getline(window_file, window_line)) {
        if (!std::getline(opening_file, opening_line)) stop((opening + " is shorter than " + window).c_str());
        const size_t window_count = window_line.rfind("(TC ");
        const size_t opening_count = opening_line.rfind("(TC ");
        if (window_count == std::string::npos) {
            if (window_line.compare(0, 10, "(DURATION ") != 0 && window_line != opening_line) {
                stop(("the opening and window files differ at: " + window_line).c_str());
            }
            saif_file << window_line << '\n';
            continue;
        }
        if (opening_count == std::string::npos
            || window_line.compare(0, window_line.find(" (T0 "), opening_line, 0, opening_line.find(" (T0 ")) != 0) {
            stop(("the opening and window files differ at: " + window_line).c_str());
        }
        const uint64_t toggles = std::stoull(window_line.substr(window_count + 4));
        const uint64_t opening_toggles = std::stoull(opening_line.substr(opening_count + 4));
        if (opening_toggles > toggles) stop(("negative toggle count at: " + window_line).c_str());
        saif_file << window_line.substr(0, window_count) << "(TC " << toggles - opening_toggles << "))\n";
    }
    if (std::getline(opening_file, opening_line)) stop((opening + " is longer than " + window).c_str());
    if (!saif_file) stop(("cannot write " + saif).c_str());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string saif = plusarg(context.get(), "activity_saif");

    auto top = std::make_unique<Vrebinner_tb>(context.get());
    if (context->timeprecision() != -12) stop("the model's time precision is not 1 ps");
    auto opening = std::make_unique<VerilatedSaifC>();
    auto trace = std::make_unique<VerilatedSaifC>();
    top->trace(opening.get(), 99);
    top->trace(trace.get(), 99);
    Vrebinner_tb___024root* root = top->rootp;

    // The bench raises activity_window at a core sample and lowers it at a later one. Saif times are
    // relative to the rise, so the file's duration is the window's.
    uint64_t from = 0;
    uint64_t to = 0;
    uint64_t cycles = 0;
    uint64_t beats = 0;
    uint64_t fills = 0;
    bool clock = false;
    bool transfer = false;
    int fill_words = 0;
    bool open = false;
    top->eval();
    while (true) {
        if (context->gotFinish() || !top->eventsPending()) {
            stop(open ? "the run ended before its activity window closed"
                      : "the run ended before its activity window opened");
        }
        context->time(top->nextTimeSlot());
        top->eval();
        const bool window = root->rebinner_tb__DOT__activity_window;
        if (!open && window) {
            from = context->time();
            opening->open((saif + ".opening").c_str());
            trace->open((saif + ".window").c_str());
            if (!opening->isOpen() || !trace->isOpen()) stop(("cannot write " + saif).c_str());
            opening->dump(0);
            opening->close();
            trace->dump(0);
            open = true;
        } else if (open) {
            trace->dump(context->time() - from);
            if (!window) {
                to = context->time();
                break;
            }
        }

        // cycles, output beats and fill words accepted at rising core_clk edges in the window
        const bool clock_now = root->rebinner_tb__DOT__core_clk;
        if (open && clock_now && !clock) {
            cycles++;
            if (transfer) beats++;
            fills += fill_words;
        }
        clock = clock_now;
        transfer = root->rebinner_tb__DOT__out_valid && root->rebinner_tb__DOT__out_ready;
        fill_words = (root->rebinner_tb__DOT__fill_valid[0] && root->rebinner_tb__DOT__fill_ready[0])
                     + (root->rebinner_tb__DOT__fill_valid[1] && root->rebinner_tb__DOT__fill_ready[1]);
    }
    trace->close();
    remove_opening_toggles(saif + ".opening", saif + ".window", saif);
    std::remove((saif + ".opening").c_str());
    std::remove((saif + ".window").c_str());

    std::printf("ACTIVITY window %.3f %.3f ns cycles %" PRIu64 " beats %" PRIu64 " fills %" PRIu64 " saif %s\n",
                from / 1000.0, to / 1000.0, cycles, beats, fills, saif.c_str());
    return 0;
}
