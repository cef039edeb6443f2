// ============================================================================
// atpg_io.cpp : pattern and fault files
// ============================================================================

#include "atpg.h"

#include <cstring>
#include <fstream>

namespace atpg {

int PatternSet::count() const {
    int total = 0;
    for (const Block& block : blocks) total += block.count;
    return total;
}

// ----------------------------------------------------------------------------
// Expected values
// ----------------------------------------------------------------------------

namespace {

char bit_char(W2 value, int bit) {
    uint64_t mask = 1ull << bit;
    bool zero = value.c0 & mask, one = value.c1 & mask;
    if (zero && one) return 'X';
    return one ? '1' : '0';
}

}  // namespace

// measure and the unload of every chain, in file order. The outputs are
// measured before the last capture pulse, so in the second frame of a
// transition pattern.
std::vector<std::string> expected_lines(const Context& context, int bit, const GoodValues& good) {
    const Model& model = *context.model;
    const Graph& graph = *context.graph;
    std::vector<std::string> lines;
    const std::vector<W2>& last = good.last();
    std::string measure;
    for (size_t p = 0; p < model.po_nets.size(); ++p)
        measure += context.po_measured[p] ? bit_char(last[model.po_nets[p]], bit) : 'X';
    lines.push_back(measure);
    for (const Chain& chain : model.chains) {
        std::string unload;
        for (int cell : chain.cells) unload += bit_char(last[graph.capture_of[cell]], bit);
        lines.push_back(unload);
    }
    return lines;
}

// ----------------------------------------------------------------------------
// Pattern file
// ----------------------------------------------------------------------------

void write_patterns(const std::string& path, const Context& context, const PatternSet& patterns) {
    const Model& model = *context.model;
    const Protocol& protocol = *context.protocol;
    std::ofstream out(path);
    if (!out) throw Error("cannot write " + path);
    out << "patterns " << model.name << ' ' << (context.set == TestSet::stuck ? "sa" : "tr") << ' ' << patterns.count()
        << '\n';
    out << "pis " << model.pi_names.size();
    for (const std::string& name : model.pi_names) out << ' ' << name;
    out << "\npos " << model.po_names.size();
    for (const std::string& name : model.po_names) out << ' ' << name;
    out << '\n';
    const bool transition = context.set == TestSet::transition;
    if (transition) {
        out << "launch_inputs " << context.launch_pis.size();
        for (int p : context.launch_pis) out << ' ' << model.pi_names[p];
        out << '\n';
    }
    GoodValues good;
    int index = 0;
    std::vector<int> pi_control(model.pi_nets.size(), -1);
    for (size_t p = 0; p < model.pi_nets.size(); ++p) pi_control[p] = context.control_of[model.pi_nets[p]];
    for (const Block& block : patterns.blocks) {
        simulate_good(context, block, good);
        for (int bit = 0; bit < block.count; ++bit, ++index) {
            out << "pattern " << index << "\nforce ";
            for (size_t p = 0; p < model.pi_nets.size(); ++p) {
                if (pi_control[p] >= 0) out << char('0' + ((block.words[pi_control[p]] >> bit) & 1));
                else out << char('0' + protocol.capture[p]);
            }
            out << '\n';
            if (transition) {
                out << "launch ";
                for (size_t p = 0; p < model.pi_nets.size(); ++p) {
                    int control = context.launch_of[model.pi_nets[p]];
                    if (control < 0) control = pi_control[p];
                    if (control >= 0) out << char('0' + ((block.words[control] >> bit) & 1));
                    else out << char('0' + protocol.capture[p]);
                }
                out << '\n';
            }
            std::vector<std::string> expected = expected_lines(context, bit, good);
            size_t line = 0;
            out << "measure " << expected[line++] << '\n';
            int control = 0;
            for (size_t c = 0; c < model.chains.size(); ++c) {
                out << "load " << c << ' ';
                for (size_t pos = 0; pos < model.chains[c].cells.size(); ++pos, ++control)
                    out << char('0' + ((block.words[control] >> bit) & 1));
                out << '\n';
            }
            for (size_t c = 0; c < model.chains.size(); ++c) out << "unload " << c << ' ' << expected[line++] << '\n';
        }
    }
    out << "end\n";
    if (!out) throw Error("write failed on " + path);
}

PatternSet read_patterns(const std::string& path, const Context& context, std::vector<std::string>& expected) {
    const Model& model = *context.model;
    const Protocol& protocol = *context.protocol;
    std::ifstream file(path);
    if (!file) throw Error("cannot read patterns " + path);
    if (context.ram == RamMode::ideal) throw Error("pattern files hold no RAM values: check them with --ram x");
    PatternSet patterns;
    expected.clear();
    std::string line;
    int number = 0;
    auto next = [&](const std::string& key) {
        ++number;
        if (!std::getline(file, line)) throw Error(path + ": ends before '" + key + "'");
        std::vector<std::string> t = split(line);
        if (t.empty() || t[0] != key) throw Error(path + ":" + std::to_string(number) + ": expected '" + key + "'");
        return t;
    };
    std::string where = path + ":1";
    std::vector<std::string> t = next("patterns");
    const char* set = context.set == TestSet::stuck ? "sa" : "tr";
    if (t.size() != 4 || t[1] != model.name || t[2] != set) throw Error(where + ": header does not match model and set");
    int count = to_int(t[3], where);
    t = next("pis");
    if (t.size() != model.pi_names.size() + 2 || to_int(t[1], path) != int(model.pi_names.size()))
        throw Error(path + ": pis line does not match the model");
    for (size_t p = 0; p < model.pi_names.size(); ++p)
        if (t[2 + p] != model.pi_names[p]) throw Error(path + ": input " + t[2 + p] + " out of model order");
    t = next("pos");
    if (t.size() != model.po_names.size() + 2 || to_int(t[1], path) != int(model.po_names.size()))
        throw Error(path + ": pos line does not match the model");
    for (size_t p = 0; p < model.po_names.size(); ++p)
        if (t[2 + p] != model.po_names[p]) throw Error(path + ": output " + t[2 + p] + " out of model order");
    const bool transition = context.set == TestSet::transition;
    if (transition) {
        t = next("launch_inputs");
        bool same = t.size() == context.launch_pis.size() + 2 && t[1] == std::to_string(context.launch_pis.size());
        for (size_t k = 0; same && k < context.launch_pis.size(); ++k) same = t[2 + k] == model.pi_names[context.launch_pis[k]];
        if (!same) throw Error(path + ":" + std::to_string(number) + ": launch inputs differ from the protocol's");
    }

    auto check_chars = [&](const std::string& text, const char* allowed, size_t length, const std::string& what) {
        if (text.size() != length)
            throw Error(path + ":" + std::to_string(number) + ": " + what + " has " + std::to_string(text.size()) +
                        " characters, needs " + std::to_string(length));
        for (char c : text)
            if (!std::strchr(allowed, c)) throw Error(path + ":" + std::to_string(number) + ": bad character in " + what);
    };
    for (int k = 0; k < count; ++k) {
        if (k % 64 == 0) {
            patterns.blocks.emplace_back();
            patterns.blocks.back().words.assign(context.controls.size(), 0);
        }
        Block& block = patterns.blocks.back();
        int bit = block.count++;
        t = next("pattern");
        if (t.size() != 2 || to_int(t[1], path) != k) throw Error(path + ":" + std::to_string(number) + ": pattern index");
        t = next("force");
        if (t.size() != 2) throw Error(path + ":" + std::to_string(number) + ": bad force line");
        check_chars(t[1], "01", model.pi_nets.size(), "force");
        const std::string force = t[1];
        for (size_t p = 0; p < model.pi_nets.size(); ++p) {
            int value = t[1][p] - '0';
            int control = context.control_of[model.pi_nets[p]];
            if (control >= 0) block.words[control] |= uint64_t(value) << bit;
            else if (value != protocol.capture[p])
                throw Error(path + ":" + std::to_string(number) + ": held input " + model.pi_names[p] + " forced to " +
                            std::to_string(value));
        }
        if (transition) {
            t = next("launch");
            if (t.size() != 2) throw Error(path + ":" + std::to_string(number) + ": bad launch line");
            check_chars(t[1], "01", model.pi_nets.size(), "launch");
            for (size_t p = 0; p < model.pi_nets.size(); ++p) {
                int control = context.launch_of[model.pi_nets[p]];
                if (control >= 0) block.words[control] |= uint64_t(t[1][p] - '0') << bit;
                else if (t[1][p] != force[p])
                    throw Error(path + ":" + std::to_string(number) + ": input " + model.pi_names[p] +
                                " changes at the launch pulse, yet the protocol does not launch it");
            }
        }
        std::string values;
        t = next("measure");
        if (t.size() != 2) throw Error(path + ":" + std::to_string(number) + ": bad measure line");
        check_chars(t[1], "01X", model.po_nets.size(), "measure");
        for (size_t p = 0; p < model.po_nets.size(); ++p)
            if (!context.po_measured[p] && t[1][p] != 'X')
                throw Error(path + ":" + std::to_string(number) + ": output " + model.po_names[p] +
                            " is measured, yet the protocol masks it");
        values += t[1];
        int control = 0;
        for (size_t c = 0; c < model.chains.size(); ++c) {
            t = next("load");
            if (t.size() != 3 || to_int(t[1], path) != int(c)) throw Error(path + ":" + std::to_string(number) + ": bad load line");
            check_chars(t[2], "01", model.chains[c].cells.size(), "load");
            for (char ch : t[2]) block.words[control++] |= uint64_t(ch - '0') << bit;
        }
        for (size_t c = 0; c < model.chains.size(); ++c) {
            t = next("unload");
            if (t.size() != 3 || to_int(t[1], path) != int(c)) throw Error(path + ":" + std::to_string(number) + ": bad unload line");
            check_chars(t[2], "01X", model.chains[c].cells.size(), "unload");
            values += t[2];
        }
        expected.push_back(values);
    }
    t = next("end");
    if (t.size() != 1) throw Error(path + ": bad end line");
    if (std::getline(file, line)) throw Error(path + ": text after 'end'");
    return patterns;
}

// ----------------------------------------------------------------------------
// Fault file
// ----------------------------------------------------------------------------

void write_faults(const std::string& path, const Context& context, const FaultList& list) {
    const Model& model = *context.model;
    std::ofstream out(path);
    if (!out) throw Error("cannot write " + path);
    for (const Fault& fault : list.faults) {
        const CellType& type = model.types[model.instances[fault.instance].type];
        out << fault.instance << ' ' << type.pins[fault.pin] << ' ' << type_name(context.set, fault.type) << ' '
            << class_name(fault.fault_class) << ' ' << cause_name(fault.cause) << ' ' << fault.rep << ' ' << fault.pattern
            << '\n';
    }
    if (!out) throw Error("write failed on " + path);
}

FaultList read_faults(const std::string& path, const Context& context) {
    const Model& model = *context.model;
    std::ifstream file(path);
    if (!file) throw Error("cannot read faults " + path);
    FaultList list = make_faults(model, context.set);
    std::string line;
    size_t index = 0;
    while (std::getline(file, line)) {
        std::string where = path + ":" + std::to_string(index + 1);
        std::vector<std::string> t = split(line);
        if (index >= list.faults.size()) throw Error(where + ": more lines than faults");
        Fault& fault = list.faults[index];
        const CellType& type = model.types[model.instances[fault.instance].type];
        if (t.size() != 7) throw Error(where + ": needs 7 fields");
        if (to_int(t[0], where) != fault.instance || t[1] != type.pins[fault.pin] ||
            t[2] != type_name(context.set, fault.type))
            throw Error(where + ": expected fault " + std::to_string(fault.instance) + " " + type.pins[fault.pin] + " " +
                        type_name(context.set, fault.type));
        int fault_class = class_from_name(t[3]), cause = cause_from_name(t[4]);
        if (fault_class < 0) throw Error(where + ": unknown class " + t[3]);
        if (cause < 0) throw Error(where + ": unknown cause " + t[4]);
        fault.fault_class = uint8_t(fault_class);
        fault.cause = uint8_t(cause);
        fault.rep = to_int(t[5], where);
        fault.pattern = to_int(t[6], where);
        if (fault.rep < 0 || fault.rep >= int(list.faults.size())) throw Error(where + ": rep out of range");
        if (fault.pattern < -1) throw Error(where + ": bad pattern index");
        ++index;
    }
    if (index != list.faults.size()) throw Error(path + ": " + std::to_string(index) + " lines for " +
                                                 std::to_string(list.faults.size()) + " faults");
    return list;
}

}  // namespace atpg
