// ============================================================================
// atpg_seq.cpp : cycle simulation with RAMs and injected faults
// ============================================================================

#include "atpg.h"

#include <algorithm>
#include <map>

namespace atpg {

namespace {

W2 merge(W2 base, uint64_t lanes, W2 other) {
    return {(base.c0 & ~lanes) | (other.c0 & lanes), (base.c1 & ~lanes) | (other.c1 & lanes)};
}

// slow-to-rise holds the old 0 for one cycle, slow-to-fall the old 1
W2 delayed(uint8_t type, W2 previous, W2 now) {
    return type == 0 ? w_and(previous, now) : w_or(previous, now);
}

// index of a bus bit in a pin name such as wd_in[17], -1 if `pin` is not of `bus`
int bus_bit(const std::string& pin, const std::string& bus) {
    if (pin.compare(0, bus.size() + 1, bus + "[") != 0 || pin.back() != ']') return -1;
    return std::stoi(pin.substr(bus.size() + 1, pin.size() - bus.size() - 2));
}

}  // namespace

// ----------------------------------------------------------------------------
// RAM macros
// ----------------------------------------------------------------------------

std::vector<RamUnit> find_rams(const Model& model, const Graph& graph) {
    std::vector<RamUnit> units;
    for (size_t i = 0; i < model.instances.size(); ++i) {
        const Instance& inst = model.instances[i];
        const CellType& type = model.types[inst.type];
        if (type.kind != Kind::ram) continue;
        RamUnit unit;
        unit.instance = int(i);
        std::map<int, int> probe_of;
        for (int reader : graph.readers[i])
            if (graph.nodes[reader].op == Op::probe) probe_of[graph.nodes[reader].index] = reader;
        auto probe = [&](int pin) { return probe_of.count(pin) ? probe_of[pin] : -1; };
        std::map<int, int> address, data, output;
        for (int pin = 0; pin < type.inputs + type.outputs; ++pin) {
            const std::string& name = type.pins[pin];
            int bit;
            if (name == "clk") unit.clock_probe = probe(pin);
            else if (name == "ce_in") unit.enable_probe = probe(pin);
            else if (name == "we_in") unit.write_probe = probe(pin);
            else if ((bit = bus_bit(name, "addr_in")) >= 0) address[bit] = probe(pin);
            else if ((bit = bus_bit(name, "wd_in")) >= 0) data[bit] = probe(pin);
            else if ((bit = bus_bit(name, "rd_out")) >= 0) output[bit] = inst.out[pin - type.inputs];
            else throw Error("RAM " + type.library + ": pin " + name + " is not one of the SRAM model's");
        }
        if (data.size() != output.size() || address.empty() || address.size() > 12)
            throw Error("RAM " + type.library + ": write and read widths differ or no address");
        for (auto& [bit, node] : address) unit.address_probes.push_back(node);
        for (auto& [bit, node] : data) unit.data_probes.push_back(node);
        for (auto& [bit, net] : output) unit.outputs.push_back(net);
        units.push_back(unit);
    }
    return units;
}

// ----------------------------------------------------------------------------
// Sequencer
// ----------------------------------------------------------------------------

Sequencer::Sequencer(const Context& context, bool rams) : context_(context), rams_(rams) {
    if (rams) units_ = find_rams(*context.model, *context.graph);
    clear();
}

void Sequencer::clear() {
    const Graph& graph = *context_.graph;
    value_.assign(graph.nodes.size(), w_x());
    held_.assign(graph.nodes.size(), w_x());
    for (RamUnit& unit : units_) {
        size_t rows = size_t(1) << unit.address_probes.size();
        unit.memory.assign(rows * unit.data_probes.size(), w_x());
        unit.read.assign(unit.outputs.size(), w_x());
    }
    for (Injection& injection : injections_) injection.previous = w_x();
}

void Sequencer::inject(const std::vector<Injection>& injections) {
    injections_ = injections;
    std::stable_sort(injections_.begin(), injections_.end(),
                     [](const Injection& a, const Injection& b) { return a.node < b.node; });
    first_.assign(context_.graph->nodes.size() + 1, -1);
    for (int k = int(injections_.size()) - 1; k >= 0; --k) first_[injections_[k].node] = k;
    for (Injection& injection : injections_) injection.previous = w_x();
}

void Sequencer::cycle(const std::vector<W2>& pis) {
    const Model& model = *context_.model;
    const Graph& graph = *context_.graph;
    const bool stuck = context_.set == TestSet::stuck;
    const int count = int(graph.nodes.size());
    const bool any = !injections_.empty();

    auto site = [&](Injection& injection, W2 driven) {
        W2 faulty = injection.forced_zero ? w_zero()
                    : stuck              ? w_const(injection.type)
                                         : delayed(injection.type, injection.previous, driven);
        injection.previous = driven;
        return merge(driven, injection.lanes, faulty);
    };
    auto apply_output = [&](int node) {
        for (int k = first_[node]; k < int(injections_.size()) && injections_[k].node == node; ++k)
            if (injections_[k].slot < 0) value_[node] = site(injections_[k], value_[node]);
    };

    // sources
    for (int node = 0; node < count; ++node) {
        const Node& n = graph.nodes[node];
        if (n.op != Op::source) continue;
        switch (n.source) {
        case Source::pi: value_[node] = n.index == context_.protocol->clock_pi ? w_zero() : pis[n.index]; break;
        case Source::state: value_[node] = held_[node]; break;
        case Source::tie0:
        case Source::zero: value_[node] = w_zero(); break;
        case Source::tie1:
        case Source::one: value_[node] = w_one(); break;
        default: value_[node] = w_x(); break;
        }
    }
    if (rams_)
        for (const RamUnit& unit : units_)
            for (size_t j = 0; j < unit.outputs.size(); ++j)
                if (unit.outputs[j] >= 0) value_[unit.outputs[j]] = unit.read[j];
    if (any)
        for (int node = 0; node < count; ++node)
            if (first_[node] >= 0 && graph.nodes[node].op == Op::source) apply_output(node);

    // logic, with the flops' own state kept apart from a fault on their output
    W2 in[40];
    for (int node : graph.order) {
        const Node& n = graph.nodes[node];
        const int* inputs = &graph.inputs[n.first];
        for (int k = 0; k < n.count; ++k) in[k] = value_[inputs[k]];
        if (n.op == Op::capture) in[4] = held_[inputs[4]];
        if (any && first_[node] >= 0) {
            for (int k = first_[node]; k < int(injections_.size()) && injections_[k].node == node; ++k)
                if (injections_[k].slot >= 0) in[injections_[k].slot] = site(injections_[k], in[injections_[k].slot]);
            value_[node] = eval_node(model, graph, node, in);
            apply_output(node);
        } else {
            value_[node] = eval_node(model, graph, node, in);
        }
    }

    // the edge: RAMs read and write on the values ahead of it
    if (rams_)
        for (RamUnit& unit : units_) {
            auto probe = [&](int node) { return node >= 0 ? value_[node] : w_x(); };
            W2 edge = unit.clock_probe >= 0 ? value_[unit.clock_probe] : w_zero();
            W2 enable = probe(unit.enable_probe), write = probe(unit.write_probe);
            W2 writing = w_and(edge, w_and(enable, write));
            W2 reading = w_and(edge, w_and(enable, w_not(write)));
            const size_t rows = size_t(1) << unit.address_probes.size(), width = unit.data_probes.size();
            std::vector<W2> match(rows, w_one());
            for (size_t b = 0; b < unit.address_probes.size(); ++b) {
                W2 bit = probe(unit.address_probes[b]);
                for (size_t r = 0; r < rows; ++r) match[r] = w_and(match[r], (r >> b) & 1 ? bit : w_not(bit));
            }
            if (reading.c1) {
                for (size_t j = 0; j < width; ++j) {
                    W2 data = w_zero();
                    for (size_t r = 0; r < rows; ++r)
                        if (match[r].c1) data = w_or(data, w_and(match[r], unit.memory[r * width + j]));
                    unit.read[j] = w_mux(reading, data, unit.read[j]);
                }
            }
            if (writing.c1) {
                std::vector<W2> data(width);
                for (size_t j = 0; j < width; ++j) data[j] = probe(unit.data_probes[j]);
                for (size_t r = 0; r < rows; ++r) {
                    W2 select = w_and(writing, match[r]);
                    if (!select.c1) continue;
                    for (size_t j = 0; j < width; ++j)
                        unit.memory[r * width + j] = w_mux(select, data[j], unit.memory[r * width + j]);
                }
            }
        }
    for (int i : graph.flops) held_[graph.state_of[i]] = value_[graph.capture_of[i]];
}

}  // namespace atpg
