// Cycle-by-cycle model of a stream FIFO's two write ports against the latency bound.
#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <thread>
#include <unordered_set>
#include <vector>

namespace {

constexpr int kCycles = 32;        // link cycles per MTP
constexpr int kPipeline = 6;       // pair at the packer to its write, no wait
constexpr int kBound = 8;
constexpr int kRing = 1 << 12;     // halves in flight, power of two
constexpr int kBacklog = 16;       // unaddressed words at which a case is cut
constexpr int kMaxMtps = 4096;

// FAULTS
// 1: one 64-bit port, one word a cycle
// 2: every line's first halves in memory 0
// 3: a second half may be written before its word has an address, newest half first
// 4: each port takes the newest eligible half instead of the oldest
// 5: one word takes an address a cycle
// 6: a second half waits for the cycle after its word took an address
constexpr int kFaults = 6;

struct Unit {
  int length;
  int gap;     // symbols between the line's last pixel byte and the next line's first
};

struct Traffic {
  std::vector<Unit> units;  // repeated in order
  int fill;                 // SF every fill-th stream symbol, 0 for none
};

struct Slots {
  int first;
  int last;
};

struct Position {
  bool early;  // earlier slot of the pair
};

// PAIR POSITIONS OF A SLOT RANGE
std::vector<std::vector<Position>> pair_positions(const Slots& slots) {
  std::vector<std::vector<Position>> pairs(kCycles);
  for (int slot = std::max(slots.first, 1); slot <= slots.last; slot++) {
    pairs[slot / 2].insert(pairs[slot / 2].end(), 4, {slot % 2 == 0});
  }
  return pairs;
}

int symbols_per_mtp(const Slots& slots) {
  return 4 * (slots.last - std::max(slots.first, 1) + 1);
}

struct Byte {
  int line;
  int index;
  int length;
  bool early;
};

struct Half {
  bool dirty;
  int mem;
  int line;
  int first_byte;     // oldest byte not yet written
  int last_byte;
  int first_arrival;  // cycle of the first byte
  int worst_early;    // highest (early - arrival) among bytes not yet written
};

struct Violation {
  bool found = false;
  int phase = 0;
  int latency = 0;
  int line = 0;
  int byte = 0;
  int arrival = 0;
  int write = 0;
};

// States already followed to a repeat. Quiet states (no half dirty) are
// looked up in every cycle, the others at MTP boundaries.
struct Visited {
  explicit Visited(const Traffic& traffic) {
    for (const Unit& unit : traffic.units) {
      offsets = std::max(offsets, unit.length + unit.gap);
    }
    fills = std::max(traffic.fill, 1);
    quiet.assign(static_cast<size_t>(kCycles) * traffic.units.size() * offsets * fills, 0);
  }

  int offsets = 0;
  int fills = 1;
  std::vector<uint8_t> quiet;
  std::unordered_set<std::string> busy;
};

struct CaseResult {
  int latency[2] = {0, 0};
  int waiting[2] = {0, 0};
  bool settled = false;
  bool backlog = false;
  bool order_error = false;
  int first_cycle = -1;  // cycle of the first pixel byte
  Violation first;  // earliest write over the bound
};

// CASE REPLAY
// Shared by the cases of a thread, so only the halves that a case leaves dirty are cleared.
thread_local std::vector<Half> thread_halves(kRing);

class Replay {
 public:
  Replay(const Traffic& traffic, const std::vector<std::vector<Position>>& pairs, int start, int fill_phase,
         int fault)
      : traffic_(traffic), pairs_(pairs), fault_(fault), lead_(start), fill_count_(fill_phase) {}
  ~Replay();

  CaseResult run(Visited* visited, bool trace);

 private:
  bool next_symbol(Byte* byte);
  std::string state_key(int cycle) const;
  size_t quiet_index(const Visited& visited, int pair) const;
  void take_byte(const Byte& byte, int cycle);
  void write_ports(int cycle, CaseResult* result, bool trace);

  const Traffic& traffic_;
  const std::vector<std::vector<Position>>& pairs_;
  int fault_;

  // traffic generator
  int lead_;
  int fill_count_;
  int unit_ = 0;
  int offset_ = 0;  // within the unit's line and gap
  int line_ = 0;

  // lines as the packer sees them
  int current_line_ = -1;
  int current_parity_ = 0;
  int current_base_ = 0;
  int next_parity_ = 0;
  int next_word_ = 0;

  // halves and addresses
  Half& at(int id) const { return halves_[id & (kRing - 1)]; }
  Half* halves_ = thread_halves.data();
  std::vector<int> dirty_;      // half ids, oldest first
  int unaddressed_ = 0;         // oldest word without an address
  int newest_ = -1;             // word of the latest byte
};

Replay::~Replay() {
  for (int id : dirty_) {
    at(id).dirty = false;
  }
}

bool Replay::next_symbol(Byte* byte) {
  bool fill = traffic_.fill > 0 && ++fill_count_ >= traffic_.fill;
  if (fill) {
    fill_count_ = 0;
  }
  if (lead_ > 0) {
    lead_--;
    return false;
  }
  if (fill) {
    return false;
  }
  const Unit& unit = traffic_.units[unit_];
  bool pixel = offset_ < unit.length;
  if (pixel) {
    *byte = {line_, offset_, unit.length, false};
  }
  if (++offset_ == unit.length + unit.gap) {
    offset_ = 0;
    unit_ = (unit_ + 1) % traffic_.units.size();
    line_++;
  }
  return pixel;
}

// Everything that decides the rest of the case, with words, halves and
// memories taken relative to the line in progress or the next one.
std::string Replay::state_key(int cycle) const {
  const Unit& unit = traffic_.units[unit_];
  bool in_line = offset_ > 0 && offset_ < unit.length;
  int parity = in_line ? current_parity_ : next_parity_;
  int base = in_line ? current_base_ : next_word_;
  std::vector<int> key = {unit_, offset_, fill_count_, lead_, unaddressed_ - base};
  for (int id : dirty_) {
    const Half& half = at(id);
    key.push_back(id - 2 * base);
    key.push_back(half.mem ^ parity);
    key.push_back(cycle - half.first_arrival);
    key.push_back(half.worst_early + cycle);
  }
  return std::string(reinterpret_cast<const char*>(key.data()), key.size() * sizeof(int));
}

// With no half dirty every word with bytes has its address, so the
// generator and the pair index decide the rest.
size_t Replay::quiet_index(const Visited& visited, int pair) const {
  size_t index = static_cast<size_t>(pair) * traffic_.units.size() + unit_;
  return (index * visited.offsets + offset_) * visited.fills + (traffic_.fill > 0 ? fill_count_ : 0);
}

void Replay::take_byte(const Byte& byte, int cycle) {
  // first byte of a line
  if (byte.line != current_line_) {
    current_line_ = byte.line;
    current_parity_ = next_parity_;
    current_base_ = next_word_;
    int words = (byte.length + 7) / 8;
    next_word_ += words;
    int last_bytes = byte.length - 8 * (words - 1);
    int last_mem = last_bytes > 4 ? 1 - current_parity_ : current_parity_;
    next_parity_ = fault_ == 2 ? 0 : 1 - last_mem;
  }

  int word = current_base_ + byte.index / 8;
  int second = byte.index % 8 / 4;
  int id = 2 * word + second;
  newest_ = word;
  Half& half = at(id);
  int early_term = (byte.early ? 1 : 0) - cycle;
  if (!half.dirty) {
    half = {true, second ? 1 - current_parity_ : current_parity_, byte.line, byte.index, byte.index, cycle, early_term};
    dirty_.push_back(id);
  } else {
    half.last_byte = byte.index;
    half.worst_early = std::max(half.worst_early, early_term);
  }
}

void Replay::write_ports(int cycle, CaseResult* result, bool trace) {
  int chosen[2] = {-1, -1};
  int unaddressed = unaddressed_;

  // choose a half for each port
  if (fault_ == 1) {
    if (!dirty_.empty()) {
      chosen[0] = dirty_.front();
    }
  } else {
    // A second half may go with its first through the other port, and the word behind the oldest
    // without an address may take the next address there when that port is free.
    for (int id : dirty_) {
      int word = id / 2;
      bool second = id % 2;
      int mem = at(id).mem;
      bool first_now = chosen[1 - mem] == 2 * word;
      bool eligible;
      if (second) {
        eligible = word < unaddressed || (first_now && fault_ != 6) || fault_ == 3;
      } else {
        bool behind = word == unaddressed + 1 && chosen[1 - mem] == 2 * unaddressed && fault_ != 5;
        eligible = word <= unaddressed || behind;
      }
      if (eligible && (chosen[mem] < 0 || fault_ == 3 || fault_ == 4)) {
        chosen[mem] = id;
      }
    }
  }

  // a whole word on the single port
  int written[3];
  int count = 0;
  for (int mem = 0; mem < 2; mem++) {
    if (chosen[mem] < 0) {
      continue;
    }
    written[count++] = chosen[mem];
    int partner = chosen[mem] ^ 1;
    if (fault_ == 1 && at(partner).dirty) {
      written[count++] = partner;
    }
  }

  // perform the writes
  for (int i = 0; i < count; i++) {
    int id = written[i];
    Half& half = at(id);
    int word = id / 2;
    if (id % 2 == 1 && word >= unaddressed && fault_ != 1 && chosen[1 - half.mem] != 2 * word) {
      result->order_error = true;
    }
    if (id % 2 == 0 && word >= unaddressed_) {
      unaddressed_ = word + 1;
    }
    int latency[2] = {cycle - half.first_arrival + kPipeline, cycle + half.worst_early + kPipeline};
    for (int phase = 0; phase < 2; phase++) {
      if (latency[phase] > result->latency[phase]) {
        result->latency[phase] = latency[phase];
      }
      if (latency[phase] > kBound && !result->first.found) {
        result->first = {true, phase, latency[phase], half.line, half.first_byte, half.first_arrival, cycle};
      }
    }
    if (trace) {
      std::printf(" write %d.%d-%d to %d after %d", half.line, half.first_byte, half.last_byte, half.mem,
                  cycle - half.first_arrival);
    }
    half.dirty = false;
  }

  // halves left waiting
  int waiting[2] = {0, 0};
  size_t left = 0;
  for (int id : dirty_) {
    if (at(id).dirty) {
      dirty_[left++] = id;
      waiting[at(id).mem]++;
    }
  }
  dirty_.resize(left);
  for (int mem = 0; mem < 2; mem++) {
    if (waiting[mem] > result->waiting[mem]) {
      result->waiting[mem] = waiting[mem];
    }
  }
  if (trace) {
    std::printf(" | waiting %d %d\n", waiting[0], waiting[1]);
  }
}

CaseResult Replay::run(Visited* visited, bool trace) {
  CaseResult result;
  std::vector<Byte> bytes;

  // skip the pairs before the start
  int first_pair = 0;
  while (lead_ >= static_cast<int>(pairs_[first_pair].size())) {
    int skipped = pairs_[first_pair].size();
    lead_ -= skipped;
    if (traffic_.fill > 0) {
      fill_count_ = (fill_count_ + skipped) % traffic_.fill;
    }
    first_pair++;
  }

  for (int mtp = 0; mtp < kMaxMtps; mtp++) {
    // merge with a state already followed to its end
    if (mtp > 0 && visited != nullptr && !dirty_.empty() && !visited->busy.insert(state_key(mtp * kCycles)).second) {
      result.settled = true;
      return result;
    }

    for (int pair = mtp == 0 ? first_pair : 0; pair < kCycles; pair++) {
      int cycle = mtp * kCycles + pair;
      if (pairs_[pair].empty() && dirty_.empty()) {
        continue;
      }
      if (visited != nullptr && lead_ == 0 && dirty_.empty()) {
        uint8_t& seen = visited->quiet[quiet_index(*visited, pair)];
        if (seen) {
          result.settled = true;
          return result;
        }
        seen = 1;
      }

      // stream bytes of the pair
      bytes.clear();
      for (const Position& position : pairs_[pair]) {
        Byte byte;
        if (next_symbol(&byte)) {
          byte.early = position.early;
          bytes.push_back(byte);
        }
      }

      // A line that starts and ends between two others in one pair is
      // dropped, which only BE-separated lines of up to four bytes give.
      if (!bytes.empty() && bytes.back().line - bytes.front().line > 1) {
        int first = bytes.front().line;
        int last = bytes.back().line;
        size_t kept = 0;
        for (const Byte& byte : bytes) {
          if (byte.line == first || byte.line == last) {
            bytes[kept++] = byte;
          }
        }
        bytes.resize(kept);
      }

      if (!bytes.empty() && result.first_cycle < 0) {
        result.first_cycle = cycle;
      }
      bool shown = trace && !(bytes.empty() && dirty_.empty());
      if (shown) {
        std::printf("cycle %3d pair %2d bytes", cycle, pair);
        for (const Byte& byte : bytes) {
          std::printf(" %d.%d%s", byte.line, byte.index, byte.early ? "e" : "");
        }
        std::printf(" |");
      }
      for (const Byte& byte : bytes) {
        take_byte(byte, cycle);
      }
      write_ports(cycle, &result, shown);

      if (trace && result.first.found) {
        return result;
      }
      if (newest_ - unaddressed_ >= kBacklog) {
        result.backlog = true;
        return result;
      }
    }
  }
  return result;
}

// CLASSES OF TRAFFIC
struct ClassResult {
  ClassResult(const char* name, bool legal) : name(name), legal(legal) {}

  const char* name;
  bool legal;             // the bound is claimed
  long patterns = 0;      // traffic and slot range
  long cases = 0;         // also start position and fill phase
  long over = 0;          // patterns with a byte over the bound
  long grows = 0;         // patterns whose backlog reached kBacklog words
  long unsettled = 0;     // patterns with no repeat within kMaxMtps
  long order_errors = 0;
  int latency[2] = {0, 0};  // worst of the patterns that stay bounded
  int waiting[2] = {0, 0};
  int shortest_over = 0;
  long fault_only = 0;    // patterns over the bound with the fault only
  long example = -1;      // first of them, as job and slot range
  std::string example_text;
};

const std::vector<Slots> kSlotRanges = {{1, 63}, {1, 16}, {1, 2}, {1, 1}, {31, 33}, {62, 63}};

struct Pattern {
  CaseResult worst;
  long cases = 0;
  long order_errors = 0;
  bool over = false;
  bool grows = false;
  bool unsettled = false;
};

// Every start position and fill phase of one traffic on one slot range
Pattern run_pattern(const Traffic& traffic, const Slots& slots, int fault) {
  std::vector<std::vector<Position>> pairs = pair_positions(slots);
  Visited visited(traffic);
  Pattern pattern;
  int fill_phases = traffic.fill > 0 ? traffic.fill : 1;
  for (int start = 0; start < symbols_per_mtp(slots); start++) {
    for (int fill_phase = 0; fill_phase < fill_phases; fill_phase++) {
      Replay replay(traffic, pairs, start, fill_phase, fault);
      CaseResult result = replay.run(&visited, false);
      pattern.cases++;
      for (int i = 0; i < 2; i++) {
        pattern.worst.latency[i] = std::max(pattern.worst.latency[i], result.latency[i]);
        pattern.worst.waiting[i] = std::max(pattern.worst.waiting[i], result.waiting[i]);
      }
      pattern.over = pattern.over || result.first.found;
      pattern.order_errors += result.order_error;

      // A case cut short leaves states that later cases could merge into,
      // so the rest of the pattern is skipped.
      pattern.grows = result.backlog;
      pattern.unsettled = !result.backlog && !result.settled;
      if (pattern.grows || pattern.unsettled) {
        pattern.over = true;
        return pattern;
      }
    }
  }
  return pattern;
}

// Runs one traffic on every slot range and returns whether any pattern went
// over the bound. A fault is also compared with the rule.
bool run_traffic(const Traffic& traffic, int fault, long job, ClassResult* totals) {
  int shortest = 1 << 30;
  for (const Unit& unit : traffic.units) {
    shortest = std::min(shortest, unit.length);
  }
  bool any_over = false;
  for (size_t range = 0; range < kSlotRanges.size(); range++) {
    Pattern pattern = run_pattern(traffic, kSlotRanges[range], fault);
    totals->patterns++;
    totals->cases += pattern.cases;
    totals->order_errors += pattern.order_errors;
    totals->grows += pattern.grows;
    totals->unsettled += pattern.unsettled;
    if (pattern.over) {
      totals->over++;
      any_over = true;
      if (totals->shortest_over == 0 || shortest < totals->shortest_over) {
        totals->shortest_over = shortest;
      }
    }
    if (!pattern.grows && !pattern.unsettled) {
      for (int i = 0; i < 2; i++) {
        totals->latency[i] = std::max(totals->latency[i], pattern.worst.latency[i]);
        totals->waiting[i] = std::max(totals->waiting[i], pattern.worst.waiting[i]);
      }
    }

    if (fault != 0 && pattern.over && !run_pattern(traffic, kSlotRanges[range], 0).over) {
      totals->fault_only++;
      long example = job * kSlotRanges.size() + range;
      if (totals->example < 0 || example < totals->example) {
        totals->example = example;
      }
    }
  }
  return any_over;
}

void merge(const ClassResult& part, ClassResult* total) {
  total->patterns += part.patterns;
  total->cases += part.cases;
  total->over += part.over;
  total->grows += part.grows;
  total->unsettled += part.unsettled;
  total->order_errors += part.order_errors;
  for (int i = 0; i < 2; i++) {
    total->latency[i] = std::max(total->latency[i], part.latency[i]);
    total->waiting[i] = std::max(total->waiting[i], part.waiting[i]);
  }
  if (part.shortest_over > 0 && (total->shortest_over == 0 || part.shortest_over < total->shortest_over)) {
    total->shortest_over = part.shortest_over;
  }
  total->fault_only += part.fault_only;
  if (part.example >= 0 && (total->example < 0 || part.example < total->example)) {
    total->example = part.example;
  }
}

struct Job {
  size_t class_index;
  Traffic traffic;
};

// Lengths over the bound at one length, by blanking
std::vector<std::vector<int>> lengths_over(13);

std::string describe(const Traffic& traffic, const Slots& slots) {
  std::string lengths;
  std::string gaps;
  for (const Unit& unit : traffic.units) {
    lengths += (lengths.empty() ? "" : " and ") + std::to_string(unit.length);
    if (unit.gap != traffic.units[0].gap || gaps.empty()) {
      gaps += (gaps.empty() ? "" : " and ") + std::to_string(unit.gap);
    }
  }
  std::string text = lengths + "-byte lines, blanking " + gaps;
  if (traffic.fill > 0) {
    text += ", SF every " + std::to_string(traffic.fill);
  }
  return text + ", slots " + std::to_string(slots.first) + " to " + std::to_string(slots.last);
}

std::vector<ClassResult> run_classes(int fault) {
  std::vector<ClassResult> classes;
  std::vector<Job> jobs;
  auto add = [&](const Traffic& traffic) { jobs.push_back({classes.size() - 1, traffic}); };

  // one length, blanking 5 to 12
  classes.emplace_back("one length, blanking 5 to 12", true);
  for (int length = 1; length <= 200; length++) {
    for (int gap = 5; gap <= 12; gap++) {
      add({{{length, gap}}, 0});
    }
  }

  // SF inside lines
  classes.emplace_back("one length, blanking 5, SF every 2 to 8", true);
  for (int length = 1; length <= 200; length++) {
    for (int fill = 2; fill <= 8; fill++) {
      add({{{length, 5}}, fill});
    }
  }

  // two lengths alternating
  classes.emplace_back("1 to 24 against 1 to 24, blanking 5", true);
  for (int first = 1; first <= 24; first++) {
    for (int second = 1; second <= 24; second++) {
      if (first != second) {
        add({{{first, 5}, {second, 5}}, 0});
      }
    }
  }
  classes.emplace_back("1 to 4 and 9 against 1 to 200, blanking 5", true);
  for (int first : {1, 2, 3, 4, 9}) {
    for (int second = 1; second <= 200; second++) {
      add({{{first, 5}, {second, 5}}, 0});
      add({{{second, 5}, {first, 5}}, 0});
    }
  }

  // BE alone between lines
  classes.emplace_back("BE only, one length 1 to 200", false);
  for (int length = 1; length <= 200; length++) {
    add({{{length, 1}}, 0});
  }
  classes.emplace_back("BE only, 1 to 24 against 1 to 24", false);
  for (int first = 1; first <= 24; first++) {
    for (int second = 1; second <= 24; second++) {
      if (first != second) {
        add({{{first, 1}, {second, 1}}, 0});
      }
    }
  }
  classes.emplace_back("BE only after every other line, 1 to 24", false);
  for (int first = 1; first <= 24; first++) {
    for (int second = 1; second <= 24; second++) {
      add({{{first, 1}, {second, 5}}, 0});
    }
  }

  // two threads
  std::vector<char> over(jobs.size());
  std::vector<std::vector<ClassResult>> parts(2, classes);
  std::atomic<size_t> next(0);
  auto worker = [&](int thread) {
    for (size_t job = next++; job < jobs.size(); job = next++) {
      over[job] = run_traffic(jobs[job].traffic, fault, job, &parts[thread][jobs[job].class_index]);
    }
  };
  std::thread second(worker, 1);
  worker(0);
  second.join();

  for (const std::vector<ClassResult>& part : parts) {
    for (size_t i = 0; i < classes.size(); i++) {
      merge(part[i], &classes[i]);
    }
  }
  for (ClassResult& result : classes) {
    if (result.example >= 0) {
      const Job& job = jobs[result.example / kSlotRanges.size()];
      result.example_text = describe(job.traffic, kSlotRanges[result.example % kSlotRanges.size()]);
    }
  }
  for (size_t job = 0; job < jobs.size(); job++) {
    if (jobs[job].class_index == 0 && over[job]) {
      lengths_over[jobs[job].traffic.units[0].gap].push_back(jobs[job].traffic.units[0].length);
    }
  }
  return classes;
}

// SHORTEST COUNTEREXAMPLE
// Takes the shortest line over the bound at one length and the shortest
// blanking, then the case that gets there in the fewest cycles.
void print_counterexample() {
  for (int length = 1; length <= 200; length++) {
    for (int gap = 5; gap <= 12; gap++) {
      Traffic traffic = {{{length, gap}}, 0};
      bool found = false;
      Slots best_slots = {0, 0};
      int best_start = 0;
      int best_cycles = 0;
      Violation best;
      for (const Slots& slots : kSlotRanges) {
        std::vector<std::vector<Position>> pairs = pair_positions(slots);
        for (int start = 0; start < symbols_per_mtp(slots); start++) {
          Replay replay(traffic, pairs, start, 0, 0);
          Visited visited(traffic);
          CaseResult result = replay.run(&visited, false);
          int cycles = result.first.write - result.first_cycle;
          if (result.first.found && (!found || cycles < best_cycles)) {
            found = true;
            best = result.first;
            best_cycles = cycles;
            best_slots = slots;
            best_start = start;
          }
        }
      }
      if (!found) {
        continue;
      }
      std::printf("\nshortest counterexample: %d-byte lines, blanking %d, slots %d to %d, phase %d\n", length, gap,
                  best_slots.first, best_slots.last, best.phase);
      std::printf("first pixel byte at stream symbol %d of the MTP (slot %d, lane %d)\n", best_start,
                  best_slots.first + best_start / 4, best_start % 4);
      std::printf("byte %d.%d taken in cycle %d, written in cycle %d, latency %d\n", best.line, best.byte,
                  best.arrival, best.write, best.latency);
      std::printf("(bytes as line.byte, e for the earlier slot; each write gives its bytes, memory and cycles waited;"
                  " halves left waiting in memories 0 and 1)\n");
      std::vector<std::vector<Position>> pairs = pair_positions(best_slots);
      Replay replay(traffic, pairs, best_start, 0, 0);
      replay.run(nullptr, true);
      return;
    }
  }
}

}  // namespace

int main(int argc, char** argv) {
  int fault = 0;
  for (int i = 1; i < argc; i++) {
    if (std::strcmp(argv[i], "--fault") == 0 && i + 1 < argc) {
      fault = std::atoi(argv[++i]);
    } else {
      std::fprintf(stderr, "usage: %s [--fault N]\n", argv[0]);
      return 2;
    }
  }
  if (fault < 0 || fault > kFaults) {
    std::fprintf(stderr, "no fault %d\n", fault);
    return 2;
  }
  std::printf("write port model, fault %d\n\n", fault);

  std::vector<ClassResult> classes = run_classes(fault);

  // RESULTS
  std::printf("%-42s %8s %8s %7s %7s %7s %8s %7s %8s %9s\n", "traffic", "patterns", "cases", "phase 0", "phase 1",
              "waiting", "over 8", "grows", "shortest", "unsettled");
  bool pass = true;
  for (const ClassResult& result : classes) {
    std::printf("%-42s %8ld %8ld %7d %7d %4d %2d %8ld %7ld %8d %9ld\n", result.name, result.patterns, result.cases,
                result.latency[0], result.latency[1], result.waiting[0], result.waiting[1], result.over, result.grows,
                result.shortest_over, result.unsettled);
    pass = pass && result.order_errors == 0 && !(result.legal && (result.over > 0 || result.unsettled > 0));
  }

  std::printf("\nline lengths over 8 at one length\n");
  for (int gap = 5; gap <= 12; gap++) {
    std::printf("blanking %2d:", gap);
    const std::vector<int>& lengths = lengths_over[gap];
    for (size_t i = 0; i < lengths.size(); i++) {
      size_t j = i;
      while (j + 1 < lengths.size() && lengths[j + 1] == lengths[j] + 1) {
        j++;
      }
      std::printf(j > i ? " %d-%d" : " %d", lengths[i], lengths[j]);
      i = j;
    }
    std::printf(lengths.empty() ? " none\n" : "\n");
  }

  // findings against the rule
  bool found = false;
  for (const ClassResult& result : classes) {
    if (result.order_errors > 0) {
      std::printf("%s%s: second half written before its word had an address in %ld cases\n", found ? "" : "\n",
                  result.name, result.order_errors);
      found = true;
    }
    if (result.fault_only > 0) {
      std::printf("%s%s: over 8 where the rule holds in %ld patterns, first %s\n", found ? "" : "\n", result.name,
                  result.fault_only, result.example_text.c_str());
      found = true;
    }
  }


  // A fault is judged against the rule, which may itself break the bound.
  if (fault != 0) {
    std::printf("\n%s\n", found ? "FAULT FOUND" : "FAULT NOT FOUND");
    return found ? 1 : 0;
  }
  if (classes[0].over > 0) {
    print_counterexample();
  }
  std::printf("\n%s\n", pass ? "PASS: every byte of legal traffic written within 8 cycles"
                             : "FAIL: bound or order broken for legal traffic");
  return pass ? 0 : 1;
}
