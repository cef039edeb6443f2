// ============================================================================
// atpg_shift.cpp : chain test and the faults that act in the shift
// ============================================================================

#include "atpg.h"

#include <algorithm>
#include <atomic>
#include <exception>
#include <map>
#include <mutex>
#include <thread>

namespace atpg {

std::string chain_test_load(const Model& model, int chain) {
    std::string load;
    for (size_t p = 0; p < model.chains[chain].cells.size(); ++p) load += (p % 4) >= 2 ? '1' : '0';
    return load;
}

namespace {

// Known values of the scan cells in one cycle, one bit each
struct Frame {
    std::vector<uint64_t> zero, one;
    void set(size_t index, W2 value) {
        if (value.c0 & 1) zero[index / 64] |= 1ull << (index % 64);
        if (value.c1 & 1) one[index / 64] |= 1ull << (index % 64);
    }
    W2 get(size_t index) const {
        bool can0 = (zero[index / 64] >> (index % 64)) & 1, can1 = (one[index / 64] >> (index % 64)) & 1;
        return can0 && can1 ? w_x() : can1 ? w_one() : w_zero();
    }
};

bool known(W2 value) { return (value.c0 ^ value.c1) & 1; }
int bit(W2 value) { return value.c1 & 1; }

}  // namespace

// The tester shifts the chain test load twice with no capture between, so the
// second load unloads the first. A fault that acts only in the shift (a scan
// enable pin stuck at 0, which makes the cell take its functional input) is
// detected when the wrong bit that it leaves in the last affected cell of a
// chain is strobed in the second load. A cell after a faulty one carries in
// the faulty machine the bit that the faulty cell ahead of it held, delayed
// by the cells between them, and the non-scan flops and RAMs are unknown, so
// a detection never rests on the good machine's values there.
ChainTestResult chain_test(const Context& context, const FaultList& list, const std::vector<int>& candidates,
                           std::vector<uint8_t>& detected, int threads) {
    const Model& model = *context.model;
    const Graph& graph = *context.graph;
    const Protocol& protocol = *context.protocol;
    ChainTestResult result;
    detected.assign(list.faults.size(), 0);
    if (model.chains.empty()) return result;
    int longest = 0;
    for (const Chain& chain : model.chains) longest = std::max(longest, int(chain.cells.size()));
    const int cycles = 2 * longest;
    result.cycles = cycles;

    std::vector<int> scan_index(model.instances.size(), -1);
    for (size_t k = 0; k < graph.scan_flops.size(); ++k) scan_index[graph.scan_flops[k]] = int(k);
    const size_t cells = graph.scan_flops.size(), words = (cells + 63) / 64;

    // scan input bit of each chain in each cycle of a load
    std::vector<std::vector<W2>> entering(model.chains.size(), std::vector<W2>(longest, w_zero()));
    std::vector<std::string> loads(model.chains.size());
    for (size_t c = 0; c < model.chains.size(); ++c) {
        const Chain& chain = model.chains[c];
        loads[c] = chain_test_load(model, int(c));
        const int length = int(chain.cells.size());
        for (int t = 0; t < longest; ++t) {
            int position = longest - 1 - t;
            if (position < length) entering[c][t] = w_const((loads[c][position] - '0') ^ chain.inv_in[position]);
        }
    }
    auto pis_at = [&](int t) {
        std::vector<W2> pis(model.pi_nets.size());
        for (size_t p = 0; p < pis.size(); ++p) pis[p] = protocol.shift[p] == 2 ? w_x() : w_const(protocol.shift[p]);
        for (size_t c = 0; c < model.chains.size(); ++c) pis[graph.nodes[model.chains[c].scan_in].index] = entering[c][t % longest];
        return pis;
    };

    // good machine of the whole shift
    Sequencer good(context, false);
    std::vector<Frame> frames(cycles + 1);
    std::vector<std::vector<W2>> strobes(model.chains.size());
    std::vector<W2> shift_values;
    for (int t = 0; t <= cycles; ++t) {
        Frame& frame = frames[t];
        frame.zero.assign(words, 0);
        frame.one.assign(words, 0);
        for (size_t k = 0; k < cells; ++k) frame.set(k, t == 0 ? w_x() : good.state(graph.scan_flops[k]));
        if (t == cycles) break;
        good.cycle(pis_at(t));
        if (t == 0) shift_values = good.values();
        for (size_t c = 0; c < model.chains.size(); ++c) strobes[c].push_back(good.values()[model.chains[c].scan_out]);
    }
    // held against the loads, so that the STIL writer's strings and this shift agree
    std::vector<uint8_t> chain_ok(model.chains.size(), 0);
    for (size_t c = 0; c < model.chains.size(); ++c) {
        const Chain& chain = model.chains[c];
        const int length = int(chain.cells.size());
        bool zero = false, one = false;
        for (int j = 0; j < length; ++j) {
            int position = length - 1 - j;
            W2 seen = strobes[c][longest + j];
            int expect = (loads[c][position] - '0') ^ chain.inv_out[position];
            if (!known(seen) || bit(seen) != expect)
                throw Error("self-check: chain test unload of chain " + std::to_string(c) + " differs from its load at cell " +
                            std::to_string(position));
            (expect ? one : zero) = true;
        }
        chain_ok[c] = zero && one;
    }

    // faults to try
    std::vector<Action> actions;
    std::vector<std::vector<int>> affected(candidates.size());
    for (size_t u = 0; u < candidates.size(); ++u) {
        int rep = candidates[u];
        int r = int(std::lower_bound(list.reps.begin(), list.reps.end(), rep) - list.reps.begin());
        if (r >= int(list.reps.size()) || list.reps[r] != rep) throw Error("chain test: candidate is no representative");
        bool point = false;
        for (int m = list.members_first[r]; m < list.members_first[r + 1] && !point; ++m) {
            int at = list.chain_point[list.members[m]];
            if (at >= 0 && chain_ok[list.chain_points[at].chain]) point = true;
        }
        if (point) {
            detected[rep] = 1;
            ++result.points;
            continue;
        }
        if (context.set != TestSet::stuck) continue;

        // the scan cells whose scan enable the fault turns off in the shift
        const Fault& fault = list.faults[rep];
        fault_actions(context, fault, actions);
        bool eligible = !actions.empty();
        std::vector<int>& flops = affected[u];
        auto enable_off = [&](int node, int slot, W2 faulty) {
            const Node& n = graph.nodes[node];
            if (n.op != Op::capture || slot != SDFF_SE || graph.chain_of[n.instance] < 0) return false;
            W2 before = shift_values[graph.inputs[n.first + slot]];
            if (known(before) && known(faulty) && bit(before) == 1 && bit(faulty) == 0) {
                flops.push_back(n.instance);
                return true;
            }
            return known(faulty) && known(before) && bit(faulty) == bit(before);
        };
        std::map<int, W2> overrides;
        auto value_of = [&](int node) {
            auto found = overrides.find(node);
            return found != overrides.end() ? found->second : shift_values[node];
        };
        std::vector<int> queue;
        for (const Action& action : actions) {
            if (action.forced_zero) eligible = false;
            if (!eligible) break;
            if (action.slot < 0) {
                overrides[action.node] = w_const(fault.type);
                queue.push_back(action.node);
                continue;
            }
            const Node& n = graph.nodes[action.node];
            if (n.op == Op::capture) {
                if (!enable_off(action.node, action.slot, w_const(fault.type))) eligible = false;
                continue;
            }
            W2 in[40];
            for (int k = 0; k < n.count; ++k) in[k] = value_of(graph.inputs[n.first + k]);
            in[action.slot] = w_const(fault.type);
            W2 now = eval_node(model, graph, action.node, in);
            W2 before = shift_values[action.node];
            if (now == before && known(now)) continue;
            if (now == before || !known(now)) eligible = false;
            overrides[action.node] = now;
            queue.push_back(action.node);
        }
        for (size_t head = 0; head < queue.size() && eligible && queue.size() < 20000; ++head) {
            int node = queue[head];
            for (int f = graph.fanout_first[node]; f < graph.fanout_first[node + 1] && eligible; ++f) {
                int next = graph.fanouts[f];
                const Node& n = graph.nodes[next];
                if (n.op == Op::capture) {
                    for (int k = 0; k < n.count && eligible; ++k)
                        if (graph.inputs[n.first + k] == node && !enable_off(next, k, value_of(node))) eligible = false;
                    continue;
                }
                if (overrides.count(next)) continue;
                W2 in[40];
                for (int k = 0; k < n.count; ++k) in[k] = value_of(graph.inputs[n.first + k]);
                W2 now = eval_node(model, graph, next, in);
                W2 before = shift_values[next];
                if (now == before && known(now)) continue;
                if (!known(now) || !known(before)) {
                    eligible = false;
                    break;
                }
                overrides[next] = now;
                queue.push_back(next);
            }
        }
        std::sort(flops.begin(), flops.end());
        flops.erase(std::unique(flops.begin(), flops.end()), flops.end());
        if (!eligible) flops.clear();
        if (!flops.empty()) ++result.eligible;
    }

    // each affected set against the shift, with the faulty cells tracked
    std::atomic<int> next{0};
    std::exception_ptr failure;
    std::mutex guard;
    auto work = [&]() {
        try {
            std::vector<W2> value(graph.nodes.size(), w_x());
            std::vector<uint8_t> mark(graph.nodes.size(), 0);
            for (;;) {
                int u = next++;
                if (u >= int(candidates.size())) break;
                const std::vector<int>& flops = affected[u];
                if (flops.empty()) continue;

                // cells after the first faulty one of each chain hold unknown values
                std::vector<int> first(model.chains.size(), 1 << 30), last(model.chains.size(), -1);
                for (int i : flops) {
                    int c = graph.chain_of[i], p = graph.position_of[i];
                    first[c] = std::min(first[c], p);
                    last[c] = std::max(last[c], p);
                }
                std::vector<int> cone, stack;
                for (int i : flops) {
                    const Node& n = graph.nodes[graph.capture_of[i]];
                    for (int k = 0; k < 4; ++k) stack.push_back(graph.inputs[n.first + k]);
                }
                while (!stack.empty()) {
                    int node = stack.back();
                    stack.pop_back();
                    if (mark[node]) continue;
                    mark[node] = 1;
                    cone.push_back(node);
                    const Node& n = graph.nodes[node];
                    if (n.op == Op::source) continue;
                    for (int k = 0; k < n.count; ++k)
                        if (!(n.op == Op::capture && k == 4)) stack.push_back(graph.inputs[n.first + k]);
                }
                for (int node : cone) mark[node] = 0;
                std::sort(cone.begin(), cone.end(),
                          [&](int a, int b) { return graph.nodes[a].level < graph.nodes[b].level; });

                int start = cycles, stop = -1;
                for (size_t c = 0; c < model.chains.size(); ++c) {
                    if (last[c] < 0) continue;
                    int length = int(model.chains[c].cells.size());
                    start = std::min(start, longest - length + last[c]);
                    stop = std::max(stop, longest + last[c] - 1);
                }
                start = std::max(0, start - 8);
                stop = std::min(stop, cycles - 1);

                // A cell behind a faulty one takes the bit that the nearest
                // faulty cell ahead of it held as many cycles earlier as the
                // cells between them, and an unknown one before the first
                // cycle followed. This refines the unknown value that the cell
                // would otherwise carry, so it can only add detections.
                std::vector<std::vector<std::pair<int, int>>> faulty_at(model.chains.size());
                for (size_t s = 0; s < flops.size(); ++s)
                    faulty_at[graph.chain_of[flops[s]]].push_back({graph.position_of[flops[s]], int(s)});
                for (auto& list_of : faulty_at) std::sort(list_of.begin(), list_of.end());
                // A lone faulty cell that holds its own value keeps one unknown
                // bit, which the chain test shows whichever value it has. So a
                // cell that is not shown from an unknown start, followed from
                // the first cycle, is tried from 0 and from 1, and counts as
                // detected when both show it. The pair is tried at the window's
                // start and again at the first cycle in which every scan cell
                // of the good machine is known, since an unknown enable before
                // that cycle can wash the start value out. Each pair stands
                // alone.
                const int tries = flops.size() == 1 ? 5 : 1;
                const int settled = std::max(start, longest);
                bool shown = false, pair_found = false;
                for (int attempt = 0; attempt < tries; ++attempt) {
                    if (attempt == 3 && settled == start) break;
                    std::vector<W2> tracked(flops.size(), attempt == 0 ? w_x() : w_const((attempt - 1) % 2));
                    const int begin = attempt == 0 ? 0 : attempt <= 2 ? start : settled;
                    std::vector<std::vector<W2>> history(flops.size());
                    bool found = false;
                    for (int t = begin; t <= stop && !found; ++t) {
                        for (size_t s = 0; s < flops.size(); ++s) history[s].push_back(tracked[s]);
                        std::vector<W2> pis = pis_at(t);
                        for (int node : cone) {
                            const Node& n = graph.nodes[node];
                            if (n.op != Op::source) continue;
                            W2 v = w_x();
                            switch (n.source) {
                            case Source::pi: v = n.index == protocol.clock_pi ? w_zero() : pis[n.index]; break;
                            case Source::state: {
                                int i = n.instance;
                                int c = graph.chain_of[i];
                                auto own = std::find(flops.begin(), flops.end(), i);
                                if (own != flops.end()) {
                                    v = tracked[own - flops.begin()];
                                } else if (c >= 0 && graph.position_of[i] > first[c]) {
                                    // the nearest faulty cell ahead of it on the chain
                                    const int q = graph.position_of[i];
                                    auto ahead = std::lower_bound(faulty_at[c].begin(), faulty_at[c].end(),
                                                                  std::make_pair(q, -1));
                                    const auto [p, from] = *(ahead - 1);
                                    const int then = t - (q - p);
                                    const std::vector<uint8_t>& inv = model.chains[c].inv_in;
                                    v = then < begin ? w_x() : history[from][then - begin];
                                    if (known(v) && (inv[p] ^ inv[q])) v = w_const(bit(v) ^ 1);
                                } else if (c >= 0) {
                                    v = frames[t].get(scan_index[i]);
                                }
                                else {
                                    auto at = std::lower_bound(graph.dff_flops.begin(), graph.dff_flops.end(), i);
                                    v = context.after_load[at - graph.dff_flops.begin()];
                                }
                                break;
                            }
                            case Source::tie0:
                            case Source::zero: v = w_zero(); break;
                            case Source::tie1:
                            case Source::one: v = w_one(); break;
                            default: break;
                            }
                            value[node] = v;
                        }
                        W2 in[40];
                        for (int node : cone) {
                            const Node& n = graph.nodes[node];
                            if (n.op == Op::source) continue;
                            for (int k = 0; k < n.count; ++k) in[k] = value[graph.inputs[n.first + k]];
                            value[node] = eval_node(model, graph, node, in);
                        }
                        for (size_t s = 0; s < flops.size(); ++s) {
                            int i = flops[s];
                            const Node& n = graph.nodes[graph.capture_of[i]];
                            for (int k = 0; k < 4; ++k) in[k] = value[graph.inputs[n.first + k]];
                            in[SDFF_SE] = w_zero();
                            in[4] = tracked[s];
                            W2 faulty = eval_node(model, graph, graph.capture_of[i], in);
                            tracked[s] = faulty;
                            int c = graph.chain_of[i], p = graph.position_of[i];
                            if (p != last[c]) continue;
                            int length = int(model.chains[c].cells.size());
                            int exit = t + length - p;
                            if (exit < longest || exit > longest + length - 1) continue;
                            W2 expect = frames[t + 1].get(scan_index[i]);
                            if (known(faulty) && known(expect) && bit(faulty) != bit(expect)) found = true;
                        }
                    }
                    if (attempt == 0) {
                        shown = found;
                        if (found) break;
                    } else if (attempt % 2 == 1) {
                        pair_found = found;
                    } else if (pair_found && found) {
                        shown = true;
                        break;
                    }
                }
                if (shown) detected[candidates[u]] = 1;
            }
        } catch (...) {
            std::lock_guard<std::mutex> lock(guard);
            if (!failure) failure = std::current_exception();
            next = int(candidates.size());
        }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < std::max(1, threads); ++t) pool.emplace_back(work);
    work();
    for (auto& thread : pool) thread.join();
    if (failure) std::rethrow_exception(failure);
    for (int rep : candidates) result.detected += detected[rep];
    return result;
}

}  // namespace atpg
