// ============================================================================
// atpg_sat.cpp : fault cones as satisfiability problems
// ============================================================================

#include "atpg.h"

#include <z3++.h>

#include <algorithm>
#include <memory>

namespace atpg {

namespace {

// One rail: 0 false, 1 true, 2 the expression, which the problem owns
struct Rail {
    int8_t kind;
    bool simple;   // a variable or its negation
    bool negated;  // of a simple rail
    Z3_ast e, base;
};

// A three-valued value as its two rails, "can be 1" and "can be 0"
struct Value {
    Rail one, zero;
    bool binary;
};

// variable names by kind, as integer symbols
constexpr int SYMBOL_CONTROL = 0, SYMBOL_HELD = 1 << 24, SYMBOL_LAUNCH = 2 << 24, SYMBOL_NONSCAN = 3 << 24,
              SYMBOL_RAM = 4 << 24, SYMBOL_RAM_LATER = 5 << 24, SYMBOL_FLOATING = 6 << 24,
              SYMBOL_TEMPORARY = 7 << 24, SYMBOL_LAUNCH_STATE = 8 << 24;

enum Reach : uint8_t { REACH_OBSERVE = 1, REACH_RAM = 2, REACH_DFF = 4, REACH_PO = 8, REACH_UNCLOCKED = 16 };

}  // namespace

struct SatEngine::Impl {
    const Context& cx;
    const Model& model;
    const Graph& graph;
    unsigned conflicts;
    std::unique_ptr<z3::context> z;
    int problems = 0;
    std::vector<uint8_t> reach, is_po;

    // per problem
    std::unique_ptr<z3::solver> solver;
    bool scoped = false;
    uint32_t released = 0;
    const Fault* fault = nullptr;
    uint32_t stamp = 0;
    std::vector<uint32_t> good_stamp[2], faulty_stamp, cone_stamp, action_stamp, narrow;
    uint32_t narrow_stamp = 0;
    std::vector<int> good_slot[2], faulty_slot, action_of;
    std::vector<Value> pool;
    std::vector<Z3_ast> owned;
    std::vector<Action> actions;
    std::vector<int> cone_nodes;
    std::vector<int8_t> fixed;
    std::vector<int> used;
    int variables = 0;
    long encoded = 0;
    long limit = 20000;  // problems past this many nodes count as aborted

    Impl(const Context& context, unsigned budget)
        : cx(context), model(*context.model), graph(*context.graph), conflicts(budget) {
        const int count = int(graph.nodes.size());
        for (int f = 0; f < 2; ++f) good_stamp[f].assign(count, 0), good_slot[f].assign(count, 0);
        faulty_stamp.assign(count, 0);
        cone_stamp.assign(count, 0);
        action_stamp.assign(count, 0);
        narrow.assign(count, 0);
        faulty_slot.assign(count, 0);
        action_of.assign(count, 0);
        fixed.assign(cx.controls.size(), -1);
        z = std::make_unique<z3::context>();

        // observe points that each node can reach within its frame
        reach.assign(count, 0);
        for (int node : cx.observe) reach[node] |= REACH_OBSERVE;
        for (int probe : graph.ram_probes) reach[probe] |= REACH_RAM;
        for (int i : graph.dff_flops) reach[graph.capture_of[i]] |= REACH_DFF;
        is_po.assign(count, 0);
        for (int net : model.po_nets) reach[net] |= REACH_PO, is_po[net] = 1;
        for (int i : graph.flops)
            if (!graph.reached[i] && graph.chain_of[i] >= 0) reach[graph.capture_of[i]] |= REACH_UNCLOCKED;
        for (auto it = graph.order.rbegin(); it != graph.order.rend(); ++it) {
            const Node& n = graph.nodes[*it];
            for (int k = 0; k < n.count; ++k) reach[graph.inputs[n.first + k]] |= reach[*it];
        }
        for (int node = 0; node < count; ++node)
            if (graph.nodes[node].op == Op::source)
                for (int f = graph.fanout_first[node]; f < graph.fanout_first[node + 1]; ++f)
                    reach[node] |= reach[graph.fanouts[f]];
    }

    // ------------------------------------------------------------------------
    // Rails
    // ------------------------------------------------------------------------

    Z3_context c() const { return *z; }
    Z3_ast own(Z3_ast e) {
        Z3_inc_ref(c(), e);
        owned.push_back(e);
        return e;
    }
    void release_owned() {
        for (Z3_ast e : owned) Z3_dec_ref(c(), e);
        owned.clear();
    }

    Rail constant(bool value) { return {int8_t(value), true, false, nullptr, nullptr}; }
    Rail expr(Z3_ast e) { return {2, false, false, own(e), nullptr}; }
    Z3_ast ast(const Rail& a) { return a.kind == 2 ? a.e : a.kind ? Z3_mk_true(c()) : Z3_mk_false(c()); }
    Rail r_not(const Rail& a) {
        if (a.kind != 2) return constant(a.kind == 0);
        if (!a.simple) return expr(Z3_mk_not(c(), a.e));
        Rail result = a;
        result.negated = !a.negated;
        result.e = result.negated ? own(Z3_mk_not(c(), a.base)) : a.base;
        return result;
    }
    Rail r_and(const Rail& a, const Rail& b) {
        if (a.kind == 0 || b.kind == 0) return constant(false);
        if (a.kind == 1) return b;
        if (b.kind == 1) return a;
        Z3_ast args[2] = {a.e, b.e};
        return expr(Z3_mk_and(c(), 2, args));
    }
    Rail r_or(const Rail& a, const Rail& b) {
        if (a.kind == 1 || b.kind == 1) return constant(true);
        if (a.kind == 0) return b;
        if (b.kind == 0) return a;
        Z3_ast args[2] = {a.e, b.e};
        return expr(Z3_mk_or(c(), 2, args));
    }
    Rail r_xor(const Rail& a, const Rail& b) {
        if (a.kind != 2 && b.kind != 2) return constant((a.kind ^ b.kind) != 0);
        if (a.kind == 0) return b;
        if (b.kind == 0) return a;
        if (a.kind == 1) return r_not(b);
        if (b.kind == 1) return r_not(a);
        return expr(Z3_mk_xor(c(), a.e, b.e));
    }
    Rail r_ite(const Rail& s, const Rail& a, const Rail& b) {
        if (s.kind == 1) return a;
        if (s.kind == 0) return b;
        if (a.kind != 2 && b.kind != 2) return a.kind == b.kind ? a : (a.kind ? s : r_not(s));
        return expr(Z3_mk_ite(c(), s.e, ast(a), ast(b)));
    }
    Rail variable(int symbol) {
        Z3_ast v = own(Z3_mk_const(c(), Z3_mk_int_symbol(c(), symbol), Z3_mk_bool_sort(c())));
        return {2, true, false, v, v};
    }

    Value v_const(int value) { return {constant(value == 1), constant(value == 0), true}; }
    Value v_x() { return {constant(true), constant(true), false}; }
    Value v_var(int symbol) {
        Rail one = variable(symbol);
        return {one, r_not(one), true};
    }
    Value v_not(const Value& a) { return {a.zero, a.one, a.binary}; }
    Value v_and(const Value& a, const Value& b) {
        if (a.binary && b.binary) {
            Rail one = r_and(a.one, b.one);
            return {one, r_not(one), true};
        }
        return {r_and(a.one, b.one), r_or(a.zero, b.zero), false};
    }
    Value v_or(const Value& a, const Value& b) {
        if (a.binary && b.binary) {
            Rail one = r_or(a.one, b.one);
            return {one, r_not(one), true};
        }
        return {r_or(a.one, b.one), r_and(a.zero, b.zero), false};
    }
    Value v_xor(const Value& a, const Value& b) {
        if (a.binary && b.binary) {
            Rail one = r_xor(a.one, b.one);
            return {one, r_not(one), true};
        }
        return {r_or(r_and(a.one, b.zero), r_and(a.zero, b.one)), r_or(r_and(a.zero, b.zero), r_and(a.one, b.one)), false};
    }
    Value v_mux(const Value& s, const Value& a, const Value& b) {
        if (s.binary && a.binary && b.binary) {
            Rail one = r_ite(s.one, a.one, b.one);
            return {one, r_not(one), true};
        }
        return {r_or(r_and(s.one, a.one), r_and(s.zero, b.one)), r_or(r_and(s.one, a.zero), r_and(s.zero, b.zero)),
                false};
    }

    Rail fresh(const Rail& r) {
        if (r.kind != 2 || r.simple) return r;
        Rail v = variable(SYMBOL_TEMPORARY + variables++);
        solver->add(z3::expr(*z, Z3_mk_eq(c(), v.e, r.e)));
        return v;
    }

    Value settle(const Value& value) {
        if (value.binary) {
            Rail one = fresh(value.one);
            return {one, r_not(one), true};
        }
        // a known constant needs no rails
        if (value.one.kind != 2 && value.zero.kind != 2) return value;
        return {fresh(value.one), fresh(value.zero), false};
    }

    // ------------------------------------------------------------------------
    // Node functions, as the simulator computes them
    // ------------------------------------------------------------------------

    Value function(const std::vector<RpnOp>& ops, const Value* in) {
        std::vector<Value> stack;
        stack.reserve(8);
        for (const RpnOp& op : ops) {
            switch (op.code) {
            case RPN_IN: stack.push_back(in[op.input]); break;
            case RPN_ZERO: stack.push_back(v_const(0)); break;
            case RPN_ONE: stack.push_back(v_const(1)); break;
            case RPN_NOT: stack.back() = v_not(stack.back()); break;
            default: {
                Value b = stack.back();
                stack.pop_back();
                Value& a = stack.back();
                a = op.code == RPN_AND ? v_and(a, b) : op.code == RPN_OR ? v_or(a, b) : v_xor(a, b);
            }
            }
        }
        return stack.back();
    }

    Value evaluate(int node, std::vector<Value>& in) {
        const Node& n = graph.nodes[node];
        switch (n.op) {
        case Op::gate:
            return function(model.types[model.instances[n.instance].type].functions[n.index], in.data());
        case Op::latch:
        case Op::probe:
            return in[0];
        case Op::icg_data:
        case Op::icg_pass:
            return v_and(in[ICG_CLK], v_or(in[ICG_ENA], in[ICG_SE]));
        case Op::pass: {
            const CellType& type = model.types[model.instances[n.instance].type];
            int clock = graph.clock_pin[n.instance];
            Value keep = in[clock];
            in[clock] = v_const(0);
            Value low = function(type.functions[n.index], in.data());
            in[clock] = v_const(1);
            Value high = function(type.functions[n.index], in.data());
            in[clock] = keep;
            return v_and(in[type.inputs], v_xor(low, high));
        }
        case Op::capture: {
            const CellType& type = model.types[model.instances[n.instance].type];
            if (type.kind == Kind::sdff) {
                Value data = v_mux(in[SDFF_SE], in[SDFF_SI], in[SDFF_D]);
                if (type.inverted) data = v_not(data);
                return v_mux(in[SDFF_CLK], data, in[4]);
            }
            Value hold = type.inverted ? v_not(in[4]) : in[4];
            Value clocked = v_mux(in[DFF_CLK], in[DFF_D], hold);
            Value stored = v_mux(v_not(in[DFF_SETN]), v_const(1), v_mux(v_not(in[DFF_RESETN]), v_const(0), clocked));
            return type.inverted ? v_not(stored) : stored;
        }
        default:
            throw Error("evaluate on a source");
        }
    }

    // capture slots fed by the constant-0 pass of an unclocked flop
    bool unclocked_slot(int node, int slot) const {
        const Node& n = graph.nodes[node];
        if (n.op != Op::capture) return false;
        int clock = model.types[model.instances[n.instance].type].kind == Kind::sdff ? SDFF_CLK : DFF_CLK;
        return slot == clock && graph.inputs[n.first + slot] == graph.zero;
    }

    // ------------------------------------------------------------------------
    // Good machine
    // ------------------------------------------------------------------------

    int launch(int node) const { return cx.launch_of.empty() ? -1 : cx.launch_of[node]; }

    Value control(int index) {
        if (fixed[index] >= 0) return v_const(fixed[index]);
        used.push_back(index);
        return v_var(SYMBOL_CONTROL + index);
    }

    Value source(int frame, int node) {
        const Node& n = graph.nodes[node];
        switch (n.source) {
        case Source::pi: {
            int held = cx.protocol->capture[n.index];
            if (n.index == cx.protocol->clock_pi) return v_const(0);
            if (frame == 1 && launch(node) >= 0) return control(launch(node));
            if (frame == 1 && (released & R_PI_LAUNCH)) return v_var(SYMBOL_LAUNCH + n.index);
            if (cx.control_of[node] >= 0) return control(cx.control_of[node]);
            if (released & R_HELD_PIN) return v_var(SYMBOL_HELD + n.index);
            return v_const(held);
        }
        case Source::state: {
            int i = n.instance;
            if (frame == 1 && (released & R_LAUNCH_STATE)) return v_var(SYMBOL_LAUNCH_STATE + i);
            if (frame == 1) return good(0, graph.capture_of[i]);
            if (cx.control_of[node] >= 0) return control(cx.control_of[node]);
            if (released & R_NONSCAN_X) return v_var(SYMBOL_NONSCAN + i);
            auto at = std::lower_bound(graph.dff_flops.begin(), graph.dff_flops.end(), i);
            W2 value = cx.after_load[at - graph.dff_flops.begin()];
            if (value == w_zero()) return v_const(0);
            if (value == w_one()) return v_const(1);
            return v_x();
        }
        case Source::ram:
            if (cx.control_of[node] >= 0) return control(cx.control_of[node]);
            if (released & R_RAM_X) return v_var((frame ? SYMBOL_RAM_LATER : SYMBOL_RAM) + node);
            return v_x();
        case Source::tie0:
        case Source::zero: return v_const(0);
        case Source::tie1:
        case Source::one: return v_const(1);
        case Source::floating:
            if (released & R_FLOAT) return v_var(SYMBOL_FLOATING + node);
            return v_x();
        default:
            throw Error("unknown source");
        }
    }

    struct TooBig {};

    Value good(int frame, int node) {
        if (good_stamp[frame][node] == stamp) return pool[good_slot[frame][node]];
        if (++encoded > limit) throw TooBig();
        const Node& n = graph.nodes[node];
        Value result = v_x();
        if (n.op == Op::source) {
            result = source(frame, node);
        } else {
            std::vector<Value> in;
            in.reserve(n.count);
            for (int k = 0; k < n.count; ++k) {
                if (unclocked_slot(node, k)) {
                    in.push_back(v_const((released & R_CLOCK) ? 1 : 0));
                    continue;
                }
                in.push_back(good(frame, graph.inputs[n.first + k]));
            }
            result = settle(evaluate(node, in));
        }
        good_stamp[frame][node] = stamp;
        good_slot[frame][node] = int(pool.size());
        pool.push_back(result);
        return result;
    }

    // ------------------------------------------------------------------------
    // Faulty machine in the last frame
    // ------------------------------------------------------------------------

    int last() const { return cx.set == TestSet::transition ? 1 : 0; }

    Value site(int node) {
        if (cx.set == TestSet::stuck) return v_const(fault->type);
        Value before = good(0, node), after = good(1, node);
        return fault->type == 0 ? v_and(before, after) : v_or(before, after);
    }

    Value faulty(int node) {
        if (cone_stamp[node] != stamp) return good(last(), node);
        if (faulty_stamp[node] == stamp) return pool[faulty_slot[node]];
        if (++encoded > limit) throw TooBig();
        const Node& n = graph.nodes[node];
        Value result = v_x();
        if (action_stamp[node] == stamp) {
            const Action& action = actions[action_of[node]];
            if (action.slot < 0 && action.forced_zero) {
                result = v_const(0);
            } else if (action.slot < 0) {
                result = site(node);
            } else {
                std::vector<Value> in;
                for (int k = 0; k < n.count; ++k) {
                    int input = graph.inputs[n.first + k];
                    if (k == action.slot) in.push_back(action.forced_zero ? v_const(0) : site(input));
                    else if (unclocked_slot(node, k)) in.push_back(v_const((released & R_CLOCK) ? 1 : 0));
                    else in.push_back(good(last(), input));
                    if (n.op == Op::capture && k == 4 && k != action.slot) in.back() = good(last(), input);
                }
                result = settle(evaluate(node, in));
            }
        } else {
            std::vector<Value> in;
            for (int k = 0; k < n.count; ++k) {
                if (unclocked_slot(node, k)) in.push_back(v_const((released & R_CLOCK) ? 1 : 0));
                else if (n.op == Op::capture && k == 4) in.push_back(good(last(), graph.inputs[n.first + k]));
                else in.push_back(faulty(graph.inputs[n.first + k]));
            }
            result = settle(evaluate(node, in));
        }
        faulty_stamp[node] = stamp;
        faulty_slot[node] = int(pool.size());
        pool.push_back(result);
        return result;
    }

    Rail differ(const Value& good_value, const Value& faulty_value) {
        if (good_value.binary && faulty_value.binary) return r_xor(good_value.one, faulty_value.one);
        Rail good_one = r_and(good_value.one, r_not(good_value.zero));
        Rail good_zero = r_and(good_value.zero, r_not(good_value.one));
        Rail faulty_one = r_and(faulty_value.one, r_not(faulty_value.zero));
        Rail faulty_zero = r_and(faulty_value.zero, r_not(faulty_value.one));
        return r_or(r_and(good_one, faulty_zero), r_and(good_zero, faulty_one));
    }

    // ------------------------------------------------------------------------
    // Problems
    // ------------------------------------------------------------------------

    uint8_t observable() const {
        uint8_t mask = REACH_OBSERVE;
        if (released & R_RAM_IN) mask |= REACH_RAM;
        if (released & R_NONSCAN_X) mask |= REACH_DFF;
        if (released & R_PO) mask |= REACH_PO;
        if (released & R_CLOCK) mask |= REACH_UNCLOCKED;
        return mask;
    }

    bool observed(int node, uint8_t mask) const {
        if ((mask & REACH_OBSERVE) && cx.observed[node]) return true;
        const Node& n = graph.nodes[node];
        if ((mask & REACH_RAM) && n.op == Op::probe) return true;
        if (n.op == Op::capture) {
            bool dff = model.types[model.instances[n.instance].type].kind == Kind::dff;
            if ((mask & REACH_DFF) && dff) return true;
            if ((mask & REACH_UNCLOCKED) && !dff && !graph.reached[n.instance]) return true;
        }
        if (mask & REACH_PO) {
            if (n.op == Op::capture || n.op == Op::probe) return false;
            return is_po[node] != 0;
        }
        return false;
    }

    // one solver per context, a scope per problem, since making a solver costs more than most problems
    void begin(const Fault& target, uint32_t release) {
        if (solver && scoped) solver->pop();
        scoped = false;
        release_owned();
        if (++problems > 4000) {
            solver.reset();
            pool.clear();
            pool.shrink_to_fit();
            z = std::make_unique<z3::context>();
            problems = 0;
        }
        if (++stamp == 0) {
            for (int f = 0; f < 2; ++f) std::fill(good_stamp[f].begin(), good_stamp[f].end(), 0);
            std::fill(faulty_stamp.begin(), faulty_stamp.end(), 0);
            std::fill(cone_stamp.begin(), cone_stamp.end(), 0);
            std::fill(action_stamp.begin(), action_stamp.end(), 0);
            stamp = 1;
        }
        fault = &target;
        released = release;
        pool.clear();
        used.clear();
        variables = 0;
        encoded = 0;
        if (!solver) solver = std::make_unique<z3::solver>(*z, "QF_FD");
        solver->push();
        scoped = true;
    }

    Verdict attempt(const std::vector<int>& points, unsigned budget, Cube* cube) {
        if (points.empty()) return Verdict::unsat;
        Rail any = constant(false);
        try {
            for (int point : points) {
                Rail d = differ(good(last(), point), faulty(point));
                any = r_or(any, fresh(d));
                if (any.kind == 1) break;
            }
        } catch (const z3::exception& error) {
            throw Error(std::string("z3: ") + error.msg());
        } catch (const TooBig&) {
            return Verdict::aborted;
        }
        if (any.kind == 0) return Verdict::unsat;
        if (any.kind == 2) solver->add(z3::expr(*z, any.e));
        z3::params params(*z);
        params.set("max_conflicts", budget);
        solver->set(params);
        z3::check_result result = solver->check();
        if (result == z3::unknown) return Verdict::aborted;
        if (result == z3::unsat) return Verdict::unsat;
        if (cube) {
            cube->values.clear();
            z3::model model = solver->get_model();
            std::sort(used.begin(), used.end());
            used.erase(std::unique(used.begin(), used.end()), used.end());
            for (int index : used) {
                z3::expr value = model.eval(z3::expr(*z, variable(SYMBOL_CONTROL + index).e), true);
                cube->values.push_back({index, uint8_t(value.is_true() ? 1 : 0)});
            }
        }
        return Verdict::sat;
    }

    // the fanout cone that can reach an observe point, and the points in it;
    // with a limit, only the paths to the nearest `limit` points
    std::vector<int> cone(uint8_t mask, uint8_t& reached_kinds, size_t limit = 0, size_t* all_points = nullptr) {
        fault_actions(cx, *fault, actions);
        std::vector<int> nodes, points;
        reached_kinds = 0;
        for (size_t a = 0; a < actions.size(); ++a) {
            int node = actions[a].node;
            action_stamp[node] = stamp;
            action_of[node] = int(a);
            reached_kinds |= reach[node];
            if (!(reach[node] & mask) || cone_stamp[node] == stamp) continue;
            cone_stamp[node] = stamp;
            nodes.push_back(node);
        }
        for (size_t head = 0; head < nodes.size(); ++head) {
            int node = nodes[head];
            if (observed(node, mask)) points.push_back(node);
            for (int f = graph.fanout_first[node]; f < graph.fanout_first[node + 1]; ++f) {
                int next = graph.fanouts[f];
                if (cone_stamp[next] == stamp || !(reach[next] & mask)) continue;
                cone_stamp[next] = stamp;
                nodes.push_back(next);
            }
        }
        if (all_points) *all_points = points.size();
        cone_nodes.swap(nodes);
        if (!limit || points.size() <= limit) return points;

        // keep the nodes of the cone that lead to the chosen points
        points.resize(limit);
        if (++narrow_stamp == 0) std::fill(narrow.begin(), narrow.end(), 0), narrow_stamp = 1;
        std::vector<int> stack(points.begin(), points.end());
        for (int point : points) narrow[point] = narrow_stamp;
        while (!stack.empty()) {
            int node = stack.back();
            stack.pop_back();
            const Node& n = graph.nodes[node];
            if (n.op == Op::source) continue;
            for (int k = 0; k < n.count; ++k) {
                int input = graph.inputs[n.first + k];
                if (cone_stamp[input] != stamp || narrow[input] == narrow_stamp) continue;
                narrow[input] = narrow_stamp;
                stack.push_back(input);
            }
        }
        for (int node : cone_nodes)
            if (narrow[node] != narrow_stamp) cone_stamp[node] = 0;
        return points;
    }
};

SatEngine::SatEngine(const Context& context, unsigned conflicts) : impl_(new Impl(context, conflicts)) {}

void SatEngine::set_limit(long nodes) { impl_->limit = nodes; }

void SatEngine::fresh() {
    impl_->solver.reset();
    impl_->scoped = false;
    impl_->release_owned();
    impl_->pool.clear();
    impl_->z = std::make_unique<z3::context>();
    impl_->problems = 0;
}

SatEngine::~SatEngine() {
    impl_->solver.reset();
    impl_->release_owned();
    impl_->pool.clear();
    delete impl_;
}

uint32_t SatEngine::relevant(const Fault& fault, std::vector<int>* controls) {
    if (controls) controls->clear();
    Impl& im = *impl_;
    im.begin(fault, R_ALL);
    uint8_t kinds = 0;
    std::vector<int> points = im.cone(0xff, kinds);
    uint32_t result = 0;
    if (kinds & REACH_RAM) result |= R_RAM_IN;
    if (kinds & REACH_DFF) result |= R_NONSCAN_X;
    if (kinds & REACH_UNCLOCKED) result |= R_CLOCK;
    for (int node : points)
        if (im.graph.nodes[node].op != Op::capture && im.graph.nodes[node].op != Op::probe && !im.cx.observed[node])
            result |= R_PO;
    // walk the support without building expressions
    std::vector<uint8_t> seen;
    std::vector<std::pair<int, int>> stack;
    std::vector<uint32_t>& mark0 = im.good_stamp[0];
    std::vector<uint32_t>& mark1 = im.good_stamp[1];
    auto push = [&](int frame, int node) {
        std::vector<uint32_t>& mark = frame ? mark1 : mark0;
        if (mark[node] == im.stamp) return;
        mark[node] = im.stamp;
        stack.push_back({frame, node});
    };
    const int final_frame = im.last();
    for (int node : im.cone_nodes)
        if (im.cone_stamp[node] == im.stamp) push(final_frame, node);
    if (final_frame == 1)
        for (const Action& action : im.actions) {
            const Node& n = im.graph.nodes[action.node];
            if (action.slot >= 0 && !action.forced_zero) push(0, im.graph.inputs[n.first + action.slot]);
            else if (!action.forced_zero) push(0, action.node);
        }
    while (!stack.empty()) {
        auto [frame, node] = stack.back();
        stack.pop_back();
        const Node& n = im.graph.nodes[node];
        if (n.op == Op::source) {
            const int launched = frame == 1 && n.source == Source::pi ? im.launch(node) : -1;
            if (controls && launched >= 0) controls->push_back(launched);
            else if (controls && im.cx.control_of[node] >= 0 && !(frame == 1 && n.source == Source::state))
                controls->push_back(im.cx.control_of[node]);
            switch (n.source) {
            case Source::pi:
                if (n.index == im.cx.protocol->clock_pi || launched >= 0) break;
                if (im.cx.control_of[node] < 0) result |= R_HELD_PIN;
                if (frame == 1) result |= R_PI_LAUNCH;
                break;
            case Source::state:
                if (frame == 1) result |= R_LAUNCH_STATE, push(0, im.graph.capture_of[n.instance]);
                else if (im.cx.control_of[node] < 0) result |= R_NONSCAN_X;
                break;
            case Source::ram:
                if (im.cx.control_of[node] < 0) result |= R_RAM_X;
                break;
            case Source::floating: result |= R_FLOAT; break;
            default: break;
            }
            continue;
        }
        for (int k = 0; k < n.count; ++k) {
            if (im.unclocked_slot(node, k)) result |= R_CLOCK;
            push(frame, im.graph.inputs[n.first + k]);
        }
    }
    // the marks were borrowed: start the next problem clean
    im.begin(fault, 0);
    if (controls) std::sort(controls->begin(), controls->end());
    return result;
}

Verdict SatEngine::solve(const Fault& fault, uint32_t released, const Cube* fixed, Cube* cube, unsigned conflicts) {
    Impl& im = *impl_;
    ++stats.solves;
    if (fixed)
        for (auto [index, value] : fixed->values) im.fixed[index] = int8_t(value);
    struct Reset {
        Impl& im;
        const Cube* fixed;
        ~Reset() {
            if (fixed)
                for (auto [index, value] : fixed->values) im.fixed[index] = -1;
        }
    } reset{im, fixed};

    // a narrow cone to the nearest observe points finds most tests at a
    // fraction of the cost; only the whole cone can prove that none exists
    const size_t NARROW = 16;
    Verdict verdict = Verdict::unsat;
    for (int stage = 0; stage < 2; ++stage) {
        im.begin(fault, released);
        uint8_t mask = im.observable();
        if (im.cx.ram == RamMode::ideal) mask |= REACH_RAM;
        uint8_t kinds = 0;
        size_t all_points = 0;
        std::vector<int> points = im.cone(mask, kinds, stage == 0 ? NARROW : 0, &all_points);
        if (stage == 1 && all_points <= NARROW) break;
        verdict = im.attempt(points, conflicts ? conflicts : im.conflicts, cube);
        if (verdict == Verdict::sat || all_points <= NARROW) break;
    }
    if (verdict == Verdict::sat) ++stats.sat;
    else if (verdict == Verdict::unsat) ++stats.unsat;
    else ++stats.aborted;
    return verdict;
}

}  // namespace atpg
