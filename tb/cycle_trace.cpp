// the cell models report each change of their outputs, the bench the clk_core edges and each
// memory port's enables at its clock edge; the table of scripts/cycle_trace.py gives the
// charge that each transition draws and the region it is drawn in

#include "Vtrace.h"
#include "svdpi.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

struct Share {
    uint32_t cell;
    float rise;
    float fall;
};

struct TablePin {
    uint32_t first;
    uint32_t count;
    int32_t flag;
    std::string instance;
    uint32_t output;
};

struct Port {
    uint32_t cell;
    float charge[8];
    std::string label;
};

struct Flag {
    std::string label;
    int edge;  // 1 rise, 0 fall, 2 both
};

struct Worst {
    double charge;
    int64_t cycle;
};

struct Trace {
    std::vector<std::string> groups;
    std::vector<std::string> cells;
    std::vector<uint32_t> group_of;
    std::vector<Share> shares;
    std::vector<TablePin> table_pins;
    std::vector<Flag> flags;
    std::vector<Port> ports;
    std::unordered_map<std::string, std::vector<std::pair<uint32_t, uint32_t>>> by_instance;
    std::string scope = "bench.dut.";
    std::string output;
    size_t keep = 5;

    // pins as the models registered them
    std::vector<int32_t> pin_table;
    std::vector<uint32_t> pin_calls;
    std::vector<uint8_t> pin_value;
    std::vector<uint32_t> slot_pins;
    std::vector<uint64_t> pin_transitions;
    std::vector<std::string> unknown;
    uint64_t registered = 0;
    std::vector<uint8_t> instance_seen;

    // the slot and the cycle
    bool slot_rise = false;
    bool slot_fall = false;
    std::vector<std::pair<uint32_t, uint32_t>> slot_accesses;
    int64_t cycle = -1;
    int half = 0;
    uint64_t cycle_start = 0;
    uint64_t first_edge = 0;
    std::vector<double> main_charge;
    std::vector<double> fall_charge;
    std::vector<uint8_t> cell_touched;
    std::vector<uint32_t> touched;
    std::vector<uint32_t> flag_counts;
    std::vector<uint32_t> port_accesses;
    std::vector<double> total_main;
    std::vector<double> total_fall;
    uint64_t slots = 0;
    uint64_t transitions = 0;
    double precision_ns = 1e-3;

    // the worst cycles of each group and of the block, and the cells' charge in them
    std::vector<std::vector<Worst>> worst;
    std::map<int64_t, std::vector<std::pair<uint32_t, std::pair<double, double>>>> kept;
    std::map<int64_t, std::string> kept_line;
    FILE* cycles_file = nullptr;
};

Trace trace;

[[noreturn]] void fail(const std::string& message) {
    std::fprintf(stderr, "cycle trace: ERROR: %s\n", message.c_str());
    std::exit(2);
}

std::vector<std::string> split(const std::string& line, char mark) {
    std::vector<std::string> words;
    std::string word;
    std::istringstream stream(line);
    while (std::getline(stream, word, mark)) words.push_back(word);
    return words;
}

void load(const std::string& path) {
    std::ifstream file(path);
    if (!file) fail(path + ": no such file");
    std::string line;
    size_t number = 0;
    bool headed = false;
    while (std::getline(file, line)) {
        number++;
        if (line.empty() || line[0] == '#') continue;
        auto words = split(line, '\t');
        auto bad = [&]() { fail(path + ":" + std::to_string(number) + ": line not understood"); };
        if (!headed) {
            if (words.size() != 2 || words[0] != "cycle-trace-table") bad();
            headed = true;
            continue;
        }
        const std::string& kind = words[0];
        if (kind == "group" && words.size() == 3) {
            if (std::stoul(words[1]) != trace.groups.size()) bad();
            trace.groups.push_back(words[2]);
        } else if (kind == "cell" && words.size() == 4) {
            if (std::stoul(words[1]) != trace.cells.size()) bad();
            uint32_t group = std::stoul(words[2]);
            if (group >= trace.groups.size()) bad();
            trace.group_of.push_back(group);
            trace.cells.push_back(words[3]);
        } else if (kind == "flag" && words.size() == 4) {
            if (std::stoul(words[1]) != trace.flags.size()) bad();
            int edge = words[3] == "rise" ? 1 : words[3] == "fall" ? 0 : words[3] == "any" ? 2 : -1;
            if (edge < 0) bad();
            trace.flags.push_back({words[2], edge});
        } else if (kind == "pin" && words.size() == 5) {
            TablePin pin;
            pin.instance = words[1];
            pin.output = std::stoul(words[2]);
            pin.flag = words[3] == "-" ? -1 : std::stoi(words[3]);
            if (pin.flag >= static_cast<int32_t>(trace.flags.size())) bad();
            pin.first = trace.shares.size();
            if (words[4] != "-") {
                for (const auto& item : split(words[4], ';')) {
                    auto parts = split(item, ':');
                    if (parts.size() != 3) bad();
                    uint32_t cell = std::stoul(parts[0]);
                    if (cell >= trace.cells.size()) bad();
                    trace.shares.push_back({cell, std::stof(parts[1]), std::stof(parts[2])});
                }
            }
            pin.count = trace.shares.size() - pin.first;
            trace.by_instance[pin.instance].push_back({pin.output, static_cast<uint32_t>(trace.table_pins.size())});
            trace.table_pins.push_back(pin);
        } else if (kind == "port" && words.size() == 5) {
            if (std::stoul(words[1]) != trace.ports.size()) bad();
            Port port;
            port.cell = std::stoul(words[2]);
            if (port.cell >= trace.cells.size()) bad();
            auto charges = split(words[3], ',');
            if (charges.size() != 8) bad();
            for (int state = 0; state < 8; state++) port.charge[state] = std::stof(charges[state]);
            port.label = words[4];
            trace.ports.push_back(port);
        } else {
            bad();
        }
    }
    if (!headed || trace.groups.empty() || trace.cells.empty() || trace.table_pins.empty()) fail(path + ": an empty table");
    size_t cells = trace.cells.size();
    trace.main_charge.assign(cells, 0.0);
    trace.fall_charge.assign(cells, 0.0);
    trace.total_main.assign(cells, 0.0);
    trace.total_fall.assign(cells, 0.0);
    trace.cell_touched.assign(cells, 0);
    trace.flag_counts.assign(trace.flags.size(), 0);
    trace.port_accesses.assign(trace.ports.size(), 0);
    trace.pin_transitions.assign(trace.table_pins.size(), 0);
    trace.instance_seen.assign(trace.table_pins.size(), 0);
    trace.worst.assign(trace.groups.size() + 1, {});
}

void add(uint32_t cell, double charge) {
    if (!trace.cell_touched[cell]) {
        trace.cell_touched[cell] = 1;
        trace.touched.push_back(cell);
    }
    (trace.half ? trace.fall_charge : trace.main_charge)[cell] += charge;
}

void open_cycles() {
    std::string path = trace.output + "/cycles.tsv";
    trace.cycles_file = std::fopen(path.c_str(), "w");
    if (!trace.cycles_file) fail(path + ": cannot be written");
    std::fprintf(trace.cycles_file, "cycle\tstart_ns");
    for (const auto& group : trace.groups) std::fprintf(trace.cycles_file, "\t%s", group.c_str());
    std::fprintf(trace.cycles_file, "\tblock\tfalling");
    for (const auto& flag : trace.flags) std::fprintf(trace.cycles_file, "\t%s", flag.label.c_str());
    for (const auto& port : trace.ports) std::fprintf(trace.cycles_file, "\taccess %s", port.label.c_str());
    std::fprintf(trace.cycles_file, "\n");
}

// charges in pC, so that a region's figure reads as the drop analysis reports it
void close_cycle(bool whole) {
    std::vector<double> sums(trace.groups.size() + 1, 0.0);
    double falling = 0.0;
    for (uint32_t cell : trace.touched) {
        double charge = trace.main_charge[cell] + trace.fall_charge[cell];
        sums[trace.group_of[cell]] += charge;
        sums.back() += charge;
        falling += trace.fall_charge[cell];
        trace.total_main[cell] += trace.main_charge[cell];
        trace.total_fall[cell] += trace.fall_charge[cell];
    }
    std::string line = std::to_string(trace.cycle);
    char text[64];
    std::snprintf(text, sizeof text, "\t%.3f", trace.cycle_start * trace.precision_ns);
    line += text;
    for (double sum : sums) {
        std::snprintf(text, sizeof text, "\t%.4f", sum * 1e-3);
        line += text;
    }
    std::snprintf(text, sizeof text, "\t%.4f", falling * 1e-3);
    line += text;
    for (uint32_t count : trace.flag_counts) line += "\t" + std::to_string(count);
    for (uint32_t count : trace.port_accesses) line += "\t" + std::to_string(count);
    std::fprintf(trace.cycles_file, "%s\n", line.c_str());

    bool wanted = false;
    if (whole) {
        for (size_t group = 0; group < sums.size(); group++) {
            auto& list = trace.worst[group];
            if (list.size() < trace.keep || sums[group] > list.back().charge) {
                list.push_back({sums[group], trace.cycle});
                std::sort(list.begin(), list.end(), [](const Worst& a, const Worst& b) { return a.charge > b.charge; });
                if (list.size() > trace.keep) list.pop_back();
                wanted = true;
            }
        }
    }
    if (wanted) {
        auto& cells = trace.kept[trace.cycle];
        for (uint32_t cell : trace.touched) cells.push_back({cell, {trace.main_charge[cell], trace.fall_charge[cell]}});
        trace.kept_line[trace.cycle] = line;
        // cycles that no list holds any more are let go
        for (auto it = trace.kept.begin(); it != trace.kept.end();) {
            bool held = false;
            for (const auto& list : trace.worst)
                for (const auto& entry : list) held |= entry.cycle == it->first;
            if (held) {
                ++it;
            } else {
                trace.kept_line.erase(it->first);
                it = trace.kept.erase(it);
            }
        }
    }
    for (uint32_t cell : trace.touched) {
        trace.main_charge[cell] = 0.0;
        trace.fall_charge[cell] = 0.0;
        trace.cell_touched[cell] = 0;
    }
    trace.touched.clear();
    std::fill(trace.flag_counts.begin(), trace.flag_counts.end(), 0);
    std::fill(trace.port_accesses.begin(), trace.port_accesses.end(), 0);
}

// every change that a slot settles on counts once; a pin that changes and changes back in
// one slot has made no transition
void close_slot(uint64_t time) {
    trace.slots++;
    if (trace.slot_rise) {
        if (trace.cycle >= 0) close_cycle(true);
        else trace.first_edge = time;
        trace.cycle++;
        trace.cycle_start = time;
        trace.half = 0;
    }
    if (trace.slot_fall && trace.cycle >= 0) trace.half = 1;
    trace.slot_rise = trace.slot_fall = false;
    bool counting = trace.cycle >= 0;
    for (const auto& access : trace.slot_accesses) {
        const Port& port = trace.ports[access.first];
        if (!counting) continue;
        double charge = port.charge[access.second & 7];
        if (charge > 0) add(port.cell, charge);
        if ((access.second & 4) && (access.second & 3)) trace.port_accesses[access.first]++;
    }
    trace.slot_accesses.clear();
    for (uint32_t pin : trace.slot_pins) {
        uint32_t calls = trace.pin_calls[pin];
        trace.pin_calls[pin] = 0;
        int32_t entry = trace.pin_table[pin];
        if (!(calls & 1) || entry < 0 || !counting) continue;
        bool rise = trace.pin_value[pin];
        const TablePin& table_pin = trace.table_pins[entry];
        trace.pin_transitions[entry]++;
        trace.transitions++;
        for (uint32_t index = table_pin.first; index < table_pin.first + table_pin.count; index++) {
            const Share& share = trace.shares[index];
            add(share.cell, rise ? share.rise : share.fall);
        }
        if (table_pin.flag >= 0) {
            int edge = trace.flags[table_pin.flag].edge;
            if (edge == 2 || edge == static_cast<int>(rise)) trace.flag_counts[table_pin.flag]++;
        }
    }
    trace.slot_pins.clear();
}

void write_results(uint64_t end, bool finished) {
    std::string path = trace.output + "/cells.tsv";
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file) fail(path + ": cannot be written");
    std::fprintf(file, "instance\tgroup\tmain_pc\tfalling_pc\n");
    for (size_t cell = 0; cell < trace.cells.size(); cell++)
        std::fprintf(file, "%s\t%s\t%.6g\t%.6g\n", trace.cells[cell].c_str(), trace.groups[trace.group_of[cell]].c_str(),
                     trace.total_main[cell] * 1e-3, trace.total_fall[cell] * 1e-3);
    std::fclose(file);

    path = trace.output + "/pins.tsv";
    file = std::fopen(path.c_str(), "w");
    if (!file) fail(path + ": cannot be written");
    std::fprintf(file, "instance\toutput\ttransitions\n");
    for (size_t pin = 0; pin < trace.table_pins.size(); pin++)
        std::fprintf(file, "%s\t%u\t%llu\n", trace.table_pins[pin].instance.c_str(), trace.table_pins[pin].output,
                     static_cast<unsigned long long>(trace.pin_transitions[pin]));
    std::fclose(file);

    path = trace.output + "/worst.tsv";
    file = std::fopen(path.c_str(), "w");
    if (!file) fail(path + ": cannot be written");
    std::fprintf(file, "cycle\tinstance\tmain_fc\tfalling_fc\n");
    for (const auto& entry : trace.kept) {
        std::fprintf(file, "# %s\n", trace.kept_line[entry.first].c_str());
        for (const auto& cell : entry.second)
            std::fprintf(file, "%lld\t%s\t%.6g\t%.6g\n", static_cast<long long>(entry.first), trace.cells[cell.first].c_str(),
                         cell.second.first, cell.second.second);
    }
    std::fclose(file);

    size_t missing = 0;
    std::string example;
    for (size_t pin = 0; pin < trace.table_pins.size(); pin++) {
        if (!trace.instance_seen[pin]) {
            if (!missing) example = trace.table_pins[pin].instance;
            missing++;
        }
    }
    path = trace.output + "/summary.txt";
    file = std::fopen(path.c_str(), "w");
    if (!file) fail(path + ": cannot be written");
    std::fprintf(file, "first edge %.3f ns\nend %.3f ns\ncycles %lld\nslots %llu\ntransitions %llu\n",
                 trace.first_edge * trace.precision_ns, end * trace.precision_ns, static_cast<long long>(trace.cycle),
                 static_cast<unsigned long long>(trace.slots), static_cast<unsigned long long>(trace.transitions));
    std::fprintf(file, "model pins %llu; models with no table line %zu\n", static_cast<unsigned long long>(trace.registered),
                 trace.unknown.size());
    std::fprintf(file, "table pins that no model registered %zu%s%s\n", missing, missing ? ", such as " : "", example.c_str());
    if (finished && !missing) std::fprintf(file, "complete\n");
    std::fclose(file);
    if (missing) fail(std::to_string(missing) + " pins of the table belong to no model, such as " + example);
}

}  // namespace

extern "C" unsigned cycle_trace_cell(const char* path, unsigned outputs) {
    std::string name(path);
    size_t at = name.find(trace.scope);
    if (at == std::string::npos) fail(name + " lies outside " + trace.scope);
    name = name.substr(at + trace.scope.size());
    if (!name.empty() && name[0] == '\\') name = name.substr(1);
    while (!name.empty() && name.back() == ' ') name.pop_back();
    unsigned base = trace.pin_table.size();
    trace.pin_table.resize(base + outputs, -1);
    trace.pin_calls.resize(base + outputs, 0);
    trace.pin_value.resize(base + outputs, 0);
    trace.registered += outputs;
    auto found = trace.by_instance.find(name);
    if (found == trace.by_instance.end()) {
        trace.unknown.push_back(name);
        return base;
    }
    for (const auto& entry : found->second) {
        if (entry.first >= outputs) fail(name + ": the table names output " + std::to_string(entry.first) + " of " +
                                         std::to_string(outputs));
        trace.pin_table[base + entry.first] = entry.second;
        trace.instance_seen[entry.second] = 1;
    }
    return base;
}

extern "C" void cycle_trace_toggle(unsigned pin, svBit value) {
    if (!trace.pin_calls[pin]++) trace.slot_pins.push_back(pin);
    trace.pin_value[pin] = value;
}

extern "C" void cycle_trace_edge(svBit rising) {
    if (rising) trace.slot_rise = true;
    else trace.slot_fall = true;
}

extern "C" void cycle_trace_access(unsigned port, unsigned state) {
    if (port >= trace.ports.size()) fail("memory port " + std::to_string(port) + " is in no table line");
    trace.slot_accesses.push_back({port, state});
}

int main(int argc, char** argv) {
    VerilatedContext context;
    context.commandArgs(argc, argv);
    auto plusarg = [&](const char* name) -> std::string {
        std::string head = std::string(name) + "=";
        const char* match = context.commandArgsPlusMatch(head.c_str());
        if (!match || !*match) return "";
        return std::string(match).substr(head.size() + 1);
    };
    std::string table = plusarg("cycle_table");
    trace.output = plusarg("cycle_output");
    if (table.empty() || trace.output.empty()) fail("+cycle_table=FILE and +cycle_output=DIR are needed");
    if (!plusarg("cycle_keep").empty()) trace.keep = std::stoul(plusarg("cycle_keep"));
    if (!plusarg("cycle_scope").empty()) trace.scope = plusarg("cycle_scope");
    load(table);
    open_cycles();
    int precision = context.timeprecision();
    trace.precision_ns = 1.0;
    for (int step = precision; step < -9; step++) trace.precision_ns /= 10.0;

    Vtrace model{&context};
    while (!context.gotFinish()) {
        uint64_t time = context.time();
        model.eval();
        close_slot(time);
        if (!model.eventsPending()) break;
        context.time(model.nextTimeSlot());
    }
    uint64_t end = context.time();
    model.final();
    // the cycle that $finish cut short is kept in the totals, not among the worst
    if (trace.cycle >= 0) close_cycle(false);
    std::fclose(trace.cycles_file);
    write_results(end, context.gotFinish());
    return 0;
}
