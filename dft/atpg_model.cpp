// ============================================================================
// atpg_model.cpp : model reader, protocol and evaluation graph
// ============================================================================

#include "atpg.h"

#include <algorithm>
#include <deque>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <unordered_map>

namespace atpg {

// ----------------------------------------------------------------------------
// Utilities
// ----------------------------------------------------------------------------

std::vector<std::string> split(const std::string& line) {
    std::vector<std::string> tokens;
    std::string token;
    std::istringstream stream(line);
    while (stream >> token) tokens.push_back(token);
    return tokens;
}

int to_int(const std::string& text, const std::string& where) {
    if (text.empty()) throw Error(where + ": empty number");
    size_t start = text[0] == '-' ? 1 : 0;
    if (start == text.size()) throw Error(where + ": bad number '" + text + "'");
    for (size_t i = start; i < text.size(); ++i)
        if (text[i] < '0' || text[i] > '9') throw Error(where + ": bad number '" + text + "'");
    if (text.size() > 10) throw Error(where + ": number out of range '" + text + "'");
    long value = std::stol(text);
    if (value < -2147483647L || value > 2147483647L) throw Error(where + ": number out of range");
    return int(value);
}

uint64_t mix64(uint64_t value) {
    value += 0x9e3779b97f4a7c15ull;
    value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
    value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
    return value ^ (value >> 31);
}

uint64_t random_word(uint64_t seed, uint64_t stream, uint64_t block, uint64_t index) {
    return mix64(mix64(mix64(mix64(seed) ^ stream) ^ block) ^ index);
}

W2 eval_function(const std::vector<RpnOp>& function, const W2* inputs) {
    W2 stack[32];
    int depth = 0;
    for (const RpnOp& op : function) {
        switch (op.code) {
        case RPN_IN: stack[depth++] = inputs[op.input]; break;
        case RPN_ZERO: stack[depth++] = w_zero(); break;
        case RPN_ONE: stack[depth++] = w_one(); break;
        case RPN_NOT: stack[depth - 1] = w_not(stack[depth - 1]); break;
        case RPN_AND: --depth; stack[depth - 1] = w_and(stack[depth - 1], stack[depth]); break;
        case RPN_OR: --depth; stack[depth - 1] = w_or(stack[depth - 1], stack[depth]); break;
        case RPN_XOR: --depth; stack[depth - 1] = w_xor(stack[depth - 1], stack[depth]); break;
        }
    }
    return stack[0];
}

// ----------------------------------------------------------------------------
// Model file
// ----------------------------------------------------------------------------

namespace {

const std::vector<std::string> SDFF_PINS = {"D", "SE", "SI", "CLK"};
const std::vector<std::string> DFF_PINS = {"D", "CLK", "SETN", "RESETN"};
const std::vector<std::string> LATCH_PINS = {"D", "CLK"};
const std::vector<std::string> ICG_PINS = {"ENA", "SE", "CLK"};

Kind kind_from(const std::string& text, const std::string& where) {
    static const std::map<std::string, Kind> kinds = {
        {"comb", Kind::comb}, {"tie0", Kind::tie0}, {"tie1", Kind::tie1}, {"sdff", Kind::sdff},
        {"dff", Kind::dff}, {"latch", Kind::latch}, {"icg", Kind::icg}, {"ram", Kind::ram}};
    auto found = kinds.find(text);
    if (found == kinds.end()) throw Error(where + ": unknown kind '" + text + "'");
    return found->second;
}

std::vector<RpnOp> parse_rpn(const std::vector<std::string>& tokens, size_t start, int inputs,
                             const std::string& where) {
    std::vector<RpnOp> ops;
    int depth = 0, deepest = 0;
    for (size_t i = start; i < tokens.size(); ++i) {
        const std::string& token = tokens[i];
        RpnOp op{};
        if (token == "0") op.code = RPN_ZERO, ++depth;
        else if (token == "1") op.code = RPN_ONE, ++depth;
        else if (token == "!") {
            op.code = RPN_NOT;
            if (depth < 1) throw Error(where + ": '!' on an empty stack");
        } else if (token == "&" || token == "|" || token == "^") {
            op.code = token == "&" ? RPN_AND : token == "|" ? RPN_OR : RPN_XOR;
            if (depth < 2) throw Error(where + ": '" + token + "' needs two operands");
            --depth;
        } else if (token.size() >= 2 && token[0] == 'i') {
            int index = to_int(token.substr(1), where);
            if (index < 0 || index >= inputs) throw Error(where + ": input " + token + " out of range");
            op.code = RPN_IN;
            op.input = uint8_t(index);
            ++depth;
        } else {
            throw Error(where + ": unknown token '" + token + "'");
        }
        deepest = std::max(deepest, depth);
        ops.push_back(op);
    }
    if (depth != 1) throw Error(where + ": function leaves " + std::to_string(depth) + " values");
    if (deepest > 30) throw Error(where + ": function too deep");
    return ops;
}

void derive_type(CellType& type) {
    if (type.kind == Kind::sdff || type.kind == Kind::dff) type.inverted = type.pins.back() == "QN";
    if (type.kind != Kind::comb) return;
    if (type.outputs == 1) {
        type.forced.assign(type.inputs, {int8_t(-1), int8_t(-1)});
        std::vector<W2> inputs(type.inputs, w_x());
        for (int k = 0; k < type.inputs; ++k) {
            for (int value = 0; value < 2; ++value) {
                inputs[k] = w_const(value);
                W2 out = eval_function(type.functions[0], inputs.data());
                if (out == w_zero()) type.forced[k][value] = 0;
                if (out == w_one()) type.forced[k][value] = 1;
                inputs[k] = w_x();
            }
        }
        if (type.inputs == 1) {
            inputs[0] = w_zero();
            W2 low = eval_function(type.functions[0], inputs.data());
            inputs[0] = w_one();
            W2 high = eval_function(type.functions[0], inputs.data());
            if (low == w_zero() && high == w_one()) type.buffer = 0;
            if (low == w_one() && high == w_zero()) type.buffer = 1;
        }
    }
}

}  // namespace

Model read_model(const std::string& path) {
    std::ifstream file(path);
    if (!file) throw Error("cannot read model " + path);
    Model model;
    std::unordered_map<std::string, int> unit_index;
    std::string line;
    int number = 0;
    // sections in their required order
    enum Stage { MODEL, TYPE, NET, PI, PO, INST, CHAIN, END };
    Stage stage = MODEL;
    int chain_links = 0;
    auto need = [&](Stage at_least, Stage next, const std::string& where) {
        if (stage > next || stage < at_least) throw Error(where + ": line out of order");
        stage = next;
    };
    while (std::getline(file, line)) {
        ++number;
        std::string where = path + ":" + std::to_string(number);
        if (!line.empty() && line.back() == '\r') throw Error(where + ": carriage return");
        std::vector<std::string> t = split(line);
        if (t.empty()) throw Error(where + ": empty line");
        if (stage == END) throw Error(where + ": text after 'end'");
        const std::string& key = t[0];
        if (key == "model") {
            if (stage != MODEL || t.size() != 2) throw Error(where + ": bad model line");
            model.name = t[1];
            stage = TYPE;
        } else if (key == "type") {
            need(TYPE, TYPE, where);
            if (t.size() < 6) throw Error(where + ": short type line");
            int id = to_int(t[1], where);
            if (id != int(model.types.size())) throw Error(where + ": type ids must be dense");
            CellType type;
            type.library = t[2];
            type.kind = kind_from(t[3], where);
            type.inputs = to_int(t[4], where);
            type.outputs = to_int(t[5], where);
            if (type.inputs < 0 || type.outputs < 1 || type.inputs > 4096 || type.outputs > 4096)
                throw Error(where + ": bad pin counts");
            if (int(t.size()) != 6 + type.inputs + type.outputs) throw Error(where + ": pin count mismatch");
            type.pins.assign(t.begin() + 6, t.end());
            std::set<std::string> unique(type.pins.begin(), type.pins.end());
            if (unique.size() != type.pins.size()) throw Error(where + ": repeated pin name");
            std::vector<std::string> ins(type.pins.begin(), type.pins.begin() + type.inputs);
            auto expect = [&](const std::vector<std::string>& pins, int outs) {
                if (ins != pins || type.outputs != outs) throw Error(where + ": pins do not fit kind " + t[3]);
            };
            switch (type.kind) {
            case Kind::sdff: expect(SDFF_PINS, 1); break;
            case Kind::dff: expect(DFF_PINS, 1); break;
            case Kind::latch: expect(LATCH_PINS, 1); break;
            case Kind::icg: expect(ICG_PINS, 1); break;
            case Kind::tie0:
            case Kind::tie1: expect({}, 1); break;
            case Kind::comb:
                if (type.inputs > 10) throw Error(where + ": comb cell with over 10 inputs");
                break;
            case Kind::ram: break;
            }
            if ((type.kind == Kind::sdff || type.kind == Kind::dff) && type.pins.back() != "Q" &&
                type.pins.back() != "QN")
                throw Error(where + ": flop output must be Q or QN");
            type.functions.resize(type.kind == Kind::comb ? type.outputs : 0);
            model.types.push_back(type);
        } else if (key == "fn") {
            need(TYPE, TYPE, where);
            if (t.size() < 4) throw Error(where + ": short fn line");
            int id = to_int(t[1], where);
            if (id < 0 || id >= int(model.types.size())) throw Error(where + ": unknown type");
            CellType& type = model.types[id];
            if (type.kind != Kind::comb) throw Error(where + ": fn for a non-comb type");
            int out = to_int(t[2], where);
            if (out < 0 || out >= type.outputs) throw Error(where + ": output index out of range");
            if (!type.functions[out].empty()) throw Error(where + ": second fn for one output");
            type.functions[out] = parse_rpn(t, 3, type.inputs, where);
        } else if (key == "net") {
            need(TYPE, NET, where);
            if (t.size() != 3) throw Error(where + ": bad net line");
            if (to_int(t[1], where) != int(model.net_names.size())) throw Error(where + ": net ids must be dense");
            model.net_names.push_back(t[2]);
        } else if (key == "pi" || key == "po") {
            need(NET, key == "pi" ? PI : PO, where);
            if (t.size() != 3) throw Error(where + ": bad port line");
            int net = to_int(t[1], where);
            if (net < 0 || net >= int(model.net_names.size())) throw Error(where + ": net out of range");
            (key == "pi" ? model.pi_nets : model.po_nets).push_back(net);
            (key == "pi" ? model.pi_names : model.po_names).push_back(t[2]);
        } else if (key == "inst") {
            need(NET, INST, where);
            if (t.size() < 5) throw Error(where + ": short inst line");
            if (to_int(t[1], where) != int(model.instances.size())) throw Error(where + ": inst ids must be dense");
            int type_id = to_int(t[2], where);
            if (type_id < 0 || type_id >= int(model.types.size())) throw Error(where + ": unknown type");
            const CellType& type = model.types[type_id];
            if (int(t.size()) != 5 + type.inputs + type.outputs) throw Error(where + ": net count mismatch");
            Instance instance;
            instance.type = type_id;
            auto unit = unit_index.emplace(t[3], int(model.units.size()));
            if (unit.second) model.units.push_back(t[3]);
            if (t[3].rfind("top.", 0) != 0 && t[3].rfind("way.", 0) != 0)
                throw Error(where + ": unit must start with top. or way.");
            instance.unit = unit.first->second;
            instance.name = t[4];
            for (int k = 0; k < type.inputs + type.outputs; ++k) {
                int net = to_int(t[5 + k], where);
                if (net < -1 || net >= int(model.net_names.size())) throw Error(where + ": net out of range");
                (k < type.inputs ? instance.in : instance.out).push_back(net);
            }
            model.instances.push_back(instance);
        } else if (key == "chain") {
            need(INST, CHAIN, where);
            if (chain_links) throw Error(where + ": previous chain is short");
            if (t.size() != 5) throw Error(where + ": bad chain line");
            if (to_int(t[1], where) != int(model.chains.size())) throw Error(where + ": chains must be dense");
            Chain chain;
            chain.scan_in = to_int(t[2], where);
            chain.scan_out = to_int(t[3], where);
            chain_links = to_int(t[4], where);
            if (chain_links < 1) throw Error(where + ": empty chain");
            model.chains.push_back(chain);
        } else if (key == "link") {
            if (stage != CHAIN || t.size() != 6) throw Error(where + ": bad link line");
            Chain& chain = model.chains.back();
            if (to_int(t[1], where) != int(model.chains.size()) - 1) throw Error(where + ": link of another chain");
            if (to_int(t[2], where) != int(chain.cells.size())) throw Error(where + ": link positions must be dense");
            if (!chain_links) throw Error(where + ": chain is longer than its length");
            int cell = to_int(t[3], where);
            if (cell < 0 || cell >= int(model.instances.size())) throw Error(where + ": instance out of range");
            int inv_in = to_int(t[4], where), inv_out = to_int(t[5], where);
            if ((inv_in | inv_out) & ~1) throw Error(where + ": parity must be 0 or 1");
            chain.cells.push_back(cell);
            chain.inv_in.push_back(uint8_t(inv_in));
            chain.inv_out.push_back(uint8_t(inv_out));
            --chain_links;
        } else if (key == "end") {
            if (t.size() != 1 || stage < INST) throw Error(where + ": bad end line");
            if (chain_links) throw Error(where + ": last chain is short");
            stage = END;
        } else {
            throw Error(where + ": unknown line '" + key + "'");
        }
    }
    if (stage != END) throw Error(path + ": no 'end' line");

    // consistency
    for (size_t id = 0; id < model.types.size(); ++id) {
        CellType& type = model.types[id];
        for (auto& function : type.functions)
            if (function.empty()) throw Error(path + ": type " + type.library + " lacks a fn line");
        derive_type(type);
    }
    std::vector<int> driver(model.net_names.size(), -1);
    for (int net : model.pi_nets) {
        if (driver[net] != -1) throw Error(path + ": net " + model.net_names[net] + " has two drivers");
        driver[net] = -2;
    }
    for (size_t i = 0; i < model.instances.size(); ++i)
        for (int net : model.instances[i].out) {
            if (net < 0) continue;
            if (driver[net] != -1) throw Error(path + ": net " + model.net_names[net] + " has two drivers");
            driver[net] = int(i);
        }
    std::vector<int> on_chain(model.instances.size(), -1);
    std::set<int> pi_set(model.pi_nets.begin(), model.pi_nets.end()), po_set(model.po_nets.begin(), model.po_nets.end());
    for (size_t c = 0; c < model.chains.size(); ++c) {
        const Chain& chain = model.chains[c];
        if (!pi_set.count(chain.scan_in)) throw Error(path + ": chain " + std::to_string(c) + " scan input is no PI");
        if (!po_set.count(chain.scan_out)) throw Error(path + ": chain " + std::to_string(c) + " scan output is no PO");
        for (int cell : chain.cells) {
            if (model.types[model.instances[cell].type].kind != Kind::sdff)
                throw Error(path + ": chain " + std::to_string(c) + " links " + model.instances[cell].name +
                            ", not a scan flop");
            if (on_chain[cell] != -1) throw Error(path + ": " + model.instances[cell].name + " is on two chains");
            on_chain[cell] = int(c);
        }
    }
    for (size_t i = 0; i < model.instances.size(); ++i)
        if (model.types[model.instances[i].type].kind == Kind::sdff && on_chain[i] == -1)
            throw Error(path + ": scan flop " + model.instances[i].name + " is on no chain");
    return model;
}

// ----------------------------------------------------------------------------
// Protocol file
// ----------------------------------------------------------------------------

namespace {

// '*' stands for any run of characters, and a bus pattern name[*] for the bit indices alone
bool glob(const char* pattern, const char* name) {
    for (; *pattern; ++pattern, ++name) {
        if (*pattern == '*') {
            for (const char* rest = name;; ++rest) {
                if (glob(pattern + 1, rest)) return true;
                if (!*rest) return false;
            }
        }
        if (*pattern != *name) return false;
    }
    return *name == 0;
}

std::vector<int> match_ports(const std::vector<std::string>& names, const std::string& pattern) {
    std::vector<int> found;
    bool bus = pattern.size() > 3 && pattern.compare(pattern.size() - 3, 3, "[*]") == 0;
    std::string base = bus ? pattern.substr(0, pattern.size() - 2) : pattern;
    for (size_t i = 0; i < names.size(); ++i) {
        const std::string& name = names[i];
        if (!bus) {
            if (glob(pattern.c_str(), name.c_str())) found.push_back(int(i));
            continue;
        }
        if (name.size() <= base.size() + 1 || name.compare(0, base.size(), base) != 0 || name.back() != ']') continue;
        std::string digits = name.substr(base.size(), name.size() - base.size() - 1);
        if (!digits.empty() && std::all_of(digits.begin(), digits.end(), ::isdigit)) found.push_back(int(i));
    }
    return found;
}

bool set_matches(const std::string& text, TestSet set, const std::string& where) {
    if (text == "both") return true;
    if (text == "sa") return set == TestSet::stuck;
    if (text == "tr") return set == TestSet::transition;
    throw Error(where + ": set must be sa, tr or both");
}

}  // namespace

Protocol read_protocol(const std::string& path, const Model& model, TestSet set) {
    std::ifstream file(path);
    if (!file) throw Error("cannot read protocol " + path);
    Protocol protocol;
    protocol.capture.assign(model.pi_nets.size(), -1);
    protocol.launch.assign(model.pi_nets.size(), 0);
    std::vector<int8_t> shift(model.pi_nets.size(), -1);
    protocol.masked.assign(model.po_nets.size(), 0);
    std::vector<std::string> launch_where(model.pi_nets.size());
    std::string line;
    int number = 0;
    // every pattern must match a port of the model, whichever set the line serves
    auto ports_of = [&](const std::vector<std::string>& names, const std::string& pattern, const std::string& where,
                        const std::string& what) {
        std::vector<int> ports = match_ports(names, pattern);
        if (ports.empty()) throw Error(where + ": " + what + " " + pattern + " matches no " +
                                       (&names == &model.pi_names ? "input" : "output") + " of the model");
        return ports;
    };
    while (std::getline(file, line)) {
        ++number;
        std::string where = path + ":" + std::to_string(number);
        size_t hash = line.find('#');
        if (hash != std::string::npos) line = line.substr(0, hash);
        std::vector<std::string> t = split(line);
        if (t.empty()) continue;
        if (t[0] == "clock" && t.size() == 2) {
            if (!protocol.clock.empty()) throw Error(where + ": second clock line");
            protocol.clock = t[1];
        } else if (t[0] == "hold" && t.size() == 4) {
            if (t[2] != "0" && t[2] != "1") throw Error(where + ": hold value must be 0 or 1");
            std::vector<int> ports = ports_of(model.pi_names, t[1], where, "hold");
            if (!set_matches(t[3], set, where)) continue;
            for (int port : ports) {
                int8_t value = int8_t(t[2][0] - '0');
                if (protocol.capture[port] != -1 && protocol.capture[port] != value)
                    throw Error(where + ": " + model.pi_names[port] + " held to two values");
                protocol.capture[port] = value;
            }
        } else if (t[0] == "shift" && t.size() == 3) {
            if (t[2] != "0" && t[2] != "1" && t[2] != "x") throw Error(where + ": shift value must be 0, 1 or x");
            std::vector<int> ports = ports_of(model.pi_names, t[1], where, "shift");
            for (int port : ports) shift[port] = t[2] == "x" ? 2 : int8_t(t[2][0] - '0');
        } else if (t[0] == "launch" && t.size() == 3) {
            std::vector<int> ports = ports_of(model.pi_names, t[1], where, "launch");
            if (t[2] != "tr") throw Error(where + ": launch serves the transition set alone, its set must be tr");
            if (!set_matches(t[2], set, where)) continue;
            for (int port : ports) {
                if (protocol.launch[port]) throw Error(where + ": " + model.pi_names[port] + " launched twice");
                protocol.launch[port] = 1;
                launch_where[port] = where;
            }
        } else if (t[0] == "mask" && t.size() == 3) {
            std::vector<int> ports = ports_of(model.po_names, t[1], where, "mask");
            if (!set_matches(t[2], set, where)) continue;
            for (int port : ports) protocol.masked[port] = 1;
        } else {
            throw Error(where + ": unknown protocol line");
        }
    }
    if (protocol.clock.empty()) throw Error(path + ": no clock line");
    std::vector<int> clock = match_ports(model.pi_names, protocol.clock);
    if (clock.size() != 1) throw Error(path + ": clock " + protocol.clock + " is not one input of the model");
    protocol.clock_pi = clock[0];
    if (protocol.capture[protocol.clock_pi] != -1) throw Error(path + ": the clock is also held");
    protocol.capture[protocol.clock_pi] = 0;
    for (size_t p = 0; p < model.pi_nets.size(); ++p)
        if (protocol.launch[p] && protocol.capture[p] != -1)
            throw Error(launch_where[p] + ": " + model.pi_names[p] + " is launched, yet " +
                        (int(p) == protocol.clock_pi ? "it is the clock" : "it is held"));
    protocol.shift.resize(model.pi_nets.size());
    for (size_t i = 0; i < shift.size(); ++i) {
        int8_t value = shift[i] != -1 ? shift[i] : protocol.capture[i];
        protocol.shift[i] = value == -1 ? 2 : value;
    }
    protocol.shift[protocol.clock_pi] = 0;
    return protocol;
}

// ----------------------------------------------------------------------------
// Node evaluation
// ----------------------------------------------------------------------------

int reader_slot(const Model& model, const Graph& graph, int node, int pin) {
    const Node& n = graph.nodes[node];
    const CellType& type = model.types[model.instances[n.instance].type];
    switch (n.op) {
    case Op::gate:
    case Op::pass:
        return pin < type.inputs ? pin : -1;
    case Op::latch:
        return pin == LATCH_D ? 0 : -1;
    case Op::icg_data:
    case Op::icg_pass:
    case Op::capture:
        return pin < type.inputs ? pin : -1;
    case Op::probe:
        return pin == n.index ? 0 : -1;
    default:
        return -1;
    }
}

W2 eval_node(const Model& model, const Graph& graph, int node, const W2* in) {
    const Node& n = graph.nodes[node];
    switch (n.op) {
    case Op::gate:
        return eval_function(model.types[model.instances[n.instance].type].functions[n.index], in);
    case Op::latch:
    case Op::probe:
        return in[0];
    case Op::icg_data:
    case Op::icg_pass:
        return w_and(in[ICG_CLK], w_or(in[ICG_ENA], in[ICG_SE]));
    case Op::pass: {
        const CellType& type = model.types[model.instances[n.instance].type];
        int clock = graph.clock_pin[n.instance];
        W2 sides[16];
        std::copy(in, in + type.inputs, sides);
        sides[clock] = w_zero();
        W2 low = eval_function(type.functions[n.index], sides);
        sides[clock] = w_one();
        W2 high = eval_function(type.functions[n.index], sides);
        return w_and(in[type.inputs], w_xor(low, high));
    }
    case Op::capture: {
        const CellType& type = model.types[model.instances[n.instance].type];
        if (type.kind == Kind::sdff) {
            W2 data = w_mux(in[SDFF_SE], in[SDFF_SI], in[SDFF_D]);
            if (type.inverted) data = w_not(data);
            return w_mux(in[SDFF_CLK], data, in[4]);
        }
        W2 hold = type.inverted ? w_not(in[4]) : in[4];
        W2 clocked = w_mux(in[DFF_CLK], in[DFF_D], hold);
        W2 stored = w_mux(w_not(in[DFF_SETN]), w_one(), w_mux(w_not(in[DFF_RESETN]), w_zero(), clocked));
        return type.inverted ? w_not(stored) : stored;
    }
    default:
        throw Error("eval_node on a source");
    }
}

// ----------------------------------------------------------------------------
// Graph
// ----------------------------------------------------------------------------

namespace {

int add_node(Graph& graph, Op op, int instance, int index, const std::vector<int>& inputs) {
    Node node;
    node.op = op;
    node.instance = instance;
    node.index = index;
    node.first = int(graph.inputs.size());
    node.count = int(inputs.size());
    graph.inputs.insert(graph.inputs.end(), inputs.begin(), inputs.end());
    graph.nodes.push_back(node);
    return int(graph.nodes.size()) - 1;
}

void static_values(const Model& model, const Graph& graph, std::vector<W2>& values) {
    std::vector<W2> in(64);
    for (int node : graph.order) {
        const Node& n = graph.nodes[node];
        if (int(in.size()) < n.count) in.resize(n.count);
        for (int k = 0; k < n.count; ++k) in[k] = values[graph.inputs[n.first + k]];
        values[node] = eval_node(model, graph, node, in.data());
    }
}

}  // namespace

Graph build_graph(const Model& model, const Protocol& protocol, std::vector<std::string>& report) {
    Graph graph;
    const int nets = int(model.net_names.size());
    const int instances = int(model.instances.size());
    graph.nodes.resize(nets);
    for (int net = 0; net < nets; ++net) graph.nodes[net].source = Source::floating;
    graph.one = add_node(graph, Op::source, -1, 0, {});
    graph.nodes[graph.one].source = Source::one;
    graph.zero = add_node(graph, Op::source, -1, 0, {});
    graph.nodes[graph.zero].source = Source::zero;
    graph.floating = add_node(graph, Op::source, -1, 0, {});
    graph.nodes[graph.floating].source = Source::floating;
    auto in_node = [&](int net) { return net < 0 ? graph.floating : net; };

    // net drivers
    for (size_t p = 0; p < model.pi_nets.size(); ++p) {
        Node& node = graph.nodes[model.pi_nets[p]];
        node.source = Source::pi;
        node.index = int(p);
    }
    graph.readers.resize(instances);
    graph.capture_of.assign(instances, -1);
    graph.state_of.assign(instances, -1);
    graph.clock_pin.assign(instances, -1);
    graph.reached.assign(instances, 0);
    std::vector<std::pair<int, int>> deferred;  // gate-like nodes to wire after the net nodes exist
    for (int i = 0; i < instances; ++i) {
        const Instance& inst = model.instances[i];
        const CellType& type = model.types[inst.type];
        for (int k = 0; k < type.outputs; ++k) {
            int net = inst.out[k];
            if (net < 0) continue;
            Node& node = graph.nodes[net];
            node.instance = i;
            node.index = k;
            switch (type.kind) {
            case Kind::comb: node.op = Op::gate; node.source = Source::none; break;
            case Kind::latch: node.op = Op::latch; node.source = Source::none; break;
            case Kind::icg: node.op = Op::icg_data; node.source = Source::none; break;
            case Kind::tie0: node.source = Source::tie0; break;
            case Kind::tie1: node.source = Source::tie1; break;
            case Kind::sdff:
            case Kind::dff: node.source = Source::state; break;
            case Kind::ram: node.source = Source::ram; break;
            }
            if (node.source == Source::none) deferred.push_back({net, i});
        }
    }
    for (auto [net, i] : deferred) {
        const Instance& inst = model.instances[i];
        Node& node = graph.nodes[net];
        node.first = int(graph.inputs.size());
        if (node.op == Op::latch) {
            graph.inputs.push_back(in_node(inst.in[LATCH_D]));
            node.count = 1;
        } else {
            for (int in : inst.in) graph.inputs.push_back(in_node(in));
            node.count = int(inst.in.size());
        }
        graph.readers[i].push_back(net);
    }

    // clock network
    graph.clock_net.assign(nets, 0);
    graph.pass_of.assign(nets, -1);
    int clock_net = model.pi_nets[protocol.clock_pi];
    std::vector<std::vector<std::pair<int, int>>> loads(nets);
    for (int i = 0; i < instances; ++i)
        for (size_t k = 0; k < model.instances[i].in.size(); ++k)
            if (model.instances[i].in[k] >= 0) loads[model.instances[i].in[k]].push_back({i, int(k)});
    std::deque<int> queue{clock_net};
    std::vector<int> clock_order;
    graph.clock_net[clock_net] = 1;
    graph.pass_of[clock_net] = graph.one;
    int data_pins = 0;
    std::string first_data_pin;
    while (!queue.empty()) {
        int net = queue.front();
        queue.pop_front();
        clock_order.push_back(net);
        for (auto [i, pin] : loads[net]) {
            const CellType& type = model.types[model.instances[i].type];
            bool onward = false;
            switch (type.kind) {
            case Kind::comb:
                if (graph.clock_pin[i] != -1 && graph.clock_pin[i] != pin)
                    throw Error("clock reaches " + model.instances[i].name + " on two pins");
                graph.clock_pin[i] = pin;
                onward = true;
                break;
            case Kind::icg:
                if (pin == ICG_CLK) graph.clock_pin[i] = pin, onward = true;
                break;
            case Kind::sdff:
                if (pin == SDFF_CLK) graph.clock_pin[i] = pin, graph.reached[i] = 1;
                break;
            case Kind::dff:
                if (pin == DFF_CLK) graph.clock_pin[i] = pin, graph.reached[i] = 1;
                break;
            case Kind::latch:
                if (pin == LATCH_CLK) graph.clock_pin[i] = pin, graph.reached[i] = 1;
                break;
            case Kind::ram:
                if (graph.clock_pin[i] != -1 && graph.clock_pin[i] != pin)
                    throw Error("clock reaches " + model.instances[i].name + " on two pins");
                graph.clock_pin[i] = pin;
                graph.reached[i] = 1;
                break;
            default:
                break;
            }
            if (graph.clock_pin[i] != pin) {
                if (!data_pins) first_data_pin = model.instances[i].name + "/" + type.pins[pin];
                ++data_pins;
            }
            if (!onward) continue;
            for (int out : model.instances[i].out) {
                if (out < 0 || graph.clock_net[out]) continue;
                graph.clock_net[out] = 1;
                queue.push_back(out);
            }
        }
    }
    if (data_pins)
        report.push_back("NOTE clock reaches " + std::to_string(data_pins) + " data pins, first " + first_data_pin);

    // pass nodes, in the order the clock reached them
    for (int net : clock_order) {
        if (net == clock_net) continue;
        const Node& driver = graph.nodes[net];
        int i = driver.instance;
        const Instance& inst = model.instances[i];
        const CellType& type = model.types[inst.type];
        std::vector<int> inputs;
        int pass;
        if (type.kind == Kind::icg) {
            inputs = {in_node(inst.in[ICG_ENA]), in_node(inst.in[ICG_SE]), graph.pass_of[inst.in[ICG_CLK]]};
            pass = add_node(graph, Op::icg_pass, i, 0, inputs);
        } else {
            for (int in : inst.in) inputs.push_back(in_node(in));
            inputs.push_back(graph.pass_of[inst.in[graph.clock_pin[i]]]);
            pass = add_node(graph, Op::pass, i, driver.index, inputs);
        }
        graph.pass_of[net] = pass;
        graph.readers[i].push_back(pass);
    }

    // flop captures and RAM probes
    for (int i = 0; i < instances; ++i) {
        const Instance& inst = model.instances[i];
        const CellType& type = model.types[inst.type];
        if (type.kind == Kind::sdff || type.kind == Kind::dff) {
            int clock_slot = type.kind == Kind::sdff ? SDFF_CLK : DFF_CLK;
            std::vector<int> inputs;
            for (int k = 0; k < 4; ++k) {
                int net = inst.in[k];
                if (k == clock_slot) inputs.push_back(net >= 0 && graph.pass_of[net] >= 0 ? graph.pass_of[net] : graph.zero);
                else if (net < 0 && type.kind == Kind::dff && k >= DFF_SETN) inputs.push_back(graph.one);
                else inputs.push_back(in_node(net));
            }
            int state = inst.out[0];
            if (state < 0) {
                state = add_node(graph, Op::source, i, 0, {});
                graph.nodes[state].source = Source::state;
            }
            graph.state_of[i] = state;
            inputs.push_back(state);
            int capture = add_node(graph, Op::capture, i, 0, inputs);
            graph.capture_of[i] = capture;
            graph.readers[i].push_back(capture);
            graph.flops.push_back(i);
            if (type.kind == Kind::dff) graph.dff_flops.push_back(i);
        } else if (type.kind == Kind::ram) {
            for (int k = 0; k < type.inputs; ++k) {
                int net = inst.in[k];
                if (net < 0) continue;
                int source = graph.clock_pin[i] == k ? graph.pass_of[net] : net;
                int probe = add_node(graph, Op::probe, i, k, {source});
                graph.ram_probes.push_back(probe);
                graph.readers[i].push_back(probe);
            }
        }
    }

    // fanouts and levels
    const int count = int(graph.nodes.size());
    std::vector<int> degree(count, 0);
    graph.fanout_first.assign(count + 1, 0);
    for (int node = 0; node < count; ++node) {
        const Node& n = graph.nodes[node];
        if (n.op == Op::source) continue;
        for (int k = 0; k < n.count; ++k) ++graph.fanout_first[graph.inputs[n.first + k] + 1];
        degree[node] = n.count;
    }
    for (int node = 0; node < count; ++node) graph.fanout_first[node + 1] += graph.fanout_first[node];
    graph.fanouts.assign(graph.fanout_first[count], 0);
    std::vector<int> fill(graph.fanout_first.begin(), graph.fanout_first.end() - 1);
    for (int node = 0; node < count; ++node) {
        const Node& n = graph.nodes[node];
        if (n.op == Op::source) continue;
        for (int k = 0; k < n.count; ++k) graph.fanouts[fill[graph.inputs[n.first + k]]++] = node;
    }
    std::vector<int> ready;
    for (int node = 0; node < count; ++node)
        if (graph.nodes[node].op == Op::source) ready.push_back(node);
    size_t head = 0;
    while (head < ready.size()) {
        int node = ready[head++];
        if (graph.nodes[node].op != Op::source) graph.order.push_back(node);
        for (int f = graph.fanout_first[node]; f < graph.fanout_first[node + 1]; ++f) {
            int next = graph.fanouts[f];
            graph.nodes[next].level = std::max(graph.nodes[next].level, graph.nodes[node].level + 1);
            if (--degree[next] == 0) ready.push_back(next);
        }
    }
    if (int(ready.size()) != count) {
        std::string names;
        int shown = 0;
        for (int node = 0; node < count && shown < 8; ++node)
            if (degree[node] > 0 && graph.nodes[node].instance >= 0) {
                names += " " + model.instances[graph.nodes[node].instance].name;
                ++shown;
            }
        throw Error("combinational loop through" + names);
    }
    std::stable_sort(graph.order.begin(), graph.order.end(),
                     [&](int a, int b) { return graph.nodes[a].level < graph.nodes[b].level; });
    for (const Node& n : graph.nodes) graph.levels = std::max(graph.levels, n.level + 1);

    // chains
    graph.chain_of.assign(instances, -1);
    graph.position_of.assign(instances, -1);
    for (size_t c = 0; c < model.chains.size(); ++c)
        for (size_t p = 0; p < model.chains[c].cells.size(); ++p) {
            int i = model.chains[c].cells[p];
            graph.scan_flops.push_back(i);
            graph.chain_of[i] = int(c);
            graph.position_of[i] = int(p);
        }

    // clock polarity, with the held pins and every other source unknown
    std::vector<W2> values(count, w_x());
    for (size_t p = 0; p < model.pi_nets.size(); ++p)
        if (protocol.capture[p] >= 0) values[model.pi_nets[p]] = w_const(protocol.capture[p]);
    values[graph.one] = w_one();
    values[graph.zero] = w_zero();
    for (int node = 0; node < nets; ++node) {
        if (graph.nodes[node].source == Source::tie0) values[node] = w_zero();
        if (graph.nodes[node].source == Source::tie1) values[node] = w_one();
    }
    static_values(model, graph, values);
    std::vector<uint8_t> inverted(nets, 0);
    int falling = 0;
    std::string first_falling;
    for (int net : clock_order) {
        if (net == clock_net) continue;
        int i = graph.nodes[net].instance;
        const Instance& inst = model.instances[i];
        const CellType& type = model.types[inst.type];
        int clock = graph.clock_pin[i];
        uint8_t parity = inverted[inst.in[clock]];
        if (type.kind == Kind::comb) {
            std::vector<int> unknown;
            std::vector<int> fixed(type.inputs, 0);
            for (int k = 0; k < type.inputs; ++k) {
                if (k == clock) continue;
                W2 v = values[in_node(inst.in[k])];
                if (v == w_zero()) fixed[k] = 0;
                else if (v == w_one()) fixed[k] = 1;
                else unknown.push_back(k);
            }
            if (unknown.size() > 10) throw Error("clock cell " + inst.name + " has too many open side inputs");
            bool rising = false, fall = false;
            std::vector<W2> in(type.inputs);
            for (uint32_t combo = 0; combo < (1u << unknown.size()); ++combo) {
                for (int k = 0; k < type.inputs; ++k) in[k] = w_const(fixed[k]);
                for (size_t u = 0; u < unknown.size(); ++u) in[unknown[u]] = w_const((combo >> u) & 1);
                in[clock] = w_zero();
                W2 low = eval_function(type.functions[graph.nodes[net].index], in.data());
                in[clock] = w_one();
                W2 high = eval_function(type.functions[graph.nodes[net].index], in.data());
                if (low == w_zero() && high == w_one()) rising = true;
                if (low == w_one() && high == w_zero()) fall = true;
            }
            if (rising && fall) throw Error("clock polarity through " + inst.name + " depends on its side inputs");
            if (fall) parity ^= 1;
        }
        inverted[net] = parity;
    }
    for (int i = 0; i < instances; ++i) {
        const Instance& inst = model.instances[i];
        Kind kind = model.types[inst.type].kind;
        if (graph.clock_pin[i] < 0 || kind == Kind::latch || kind == Kind::comb) continue;
        if (inverted[inst.in[graph.clock_pin[i]]]) {
            if (!falling) first_falling = inst.name;
            ++falling;
        }
    }
    if (falling)
        throw Error(std::to_string(falling) + " clock pins see an inverted clock, first " + first_falling);
    int clock_cells = 0, unclocked = 0;
    for (int i = 0; i < instances; ++i) {
        Kind kind = model.types[model.instances[i].type].kind;
        if ((kind == Kind::comb || kind == Kind::icg) && graph.clock_pin[i] >= 0) ++clock_cells;
        if ((kind == Kind::sdff || kind == Kind::dff) && !graph.reached[i]) ++unclocked;
    }
    report.push_back("CLOCK cells " + std::to_string(clock_cells) + " nets " + std::to_string(clock_order.size()) +
                     " flops_unclocked " + std::to_string(unclocked));
    return graph;
}

// ----------------------------------------------------------------------------
// Test context
// ----------------------------------------------------------------------------

Context make_context(const Model& model, const Graph& graph, const Protocol& protocol, TestSet set, RamMode ram,
                     std::vector<std::string>& report) {
    Context context;
    context.model = &model;
    context.graph = &graph;
    context.protocol = &protocol;
    context.set = set;
    context.ram = ram;
    const int count = int(graph.nodes.size());
    context.control_of.assign(count, -1);
    context.launch_of.assign(count, -1);
    auto add_control = [&](int node) {
        context.control_of[node] = int(context.controls.size());
        context.controls.push_back(node);
        context.second_frame.push_back(0);
    };
    for (int i : graph.scan_flops) add_control(graph.state_of[i]);
    for (size_t p = 0; p < model.pi_nets.size(); ++p)
        if (protocol.capture[p] == -1) {
            context.free_pis.push_back(int(p));
            add_control(model.pi_nets[p]);
        }

    // value of each launch PI after the launch pulse, a control of its own
    if (set == TestSet::transition && !protocol.launch.empty())
        for (size_t p = 0; p < model.pi_nets.size(); ++p) {
            if (!protocol.launch[p]) continue;
            int node = model.pi_nets[p];
            context.launch_pis.push_back(int(p));
            context.launch_of[node] = int(context.controls.size());
            context.controls.push_back(node);
            context.second_frame.push_back(1);
        }
    if (ram == RamMode::ideal)
        for (size_t i = 0; i < model.instances.size(); ++i)
            if (model.types[model.instances[i].type].kind == Kind::ram)
                for (int net : model.instances[i].out)
                    if (net >= 0) add_control(net);

    // non-scan flops after the load: shift to a fixpoint from unknown
    auto base = [&](const std::vector<int8_t>& pins, std::vector<W2>& values) {
        values.assign(count, w_x());
        for (size_t p = 0; p < model.pi_nets.size(); ++p)
            if (pins[p] == 0 || pins[p] == 1) values[model.pi_nets[p]] = w_const(pins[p]);
        values[graph.one] = w_one();
        values[graph.zero] = w_zero();
        for (int node = 0; node < int(model.net_names.size()); ++node) {
            if (graph.nodes[node].source == Source::tie0) values[node] = w_zero();
            if (graph.nodes[node].source == Source::tie1) values[node] = w_one();
        }
    };
    std::vector<W2> values, in(64);
    std::vector<W2> state(graph.dff_flops.size(), w_x());
    int rounds = 0;
    for (;; ++rounds) {
        if (rounds > int(graph.dff_flops.size()) + 4) throw Error("non-scan flops reach no fixpoint in the load");
        base(protocol.shift, values);
        for (size_t d = 0; d < graph.dff_flops.size(); ++d) values[graph.state_of[graph.dff_flops[d]]] = state[d];
        for (int node : graph.order) {
            const Node& n = graph.nodes[node];
            if (int(in.size()) < n.count) in.resize(n.count);
            for (int k = 0; k < n.count; ++k) in[k] = values[graph.inputs[n.first + k]];
            values[node] = eval_node(model, graph, node, in.data());
        }
        bool changed = false;
        for (size_t d = 0; d < graph.dff_flops.size(); ++d) {
            W2 next = values[graph.capture_of[graph.dff_flops[d]]];
            if (next != state[d]) state[d] = next, changed = true;
        }
        if (!changed) break;
    }
    context.after_load = state;
    int constant = 0;
    for (W2 value : state)
        if (value == w_zero() || value == w_one()) ++constant;
    report.push_back("NONSCAN flops " + std::to_string(state.size()) + " constant_after_load " + std::to_string(constant) +
                     " unknown " + std::to_string(state.size() - constant) + " load_rounds " + std::to_string(rounds));

    // static values in capture
    base(protocol.capture, values);
    for (size_t d = 0; d < graph.dff_flops.size(); ++d) values[graph.state_of[graph.dff_flops[d]]] = state[d];
    for (int node : graph.order) {
        const Node& n = graph.nodes[node];
        if (int(in.size()) < n.count) in.resize(n.count);
        for (int k = 0; k < n.count; ++k) in[k] = values[graph.inputs[n.first + k]];
        values[node] = eval_node(model, graph, node, in.data());
    }
    context.held = values;

    // observe points
    context.observed.assign(count, 0);
    for (int i : graph.scan_flops) {
        context.observe.push_back(graph.capture_of[i]);
        context.observed[graph.capture_of[i]] |= 1;
    }
    context.po_measured.assign(model.po_nets.size(), 0);
    for (size_t p = 0; p < model.po_nets.size(); ++p) {
        if (protocol.masked[p]) continue;
        context.po_measured[p] = 1;
        int node = model.po_nets[p];
        if (!context.observed[node]) context.observe.push_back(node);
        context.observed[node] |= 2;
    }
    if (ram == RamMode::ideal)
        for (int probe : graph.ram_probes) {
            context.observe.push_back(probe);
            context.observed[probe] |= 4;
        }
    return context;
}

// ----------------------------------------------------------------------------
// Contexts with constraints released
// ----------------------------------------------------------------------------

Context release_context(const Context& base, uint32_t released) {
    Context context = base;
    const Model& model = *base.model;
    const Graph& graph = *base.graph;
    auto add_control = [&](int node) {
        if (context.control_of[node] >= 0) return;
        context.control_of[node] = int(context.controls.size());
        context.controls.push_back(node);
        context.second_frame.push_back(0);
    };
    auto add_observe = [&](int node, uint8_t bit) {
        if (!context.observed[node]) context.observe.push_back(node);
        context.observed[node] |= bit;
    };
    if (released & R_RAM_X)
        for (const Instance& inst : model.instances)
            if (model.types[inst.type].kind == Kind::ram)
                for (int net : inst.out)
                    if (net >= 0) add_control(net);
    if (released & R_HELD_PIN)
        for (size_t p = 0; p < model.pi_nets.size(); ++p)
            if (int(p) != base.protocol->clock_pi && base.protocol->capture[p] >= 0) add_control(model.pi_nets[p]);
    if (released & R_NONSCAN_X)
        for (int i : graph.dff_flops) {
            add_control(graph.state_of[i]);
            add_observe(graph.capture_of[i], 8);
        }
    if (released & R_FLOAT)
        for (size_t node = 0; node < graph.nodes.size(); ++node)
            if (graph.nodes[node].op == Op::source && graph.nodes[node].source == Source::floating) add_control(int(node));
    if (released & R_RAM_IN)
        for (int probe : graph.ram_probes) add_observe(probe, 4);
    if (released & R_PO)
        for (int net : model.po_nets) add_observe(net, 2);
    return context;
}

}  // namespace atpg
