// ============================================================================
// atpg.h : test generator and fault simulator declarations
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

namespace atpg {

struct Error : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// ----------------------------------------------------------------------------
// Three-valued words
// ----------------------------------------------------------------------------

// c0 and c1 hold "can be 0" and "can be 1" for 64 patterns, so X is both
struct W2 {
    uint64_t c0, c1;
    bool operator==(const W2& other) const { return c0 == other.c0 && c1 == other.c1; }
    bool operator!=(const W2& other) const { return !(*this == other); }
};

constexpr uint64_t ALL = ~0ull;
inline W2 w_zero() { return {ALL, 0}; }
inline W2 w_one() { return {0, ALL}; }
inline W2 w_x() { return {ALL, ALL}; }
inline W2 w_const(int value) { return value ? w_one() : w_zero(); }
inline W2 w_bits(uint64_t ones) { return {~ones, ones}; }
inline W2 w_not(W2 a) { return {a.c1, a.c0}; }
inline W2 w_and(W2 a, W2 b) { return {a.c0 | b.c0, a.c1 & b.c1}; }
inline W2 w_or(W2 a, W2 b) { return {a.c0 & b.c0, a.c1 | b.c1}; }
inline W2 w_xor(W2 a, W2 b) { return {(a.c0 & b.c0) | (a.c1 & b.c1), (a.c1 & b.c0) | (a.c0 & b.c1)}; }
// select ? a : b, exact where a and b agree
inline W2 w_mux(W2 select, W2 a, W2 b) {
    return {(select.c1 & a.c0) | (select.c0 & b.c0), (select.c1 & a.c1) | (select.c0 & b.c1)};
}
inline uint64_t w_known(W2 a) { return a.c0 ^ a.c1; }

// ----------------------------------------------------------------------------
// Model
// ----------------------------------------------------------------------------

enum class Kind : uint8_t { comb, tie0, tie1, sdff, dff, latch, icg, ram };

enum RpnCode : uint8_t { RPN_IN, RPN_ZERO, RPN_ONE, RPN_NOT, RPN_AND, RPN_OR, RPN_XOR };

struct RpnOp {
    uint8_t code;
    uint8_t input;
};

// Pin slots of the sequential kinds, in the order of the model's type lines
constexpr int SDFF_D = 0, SDFF_SE = 1, SDFF_SI = 2, SDFF_CLK = 3;
constexpr int DFF_D = 0, DFF_CLK = 1, DFF_SETN = 2, DFF_RESETN = 3;
constexpr int LATCH_D = 0, LATCH_CLK = 1;
constexpr int ICG_ENA = 0, ICG_SE = 1, ICG_CLK = 2;

struct CellType {
    std::string library;
    Kind kind = Kind::comb;
    int inputs = 0;
    int outputs = 0;
    std::vector<std::string> pins;
    std::vector<std::vector<RpnOp>> functions;
    bool inverted = false;
    // single-output comb cells: output value forced by input k at value c, else -1
    std::vector<std::array<int8_t, 2>> forced;
    // one-input comb cells: 0 buffer, 1 inverter, else -1
    int buffer = -1;
};

struct Instance {
    int type = 0;
    int unit = 0;
    std::string name;
    std::vector<int> in, out;
};

struct Chain {
    int scan_in = -1;
    int scan_out = -1;
    std::vector<int> cells;
    std::vector<uint8_t> inv_in, inv_out;
};

struct Model {
    std::string name;
    std::vector<CellType> types;
    std::vector<std::string> net_names;
    std::vector<int> pi_nets, po_nets;
    std::vector<std::string> pi_names, po_names;
    std::vector<Instance> instances;
    std::vector<std::string> units;
    std::vector<Chain> chains;
};

Model read_model(const std::string& path);
W2 eval_function(const std::vector<RpnOp>& function, const W2* inputs);

// ----------------------------------------------------------------------------
// Test protocol
// ----------------------------------------------------------------------------

enum class TestSet : uint8_t { stuck, transition };

struct Protocol {
    std::string clock;
    int clock_pi = -1;
    std::vector<uint8_t> masked;  // per model PO
    // per model PI: -1 free, 0 or 1 held in capture; shift value 2 = X
    std::vector<int8_t> capture, shift;
    // per model PI: takes a second value at the launch pulse (transition set)
    std::vector<uint8_t> launch;
    std::vector<std::string> notes;
};

Protocol read_protocol(const std::string& path, const Model& model, TestSet set);

// ----------------------------------------------------------------------------
// Evaluation graph
// ----------------------------------------------------------------------------

enum class Op : uint8_t { source, gate, latch, icg_data, pass, icg_pass, capture, probe };

enum class Source : uint8_t { none, pi, state, ram, tie0, tie1, floating, one, zero };

struct Node {
    Op op = Op::source;
    Source source = Source::none;
    int instance = -1;
    int index = 0;     // output of a gate, clock slot of a pass, PI index
    int level = 0;
    int first = 0;     // inputs in Graph::inputs
    int count = 0;
};

struct Graph {
    std::vector<Node> nodes;
    std::vector<int> inputs;
    std::vector<int> fanout_first, fanouts;
    std::vector<int> order;            // non-source nodes by level
    int levels = 0;
    int one = -1, zero = -1, floating = -1;
    std::vector<int> pass_of;          // per net: pass node of a clock net, else -1
    std::vector<int> capture_of;       // per instance: capture node of a flop
    std::vector<int> state_of;         // per instance: state node of a flop (its output net if any)
    std::vector<std::vector<int>> readers;  // per instance: its nodes that read its pins
    std::vector<int> clock_pin;        // per instance: input pin on the clock, else -1
    std::vector<uint8_t> clock_net;    // per net
    std::vector<int> ram_probes;       // one probe node per connected RAM input pin
    std::vector<int> scan_flops;       // in chain order
    std::vector<int> chain_of, position_of;  // per instance, -1 off the chains
    std::vector<int> flops;            // every sdff and dff
    std::vector<int> dff_flops;
    std::vector<uint8_t> reached;      // per instance: its clock pin is on the clock network
};

Graph build_graph(const Model& model, const Protocol& protocol, std::vector<std::string>& report);

// slot of input pin `pin` of `instance` in the inputs of `node`, -1 if it does not read it
int reader_slot(const Model& model, const Graph& graph, int node, int pin);
W2 eval_node(const Model& model, const Graph& graph, int node, const W2* inputs);

// ----------------------------------------------------------------------------
// Test context
// ----------------------------------------------------------------------------

enum class RamMode : uint8_t { x, ideal };

struct Context {
    const Model* model = nullptr;
    const Graph* graph = nullptr;
    const Protocol* protocol = nullptr;
    TestSet set = TestSet::stuck;
    RamMode ram = RamMode::x;
    std::vector<int> controls;          // nodes set by a pattern: scan flops, free PIs, launch PIs, ideal RAM outputs
    std::vector<int> control_of;        // per node, -1 if none
    std::vector<uint8_t> second_frame;  // per control: the value of a launch PI after the launch pulse
    std::vector<int> launch_of;         // per node: control of its value after the launch pulse, -1 if none
    std::vector<int> free_pis;          // model PI indices
    std::vector<int> launch_pis;        // model PI indices
    std::vector<W2> after_load;         // per dff instance index in graph.dff_flops
    std::vector<W2> held;               // per node: static value with the held pins, X otherwise
    std::vector<int> observe;           // observed nodes: scan captures, measured POs, ideal RAM pins
    std::vector<uint8_t> observed;      // per node
    std::vector<uint8_t> po_measured;   // per model PO
};

Context make_context(const Model& model, const Graph& graph, const Protocol& protocol, TestSet set,
                     RamMode ram, std::vector<std::string>& report);

// the same test with some constraints lifted (Release bits): more inputs
// set by the pattern and more observe points, for witnesses of testability
Context release_context(const Context& base, uint32_t released);

// ----------------------------------------------------------------------------
// Patterns
// ----------------------------------------------------------------------------

struct Block {
    int count = 0;
    std::vector<uint64_t> words;  // one per control
};

struct GoodValues {
    std::vector<W2> frame1, frame2;   // frame2 only for transition faults
    const std::vector<W2>& last() const { return frame2.empty() ? frame1 : frame2; }
};

void simulate_good(const Context& context, const Block& block, GoodValues& good);
uint64_t block_mask(int count);

// ----------------------------------------------------------------------------
// Faults
// ----------------------------------------------------------------------------

// DB: out of reach of scan, detected by the at-speed BIST run
enum Class : uint8_t { DT, PT, UD, AU, ND, DB, CLASS_COUNT };

enum Cause : uint8_t {
    C_SIM, C_SAT, C_CHAIN, C_TIED, C_BLOCKED, C_UNUSED, C_REDUNDANT, C_RAM_X, C_NONSCAN_X,
    C_HELD_PIN, C_PI_LAUNCH, C_RAM_IN, C_PO, C_CLOCK, C_FLOATING, C_ABORTED, C_NOT_RUN,
    C_SHIFT, C_BIST, C_LAUNCH, C_COUNT
};

const char* class_name(int value);
const char* cause_name(int value);
int cause_from_name(const std::string& name);
int class_from_name(const std::string& name);

struct Fault {
    int instance;
    uint16_t pin;
    uint8_t type;     // sa0 sa1, or str stf
    uint8_t fault_class = ND;
    uint8_t cause = C_NOT_RUN;
    int rep = -1;
    int pattern = -1;
};

// A stuck-at on the shift path between a chain cell and the next one: every
// bit that leaves the cells up to `position` passes it in the unload
struct ChainPoint {
    int chain, position;
    uint8_t parity;  // from the output of the cell at `position` to the point
    uint8_t held;    // lockup latch held closed: the bits take one unknown value
    uint8_t value;
};

struct FaultList {
    std::vector<Fault> faults;
    std::vector<int> pin_base;  // per instance: its pins in pin_fault
    std::vector<int> pin_fault; // sa0 (or str) fault of each pin, -1 for an absent pin
    int at(int instance, int pin, int type) const {
        int f = pin_fault[pin_base[instance] + pin];
        return f < 0 ? -1 : f + type;
    }
    std::vector<int> reps;   // representative fault indices
    std::vector<int> members_first, members;  // per rep index: its class, rep first
    std::vector<ChainPoint> chain_points;
    std::vector<int> chain_point;  // per fault, -1 if none
};

FaultList make_faults(const Model& model, TestSet set);
void collapse(const Model& model, const Graph& graph, TestSet set, FaultList& list);
void classify_structure(const Context& context, FaultList& list, std::vector<std::string>& report);
const char* type_name(TestSet set, int type);
// faults that no pattern can detect by structure, with the constraints in `released` lifted
std::vector<uint8_t> screen_untestable(const Context& context, const FaultList& list, const std::vector<int>& faults,
                                       uint32_t released);

// Nodes that a fault changes directly
struct Action {
    int node;
    int slot;          // -1: the node's value itself, else the input slot overridden
    bool forced_zero;  // clock edge cut by a stuck-at on the clock network
};
void fault_actions(const Context& context, const Fault& fault, std::vector<Action>& actions);

// ----------------------------------------------------------------------------
// Fault simulation
// ----------------------------------------------------------------------------

struct SimResult {
    uint64_t detected = 0;
    uint64_t possible = 0;
};

class FaultSimulator {
public:
    explicit FaultSimulator(const Context& context);
    SimResult run(const Fault& fault, const GoodValues& good, uint64_t mask);

private:
    const Context& context_;
    std::vector<W2> value_;
    std::vector<uint32_t> set_, scheduled_, forced_;
    std::vector<std::vector<int>> buckets_;
    std::vector<Action> actions_;
    uint32_t stamp_ = 0;
    W2 value(int node, const GoodValues& good) const;
    W2 site_value(int net_node, const Fault& fault, const GoodValues& good) const;
};

// ----------------------------------------------------------------------------
// Deterministic generation
// ----------------------------------------------------------------------------

// Constraints that the UNSAT classification releases one after another
enum Release : uint32_t {
    R_RAM_X = 1, R_NONSCAN_X = 2, R_HELD_PIN = 4, R_PI_LAUNCH = 8, R_RAM_IN = 16, R_PO = 32, R_CLOCK = 64,
    R_FLOAT = 128, R_LAUNCH_STATE = 256, R_ALL = 511
};

enum class Verdict : uint8_t { sat, unsat, aborted };

struct Cube {
    std::vector<std::pair<int, uint8_t>> values;  // control index, value
};

struct SatStats {
    long solves = 0, sat = 0, unsat = 0, aborted = 0;
};

class SatEngine {
public:
    SatEngine(const Context& context, unsigned conflicts);
    ~SatEngine();
    // solve for a test of `fault` under the released constraints; on SAT
    // `cube` gets the controls that the test assigns, within `fixed`
    Verdict solve(const Fault& fault, uint32_t released, const Cube* fixed, Cube* cube, unsigned conflicts);
    // constraints that the fault's problem depends on, so releasing others changes nothing
    // with `controls`, also the pattern inputs that the problem reads
    uint32_t relevant(const Fault& fault, std::vector<int>* controls = nullptr);
    // a new solver context, so that results do not depend on earlier problems
    void fresh();
    // problems past this many encoded nodes count as aborted
    void set_limit(long nodes);
    SatStats stats;

private:
    struct Impl;
    Impl* impl_;
};

// ----------------------------------------------------------------------------
// Sequential simulation: chain test and BIST run
// ----------------------------------------------------------------------------

// A fault in some lanes of a sequential simulation
struct Injection {
    int node;
    int slot;          // -1: the node's value
    bool forced_zero;  // clock edge cut
    uint8_t type;
    uint64_t lanes;
    W2 previous;       // value driven in the cycle before, for transition faults
};

// One RAM macro: write on ce and we, read into the output register on ce
// without we, at the clock edge, as the project's SRAM models do
struct RamUnit {
    int instance;
    int clock_probe = -1, enable_probe = -1, write_probe = -1;
    std::vector<int> address_probes, data_probes, outputs;
    std::vector<W2> memory, read;
};

class Sequencer {
public:
    // `rams`: simulate the macros, else their outputs stay unknown
    Sequencer(const Context& context, bool rams);
    void clear();
    void inject(const std::vector<Injection>& injections);
    // one clock cycle: sources set from `pis` and the state, then the edge
    void cycle(const std::vector<W2>& pis);
    const std::vector<W2>& values() const { return value_; }
    W2 state(int instance) const { return value_[context_.graph->capture_of[instance]]; }

private:
    const Context& context_;
    bool rams_;
    std::vector<W2> value_, held_;
    std::vector<RamUnit> units_;
    std::vector<Injection> injections_;
    std::vector<int> first_, order_;   // per node: injections, in node order
};

std::vector<RamUnit> find_rams(const Model& model, const Graph& graph);

// Chain test at the start of a pattern set: two loads of 0011 in every chain,
// the second unloading the first. Detected faults of `candidates` (reps) are
// marked in `detected`.
struct ChainTestResult {
    long eligible = 0, detected = 0, points = 0;
    int cycles = 0;
};
ChainTestResult chain_test(const Context& context, const FaultList& list, const std::vector<int>& candidates,
                           std::vector<uint8_t>& detected, int threads);
std::string chain_test_load(const Model& model, int chain);

// The BIST run of one partition, and its verdicts taken into a flat fault
// list (per fault: 0 not simulated, 1 detected, 2 not detected)
std::vector<uint8_t> bist_eligible(const Model& model, const Graph& graph, const FaultList& list, TestSet set);
int bist_run(const std::string& plan, const std::string& model, TestSet set, int threads, const std::string& out);
std::vector<uint8_t> read_bist_credit(const std::string& path, const Context& context, const FaultList& list);

// ----------------------------------------------------------------------------
// Pattern and fault files
// ----------------------------------------------------------------------------

struct PatternSet {
    std::vector<Block> blocks;
    int count() const;
};

void write_patterns(const std::string& path, const Context& context, const PatternSet& patterns);
PatternSet read_patterns(const std::string& path, const Context& context, std::vector<std::string>& expected);
std::vector<std::string> expected_lines(const Context& context, int bit, const GoodValues& good);
void write_faults(const std::string& path, const Context& context, const FaultList& list);
FaultList read_faults(const std::string& path, const Context& context);

// ----------------------------------------------------------------------------
// Utilities
// ----------------------------------------------------------------------------

uint64_t mix64(uint64_t value);
uint64_t random_word(uint64_t seed, uint64_t stream, uint64_t block, uint64_t index);
std::vector<std::string> split(const std::string& line);
int to_int(const std::string& text, const std::string& where);

}  // namespace atpg
