// Gate-level replay of a recorded chip bench run, traced as SAIF over one window
//
// The chip bench's timed initial blocks stop Verilator's tracer with an internal error, so the netlists run
// here without the bench. The bench is open loop (its stimulus follows its script and clocks, never the chip's
// outputs), so replaying the pin values that pin_record.sv wrote at RTL gives the same run. The TX pins are
// compared with the RTL run's up to the window's end, and any difference fails the replay.

#include "Vtuberose.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

namespace {

struct Inputs {
    uint64_t time;
    unsigned core_clk, scan_clk, reset_n, scan_en, test_mode, adc_dclk, adc_fs, adc_d, host_clk, host_vld,
        host_d, tach;
};

struct Outputs {
    uint64_t time;
    unsigned tx_clk, tx_vld, tx_d;
    bool same_pins(const Outputs& other) const {
        return tx_clk == other.tx_clk && tx_vld == other.tx_vld && tx_d == other.tx_d;
    }
};

[[noreturn]] void fail(const std::string& message) {
    std::printf("REPLAY FAIL: %s\n", message.c_str());
    std::exit(1);
}

// Lines sharing a time collapse into the last one, which holds the values the time step ends with
std::vector<Inputs> read_inputs(const std::string& name) {
    FILE* file = std::fopen(name.c_str(), "r");
    if (!file) fail("no " + name);
    std::vector<Inputs> events;
    char line[256];
    while (std::fgets(line, sizeof line, file)) {
        Inputs e{};
        if (std::sscanf(line, "%" SCNu64 " %x %x %x %x %x %x %x %x %x %x %x %x", &e.time, &e.core_clk,
                        &e.scan_clk, &e.reset_n, &e.scan_en, &e.test_mode, &e.adc_dclk, &e.adc_fs, &e.adc_d,
                        &e.host_clk, &e.host_vld, &e.host_d, &e.tach)
            != 13)
            fail("cannot read " + name + ": " + line);
        if (!events.empty() && e.time < events.back().time) fail("time runs backwards in " + name);
        if (!events.empty() && e.time == events.back().time)
            events.back() = e;
        else
            events.push_back(e);
    }
    std::fclose(file);
    if (events.empty()) fail(name + " is empty");
    return events;
}

// Only the changes of value count, so both runs' lists compare one to one
std::vector<Outputs> read_outputs(const std::string& name, uint64_t until) {
    FILE* file = std::fopen(name.c_str(), "r");
    if (!file) fail("no " + name);
    std::vector<Outputs> changes;
    Outputs last{0, 0, 0, 0};
    std::vector<Outputs> steps;
    char line[256];
    while (std::fgets(line, sizeof line, file)) {
        Outputs o{};
        if (std::sscanf(line, "%" SCNu64 " %x %x %x", &o.time, &o.tx_clk, &o.tx_vld, &o.tx_d) != 4)
            fail("cannot read " + name + ": " + line);
        if (o.time > until) break;
        if (!steps.empty() && steps.back().time == o.time)
            steps.back() = o;
        else
            steps.push_back(o);
    }
    std::fclose(file);
    for (const Outputs& o : steps) {
        if (!o.same_pins(last)) changes.push_back(o);
        last = o;
    }
    return changes;
}

void apply(Vtuberose& chip, const Inputs& e) {
    chip.CORE_CLK = e.core_clk;
    chip.SCAN_CLK = e.scan_clk;
    chip.RESET_N = e.reset_n;
    chip.SCAN_EN = e.scan_en;
    chip.TEST_MODE = e.test_mode;
    chip.ADC_DCLK = e.adc_dclk;
    chip.ADC_FS = e.adc_fs;
    chip.ADC_D = e.adc_d;
    chip.HOST_CLK = e.host_clk;
    chip.HOST_VLD = e.host_vld;
    chip.HOST_D = e.host_d;
    chip.TACH = e.tach;
}

bool plusarg(int argc, char** argv, const char* name, std::string& value) {
    const size_t length = std::strlen(name);
    for (int i = 1; i < argc; ++i) {
        if (argv[i][0] == '+' && std::strncmp(argv[i] + 1, name, length) == 0 && argv[i][length + 1] == '=') {
            value = argv[i] + length + 2;
            return true;
        }
    }
    return false;
}

}  // namespace

int main(int argc, char** argv) {
    std::string pins, saif, from_text, to_text;
    if (!plusarg(argc, argv, "pins", pins) || !plusarg(argc, argv, "saif", saif)
        || !plusarg(argc, argv, "window_from_ns", from_text) || !plusarg(argc, argv, "window_to_ns", to_text))
        fail("+pins, +saif, +window_from_ns and +window_to_ns are needed");
    const uint64_t from = std::strtoull(from_text.c_str(), nullptr, 10) * 1000;
    const uint64_t to = std::strtoull(to_text.c_str(), nullptr, 10) * 1000;
    if (to <= from) fail("window ends before it starts");

    std::vector<Inputs> inputs = read_inputs(pins + ".in");
    std::vector<Outputs> expected = read_outputs(pins + ".out", to);
    if (inputs.back().time < to) fail("recorded run ends before the window does");

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto chip = std::make_unique<Vtuberose>(context.get(), "chip");
    auto trace = std::make_unique<VerilatedSaifC>();

    // Replay
    // The trace runs on window time, so its duration and high times are the window's own.
    std::vector<Outputs> seen;
    Outputs last{0, 0, 0, 0};
    bool tracing = false;
    size_t clock_and_data = 0;
    Inputs previous = inputs.front();
    for (const Inputs& e : inputs) {
        if (!tracing && e.time >= from) {
            chip->trace(trace.get(), 99);
            trace->open(saif.c_str());
            trace->dump(0);
            tracing = true;
            std::printf("WINDOW START %" PRIu64 "\n", from / 1000);
        }
        if (e.time > to) break;

        // A data pin that changes with a rising clock would make the replay's order differ from the bench's.
        // Data changes on falling edges, which the chip's input registers do not use.
        const bool clock_moved = (e.core_clk && !previous.core_clk) || (e.adc_dclk && !previous.adc_dclk)
                                 || (e.host_clk && !previous.host_clk) || (e.scan_clk && !previous.scan_clk);
        const bool data_moved = e.reset_n != previous.reset_n || e.adc_fs != previous.adc_fs
                                || e.adc_d != previous.adc_d || e.host_vld != previous.host_vld
                                || e.host_d != previous.host_d || e.tach != previous.tach
                                || e.scan_en != previous.scan_en || e.test_mode != previous.test_mode;
        if (clock_moved && data_moved) ++clock_and_data;
        previous = e;

        context->time(e.time);
        apply(*chip, e);
        chip->eval();
        if (tracing) trace->dump(e.time - from);

        const Outputs now{e.time, chip->TX_CLK, chip->TX_VLD, chip->TX_D};
        if (!now.same_pins(last)) seen.push_back(now);
        last = now;
    }
    if (!tracing) fail("no pin event inside the window");
    trace->dump(to - from);
    trace->close();
    std::printf("WINDOW END %" PRIu64 "\n", to / 1000);

    // Comparison with the RTL run
    size_t mismatches = 0;
    const size_t count = std::max(seen.size(), expected.size());
    for (size_t i = 0; i < count; ++i) {
        const bool both = i < seen.size() && i < expected.size();
        if (both && seen[i].time == expected[i].time && seen[i].same_pins(expected[i])) continue;
        if (++mismatches <= 5) {
            if (both)
                std::printf("ERROR TX pins at %" PRIu64 " ps: clk %u vld %u data %04x, RTL run at %" PRIu64
                            " ps: clk %u vld %u data %04x\n",
                            seen[i].time, seen[i].tx_clk, seen[i].tx_vld, seen[i].tx_d, expected[i].time,
                            expected[i].tx_clk, expected[i].tx_vld, expected[i].tx_d);
            else
                std::printf("ERROR TX change %zu exists in one run only\n", i);
        }
    }
    std::printf("NOTE %zu TX pin changes up to the window's end, %zu differ from the RTL run\n", seen.size(),
                mismatches);
    std::printf("NOTE %zu time steps move a data pin together with a rising clock\n", clock_and_data);
    chip->final();
    if (mismatches != 0) fail("gate-level TX pins differ from the RTL run");
    if (clock_and_data != 0) fail("a data pin changes together with a rising clock, so the replay order is not the bench's");
    std::printf("REPLAY PASS\n");
    return 0;
}
