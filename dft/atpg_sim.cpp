// ============================================================================
// atpg_sim.cpp : good machine and fault simulation
// ============================================================================

#include "atpg.h"

#include <algorithm>

namespace atpg {

uint64_t block_mask(int count) { return count >= 64 ? ALL : (1ull << count) - 1; }

// ----------------------------------------------------------------------------
// Good machine
// ----------------------------------------------------------------------------

namespace {

void evaluate(const Context& context, std::vector<W2>& values) {
    const Graph& graph = *context.graph;
    W2 in[16];
    for (int node : graph.order) {
        const Node& n = graph.nodes[node];
        const int* inputs = &graph.inputs[n.first];
        for (int k = 0; k < n.count; ++k) in[k] = values[inputs[k]];
        values[node] = eval_node(*context.model, graph, node, in);
    }
}

}  // namespace

void simulate_good(const Context& context, const Block& block, GoodValues& good) {
    const Graph& graph = *context.graph;
    const Protocol& protocol = *context.protocol;
    const int count = int(graph.nodes.size());
    std::vector<W2>& first = good.frame1;
    first.assign(count, w_x());
    for (int node = 0; node < count; ++node) {
        const Node& n = graph.nodes[node];
        if (n.op != Op::source) continue;
        switch (n.source) {
        case Source::pi:
            if (protocol.capture[n.index] >= 0) first[node] = w_const(protocol.capture[n.index]);
            break;
        case Source::tie0:
        case Source::zero: first[node] = w_zero(); break;
        case Source::tie1:
        case Source::one: first[node] = w_one(); break;
        default: break;
        }
    }
    for (size_t d = 0; d < graph.dff_flops.size(); ++d)
        first[graph.state_of[graph.dff_flops[d]]] = context.after_load[d];
    for (size_t c = 0; c < context.controls.size(); ++c)
        if (!context.second_frame[c]) first[context.controls[c]] = w_bits(block.words[c]);
    evaluate(context, first);
    if (context.set == TestSet::stuck) {
        good.frame2.clear();
        return;
    }

    // launch-off-capture: frame 2 starts from the first capture, with the
    // launch PIs at their second values
    std::vector<W2>& second = good.frame2;
    second.assign(count, w_x());
    for (int node = 0; node < count; ++node)
        if (graph.nodes[node].op == Op::source) second[node] = first[node];
    for (int i : graph.flops) second[graph.state_of[i]] = first[graph.capture_of[i]];
    for (size_t c = 0; c < context.controls.size(); ++c)
        if (context.second_frame[c]) second[context.controls[c]] = w_bits(block.words[c]);
    evaluate(context, second);
}

// ----------------------------------------------------------------------------
// Fault sites
// ----------------------------------------------------------------------------

void fault_actions(const Context& context, const Fault& fault, std::vector<Action>& actions) {
    const Model& model = *context.model;
    const Graph& graph = *context.graph;
    const Instance& inst = model.instances[fault.instance];
    const CellType& type = model.types[inst.type];
    const bool stuck = context.set == TestSet::stuck;
    actions.clear();
    if (fault.pin >= type.inputs) {
        int net = inst.out[fault.pin - type.inputs];
        if (net < 0) return;
        actions.push_back({net, -1, false});
        if (stuck && graph.pass_of[net] >= 0) actions.push_back({graph.pass_of[net], -1, true});
        return;
    }
    const int pin = fault.pin;
    for (int reader : graph.readers[fault.instance]) {
        const Node& n = graph.nodes[reader];
        // the pass input that carries the clock edge into this node
        int clock_slot = -1;
        switch (n.op) {
        case Op::pass:
            if (pin == graph.clock_pin[fault.instance]) clock_slot = n.count - 1;
            break;
        case Op::icg_pass:
            if (pin == ICG_CLK) clock_slot = ICG_CLK;
            break;
        case Op::capture: {
            int clock = type.kind == Kind::sdff ? SDFF_CLK : DFF_CLK;
            if (pin == clock) clock_slot = clock;
            break;
        }
        case Op::probe:
            if (n.index == pin && pin == graph.clock_pin[fault.instance]) clock_slot = 0;
            break;
        default: break;
        }
        if (clock_slot >= 0) {
            if (stuck) actions.push_back({reader, clock_slot, true});
            continue;
        }
        int slot = reader_slot(model, graph, reader, pin);
        if (slot >= 0) actions.push_back({reader, slot, false});
    }
}

// ----------------------------------------------------------------------------
// Fault simulation
// ----------------------------------------------------------------------------

FaultSimulator::FaultSimulator(const Context& context) : context_(context) {
    const int count = int(context.graph->nodes.size());
    value_.assign(count, w_x());
    set_.assign(count, 0);
    scheduled_.assign(count, 0);
    forced_.assign(count, 0);
    buckets_.resize(context.graph->levels + 1);
}

W2 FaultSimulator::value(int node, const GoodValues& good) const {
    return set_[node] == stamp_ ? value_[node] : good.last()[node];
}

W2 FaultSimulator::site_value(int net_node, const Fault& fault, const GoodValues& good) const {
    if (context_.set == TestSet::stuck) return w_const(fault.type);
    W2 before = good.frame1[net_node], after = good.frame2[net_node];
    return fault.type == 0 ? w_and(before, after) : w_or(before, after);
}

SimResult FaultSimulator::run(const Fault& fault, const GoodValues& good, uint64_t mask) {
    const Graph& graph = *context_.graph;
    const Model& model = *context_.model;
    if (++stamp_ == 0) {
        std::fill(set_.begin(), set_.end(), 0);
        std::fill(scheduled_.begin(), scheduled_.end(), 0);
        std::fill(forced_.begin(), forced_.end(), 0);
        stamp_ = 1;
    }
    const std::vector<W2>& base = good.last();
    uint64_t detected = 0, possible = 0;
    int low = graph.levels, high = -1;
    auto changed = [&](int node, W2 faulty) {
        value_[node] = faulty;
        set_[node] = stamp_;
        if (context_.observed[node]) {
            W2 expect = base[node];
            uint64_t known = w_known(expect);
            detected |= known & w_known(faulty) & (expect.c1 ^ faulty.c1);
            possible |= known & ~w_known(faulty);
        }
        for (int f = graph.fanout_first[node]; f < graph.fanout_first[node + 1]; ++f) {
            int next = graph.fanouts[f];
            if (scheduled_[next] == stamp_) continue;
            scheduled_[next] = stamp_;
            int level = graph.nodes[next].level;
            buckets_[level].push_back(next);
            low = std::min(low, level);
            high = std::max(high, level);
        }
    };

    fault_actions(context_, fault, actions_);
    W2 in[16];
    for (const Action& action : actions_) {
        forced_[action.node] = stamp_;
        W2 faulty;
        if (action.slot < 0 && action.forced_zero) {
            faulty = w_zero();
        } else if (action.slot < 0) {
            faulty = site_value(action.node, fault, good);
        } else {
            const Node& n = graph.nodes[action.node];
            const int* inputs = &graph.inputs[n.first];
            for (int k = 0; k < n.count; ++k) in[k] = value(inputs[k], good);
            // a flop holds its own state, which a fault on its output pin does not change
            if (n.op == Op::capture) in[4] = base[inputs[4]];
            in[action.slot] = action.forced_zero ? w_zero() : site_value(inputs[action.slot], fault, good);
            faulty = eval_node(model, graph, action.node, in);
        }
        if (faulty != base[action.node]) changed(action.node, faulty);
    }
    for (int level = low; level <= high; ++level) {
        std::vector<int>& bucket = buckets_[level];
        for (size_t b = 0; b < bucket.size(); ++b) {
            int node = bucket[b];
            if (forced_[node] == stamp_) continue;
            const Node& n = graph.nodes[node];
            const int* inputs = &graph.inputs[n.first];
            for (int k = 0; k < n.count; ++k) in[k] = value(inputs[k], good);
            if (n.op == Op::capture) in[4] = base[inputs[4]];
            W2 faulty = eval_node(model, graph, node, in);
            if (faulty != base[node]) changed(node, faulty);
        }
        bucket.clear();
    }
    SimResult result;
    result.detected = detected & mask;
    result.possible = possible & mask & ~result.detected;
    return result;
}

}  // namespace atpg
