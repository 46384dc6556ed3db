// Top-level testbench components

#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "coder.hpp"

namespace tb {

using Time = uint64_t;  // ps
constexpr Time kNever = ~Time(0);
constexpr Time kNs = 1000;
constexpr Time kUs = 1000000;

// Control symbols
constexpr uint8_t kComma = 0xBC;      // K28.5
constexpr uint8_t kAlign = 0x7C;      // K28.3
constexpr uint8_t kStart = 0xFB;      // K27.7
constexpr uint8_t kEnd = 0xFD;        // K29.7
constexpr uint8_t kTrigger = 0x1C;    // K28.0
constexpr uint8_t kAccept = 0x5C;     // K28.2
constexpr uint8_t kReject = 0x9C;     // K28.4
constexpr uint8_t kFcReset = 0xDC;    // K28.6
constexpr uint32_t kTagMask = 0xFFFFFF;

// Plusargs and progress output
class Options {
 public:
  void parse(int argc, char** argv);
  bool has(const std::string& name) const { return values_.count(name) != 0; }
  std::string text(const std::string& name, const std::string& fallback) const;
  double number(const std::string& name, double fallback) const;

 private:
  std::map<std::string, std::string> values_;
};

void log(Time now, const char* format, ...) __attribute__((format(printf, 2, 3)));

// Case files
struct CaseEvent {
  uint32_t tag = 0;
  std::array<bool, 4> present{};
  std::array<std::vector<uint32_t>, 4> hits;
};

// Throws std::runtime_error with the file and line on a bad line
std::vector<CaseEvent> read_case_file(const std::string& path);

// Faults that a link driver can put into one sub-event
enum class Fault {
  None,
  CodeError,        // invalid code group in a hit word
  DisparityError,   // hit symbol sent with the wrong running disparity
  ShortFrame,       // fewer hits than the header size, trailer counts them
  WrongSize,        // header size differs from the hits sent
  MissingTrailer,   // no trailer and no K29.7, idle follows
  Oversized,        // more than 1,000 hit words
  StartLane,        // K27.7 word with a data byte in one lane
};
const char* fault_name(Fault fault);

// One sub-event as planned and as it left the driver
struct Subevent {
  uint32_t tag = 0;
  int sector = 0;
  std::vector<uint32_t> hits;
  Fault fault = Fault::None;
  Time not_before = 0;
  uint16_t header_size = 0;
  int hits_sent = 0;
  Time start = kNever;  // first word on the wire
  Time end = kNever;    // last word on the wire
  bool aborted = false; // clock stopped inside it or never sent
};

// Link word slot: the same K symbol in all lanes, or one data word
struct WordSlot {
  uint32_t value = 0;
  bool k = false;
  int bad_lane = -1;    // lane that carries the injected symbol fault
  Fault symbol_fault = Fault::None;
  int data_lane = -1;   // lane that sends the value as a data byte in a K word
};

struct LinkTiming {
  double ppm = 0;
  double wander_ps = 0;            // whole link against the card
  double wander_period_us = 200;
  double data_drift_ps = 0;        // data against the forwarded clock
  double data_drift_period_us = 300;
  double clock_phase = 0.5;        // clock edge position inside the bit
  std::array<double, 4> lane_skew_ps{};
  std::array<int, 4> lane_symbol_skew{};
};

// Four lanes of 400 Mb/s DDR with a 200 MHz forwarded clock
class LinkDriver {
 public:
  LinkDriver(int index, const LinkTiming& timing, uint64_t seed);

  void queue(const Subevent& subevent) { pending_.push_back(subevent); }
  void stop_clock(Time at) { stop_at_ = at; }
  void restart_clock(Time at) { restart_at_ = at; }
  void stall_until(Time until) { stall_until_ = until; }
  // Send random code groups on every lane, so that the receiver loses alignment
  void garble(Time from, Time until) {
    garble_from_ = from;
    garble_until_ = until;
  }
  bool idle() const { return pending_.empty() && current_words_.empty(); }
  bool stopped() const { return stopped_; }

  Time next_time() const;
  void advance(Time now);

  bool clock_pin() const { return clock_; }
  uint8_t data_pins() const { return data_; }
  int index() const { return index_; }
  const LinkTiming& timing() const { return timing_; }

  // Sub-events that have left the driver, sent or aborted
  std::vector<Subevent> finished;
  std::function<void(const Subevent&)> on_finished;
  std::function<void(const Subevent&)> on_started;

 private:
  double time_of(double bit) const;
  void next_slot();
  void build_words(Subevent& subevent);
  uint16_t lane_code(int lane, const WordSlot& slot, bool& fault_done);
  void schedule_lane(int lane);
  void schedule_clock();
  void restart();

  int index_;
  LinkTiming timing_;
  std::mt19937_64 random_;
  double bit_ps_;
  double base_time_ = 0;
  double base_bit_ = 0;
  double wander_phase_;
  double drift_phase_;

  bool clock_ = false;
  uint8_t data_ = 0;
  bool stopped_ = false;
  Time stop_at_ = kNever;
  Time restart_at_ = kNever;
  Time stall_until_ = 0;
  Time garble_from_ = kNever;
  Time garble_until_ = kNever;

  // Symbol slots as code groups, indexed from first_slot_
  std::deque<std::array<uint16_t, 4>> slots_;
  uint64_t first_slot_ = 0;
  uint64_t clock_edge_ = 0;
  Time clock_next_ = kNever;
  std::array<uint64_t, 4> lane_bit_{};
  std::array<Time, 4> lane_next_{};
  std::array<bool, 4> lane_rd_{};
  std::array<Fault, 4> lane_fault_{};
  std::array<std::deque<WordSlot>, 4> lane_delay_;
  int idle_run_ = 0;

  std::deque<Subevent> pending_;
  Subevent current_;
  std::deque<WordSlot> current_words_;
  bool in_subevent_ = false;
  uint64_t slot_counter_ = 0;
  Time slot_time_ = 0;
};

// Trigger, accept, reject and reset messages at 100 Mb/s
struct FcMessage {
  uint8_t command = kTrigger;
  uint32_t tag = 0;
  Time not_before = 0;
  bool bad_check = false;
  Time end = kNever;    // end of the check byte on the wire
};

struct FcTiming {
  double ppm = 0;
  double wander_ps = 0;
  double wander_period_us = 150;
  double data_phase_ps = 5000;     // data edge after the rising clock edge
  double phase_drift_ps = 0;
  double phase_drift_period_us = 250;
};

class FcDriver {
 public:
  FcDriver(const FcTiming& timing, uint64_t seed);

  void send(const FcMessage& message);
  void set_phase(double phase_ps) { timing_.data_phase_ps = phase_ps; }
  bool idle() const { return queue_.empty() && symbols_.empty(); }
  size_t queued() const { return queue_.size(); }
  // Hold triggers while BUSY is asserted
  bool hold_triggers = false;
  Time last_trigger_end = 0;

  Time next_time() const;
  void advance(Time now);

  bool clock_pin() const { return clock_; }
  bool data_pin() const { return data_; }

  std::function<void(const FcMessage&)> on_sent;

 private:
  double time_of(double bit) const;
  void next_symbol();

  FcTiming timing_;
  double bit_ps_;
  double wander_phase_;
  double drift_phase_;
  bool clock_ = false;
  bool data_ = false;
  bool rd_ = false;
  uint64_t clock_edge_ = 0;
  uint64_t bit_ = 0;
  Time clock_next_ = 0;
  Time data_next_ = 0;
  uint16_t code_ = 0;
  std::deque<FcMessage> queue_;
  std::deque<std::pair<uint8_t, bool>> symbols_;
  FcMessage current_;
  int current_left_ = 0;
};

// Decision as received
struct Decision {
  uint32_t tag = 0;
  uint8_t flags = 0;
  uint8_t sector_bad = 0;
  uint8_t sector_late = 0;
  uint8_t segments = 0;
  Time end = 0;
  std::array<uint8_t, 8> bytes() const;
};

// Samples dec_data on both edges of dec_clk, half a bit after each edge
class DecisionReceiver {
 public:
  void clock_edge(Time now) { sample_at_.push_back(now + 2500); }
  Time next_time() const { return sample_at_.empty() ? kNever : sample_at_.front(); }
  void sample(Time now, bool data);

  std::vector<Decision> decisions;
  std::vector<std::string> errors;
  std::function<void(const Decision&)> on_decision;
  bool aligned = false;

 private:
  void symbol(Time now, uint16_t code);

  std::deque<Time> sample_at_;
  uint32_t shift_ = 0;
  int bits_ = 0;
  bool rd_ = false;
  std::vector<uint8_t> message_;
  bool in_message_ = false;
};

// Decision-link transmitter for loopback
class DecisionSender {
 public:
  void send(const Decision& decision, bool bad_check = false, bool code_error = false);
  Time next_time() const { return next_; }
  void advance(Time now);
  bool clock_pin() const { return clock_; }
  bool data_pin() const { return data_; }

 private:
  struct Symbol {
    uint8_t value;
    bool k;
    bool invalid;
  };
  std::deque<Symbol> symbols_;
  Time next_ = 0;
  uint64_t half_ = 0;
  bool clock_ = false;
  bool data_ = false;
  bool rd_ = false;
  uint16_t code_ = 0;
  int bit_ = 10;
};

}  // namespace tb
