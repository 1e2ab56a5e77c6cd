// Stuck-at fault simulation engine

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

typedef uint64_t word;
static const word ALL = ~0ULL;

enum Kind { GATE = 0, COPY = 1, LATCH = 2 };
enum Role { CLOCK = 0, FREE = 1, HELD = 2, SCAN_ENABLE = 3, SCAN_IN = 4 };
enum Status {
  UNTRIED = 0, DETECTED = 1, POSSIBLE = 2, TIED = 3, UNUSED = 4, REDUNDANT = 5,
  HELD_BLOCKED = 6, SHADOW = 7, ABORTED = 8, SHIFT_PATH = 9, NOT_DETECTED = 10
};

// Chain test detections that rest on a rule rather than one simulation
enum Rule { RULE_NONE = 0, RULE_POWER_UP = 1, RULE_FORCED_RESET = 2, RULE_FORCED_LOAD_END = 3 };

// Two rails a net: one holds the lanes that are surely 1, zero those surely 0
struct Value {
  word one, zero;
};

static inline Value constant(int v) { return v ? Value{ALL, 0} : Value{0, ALL}; }
static inline Value unknown() { return Value{0, 0}; }
static inline bool same(const Value &a, const Value &b) { return a.one == b.one && a.zero == b.zero; }

struct Cube {
  uint32_t mask, value;
};

struct Function {
  int inputs;
  std::vector<Cube> ones, zeros;
};

struct Gate {
  int kind, function, out;
  std::vector<int> ins;
};

struct Flop {
  // Pins, -1 when the cell has none
  int d, si, se, clk, setn, resetn, qn;
  int chain;
};

struct Input {
  int net, role, shift, capture;
};

struct Fault {
  int net, value;
};

struct Sink {
  int kind;  // 0 scan flop, 1 output
  int index;
};

// Model

static int nets = 0;
static std::vector<Function> functions;
static std::vector<Gate> gates;
static std::vector<Flop> flops;      // chain flops first, then the others
static int chained = 0;
static std::vector<int> x_sources;
static std::vector<Input> inputs;
static std::vector<int> outputs;
static std::vector<Fault> faults;
static std::vector<std::pair<int, int>> macro_pins;  // macro number, input net
static std::vector<std::vector<int>> macro_outputs;
static int threads = 1;

// Derived

static std::vector<int> driver;          // gate that drives each net, -1 for a source
static std::vector<int> level;
static std::vector<std::vector<int>> fanout_gates;
static std::vector<std::vector<Sink>> sinks;
static std::vector<char> clock_cone;     // gate is evaluated again with the clock high
static std::vector<char> net_in_clock;   // net differs between the two phases
static std::vector<int> clock_gates;     // topological
static std::vector<Value> other_state;   // state of non-chain flops at capture
static std::vector<std::vector<int>> other_cone;  // non-chain flops behind each net
static std::vector<int> status;
static std::vector<int> first_pattern;
static std::vector<char> shift_path;
static std::vector<int> chain_rule;      // rule that credited a chain test detection
static int clock_net = -1;
static int max_level = 0;
static std::vector<int> free_inputs;     // indices into inputs driven by a pattern

// Evaluation

static inline Value evaluate(const Function &f, const Value *in) {
  Value out{0, 0};
  for (const Cube &c : f.ones) {
    word term = ALL;
    for (int i = 0; i < f.inputs && term; i++)
      if (c.mask >> i & 1) term &= (c.value >> i & 1) ? in[i].one : in[i].zero;
    out.one |= term;
  }
  for (const Cube &c : f.zeros) {
    word term = ALL;
    for (int i = 0; i < f.inputs && term; i++)
      if (c.mask >> i & 1) term &= (c.value >> i & 1) ? in[i].one : in[i].zero;
    out.zero |= term;
  }
  return out;
}

static inline Value latch(const Value &clk, const Value &ena, const Value &se) {
  // Transparent while the clock is low, unknown otherwise
  Value enable{ena.one | se.one, ena.zero & se.zero};
  return Value{clk.zero & enable.one, clk.zero & enable.zero};
}

static inline Value mux(const Value &select, const Value &high, const Value &low) {
  return Value{(select.one & high.one) | (select.zero & low.one) | (high.one & low.one),
               (select.one & high.zero) | (select.zero & low.zero) | (high.zero & low.zero)};
}

static inline Value next_state(const Flop &f, const Value *p0, const Value *p1, const Value &state) {
  Value data = f.si >= 0 ? mux(p0[f.se], p0[f.si], p0[f.d]) : p0[f.d];
  Value clk0 = p0[f.clk], clk1 = p1[f.clk];
  Value edge{clk0.zero & clk1.one, clk0.one | clk1.zero};
  Value next = mux(edge, data, state);
  // Asynchronous set wins over reset, as the cell's clear_preset_var says
  if (f.setn >= 0 && f.resetn >= 0) {
    Value setn = p0[f.setn], resetn = p0[f.resetn];
    Value reset_value = mux(resetn, next, constant(0));
    next = mux(setn, reset_value, constant(1));
  }
  return next;
}

static inline Value gate_value(const Gate &g, const Value *plane) {
  if (g.kind == COPY) return plane[g.ins[0]];
  if (g.kind == LATCH) return latch(plane[g.ins[0]], plane[g.ins[1]], plane[g.ins[2]]);
  Value in[16];
  for (size_t i = 0; i < g.ins.size(); i++) in[i] = plane[g.ins[i]];
  return evaluate(functions[g.function], in);
}

// Loading

extern "C" int engine_load(const char *path) {
  std::ifstream file(path);
  if (!file) return -1;
  std::string tag;
  int count;
  functions.clear(); gates.clear(); flops.clear(); x_sources.clear(); inputs.clear();
  outputs.clear(); faults.clear(); macro_pins.clear(); macro_outputs.clear();
  while (file >> tag >> count) {
    if (tag == "nets") {
      nets = count;
    } else if (tag == "functions") {
      functions.resize(count);
      for (auto &f : functions) {
        int ones, zeros;
        file >> f.inputs >> ones;
        f.ones.resize(ones);
        for (auto &c : f.ones) file >> c.mask >> c.value;
        file >> zeros;
        f.zeros.resize(zeros);
        for (auto &c : f.zeros) file >> c.mask >> c.value;
      }
    } else if (tag == "gates") {
      gates.resize(count);
      for (auto &g : gates) {
        int n;
        file >> g.kind >> g.function >> g.out >> n;
        g.ins.resize(n);
        for (auto &i : g.ins) file >> i;
      }
    } else if (tag == "flops") {
      flops.resize(count);
      for (auto &f : flops) file >> f.chain >> f.d >> f.si >> f.se >> f.clk >> f.setn >> f.resetn >> f.qn;
    } else if (tag == "chained") {
      chained = count;
    } else if (tag == "x") {
      x_sources.resize(count);
      for (auto &x : x_sources) file >> x;
    } else if (tag == "inputs") {
      inputs.resize(count);
      for (auto &i : inputs) file >> i.net >> i.role >> i.shift >> i.capture;
    } else if (tag == "outputs") {
      outputs.resize(count);
      for (auto &o : outputs) file >> o;
    } else if (tag == "macros") {
      macro_outputs.resize(count);
      for (auto &m : macro_outputs) {
        int n;
        file >> n;
        m.resize(n);
        for (auto &o : m) file >> o;
      }
    } else if (tag == "macro_pins") {
      macro_pins.resize(count);
      for (auto &p : macro_pins) file >> p.first >> p.second;
    } else if (tag == "faults") {
      faults.resize(count);
      for (auto &f : faults) file >> f.net >> f.value;
    } else {
      return -2;
    }
  }
  return 0;
}

extern "C" void engine_threads(int count) { threads = count > 0 ? count : 1; }

// Good machine of a batch: both phases, each flop's next state

struct Batch {
  std::vector<Value> p0, p1;
  std::vector<Value> next;   // chain flops
  int lanes = 0;
};

static void set_sources(std::vector<Value> &p0, const uint8_t *patterns, int lanes, int stride) {
  for (int n = 0; n < nets; n++) p0[n] = unknown();
  for (int x : x_sources) p0[x] = unknown();
  for (const Input &in : inputs) {
    if (in.role == CLOCK) p0[in.net] = constant(0);
    else if (in.role == HELD) p0[in.net] = constant(in.capture);
    else if (in.role == SCAN_ENABLE) p0[in.net] = constant(0);
    else if (in.role == SCAN_IN) p0[in.net] = constant(0);
  }
  // Pattern bits: chain flop states, then free inputs
  for (int f = 0; f < chained; f++) {
    word ones = 0;
    for (int l = 0; l < lanes; l++) if (patterns[(size_t)l * stride + f]) ones |= 1ULL << l;
    // QN holds the complement of the state
    p0[flops[f].qn] = Value{~ones, ones};
  }
  for (size_t k = 0; k < free_inputs.size(); k++) {
    word ones = 0;
    for (int l = 0; l < lanes; l++) if (patterns[(size_t)l * stride + chained + k]) ones |= 1ULL << l;
    p0[inputs[free_inputs[k]].net] = Value{ones, ~ones};
  }
  for (size_t f = chained; f < flops.size(); f++) {
    const Value &s = other_state[f - chained];
    p0[flops[f].qn] = Value{s.zero, s.one};
  }
}

static void good_batch(Batch &b, const uint8_t *patterns, int lanes, int stride) {
  b.lanes = lanes;
  b.p0.assign(nets, unknown());
  set_sources(b.p0, patterns, lanes, stride);
  for (const Gate &g : gates) b.p0[g.out] = gate_value(g, b.p0.data());
  b.p1 = b.p0;
  b.p1[clock_net] = constant(1);
  for (int gi : clock_gates) b.p1[gates[gi].out] = gate_value(gates[gi], b.p1.data());
  b.next.resize(chained);
  for (int f = 0; f < chained; f++) {
    Value q = b.p0[flops[f].qn];
    b.next[f] = next_state(flops[f], b.p0.data(), b.p1.data(), Value{q.zero, q.one});
  }
}

// Preparation

static void fanin_closure(std::vector<char> &mark, std::vector<int> start) {
  while (!start.empty()) {
    int n = start.back();
    start.pop_back();
    if (n < 0 || mark[n]) continue;
    mark[n] = 1;
    if (driver[n] >= 0)
      for (int i : gates[driver[n]].ins) start.push_back(i);
  }
}

extern "C" int engine_prepare() {
  driver.assign(nets, -1);
  level.assign(nets, 0);
  fanout_gates.assign(nets, {});
  sinks.assign(nets, {});
  for (size_t gi = 0; gi < gates.size(); gi++) {
    Gate &g = gates[gi];
    if (driver[g.out] >= 0) return -1;
    driver[g.out] = gi;
    int l = 0;
    for (int i : g.ins) {
      if (driver[i] < 0 && level[i] != 0) return -2;
      l = std::max(l, level[i] + 1);
      fanout_gates[i].push_back(gi);
    }
    level[g.out] = l;
    max_level = std::max(max_level, l);
  }
  for (int f = 0; f < chained; f++)
    for (int pin : {flops[f].d, flops[f].si, flops[f].se, flops[f].clk})
      if (pin >= 0) sinks[pin].push_back(Sink{0, f});
  for (size_t o = 0; o < outputs.size(); o++) sinks[outputs[o]].push_back(Sink{1, (int)o});
  for (auto &s : sinks) {
    std::sort(s.begin(), s.end(), [](const Sink &a, const Sink &b) { return a.kind != b.kind ? a.kind < b.kind : a.index < b.index; });
    s.erase(std::unique(s.begin(), s.end(), [](const Sink &a, const Sink &b) { return a.kind == b.kind && a.index == b.index; }), s.end());
  }

  // Gates that see the clock rise, latches excluded since they hold
  free_inputs.clear();
  for (size_t i = 0; i < inputs.size(); i++) {
    if (inputs[i].role == CLOCK) clock_net = inputs[i].net;
    if (inputs[i].role == FREE) free_inputs.push_back(i);
  }
  if (clock_net < 0) return -3;
  net_in_clock.assign(nets, 0);
  clock_cone.assign(gates.size(), 0);
  clock_gates.clear();
  net_in_clock[clock_net] = 1;
  for (size_t gi = 0; gi < gates.size(); gi++) {
    const Gate &g = gates[gi];
    if (g.kind == LATCH) continue;
    for (int i : g.ins)
      if (net_in_clock[i]) { clock_cone[gi] = 1; break; }
    if (clock_cone[gi]) { net_in_clock[g.out] = 1; clock_gates.push_back(gi); }
  }

  // State of the other flops after a few shift cycles from unknown
  std::vector<Value> p0(nets), p1;
  std::vector<Value> state(flops.size() - chained, unknown());
  other_state = state;
  for (int cycle = 0; cycle < 8; cycle++) {
    for (int n = 0; n < nets; n++) p0[n] = unknown();
    for (const Input &in : inputs) {
      if (in.role == CLOCK) p0[in.net] = constant(0);
      else if (in.role == HELD || in.role == FREE) p0[in.net] = constant(in.shift);
      else if (in.role == SCAN_ENABLE) p0[in.net] = constant(1);
    }
    for (size_t f = chained; f < flops.size(); f++) p0[flops[f].qn] = Value{state[f - chained].zero, state[f - chained].one};
    for (const Gate &g : gates) p0[g.out] = gate_value(g, p0.data());
    p1 = p0;
    p1[clock_net] = constant(1);
    for (int gi : clock_gates) p1[gates[gi].out] = gate_value(gates[gi], p1.data());
    for (size_t f = chained; f < flops.size(); f++)
      state[f - chained] = next_state(flops[f], p0.data(), p1.data(), state[f - chained]);
  }
  // Keep only what all lanes agree on
  for (auto &s : state) {
    s.one = s.one == ALL ? ALL : 0;
    s.zero = s.zero == ALL ? ALL : 0;
  }
  other_state = state;

  // Non-chain flops whose inputs a net reaches
  other_cone.assign(nets, {});
  for (size_t f = chained; f < flops.size(); f++) {
    std::vector<char> mark(nets, 0);
    fanin_closure(mark, {flops[f].d, flops[f].si, flops[f].se, flops[f].clk, flops[f].setn, flops[f].resetn});
    for (int n = 0; n < nets; n++) if (mark[n]) other_cone[n].push_back(f);
  }

  status.assign(faults.size(), UNTRIED);
  first_pattern.assign(faults.size(), -1);
  shift_path.assign(faults.size(), 0);
  chain_rule.assign(faults.size(), RULE_NONE);
  return 0;
}

// Shift path marking from the caller's list of sink nets

extern "C" int engine_mark_shift_path(const int *sink_nets, int count) {
  std::vector<char> mark(nets, 0);
  std::vector<int> pending(sink_nets, sink_nets + count);
  while (!pending.empty()) {
    int n = pending.back();
    pending.pop_back();
    if (n < 0 || mark[n]) continue;
    mark[n] = 1;
    int gi = driver[n];
    if (gi < 0) continue;
    const Gate &g = gates[gi];
    if (g.kind == LATCH) {
      // The enable matters only once the test enable is stuck
      pending.push_back(g.ins[0]);
      pending.push_back(g.ins[2]);
    } else {
      for (int i : g.ins) pending.push_back(i);
    }
  }
  // A fault that leaves its net at the value it has in shift anyway is judged
  // by capture, like a scan enable stuck at 1
  std::vector<Value> shift_value(nets, unknown());
  for (const Input &in : inputs) {
    if (in.role == SCAN_ENABLE) shift_value[in.net] = constant(1);
    else if (in.role == HELD || in.role == FREE) shift_value[in.net] = constant(in.shift);
  }
  for (const Gate &g : gates) shift_value[g.out] = gate_value(g, shift_value.data());
  int found = 0;
  for (size_t k = 0; k < faults.size(); k++) {
    if (!mark[faults[k].net] || status[k] != UNTRIED) continue;
    const Value &v = shift_value[faults[k].net];
    if ((faults[k].value && v.one == ALL) || (!faults[k].value && v.zero == ALL)) continue;
    shift_path[k] = 1;
    status[k] = SHIFT_PATH;
    found++;
  }
  return found;
}

// Structural classes: tied by tie cells, and unused

extern "C" int engine_structural(int *tied_count, int *unused_count, int *held_count) {
  // Nets with a path to a chain flop or an output, through macros and
  // non-chain flops too
  std::vector<char> live(nets, 0);
  std::vector<int> pending;
  for (int f = 0; f < chained; f++)
    for (int pin : {flops[f].d, flops[f].si, flops[f].se, flops[f].clk}) pending.push_back(pin);
  for (int o : outputs) pending.push_back(o);
  std::vector<std::vector<int>> through(nets);
  for (size_t f = chained; f < flops.size(); f++)
    for (int pin : {flops[f].d, flops[f].si, flops[f].se, flops[f].clk, flops[f].setn, flops[f].resetn})
      if (pin >= 0) through[flops[f].qn].push_back(pin);
  for (auto &p : macro_pins)
    for (int o : macro_outputs[p.first]) through[o].push_back(p.second);
  while (!pending.empty()) {
    int n = pending.back();
    pending.pop_back();
    if (n < 0 || live[n]) continue;
    live[n] = 1;
    if (driver[n] >= 0) for (int i : gates[driver[n]].ins) pending.push_back(i);
    for (int i : through[n]) pending.push_back(i);
  }
  int unused = 0;
  for (size_t k = 0; k < faults.size(); k++)
    if (!live[faults[k].net]) { status[k] = UNUSED; unused++; }

  // Tied by tie cells alone, then held at the stuck value by the protocol
  std::vector<Value> tie(nets, unknown());
  for (const Gate &g : gates) tie[g.out] = gate_value(g, tie.data());
  std::vector<Value> held(nets, unknown());
  for (const Input &in : inputs) if (in.role == HELD) held[in.net] = constant(in.capture);
  for (size_t f = chained; f < flops.size(); f++) {
    // Non-chain flops keep the state that the shift leaves them in
    const Value &s = other_state[f - chained];
    held[flops[f].qn] = Value{s.zero, s.one};
  }
  for (const Gate &g : gates) held[g.out] = gate_value(g, held.data());
  int tied = 0, blocked = 0;
  for (size_t k = 0; k < faults.size(); k++) {
    if (status[k] != UNTRIED) continue;
    const Value &v = tie[faults[k].net];
    const Value &h = held[faults[k].net];
    if ((faults[k].value && v.one == ALL) || (!faults[k].value && v.zero == ALL)) { status[k] = TIED; tied++; }
    else if ((faults[k].value && h.one == ALL) || (!faults[k].value && h.zero == ALL)) { status[k] = HELD_BLOCKED; blocked++; }
  }
  *tied_count = tied;
  *unused_count = unused;
  *held_count = blocked;
  return 0;
}

// Fault simulation of one batch, event driven from the fault site

struct Worker {
  std::vector<Value> f0, f1;
  std::vector<int> stamp0, stamp1;
  std::vector<int> queued;
  std::vector<std::vector<int>> buckets;
  std::vector<int> touched0, touched1;
  int current = 0;
  int pinned = -1;

  void init() {
    f0.assign(nets, unknown()); f1.assign(nets, unknown());
    stamp0.assign(nets, 0); stamp1.assign(nets, 0);
    queued.assign(gates.size(), 0);
    buckets.assign(max_level + 2, {});
  }
};

static inline const Value &read0(const Worker &w, const Batch &b, int n) {
  return w.stamp0[n] == w.current ? w.f0[n] : b.p0[n];
}

static inline const Value &read1(const Worker &w, const Batch &b, int n) {
  if (w.stamp1[n] == w.current) return w.f1[n];
  if (net_in_clock[n]) return b.p1[n];
  return read0(w, b, n);
}

static void propagate(Worker &w, const Batch &b, bool phase1) {
  for (int l = 0; l <= max_level + 1; l++) {
    auto &bucket = w.buckets[l];
    for (size_t k = 0; k < bucket.size(); k++) {
      int gi = bucket[k];
      const Gate &g = gates[gi];
      if (phase1 && !clock_cone[gi]) continue;
      Value in[16];
      Value out;
      if (g.kind == COPY) {
        out = phase1 ? read1(w, b, g.ins[0]) : read0(w, b, g.ins[0]);
      } else if (g.kind == LATCH) {
        out = latch(read0(w, b, g.ins[0]), read0(w, b, g.ins[1]), read0(w, b, g.ins[2]));
      } else {
        for (size_t i = 0; i < g.ins.size(); i++) in[i] = phase1 ? read1(w, b, g.ins[i]) : read0(w, b, g.ins[i]);
        out = evaluate(functions[g.function], in);
      }
      int n = g.out;
      if (n == w.pinned) continue;
      const Value &good = phase1 ? (net_in_clock[n] ? b.p1[n] : b.p0[n]) : b.p0[n];
      if (same(out, good)) {
        if (phase1) { if (w.stamp1[n] == w.current) w.f1[n] = out; }
        else if (w.stamp0[n] == w.current) w.f0[n] = out;
        continue;
      }
      if (phase1) { w.f1[n] = out; if (w.stamp1[n] != w.current) { w.stamp1[n] = w.current; w.touched1.push_back(n); } }
      else { w.f0[n] = out; if (w.stamp0[n] != w.current) { w.stamp0[n] = w.current; w.touched0.push_back(n); } }
      for (int next : fanout_gates[n]) {
        if (phase1 && !clock_cone[next]) continue;
        int key = phase1 ? -w.current : w.current;
        if (w.queued[next] != key) { w.queued[next] = key; w.buckets[level[gates[next].out]].push_back(next); }
      }
    }
    bucket.clear();
  }
}

struct Outcome {
  word detected, possible;
};

static Outcome simulate_fault(Worker &w, const Batch &b, const Fault &fault) {
  Outcome result{0, 0};
  word lanes = b.lanes == 64 ? ALL : ((1ULL << b.lanes) - 1);
  w.current++;
  int stamp = w.current;
  w.touched0.clear();
  w.touched1.clear();
  Value stuck = constant(fault.value);
  int n = fault.net;
  w.pinned = n;

  // Pin the site in both phases
  auto schedule = [&](int net, bool phase1) {
    for (int next : fanout_gates[net]) {
      if (phase1 && !clock_cone[next]) continue;
      int key = phase1 ? -stamp : stamp;
      if (w.queued[next] != key) { w.queued[next] = key; w.buckets[level[gates[next].out]].push_back(next); }
    }
  };
  bool any = false;
  if (!same(stuck, b.p0[n])) {
    w.f0[n] = stuck; w.stamp0[n] = stamp; w.touched0.push_back(n); any = true;
    schedule(n, false);
  }
  // Non-chain flops behind the site lose their state
  for (int f : other_cone[n]) {
    int q = flops[f].qn;
    const Value &good = b.p0[q];
    if (good.one == 0 && good.zero == 0) continue;
    if (q == n) continue;
    w.f0[q] = unknown(); w.stamp0[q] = stamp; w.touched0.push_back(q); any = true;
    schedule(q, false);
  }
  if (!any && !(net_in_clock[n] && !same(stuck, b.p1[n]))) return result;
  propagate(w, b, false);

  // Clock high: rerun the clock cone from every changed net
  bool clock_touched = net_in_clock[n];
  for (int t : w.touched0)
    for (int next : fanout_gates[t]) if (clock_cone[next]) { clock_touched = true; break; }
  if (clock_touched) {
    if (net_in_clock[n]) {
      w.f1[n] = stuck; w.stamp1[n] = stamp; w.touched1.push_back(n);
      schedule(n, true);
    }
    for (int t : w.touched0)
      if (t != n) schedule(t, true);
    propagate(w, b, true);
  }

  // Compare at the flops and outputs
  std::vector<int> seen_flops;
  auto observe = [&](int net) {
    for (const Sink &s : sinks[net]) {
      if (s.kind == 0) seen_flops.push_back(s.index);
      else {
        const Value &g = b.p0[net];
        const Value &f = read0(w, b, net);
        word known_g = g.one | g.zero, known_f = f.one | f.zero;
        result.detected |= (g.one & f.zero) | (g.zero & f.one);
        result.possible |= (known_g & ~known_f) | (~known_g & known_f);
      }
    }
  };
  for (int t : w.touched0) observe(t);
  for (int t : w.touched1) observe(t);
  std::sort(seen_flops.begin(), seen_flops.end());
  seen_flops.erase(std::unique(seen_flops.begin(), seen_flops.end()), seen_flops.end());
  for (int f : seen_flops) {
    const Flop &fl = flops[f];
    Value pd = read0(w, b, fl.d), psi = read0(w, b, fl.si), pse = read0(w, b, fl.se);
    Value c0 = read0(w, b, fl.clk), c1 = read1(w, b, fl.clk);
    Value data = mux(pse, psi, pd);
    Value edge{c0.zero & c1.one, c0.one | c1.zero};
    Value q = b.p0[fl.qn];
    Value state{q.zero, q.one};
    Value next = mux(edge, data, state);
    const Value &g = b.next[f];
    word known_g = g.one | g.zero, known_f = next.one | next.zero;
    result.detected |= (g.one & next.zero) | (g.zero & next.one);
    result.possible |= (known_g & ~known_f) | (~known_g & known_f);
  }
  result.detected &= lanes;
  result.possible &= lanes & ~result.detected;
  return result;
}

// Simulate patterns against every fault still open; returns new detections
// per pattern

extern "C" int engine_simulate(const uint8_t *patterns, int count, int stride, int base, int *found) {
  for (int p = 0; p < count; p++) found[p] = 0;
  std::vector<int> open;
  for (size_t k = 0; k < faults.size(); k++)
    if (status[k] == UNTRIED || status[k] == POSSIBLE || status[k] == ABORTED || status[k] == NOT_DETECTED) open.push_back(k);
  for (int start = 0; start < count; start += 64) {
    int lanes = std::min(64, count - start);
    Batch b;
    good_batch(b, patterns + (size_t)start * stride, lanes, stride);
    std::vector<std::vector<int>> counts(threads, std::vector<int>(64, 0));
    std::atomic<size_t> next_fault(0);
    auto work = [&](int t) {
      Worker w;
      w.init();
      while (true) {
        size_t chunk = next_fault.fetch_add(256);
        if (chunk >= open.size()) break;
        for (size_t i = chunk; i < std::min(open.size(), chunk + 256); i++) {
          int k = open[i];
          if (status[k] == DETECTED) continue;
          Outcome o = simulate_fault(w, b, faults[k]);
          if (o.detected) {
            int lane = __builtin_ctzll(o.detected);
            status[k] = DETECTED;
            first_pattern[k] = base + start + lane;
            counts[t][lane]++;
          } else if (o.possible && status[k] != POSSIBLE) {
            status[k] = POSSIBLE;
          }
        }
      }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) pool.emplace_back(work, t);
    for (auto &th : pool) th.join();
    for (int t = 0; t < threads; t++)
      for (int l = 0; l < lanes; l++) found[start + l] += counts[t][l];
  }
  return 0;
}

// Good responses of patterns: chain flop states after capture and outputs,
// 0, 1 or 2 for unknown

extern "C" int engine_responses(const uint8_t *patterns, int count, int stride, uint8_t *states, uint8_t *outs) {
  for (int start = 0; start < count; start += 64) {
    int lanes = std::min(64, count - start);
    Batch b;
    good_batch(b, patterns + (size_t)start * stride, lanes, stride);
    for (int l = 0; l < lanes; l++) {
      for (int f = 0; f < chained; f++) {
        const Value &v = b.next[f];
        states[(size_t)(start + l) * chained + f] = (v.one >> l & 1) ? 1 : (v.zero >> l & 1) ? 0 : 2;
      }
      for (size_t o = 0; o < outputs.size(); o++) {
        const Value &v = b.p0[outputs[o]];
        outs[(size_t)(start + l) * outputs.size() + o] = (v.one >> l & 1) ? 1 : (v.zero >> l & 1) ? 0 : 2;
      }
    }
  }
  return 0;
}

// Status access

extern "C" int engine_fault_count() { return faults.size(); }
extern "C" int engine_chained() { return chained; }
extern "C" int engine_free_inputs() { return free_inputs.size(); }
extern "C" void engine_get_status(int *out_status, int *out_first) {
  for (size_t k = 0; k < faults.size(); k++) { out_status[k] = status[k]; out_first[k] = first_pattern[k]; }
}
extern "C" void engine_set_status(int k, int value, int first) { status[k] = value; first_pattern[k] = first; }
extern "C" void engine_chain_rules(int *out) {
  for (size_t k = 0; k < faults.size(); k++) out[k] = chain_rule[k];
}
extern "C" void engine_other_state(uint8_t *out) {
  for (size_t f = 0; f < other_state.size(); f++)
    out[f] = other_state[f].one ? 1 : other_state[f].zero ? 0 : 2;
}

// Clauses for one fault: two rails a net in the fault-free and faulty
// machines, both clock phases, and one clause asking for a difference at a
// compared bit

struct Rails {
  int one, zero;
};

struct Cnf {
  int variables = 1;
  std::vector<int> lits;
  std::vector<int> sources;
  std::vector<Rails> good0, good1, bad0, bad1;
  std::vector<char> have_good0, have_good1, have_bad0, have_bad1;
  std::vector<char> cone0, cone1;
  int mode = 0;
  int site = -1, value = 0;

  int fresh() { return ++variables; }
  void clause(std::initializer_list<int> c) { for (int l : c) lits.push_back(l); lits.push_back(0); }
  void clause(const std::vector<int> &c) { for (int l : c) lits.push_back(l); lits.push_back(0); }

  // Folded AND and OR of literals; 1 is the true literal
  int conjunction(std::vector<int> in) {
    std::vector<int> kept;
    for (int l : in) {
      if (l == -1) return -1;
      if (l != 1) kept.push_back(l);
    }
    std::sort(kept.begin(), kept.end());
    kept.erase(std::unique(kept.begin(), kept.end()), kept.end());
    for (size_t i = 0; i + 1 < kept.size(); i++)
      for (size_t j = i + 1; j < kept.size(); j++) if (kept[i] == -kept[j]) return -1;
    if (kept.empty()) return 1;
    if (kept.size() == 1) return kept[0];
    int t = fresh();
    std::vector<int> back{t};
    for (int l : kept) { clause({-t, l}); back.push_back(-l); }
    clause(back);
    return t;
  }
  int disjunction(std::vector<int> in) {
    std::vector<int> negated;
    for (int l : in) negated.push_back(-l);
    return -conjunction(negated);
  }

  Rails binary(int v) { return Rails{v, -v}; }
  Rails fixed(int v) { return v ? Rails{1, -1} : Rails{-1, 1}; }
  Rails unknown_rails() { return Rails{-1, -1}; }
  bool is_binary(const Rails &r) { return r.one == -r.zero; }

  Rails function(const Function &f, const std::vector<Rails> &in) {
    bool all_binary = true;
    for (const Rails &r : in) all_binary &= is_binary(r);
    auto side = [&](const std::vector<Cube> &cubes) {
      std::vector<int> terms;
      for (const Cube &c : cubes) {
        std::vector<int> term;
        for (int i = 0; i < f.inputs; i++)
          if (c.mask >> i & 1) term.push_back((c.value >> i & 1) ? in[i].one : in[i].zero);
        terms.push_back(conjunction(term));
      }
      return disjunction(terms);
    };
    int one = side(f.ones);
    if (all_binary) return Rails{one, -one};
    return Rails{one, side(f.zeros)};
  }
  Rails latch_rails(const Rails &clk, const Rails &ena, const Rails &se) {
    return Rails{conjunction({clk.zero, disjunction({ena.one, se.one})}), conjunction({clk.zero, ena.zero, se.zero})};
  }
  Rails mux_rails(const Rails &s, const Rails &a, const Rails &b) {
    return Rails{disjunction({conjunction({s.one, a.one}), conjunction({s.zero, b.one}), conjunction({a.one, b.one})}),
                 disjunction({conjunction({s.one, a.zero}), conjunction({s.zero, b.zero}), conjunction({a.zero, b.zero})})};
  }
};

static Cnf cnf;
static std::vector<int> source_kind;   // per net: -1 none, else index into pattern bits
static std::vector<int> other_of_net;  // per net: non-chain flop whose QN it is
static std::vector<char> is_x_source;
static std::vector<int> input_of_net;

static void source_maps() {
  source_kind.assign(nets, -1);
  other_of_net.assign(nets, -1);
  is_x_source.assign(nets, 0);
  input_of_net.assign(nets, -1);
  for (int f = 0; f < chained; f++) source_kind[flops[f].qn] = f;
  for (size_t f = chained; f < flops.size(); f++) other_of_net[flops[f].qn] = f;
  for (int x : x_sources) is_x_source[x] = 1;
  for (size_t i = 0; i < inputs.size(); i++) input_of_net[inputs[i].net] = i;
}

static Rails source_rails(int n, int phase) {
  Cnf &c = cnf;
  if (source_kind[n] >= 0) {
    int v = c.sources[source_kind[n]];
    if (!v) { v = c.fresh(); c.sources[source_kind[n]] = v; }
    return Rails{-v, v};
  }
  if (input_of_net[n] >= 0) {
    const Input &in = inputs[input_of_net[n]];
    if (in.role == CLOCK) return c.fixed(phase);
    if (in.role == FREE) {
      int slot = chained + (std::find(free_inputs.begin(), free_inputs.end(), input_of_net[n]) - free_inputs.begin());
      int v = c.sources[slot];
      if (!v) { v = c.fresh(); c.sources[slot] = v; }
      return c.binary(v);
    }
    if (c.mode & 1) return c.binary(c.fresh());
    if (in.role == HELD) return c.fixed(in.capture);
    return c.fixed(0);
  }
  if (other_of_net[n] >= 0) {
    if (c.mode & 4) return c.binary(c.fresh());
    const Value &s = other_state[other_of_net[n] - chained];
    if (s.one) return c.fixed(0);
    if (s.zero) return c.fixed(1);
    return c.unknown_rails();
  }
  if (is_x_source[n] && (c.mode & 2)) return c.binary(c.fresh());
  return c.unknown_rails();
}

// Fault-free rails, phase 0 or 1, built depth first without recursion
static Rails good_rails(int root, int phase) {
  Cnf &c = cnf;
  std::vector<std::pair<int, int>> stack{{root, phase}};
  while (!stack.empty()) {
    auto [n, ph] = stack.back();
    if (ph == 1 && !net_in_clock[n]) {
      if (c.have_good0[n]) { c.good1[n] = c.good0[n]; c.have_good1[n] = 1; stack.pop_back(); continue; }
      stack.push_back({n, 0});
      continue;
    }
    auto &have = ph ? c.have_good1 : c.have_good0;
    auto &rails = ph ? c.good1 : c.good0;
    if (have[n]) { stack.pop_back(); continue; }
    int gi = driver[n];
    if (gi < 0) { rails[n] = source_rails(n, ph); have[n] = 1; stack.pop_back(); continue; }
    const Gate &g = gates[gi];
    int in_phase = (g.kind == LATCH) ? 0 : ph;
    bool ready = true;
    for (int i : g.ins) {
      bool got = in_phase ? (net_in_clock[i] ? c.have_good1[i] : c.have_good0[i]) : c.have_good0[i];
      if (!got) { stack.push_back({i, in_phase}); ready = false; }
    }
    if (!ready) continue;
    std::vector<Rails> in;
    for (int i : g.ins) in.push_back(in_phase && net_in_clock[i] ? c.good1[i] : c.good0[i]);
    if (g.kind == COPY) rails[n] = in[0];
    else if (g.kind == LATCH) rails[n] = c.latch_rails(in[0], in[1], in[2]);
    else rails[n] = c.function(functions[g.function], in);
    have[n] = 1;
    stack.pop_back();
  }
  return phase && net_in_clock[root] ? c.good1[root] : c.good0[root];
}

static Rails bad_rails(int root, int phase) {
  Cnf &c = cnf;
  std::vector<std::pair<int, int>> stack{{root, phase}};
  while (!stack.empty()) {
    auto [n, ph] = stack.back();
    bool in_cone = ph ? (net_in_clock[n] ? c.cone1[n] : c.cone0[n]) : c.cone0[n];
    if (!in_cone) { good_rails(n, ph); stack.pop_back(); continue; }
    int effective = (ph && net_in_clock[n]) ? 1 : 0;
    auto &have = effective ? c.have_bad1 : c.have_bad0;
    auto &rails = effective ? c.bad1 : c.bad0;
    if (have[n]) { stack.pop_back(); continue; }
    if (n == c.site) { rails[n] = c.fixed(c.value); have[n] = 1; stack.pop_back(); continue; }
    int gi = driver[n];
    if (gi < 0) {
      // A non-chain flop behind the site loses its state
      rails[n] = c.unknown_rails(); have[n] = 1; stack.pop_back(); continue;
    }
    const Gate &g = gates[gi];
    int in_phase = (g.kind == LATCH) ? 0 : effective;
    bool ready = true;
    for (int i : g.ins) {
      bool cone = in_phase ? (net_in_clock[i] ? c.cone1[i] : c.cone0[i]) : c.cone0[i];
      int eff = (in_phase && net_in_clock[i]) ? 1 : 0;
      bool got = cone ? (eff ? c.have_bad1[i] : c.have_bad0[i]) : (eff ? c.have_good1[i] : c.have_good0[i]);
      if (!got) { stack.push_back({i, in_phase}); ready = false; }
    }
    if (!ready) continue;
    std::vector<Rails> in;
    for (int i : g.ins) {
      bool cone = in_phase ? (net_in_clock[i] ? c.cone1[i] : c.cone0[i]) : c.cone0[i];
      int eff = (in_phase && net_in_clock[i]) ? 1 : 0;
      in.push_back(cone ? (eff ? c.bad1[i] : c.bad0[i]) : (eff ? c.good1[i] : c.good0[i]));
    }
    if (g.kind == COPY) rails[n] = in[0];
    else if (g.kind == LATCH) rails[n] = c.latch_rails(in[0], in[1], in[2]);
    else rails[n] = c.function(functions[g.function], in);
    have[n] = 1;
    stack.pop_back();
  }
  bool in_cone = phase ? (net_in_clock[root] ? c.cone1[root] : c.cone0[root]) : c.cone0[root];
  if (!in_cone) return good_rails(root, phase);
  return (phase && net_in_clock[root]) ? c.bad1[root] : c.bad0[root];
}

static Rails flop_next(const Flop &f, bool bad) {
  auto r = [&](int n, int ph) { return bad ? bad_rails(n, ph) : good_rails(n, ph); };
  Rails data = f.si >= 0 ? cnf.mux_rails(r(f.se, 0), r(f.si, 0), r(f.d, 0)) : r(f.d, 0);
  Rails c0 = r(f.clk, 0), c1 = r(f.clk, 1);
  Rails edge{cnf.conjunction({c0.zero, c1.one}), cnf.disjunction({c0.one, c1.zero})};
  Rails q = good_rails(f.qn, 0);
  Rails state{q.zero, q.one};
  return cnf.mux_rails(edge, data, state);
}

static int difference(const Rails &g, const Rails &f) {
  return cnf.disjunction({cnf.conjunction({g.one, f.zero}), cnf.conjunction({g.zero, f.one})});
}

// Returns 0 with clauses ready, 1 when no compared bit is in reach
extern "C" int engine_cnf(int k, int mode, int limit, int *variables, int *literals) {
  if (source_kind.size() != (size_t)nets) source_maps();
  Cnf &c = cnf;
  c = Cnf();
  c.mode = mode;
  c.site = faults[k].net;
  c.value = faults[k].value;
  c.sources.assign(chained + free_inputs.size(), 0);
  c.good0.resize(nets); c.good1.resize(nets); c.bad0.resize(nets); c.bad1.resize(nets);
  c.have_good0.assign(nets, 0); c.have_good1.assign(nets, 0);
  c.have_bad0.assign(nets, 0); c.have_bad1.assign(nets, 0);
  c.cone0.assign(nets, 0); c.cone1.assign(nets, 0);
  c.clause({1});

  // Cone of the site in both phases
  std::vector<int> start{c.site};
  if (!(mode & 4))
    for (int f : other_cone[c.site]) start.push_back(flops[f].qn);
  std::vector<int> order0;
  for (int s : start) if (!c.cone0[s]) { c.cone0[s] = 1; order0.push_back(s); }
  for (size_t i = 0; i < order0.size(); i++)
    for (int gi : fanout_gates[order0[i]]) {
      int o = gates[gi].out;
      if (!c.cone0[o]) { c.cone0[o] = 1; order0.push_back(o); }
    }
  std::vector<int> order1;
  for (int n : order0) if (net_in_clock[n] || true) {
    for (int gi : fanout_gates[n]) if (clock_cone[gi] && !c.cone1[gates[gi].out]) { c.cone1[gates[gi].out] = 1; order1.push_back(gates[gi].out); }
  }
  if (net_in_clock[c.site] && !c.cone1[c.site]) { c.cone1[c.site] = 1; order1.push_back(c.site); }
  for (size_t i = 0; i < order1.size(); i++)
    for (int gi : fanout_gates[order1[i]]) {
      if (!clock_cone[gi]) continue;
      int o = gates[gi].out;
      if (!c.cone1[o]) { c.cone1[o] = 1; order1.push_back(o); }
    }

  // Compared bits in reach, nearest first, at most limit of them when a
  // limit is given
  std::vector<int> seen_flops, seen_outputs;
  int taken = 0;
  for (int n : order0)
    for (const Sink &s : sinks[n]) {
      if (limit && taken >= limit) break;
      (s.kind ? seen_outputs : seen_flops).push_back(s.index);
      taken++;
    }
  for (int n : order1)
    for (const Sink &s : sinks[n]) {
      if (limit && taken >= limit) break;
      if (s.kind == 0) { seen_flops.push_back(s.index); taken++; }
    }
  std::sort(seen_flops.begin(), seen_flops.end());
  seen_flops.erase(std::unique(seen_flops.begin(), seen_flops.end()), seen_flops.end());
  std::sort(seen_outputs.begin(), seen_outputs.end());
  seen_outputs.erase(std::unique(seen_outputs.begin(), seen_outputs.end()), seen_outputs.end());

  std::vector<int> differences;
  for (int f : seen_flops) differences.push_back(difference(flop_next(flops[f], false), flop_next(flops[f], true)));
  for (int o : seen_outputs) differences.push_back(difference(good_rails(outputs[o], 0), bad_rails(outputs[o], 0)));
  if (mode & 6) {
    // Macro inputs and the pins of non-chain flops count as compared
    std::vector<int> observed;
    if (mode & 2)
      for (auto &p : macro_pins) if (c.cone0[p.second]) observed.push_back(p.second);
    for (size_t f = chained; f < flops.size() && (mode & 4); f++)
      for (int pin : {flops[f].d, flops[f].si, flops[f].se, flops[f].clk, flops[f].setn, flops[f].resetn})
        if (pin >= 0 && c.cone0[pin]) observed.push_back(pin);
    for (size_t f = chained; f < flops.size() && (mode & 4); f++)
      if (c.cone1[flops[f].clk]) observed.push_back(-1 - flops[f].clk);
    for (int n : observed) {
      if (n >= 0) differences.push_back(difference(good_rails(n, 0), bad_rails(n, 0)));
      else differences.push_back(difference(good_rails(-1 - n, 1), bad_rails(-1 - n, 1)));
    }
  }
  std::vector<int> any;
  for (int d : differences) if (d != -1) any.push_back(d);
  *variables = c.variables;
  if (any.empty()) { *literals = 0; return 1; }
  c.clause(any);
  *literals = c.lits.size();
  return 0;
}

extern "C" void engine_cnf_fetch(int *lits, int *sources) {
  std::copy(cnf.lits.begin(), cnf.lits.end(), lits);
  std::copy(cnf.sources.begin(), cnf.sources.end(), sources);
}

// Chain test: shift a load through and out again with no capture. Judges the
// faults on the shift path, 64 at a time. In the reset cycle the listed
// inputs take their reset values instead of their shift values.

extern "C" int engine_chain_test(int cycles, const uint8_t *scan_bits, const uint8_t *compare, uint8_t *good_out,
                                 int reset_cycle, const int *reset_nets, const int *reset_values, int reset_count,
                                 int force_load_end) {
  std::vector<int> scan_inputs;
  for (size_t i = 0; i < inputs.size(); i++) if (inputs[i].role == SCAN_IN) scan_inputs.push_back(i);
  int width = scan_inputs.size();
  int outs = outputs.size();

  // Nets that the shift needs, fixed part
  std::vector<char> fixed_set(nets, 0);
  {
    std::vector<int> start;
    for (int f = 0; f < chained; f++) { start.push_back(flops[f].si); start.push_back(flops[f].se); start.push_back(flops[f].clk); }
    for (size_t f = chained; f < flops.size(); f++)
      for (int pin : {flops[f].d, flops[f].si, flops[f].se, flops[f].clk, flops[f].setn, flops[f].resetn}) start.push_back(pin);
    for (int o = 0; o < outs; o++) {
      bool used = false;
      for (int t = 0; t < cycles && !used; t++) used = compare[(size_t)t * outs + o];
      if (used) start.push_back(outputs[o]);
    }
    while (!start.empty()) {
      int n = start.back();
      start.pop_back();
      if (n < 0 || fixed_set[n]) continue;
      fixed_set[n] = 1;
      int gi = driver[n];
      if (gi < 0) continue;
      if (gates[gi].kind == LATCH) { start.push_back(gates[gi].ins[0]); start.push_back(gates[gi].ins[2]); }
      else for (int i : gates[gi].ins) start.push_back(i);
    }
  }

  std::vector<int> pending;
  for (size_t k = 0; k < faults.size(); k++) if (status[k] == SHIFT_PATH) pending.push_back(k);

  // Scan flops by SE net and latches by SE net, to widen a group's set
  std::vector<std::vector<int>> se_flops(nets), se_latches(nets);
  for (int f = 0; f < chained; f++) se_flops[flops[f].se].push_back(f);
  for (size_t gi = 0; gi < gates.size(); gi++) if (gates[gi].kind == LATCH) se_latches[gates[gi].ins[2]].push_back(gi);

  auto run = [&](const std::vector<int> &group, std::vector<Value> &strobes, bool record, int init,
                 std::vector<word> &per_output, const std::vector<int> *forced = nullptr, int forced_value = 0,
                 int forced_cycle = -1) {
    std::vector<char> set = fixed_set;
    std::vector<word> inj0(nets, 0), inj1(nets, 0);
    std::vector<char> injected(nets, 0);
    for (size_t lane = 0; lane < group.size(); lane++) {
      const Fault &f = faults[group[lane]];
      (f.value ? inj1 : inj0)[f.net] |= 1ULL << lane;
      injected[f.net] = 1;
      // Widen by the data and enable cones that a stuck test enable opens
      std::vector<char> reach(nets, 0);
      std::vector<int> walk{f.net};
      std::vector<int> extra;
      while (!walk.empty()) {
        int n = walk.back();
        walk.pop_back();
        if (reach[n]) continue;
        reach[n] = 1;
        for (int fl : se_flops[n]) extra.push_back(flops[fl].d);
        for (int gi : se_latches[n]) extra.push_back(gates[gi].ins[1]);
        for (int gi : fanout_gates[n]) walk.push_back(gates[gi].out);
      }
      while (!extra.empty()) {
        int n = extra.back();
        extra.pop_back();
        if (n < 0 || set[n]) continue;
        set[n] = 1;
        if (driver[n] >= 0) for (int i : gates[driver[n]].ins) extra.push_back(i);
      }
    }
    std::vector<int> list0, list1;
    for (size_t gi = 0; gi < gates.size(); gi++)
      if (set[gates[gi].out]) { list0.push_back(gi); if (clock_cone[gi]) list1.push_back(gi); }
    auto inject = [&](Value &v, int n) {
      if (!injected[n]) return;
      v.one = (v.one & ~inj0[n]) | inj1[n];
      v.zero = (v.zero & ~inj1[n]) | inj0[n];
    };
    std::vector<Value> p0(nets, unknown()), p1;
    Value start = init == 2 ? unknown() : constant(init);
    std::vector<Value> state(flops.size(), start);
    std::vector<Value> latched(gates.size(), start);
    per_output.assign(outs, 0);
    word detected = 0, possible = 0;
    word lanes = group.size() == 64 ? ALL : ((1ULL << group.size()) - 1);
    for (int t = 0; t < cycles; t++) {
      if (forced && t == forced_cycle) {
        // Put each lane's stuck flop at a known state
        for (size_t lane = 0; lane < forced->size(); lane++) {
          Value &s = state[(*forced)[lane]];
          word bit = 1ULL << lane;
          s.one = forced_value ? (s.one | bit) : (s.one & ~bit);
          s.zero = forced_value ? (s.zero & ~bit) : (s.zero | bit);
        }
      }
      for (size_t i = 0; i < inputs.size(); i++) {
        const Input &in = inputs[i];
        Value v = in.role == CLOCK ? constant(0) : in.role == SCAN_ENABLE ? constant(1) : constant(in.shift);
        p0[in.net] = v;
      }
      if (t == reset_cycle)
        for (int r = 0; r < reset_count; r++) p0[reset_nets[r]] = constant(reset_values[r]);
      for (int s = 0; s < width; s++) p0[inputs[scan_inputs[s]].net] = constant(scan_bits[(size_t)t * width + s]);
      for (const Input &in : inputs) inject(p0[in.net], in.net);
      for (size_t f = 0; f < flops.size(); f++) { p0[flops[f].qn] = Value{state[f].zero, state[f].one}; inject(p0[flops[f].qn], flops[f].qn); }
      for (int gi : list0) {
        const Gate &g = gates[gi];
        if (g.kind == LATCH) {
          // An enable latch keeps its value while its clock is high, so a
          // clock stuck at 1 leaves it at its power-up value
          const Value &ena = p0[g.ins[1]], &se = p0[g.ins[2]];
          p0[g.out] = mux(p0[g.ins[0]], latched[gi], Value{ena.one | se.one, ena.zero & se.zero});
        } else {
          p0[g.out] = gate_value(g, p0.data());
        }
        inject(p0[g.out], g.out);
        if (g.kind == LATCH) latched[gi] = p0[g.out];
      }
      for (int o = 0; o < outs; o++) {
        if (!compare[(size_t)t * outs + o]) continue;
        const Value &v = p0[outputs[o]];
        if (record) { strobes[(size_t)t * outs + o] = v; continue; }
        const Value &g = strobes[(size_t)t * outs + o];
        word known_g = g.one | g.zero, known_f = v.one | v.zero;
        word differ = (g.one & v.zero) | (g.zero & v.one);
        detected |= differ;
        per_output[o] |= differ;
        possible |= (known_g & ~known_f);
      }
      if (!record && init == 2 && (detected & lanes) == lanes) break;
      p1 = p0;
      p1[clock_net] = constant(1);
      inject(p1[clock_net], clock_net);
      for (int gi : list1) { p1[gates[gi].out] = gate_value(gates[gi], p1.data()); inject(p1[gates[gi].out], gates[gi].out); }
      for (size_t f = 0; f < flops.size(); f++) state[f] = next_state(flops[f], p0.data(), p1.data(), state[f]);
    }
    if (init != 2 || forced) return;
    for (size_t lane = 0; lane < group.size(); lane++) {
      int k = group[lane];
      if (detected >> lane & 1) { status[k] = DETECTED; first_pattern[k] = 0; }
      else if (possible >> lane & 1) status[k] = POSSIBLE;
      else status[k] = NOT_DETECTED;
    }
  };

  std::vector<Value> strobes((size_t)cycles * outs, unknown());
  std::vector<word> unused_outputs;
  run({}, strobes, true, 2, unused_outputs);
  for (size_t i = 0; i < strobes.size(); i++) {
    const Value &v = strobes[i];
    good_out[i] = (v.one & 1) ? 1 : (v.zero & 1) ? 0 : 2;
  }
  std::vector<std::vector<int>> groups;
  for (size_t s = 0; s < pending.size(); s += 64)
    groups.push_back(std::vector<int>(pending.begin() + s, pending.begin() + std::min(pending.size(), s + 64)));
  std::atomic<size_t> next(0);
  auto work = [&]() {
    std::vector<Value> local = strobes;
    std::vector<word> per_output;
    while (true) {
      size_t g = next.fetch_add(1);
      if (g >= groups.size()) break;
      run(groups[g], local, false, 2, per_output);
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(work);
  for (auto &th : pool) th.join();

  // A flop whose clock a fault stops keeps its power-up value, the same one
  // on every cycle. Ternary simulation loses that, so clock faults count as
  // detected when one scan output differs both from all-zero and from
  // all-one power-up states.
  std::vector<int> clocked;
  for (int k : pending) if (status[k] != DETECTED && net_in_clock[faults[k].net]) clocked.push_back(k);
  std::vector<std::vector<int>> clock_groups;
  for (size_t s = 0; s < clocked.size(); s += 64)
    clock_groups.push_back(std::vector<int>(clocked.begin() + s, clocked.begin() + std::min(clocked.size(), s + 64)));
  std::atomic<size_t> next_clock(0);
  auto clock_work = [&]() {
    std::vector<Value> local = strobes;
    std::vector<word> zero_start, one_start;
    while (true) {
      size_t g = next_clock.fetch_add(1);
      if (g >= clock_groups.size()) break;
      run(clock_groups[g], local, false, 0, zero_start);
      run(clock_groups[g], local, false, 1, one_start);
      word both = 0;
      for (int o = 0; o < outs; o++) both |= zero_start[o] & one_start[o];
      for (size_t lane = 0; lane < clock_groups[g].size(); lane++)
        if (both >> lane & 1) {
          int k = clock_groups[g][lane];
          status[k] = DETECTED; first_pattern[k] = 0; chain_rule[k] = RULE_POWER_UP;
        }
    }
  };
  std::vector<std::thread> clock_pool;
  for (int t = 0; t < threads; t++) clock_pool.emplace_back(clock_work);
  for (auto &th : clock_pool) th.join();

  // A flop whose scan enable is stuck at 0 takes D on every shift and may keep
  // an unknown state. At the start of any cycle that state is one bit, so the
  // fault counts as detected when the unload differs with the bit forced to 0
  // and again forced to 1. The reset cycle overwrites the forced bit at its
  // edge, so the last load cycle is tried as well, whose edge also passes the
  // bit through D.
  std::vector<int> se_single(nets, -1);
  for (int f = 0; f < chained; f++) se_single[flops[f].se] = se_single[flops[f].se] == -1 ? f : -2;
  std::vector<std::pair<int, int>> times{{cycles / 2, RULE_FORCED_RESET}};
  if (force_load_end) times.push_back({cycles / 2 - 1, RULE_FORCED_LOAD_END});
  for (auto [forced_cycle, rule] : times) {
    std::vector<int> holding;
    for (int k : pending)
      if (status[k] == POSSIBLE && faults[k].value == 0 && se_single[faults[k].net] >= 0) holding.push_back(k);
    std::vector<std::vector<int>> hold_groups;
    for (size_t s = 0; s < holding.size(); s += 64)
      hold_groups.push_back(std::vector<int>(holding.begin() + s, holding.begin() + std::min(holding.size(), s + 64)));
    std::atomic<size_t> next_hold(0);
    auto hold_work = [&, forced_cycle = forced_cycle, rule = rule]() {
      std::vector<Value> local = strobes;
      std::vector<word> low, high;
      while (true) {
        size_t g = next_hold.fetch_add(1);
        if (g >= hold_groups.size()) break;
        std::vector<int> forced;
        for (int k : hold_groups[g]) forced.push_back(se_single[faults[k].net]);
        run(hold_groups[g], local, false, 2, low, &forced, 0, forced_cycle);
        run(hold_groups[g], local, false, 2, high, &forced, 1, forced_cycle);
        word any_low = 0, any_high = 0;
        for (int o = 0; o < outs; o++) { any_low |= low[o]; any_high |= high[o]; }
        word both = any_low & any_high;
        for (size_t lane = 0; lane < hold_groups[g].size(); lane++)
          if (both >> lane & 1) {
            int k = hold_groups[g][lane];
            status[k] = DETECTED; first_pattern[k] = 0; chain_rule[k] = rule;
          }
      }
    };
    std::vector<std::thread> hold_pool;
    for (int t = 0; t < threads; t++) hold_pool.emplace_back(hold_work);
    for (auto &th : hold_pool) th.join();
  }
  return pending.size();
}
