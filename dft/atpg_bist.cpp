// ============================================================================
// atpg_bist.cpp : fault simulation of the at-speed BIST run
// ============================================================================

#include "atpg.h"

#include <algorithm>
#include <array>
#include <atomic>
#include <exception>
#include <fstream>
#include <iostream>
#include <map>
#include <mutex>
#include <thread>
#include <unordered_map>

namespace atpg {

namespace {

// ----------------------------------------------------------------------------
// Run plan
// ----------------------------------------------------------------------------

struct Plan {
    std::string clock, done, fail;
    std::vector<int8_t> held;                 // per PI: -1 free (unknown), else its value
    std::vector<std::pair<int, std::pair<int, int>>> pulses;  // PI, value, cycles
    std::vector<std::pair<int, int>> rises;   // PI, first cycle at 1
    int limit = 0;
};

std::vector<int> ports_matching(const std::vector<std::string>& names, const std::string& pattern) {
    std::vector<int> found;
    bool bus = pattern.size() > 3 && pattern.compare(pattern.size() - 3, 3, "[*]") == 0;
    std::string base = bus ? pattern.substr(0, pattern.size() - 2) : pattern;
    for (size_t i = 0; i < names.size(); ++i) {
        const std::string& name = names[i];
        if (!bus ? name == pattern
                 : name.size() > base.size() && name.compare(0, base.size(), base) == 0 && name.back() == ']')
            found.push_back(int(i));
    }
    return found;
}

Plan read_plan(const std::string& path, const Model& model) {
    std::ifstream file(path);
    if (!file) throw Error("cannot read BIST plan " + path);
    Plan plan;
    plan.held.assign(model.pi_names.size(), -1);
    std::string line;
    int number = 0;
    auto one_port = [&](const std::string& name, const std::string& where) {
        std::vector<int> ports = ports_matching(model.pi_names, name);
        if (ports.size() != 1) throw Error(where + ": " + name + " is not one input of the model");
        return ports[0];
    };
    while (std::getline(file, line)) {
        ++number;
        std::string where = path + ":" + std::to_string(number);
        size_t hash = line.find('#');
        if (hash != std::string::npos) line = line.substr(0, hash);
        std::vector<std::string> t = split(line);
        if (t.empty()) continue;
        if (t[0] == "clock" && t.size() == 2) {
            plan.clock = t[1];
        } else if (t[0] == "hold" && t.size() == 3 && (t[2] == "0" || t[2] == "1")) {
            std::vector<int> ports = ports_matching(model.pi_names, t[1]);
            if (ports.empty()) throw Error(where + ": hold " + t[1] + " matches no input of the model");
            for (int port : ports) plan.held[port] = int8_t(t[2][0] - '0');
        } else if (t[0] == "pulse" && t.size() == 4 && (t[2] == "0" || t[2] == "1")) {
            plan.pulses.push_back({one_port(t[1], where), {t[2][0] - '0', to_int(t[3], where)}});
        } else if (t[0] == "rise" && t.size() == 3) {
            plan.rises.push_back({one_port(t[1], where), to_int(t[2], where)});
        } else if (t[0] == "done" && t.size() == 2) {
            plan.done = t[1];
        } else if (t[0] == "fail" && t.size() == 2) {
            plan.fail = t[1];
        } else if (t[0] == "limit" && t.size() == 2) {
            plan.limit = to_int(t[1], where);
        } else {
            throw Error(where + ": unknown BIST plan line");
        }
    }
    if (plan.clock.empty() || plan.done.empty() || plan.fail.empty() || plan.limit <= 0)
        throw Error(path + ": the plan needs clock, done, fail and limit lines");
    return plan;
}

int output_index(const Model& model, const std::string& name) {
    for (size_t p = 0; p < model.po_names.size(); ++p)
        if (model.po_names[p] == name) return int(p);
    throw Error(name + " is not an output of the model");
}

std::vector<W2> inputs_at(const Plan& plan, int cycle) {
    std::vector<W2> pis(plan.held.size());
    for (size_t p = 0; p < pis.size(); ++p) pis[p] = plan.held[p] < 0 ? w_x() : w_const(plan.held[p]);
    for (auto& [port, pulse] : plan.pulses) pis[port] = w_const(cycle < pulse.second ? pulse.first : 1 - pulse.first);
    for (auto& [port, first] : plan.rises) pis[port] = w_const(cycle >= first ? 1 : 0);
    return pis;
}

std::string local_name(const std::string& name) {
    size_t slash = name.rfind('/');
    return slash == std::string::npos ? name : name.substr(slash + 1);
}

}  // namespace

// ----------------------------------------------------------------------------
// Faults that only the BIST run can reach
// ----------------------------------------------------------------------------

// Every pin of the macros, the read data legs up to the first gate with
// more than one input (the collar mux, whatever synthesis made of it), and
// that gate's pins on the test_mode net, which scan holds at 1
std::vector<uint8_t> bist_eligible(const Model& model, const Graph& graph, const FaultList& list, TestSet set) {
    std::vector<uint8_t> eligible(list.faults.size(), 0);
    const int nets = int(model.net_names.size());
    std::vector<std::vector<std::pair<int, int>>> loads(nets);
    for (size_t i = 0; i < model.instances.size(); ++i)
        for (size_t k = 0; k < model.instances[i].in.size(); ++k)
            if (model.instances[i].in[k] >= 0) loads[model.instances[i].in[k]].push_back({int(i), int(k)});
    auto mark = [&](int instance, int pin, uint8_t kind = 1) {
        for (int t = 0; t < 2; ++t) {
            int f = list.at(instance, pin, t);
            if (f >= 0) eligible[f] = std::max(eligible[f], kind);
        }
    };
    std::vector<uint8_t> test_mode(nets, 0);
    std::vector<int> tree;
    for (size_t p = 0; p < model.pi_names.size(); ++p)
        if (model.pi_names[p] == "test_mode") tree.push_back(model.pi_nets[p]), test_mode[model.pi_nets[p]] = 1;
    while (!tree.empty()) {
        int net = tree.back();
        tree.pop_back();
        for (auto [reader, pin] : loads[net]) {
            const Instance& load = model.instances[reader];
            const CellType& load_type = model.types[load.type];
            if (load_type.kind != Kind::comb || load_type.buffer < 0 || load.out[0] < 0 || test_mode[load.out[0]]) continue;
            test_mode[load.out[0]] = 1;
            tree.push_back(load.out[0]);
        }
    }
    for (size_t i = 0; i < model.instances.size(); ++i) {
        const Instance& inst = model.instances[i];
        const CellType& type = model.types[inst.type];
        if (type.kind != Kind::ram) continue;
        for (int pin = 0; pin < type.inputs + type.outputs; ++pin)
            if (set == TestSet::stuck || pin != graph.clock_pin[i]) mark(int(i), pin);
        std::vector<int> nets_left(inst.out.begin(), inst.out.end());
        while (!nets_left.empty()) {
            int net = nets_left.back();
            nets_left.pop_back();
            if (net < 0) continue;
            for (auto [reader, pin] : loads[net]) {
                const Instance& load = model.instances[reader];
                const CellType& load_type = model.types[load.type];
                mark(reader, pin);
                if (load_type.kind == Kind::comb && load_type.buffer >= 0) {
                    mark(reader, load_type.inputs);
                    nets_left.push_back(load.out[0]);
                    continue;
                }
                for (int k = 0; k < load_type.inputs; ++k)
                    if (load.in[k] >= 0 && test_mode[load.in[k]]) mark(reader, k, 2);
            }
        }
    }
    return eligible;
}

// ----------------------------------------------------------------------------
// BIST run
// ----------------------------------------------------------------------------

int bist_run(const std::string& plan_path, const std::string& model_path, TestSet set, int threads,
             const std::string& out) {
    Model model = read_model(model_path);
    Plan plan = read_plan(plan_path, model);
    Protocol protocol;
    protocol.clock = plan.clock;
    std::vector<int> clock = ports_matching(model.pi_names, plan.clock);
    if (clock.size() != 1) throw Error(plan_path + ": clock " + plan.clock + " is not one input of the model");
    protocol.clock_pi = clock[0];
    protocol.capture = plan.held;
    protocol.capture[protocol.clock_pi] = 0;
    protocol.shift.assign(model.pi_names.size(), 2);
    protocol.masked.assign(model.po_names.size(), 0);
    std::vector<std::string> report;
    Graph graph = build_graph(model, protocol, report);
    Context context;
    context.model = &model;
    context.graph = &graph;
    context.protocol = &protocol;
    context.set = set;
    context.control_of.assign(graph.nodes.size(), -1);
    const int done = model.po_nets[output_index(model, plan.done)];
    const int fail = model.po_nets[output_index(model, plan.fail)];

    // good machine: the run must end with done and without fail
    Sequencer good(context, true);
    int cycles = -1;
    for (int t = 0; t < plan.limit; ++t) {
        good.cycle(inputs_at(plan, t));
        if (good.values()[done] == w_one()) {
            cycles = t + 1;
            break;
        }
    }
    if (cycles < 0) throw Error("the good machine's BIST run does not end within " + std::to_string(plan.limit) + " cycles");
    const int margin = 4;
    for (int t = cycles; t < cycles + margin; ++t) good.cycle(inputs_at(plan, t));
    if (good.values()[fail] != w_zero() || good.values()[done] != w_one())
        throw Error("the good machine's BIST run does not pass: done and fail are not 1 and 0");
    const int run_cycles = cycles + margin;

    FaultList list = make_faults(model, set);
    std::vector<uint8_t> eligible = bist_eligible(model, graph, list, set);
    std::vector<int> faults;
    for (size_t f = 0; f < eligible.size(); ++f)
        if (eligible[f]) faults.push_back(int(f));

    // 63 faults a group, lane 0 the good machine
    const int per_group = 63;
    const int groups = int((faults.size() + per_group - 1) / per_group);
    std::vector<int> verdict(faults.size(), 0), first_cycle(faults.size(), -1);  // 0 none, 1 possible, 2 detected
    std::atomic<int> next{0};
    std::exception_ptr failure;
    std::mutex guard;
    auto work = [&]() {
        try {
            Sequencer machine(context, true);
            std::vector<Action> actions;
            for (;;) {
                int g = next++;
                if (g >= groups) break;
                std::vector<Injection> injections;
                size_t begin = size_t(g) * per_group, end = std::min(faults.size(), begin + per_group);
                for (size_t k = begin; k < end; ++k) {
                    const Fault& fault = list.faults[faults[k]];
                    fault_actions(context, fault, actions);
                    uint64_t lane = 1ull << (k - begin + 1);
                    for (const Action& action : actions)
                        injections.push_back({action.node, action.slot, action.forced_zero, fault.type, lane, w_x()});
                }
                machine.clear();
                machine.inject(injections);
                uint64_t shown = 0;
                for (int t = 0; t < run_cycles; ++t) {
                    machine.cycle(inputs_at(plan, t));
                    W2 value = machine.values()[fail];
                    uint64_t now = value.c1 & ~value.c0 & ~shown & ~1ull;
                    for (size_t k = begin; k < end; ++k)
                        if ((now >> (k - begin + 1)) & 1) first_cycle[k] = t;
                    shown |= now;
                }
                W2 value = machine.values()[fail];
                if (!(value.c0 & 1) || (value.c1 & 1)) throw Error("self-check: the good lane fails in a fault group");
                for (size_t k = begin; k < end; ++k) {
                    uint64_t lane = 1ull << (k - begin + 1);
                    if ((value.c1 & lane) && !(value.c0 & lane)) verdict[k] = 2;
                    else if (value.c1 & lane) verdict[k] = 1;
                }
            }
        } catch (...) {
            std::lock_guard<std::mutex> lock(guard);
            if (!failure) failure = std::current_exception();
            next = groups;
        }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < std::max(1, threads); ++t) pool.emplace_back(work);
    work();
    for (auto& thread : pool) thread.join();
    if (failure) std::rethrow_exception(failure);

    long counts[3] = {0, 0, 0};
    for (int value : verdict) ++counts[value];
    // a BIST whose compare reaches its fail output detects the macros' output pins
    if (counts[2] == 0)
        throw Error("the BIST run detects none of " + std::to_string(faults.size()) +
                    " faults: its compare does not reach the fail output");
    std::map<std::string, std::array<long, 3>> by_kind;
    for (size_t k = 0; k < faults.size(); ++k) {
        const Instance& inst = model.instances[list.faults[faults[k]].instance];
        const CellType& type = model.types[inst.type];
        std::string kind = type.kind == Kind::ram         ? type.library
                           : eligible[faults[k]] == 2 ? "collar select leg"
                                                      : "read data leg";
        by_kind[kind][verdict[k]]++;
    }
    const char* set_name = set == TestSet::stuck ? "sa" : "tr";
    std::string command = "mkdir -p '" + out + "'";
    if (std::system(command.c_str()) != 0) throw Error("cannot make " + out);
    std::string path = out + "/bist_" + set_name + ".txt";
    std::ofstream file(path);
    if (!file) throw Error("cannot write " + path);
    file << "bist " << model.name << ' ' << set_name << " cycles " << run_cycles << " eligible " << faults.size()
         << " detected " << counts[2] << " possible " << counts[1] << '\n';
    for (size_t k = 0; k < faults.size(); ++k) {
        const Fault& fault = list.faults[faults[k]];
        const Instance& inst = model.instances[fault.instance];
        file << "fault " << inst.name << ' ' << model.types[inst.type].pins[fault.pin] << ' ' << type_name(set, fault.type)
             << ' ' << (verdict[k] == 2 ? "DB" : verdict[k] == 1 ? "possible" : "none") << ' ' << first_cycle[k] << '\n';
    }
    file << "end\n";
    if (!file) throw Error("write failed on " + path);
    std::cout << "BIST " << set_name << " cycles " << run_cycles << " done_at " << cycles << " eligible " << faults.size()
              << " detected " << counts[2] << " possible " << counts[1] << " undetected " << counts[0] << std::endl;
    for (auto& [kind, count] : by_kind)
        std::cout << "BIST " << set_name << " " << kind << " eligible " << count[0] + count[1] + count[2] << " detected "
                  << count[2] << " possible " << count[1] << std::endl;
    return 0;
}

// ----------------------------------------------------------------------------
// Credit in the flat fault list
// ----------------------------------------------------------------------------

// Faults of a partition's instances take the verdict of the partition's own
// BIST run, by the cell's name within the partition
std::vector<uint8_t> read_bist_credit(const std::string& path, const Context& context, const FaultList& list) {
    const Model& model = *context.model;
    std::ifstream file(path);
    if (!file) throw Error("cannot read BIST result " + path);
    const char* set_name = context.set == TestSet::stuck ? "sa" : "tr";
    std::unordered_map<std::string, int> verdict;
    std::string line;
    int number = 0;
    bool ended = false;
    while (std::getline(file, line)) {
        ++number;
        std::string where = path + ":" + std::to_string(number);
        std::vector<std::string> t = split(line);
        if (number == 1) {
            if (t.size() < 3 || t[0] != "bist" || t[2] != set_name) throw Error(where + ": not a BIST result of set " + set_name);
            continue;
        }
        if (ended) throw Error(where + ": text after end");
        if (t.size() == 1 && t[0] == "end") {
            ended = true;
            continue;
        }
        if (t.size() != 6 || t[0] != "fault") throw Error(where + ": unreadable line");
        int value = t[4] == "DB" ? 1 : t[4] == "possible" || t[4] == "none" ? 0 : -1;
        if (value < 0) throw Error(where + ": unknown verdict " + t[4]);
        verdict[t[1] + ' ' + t[2] + ' ' + t[3]] = value;
    }
    if (!ended) throw Error(path + ": no end line");
    std::vector<uint8_t> credit(list.faults.size(), 0);
    std::unordered_map<std::string, int> seen;
    for (size_t f = 0; f < list.faults.size(); ++f) {
        const Fault& fault = list.faults[f];
        const Instance& inst = model.instances[fault.instance];
        if (model.units[inst.unit].rfind("way.", 0) != 0) continue;
        std::string key = local_name(inst.name) + ' ' + model.types[inst.type].pins[fault.pin] + ' ' +
                          type_name(context.set, fault.type);
        auto found = verdict.find(key);
        if (found == verdict.end()) continue;
        ++seen[key];
        credit[f] = found->second ? 1 : 2;
    }
    for (auto& [key, value] : verdict)
        if (!seen.count(key)) throw Error(path + ": fault " + key + " is in no partition of the model");
    return credit;
}

}  // namespace atpg
