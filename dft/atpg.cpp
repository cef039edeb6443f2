// ============================================================================
// atpg.cpp : scan test generator and fault grader
// ============================================================================

#include "atpg.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <exception>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <mutex>
#include <sstream>
#include <thread>

using namespace atpg;

namespace {

// ----------------------------------------------------------------------------
// Options
// ----------------------------------------------------------------------------

struct Options {
    std::string model, set, out, ram = "x", protocol = "dft/protocol.txt";
    std::string check_patterns, check_faults, patterns, bist, bist_credit, screen_from;
    long seed = -1;
    int threads = 0;
    int random_blocks = 256;
    int sat_rounds = -1;
    long classify_solves = -1;
    unsigned sat_conflicts = 500;
    bool conflicts_given = false;
};

const char* const USAGE =
    "usage: atpg --model FILE --set sa|tr --seed N --threads T --out DIR [--ram ideal|x]\n"
    "            [--random-blocks N] [--sat-conflicts N] [--sat-rounds N]\n"
    "            [--classify-solves N] [--protocol FILE] [--bist-credit BIST_RESULT]\n"
    "            [--screen-from STUCK_AT_FAULTS]\n"
    "       atpg --model PARTITION --set sa|tr --threads T --out DIR --bist PLAN\n"
    "       atpg --model FILE --set sa|tr --threads T --check-patterns PATTERNS\n"
    "       atpg --model FILE --set sa|tr --threads T --check-faults FAULTS --patterns PATTERNS\n"
    "            [--bist-credit BIST_RESULT]\n";

Options parse_options(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string key = argv[i];
        if (i + 1 >= argc) throw Error("option " + key + " needs a value");
        std::string value = argv[++i];
        if (key == "--model") options.model = value;
        else if (key == "--set") options.set = value;
        else if (key == "--seed") options.seed = to_int(value, key);
        else if (key == "--threads") options.threads = to_int(value, key);
        else if (key == "--out") options.out = value;
        else if (key == "--ram") options.ram = value;
        else if (key == "--random-blocks") options.random_blocks = to_int(value, key);
        else if (key == "--sat-conflicts") options.sat_conflicts = unsigned(to_int(value, key)), options.conflicts_given = true;
        else if (key == "--sat-rounds") options.sat_rounds = to_int(value, key);
        else if (key == "--classify-solves") options.classify_solves = to_int(value, key);
        else if (key == "--protocol") options.protocol = value;
        else if (key == "--check-patterns") options.check_patterns = value;
        else if (key == "--check-faults") options.check_faults = value;
        else if (key == "--patterns") options.patterns = value;
        else if (key == "--bist") options.bist = value;
        else if (key == "--bist-credit") options.bist_credit = value;
        else if (key == "--screen-from") options.screen_from = value;
        else throw Error("unknown option " + key);
    }
    if (options.model.empty()) throw Error("--model is required");
    if (options.set != "sa" && options.set != "tr") throw Error("--set must be sa or tr");
    if (options.threads < 1 || options.threads > 64) throw Error("--threads must be 1 to 64");
    if (options.ram != "x" && options.ram != "ideal") throw Error("--ram must be x or ideal");
    if (!options.bist.empty()) {
        if (options.out.empty()) throw Error("a BIST run needs --out");
        return options;
    }
    bool checking = !options.check_patterns.empty() || !options.check_faults.empty();
    if (!options.check_patterns.empty() && !options.check_faults.empty()) throw Error("one check at a time");
    if (!options.check_faults.empty() && options.patterns.empty()) throw Error("--check-faults needs --patterns");
    if (!checking && (options.seed < 0 || options.out.empty())) throw Error("a run needs --seed and --out");
    if (options.random_blocks < 0) throw Error("--random-blocks must not be negative");
    // a proof that the run settled within its budget can take more in another solver's history
    if (checking && !options.conflicts_given) options.sat_conflicts = 20000;
    // The transition problems span two frames and cost several times more.
    // Their generation runs until every target has been tried, and their
    // classification solves are bounded, past which an AU fault takes the
    // last release that it depends on as its cause.
    bool transition = options.set == "tr";
    if (options.sat_rounds < 0) options.sat_rounds = 1000;
    if (options.classify_solves < 0) options.classify_solves = transition ? 400000 : 2000000;
    return options;
}

// ----------------------------------------------------------------------------
// Threads and time
// ----------------------------------------------------------------------------

template <class Work>
void parallel(int threads, int tasks, Work&& work) {
    std::atomic<int> next{0};
    std::exception_ptr failure;
    std::mutex guard;
    auto body = [&](int thread) {
        try {
            for (;;) {
                int task = next++;
                if (task >= tasks) break;
                work(thread, task);
            }
        } catch (...) {
            std::lock_guard<std::mutex> lock(guard);
            if (!failure) failure = std::current_exception();
            next = tasks;
        }
    };
    int count = std::min(threads, std::max(tasks, 1));
    std::vector<std::thread> pool;
    for (int t = 1; t < count; ++t) pool.emplace_back(body, t);
    body(0);
    for (auto& thread : pool) thread.join();
    if (failure) std::rethrow_exception(failure);
}

class Clock {
public:
    double lap() {
        auto now = std::chrono::steady_clock::now();
        double seconds = std::chrono::duration<double>(now - last_).count();
        last_ = now;
        return seconds;
    }

private:
    std::chrono::steady_clock::time_point last_ = std::chrono::steady_clock::now();
};

long peak_megabytes() {
    std::ifstream status("/proc/self/status");
    std::string line;
    while (std::getline(status, line))
        if (line.rfind("VmHWM:", 0) == 0) return std::stol(line.substr(6)) / 1024;
    return -1;
}

void say(const std::string& line) {
    std::cout << line << std::endl;
}

std::string fixed2(double value) {
    char text[32];
    std::snprintf(text, sizeof text, "%.2f", value);
    return text;
}

// ----------------------------------------------------------------------------
// Setup shared by runs and checks
// ----------------------------------------------------------------------------

struct Setup {
    Model model;
    Protocol protocol;
    Graph graph;
    Context context;
};

std::unique_ptr<Setup> load(const Options& options, std::vector<std::string>& report) {
    auto setup = std::make_unique<Setup>();
    setup->model = read_model(options.model);
    TestSet set = options.set == "sa" ? TestSet::stuck : TestSet::transition;
    setup->protocol = read_protocol(options.protocol, setup->model, set);
    for (const std::string& note : setup->protocol.notes) report.push_back("NOTE " + note);
    setup->graph = build_graph(setup->model, setup->protocol, report);
    setup->context = make_context(setup->model, setup->graph, setup->protocol, set,
                                  options.ram == "ideal" ? RamMode::ideal : RamMode::x, report);
    const Model& model = setup->model;
    const Context& context = setup->context;
    long held = 0, measured = 0;
    for (size_t p = 0; p < model.pi_nets.size(); ++p) held += int(p) != setup->protocol.clock_pi && setup->protocol.capture[p] >= 0;
    for (uint8_t on : context.po_measured) measured += on;
    report.push_back("PROTOCOL held_inputs " + std::to_string(held) + " free_inputs " +
                     std::to_string(context.free_pis.size()) + " launch_inputs " + std::to_string(context.launch_pis.size()) +
                     " measured_outputs " + std::to_string(measured) + " of " + std::to_string(model.po_nets.size()));
    size_t cells = 0;
    for (const Chain& chain : model.chains) cells += chain.cells.size();
    report.push_back("MODEL " + model.name + " instances " + std::to_string(model.instances.size()) + " nets " +
                     std::to_string(model.net_names.size()) + " chains " + std::to_string(model.chains.size()) +
                     " scan_cells " + std::to_string(cells) + " nodes " + std::to_string(setup->graph.nodes.size()) +
                     " levels " + std::to_string(setup->graph.levels) + " controls " +
                     std::to_string(setup->context.controls.size()));
    return setup;
}

// ----------------------------------------------------------------------------
// Block simulation against a fault list
// ----------------------------------------------------------------------------

struct Grader {
    const Context& context;
    int threads;
    std::vector<std::unique_ptr<FaultSimulator>> simulators;
    GoodValues good;

    Grader(const Context& cx, int count) : context(cx), threads(count) {
        for (int t = 0; t < count; ++t) simulators.push_back(std::make_unique<FaultSimulator>(cx));
    }

    // results per entry of `faults`, the block's good machine left in `good`
    std::vector<SimResult> run(const Block& block, const std::vector<int>& faults, const FaultList& list) {
        simulate_good(context, block, good);
        std::vector<SimResult> results(faults.size());
        const uint64_t mask = block_mask(block.count);
        const int chunk = 256;
        int tasks = int((faults.size() + chunk - 1) / chunk);
        parallel(threads, tasks, [&](int thread, int task) {
            size_t end = std::min(faults.size(), size_t(task + 1) * chunk);
            for (size_t i = size_t(task) * chunk; i < end; ++i)
                results[i] = simulators[thread]->run(list.faults[faults[i]], good, mask);
        });
        return results;
    }
};

int first_bit(uint64_t word) { return __builtin_ctzll(word); }

Block random_block(const Context& context, uint64_t seed, uint64_t stream, uint64_t index) {
    Block block;
    block.count = 64;
    block.words.resize(context.controls.size());
    for (size_t j = 0; j < block.words.size(); ++j) block.words[j] = random_word(seed, stream, index, j);
    return block;
}

// ----------------------------------------------------------------------------
// Scan path detections
// ----------------------------------------------------------------------------

struct ChainTracker {
    const Context& context;
    const FaultList& list;
    std::vector<int> open;            // chain points not yet detected
    std::vector<uint8_t> seen;        // per chain point
    std::vector<int> detected_at;     // per chain point

    ChainTracker(const Context& cx, const FaultList& faults) : context(cx), list(faults) {
        seen.assign(list.chain_points.size(), 0);
        detected_at.assign(list.chain_points.size(), -1);
        for (size_t p = 0; p < list.chain_points.size(); ++p) open.push_back(int(p));
    }

    void add(const Block& block, const GoodValues& good, int base) {
        const Model& model = *context.model;
        const Graph& graph = *context.graph;
        const std::vector<W2>& last = good.last();
        std::vector<int> first_zero(model.chains.size()), first_one(model.chains.size());
        for (int bit = 0; bit < block.count && !open.empty(); ++bit) {
            const uint64_t mask = 1ull << bit;
            for (size_t c = 0; c < model.chains.size(); ++c) {
                const Chain& chain = model.chains[c];
                int length = int(chain.cells.size());
                first_zero[c] = first_one[c] = length;
                for (int pos = 0; pos < length; ++pos) {
                    W2 value = last[graph.capture_of[chain.cells[pos]]];
                    if (!(w_known(value) & mask)) continue;
                    int v = ((value.c1 & mask) ? 1 : 0) ^ chain.inv_out[pos];
                    int& first = v ? first_one[c] : first_zero[c];
                    if (first == length) first = pos;
                }
            }
            size_t kept = 0;
            for (int point : open) {
                const ChainPoint& p = list.chain_points[point];
                if (first_zero[p.chain] <= p.position) seen[point] |= 1;
                if (first_one[p.chain] <= p.position) seen[point] |= 2;
                bool hit;
                if (p.held) {
                    hit = seen[point] == 3;
                } else {
                    int needed = (p.value ^ 1) ^ model.chains[p.chain].inv_out[p.position] ^ p.parity;
                    hit = needed ? first_one[p.chain] <= p.position : first_zero[p.chain] <= p.position;
                }
                if (hit) detected_at[point] = base + bit;
                else open[kept++] = point;
            }
            open.resize(kept);
        }
    }
};

// ----------------------------------------------------------------------------
// Summary
// ----------------------------------------------------------------------------

// Test coverage counts DT and DB as detected
struct Tally {
    long all = 0, dt = 0, db = 0, ud = 0;
    long by_class[CLASS_COUNT] = {0};
    void add(const Fault& fault) {
        ++all;
        ++by_class[fault.fault_class];
        if (fault.fault_class == DT) ++dt;
        if (fault.fault_class == DB) ++db;
        if (fault.fault_class == UD) ++ud;
    }
    double test(bool bist = true) const {
        return all - ud > 0 ? 100.0 * (dt + (bist ? db : 0)) / double(all - ud) : 0.0;
    }
    double fault(bool bist = true) const { return all > 0 ? 100.0 * (dt + (bist ? db : 0)) / double(all) : 0.0; }
    std::string text() const {
        std::string line = "faults " + std::to_string(all);
        for (int c = 0; c < CLASS_COUNT; ++c) line += std::string(" ") + class_name(c) + " " + std::to_string(by_class[c]);
        return line + " test " + fixed2(test()) + " fault " + fixed2(fault());
    }
};

void write_summary(const std::string& path, const Context& context, const FaultList& list,
                   const std::vector<std::string>& lines) {
    const Model& model = *context.model;
    std::ofstream out(path);
    if (!out) throw Error("cannot write " + path);
    std::vector<uint8_t> is_rep(list.faults.size(), 0);
    for (int rep : list.reps) is_rep[rep] = 1;

    Tally all[2];
    std::map<std::pair<int, int>, long> classes[2];
    std::map<std::string, Tally> levels[2], units[2];
    std::map<std::tuple<std::string, int, int>, long> undetected;
    for (size_t f = 0; f < list.faults.size(); ++f) {
        const Fault& fault = list.faults[f];
        const std::string& unit = model.units[model.instances[fault.instance].unit];
        std::string level = unit.substr(0, unit.find('.'));
        for (int k = 0; k < 2; ++k) {
            if (k == 1 && !is_rep[f]) continue;
            all[k].add(fault);
            ++classes[k][{fault.fault_class, fault.cause}];
            levels[k][level].add(fault);
            units[k][unit].add(fault);
        }
        if (fault.fault_class != DT && fault.fault_class != DB) ++undetected[{unit, fault.fault_class, fault.cause}];
    }
    const char* names[2] = {"uncollapsed", "collapsed"};
    out << "FAULTS uncollapsed " << all[0].all << " collapsed " << all[1].all << '\n';
    for (auto& [key, count] : classes[0])
        out << "CLASS " << class_name(key.first) << ' ' << cause_name(key.second) << " uncollapsed " << count
            << " collapsed " << classes[1][key] << '\n';
    for (int k = 0; k < 2; ++k)
        out << "COVERAGE test " << fixed2(all[k].test()) << " fault " << fixed2(all[k].fault()) << ' ' << names[k] << '\n';
    for (int k = 0; k < 2; ++k)
        out << "SCAN test " << fixed2(all[k].test(false)) << " fault " << fixed2(all[k].fault(false)) << ' ' << names[k]
            << '\n';
    for (int k = 0; k < 2; ++k)
        for (auto& [level, tally] : levels[k]) out << "LEVEL " << level << ' ' << names[k] << ' ' << tally.text() << '\n';
    for (int k = 0; k < 2; ++k)
        for (auto& [unit, tally] : units[k]) out << "UNIT " << unit << ' ' << names[k] << ' ' << tally.text() << '\n';
    std::vector<std::pair<long, std::tuple<std::string, int, int>>> groups;
    for (auto& [key, count] : undetected) groups.push_back({count, key});
    std::stable_sort(groups.begin(), groups.end(), [](auto& a, auto& b) { return a.first > b.first; });
    for (auto& [count, key] : groups)
        out << "UNDETECTED " << std::get<0>(key) << ' ' << class_name(std::get<1>(key)) << ' '
            << cause_name(std::get<2>(key)) << ' ' << count << '\n';
    for (const std::string& line : lines) out << line << '\n';
    if (!out) throw Error("write failed on " + path);
}

// ----------------------------------------------------------------------------
// Generation run
// ----------------------------------------------------------------------------

struct Release {
    uint32_t bit;
    int cause;
};
// Observation is released first, since its problems are the small ones
const Release RELEASES[] = {{R_RAM_IN, C_RAM_IN},       {R_PO, C_PO},               {R_CLOCK, C_CLOCK},
                            {R_RAM_X, C_RAM_X},         {R_PI_LAUNCH, C_PI_LAUNCH}, {R_HELD_PIN, C_HELD_PIN},
                            {R_NONSCAN_X, C_NONSCAN_X}, {R_FLOAT, C_FLOATING},  {R_LAUNCH_STATE, C_LAUNCH}};

int run(const Options& options) {
    Clock clock;
    std::vector<std::string> report, times;
    auto setup = load(options, report);
    const Context& context = setup->context;
    const Model& model = setup->model;
    for (const std::string& line : report) say(line);
    times.push_back("TIME parse " + fixed2(clock.lap()));
    const uint64_t seed = uint64_t(options.seed);
    const int threads = options.threads;
    const bool ideal = context.ram == RamMode::ideal;

    // faults
    FaultList list = make_faults(model, context.set);
    collapse(model, setup->graph, context.set, list);
    std::vector<std::string> structure;
    classify_structure(context, list, structure);
    for (const std::string& line : structure) say(line), report.push_back(line);
    say("FAULTS uncollapsed " + std::to_string(list.faults.size()) + " collapsed " + std::to_string(list.reps.size()));
    times.push_back("TIME faults " + fixed2(clock.lap()));
    std::vector<int> targets;
    for (int rep : list.reps)
        if (list.faults[rep].fault_class == ND) targets.push_back(rep);
    std::vector<uint8_t> possible(list.faults.size(), 0);

    // A launch-off-capture test detects the stuck-at fault of the same pin
    // in its second frame, under pins no freer than the stuck-at protocol's.
    // So a transition fault whose stuck-at twin is UD is UD, and one whose
    // twin is AU for a reason other than a non-scan flop (which the launch
    // can load) is untestable here. Where the twin has a capture test once
    // its constraints are released (DT by a pattern, or AU) and the opposite
    // stuck-at has one too, the site can take its initial value, so a test
    // exists with every source free and the AU class needs no proof.
    std::vector<uint8_t> screened(list.faults.size(), 0);  // 1 untestable here
    std::vector<uint8_t> free_test(list.faults.size(), 0);
    if (!options.screen_from.empty()) {
        if (context.set != TestSet::transition) throw Error("--screen-from serves the transition set");
        Context stuck_view = context;
        stuck_view.set = TestSet::stuck;
        FaultList twins = read_faults(options.screen_from, stuck_view);
        long redundant = 0, untestable = 0, known = 0;
        std::vector<int> left;
        auto captured = [](const Fault& twin) {
            return (twin.fault_class == DT && (twin.cause == C_SIM || twin.cause == C_SAT)) || twin.fault_class == AU;
        };
        for (size_t r = 0; r < list.reps.size(); ++r) {
            int rep = list.reps[r];
            if (list.faults[rep].fault_class != ND) continue;
            bool undetectable = false, held = false;
            for (int m = list.members_first[r]; m < list.members_first[r + 1]; ++m) {
                const Fault& twin = twins.faults[list.members[m]];
                const Fault& opposite = twins.faults[list.members[m] ^ 1];
                if (twin.fault_class == UD) undetectable = true;
                if (twin.fault_class == AU && twin.cause != C_NONSCAN_X) held = true;
                if (captured(twin) && opposite.instance == twin.instance && opposite.pin == twin.pin && captured(opposite))
                    free_test[rep] = 1;
            }
            if (undetectable) {
                for (int m = list.members_first[r]; m < list.members_first[r + 1]; ++m) {
                    list.faults[list.members[m]].fault_class = UD;
                    list.faults[list.members[m]].cause = C_REDUNDANT;
                }
                ++redundant;
            } else if (held) {
                screened[rep] = 1;
                ++untestable;
            }
            known += free_test[rep];
        }
        for (int rep : targets)
            if (list.faults[rep].fault_class == ND && !screened[rep]) left.push_back(rep);
        targets.swap(left);
        say("SCREEN stuck-at twins redundant " + std::to_string(redundant) + " untestable " + std::to_string(untestable) +
            " testable_when_free " + std::to_string(known) + " left " + std::to_string(targets.size()));
    }

    PatternSet patterns;
    Grader grader(context, threads);
    auto grade = [&](const Block& block, int cause) {
        int base = patterns.count();
        std::vector<SimResult> results = grader.run(block, targets, list);
        int found = 0;
        std::vector<int> left;
        for (size_t i = 0; i < targets.size(); ++i) {
            Fault& fault = list.faults[targets[i]];
            if (results[i].detected) {
                fault.fault_class = DT;
                fault.cause = uint8_t(cause);
                fault.pattern = base + first_bit(results[i].detected);
                ++found;
            } else {
                if (results[i].possible) possible[targets[i]] = 1;
                left.push_back(targets[i]);
            }
        }
        targets.swap(left);
        patterns.blocks.push_back(block);
        return found;
    };

    // random patterns
    const int threshold = std::max<int>(8, int(list.reps.size() / 20000));
    for (int b = 0; b < options.random_blocks && !targets.empty(); ++b) {
        int found = grade(random_block(context, seed, 1, uint64_t(b)), C_SIM);
        if (found < threshold) break;
    }

    // then weighted toward 0 and toward 1 in turn, for wide AND and OR terms
    for (int b = 0; b < options.random_blocks && !targets.empty(); ++b) {
        Block block = random_block(context, seed, 3, uint64_t(b));
        Block other = random_block(context, seed, 4, uint64_t(b));
        for (size_t j = 0; j < block.words.size(); ++j)
            block.words[j] = b % 2 ? block.words[j] | other.words[j] : block.words[j] & other.words[j];
        int found = grade(block, C_SIM);
        if (found < threshold && b % 2) break;
    }
    const int random_count = patterns.count();
    say("RANDOM patterns " + std::to_string(random_count) + " left " + std::to_string(targets.size()));
    times.push_back("TIME random " + fixed2(clock.lap()));

    // deterministic patterns with dynamic compaction
    std::vector<std::unique_ptr<SatEngine>> engines;
    for (int t = 0; t < threads; ++t) engines.push_back(std::make_unique<SatEngine>(context, options.sat_conflicts));
    std::vector<uint8_t> verdict(list.faults.size(), 0);  // 1 untestable here, 2 aborted
    std::vector<uint8_t> tried(list.faults.size(), 0);
    for (size_t f = 0; f < screened.size(); ++f)
        if (screened[f]) verdict[f] = 1, tried[f] = 1;

    // what structure already rules out goes straight to the classification
    {
        std::vector<uint8_t> ruled_out = screen_untestable(context, list, targets, 0);
        std::vector<int> left;
        long count = 0;
        for (int rep : targets) {
            if (ruled_out[rep]) verdict[rep] = 1, tried[rep] = 1, ++count;
            else left.push_back(rep);
        }
        targets.swap(left);
        say("SCREEN untestable " + std::to_string(count) + " left " + std::to_string(targets.size()));
    }
    // four blocks a round keep the threads busy while the slowest slots finish
    const int blocks = 4, slots = 64 * blocks, per_slot = 16;
    // targets in a seeded random order, so that the faults of one pattern
    // come from all over the block and seldom share inputs
    for (size_t i = targets.size(); i > 1; --i)
        std::swap(targets[i - 1], targets[random_word(seed, 5, 0, i) % i]);
    int rounds = 0;
    long outcome_count[3] = {0, 0, 0};
    Clock round_clock;
    if (options.sat_conflicts > 0) {
        for (;; ++rounds) {
            std::vector<int> candidates;
            for (int rep : targets)
                if (!tried[rep]) {
                    candidates.push_back(rep);
                    if (int(candidates.size()) == slots * per_slot) break;
                }
            if (candidates.empty()) break;
            if (rounds >= options.sat_rounds) {
                for (int rep : targets)
                    if (!verdict[rep]) verdict[rep] = 2;
                break;
            }
            std::vector<Cube> cubes(slots);
            std::vector<std::vector<std::pair<int, int>>> outcomes(slots);  // fault, 0 sat 1 unsat 2 aborted
            parallel(threads, slots, [&](int thread, int slot) {
                SatEngine& engine = *engines[thread];
                engine.fresh();
                // further targets join the pattern only where they read none of its inputs
                Cube& cube = cubes[slot];
                Cube found;
                std::vector<uint8_t> taken(context.controls.size(), 0);
                std::vector<int> reads;
                bool have = false;
                for (size_t c = size_t(slot); c < candidates.size(); c += slots) {
                    int rep = candidates[c];
                    if (have) {
                        engine.relevant(list.faults[rep], &reads);
                        bool overlap = false;
                        for (int index : reads) overlap |= taken[index] != 0;
                        if (overlap) continue;
                    }
                    Verdict v = engine.solve(list.faults[rep], 0, nullptr, &found, options.sat_conflicts);
                    if (v == Verdict::sat) {
                        have = true;
                        engine.relevant(list.faults[rep], &reads);
                        for (int index : reads) taken[index] = 1;
                        cube.values.insert(cube.values.end(), found.values.begin(), found.values.end());
                        outcomes[slot].push_back({rep, 0});
                    } else {
                        outcomes[slot].push_back({rep, v == Verdict::unsat ? 1 : 2});
                    }
                }
            });
            std::vector<Block> made;
            std::vector<std::vector<int>> solved(blocks);
            long solved_count = 0;
            for (int b = 0; b < blocks; ++b) made.push_back(random_block(context, seed, 2, uint64_t(rounds * blocks + b)));
            for (int slot = 0; slot < slots; ++slot) {
                Block& block = made[slot / 64];
                uint64_t bit = 1ull << (slot % 64);
                for (auto [index, value] : cubes[slot].values)
                    block.words[index] = value ? (block.words[index] | bit) : (block.words[index] & ~bit);
                for (auto [rep, outcome] : outcomes[slot]) {
                    ++outcome_count[outcome];
                    tried[rep] = 1;
                    if (outcome == 0) solved[slot / 64].push_back(rep), ++solved_count;
                    else verdict[rep] = uint8_t(outcome);
                }
            }
            {
                // a fault proved untestable leaves the grading
                std::vector<int> left;
                for (int rep : targets)
                    if (verdict[rep] != 1) left.push_back(rep);
                targets.swap(left);
            }
            if (rounds % 10 == 0)
                say("ROUND " + std::to_string(rounds) + " solved " + std::to_string(solved_count) + " targets " +
                    std::to_string(targets.size()) + " patterns " + std::to_string(patterns.count()) + " seconds " +
                    fixed2(round_clock.lap()) + " sat " + std::to_string(outcome_count[0]) + " unsat " +
                    std::to_string(outcome_count[1]) + " aborted " + std::to_string(outcome_count[2]));
            for (int b = 0; b < blocks; ++b) {
                if (solved[b].empty()) continue;
                grade(made[b], C_SAT);
                for (int rep : solved[b])
                    if (list.faults[rep].fault_class != DT)
                        throw Error("self-check: a deterministic pattern misses its target, instance " +
                                    model.instances[list.faults[rep].instance].name + " pin " +
                                    model.types[model.instances[list.faults[rep].instance].type].pins[list.faults[rep].pin]);
            }
        }
    }
    const int deterministic_count = patterns.count() - random_count;
    SatStats generation;
    for (auto& engine : engines) {
        generation.solves += engine->stats.solves, generation.sat += engine->stats.sat;
        generation.unsat += engine->stats.unsat, generation.aborted += engine->stats.aborted;
        engine->stats = SatStats();
    }
    say("DETERMINISTIC patterns " + std::to_string(deterministic_count) + " rounds " + std::to_string(rounds) +
        " left " + std::to_string(targets.size()));
    times.push_back("TIME deterministic " + fixed2(clock.lap()));

    // untestable faults: release one constraint after another
    std::vector<int> untestable;
    for (int rep : list.reps) {
        Fault& fault = list.faults[rep];
        if (fault.fault_class == DT) continue;
        if (verdict[rep] == 2) fault.fault_class = ND, fault.cause = C_ABORTED;
        if (verdict[rep] == 1 && options.sat_conflicts == 0) fault.fault_class = ND, fault.cause = C_NOT_RUN;
        else if (verdict[rep] == 1) untestable.push_back(rep);
    }
    for (int rep : list.reps)
        if (verdict[rep] == 1 && list.faults[rep].fault_class == DT)
            throw Error("self-check: a fault proved untestable is detected, instance " +
                        model.instances[list.faults[rep].instance].name);
    // Each fault is first solved with every source free, in a new solver, so
    // that the fault check repeats the same search: no test then makes it UD
    // redundant. The others are AU, and their cause is the first release, in
    // a fixed order, that makes them testable: shown by structure (still
    // untestable), by a random pattern with the step's constraints released,
    // by the solver, or by the proof itself once every constraint that the
    // fault depends on is released.
    const int group = 8;
    const long CLASSIFY_LIMIT = 8000;
    const int WITNESS_BLOCKS = 4;
    std::vector<uint32_t> relevant(list.faults.size(), 0), released(list.faults.size(), 0);
    parallel(threads, int((untestable.size() + 255) / 256), [&](int thread, int task) {
        for (size_t u = size_t(task) * 256; u < std::min(untestable.size(), size_t(task + 1) * 256); ++u) {
            uint32_t bits = engines[thread]->relevant(list.faults[untestable[u]]);
            if (ideal) bits &= ~uint32_t(R_RAM_X | R_RAM_IN);
            relevant[untestable[u]] = bits;
        }
    });
    long witnessed = 0, unclassified = 0, proved = 0, settled = 0, solves_left = options.classify_solves;

    // proof first, within the solve budget
    std::vector<int> pending;
    {
        std::vector<int> proving;
        for (int rep : untestable) (free_test[rep] ? pending : proving).push_back(rep);
        if (long(proving.size()) > solves_left) {
            for (size_t u = size_t(std::max(0L, solves_left)); u < proving.size(); ++u) {
                list.faults[proving[u]].fault_class = ND;
                list.faults[proving[u]].cause = C_NOT_RUN;
                ++unclassified;
            }
            proving.resize(size_t(std::max(0L, solves_left)));
        }
        solves_left -= long(proving.size());
        std::vector<uint8_t> proof(proving.size(), 0);
        parallel(threads, int((proving.size() + group - 1) / group), [&](int thread, int task) {
            SatEngine& engine = *engines[thread];
            engine.set_limit(CLASSIFY_LIMIT);
            for (size_t u = size_t(task) * group; u < std::min(proving.size(), size_t(task + 1) * group); ++u) {
                engine.fresh();
                Verdict v = engine.solve(list.faults[proving[u]], R_ALL, nullptr, nullptr, options.sat_conflicts);
                proof[u] = v == Verdict::unsat ? 0 : v == Verdict::sat ? 1 : 2;
            }
        });
        for (size_t u = 0; u < proving.size(); ++u) {
            Fault& fault = list.faults[proving[u]];
            if (proof[u] == 1) {
                pending.push_back(proving[u]);
                continue;
            }
            fault.fault_class = proof[u] == 0 ? UD : ND;
            fault.cause = proof[u] == 0 ? C_REDUNDANT : C_ABORTED;
            proved += proof[u] == 0;
        }
        std::sort(pending.begin(), pending.end());
    }

    uint32_t prefix = 0;
    for (size_t k = 0; k < std::size(RELEASES) && !pending.empty(); ++k) {
        const Release& step = RELEASES[k];
        prefix |= step.bit;
        std::vector<uint8_t> still = screen_untestable(context, list, pending, prefix);
        std::vector<int> active, next;
        for (int rep : pending) {
            if (relevant[rep] & step.bit) {
                released[rep] |= step.bit;
                bool complete = (relevant[rep] & ~prefix) == 0;
                if (complete && still[rep])
                    throw Error("self-check: structure rules out a test that the proof found, instance " +
                                model.instances[list.faults[rep].instance].name);
                if (complete) {
                    list.faults[rep].fault_class = AU;
                    list.faults[rep].cause = uint8_t(step.cause);
                    ++settled;
                    continue;
                }
                if (!still[rep]) {
                    active.push_back(rep);
                    continue;
                }
            }
            next.push_back(rep);
        }
        // witnesses from simulation where the release changes only inputs and observe points
        bool simulated = step.bit != R_CLOCK && step.bit != R_PI_LAUNCH && step.bit != R_LAUNCH_STATE;
        if (simulated && !active.empty()) {
            Context variant = release_context(context, prefix);
            Grader witness(variant, threads);
            for (int b = 0; b < WITNESS_BLOCKS && !active.empty(); ++b) {
                std::vector<SimResult> results =
                    witness.run(random_block(variant, seed, 6 + k, uint64_t(b)), active, list);
                std::vector<int> left;
                for (size_t i = 0; i < active.size(); ++i) {
                    if (results[i].detected) {
                        list.faults[active[i]].fault_class = AU;
                        list.faults[active[i]].cause = uint8_t(step.cause);
                        ++witnessed;
                    } else {
                        left.push_back(active[i]);
                    }
                }
                active.swap(left);
            }
        }
        // past the solve budget the fault waits for the step that releases its last constraint
        if (long(active.size()) > solves_left) {
            for (size_t u = size_t(std::max(0L, solves_left)); u < active.size(); ++u) next.push_back(active[u]);
            active.resize(size_t(std::max(0L, solves_left)));
        }
        solves_left -= long(active.size());
        std::vector<uint8_t> outcome(active.size(), 0);
        parallel(threads, int((active.size() + group - 1) / group), [&](int thread, int task) {
            SatEngine& engine = *engines[thread];
            engine.fresh();
            engine.set_limit(CLASSIFY_LIMIT);
            for (size_t u = size_t(task) * group; u < std::min(active.size(), size_t(task + 1) * group); ++u) {
                const Fault& fault = list.faults[active[u]];
                Verdict v = engine.solve(fault, released[active[u]], nullptr, nullptr, options.sat_conflicts);
                outcome[u] = v == Verdict::sat ? 1 : v == Verdict::aborted ? 2 : 0;
            }
        });
        for (size_t u = 0; u < active.size(); ++u) {
            Fault& fault = list.faults[active[u]];
            if (outcome[u] == 1) fault.fault_class = AU, fault.cause = uint8_t(step.cause);
            else next.push_back(active[u]);
        }
        std::sort(next.begin(), next.end());
        pending.swap(next);
    }
    // What no step settled had its test taken from the stuck-at twins: prove it
    std::vector<uint8_t> late(pending.size(), 0);
    parallel(threads, int((pending.size() + group - 1) / group), [&](int thread, int task) {
        SatEngine& engine = *engines[thread];
        engine.set_limit(CLASSIFY_LIMIT);
        for (size_t u = size_t(task) * group; u < std::min(pending.size(), size_t(task + 1) * group); ++u) {
            engine.fresh();
            Verdict v = engine.solve(list.faults[pending[u]], R_ALL, nullptr, nullptr, options.sat_conflicts);
            late[u] = v == Verdict::unsat ? 0 : v == Verdict::sat ? 1 : 2;
        }
    });
    for (size_t u = 0; u < pending.size(); ++u) {
        if (late[u] == 1)
            throw Error("self-check: released problems disagree, instance " +
                        model.instances[list.faults[pending[u]].instance].name);
        Fault& fault = list.faults[pending[u]];
        fault.fault_class = late[u] == 0 ? UD : ND;
        fault.cause = late[u] == 0 ? C_REDUNDANT : C_ABORTED;
        proved += late[u] == 0;
    }
    if (!pending.empty()) say("CLASSIFY twins_overruled " + std::to_string(pending.size()));
    SatStats classification;
    for (auto& engine : engines) {
        classification.solves += engine->stats.solves, classification.sat += engine->stats.sat;
        classification.unsat += engine->stats.unsat, classification.aborted += engine->stats.aborted;
    }
    say("CLASSIFY faults " + std::to_string(untestable.size()) + " redundant " + std::to_string(proved) + " witnessed " +
        std::to_string(witnessed) + " settled_by_proof " + std::to_string(settled) + " solves " +
        std::to_string(classification.solves) + " past_budget " + std::to_string(unclassified));
    times.push_back("TIME classify " + fixed2(clock.lap()));

    // static compaction: keep the patterns that reverse-order simulation needs
    std::vector<int> graded;
    for (int rep : list.reps) {
        const Fault& fault = list.faults[rep];
        if (fault.fault_class == DT && (fault.cause == C_SIM || fault.cause == C_SAT)) graded.push_back(rep);
    }
    const int total = patterns.count();
    std::vector<std::pair<int, int>> where(total);  // block and bit of each pattern
    for (size_t b = 0, k = 0; b < patterns.blocks.size(); ++b)
        for (int bit = 0; bit < patterns.blocks[b].count; ++bit) where[k++] = {int(b), bit};
    auto gather = [&](const std::vector<int>& indices) {
        Block block;
        block.count = int(indices.size());
        block.words.assign(context.controls.size(), 0);
        for (int i = 0; i < block.count; ++i) {
            const Block& from = patterns.blocks[where[indices[i]].first];
            int bit = where[indices[i]].second;
            for (size_t j = 0; j < block.words.size(); ++j) block.words[j] |= ((from.words[j] >> bit) & 1) << i;
        }
        return block;
    };
    std::vector<uint8_t> keep(total, 0);
    {
        std::vector<int> left = graded;
        for (int start = total - 1; start >= 0 && !left.empty(); start -= 64) {
            std::vector<int> indices;
            for (int k = start; k > start - 64 && k >= 0; --k) indices.push_back(k);
            std::vector<SimResult> results = grader.run(gather(indices), left, list);
            std::vector<int> next;
            for (size_t i = 0; i < left.size(); ++i) {
                if (results[i].detected) keep[indices[first_bit(results[i].detected)]] = 1;
                else next.push_back(left[i]);
            }
            left.swap(next);
        }
        if (!left.empty()) throw Error("self-check: reverse-order simulation lost " + std::to_string(left.size()) + " faults");
    }
    PatternSet final_set;
    {
        std::vector<int> indices;
        for (int k = 0; k < total; ++k)
            if (keep[k]) indices.push_back(k);
        for (size_t start = 0; start < indices.size(); start += 64) {
            std::vector<int> part(indices.begin() + start, indices.begin() + std::min(indices.size(), start + 64));
            final_set.blocks.push_back(gather(part));
        }
    }
    times.push_back("TIME compaction " + fixed2(clock.lap()));

    // final grading on the kept patterns
    std::vector<int> open;
    for (int rep : list.reps) {
        Fault& fault = list.faults[rep];
        possible[rep] = 0;
        if (fault.fault_class == DT && fault.cause != C_CHAIN) fault.pattern = -1;
        if (fault.fault_class != UD && !(fault.fault_class == DT && fault.cause == C_CHAIN)) open.push_back(rep);
    }
    ChainTracker chains(context, list);
    int base = 0;
    for (const Block& block : final_set.blocks) {
        std::vector<SimResult> results = grader.run(block, open, list);
        chains.add(block, grader.good, base);
        std::vector<int> next;
        for (size_t i = 0; i < open.size(); ++i) {
            Fault& fault = list.faults[open[i]];
            if (fault.fault_class == DT) {
                if (results[i].detected) {
                    fault.pattern = base + first_bit(results[i].detected);
                    continue;
                }
            } else {
                if (results[i].detected)
                    throw Error("self-check: kept patterns detect a fault that all patterns missed");
                if (results[i].possible) possible[open[i]] = 1;
            }
            next.push_back(open[i]);
        }
        open.swap(next);
        base += block.count;
    }
    long chain_lost = 0;
    for (size_t r = 0; r < list.reps.size(); ++r) {
        Fault& fault = list.faults[list.reps[r]];
        if (fault.fault_class == DT && fault.cause != C_CHAIN && fault.pattern < 0)
            throw Error("self-check: compaction lost a detected fault");
        if (fault.fault_class == DT && fault.cause == C_CHAIN) {
            int best = -1;
            for (int m = list.members_first[r]; m < list.members_first[r + 1]; ++m) {
                int point = list.chain_point[list.members[m]];
                if (point < 0 || chains.detected_at[point] < 0) continue;
                if (best < 0 || chains.detected_at[point] < best) best = chains.detected_at[point];
            }
            fault.pattern = best;
            if (best < 0) fault.fault_class = ND, fault.cause = C_NOT_RUN, ++chain_lost;
        }
        if (fault.fault_class != DT && fault.fault_class != UD && possible[list.reps[r]]) {
            if (fault.cause == C_NOT_RUN) fault.cause = C_SIM;
            fault.fault_class = PT;
        }
    }
    for (size_t r = 0; r < list.reps.size(); ++r) {
        const Fault& rep = list.faults[list.reps[r]];
        for (int m = list.members_first[r]; m < list.members_first[r + 1]; ++m) {
            Fault& member = list.faults[list.members[m]];
            member.fault_class = rep.fault_class;
            member.cause = rep.cause;
            member.pattern = rep.pattern;
        }
    }
    if (chain_lost) say("NOTE " + std::to_string(chain_lost) + " scan path classes not shown by the patterns");
    times.push_back("TIME final " + fixed2(clock.lap()));

    // chain test: scan path points that no unload showed, and the faults
    // that act only in the shift
    auto mark_class = [&](size_t r, int fault_class, int cause) {
        for (int m = list.members_first[r]; m < list.members_first[r + 1]; ++m) {
            Fault& member = list.faults[list.members[m]];
            member.fault_class = uint8_t(fault_class);
            member.cause = uint8_t(cause);
            member.pattern = -1;
        }
    };
    std::vector<std::string> chain_lines;
    if (context.set == TestSet::stuck) {
        std::vector<int> candidates;
        for (int rep : list.reps)
            if (list.faults[rep].fault_class != DT && list.faults[rep].fault_class != UD) candidates.push_back(rep);
        std::vector<uint8_t> shown;
        ChainTestResult chain = chain_test(context, list, candidates, shown, threads);
        for (size_t r = 0; r < list.reps.size(); ++r)
            if (shown[list.reps[r]]) mark_class(r, DT, C_SHIFT);
        chain_lines.push_back("CHAIN_TEST cycles " + std::to_string(chain.cycles) + " candidates " +
                              std::to_string(candidates.size()) + " scan_path " + std::to_string(chain.points) +
                              " shift_eligible " + std::to_string(chain.eligible) + " detected " +
                              std::to_string(chain.detected));
        say(chain_lines.back());
        times.push_back("TIME chain_test " + fixed2(clock.lap()));
    }

    // BIST credit: what scan leaves untested and the partition's BIST run detects
    if (!options.bist_credit.empty()) {
        std::vector<uint8_t> credit = read_bist_credit(options.bist_credit, context, list);
        long classes = 0, listed = 0;
        for (size_t r = 0; r < list.reps.size(); ++r) {
            const Fault& rep = list.faults[list.reps[r]];
            bool shown = false;
            for (int m = list.members_first[r]; m < list.members_first[r + 1]; ++m) {
                listed += credit[list.members[m]] != 0;
                shown |= credit[list.members[m]] == 1;
            }
            if (shown && (rep.fault_class == AU || rep.fault_class == PT)) mark_class(r, DB, C_BIST), ++classes;
        }
        chain_lines.push_back("BIST_CREDIT " + options.bist_credit + " listed " + std::to_string(listed) + " classes " +
                              std::to_string(classes));
        say(chain_lines.back());
    }

    // outputs
    // an ideal run writes its fault list and summary, never patterns, so it belongs in a folder of its own
    const std::string& set = options.set;
    std::string command = "mkdir -p '" + options.out + "'";
    if (std::system(command.c_str()) != 0) throw Error("cannot make " + options.out);
    if (!ideal) write_patterns(options.out + "/patterns_" + set + ".txt", context, final_set);
    write_faults(options.out + "/faults_" + set + ".txt", context, list);
    times.push_back("TIME write " + fixed2(clock.lap()));
    std::vector<std::string> lines;
    lines.push_back("PATTERNS random " + std::to_string(random_count) + " deterministic " +
                    std::to_string(deterministic_count) + " after_compaction " + std::to_string(final_set.count()));
    lines.push_back("SAT generation solves " + std::to_string(generation.solves) + " sat " + std::to_string(generation.sat) +
                    " unsat " + std::to_string(generation.unsat) + " aborted " + std::to_string(generation.aborted));
    lines.push_back("SAT classification solves " + std::to_string(classification.solves) + " sat " +
                    std::to_string(classification.sat) + " unsat " + std::to_string(classification.unsat) + " aborted " +
                    std::to_string(classification.aborted));
    lines.insert(lines.end(), chain_lines.begin(), chain_lines.end());
    lines.push_back(std::string("RAM ") + (ideal ? "ideal" : "x"));
    lines.push_back("BUDGET conflicts " + std::to_string(options.sat_conflicts) + " random_blocks " +
                    std::to_string(options.random_blocks) + " sat_rounds " + std::to_string(options.sat_rounds) +
                    " classify_solves " + std::to_string(options.classify_solves));
    for (const std::string& line : report)
        if (line.rfind("MODEL", 0) == 0 || line.rfind("PROTOCOL", 0) == 0 || line.rfind("CLOCK", 0) == 0 ||
            line.rfind("NONSCAN", 0) == 0 || line.rfind("STRUCTURE", 0) == 0)
            lines.push_back(line);
    lines.insert(lines.end(), times.begin(), times.end());
    lines.push_back("MEMORY peak_mb " + std::to_string(peak_megabytes()));
    lines.push_back("SEED " + std::to_string(options.seed) + " THREADS " + std::to_string(threads));
    write_summary(options.out + "/summary_" + set + ".txt", context, list, lines);
    for (const std::string& line : lines) say(line);
    return 0;
}

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

int check_patterns(const Options& options) {
    std::vector<std::string> report;
    auto setup = load(options, report);
    const Context& context = setup->context;
    std::vector<std::string> expected;
    PatternSet patterns = read_patterns(options.check_patterns, context, expected);
    long bits = 0, mismatches = 0;
    int index = 0;
    GoodValues good;
    for (const Block& block : patterns.blocks) {
        simulate_good(context, block, good);
        for (int bit = 0; bit < block.count; ++bit, ++index) {
            std::vector<std::string> lines = expected_lines(context, bit, good);
            std::string simulated;
            for (const std::string& line : lines) simulated += line;
            const std::string& file = expected[index];
            for (size_t k = 0; k < file.size(); ++k) {
                if (file[k] != 'X') ++bits;
                if (file[k] == simulated[k]) continue;
                if (mismatches < 10)
                    say("MISMATCH pattern " + std::to_string(index) + " position " + std::to_string(k) + " file " +
                        file[k] + " simulated " + simulated[k]);
                ++mismatches;
            }
        }
    }
    say("CHECK patterns " + std::to_string(patterns.count()) + " expected_bits " + std::to_string(bits) +
        " mismatches " + std::to_string(mismatches));
    return mismatches ? 1 : 0;
}

int check_faults(const Options& options) {
    std::vector<std::string> report;
    auto setup = load(options, report);
    const Context& context = setup->context;
    const Model& model = setup->model;
    std::vector<std::string> expected;
    PatternSet patterns = read_patterns(options.patterns, context, expected);
    FaultList file = read_faults(options.check_faults, context);
    FaultList derived = make_faults(model, context.set);
    collapse(model, setup->graph, context.set, derived);
    std::vector<std::string> structure;
    classify_structure(context, derived, structure);
    long failures = 0;
    auto fail = [&](size_t f, const std::string& why) {
        const Fault& fault = file.faults[f];
        const Instance& inst = model.instances[fault.instance];
        if (failures < 20)
            say("FAIL fault " + std::to_string(f) + " " + inst.name + " " + model.types[inst.type].pins[fault.pin] + " " +
                type_name(context.set, fault.type) + " " + class_name(fault.fault_class) + " " +
                cause_name(fault.cause) + ": " + why);
        ++failures;
    };

    // classes follow their representatives
    for (size_t f = 0; f < file.faults.size(); ++f) {
        const Fault& fault = file.faults[f];
        if (fault.rep != derived.faults[f].rep) fail(f, "representative differs from the collapsed one");
        const Fault& rep = file.faults[fault.rep];
        if (fault.fault_class != rep.fault_class || fault.cause != rep.cause || fault.pattern != rep.pattern)
            fail(f, "differs from its representative");
        bool before_patterns = fault.cause == C_SHIFT || fault.fault_class == DB;
        if (before_patterns && fault.pattern != -1) fail(f, "a chain test or BIST detection names a pattern");
        if (fault.fault_class == DT && !before_patterns && (fault.pattern < 0 || fault.pattern >= patterns.count()))
            fail(f, "detecting pattern out of range");
        if ((fault.cause == C_SHIFT) != (fault.fault_class == DT && fault.cause == C_SHIFT) ||
            (fault.cause == C_BIST) != (fault.fault_class == DB))
            fail(f, "class and cause do not go together");
    }

    // chain test detections again
    long shifted = 0, bisted = 0;
    {
        std::vector<int> candidates;
        for (int rep : derived.reps)
            if (file.faults[rep].fault_class == DT && file.faults[rep].cause == C_SHIFT) candidates.push_back(rep);
        std::vector<uint8_t> shown;
        chain_test(context, derived, candidates, shown, options.threads);
        for (int rep : candidates) {
            ++shifted;
            if (!shown[rep]) fail(size_t(rep), "the chain test does not detect it");
        }
    }

    // BIST detections against the partition's BIST result
    {
        std::vector<uint8_t> credit;
        if (!options.bist_credit.empty()) credit = read_bist_credit(options.bist_credit, context, derived);
        for (size_t r = 0; r < derived.reps.size(); ++r) {
            int rep = derived.reps[r];
            if (file.faults[rep].fault_class != DB) continue;
            ++bisted;
            bool shown = false;
            for (int m = derived.members_first[r]; m < derived.members_first[r + 1] && !credit.empty(); ++m)
                shown |= credit[derived.members[m]] == 1;
            if (!shown) fail(size_t(rep), credit.empty() ? "DB without a BIST result (--bist-credit)"
                                                         : "the BIST result does not detect it");
        }
    }

    // every DT fault against its pattern
    std::vector<std::vector<int>> by_block(patterns.blocks.size());
    long simulated = 0, chained = 0, proved = 0;
    for (size_t f = 0; f < file.faults.size(); ++f) {
        const Fault& fault = file.faults[f];
        if (fault.fault_class != DT || fault.pattern < 0 || fault.pattern >= patterns.count()) continue;
        if (fault.cause == C_CHAIN) continue;
        by_block[fault.pattern / 64].push_back(int(f));
    }
    std::vector<int> chain_points;
    for (size_t f = 0; f < file.faults.size(); ++f)
        if (file.faults[f].fault_class == DT && file.faults[f].cause == C_CHAIN) {
            ++chained;
            if (derived.chain_point[f] >= 0) chain_points.push_back(derived.chain_point[f]);
        }
    Grader grader(context, options.threads);
    ChainTracker tracker(context, derived);
    for (size_t b = 0; b < patterns.blocks.size(); ++b) {
        std::vector<SimResult> results = grader.run(patterns.blocks[b], by_block[b], file);
        tracker.add(patterns.blocks[b], grader.good, int(b) * 64);
        for (size_t i = 0; i < by_block[b].size(); ++i) {
            const Fault& fault = file.faults[by_block[b][i]];
            ++simulated;
            if (!((results[i].detected >> (fault.pattern % 64)) & 1)) fail(by_block[b][i], "not detected by its pattern");
        }
    }
    // a scan path class is shown once one of its members is
    for (size_t r = 0; r < derived.reps.size(); ++r) {
        int rep = derived.reps[r];
        const Fault& fault = file.faults[rep];
        if (fault.fault_class != DT || fault.cause != C_CHAIN) continue;
        bool shown = false;
        for (int m = derived.members_first[r]; m < derived.members_first[r + 1]; ++m) {
            int point = derived.chain_point[derived.members[m]];
            if (point >= 0 && tracker.detected_at[point] >= 0 && tracker.detected_at[point] <= fault.pattern) shown = true;
        }
        if (!shown) fail(size_t(rep), "the unload does not show this scan path fault");
    }

    // every UD fault again
    std::vector<int> redundant;
    for (int rep : derived.reps) {
        const Fault& fault = file.faults[rep];
        if (fault.fault_class != UD) continue;
        if (fault.cause == C_REDUNDANT) {
            redundant.push_back(rep);
            continue;
        }
        ++proved;
        const Fault& again = derived.faults[rep];
        if (again.fault_class != UD || again.cause != fault.cause) fail(size_t(rep), "structure does not show it");
    }
    std::vector<uint8_t> outcome(redundant.size(), 0);
    std::vector<std::unique_ptr<SatEngine>> engines;
    for (int t = 0; t < options.threads; ++t)
        engines.push_back(std::make_unique<SatEngine>(context, options.sat_conflicts));
    parallel(options.threads, int((redundant.size() + 7) / 8), [&](int thread, int task) {
        for (size_t u = size_t(task) * 8; u < std::min(redundant.size(), size_t(task + 1) * 8); ++u) {
            engines[thread]->fresh();
            Verdict v = engines[thread]->solve(file.faults[redundant[u]], R_ALL, nullptr, nullptr, options.sat_conflicts);
            outcome[u] = v == Verdict::unsat ? 0 : v == Verdict::sat ? 1 : 2;
        }
    });
    for (size_t u = 0; u < redundant.size(); ++u) {
        ++proved;
        if (outcome[u] == 1) fail(size_t(redundant[u]), "a test exists with every source free");
        if (outcome[u] == 2) fail(size_t(redundant[u]), "proof undecided within the budget");
    }

    // PT faults: some pattern leaves them possibly detected, none detects them
    long possible_checked = 0;
    {
        std::vector<int> open;
        for (int rep : derived.reps)
            if (file.faults[rep].fault_class == PT) open.push_back(rep);
        std::vector<uint8_t> seen(open.size(), 0);
        for (size_t b = 0; b < patterns.blocks.size() && !open.empty(); ++b) {
            std::vector<SimResult> results = grader.run(patterns.blocks[b], open, file);
            for (size_t i = 0; i < open.size(); ++i) {
                if (results[i].detected) fail(size_t(open[i]), "PT, yet pattern block " + std::to_string(b) + " detects it");
                if (results[i].possible) seen[i] = 1;
            }
        }
        for (size_t i = 0; i < open.size(); ++i) {
            ++possible_checked;
            if (!seen[i]) fail(size_t(open[i]), "PT, yet no pattern leaves it possibly detected");
        }
    }

    // a drawn sample of AU faults: no test under the protocol, and one once
    // the constraints up to the cause are released
    const size_t AU_SAMPLE = 200;
    std::vector<int> drawn;
    for (int rep : derived.reps)
        if (file.faults[rep].fault_class == AU && file.faults[rep].cause != C_CLOCK) drawn.push_back(rep);
    for (size_t i = drawn.size(); i > 1; --i) std::swap(drawn[i - 1], drawn[random_word(1202, 9, 0, i) % i]);
    if (drawn.size() > AU_SAMPLE) drawn.resize(AU_SAMPLE);
    std::vector<uint8_t> au_outcome(drawn.size(), 0);
    parallel(options.threads, int(drawn.size()), [&](int thread, int task) {
        const Fault& fault = file.faults[drawn[task]];
        uint32_t prefix = 0;
        for (const Release& step : RELEASES) {
            prefix |= step.bit;
            if (step.cause == fault.cause) break;
        }
        SatEngine& engine = *engines[thread];
        engine.fresh();
        Verdict held = engine.solve(fault, 0, nullptr, nullptr, options.sat_conflicts);
        uint32_t bits = engine.relevant(fault) & prefix;
        engine.fresh();
        Verdict freed = engine.solve(fault, bits, nullptr, nullptr, options.sat_conflicts);
        au_outcome[task] = held == Verdict::sat ? 1 : held == Verdict::aborted ? 2 : freed != Verdict::sat ? 3 : 0;
    });
    for (size_t u = 0; u < drawn.size(); ++u) {
        if (au_outcome[u] == 1) fail(size_t(drawn[u]), "AU, yet a test exists under the protocol");
        if (au_outcome[u] == 2) fail(size_t(drawn[u]), "AU, proof under the protocol undecided within the budget");
        if (au_outcome[u] == 3) fail(size_t(drawn[u]), "AU, yet its cause released gives no test");
    }
    say("CHECK faults " + std::to_string(file.faults.size()) + " detected_simulated " + std::to_string(simulated) +
        " scan_path " + std::to_string(chained) + " chain_test_classes " + std::to_string(shifted) +
        " bist_classes " + std::to_string(bisted) + " undetectable_classes_proved " + std::to_string(proved) +
        " possibly_detected_classes " + std::to_string(possible_checked) + " au_sample " + std::to_string(drawn.size()) +
        " failures " + std::to_string(failures));
    return failures ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
    try {
        if (argc == 1) {
            std::cerr << USAGE;
            return 2;
        }
        Options options = parse_options(argc, argv);
        if (!options.bist.empty())
            return bist_run(options.bist, options.model, options.set == "sa" ? TestSet::stuck : TestSet::transition,
                            options.threads, options.out);
        if (!options.check_patterns.empty()) return check_patterns(options);
        if (!options.check_faults.empty()) return check_faults(options);
        return run(options);
    } catch (const std::exception& error) {
        std::cerr << "atpg: FAIL " << error.what() << std::endl;
        return 1;
    }
}
