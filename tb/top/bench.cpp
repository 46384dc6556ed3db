// Top-level testbench components

#include "bench.hpp"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdlib>
#include <fstream>
#include <vector>
#include <sstream>
#include <stdexcept>

namespace tb {

namespace {

constexpr double kTwoPi = 6.283185307179586;

uint16_t code_of(uint8_t value, bool k, bool& rd) {
  CodeResult result = coder().encode(value, k, rd);
  rd = result.rd_out;
  return result.code;
}

}  // namespace

// Options and progress

void Options::parse(int argc, char** argv) {
  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    if (argument.size() < 2 || argument[0] != '+') continue;
    size_t equals = argument.find('=');
    if (equals == std::string::npos)
      values_[argument.substr(1)] = "1";
    else
      values_[argument.substr(1, equals - 1)] = argument.substr(equals + 1);
  }
}

std::string Options::text(const std::string& name, const std::string& fallback) const {
  auto found = values_.find(name);
  return found == values_.end() ? fallback : found->second;
}

double Options::number(const std::string& name, double fallback) const {
  auto found = values_.find(name);
  if (found == values_.end()) return fallback;
  char* end = nullptr;
  double value = std::strtod(found->second.c_str(), &end);
  if (end == found->second.c_str() || *end != '\0')
    throw std::runtime_error("plusarg +" + name + " is not a number: " + found->second);
  return value;
}

void log(Time now, const char* format, ...) {
  std::printf("[%10.3f us] ", double(now) / double(kUs));
  va_list arguments;
  va_start(arguments, format);
  std::vprintf(format, arguments);
  va_end(arguments);
  std::printf("\n");
  std::fflush(stdout);
}

// Case files

std::vector<CaseEvent> read_case_file(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot open case file " + path);
  std::vector<CaseEvent> events;
  std::string line;
  int number = 0;
  int sector = -1;
  long remaining = 0;
  auto fail = [&](const std::string& why) {
    throw std::runtime_error(path + ":" + std::to_string(number) + ": " + why);
  };
  while (std::getline(in, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.erase(hash);
    std::istringstream fields(line);
    std::string keyword;
    if (!(fields >> keyword)) continue;

    // Read hit words of the open hits line
    if (remaining > 0) {
      if (keyword.size() != 8 || keyword.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
        fail("expected an 8-digit hit word, found '" + keyword + "'");
      events.back().hits[sector].push_back(uint32_t(std::stoul(keyword, nullptr, 16)));
      --remaining;
      std::string extra;
      if (fields >> extra) fail("more than one hit word on a line");
      continue;
    }

    if (keyword == "event") {
      unsigned long tag;
      if (!(fields >> tag) || tag > kTagMask) fail("bad event tag");
      events.emplace_back();
      events.back().tag = uint32_t(tag);
    } else if (keyword == "truth") {
      if (events.empty()) fail("truth before the first event");
    } else if (keyword == "hits") {
      long count;
      if (events.empty()) fail("hits before the first event");
      if (!(fields >> sector >> count) || sector < 0 || sector > 3 || count < 0 || count > 65535)
        fail("bad hits line");
      if (events.back().present[sector]) fail("second hits line for one sector");
      events.back().present[sector] = true;
      remaining = count;
    } else {
      fail("unknown keyword '" + keyword + "'");
    }
  }
  if (remaining > 0) fail("file ends inside a hits list");
  if (events.empty()) throw std::runtime_error(path + ": no events");
  return events;
}

const char* fault_name(Fault fault) {
  switch (fault) {
    case Fault::None: return "none";
    case Fault::CodeError: return "code error";
    case Fault::DisparityError: return "disparity error";
    case Fault::ShortFrame: return "short frame";
    case Fault::WrongSize: return "wrong size";
    case Fault::MissingTrailer: return "missing trailer";
    case Fault::Oversized: return "oversized";
    case Fault::StartLane: return "K27.7 with a data lane";
  }
  return "?";
}

// Link driver

LinkDriver::LinkDriver(int index, const LinkTiming& timing, uint64_t seed)
    : index_(index), timing_(timing), random_(seed) {
  bit_ps_ = 2500.0 / (1.0 + timing_.ppm * 1e-6);
  std::uniform_real_distribution<double> phase(0, kTwoPi);
  wander_phase_ = phase(random_);
  drift_phase_ = phase(random_);
  restart();
  base_time_ = 0;
}

double LinkDriver::time_of(double bit) const {
  double t = base_time_ + (bit - base_bit_) * bit_ps_;
  if (timing_.wander_ps != 0)
    t += timing_.wander_ps *
         (std::sin(kTwoPi * t / (timing_.wander_period_us * 1e6) + wander_phase_) -
          std::sin(wander_phase_));
  return t;
}

void LinkDriver::restart() {
  slots_.clear();
  first_slot_ = 0;
  slot_counter_ = 0;
  clock_edge_ = 0;
  clock_ = false;
  for (int lane = 0; lane < 4; ++lane) {
    lane_bit_[lane] = 0;
    lane_rd_[lane] = false;
    lane_fault_[lane] = Fault::None;
    lane_delay_[lane].clear();
    WordSlot comma;
    comma.value = 0xBCBCBCBC;
    comma.k = true;
    for (int i = 0; i < timing_.lane_symbol_skew[lane]; ++i) lane_delay_[lane].push_back(comma);
  }
  idle_run_ = 0;
  in_subevent_ = false;
  current_words_.clear();
  schedule_clock();
  for (int lane = 0; lane < 4; ++lane) schedule_lane(lane);
}

void LinkDriver::build_words(Subevent& subevent) {
  current_words_.clear();
  std::uniform_int_distribution<int> pick_lane(0, 3);
  uint32_t tag = subevent.tag & kTagMask;
  int count = int(subevent.hits.size());
  int sent = count;
  uint16_t size = uint16_t(count);
  if (subevent.fault == Fault::ShortFrame) sent = count / 2;
  if (subevent.fault == Fault::WrongSize) size = uint16_t(count + 3);
  subevent.header_size = size;
  subevent.hits_sent = sent;

  auto word = [&](uint32_t value, bool k) {
    WordSlot slot;
    slot.value = value;
    slot.k = k;
    current_words_.push_back(slot);
  };
  word(0xFBFBFBFB, true);
  if (subevent.fault == Fault::StartLane) current_words_.back().data_lane = pick_lane(random_);
  word(uint32_t(size) << 16 | 0x01u << 8 | uint32_t(subevent.sector), false);
  word(tag, false);
  for (int i = 0; i < sent; ++i) word(subevent.hits[i], false);

  // Mark one hit symbol for a code or disparity fault
  if ((subevent.fault == Fault::CodeError || subevent.fault == Fault::DisparityError) && sent > 0) {
    WordSlot& slot = current_words_[3 + sent / 2];
    slot.bad_lane = pick_lane(random_);
    slot.symbol_fault = subevent.fault;
  }

  if (subevent.fault != Fault::MissingTrailer) {
    word((tag & 0xFFFF) << 16 | uint32_t(sent & 0xFFFF), false);
    word(0xFDFDFDFD, true);
  }
}

void LinkDriver::next_slot() {
  uint64_t slot_number = first_slot_ + slots_.size();
  double slot_time = time_of(double(slot_number) * 10);
  WordSlot slot;

  // Start a sub-event when one is due and the alignment word has gone out
  if (!in_subevent_ && !pending_.empty() && idle_run_ >= 1 &&
      pending_.front().not_before <= Time(slot_time) && Time(slot_time) >= stall_until_) {
    current_ = pending_.front();
    pending_.pop_front();
    build_words(current_);
    current_.start = Time(slot_time);
    in_subevent_ = true;
    if (on_started) on_started(current_);
  }

  if (in_subevent_) {
    slot = current_words_.front();
    current_words_.pop_front();
    if (current_words_.empty()) {
      in_subevent_ = false;
      current_.end = Time(time_of(double(slot_number + 1) * 10));
      idle_run_ = 0;
      finished.push_back(current_);
      if (on_finished) on_finished(current_);
    }
  } else {
    slot.k = true;
    slot.value = idle_run_ % 16 == 0 ? 0x7C7C7C7C : 0xBCBCBCBC;
    ++idle_run_;
  }

  // Encode each lane behind its own symbol delay
  std::array<uint16_t, 4> codes{};
  for (int lane = 0; lane < 4; ++lane) {
    lane_delay_[lane].push_back(slot);
    WordSlot& head = lane_delay_[lane].front();
    if (head.bad_lane == lane) lane_fault_[lane] = head.symbol_fault;
    WordSlot sent = head;
    sent.bad_lane = lane_fault_[lane] != Fault::None && !head.k ? lane : -1;
    sent.symbol_fault = lane_fault_[lane];
    bool fault_done = true;
    codes[lane] = lane_code(lane, sent, fault_done);
    if (sent.bad_lane == lane && fault_done) lane_fault_[lane] = Fault::None;
    lane_delay_[lane].pop_front();
    if (Time(slot_time) >= garble_from_ && Time(slot_time) < garble_until_) codes[lane] = uint16_t(random_() & 0x3FF);
  }
  slots_.push_back(codes);
}

uint16_t LinkDriver::lane_code(int lane, const WordSlot& slot, bool& fault_done) {
  uint8_t value = uint8_t(slot.value >> (8 * lane));
  bool& rd = lane_rd_[lane];
  if (slot.data_lane == lane) return code_of(value, false, rd);
  if (slot.bad_lane != lane) return code_of(value, slot.k, rd);

  if (slot.symbol_fault == Fault::CodeError) {
    // Flip one bit into a group that is no code at all
    // Send a balanced group that is no code and cannot form a comma with its neighbours
    static const uint16_t invalid = [] {
      std::vector<uint16_t> valid;
      for (int k = 0; k < 2; ++k)
        for (int value = 0; value < 256; ++value)
          for (int side = 0; side < 2; ++side)
            if (!k || value == kComma || value == kAlign || value == kStart || value == kEnd)
              valid.push_back(coder().encode(uint8_t(value), k, side).code);
      auto comma_inside = [](uint32_t window) {
        for (int at = 1; at < 10; ++at) {
          uint32_t seven = (window >> at) & 0x7F;
          if (seven == 0x7C || seven == 0x03) return true;
        }
        return false;
      };
      for (uint16_t code = 0; code < 1024; ++code) {
        if (__builtin_popcount(code) != 5 || !coder().decode(code, false).code_error) continue;
        bool clean = !comma_inside(code) && !comma_inside(uint32_t(code) << 10) ;
        for (size_t i = 0; clean && i < valid.size(); ++i)
          clean = !comma_inside(valid[i] | uint32_t(code) << 10) && !comma_inside(code | uint32_t(valid[i]) << 10);
        if (clean) return code;
      }
      return uint16_t(0);
    }();
    if (invalid == 0) throw std::runtime_error("no invalid code group found");
    code_of(value, slot.k, rd);
    rd = coder().decode(invalid, rd).rd_out;
    return invalid;
  }

  // Send the other disparity's form where the two forms differ
  CodeResult normal = coder().encode(value, slot.k, rd);
  CodeResult wrong = coder().encode(value, slot.k, !rd);
  if (wrong.code == normal.code) {
    fault_done = false;
    rd = normal.rd_out;
    return normal.code;
  }
  rd = coder().decode(wrong.code, rd).rd_out;
  return wrong.code;
}

void LinkDriver::schedule_clock() {
  if (stopped_) {
    clock_next_ = kNever;
    return;
  }
  clock_next_ = Time(std::llround(time_of(double(clock_edge_) + timing_.clock_phase)));
}

void LinkDriver::schedule_lane(int lane) {
  if (stopped_) {
    lane_next_[lane] = kNever;
    return;
  }
  bool current = (data_ >> lane) & 1;
  uint64_t bit = lane_bit_[lane];
  for (int step = 0; step < 64; ++step, ++bit) {
    uint64_t slot = bit / 10;
    while (slot >= first_slot_ + slots_.size()) next_slot();
    bool value = (slots_[slot - first_slot_][lane] >> (bit % 10)) & 1;
    if (value != current) break;
  }
  lane_bit_[lane] = bit;
  double t = time_of(double(bit));
  double drift = 0;
  if (timing_.data_drift_ps != 0)
    drift = timing_.data_drift_ps * std::sin(kTwoPi * t / (timing_.data_drift_period_us * 1e6) + drift_phase_);
  lane_next_[lane] = Time(std::llround(t + timing_.lane_skew_ps[lane] + drift));
}

Time LinkDriver::next_time() const {
  if (stopped_) return restart_at_;
  Time next = std::min(clock_next_, stop_at_);
  for (int lane = 0; lane < 4; ++lane) next = std::min(next, lane_next_[lane]);
  return next;
}

void LinkDriver::advance(Time now) {
  // Restart the crate with a fresh transmitter
  if (stopped_) {
    if (now < restart_at_) return;
    stopped_ = false;
    restart_at_ = kNever;
    base_time_ = double(now);
    base_bit_ = 0;
    while (!pending_.empty() && pending_.front().not_before < now) {
      Subevent lost = pending_.front();
      pending_.pop_front();
      lost.aborted = true;
      finished.push_back(lost);
      if (on_finished) on_finished(lost);
    }
    restart();
    return;
  }

  // Stop the clock and freeze the lanes
  if (now >= stop_at_) {
    stopped_ = true;
    stop_at_ = kNever;
    clock_ = false;
    if (in_subevent_) {
      current_.aborted = true;
      finished.push_back(current_);
      if (on_finished) on_finished(current_);
      in_subevent_ = false;
    }
    clock_next_ = kNever;
    for (int lane = 0; lane < 4; ++lane) lane_next_[lane] = kNever;
    return;
  }

  if (clock_next_ <= now) {
    clock_ = clock_edge_ % 2 == 0;
    ++clock_edge_;
    schedule_clock();
  }
  for (int lane = 0; lane < 4; ++lane) {
    if (lane_next_[lane] > now) continue;
    data_ ^= uint8_t(1u << lane);
    ++lane_bit_[lane];
    schedule_lane(lane);
  }

  // Drop slots that every lane has passed
  uint64_t oldest = lane_bit_[0];
  for (int lane = 1; lane < 4; ++lane) oldest = std::min(oldest, lane_bit_[lane]);
  while (!slots_.empty() && (first_slot_ + 1) * 10 <= oldest) {
    slots_.pop_front();
    ++first_slot_;
  }
}

// Fast-control driver

FcDriver::FcDriver(const FcTiming& timing, uint64_t seed) : timing_(timing) {
  bit_ps_ = 10000.0 / (1.0 + timing_.ppm * 1e-6);
  std::mt19937_64 random(seed);
  std::uniform_real_distribution<double> phase(0, kTwoPi);
  wander_phase_ = phase(random);
  drift_phase_ = phase(random);
  clock_next_ = Time(std::llround(time_of(0)));
  data_next_ = 0;
  current_.command = 0;
}

double FcDriver::time_of(double bit) const {
  double t = 20000.0 + bit * bit_ps_;
  if (timing_.wander_ps != 0)
    t += timing_.wander_ps *
         (std::sin(kTwoPi * t / (timing_.wander_period_us * 1e6) + wander_phase_) -
          std::sin(wander_phase_));
  return t;
}

void FcDriver::send(const FcMessage& message) { queue_.push_back(message); }

void FcDriver::next_symbol() {
  double now = time_of(double(bit_));

  // Finish the message whose check byte has just gone out
  if (current_left_ == 0 && current_.end == kNever && current_.command != 0) {
    current_.end = Time(now);
    if (current_.command == kTrigger) last_trigger_end = current_.end;
    if (on_sent) on_sent(current_);
    current_.command = 0;
  }

  // Pick the next ordered message, or an accept or reject that delays no trigger
  auto chosen = queue_.end();
  if (symbols_.empty() && !queue_.empty()) {
    auto ordered = queue_.begin();
    while (ordered != queue_.end() && (ordered->command == kAccept || ordered->command == kReject)) ++ordered;
    bool ordered_held = ordered != queue_.end() && ordered->command == kTrigger && hold_triggers;
    if (ordered != queue_.end() && !ordered_held && ordered->not_before <= Time(now)) {
      chosen = ordered;
    } else {
      bool soon = ordered != queue_.end() && !ordered_held && ordered->not_before <= Time(now) + 600 * kNs;
      for (auto it = queue_.begin(); it != queue_.end() && !soon; ++it)
        if ((it->command == kAccept || it->command == kReject) && it->not_before <= Time(now)) {
          chosen = it;
          break;
        }
    }
  }
  if (chosen != queue_.end()) {
    {
      current_ = *chosen;
      current_.end = kNever;
      queue_.erase(chosen);
      uint8_t tag2 = uint8_t(current_.tag >> 16), tag1 = uint8_t(current_.tag >> 8),
              tag0 = uint8_t(current_.tag);
      uint8_t check = uint8_t(current_.command ^ tag2 ^ tag1 ^ tag0);
      if (current_.bad_check) check ^= 0x5A;
      symbols_ = {{current_.command, true}, {tag2, false}, {tag1, false}, {tag0, false}, {check, false}};
      current_left_ = 5;
    }
  }

  if (symbols_.empty()) {
    code_ = code_of(kComma, true, rd_);
  } else {
    code_ = code_of(symbols_.front().first, symbols_.front().second, rd_);
    symbols_.pop_front();
    --current_left_;
  }
}

Time FcDriver::next_time() const { return std::min(clock_next_, data_next_); }

void FcDriver::advance(Time now) {
  if (clock_next_ <= now) {
    clock_ = clock_edge_ % 2 == 0;
    ++clock_edge_;
    clock_next_ = Time(std::llround(time_of(double(clock_edge_) * 0.5)));
  }
  if (data_next_ <= now) {
    if (bit_ % 10 == 0) next_symbol();
    data_ = (code_ >> (bit_ % 10)) & 1;
    ++bit_;
    double t = time_of(double(bit_));
    double phase = timing_.data_phase_ps;
    if (timing_.phase_drift_ps != 0)
      phase += timing_.phase_drift_ps *
               std::sin(kTwoPi * t / (timing_.phase_drift_period_us * 1e6) + drift_phase_);
    data_next_ = Time(std::llround(t + phase));
  }
}

// Decision receiver

std::array<uint8_t, 8> Decision::bytes() const {
  std::array<uint8_t, 8> out{};
  out[0] = kStart;
  out[1] = uint8_t(tag >> 16);
  out[2] = uint8_t(tag >> 8);
  out[3] = uint8_t(tag);
  out[4] = flags;
  out[5] = uint8_t((sector_late & 0xF) << 4 | (sector_bad & 0xF));
  out[6] = segments;
  out[7] = uint8_t(out[1] ^ out[2] ^ out[3] ^ out[4] ^ out[5] ^ out[6]);
  return out;
}

void DecisionReceiver::sample(Time now, bool data) {
  sample_at_.pop_front();
  shift_ = (shift_ >> 1) | (uint32_t(data) << 9);
  uint16_t code = uint16_t(shift_ & 0x3FF);
  bool comma = code == coder().encode(kComma, true, false).code ||
               code == coder().encode(kComma, true, true).code;

  // Align on the first comma and report a comma out of phase
  if (!aligned) {
    if (comma) {
      aligned = true;
      bits_ = 0;
      rd_ = coder().decode(code, false).rd_out;
    }
    return;
  }
  ++bits_;
  if (comma && bits_ != 10) {
    errors.push_back("comma out of phase at " + std::to_string(now / kNs) + " ns");
    bits_ = 0;
    rd_ = coder().decode(code, false).rd_out;
    return;
  }
  if (bits_ == 10) {
    bits_ = 0;
    symbol(now, code);
  }
}

void DecisionReceiver::symbol(Time now, uint16_t code) {
  DecodeResult decoded = coder().decode(code, rd_);
  rd_ = decoded.rd_out;
  std::string at = " at " + std::to_string(now / kNs) + " ns";
  if (decoded.code_error || decoded.disparity_error) {
    errors.push_back(std::string(decoded.code_error ? "code error" : "disparity error") + at);
    in_message_ = false;
    return;
  }
  if (decoded.k && decoded.data == kStart) {
    if (in_message_) errors.push_back("decision cut short by a new start" + at);
    in_message_ = true;
    message_.clear();
    return;
  }
  if (decoded.k) {
    if (in_message_) errors.push_back("control symbol inside a decision" + at);
    else if (decoded.data != kComma) errors.push_back("unexpected control symbol" + at);
    in_message_ = false;
    return;
  }
  if (!in_message_) {
    errors.push_back("data symbol outside a decision" + at);
    return;
  }
  message_.push_back(decoded.data);
  if (message_.size() < 7) return;
  in_message_ = false;
  uint8_t check = 0;
  for (int i = 0; i < 6; ++i) check ^= message_[i];
  if (check != message_[6]) {
    char text[96];
    std::snprintf(text, sizeof text, "check byte %02x, expected %02x", message_[6], check);
    errors.push_back(text + at);
    return;
  }
  Decision decision;
  decision.tag = uint32_t(message_[0]) << 16 | uint32_t(message_[1]) << 8 | message_[2];
  decision.flags = message_[3];
  decision.sector_bad = message_[4] & 0xF;
  decision.sector_late = message_[4] >> 4;
  decision.segments = message_[5];
  decision.end = now + 2500;
  decisions.push_back(decision);
  if (on_decision) on_decision(decision);
}

// Decision sender for loopback

void DecisionSender::send(const Decision& decision, bool bad_check, bool code_error) {
  auto bytes = decision.bytes();
  if (bad_check) bytes[7] ^= 0x21;
  for (int i = 0; i < 8; ++i) symbols_.push_back({bytes[i], i == 0, code_error && i == 4});
}

void DecisionSender::advance(Time now) {
  if (now < next_) return;
  if (half_ % 2 == 0) {
    clock_ = true;
  } else {
    clock_ = false;
  }
  if (bit_ == 10) {
    bit_ = 0;
    if (symbols_.empty()) {
      code_ = code_of(kComma, true, rd_);
    } else {
      Symbol symbol = symbols_.front();
      symbols_.pop_front();
      code_ = code_of(symbol.value, symbol.k, rd_);
      if (symbol.invalid) code_ = 0x3F0;
    }
  }
  data_ = (code_ >> bit_) & 1;
  ++bit_;
  ++half_;
  next_ = 30000 + half_ * 5000;
}

}  // namespace tb
