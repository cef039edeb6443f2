// ============================================================================
// atpg_faults.cpp : fault list, collapsing and structural classes
// ============================================================================

#include "atpg.h"

#include <algorithm>
#include <deque>
#include <functional>
#include <numeric>

namespace atpg {

// ----------------------------------------------------------------------------
// Names
// ----------------------------------------------------------------------------

namespace {

const char* const CLASS_NAMES[] = {"DT", "PT", "UD", "AU", "ND", "DB"};
const char* const CAUSE_NAMES[] = {"sim", "sat", "chain", "tied", "blocked", "unused", "redundant", "ram_x",
                                   "nonscan_x", "held_pin", "pi_launch", "ram_in", "po", "clock", "floating", "aborted", "not_run",
                                   "shift", "bist", "launch"};

}  // namespace

const char* class_name(int value) { return CLASS_NAMES[value]; }
const char* cause_name(int value) { return CAUSE_NAMES[value]; }

int class_from_name(const std::string& name) {
    for (int i = 0; i < CLASS_COUNT; ++i)
        if (name == CLASS_NAMES[i]) return i;
    return -1;
}

int cause_from_name(const std::string& name) {
    for (int i = 0; i < C_COUNT; ++i)
        if (name == CAUSE_NAMES[i]) return i;
    return -1;
}

const char* type_name(TestSet set, int type) {
    if (set == TestSet::stuck) return type ? "sa1" : "sa0";
    return type ? "stf" : "str";
}

// ----------------------------------------------------------------------------
// Fault list and collapsing
// ----------------------------------------------------------------------------

FaultList make_faults(const Model& model, TestSet set) {
    (void)set;
    FaultList list;
    list.pin_base.resize(model.instances.size());
    for (size_t i = 0; i < model.instances.size(); ++i) {
        const Instance& inst = model.instances[i];
        const CellType& type = model.types[inst.type];
        list.pin_base[i] = int(list.pin_fault.size());
        for (int pin = 0; pin < type.inputs + type.outputs; ++pin) {
            // a flop without a set or reset has no such pin
            bool absent = type.kind == Kind::dff && (pin == DFF_SETN || pin == DFF_RESETN) && inst.in[pin] < 0;
            list.pin_fault.push_back(absent ? -1 : int(list.faults.size()));
            if (absent) continue;
            for (int t = 0; t < 2; ++t) {
                Fault fault;
                fault.instance = int(i);
                fault.pin = uint16_t(pin);
                fault.type = uint8_t(t);
                list.faults.push_back(fault);
            }
        }
    }
    list.chain_point.assign(list.faults.size(), -1);
    return list;
}

void collapse(const Model& model, const Graph& graph, TestSet set, FaultList& list) {
    (void)graph;
    std::vector<int> parent(list.faults.size());
    std::iota(parent.begin(), parent.end(), 0);
    std::function<int(int)> find = [&](int a) {
        while (parent[a] != a) a = parent[a] = parent[parent[a]];
        return a;
    };
    auto unite = [&](int a, int b) {
        a = find(a), b = find(b);
        if (a != b) parent[std::max(a, b)] = std::min(a, b);
    };
    auto index = [&](int instance, int pin, int type) { return list.at(instance, pin, type); };

    // single-fanout nets
    const int nets = int(model.net_names.size());
    std::vector<int> loads(nets, 0), load_at(nets, -1), load_pin(nets, -1);
    for (int net : model.po_nets) loads[net] += 2;
    for (int net : model.pi_nets) loads[net] += 2;
    for (size_t i = 0; i < model.instances.size(); ++i) {
        const Instance& inst = model.instances[i];
        for (size_t k = 0; k < inst.in.size(); ++k) {
            int net = inst.in[k];
            if (net < 0) continue;
            ++loads[net];
            load_at[net] = int(i);
            load_pin[net] = int(k);
        }
    }
    for (size_t i = 0; i < model.instances.size(); ++i) {
        const Instance& inst = model.instances[i];
        const CellType& type = model.types[inst.type];
        for (int k = 0; k < type.outputs; ++k) {
            int net = inst.out[k];
            if (net < 0 || loads[net] != 1) continue;
            for (int t = 0; t < 2; ++t) unite(index(int(i), type.inputs + k, t), index(load_at[net], load_pin[net], t));
        }
    }

    // through gates
    for (size_t i = 0; i < model.instances.size(); ++i) {
        const CellType& type = model.types[model.instances[i].type];
        if (type.kind != Kind::comb || type.outputs != 1) continue;
        const int out = type.inputs;
        if (set == TestSet::stuck) {
            for (int k = 0; k < type.inputs; ++k)
                for (int c = 0; c < 2; ++c)
                    if (type.forced[k][c] >= 0) unite(index(int(i), k, c), index(int(i), out, type.forced[k][c]));
        } else if (type.buffer >= 0) {
            for (int t = 0; t < 2; ++t) unite(index(int(i), 0, t), index(int(i), out, t ^ type.buffer));
        }
    }

    list.reps.clear();
    std::vector<int> rep_index(list.faults.size(), -1);
    for (size_t f = 0; f < list.faults.size(); ++f) {
        int root = find(int(f));
        list.faults[f].rep = root;
        if (root == int(f)) {
            rep_index[f] = int(list.reps.size());
            list.reps.push_back(int(f));
        }
    }
    list.members_first.assign(list.reps.size() + 1, 0);
    for (size_t f = 0; f < list.faults.size(); ++f) ++list.members_first[rep_index[list.faults[f].rep] + 1];
    for (size_t r = 0; r < list.reps.size(); ++r) list.members_first[r + 1] += list.members_first[r];
    list.members.assign(list.faults.size(), 0);
    std::vector<int> fill(list.members_first.begin(), list.members_first.end() - 1);
    for (size_t f = 0; f < list.faults.size(); ++f) list.members[fill[rep_index[list.faults[f].rep]]++] = int(f);
}

// ----------------------------------------------------------------------------
// Scan path points
// ----------------------------------------------------------------------------

namespace {

struct PathPin {
    int instance, pin;
    uint8_t parity;
};

void trace_chains(const Model& model, FaultList& list) {
    const int nets = int(model.net_names.size());
    std::vector<std::vector<std::pair<int, int>>> loads(nets);
    for (size_t i = 0; i < model.instances.size(); ++i)
        for (size_t k = 0; k < model.instances[i].in.size(); ++k)
            if (model.instances[i].in[k] >= 0) loads[model.instances[i].in[k]].push_back({int(i), int(k)});

    for (size_t c = 0; c < model.chains.size(); ++c) {
        const Chain& chain = model.chains[c];
        const int length = int(chain.cells.size());

        // Scan input to the first cell. Only loaded bits pass here, so these
        // points sit at position -1, which the unload of a capture never shows.
        std::vector<PathPin> entry;
        std::function<bool(int, int)> enter = [&](int net, int depth) -> bool {
            if (depth > 64) return false;
            for (auto [i, pin] : loads[net]) {
                if (i == chain.cells[0] && pin == SDFF_SI) {
                    entry.push_back({i, pin, 0});
                    return true;
                }
                const Instance& inst = model.instances[i];
                const CellType& type = model.types[inst.type];
                bool through = (type.kind == Kind::latch && pin == LATCH_D) || (type.kind == Kind::comb && type.buffer >= 0);
                if (!through || inst.out[0] < 0) continue;
                size_t mark = entry.size();
                entry.push_back({i, pin, 0});
                entry.push_back({i, type.inputs, 0});
                if (enter(inst.out[0], depth + 1)) return true;
                entry.resize(mark);
            }
            return false;
        };
        if (!enter(chain.scan_in, 0)) throw Error("chain " + std::to_string(c) + ": no shift path from its scan input");
        for (const PathPin& point : entry)
            for (int t = 0; t < 2; ++t) {
                int fault = list.at(point.instance, point.pin, t);
                list.chain_point[fault] = int(list.chain_points.size());
                list.chain_points.push_back({int(c), -1, 0, 0, uint8_t(t)});
            }

        for (int pos = 0; pos < length; ++pos) {
            const Instance& cell = model.instances[chain.cells[pos]];
            const int cell_inputs = model.types[cell.type].inputs;
            const bool last = pos == length - 1;
            std::vector<PathPin> path{{chain.cells[pos], cell_inputs, 0}};
            std::vector<int> latches;
            int end_parity = -1;
            std::function<bool(int, uint8_t, int)> walk = [&](int net, uint8_t parity, int depth) -> bool {
                if (last && net == chain.scan_out) {
                    end_parity = parity;
                    return true;
                }
                if (depth > 64) return false;
                for (auto [i, pin] : loads[net]) {
                    if (!last && i == chain.cells[pos + 1] && pin == SDFF_SI) {
                        path.push_back({i, pin, parity});
                        end_parity = parity;
                        return true;
                    }
                    const Instance& inst = model.instances[i];
                    const CellType& type = model.types[inst.type];
                    bool through = (type.kind == Kind::latch && pin == LATCH_D) || (type.kind == Kind::comb && type.buffer >= 0);
                    if (!through || inst.out[0] < 0) continue;
                    uint8_t next = parity ^ (type.kind == Kind::comb ? type.buffer : 0);
                    size_t mark = path.size();
                    path.push_back({i, pin, parity});
                    path.push_back({i, type.inputs, next});
                    if (type.kind == Kind::latch) latches.push_back(i);
                    if (walk(inst.out[0], next, depth + 1)) return true;
                    path.resize(mark);
                    if (type.kind == Kind::latch) latches.pop_back();
                }
                return false;
            };
            std::string where = "chain " + std::to_string(c) + " position " + std::to_string(pos);
            if (!walk(cell.out[0], 0, 0)) throw Error(where + ": no shift path to the next cell");

            // the link parities must agree with the traced path
            if (last) {
                if (end_parity != chain.inv_out[pos]) throw Error(where + ": inv_out does not match the shift path");
            } else {
                const Instance& next = model.instances[chain.cells[pos + 1]];
                int own = model.types[next.type].inverted ? 1 : 0;
                if ((end_parity ^ own ^ chain.inv_out[pos + 1]) != chain.inv_out[pos])
                    throw Error(where + ": inv_out does not match the shift path");
                if ((chain.inv_in[pos] ^ end_parity ^ own) != chain.inv_in[pos + 1])
                    throw Error(where + ": inv_in does not match the shift path");
            }

            for (const PathPin& point : path)
                for (int t = 0; t < 2; ++t) {
                    int fault = list.at(point.instance, point.pin, t);
                    list.chain_point[fault] = int(list.chain_points.size());
                    list.chain_points.push_back({int(c), pos, point.parity, 0, uint8_t(t)});
                }
            for (int latch : latches) {
                int fault = list.at(latch, LATCH_CLK, 1);
                list.chain_point[fault] = int(list.chain_points.size());
                list.chain_points.push_back({int(c), pos, 0, 1, 1});
            }
        }
    }
}

}  // namespace

// ----------------------------------------------------------------------------
// Structural classes
// ----------------------------------------------------------------------------

void classify_structure(const Context& context, FaultList& list, std::vector<std::string>& report) {
    const Model& model = *context.model;
    const Graph& graph = *context.graph;
    const int count = int(graph.nodes.size());
    const bool stuck = context.set == TestSet::stuck;

    // values that the tie cells alone set
    std::vector<W2> tied(count, w_x());
    tied[graph.one] = w_one();
    tied[graph.zero] = w_zero();
    for (int node = 0; node < int(model.net_names.size()); ++node) {
        if (graph.nodes[node].source == Source::tie0) tied[node] = w_zero();
        if (graph.nodes[node].source == Source::tie1) tied[node] = w_one();
    }
    W2 in[16];
    for (int node : graph.order) {
        const Node& n = graph.nodes[node];
        for (int k = 0; k < n.count; ++k) in[k] = tied[graph.inputs[n.first + k]];
        tied[node] = eval_node(model, graph, node, in);
    }

    // input slots that a tied side input blocks
    std::vector<uint8_t> blocked(graph.inputs.size(), 0);
    for (int node : graph.order) {
        const Node& n = graph.nodes[node];
        for (int k = 0; k < n.count; ++k) in[k] = tied[graph.inputs[n.first + k]];
        for (int k = 0; k < n.count; ++k) {
            W2 keep = in[k];
            in[k] = w_zero();
            W2 low = eval_node(model, graph, node, in);
            in[k] = w_one();
            W2 high = eval_node(model, graph, node, in);
            in[k] = keep;
            if (low == high && w_known(low) == ALL) blocked[n.first + k] = 1;
        }
    }

    // nodes from which any observe point, RAM input or primary output can be reached
    auto reach = [&](bool free_only) {
        std::vector<uint8_t> seen(count, 0);
        std::deque<int> queue;
        auto mark = [&](int node) {
            if (!seen[node]) seen[node] = 1, queue.push_back(node);
        };
        for (int i : graph.scan_flops) mark(graph.capture_of[i]);
        for (int net : model.po_nets) mark(net);
        for (int probe : graph.ram_probes) mark(probe);
        std::vector<int> dff_capture(count, -1);
        for (int i : graph.dff_flops) dff_capture[graph.state_of[i]] = graph.capture_of[i];
        while (!queue.empty()) {
            int node = queue.front();
            queue.pop_front();
            const Node& n = graph.nodes[node];
            if (n.op == Op::source) {
                if (dff_capture[node] >= 0) mark(dff_capture[node]);
                continue;
            }
            for (int k = 0; k < n.count; ++k)
                if (!free_only || !blocked[n.first + k]) mark(graph.inputs[n.first + k]);
        }
        return seen;
    };
    std::vector<uint8_t> any = reach(false), open = reach(true);

    // per fault
    std::vector<uint8_t> cause(list.faults.size(), C_COUNT);
    std::vector<Action> actions;
    for (size_t f = 0; f < list.faults.size(); ++f) {
        const Fault& fault = list.faults[f];
        const Instance& inst = model.instances[fault.instance];
        const CellType& type = model.types[inst.type];
        const bool output = fault.pin >= type.inputs;
        int net = output ? inst.out[fault.pin - type.inputs] : inst.in[fault.pin];
        if (!stuck) {
            bool clock_pin = output ? (net >= 0 && graph.clock_net[net]) : graph.clock_pin[fault.instance] == fault.pin;
            if (clock_pin) {
                cause[f] = C_CLOCK;
                continue;
            }
        }
        if (net >= 0) {
            W2 value = tied[net];
            if (stuck ? value == w_const(fault.type) : w_known(value) == ALL) {
                cause[f] = C_TIED;
                continue;
            }
        }
        if (output && net < 0) {
            cause[f] = C_UNUSED;
            continue;
        }
        fault_actions(context, fault, actions);
        if (actions.empty()) {
            // an unconnected input pin, of a RAM for instance, reaches nothing
            if (!output && net < 0) cause[f] = C_UNUSED;
            continue;
        }
        bool reached = false, free_path = false;
        for (const Action& action : actions) {
            if (output) {
                reached |= any[action.node] != 0;
                free_path |= open[action.node] != 0;
                continue;
            }
            const Node& n = graph.nodes[action.node];
            reached |= any[action.node] != 0;
            free_path |= open[action.node] && !blocked[n.first + action.slot];
        }
        if (!reached) cause[f] = C_UNUSED;
        else if (!free_path) cause[f] = C_BLOCKED;
    }

    if (stuck) trace_chains(model, list);

    // one class and cause for each collapsed class
    long structural[C_COUNT] = {0};
    for (size_t r = 0; r < list.reps.size(); ++r) {
        int chosen = C_COUNT;
        bool chain = false;
        for (int m = list.members_first[r]; m < list.members_first[r + 1]; ++m) {
            int f = list.members[m];
            if (cause[f] < chosen && (cause[f] == C_TIED || cause[f] == C_BLOCKED || cause[f] == C_UNUSED)) chosen = cause[f];
            if (list.chain_point[f] >= 0) chain = true;
        }
        int fault_class = UD;
        if (chosen == C_COUNT) {
            for (int m = list.members_first[r]; m < list.members_first[r + 1]; ++m)
                if (cause[list.members[m]] == C_CLOCK) chosen = C_CLOCK, fault_class = AU;
        }
        if (chosen == C_COUNT && chain) chosen = C_CHAIN, fault_class = DT;
        if (chosen == C_COUNT) continue;
        ++structural[chosen];
        for (int m = list.members_first[r]; m < list.members_first[r + 1]; ++m) {
            Fault& fault = list.faults[list.members[m]];
            fault.fault_class = uint8_t(fault_class);
            fault.cause = uint8_t(chosen);
        }
    }
    std::string line = "STRUCTURE collapsed";
    for (int c : {C_TIED, C_BLOCKED, C_UNUSED, C_CLOCK, C_CHAIN})
        line += std::string(" ") + cause_name(c) + " " + std::to_string(structural[c]);
    report.push_back(line);
}

}  // namespace atpg

// ----------------------------------------------------------------------------
// Untestable by structure under the held pins
// ----------------------------------------------------------------------------

namespace atpg {

namespace {

// Sets of values a node can take over all patterns: bit 0 for 0, bit 1 for 1, bit 2 for X
constexpr uint8_t CAN_0 = 1, CAN_1 = 2, CAN_X = 4;

uint8_t value_set(W2 value) {
    bool zero = value.c0 & 1, one = value.c1 & 1;
    return zero && one ? CAN_X : one ? CAN_1 : CAN_0;
}

W2 member(int bit) { return bit == 0 ? w_zero() : bit == 1 ? w_one() : w_x(); }

// every assignment of inputs drawn from their sets, slot `fixed_slot` (if any) at `fixed_value`
template <class Visit>
void for_each_assignment(const uint8_t* sets, int count, int fixed_slot, W2 fixed_value, W2* in, Visit&& visit) {
    std::vector<int> choice(count, 0);
    std::vector<std::vector<int>> options(count);
    for (int k = 0; k < count; ++k) {
        if (k == fixed_slot) continue;
        for (int bit = 0; bit < 3; ++bit)
            if (sets[k] & (1 << bit)) options[k].push_back(bit);
        if (options[k].empty()) return;
    }
    for (;;) {
        for (int k = 0; k < count; ++k) in[k] = k == fixed_slot ? fixed_value : member(options[k][choice[k]]);
        visit();
        int k = 0;
        for (; k < count; ++k) {
            if (k == fixed_slot) continue;
            if (++choice[k] < int(options[k].size())) break;
            choice[k] = 0;
        }
        if (k == count) return;
    }
}

double assignments(const uint8_t* sets, int count, int skip) {
    double total = 1;
    for (int k = 0; k < count; ++k)
        if (k != skip) total *= __builtin_popcount(sets[k]);
    return total;
}

}  // namespace

std::vector<uint8_t> screen_untestable(const Context& context, const FaultList& list, const std::vector<int>& faults,
                                       uint32_t released) {
    const Model& model = *context.model;
    const Graph& graph = *context.graph;
    const int count = int(graph.nodes.size());
    const bool stuck = context.set == TestSet::stuck;
    const double LIMIT = 6561;

    // the clock pass of a flop that the clock never reaches, which the clock release frees
    auto clock_slot = [&](int node) {
        return model.types[model.instances[graph.nodes[node].instance].type].kind == Kind::sdff ? SDFF_CLK : DFF_CLK;
    };
    auto unclocked = [&](int node) {
        const Node& n = graph.nodes[node];
        return (released & R_CLOCK) && n.op == Op::capture && graph.inputs[n.first + clock_slot(node)] == graph.zero;
    };

    // value sets per frame, correlations ignored, so a value outside the set never occurs
    std::vector<uint8_t> sets[2];
    W2 in[16];
    uint8_t local[16];
    auto propagate = [&](int frame) {
        for (int node : graph.order) {
            const Node& n = graph.nodes[node];
            for (int k = 0; k < n.count; ++k) local[k] = sets[frame][graph.inputs[n.first + k]];
            if (unclocked(node)) local[clock_slot(node)] = CAN_1;
            if (assignments(local, n.count, -1) > LIMIT) {
                sets[frame][node] = CAN_0 | CAN_1 | CAN_X;
                continue;
            }
            uint8_t out = 0;
            for_each_assignment(local, n.count, -1, w_x(), in,
                                [&] { out |= value_set(eval_node(model, graph, node, in)); });
            sets[frame][node] = out;
        }
    };
    sets[0].assign(count, 0);
    const uint8_t FREE = CAN_0 | CAN_1;
    for (int node = 0; node < count; ++node) {
        const Node& n = graph.nodes[node];
        if (n.op != Op::source) continue;
        sets[0][node] = value_set(context.held[node]);
        bool free = (n.source == Source::ram && (released & R_RAM_X)) ||
                    (n.source == Source::state && graph.chain_of[n.instance] < 0 && (released & R_NONSCAN_X)) ||
                    (n.source == Source::pi && n.index != context.protocol->clock_pi && (released & R_HELD_PIN)) ||
                    (n.source == Source::floating && (released & R_FLOAT));
        if (free) sets[0][node] = FREE;
    }
    for (int node : context.controls) sets[0][node] = FREE;
    propagate(0);
    if (!stuck) {
        sets[1] = sets[0];
        for (int i : graph.flops)
            sets[1][graph.state_of[i]] = (released & R_LAUNCH_STATE) ? FREE : sets[0][graph.capture_of[i]];
        if (released & R_PI_LAUNCH)
            for (size_t p = 0; p < model.pi_nets.size(); ++p)
                if (int(p) != context.protocol->clock_pi) sets[1][model.pi_nets[p]] = FREE;
        propagate(1);
    }
    const int last = stuck ? 0 : 1;
    const std::vector<uint8_t>& final_sets = sets[last];

    // input slots that can carry a difference of known values
    std::vector<uint8_t> passes(graph.inputs.size(), 0);
    for (int node : graph.order) {
        const Node& n = graph.nodes[node];
        for (int k = 0; k < n.count; ++k) local[k] = final_sets[graph.inputs[n.first + k]];
        if (unclocked(node)) local[clock_slot(node)] = CAN_1;
        for (int k = 0; k < n.count; ++k) {
            if (n.op == Op::capture && k == 4) continue;
            if ((local[k] & (CAN_0 | CAN_1)) != (CAN_0 | CAN_1)) continue;
            if (assignments(local, n.count, k) > LIMIT) {
                passes[n.first + k] = 1;
                continue;
            }
            uint8_t low = 0, high = 0;
            for_each_assignment(local, n.count, k, w_zero(), in,
                                [&] { low |= value_set(eval_node(model, graph, node, in)); });
            for_each_assignment(local, n.count, k, w_one(), in,
                                [&] { high |= value_set(eval_node(model, graph, node, in)); });
            passes[n.first + k] = ((low & CAN_0) && (high & CAN_1)) || ((low & CAN_1) && (high & CAN_0));
        }
    }

    // nodes from which such a difference can reach an observe point
    std::vector<uint8_t> reach(count, 0);
    for (int node : context.observe) reach[node] = 1;
    if (released & R_RAM_IN)
        for (int probe : graph.ram_probes) reach[probe] = 1;
    if (released & R_PO)
        for (int net : model.po_nets) reach[net] = 1;
    if (released & R_NONSCAN_X)
        for (int i : graph.dff_flops) reach[graph.capture_of[i]] = 1;
    for (auto it = graph.order.rbegin(); it != graph.order.rend(); ++it) {
        const Node& n = graph.nodes[*it];
        if (!reach[*it]) continue;
        for (int k = 0; k < n.count; ++k)
            if (passes[n.first + k]) reach[graph.inputs[n.first + k]] = 1;
    }

    std::vector<uint8_t> untestable(list.faults.size(), 0);
    std::vector<Action> actions;
    for (int rep : faults) {
        const Fault& fault = list.faults[rep];
        const Instance& inst = model.instances[fault.instance];
        const CellType& type = model.types[inst.type];
        const bool output = fault.pin >= type.inputs;
        int net = output ? inst.out[fault.pin - type.inputs] : inst.in[fault.pin];
        int site = net >= 0 ? net : graph.floating;
        fault_actions(context, fault, actions);
        bool clock = false;
        for (const Action& action : actions) clock |= action.forced_zero;
        // a cut clock edge is left to the solver
        if (clock) continue;

        // activation: the site must take the value opposite to the fault in each frame
        bool impossible = false;
        for (int frame = 0; frame <= last; ++frame) {
            int needed = stuck ? 1 - fault.type : (frame == 0 ? fault.type : 1 - fault.type);
            if (!(sets[frame][site] & (1 << needed))) impossible = true;
        }
        if (impossible) {
            untestable[rep] = 1;
            continue;
        }

        // propagation: the faulty value must itself lie in the site's set, so
        // that every faulty value in the cone lies in its node's set
        // a transition fault holds its initial value, the same bit as the stuck-at's
        int faulty_value = fault.type;
        if (!(final_sets[site] & (1 << faulty_value))) continue;
        bool open_path = false;
        for (const Action& action : actions) {
            if (action.slot < 0) open_path |= reach[action.node] != 0;
            else open_path |= reach[action.node] && passes[graph.nodes[action.node].first + action.slot];
        }
        if (!open_path) untestable[rep] = 1;
    }
    return untestable;
}

}  // namespace atpg
