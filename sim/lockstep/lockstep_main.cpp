#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vlockstep_top.h"
#include "verilated.h"

namespace {

// EXIT STATUS
constexpr int EXIT_PASS = 0;
constexpr int EXIT_DIFFERENCE = 1;
constexpr int EXIT_HARNESS = 2;

// SIZES
constexpr int TAGS = 256;
constexpr int SLOTS = 4;
constexpr int PORTS = 8;
constexpr int LANES = 16;
constexpr int WAKEUPS = 6;
constexpr int QUEUES = 4;
constexpr int UOP_RING = 1 << 20;
constexpr uint32_t ID_MASK = (1u << 25) - 1;
constexpr int FIRST_COMPARED_CYCLE = 2;

// RANDOM
class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed ^ 0x9E3779B97F4A7C15ull) {
    next();
    next();
  }

  uint64_t next() {
    uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }

  int range(int low, int high) {
    if (high <= low) return low;
    return low + static_cast<int>(next() % static_cast<uint64_t>(high - low + 1));
  }

  bool chance(int per_mille) { return static_cast<int>(next() % 1000) < per_mille; }

 private:
  uint64_t state_;
};

// BIT FIELDS
void set_bits(uint32_t* words, int lsb, int width, uint64_t value) {
  for (int b = 0; b < width; b++) {
    int bit = lsb + b;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> b) & 1) {
      words[bit / 32] |= mask;
    } else {
      words[bit / 32] &= ~mask;
    }
  }
}

uint64_t get_bits(const uint32_t* words, int lsb, int width) {
  uint64_t value = 0;
  for (int b = 0; b < width; b++) {
    int bit = lsb + b;
    value |= static_cast<uint64_t>((words[bit / 32] >> (bit % 32)) & 1) << b;
  }
  return value;
}

// MIXES
struct Mix {
  const char* name;
  int group_rate;         // per mille of cycles in which rename has a new group ready
  int slots_min;
  int slots_max;
  int fp_rate;            // per mille of micro-ops in the FP class
  int unpipelined_rate;
  int config_rate;        // per mille of groups carrying a configuration packet
  int narrow_rate;        // per mille of packets naming one queue a class
  int throttle_rate;      // per mille of packets with a throttle above 0
  int small_limit_rate;   // per mille of packets with limits of 0 to 3
  int dependency_rate;    // source on a recent destination of the block
  int external_rate;      // source on a new tag of a producer outside the block
  int external_delay_min;
  int external_delay_max;
  int wake_width;         // wakeup buses in use, the rest wait
  int kill_rate;          // per mille of cycles with a wakeup in which one is cancelled
  int rewake_same_cycle;  // per mille of kills with a wakeup of the killed tag in the kill cycle
  int rewake_max;
  int spurious_rate;      // per mille of cycles with a redundant wakeup of a readable tag
  int lane_rate;          // per mille of lanes offered
  int change_rate;        // per mille of stalled cycles in which rename withdraws its group
  int bubble_rate;        // per mille of stalled cycles with no group shown
  int reset_gap_min;      // cycles between resets, 0 for none after the first
  int reset_gap_max;
  int notice_extra;       // notice from A+2 to A+2+notice_extra
};

const Mix MIXES[] = {
    // name        group slots fp  unp  cfg nar  thr small dep  ext delay  wk  kill same max spur lane chg bub  reset gap      extra
    {"balanced",     950, 2, 4, 500,  20,   5, 100,  40,  50, 250, 100, 2, 20, 6,  60, 200, 20,  80, 920, 10, 30, 30000, 90000,  6},
    {"integer",      850, 1, 4, 100, 180,  10, 300, 500, 150, 450, 150, 4, 60, 6, 120, 250, 20, 100, 800, 20, 60, 30000, 90000, 20},
    {"fp",           850, 1, 4, 900, 120,  10, 300, 500, 150, 450, 150, 4, 60, 3, 120, 250, 20, 100, 800, 20, 60, 30000, 90000, 20},
    {"config",       800, 1, 4, 500,  80, 250, 500, 700, 400, 350, 150, 4, 40, 6, 100, 250, 20, 100, 800, 30, 60, 30000, 90000,  8},
    {"kill",         850, 1, 4, 500,  80,  15, 300, 500, 150, 550, 300, 2, 30, 4, 650, 350, 12, 200, 800, 20, 60, 30000, 90000,  8},
    {"reset",        900, 2, 4, 500, 150,  30, 300, 500, 150, 300, 150, 2, 40, 6, 200, 250, 20, 100, 850, 20, 40,   150,  2500, 20},
    {"small_limits", 900, 2, 4, 500,  80,  60, 500, 500, 850, 400, 150, 4, 60, 6, 150, 250, 20, 100, 800, 20, 40, 30000, 90000, 20},
    {"lane_starved", 900, 2, 4, 500,  60,  15, 300, 400, 150, 300, 100, 4, 30, 6, 120, 250, 20, 100, 220, 20, 60, 30000, 90000,  8},
};

const Mix* find_mix(const std::string& name) {
  for (const Mix& mix : MIXES) {
    if (name == mix.name) return &mix;
  }
  return nullptr;
}

// OPERATIONS
struct Operation {
  uint16_t high;  // opcode bits 23:12
  bool fp;
  bool unpipelined;
};

const Operation OPERATIONS[] = {
    {0x080, false, false}, {0x081, false, false}, {0x082, false, false}, {0x180, false, false},
    {0x1C0, false, false}, {0x480, false, true},  {0x481, false, true},  {0x482, false, true},
    {0x483, false, true},  {0x840, true, false},  {0x881, true, false},  {0x842, true, false},
    {0x980, true, false},  {0x981, true, false},  {0xA80, true, false},  {0xBC0, true, false},
    {0xBC1, true, false},  {0x800, true, false},  {0xC80, true, true},   {0xC41, true, true},
};

// EVENT TABLE
// Bit positions of cover_events in lockstep_top.sv.
struct Event {
  const char* name;
  int lsb;
  int width;
};

const Event EVENTS[] = {
    {"queue_full", 0, 4},           {"queue_at_limit", 4, 4},
    {"class_buffer_full", 8, 2},    {"class_buffer_over_4", 10, 2},
    {"dispatch_kill_of_woken", 12, 1}, {"dispatch_kill_with_wake", 13, 1},
    {"queue_kill_of_woken", 14, 1}, {"queue_kill_with_wake", 15, 1},
    {"held_returned", 16, 1},       {"unit_returned", 17, 1},
    {"divider_busy_wait", 18, 4},   {"awaiting_notice", 22, 4},
    {"notice_unawaited", 26, 1},    {"lane_masked", 27, 1},
    {"slot_masked", 28, 1},         {"age_contest", 29, 1},
    {"policy", 30, 4},              {"limit_at_most_2", 34, 1},
    {"throttle", 35, 4},            {"throttle_hold", 39, 1},
    {"throttle_change_in_wait", 40, 1}, {"throttle_reset_in_wait", 41, 1},
};

constexpr int EVENT_BITS = 42;
constexpr int THROTTLE_EVENT = 35;
constexpr int HOLD_EVENT = 39;

// OUTPUT SNAPSHOT
struct Outputs {
  uint32_t disp_ready;
  uint32_t iss_valid;
  uint32_t iss_payload[12];
  uint32_t iss_lane[4];
  uint32_t rfr_valid;
  uint32_t rfr_tag[4];
  uint32_t scan_out;
};

Outputs snapshot(uint32_t disp_ready, uint32_t iss_valid, const uint32_t* iss_payload, const uint32_t* iss_lane,
                 uint32_t rfr_valid, const uint32_t* rfr_tag, uint32_t scan_out) {
  Outputs o;
  std::memset(&o, 0, sizeof(o));
  o.disp_ready = disp_ready;
  o.iss_valid = iss_valid;
  std::memcpy(o.iss_payload, iss_payload, sizeof(o.iss_payload));
  std::memcpy(o.iss_lane, iss_lane, sizeof(o.iss_lane));
  o.rfr_valid = rfr_valid;
  std::memcpy(o.rfr_tag, rfr_tag, sizeof(o.rfr_tag));
  o.scan_out = scan_out;
  return o;
}

Outputs release_outputs(const Vlockstep_top& top) {
  return snapshot(top.release_disp_ready, top.release_iss_valid, top.release_iss_payload.data(),
                  top.release_iss_lane.data(), top.release_rfr_valid, top.release_rfr_tag.data(), top.release_scan_out);
}

Outputs work_outputs(const Vlockstep_top& top) {
  return snapshot(top.work_disp_ready, top.work_iss_valid, top.work_iss_payload.data(), top.work_iss_lane.data(),
                  top.work_rfr_valid, top.work_rfr_tag.data(), top.work_scan_out);
}

// SIDES
std::string reference_name = "release 1.3";
std::string reference_note = "release 1.3";
std::string work_name = "working tree";

// PORT COMPARE
struct Difference {
  std::string port;
  int index;
  uint64_t release_value;
  uint64_t work_value;
  int width;
  std::string valid_note;
};

std::string hex(uint64_t value, int width) {
  char text[32];
  std::snprintf(text, sizeof(text), "%0*" PRIx64, (width + 3) / 4, value);
  return text;
}

bool compare(const Outputs& r, const Outputs& w, Difference& d) {
  if (std::memcmp(&r, &w, sizeof(Outputs)) == 0) return false;

  auto valid_note = [&](const char* name, uint32_t release_valid, uint32_t work_valid, int bit) {
    char text[160];
    std::snprintf(text, sizeof(text), "%s[%d] %s %u, %s %u", name, bit, reference_note.c_str(),
                  (release_valid >> bit) & 1, work_name.c_str(), (work_valid >> bit) & 1);
    return std::string(text);
  };

  if (r.disp_ready != w.disp_ready) {
    d = {"disp_ready", -1, r.disp_ready, w.disp_ready, 1, "disp_ready is itself the valid"};
    return true;
  }
  for (int p = 0; p < PORTS; p++) {
    if (((r.iss_valid ^ w.iss_valid) >> p) & 1) {
      d = {"iss_valid", p, (r.iss_valid >> p) & 1, (w.iss_valid >> p) & 1, 1, "iss_valid is itself the valid"};
      return true;
    }
  }
  auto field = [&](const char* name, const uint32_t* release_words, const uint32_t* work_words, int width, int count,
                   const char* valid, uint32_t release_valid, uint32_t work_valid) {
    for (int index = 0; index < count; index++) {
      uint64_t a = get_bits(release_words, width * index, width);
      uint64_t b = get_bits(work_words, width * index, width);
      if (a != b) {
        d = {name, index, a, b, width, valid_note(valid, release_valid, work_valid, index)};
        return true;
      }
    }
    return false;
  };

  if (field("iss_payload", r.iss_payload, w.iss_payload, 46, PORTS, "iss_valid", r.iss_valid, w.iss_valid)) return true;
  if (field("iss_lane", r.iss_lane, w.iss_lane, 15, PORTS, "iss_valid", r.iss_valid, w.iss_valid)) return true;
  for (int l = 0; l < LANES; l++) {
    if (((r.rfr_valid ^ w.rfr_valid) >> l) & 1) {
      d = {"rfr_valid", l, (r.rfr_valid >> l) & 1, (w.rfr_valid >> l) & 1, 1, "rfr_valid is itself the valid"};
      return true;
    }
  }
  if (field("rfr_tag", r.rfr_tag, w.rfr_tag, 8, LANES, "rfr_valid", r.rfr_valid, w.rfr_valid)) return true;
  if (r.scan_out != w.scan_out) {
    d = {"scan_out", -1, r.scan_out, w.scan_out, 16, "scan_out has no valid"};
    return true;
  }
  return false;
}

// EXECUTION SIDE AND RENAME
enum class TagState { Free, Pending, Readable };
enum class UopState { Created, Taken, Done, Discarded, Withdrawn };

struct Uop {
  uint32_t id = 0;
  bool used = false;
  bool is_config = false;
  bool fp = false;
  bool unpipelined = false;
  int latency = 3;
  int sources = 0;
  int tag[3] = {0, 0, 0};
  bool dest_valid = false;
  int dest = 0;
  uint64_t payload = 0;
  UopState state = UopState::Created;
  int64_t taken = -1;
};

struct WakeRequest {
  int tag;
  int64_t due;
};

struct Notice {
  int64_t cycle;
  int cycles;
};

struct Counters {
  int64_t cycles = 0;
  int64_t transfers = 0;
  int64_t uops_taken = 0;
  int64_t packets_taken = 0;
  int64_t issues = 0;
  int64_t issues_in_reset = 0;
  int64_t peak_issue = 0;
  int64_t dropped = 0;
  int64_t wakeups = 0;
  int64_t late_wakeups = 0;
  int64_t redundant_wakeups = 0;
  int64_t kills = 0;
  int64_t kills_with_readers = 0;
  int64_t kill_cycle_wakeups = 0;
  int64_t notices = 0;
  int64_t notices_in_reset = 0;
  int64_t resets = 0;
  int64_t resets_mid_traffic = 0;
  int64_t transfers_at_reset_end = 0;
  int64_t offered_in_reset = 0;
  int64_t transfers_back_to_back = 0;
  int64_t packet_then_transfer = 0;
  int64_t groups_at_throttle[4] = {0, 0, 0, 0};
  int64_t groups_held_by_wait = 0;
  int64_t discarded = 0;
  int64_t withdrawn_groups = 0;
  int64_t stalled_cycles = 0;
  int64_t policy_packets[4] = {0, 0, 0, 0};
  int64_t small_limit_packets = 0;
  int64_t large_limit_packets = 0;
  int64_t max_in_flight = 0;
  int64_t shortest_latency = 1000000;
  int64_t longest_quiet = 0;
  int64_t anomalies = 0;
  int64_t events[64] = {};
};

struct Inputs {
  bool rst_n = false;
  uint32_t disp_valid = 0;
  uint32_t disp_uop[10] = {};
  uint32_t rfg_avail = 0;
  uint32_t wk_valid = 0;
  uint64_t wk_tag = 0;
  uint32_t dvn_valid = 0;
  uint32_t dvn_cycles = 0;
  bool kill_valid = false;
  uint32_t kill_tag = 0;
  uint32_t scan_in = 0;
};

class Environment {
 public:
  Environment(const Mix& mix, uint64_t seed, bool throttle_zero)
      : mix_(mix), random_(seed * 0x100000001B3ull + hash(mix.name)), throttle_zero_(throttle_zero) {
    uops_.resize(UOP_RING);
    for (int t = 0; t < TAGS; t++) {
      tag_state_[t] = TagState::Free;
      tag_ready_[t] = true;
      readers_[t] = 0;
      free_at_[t] = -1;
      free_tags_.push_back(t);
    }
    for (auto& plan : kill_plan_) plan = {-1, 0};
    reset_start_ = 0;
    reset_length_ = random_.range(4, 8);
    next_reset_ = mix_.reset_gap_min > 0 ? random_.range(mix_.reset_gap_min, mix_.reset_gap_max) : -1;
  }

  const Counters& counters() const { return counters_; }
  int64_t reset_start() const { return reset_start_; }

  // Outputs of cycle now, inputs of cycle now.
  Inputs step(int64_t now, const Outputs& out) {
    Inputs in;
    now_ = now;
    counters_.cycles++;

    observe_issues(out);
    if (now_ == reset_start_ + 2) discard_after_reset();
    release_tags();

    // RESET
    if (next_reset_ >= 0 && now_ == next_reset_) {
      start_reset();
    }
    in.rst_n = !(now_ >= reset_start_ && now_ < reset_start_ + reset_length_);

    // KILL
    int kill_tag = -1;
    const KillPlan& plan = kill_plan_[now_ % 4];
    if (plan.cycle == now_) kill_tag = plan.tag;
    in.kill_valid = kill_tag >= 0;
    in.kill_tag = kill_tag >= 0 ? kill_tag : static_cast<uint32_t>(random_.next() & 0xFF);

    // WAKEUPS
    send_wakeups(in, kill_tag);

    // NOTICES
    in.dvn_cycles = static_cast<uint32_t>(random_.next() & 0xFFFFFF);
    for (int q = 0; q < QUEUES; q++) {
      auto& list = notices_[q];
      for (size_t i = 0; i < list.size(); i++) {
        if (list[i].cycle == now_) {
          in.dvn_valid |= 1u << q;
          in.dvn_cycles = (in.dvn_cycles & ~(0x3Fu << (6 * q))) | (static_cast<uint32_t>(list[i].cycles) << (6 * q));
          list.erase(list.begin() + i);
          counters_.notices++;
          if (in_reset_window()) counters_.notices_in_reset++;
          break;
        }
      }
    }

    // LANES
    int lane_draw = random_.range(0, 999);
    if (lane_draw < 40) {
      in.rfg_avail = 0xFFFF;
    } else if (lane_draw < 60) {
      in.rfg_avail = 0;
    } else {
      for (int l = 0; l < LANES; l++) {
        if (random_.chance(mix_.lane_rate)) in.rfg_avail |= 1u << l;
      }
    }

    // DISPATCH
    drive_group(in, out);

    in.scan_in = static_cast<uint32_t>(random_.next() & 0xFFFF);

    // rename's view of readiness takes this cycle's wakeups, then its kill, which wins
    for (int w = 0; w < WAKEUPS; w++) {
      if ((in.wk_valid >> w) & 1) tag_ready_[(in.wk_tag >> (8 * w)) & 0xFF] = true;
    }
    if (kill_tag >= 0) {
      tag_ready_[kill_tag] = false;
    }

    count_in_flight();
    return in;
  }

  void record_events(uint64_t events) {
    events_ = events;
    for (int b = 0; b < EVENT_BITS; b++) {
      if ((events >> b) & 1) counters_.events[b]++;
    }
  }

 private:
  struct KillPlan {
    int64_t cycle;
    int tag;
  };

  static uint64_t hash(const char* text) {
    uint64_t h = 1469598103934665603ull;
    for (; *text; text++) h = (h ^ static_cast<uint8_t>(*text)) * 1099511628211ull;
    return h;
  }

  bool in_reset_window() const { return now_ >= reset_start_ && now_ <= reset_start_ + reset_length_ + 1; }

  bool killed_in(int64_t cycle, int tag) const {
    if (cycle < 0) return false;
    const KillPlan& plan = kill_plan_[cycle % 4];
    return plan.cycle == cycle && plan.tag == tag;
  }

  Uop* find_uop(uint32_t id) {
    Uop& u = uops_[id % UOP_RING];
    if (!u.used || u.id != id) return nullptr;
    return &u;
  }

  void anomaly(const char* text, int port, uint64_t payload) {
    counters_.anomalies++;
    if (counters_.anomalies <= 10) {
      std::printf("  stimulus lost track in cycle %" PRId64 ": %s (port %d, payload %s)\n", now_, text, port,
                  hex(payload, 46).c_str());
    }
  }

  // ISSUES OF THE CURRENT CYCLE
  void observe_issues(const Outputs& out) {
    int issued = 0;
    for (int p = 0; p < PORTS; p++) {
      if (!((out.iss_valid >> p) & 1)) continue;
      issued++;
      uint64_t payload = get_bits(out.iss_payload, 46 * p, 46);
      uint32_t id = static_cast<uint32_t>((payload & 0x1FFF) | (((payload >> 22) & 0xFFF) << 13));
      Uop* u = find_uop(id);
      if (u == nullptr || u->is_config) {
        anomaly("payload of no dispatched micro-op", p, payload);
        continue;
      }
      if (u->state != UopState::Taken) {
        anomaly("micro-op not waiting in the block", p, payload);
        continue;
      }
      if (u->fp != (p / 2 >= 2) || (u->unpipelined && p % 2 == 0)) {
        anomaly("micro-op on a port of another class or unit", p, payload);
        continue;
      }
      counters_.issues++;
      counters_.shortest_latency = std::min(counters_.shortest_latency, now_ - u->taken);
      if (now_ == reset_start_ || now_ == reset_start_ + 1) counters_.issues_in_reset++;

      bool dropped = false;
      for (int k = 0; k < u->sources; k++) {
        if (killed_in(now_ - 1, u->tag[k]) || killed_in(now_, u->tag[k])) dropped = true;
      }
      if (dropped) {
        counters_.dropped++;
        continue;
      }

      u->state = UopState::Done;
      for (int k = 0; k < u->sources; k++) readers_[u->tag[k]]--;
      in_flight_--;
      last_issue_ = now_;
      int q = p / 2;
      if (u->unpipelined) {
        int64_t notice = now_ + 2 + random_.range(0, mix_.notice_extra);
        while (notice_taken(q, notice)) notice++;
        int longest = static_cast<int>(std::min<int64_t>(63, now_ + 64 - notice));
        int cycles = random_.range(10, longest);
        notices_[q].push_back({notice, cycles});
        if (u->dest_valid) wake_queue_.push_back({u->dest, notice + cycles - 2});
      } else if (u->dest_valid) {
        wake_queue_.push_back({u->dest, now_ + u->latency - 2});
      }
    }
    counters_.peak_issue = std::max<int64_t>(counters_.peak_issue, issued);
    if (in_flight_ > 0) counters_.longest_quiet = std::max(counters_.longest_quiet, now_ - last_issue_);
  }

  bool notice_taken(int q, int64_t cycle) const {
    for (const Notice& n : notices_[q]) {
      if (n.cycle == cycle) return true;
    }
    return false;
  }

  // RESET
  void start_reset() {
    reset_start_ = now_;
    reset_length_ = random_.chance(600) ? 4 : random_.range(5, 12);
    next_reset_ = now_ + random_.range(mix_.reset_gap_min, mix_.reset_gap_max);
    counters_.resets++;
    if (in_flight_ > 0) counters_.resets_mid_traffic++;
  }

  // Every micro-op not issued for good by cycle 1 of the reset is gone. The tags it would have
  // written read as readable again, as rename restores them.
  void discard_after_reset() {
    for (uint32_t id : taken_) {
      Uop* u = find_uop(id);
      if (u == nullptr || u->state != UopState::Taken) continue;
      u->state = UopState::Discarded;
      counters_.discarded++;
      in_flight_--;
      for (int k = 0; k < u->sources; k++) readers_[u->tag[k]]--;
      if (u->dest_valid && tag_state_[u->dest] == TagState::Pending) {
        tag_state_[u->dest] = TagState::Readable;
        tag_ready_[u->dest] = true;
        free_at_[u->dest] = now_ + 4;
      }
    }
    taken_.clear();
  }

  // TAGS
  void release_tags() {
    for (int t = 0; t < TAGS; t++) {
      if (tag_state_[t] == TagState::Readable && free_at_[t] >= 0 && now_ >= free_at_[t]) {
        tag_state_[t] = TagState::Free;
        free_at_[t] = -1;
        free_tags_.push_back(t);
      }
    }
    // taken_ keeps only micro-ops still in the block
    if (taken_.size() > 4096) {
      std::vector<uint32_t> keep;
      for (uint32_t id : taken_) {
        Uop* u = find_uop(id);
        if (u != nullptr && u->state == UopState::Taken) keep.push_back(id);
      }
      taken_.swap(keep);
    }
  }

  int allocate_tag() {
    for (size_t i = 0; i < free_tags_.size(); i++) {
      int t = free_tags_[i];
      if (readers_[t] == 0) {
        free_tags_.erase(free_tags_.begin() + i);
        tag_state_[t] = TagState::Pending;
        tag_ready_[t] = false;
        return t;
      }
    }
    return -1;
  }

  // WAKEUPS
  void send_wakeups(Inputs& in, int kill_tag) {
    int sent = 0;
    uint64_t tags = random_.next() & 0xFFFFFFFFFFFFull;
    auto put = [&](int tag) {
      in.wk_valid |= 1u << sent;
      tags = (tags & ~(0xFFull << (8 * sent))) | (static_cast<uint64_t>(tag) << (8 * sent));
      sent++;
    };

    // A wakeup of the tag killed in this cycle is lost to the kill, so another follows.
    if (kill_tag >= 0) {
      counters_.kills++;
      if (readers_[kill_tag] > 0) counters_.kills_with_readers++;
      tag_state_[kill_tag] = TagState::Pending;
      free_at_[kill_tag] = -1;
      if (random_.chance(mix_.rewake_same_cycle)) {
        put(kill_tag);
        counters_.kill_cycle_wakeups++;
      }
      wake_queue_.push_back({kill_tag, now_ + random_.range(1, mix_.rewake_max)});
    }

    // due wakeups, oldest first, the rest wait for a free bus
    std::stable_sort(wake_queue_.begin(), wake_queue_.end(),
                     [](const WakeRequest& a, const WakeRequest& b) { return a.due < b.due; });
    std::vector<int> real;
    size_t i = 0;
    while (i < wake_queue_.size() && wake_queue_[i].due <= now_ && sent < mix_.wake_width) {
      int tag = wake_queue_[i].tag;
      if (tag == kill_tag) {
        i++;
        continue;
      }
      if (wake_queue_[i].due < now_) counters_.late_wakeups++;
      wake_queue_.erase(wake_queue_.begin() + i);
      if (std::find(real.begin(), real.end(), tag) != real.end()) continue;
      put(tag);
      real.push_back(tag);
      counters_.wakeups++;
      tag_state_[tag] = TagState::Readable;
      free_at_[tag] = now_ + 4 + random_.range(0, 40);
    }

    // redundant wakeups of values already readable, mostly of tags that waiting micro-ops read
    while (sent < WAKEUPS && random_.chance(mix_.spurious_rate)) {
      int tag = -1;
      if (!recent_sources_.empty() && random_.chance(700)) {
        tag = recent_sources_[random_.range(0, static_cast<int>(recent_sources_.size()) - 1)];
      } else {
        tag = random_.range(0, TAGS - 1);
      }
      bool killed_next = kill_plan_[(now_ + 1) % 4].cycle == now_ + 1 && kill_plan_[(now_ + 1) % 4].tag == tag;
      bool repeated = std::find(real.begin(), real.end(), tag) != real.end();
      if (tag_state_[tag] == TagState::Pending || tag == kill_tag || killed_next || repeated) break;
      put(tag);
      counters_.redundant_wakeups++;
    }

    // at most one cancellable wakeup a cycle, preferring a tag that micro-ops read
    if (!real.empty() && random_.chance(mix_.kill_rate)) {
      int best = real[random_.range(0, static_cast<int>(real.size()) - 1)];
      for (int tag : real) {
        if (readers_[tag] > readers_[best]) best = tag;
      }
      kill_plan_[(now_ + 2) % 4] = {now_ + 2, best};
    }

    in.wk_tag = tags;
  }

  // GROUPS
  uint64_t config_payload() {
    uint64_t payload = random_.next() & ((1ull << 46) - 1);
    int policy = random_.chance(mix_.narrow_rate) ? random_.range(2, 3) : random_.range(0, 1);
    payload = (payload & ~3ull) | static_cast<uint64_t>(policy);
    bool small = random_.chance(mix_.small_limit_rate);
    for (int q = 0; q < QUEUES; q++) {
      int limit;
      if (small) {
        limit = random_.range(0, 3);
      } else {
        int draw = random_.range(0, 9);
        if (draw < 3) {
          limit = random_.range(4, 15);
        } else if (draw < 7) {
          limit = 16;
        } else {
          limit = random_.range(17, 63);
        }
      }
      payload = (payload & ~(0x3Full << (2 + 6 * q))) | (static_cast<uint64_t>(limit) << (2 + 6 * q));
    }
    int throttle = random_.chance(mix_.throttle_rate) ? random_.range(1, 3) : 0;
    payload = (payload & ~(3ull << 26)) | (static_cast<uint64_t>(throttle) << 26);
    // The throttle is cleared after the draw, so the random sequence is the same with or without it.
    if (throttle_zero_) payload &= ~(3ull << 26);
    return payload;
  }

  int choose_source() {
    if (!recent_dests_.empty() && random_.chance(mix_.dependency_rate)) {
      return recent_dests_[random_.range(0, static_cast<int>(recent_dests_.size()) - 1)];
    }
    if (random_.chance(mix_.external_rate)) {
      int tag = allocate_tag();
      if (tag >= 0) {
        wake_queue_.push_back({tag, now_ + random_.range(mix_.external_delay_min, mix_.external_delay_max)});
        return tag;
      }
    }
    return random_.range(0, TAGS - 1);
  }

  uint32_t new_uop(bool is_config) {
    uint32_t id = next_id_;
    next_id_ = (next_id_ + 1) & ID_MASK;
    Uop& u = uops_[id % UOP_RING];
    u = Uop();
    u.id = id;
    u.used = true;
    u.is_config = is_config;
    if (is_config) {
      u.payload = config_payload();
      return id;
    }

    bool fp = random_.chance(mix_.fp_rate);
    bool unpipelined = random_.chance(mix_.unpipelined_rate);
    std::vector<const Operation*> choices;
    for (const Operation& op : OPERATIONS) {
      if (op.fp == fp && op.unpipelined == unpipelined) choices.push_back(&op);
    }
    const Operation& op = *choices[random_.range(0, static_cast<int>(choices.size()) - 1)];
    u.fp = fp;
    u.unpipelined = unpipelined;
    u.latency = 3 + ((op.high >> 8) & 3);
    u.sources = (op.high >> 6) & 3;
    for (int k = 0; k < u.sources; k++) {
      u.tag[k] = choose_source();
      readers_[u.tag[k]]++;
      recent_sources_.push_back(u.tag[k]);
      if (recent_sources_.size() > 24) recent_sources_.pop_front();
    }
    u.dest = allocate_tag();
    u.dest_valid = u.dest >= 0 && random_.chance(960);
    if (u.dest >= 0 && !u.dest_valid) {
      tag_state_[u.dest] = TagState::Free;
      tag_ready_[u.dest] = true;
      free_tags_.push_front(u.dest);
    }
    if (u.dest_valid) {
      recent_dests_.push_back(u.dest);
      if (recent_dests_.size() > 16) recent_dests_.pop_front();
    } else {
      u.dest = static_cast<int>(random_.next() & 0xFF);
    }

    uint64_t payload = 0;
    payload |= static_cast<uint64_t>(id & 0x1FFF);
    payload |= static_cast<uint64_t>(u.dest_valid) << 13;
    payload |= static_cast<uint64_t>(u.dest & 0xFF) << 14;
    payload |= static_cast<uint64_t>((id >> 13) & 0xFFF) << 22;
    payload |= static_cast<uint64_t>(op.high) << 34;
    u.payload = payload;
    return id;
  }

  void create_group() {
    int count = random_.range(mix_.slots_min, mix_.slots_max);
    bool used[SLOTS] = {false, false, false, false};
    for (int i = 0; i < count; i++) {
      int s = random_.range(0, SLOTS - 1);
      while (used[s]) s = (s + 1) % SLOTS;
      used[s] = true;
    }
    int packets = 0;
    if (random_.chance(mix_.config_rate)) packets = random_.chance(200) ? 2 : 1;
    bool packet[SLOTS] = {false, false, false, false};
    for (int i = 0; i < packets; i++) {
      int s = random_.range(0, SLOTS - 1);
      used[s] = true;
      packet[s] = true;
    }
    group_valid_ = 0;
    for (int s = 0; s < SLOTS; s++) {
      if (!used[s]) continue;
      group_id_[s] = new_uop(packet[s]);
      group_valid_ |= 1u << s;
    }
  }

  // Rename takes the group back: its destinations return to the free list as they were.
  void withdraw_group() {
    for (int s = SLOTS - 1; s >= 0; s--) {
      if (!((group_valid_ >> s) & 1)) continue;
      Uop* u = find_uop(group_id_[s]);
      if (u == nullptr) continue;
      u->state = UopState::Withdrawn;
      if (u->is_config) continue;
      for (int k = 0; k < u->sources; k++) readers_[u->tag[k]]--;
      if (u->dest_valid) {
        tag_state_[u->dest] = TagState::Free;
        tag_ready_[u->dest] = true;
        free_tags_.push_front(u->dest);
        recent_dests_.erase(std::remove(recent_dests_.begin(), recent_dests_.end(), u->dest), recent_dests_.end());
      }
    }
    group_valid_ = 0;
    counters_.withdrawn_groups++;
  }

  void encode_group(Inputs& in) {
    for (int w = 0; w < 10; w++) in.disp_uop[w] = static_cast<uint32_t>(random_.next());
    in.disp_uop[9] &= (1u << (308 - 288)) - 1;
    for (int s = 0; s < SLOTS; s++) {
      if (!((group_valid_ >> s) & 1)) continue;
      const Uop* u = find_uop(group_id_[s]);
      int base = 77 * s;
      set_bits(in.disp_uop, base, 46, u->payload);
      set_bits(in.disp_uop, base + 76, 1, u->is_config ? 1 : 0);
      if (u->is_config) continue;
      for (int k = 0; k < 3; k++) {
        int field = base + 46 + 10 * k;
        if (k < u->sources) {
          set_bits(in.disp_uop, field, 1, tag_ready_[u->tag[k]] ? 1 : 0);
          set_bits(in.disp_uop, field + 1, 8, static_cast<uint64_t>(u->tag[k]));
          set_bits(in.disp_uop, field + 9, 1, 1);
        } else {
          set_bits(in.disp_uop, field + 9, 1, 0);
        }
      }
    }
  }

  void drive_group(Inputs& in, const Outputs& out) {
    bool stalled = !in.rst_n || !out.disp_ready;
    bool reset_end_window = now_ >= reset_start_ && now_ <= reset_start_ + reset_length_ + 3;

    if (group_valid_ != 0 && stalled && !reset_end_window && random_.chance(mix_.change_rate)) {
      withdraw_group();
    }
    if (group_valid_ == 0 && (reset_end_window || random_.chance(mix_.group_rate)) && free_tags_.size() > 24) {
      create_group();
    }

    bool bubble = stalled && !reset_end_window && random_.chance(mix_.bubble_rate);
    encode_group(in);
    in.disp_valid = bubble ? 0 : group_valid_;
    if (in.disp_valid != 0 && !in.rst_n && out.disp_ready) counters_.offered_in_reset++;
    if (in.rst_n && group_valid_ != 0 && !out.disp_ready && now_ > reset_start_ + reset_length_ + 3) {
      counters_.stalled_cycles++;
    }
    if (in.rst_n && in.disp_valid != 0 && !out.disp_ready && ((events_ >> HOLD_EVENT) & 1)) {
      counters_.groups_held_by_wait++;
    }

    // A transfer needs rst_n, disp_ready and a valid slot in the same cycle.
    if (in.rst_n && out.disp_ready && in.disp_valid != 0) {
      counters_.transfers++;
      count_throttle();
      if (now_ == reset_start_ + reset_length_ + 3) counters_.transfers_at_reset_end++;
      if (last_transfer_ == now_ - 1) counters_.transfers_back_to_back++;
      if (last_packet_transfer_ == now_ - 1) counters_.packet_then_transfer++;
      last_transfer_ = now_;
      for (int s = 0; s < SLOTS; s++) {
        if (!((group_valid_ >> s) & 1)) continue;
        Uop* u = find_uop(group_id_[s]);
        if (u->is_config) {
          count_packet(u->payload);
          last_packet_transfer_ = now_;
          u->state = UopState::Done;
          continue;
        }
        u->state = UopState::Taken;
        u->taken = now_;
        taken_.push_back(u->id);
        in_flight_++;
        counters_.uops_taken++;
      }
      group_valid_ = 0;
    }
  }

  void count_packet(uint64_t payload) {
    bool small = true;
    bool large = false;
    for (int q = 0; q < QUEUES; q++) {
      int limit = static_cast<int>((payload >> (2 + 6 * q)) & 0x3F);
      small = small && limit <= 3;
      large = large || limit >= 16;
    }
    counters_.packets_taken++;
    counters_.policy_packets[payload & 3]++;
    if (small) counters_.small_limit_packets++;
    if (large) counters_.large_limit_packets++;
  }

  // The reference's throttle register, one-hot in the event vector, is the T in force this cycle.
  void count_throttle() {
    uint64_t one_hot = (events_ >> THROTTLE_EVENT) & 0xF;
    for (int k = 0; k < 4; k++) {
      if (one_hot == (1ull << k)) {
        counters_.groups_at_throttle[k]++;
        return;
      }
    }
    counters_.anomalies++;
    std::printf("  stimulus lost track in cycle %" PRId64 ": throttle taps read %" PRIx64 ", not one-hot\n", now_,
                one_hot);
  }

  void count_in_flight() { counters_.max_in_flight = std::max<int64_t>(counters_.max_in_flight, in_flight_); }

  const Mix& mix_;
  Random random_;
  bool throttle_zero_;
  uint64_t events_ = 0;
  Counters counters_;
  int64_t now_ = 0;

  std::vector<Uop> uops_;
  uint32_t next_id_ = 1;
  std::vector<uint32_t> taken_;
  int64_t in_flight_ = 0;
  int64_t last_issue_ = 0;

  TagState tag_state_[TAGS];
  bool tag_ready_[TAGS];
  int readers_[TAGS];
  int64_t free_at_[TAGS];
  std::deque<int> free_tags_;
  std::deque<int> recent_dests_;
  std::deque<int> recent_sources_;

  std::vector<WakeRequest> wake_queue_;
  KillPlan kill_plan_[4];
  std::vector<Notice> notices_[QUEUES];

  uint32_t group_valid_ = 0;
  uint32_t group_id_[SLOTS] = {0, 0, 0, 0};
  int64_t last_transfer_ = -2;
  int64_t last_packet_transfer_ = -2;

  int64_t reset_start_;
  int reset_length_;
  int64_t next_reset_;
};

// DRIVE AND CLOCK
void apply(Vlockstep_top& top, const Inputs& in) {
  top.rst_n = in.rst_n;
  top.disp_valid = in.disp_valid;
  std::memcpy(top.disp_uop.data(), in.disp_uop, sizeof(in.disp_uop));
  top.rfg_avail = in.rfg_avail;
  top.wk_valid = in.wk_valid;
  top.wk_tag = in.wk_tag;
  top.dvn_valid = in.dvn_valid;
  top.dvn_cycles = in.dvn_cycles;
  top.kill_valid = in.kill_valid;
  top.kill_tag = in.kill_tag;
  top.scan_en = 0;
  top.scan_in = in.scan_in;
}

std::vector<std::pair<std::string, int64_t>> counter_list(const Counters& c) {
  std::vector<std::pair<std::string, int64_t>> list = {
      {"transfers", c.transfers},
      {"uops_taken", c.uops_taken},
      {"packets_taken", c.packets_taken},
      {"packets_least_loaded", c.policy_packets[0]},
      {"packets_alternating", c.policy_packets[1]},
      {"packets_first_only", c.policy_packets[2]},
      {"packets_second_only", c.policy_packets[3]},
      {"packets_small_limits", c.small_limit_packets},
      {"packets_large_limits", c.large_limit_packets},
      {"withdrawn_groups", c.withdrawn_groups},
      {"stalled_cycles", c.stalled_cycles},
      {"issues", c.issues},
      {"peak_issue", c.peak_issue},
      {"dropped", c.dropped},
      {"issues_in_reset", c.issues_in_reset},
      {"max_in_flight", c.max_in_flight},
      {"shortest_latency", c.shortest_latency},
      {"longest_quiet", c.longest_quiet},
      {"wakeups", c.wakeups},
      {"late_wakeups", c.late_wakeups},
      {"redundant_wakeups", c.redundant_wakeups},
      {"kills", c.kills},
      {"kills_with_readers", c.kills_with_readers},
      {"kill_cycle_wakeups", c.kill_cycle_wakeups},
      {"notices", c.notices},
      {"notices_in_reset", c.notices_in_reset},
      {"resets", c.resets},
      {"resets_mid_traffic", c.resets_mid_traffic},
      {"transfers_at_reset_end", c.transfers_at_reset_end},
      {"offered_in_reset", c.offered_in_reset},
      {"discarded", c.discarded},
      {"transfers_back_to_back", c.transfers_back_to_back},
      {"packet_then_transfer", c.packet_then_transfer},
      {"groups_at_throttle_0", c.groups_at_throttle[0]},
      {"groups_at_throttle_1", c.groups_at_throttle[1]},
      {"groups_at_throttle_2", c.groups_at_throttle[2]},
      {"groups_at_throttle_3", c.groups_at_throttle[3]},
      {"groups_held_by_wait", c.groups_held_by_wait},
  };
  for (const Event& e : EVENTS) {
    for (int b = 0; b < e.width; b++) {
      std::string name = e.name;
      if (e.width > 1) name += "[" + std::to_string(b) + "]";
      list.emplace_back("state_" + name, c.events[e.lsb + b]);
    }
  }
  return list;
}

void print_counters(const char* mix, const Counters& c, double seconds) {
  std::printf("mix %s: %" PRId64 " cycles in %.1f s (%.0f cycles/s)\n", mix, c.cycles, seconds,
              seconds > 0 ? c.cycles / seconds : 0.0);
  int column = 0;
  for (const auto& [name, value] : counter_list(c)) {
    std::printf("%s%s=%" PRId64, column % 4 == 0 ? "   " : " ", name.c_str(), value);
    if (++column % 4 == 0) std::printf("\n");
  }
  if (column % 4 != 0) std::printf("\n");
}

struct Options {
  std::vector<std::string> mixes;
  int64_t cycles = 100000;
  uint64_t seed = 1;
  bool list = false;
  bool throttle_zero = false;
};

std::vector<std::string> split(const std::string& text) {
  std::vector<std::string> parts;
  size_t start = 0;
  while (start <= text.size()) {
    size_t comma = text.find(',', start);
    if (comma == std::string::npos) comma = text.size();
    if (comma > start) parts.push_back(text.substr(start, comma - start));
    start = comma + 1;
  }
  return parts;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        std::fprintf(stderr, "%s needs a value\n", arg.c_str());
        std::exit(EXIT_HARNESS);
      }
      return argv[++i];
    };
    if (arg == "--mixes") {
      options.mixes = split(value());
    } else if (arg == "--cycles") {
      options.cycles = std::strtoll(value().c_str(), nullptr, 10);
    } else if (arg == "--seed") {
      options.seed = std::strtoull(value().c_str(), nullptr, 10);
    } else if (arg == "--list") {
      options.list = true;
    } else if (arg == "--throttle-zero") {
      options.throttle_zero = true;
    } else if (arg == "--sides") {
      std::vector<std::string> sides = split(value());
      if (sides.size() != 2) {
        std::fprintf(stderr, "--sides needs two names, reference first, separated by a comma\n");
        return EXIT_HARNESS;
      }
      reference_name = reference_note = sides[0];
      work_name = sides[1];
    } else {
      std::fprintf(stderr, "unknown argument %s\n", arg.c_str());
      return EXIT_HARNESS;
    }
  }
  if (options.list) {
    for (const Mix& mix : MIXES) std::printf("%s\n", mix.name);
    return EXIT_PASS;
  }
  if (options.mixes.empty()) {
    for (const Mix& mix : MIXES) options.mixes.push_back(mix.name);
  }
  if (options.cycles <= 0) {
    std::fprintf(stderr, "--cycles must be positive\n");
    return EXIT_HARNESS;
  }

  int64_t total_cycles = 0;
  double total_seconds = 0;
  for (const std::string& name : options.mixes) {
    const Mix* mix = find_mix(name);
    if (mix == nullptr) {
      std::fprintf(stderr, "unknown mix %s\n", name.c_str());
      return EXIT_HARNESS;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->fatalOnError(false);
    context->randReset(0);
    auto top = std::make_unique<Vlockstep_top>(context.get(), "top");
    Environment environment(*mix, options.seed, options.throttle_zero);

    top->clk = 0;
    top->eval();
    auto started = std::chrono::steady_clock::now();
    for (int64_t cycle = 0; cycle < options.cycles; cycle++) {
      Outputs release = release_outputs(*top);
      Outputs work = work_outputs(*top);
      Difference d;
      if (cycle >= FIRST_COMPARED_CYCLE && compare(release, work, d)) {
        std::printf("LOCKSTEP DIFFERENCE in cycle %" PRId64 ", mix %s, seed %" PRIu64 ": port %s", cycle, mix->name,
                    options.seed, d.port.c_str());
        if (d.index >= 0) std::printf(" element %d", d.index);
        std::printf(", %s %s, %s %s (%s)\n", reference_name.c_str(), hex(d.release_value, d.width).c_str(),
                    work_name.c_str(), hex(d.work_value, d.width).c_str(), d.valid_note.c_str());
        std::printf("  last reset began in cycle %" PRId64 "\n", environment.reset_start());
        return EXIT_DIFFERENCE;
      }
      environment.record_events(top->cover_events);

      Inputs in = environment.step(cycle, release);
      if (environment.counters().anomalies > 0) {
        std::printf("LOCKSTEP STIMULUS ERROR in cycle %" PRId64 ", mix %s, seed %" PRIu64 "\n", cycle, mix->name,
                    options.seed);
        return EXIT_HARNESS;
      }
      context->time(2 * cycle + 1);
      top->clk = 0;
      apply(*top, in);
      top->eval();
      context->time(2 * cycle + 2);
      top->clk = 1;
      top->eval();
      if (context->gotError()) {
        std::printf("LOCKSTEP ASSERTION in cycle %" PRId64 ", mix %s, seed %" PRIu64 " (message above)\n", cycle,
                    mix->name, options.seed);
        return EXIT_HARNESS;
      }
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    print_counters(mix->name, environment.counters(), seconds);
    std::fflush(stdout);
    total_cycles += options.cycles;
    total_seconds += seconds;
    top->final();
  }
  std::printf("LOCKSTEP PASS: %" PRId64 " cycles over %zu mixes, seed %" PRIu64 ", %.0f cycles/s\n", total_cycles,
              options.mixes.size(), options.seed, total_seconds > 0 ? total_cycles / total_seconds : 0.0);
  return EXIT_PASS;
}
