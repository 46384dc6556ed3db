// Top-level tests of readout, register access, Ethernet, MDIO and flash

#include <algorithm>
#include <cstdio>
#include <memory>
#include <random>
#include <set>
#include <stdexcept>

#include "harness.hpp"

namespace {

// SRAM bus cycles at the pins, reported by the shell
struct SramBusCount {
  uint64_t cycles = 0;
  uint64_t writes = 0;
  uint64_t reads = 0;
  uint64_t gaps = 0;
  uint64_t idle_run = 0;
  bool started = false;
};

// The arbiter picks each slot a cycle ahead and never puts a read right after a write, so its own
// overhead shows as gaps of one or two idle cycles between commands. Longer gaps are taken as
// cycles in which nothing waited for the bus.
constexpr uint64_t kShortGap = 2;

SramBusCount sram_bus;

}  // namespace

// Count one enabled SRAM clock
extern "C" void tb_sram_cycle(unsigned char write, unsigned char read) {
  ++sram_bus.cycles;
  if (!write && !read) {
    ++sram_bus.idle_run;
    return;
  }
  if (write) ++sram_bus.writes;
  else ++sram_bus.reads;
  if (sram_bus.started && sram_bus.idle_run <= kShortGap) sram_bus.gaps += sram_bus.idle_run;
  sram_bus.idle_run = 0;
  sram_bus.started = true;
}

namespace tb {

namespace {

constexpr MacAddress kHostMac = {0x02, 0x00, 0x00, 0x00, 0x00, 0x0A};
constexpr MacAddress kSecondHostMac = {0x02, 0x00, 0x00, 0x00, 0x00, 0x0B};
constexpr uint16_t kHostPort = 0x5000;

// Registers
constexpr uint32_t kImageId = 0x0000;
constexpr uint32_t kScratch = 0x0004;
constexpr uint32_t kDomainReset = 0x0008;
constexpr uint32_t kCardStatus = 0x000C;
constexpr uint32_t kFcStatus = 0x5000;
constexpr uint32_t kLinkDown = 0x6000;
constexpr uint32_t kRxGoodFrames = 0xA000;
constexpr uint32_t kRxCrcErrors = 0xA004;
constexpr uint32_t kFlashCommand = 0xB000;
constexpr uint32_t kFlashAddress = 0xB004;
constexpr uint32_t kFlashStatus = 0xB008;
constexpr uint32_t kFlashIdentification = 0xB00C;
constexpr uint32_t kFlashReload = 0xB010;
constexpr uint32_t kFlashPage = 0xB400;
constexpr uint32_t kReloadKey = 0x52454C4F;
constexpr uint32_t kSegmentDropCount = 0x600C;
constexpr uint32_t kSramStatus = 0x7000;
constexpr uint32_t kSramPending = 0x7024;
constexpr uint32_t kSramExpired = 0x704C;
constexpr uint32_t kSramTruncated = 0x7054;
constexpr uint32_t kSramSegmentDrops = 0x7060;
constexpr uint32_t kSramStray = 0x7064;
constexpr uint32_t kSramTimeouts = 0x7068;
constexpr uint32_t kSramStored = 0x7040;
constexpr uint32_t kSramReadOut = 0x7044;
constexpr uint32_t kSramRejected = 0x7048;
constexpr uint32_t kSramForced = 0x7050;
constexpr uint32_t kSramLate = 0x7058;
constexpr uint32_t kSramUnknown = 0x705C;
constexpr uint32_t kEventsSent = 0x9078;
constexpr uint32_t kLengthMismatches = 0x907C;
constexpr uint32_t kMdioCommand = 0x800C;
constexpr uint32_t kMdioStatus = 0x8010;
constexpr uint32_t kTxFrames = 0x8000;
constexpr uint32_t kBadFrames = 0x904C;
constexpr uint32_t kDatagramLimit = 0x9020;
constexpr uint32_t kFcCountClear = 0x5024;
constexpr uint32_t kFcTagOrder = 0x5014;
constexpr uint32_t kFcLateResults = 0x503C;
constexpr uint32_t kFcUnknownResults = 0x5040;
constexpr uint32_t kLinkStructureErrors = 0x00C;
constexpr uint32_t kCorruptCount = 0x6004;

uint32_t link_register(int link, uint32_t offset) { return 0x1000 * uint32_t(link + 1) + offset; }

uint32_t parse_ip(const std::string& text) {
  uint32_t value = 0;
  size_t at = 0;
  for (int part = 0; part < 4; ++part) {
    size_t dot = text.find('.', at);
    std::string field = text.substr(at, dot == std::string::npos ? std::string::npos : dot - at);
    if (field.empty() || field.size() > 3 || field.find_first_not_of("0123456789") != std::string::npos)
      throw std::runtime_error("bad IPv4 address " + text);
    value = value << 8 | uint32_t(std::stoul(field) & 0xFF);
    at = dot == std::string::npos ? text.size() : dot + 1;
  }
  return value;
}

}  // namespace

// Central trigger answers

void Harness::answer(const Decision& decision) {
  if (never_answer_.count(decision.tag)) return;
  bool accept = decision.flags & 1;
  if (accept_percent_ >= 0) accept = std::uniform_real_distribution<double>(0, 100)(answer_random_) < accept_percent_;
  auto chosen = answer_override_.find(decision.tag);
  if (chosen != answer_override_.end()) accept = chosen->second;
  Time when = std::max(now_ + answer_delay_, answer_not_before_);
  auto fixed = answer_at_.find(decision.tag);
  if (fixed != answer_at_.end()) when = std::max(now_, scoreboard.tag(decision.tag).trigger_end + fixed->second);
  uint32_t tag = decision.tag;
  at(when, [this, tag, accept] {
    FcMessage message;
    message.command = accept ? kAccept : kReject;
    message.tag = tag;
    message.not_before = now_;
    fc_->send(message);
    scoreboard.answered(tag, accept ? Answer::Accept : Answer::Reject, now_);
  });
}

// Frames from the card

void Harness::card_frame(const Bytes& frame, bool good, Time end) {
  if (!good && end >= cut_frames_from_ && end <= cut_frames_until_) {
    log(now_, "frame cut by the system reset, as the MAC does");
    return;
  }
  if (!good) {
    fail_now("card sent a frame with a bad FCS or framing at " + std::to_string(end / kNs) + " ns");
    return;
  }
  Parsed parsed = parse_frame(frame);
  if (!parsed.ok) {
    fail_now("card sent a malformed frame: " + parsed.error);
    return;
  }
  if (parsed.type == kEtherIpv4 && parsed.protocol == 17 && parsed.destination_port == assembler_.port) {
    assembler_.receive(parsed, end);
    return;
  }
  bool claimed = false;
  for (auto& station : stations_) claimed = station->receive(parsed, end) || claimed;
  if (!claimed) ++unclaimed_frames_;
}

void Harness::start_host(bool with_session) {
  card_ip_ = parse_ip(options_.text("card_ip", "192.168.1.16"));
  uint32_t host_ip = parse_ip(options_.text("host_ip", "192.168.1.1"));
  stations_.push_back(std::make_unique<Station>("host", kHostMac, host_ip));
  stations_.push_back(std::make_unique<Station>("second host", kSecondHostMac, host_ip + 1));
  for (auto& station : stations_) {
    Station* owner = station.get();
    station->transmit = [this](const Bytes& frame, bool bad_crc) { phy_->send(frame, bad_crc); };
    station->on_udp = [this, owner](const Parsed& parsed, Time end) {
      for (auto& client : clients_)
        if (&client->station() == owner && client->receive(parsed, end)) return;
      fail_now(owner->name() + ": datagram to port " + std::to_string(parsed.destination_port) + " from port " +
               std::to_string(parsed.source_port));
    };
  }
  clients_.push_back(std::make_unique<RegisterClient>(*stations_[0], card_ip_, kHostPort));
  clients_.push_back(std::make_unique<RegisterClient>(*stations_[1], card_ip_, kHostPort));
  assembler_.on_event = [this](const std::vector<uint32_t>& words, Time end) { scoreboard.readout_event(words, end); };

  // Resolve the card on both hosts
  for (auto& station : stations_) {
    station->arp_request(card_ip_);
    Station* waiting = station.get();
    if (!run_until([&] { return waiting->resolved(card_ip_); }, now_ + 200 * kUs)) {
      fail_now(station->name() + ": no ARP reply from " + ip_text(card_ip_) + " within 200 us");
      return;
    }
    log(now_, "%s: card %s is at %s", station->name().c_str(), ip_text(card_ip_).c_str(),
        mac_text(station->mac_of(card_ip_)).c_str());
  }

  // Start a session as a host does after start-up
  if (with_session) set_session(*clients_[0], uint32_t(options_.number("session", 0x5E55)));
}

// Register access

RegisterReply Harness::send_and_wait(RegisterClient& client, uint32_t sequence, const std::vector<RegisterOp>& ops,
                                     uint32_t session, Time timeout) {
  size_t before = client.replies[sequence].size();
  client.send(sequence, session, ops);
  if (!run_until([&] { return client.replies[sequence].size() > before; }, timeout)) return RegisterReply();
  return client.replies[sequence].back();
}

RegisterReply Harness::transact(RegisterClient& client, const std::vector<RegisterOp>& ops, int retries,
                                Time timeout) {
  uint32_t sequence = client.next_sequence++;
  for (int attempt = 0; attempt <= retries; ++attempt) {
    RegisterReply reply = send_and_wait(client, sequence, ops, client.session, now_ + timeout);
    if (reply.received) return reply;
    log(now_, "%s: no reply to request %u, sending it again", client.station().name().c_str(), sequence);
  }
  fail_now(client.station().name() + ": no reply to request " + std::to_string(sequence) + " after " +
           std::to_string(retries + 1) + " tries");
  return RegisterReply();
}

uint32_t Harness::read_register(uint32_t address) {
  RegisterReply reply = transact(*clients_[0], {{false, address, 0}});
  if (!reply.received) return 0;
  if (reply.results.size() != 1 || reply.results[0].error) {
    fail_now("read of register " + std::to_string(address) + " answered with an error");
    return 0;
  }
  return reply.results[0].data;
}

void Harness::write_register(uint32_t address, uint32_t value) {
  RegisterReply reply = transact(*clients_[0], {{true, address, value}});
  if (!reply.received) return;
  if (reply.status != kStatusOk || reply.results.size() != 1 || reply.results[0].error)
    fail_now("write of register " + std::to_string(address) + " refused, status " + std::to_string(reply.status));
}

void Harness::set_session(RegisterClient& client, uint32_t session) {
  client.session = 0;
  RegisterReply reply;
  Time limit = now_ + Time(options_.number("session_wait_us", 2000) * kUs);

  // Repeat a request refused as busy, which a card answers for a while after its reset
  while (true) {
    reply = transact(client, {{true, kSessionRegister, session}});
    if (!reply.received || reply.status != kStatusBusy || now_ >= limit) break;
    run_until(now_ + 50 * kUs);
  }
  if (!reply.received) return;
  if (reply.status != kStatusOk) fail_now("session word not taken, status " + std::to_string(reply.status));
  client.session = session;
  for (auto& other : clients_) other->session = session;
  log(now_, "session word %08x", session);
}

void Harness::enable_readout() {
  std::vector<RegisterOp> ops = readout_destination(stations_[0]->mac(), stations_[0]->ip(), assembler_.port);
  RegisterReply reply = transact(*clients_[0], ops);
  if (!reply.received || reply.status != kStatusOk) {
    fail_now("readout destination not taken");
    return;
  }
  readout_ = true;
  log(now_, "readout to %s port %u", ip_text(stations_[0]->ip()).c_str(), assembler_.port);
}

void Harness::wait_readout(Time limit) {
  auto done = [&] {
    for (auto& [tag, plan] : planned_) {
      const TagRecord& record = scoreboard.tag(tag);
      if (record.answer == Answer::Accept && record.readouts.empty() && record.readout_checked) return false;
      if (record.answer == Answer::None && !record.decisions.empty() && !never_answer_.count(tag)) return false;
    }
    return true;
  };
  log(now_, "waiting for the readout of every accepted event");
  if (!run_until(done, limit)) log(now_, "readout still incomplete at the limit");
  run_until(now_ + 20 * kUs);

  // Compare the card's own readout counts
  uint32_t sent = read_register(kEventsSent);
  uint32_t mismatches = read_register(kLengthMismatches);
  log(now_, "card sent %u events, %u with a length mismatch", sent, mismatches);
  if (mismatches) fail_now(std::to_string(mismatches) + " event records with a length mismatch at the card");
  if (cut_frames_from_ == kNever && sent != uint32_t(scoreboard.events_read_out + (plant_ == "events_sent")))
    fail_now("card counts " + std::to_string(sent) + " events sent, " + std::to_string(scoreboard.events_read_out) +
             " arrived");
}

void Harness::expect_raw(uint32_t tag, int sector, const Subevent& subevent) {
  SectorPlan& plan = scoreboard.tag(tag).sectors[sector];
  if (subevent.aborted) {
    plan.raw_known = subevent.start == kNever ? RawKnown::None : RawKnown::Cut;
    return;
  }
  plan.raw.clear();
  plan.raw.push_back(uint32_t(subevent.header_size) << 16 | 0x01u << 8 | uint32_t(sector));
  plan.raw.push_back(tag & kTagMask);
  int hits = std::min(subevent.hits_sent, 1000);
  plan.raw.insert(plan.raw.end(), subevent.hits.begin(), subevent.hits.begin() + hits);
  if (subevent.fault != Fault::MissingTrailer)
    plan.raw.push_back((tag & 0xFFFF) << 16 | uint32_t(subevent.hits_sent & 0xFFFF));
  plan.raw_truncated = subevent.fault == Fault::MissingTrailer;
  plan.raw_known = subevent.fault == Fault::CodeError || subevent.fault == Fault::DisparityError ? RawKnown::Length
                                                                                                 : RawKnown::Exact;
}

// Flash commands through the updater registers

bool Harness::flash_command(uint32_t code, uint32_t address, Time limit) {
  RegisterReply reply = transact(*clients_[0], {{true, kFlashAddress, address}, {true, kFlashCommand, code}});
  if (!reply.received || reply.status != kStatusOk) {
    fail_now("flash command " + std::to_string(code) + " not written");
    return false;
  }
  Time end = now_ + limit;
  while (now_ < end) {
    uint32_t status = read_register(kFlashStatus);
    if (!(status & 1)) return true;
    run_until(now_ + 5 * kUs);
  }
  fail_now("flash command " + std::to_string(code) + " still busy after " + std::to_string(limit / kUs) + " us");
  return false;
}

// Accesses into a domain right after the first ones of a request, which reset it. Every access
// before the first good one may fail, and none may fail after it.
void Harness::sweep_register(const std::string& domain, const std::vector<RegisterOp>& first, uint32_t address) {
  std::vector<RegisterOp> ops = first;
  while (ops.size() < 32) ops.push_back({false, address, 0});
  RegisterReply reply = transact(*clients_[1], ops);
  if (!reply.received) return;
  size_t good = reply.results.size();
  for (size_t i = first.size(); i < reply.results.size(); ++i)
    if (!reply.results[i].error) {
      good = i;
      break;
    }
  size_t later_errors = 0;
  for (size_t i = good; i < reply.results.size(); ++i) later_errors += reply.results[i].error;
  log(now_, "%s: %zu of %zu accesses refused before the first good one", domain.c_str(), good - first.size(),
      ops.size() - first.size());
  if (good == reply.results.size()) fail_now(domain + ": no access succeeded after the reset");
  if (later_errors) fail_now(domain + ": " + std::to_string(later_errors) + " accesses failed after a good one");
}

// Requests of 32 reads sent one after another across the end of a reset, until one holds the
// change from refused to answered
bool Harness::sweep_around(const std::string& domain, uint32_t address, Time release) {
  std::vector<RegisterOp> ops(32, RegisterOp{false, address, 0});
  while (now_ < release + 200 * kUs) {
    RegisterReply reply = transact(*clients_[1], ops, 3, 100 * kUs);
    if (!reply.received) return false;
    size_t refused = 0;
    bool later_error = false;
    for (auto& result : reply.results) {
      if (result.error && refused == size_t(&result - reply.results.data())) ++refused;
      else if (result.error) later_error = true;
    }
    if (later_error) fail_now(domain + ": an access failed after a good one");
    if (refused < reply.results.size()) {
      log(now_, "%s: %zu of 32 reads refused before the first good one, reply %.3f us after the release",
          domain.c_str(), refused, double(reply.at - std::min(reply.at, release)) / double(kUs));
      if (refused == 0) log(now_, "%s: the sweep missed the end of the reset, the first read already answered",
                            domain.c_str());
      return refused > 0;
    }
  }
  fail_now(domain + ": no read answered 200 us after the reset ended");
  return false;
}

void Harness::readout_events(const std::string& case_file, size_t count, Time period) {
  auto events = load_cases(case_file);
  schedule(plans_from(events, count), now_ + 2 * kUs, period);
}

// Tests

bool Harness::run_system(const std::string& test, Time) {
  static const std::set<std::string> names = {
      "readout_half_accepted", "rejected_freed", "accept_10ms", "expiry_12ms", "r14_r23_burst_backlog",
      "r15_late_sector", "r20_link_alignment", "r7_r18_registers", "r3_register_errors", "reset_system_access",
      "reset_phy_rx_access", "reset_link_access", "reset_pattern_access", "reset_fc_access", "arp", "icmp_echo",
      "bad_crc", "jumbo_readout", "flash_update", "rates", "register_map", "mdio", "mac_rx_errors",
      "sram_late_records", "fc_reset_readout", "link_marker_error", "link_clock_stop_status",
      "link_clock_stop_record", "fc_reset_sequence", "fc_reset_skipped_tag", "fc_reset_tag_order",
      "fc_reset_tag_order_silent", "fc_reset_late_subevent", "fc_reset_late_skip",
      "fc_reset_continued_skip"};
  if (!names.count(test)) return false;
  int count = int(options_.number("events", 12));
  Time period = Time(options_.number("period_us", 20) * kUs);
  period_ = period;
  plant_ = options_.text("plant_top", "");
  if (!plant_.empty()) log(now_, "planted fault in the expectation: %s", plant_.c_str());
  readout_limit_ = Time(options_.number("readout_limit_us", 2000) * kUs);

  start_host(test != "r7_r18_registers");
  if (!setup_errors_.empty()) return true;
  bool with_readout = test != "arp" && test != "icmp_echo" && test != "bad_crc" && test != "r7_r18_registers" &&
                      test != "r3_register_errors" && test != "flash_update" && test != "register_map" &&
                      test != "mdio";
  if (with_readout) enable_readout();
  if (!setup_errors_.empty()) return true;

  if (test == "readout_half_accepted") {
    accept_percent_ = options_.number("accept_percent", 50);
    readout_events("tests/cases/short.evt", std::max(count, 20), period);
    wait_decisions(10 * kUs);
    wait_readout(now_ + readout_limit_);
    int accepted = 0, rejected = 0;
    for (auto& [tag, plan] : planned_) {
      accepted += scoreboard.tag(tag).answer == Answer::Accept;
      rejected += scoreboard.tag(tag).answer == Answer::Reject;
    }
    log(now_, "%d events accepted, %d rejected", accepted, rejected);
    if (!accepted || !rejected) fail_now("the accept fraction left no accepted or no rejected event");

  } else if (test == "rejected_freed") {
    // Reject a run of events, then accept the rest; the ring must hold no rejected event
    accept_percent_ = 0;
    readout_events("tests/cases/short.evt", std::max(count, 20), period);
    wait_decisions(10 * kUs);
    run_until(now_ + Time(options_.number("free_wait_us", 1100) * kUs));
    check_ring_empty("after every event was rejected");
    accept_percent_ = 100;
    readout_events("tests/cases/short.evt", 4, period);
    wait_decisions(10 * kUs);
    wait_readout(now_ + readout_limit_);
    check_ring_empty("after the accepted events were read out");

  } else if (test == "accept_10ms") {
    accept_percent_ = 100;
    answer_delay_ = 10000 * kUs;
    readout_events("tests/cases/short.evt", count, period);
    wait_decisions(10 * kUs);
    wait_readout(now_ + readout_limit_ + 10000 * kUs);
    for (auto& [tag, plan] : planned_) {
      const TagRecord& record = scoreboard.tag(tag);
      if (record.answer_at != kNever && record.answer_at < record.trigger_end + 9990 * kUs)
        fail_now("tag " + std::to_string(tag) + " accepted before 10 ms");
    }

  } else if (test == "expiry_12ms") {
    // Leave the last event of a batch unanswered, so that no later decision passes over it; it must
    // expire at 12 ms and never leave, and the others must
    accept_percent_ = 100;
    uint32_t victim = next_tag_ + uint32_t(count) - 1;
    never_answer_.insert(victim);
    readout_events("tests/cases/short.evt", count, period);
    wait_decisions(10 * kUs);
    wait_readout(now_ + readout_limit_);
    Time expiry = scoreboard.tag(victim).trigger_end + 12000 * kUs;
    log(now_, "tag %u is never answered, waiting until %.1f us for its expiry", victim,
        double(expiry + 500 * kUs) / double(kUs));
    run_until(expiry + 500 * kUs);
    check_expired(1);
    readout_events("tests/cases/short.evt", 4, period);
    wait_decisions(10 * kUs);
    wait_readout(now_ + readout_limit_);

  } else if (test == "r14_r23_burst_backlog") {
    // Hold the answers of a backlog, then release them just before a burst at the minimum spacing
    accept_percent_ = 100;
    auto events = load_cases("tests/cases/short.evt");
    size_t backlog = size_t(options_.number("backlog", 24));
    Time burst_start = now_ + 2 * kUs + Time(backlog) * period + 120 * kUs;
    answer_not_before_ = burst_start - 5 * kUs;
    schedule(plans_from(events, backlog), now_ + 2 * kUs, period);
    honour_busy_ = false;
    fc_->hold_triggers = false;
    scoreboard.late_margin_us = scoreboard.cut_us;
    scoreboard.result_records_may_drop = true;
    int burst = int(options_.number("burst", 20));
    schedule(plans_from(events, size_t(burst)), burst_start, 500 * kNs);
    log(now_, "%zu events accepted together at %.1f us, then %d triggers at 0.5 us from %.1f us", backlog,
        double(answer_not_before_) / double(kUs), burst, double(burst_start) / double(kUs));
    wait_decisions(10 * kUs);
    wait_readout(now_ + readout_limit_ + 1000 * kUs);
    check_no_raw_loss();

  } else if (test == "r15_late_sector") {
    // Sector 2 of the third event reports at 110 us, after its accept at 100 us
    accept_percent_ = 100;
    auto events = load_cases("tests/cases/short.evt");
    uint32_t victim = next_tag_ + 2;
    answer_at_[victim] = 100 * kUs;
    Time report = Time(options_.number("late_report_us", 110) * kUs);
    fc_->on_sent = [this, previous = fc_->on_sent, victim, report](const FcMessage& message) {
      previous(message);
      if (message.command == kTrigger && message.tag == victim) {
        links_[2]->stall_until(message.end + report - 5 * kUs);
        log(now_, "link 2 holds tag %u until %.1f us after its trigger", victim, double(report - 5 * kUs) / kUs);
      }
    };
    schedule(plans_from(events, size_t(std::max(count, 6))), now_ + 2 * kUs, 200 * kUs);
    wait_decisions(10 * kUs);
    wait_readout(now_ + readout_limit_);
    const TagRecord& record = scoreboard.tag(victim);
    if (!record.decisions.empty() && !(record.decisions.front().sector_late & 0x4))
      fail_now("sector 2 of tag " + std::to_string(victim) + " was not late at the decision");
    if (record.answer_at == kNever || record.answer_at > record.trigger_end + 101 * kUs)
      fail_now("the accept of tag " + std::to_string(victim) + " did not leave at 100 us");
    if (!record.readout_times.empty() && record.readout_times.front() < record.sectors[2].sent_end)
      fail_now("tag " + std::to_string(victim) + " was read out before sector 2 reported");

  } else if (test == "r20_link_alignment") {
    // Garble link 2 so that it loses alignment at 50 kHz; BUSY must stay released
    accept_percent_ = 50;
    Time garble_from = now_ + 2 * kUs + 3 * period + period / 2;
    Time garble_length = Time(options_.number("garble_us", 5) * kUs);
    size_t total = std::max<size_t>(size_t(count), size_t((1300 * kUs) / period));
    readout_events("tests/cases/short.evt", total, period);
    links_[2]->garble(garble_from, garble_from + garble_length);
    link_restarted_window(2, garble_from);
    at(garble_from, [this] { log(now_, "link 2 sends random code groups"); });
    Time busy_from = plant_ == "busy" ? 0 : now_;
    wait_decisions(10 * kUs);
    wait_readout(now_ + readout_limit_);
    for (auto& [when, level] : busy_changes_)
      if (when > busy_from && level != (plant_ == "busy")) {
        fail_now("BUSY asserted at " + std::to_string(when / kNs) + " ns while link 2 realigned");
        break;
      }

  } else if (test == "r7_r18_registers") {
    test_register_replay();

  } else if (test == "r3_register_errors") {
    test_register_errors();

  } else if (test == "reset_system_access" || test == "reset_phy_rx_access" || test == "reset_link_access" ||
             test == "reset_pattern_access" || test == "reset_fc_access") {
    test_domain_reset(test);

  } else if (test == "arp") {
    // Ask for an address that the card does not have; no reply may come
    int before = stations_[0]->arp_replies;
    stations_[0]->arp_request(card_ip_ + 7);
    run_until(now_ + 100 * kUs);
    if (stations_[0]->arp_replies != before + (plant_ == "arp"))
      fail_now("the card answered ARP for " + ip_text(card_ip_ + 7) + " " +
               std::to_string(stations_[0]->arp_replies - before) + " times");
    stations_[1]->arp_request(card_ip_);
    int second = stations_[1]->arp_replies;
    run_until([&] { return stations_[1]->arp_replies > second; }, now_ + 100 * kUs);
    if (stations_[1]->arp_replies != second + 1) fail_now("no second ARP reply to the second host");
    log(now_, "ARP replies: host %d, second host %d", stations_[0]->arp_replies, stations_[1]->arp_replies);

  } else if (test == "icmp_echo") {
    const size_t sizes[] = {0, 56, 1000, 1472};
    uint16_t sequence = 1;
    for (size_t size : sizes) {
      Bytes data(size);
      for (size_t i = 0; i < size; ++i) data[i] = uint8_t(random_());
      size_t before = stations_[0]->echo_replies.size();
      stations_[0]->ping(card_ip_, 0x7462, sequence, data);
      if (!run_until([&] { return stations_[0]->echo_replies.size() > before; }, now_ + 200 * kUs))
        fail_now("no echo reply to " + std::to_string(size) + " bytes");
      ++sequence;
    }
    int good = 0;
    for (auto& reply : stations_[0]->echo_replies) good += reply.ok;
    log(now_, "%d of 4 echo replies with their data", good);
    if (good != 4) fail_now(std::to_string(good) + " of 4 echo replies intact");

  } else if (test == "bad_crc") {
    uint32_t crc_before = read_register(kRxCrcErrors);
    uint32_t good_before = read_register(kRxGoodFrames);
    RegisterClient& client = *clients_[0];
    uint32_t sequence = client.next_sequence++;
    size_t replies = client.replies[sequence].size();
    client.corrupt_next = true;
    client.send(sequence, client.session, {{true, kScratch, 0x0BADC0DE}});
    run_until(now_ + 150 * kUs);
    if (client.replies[sequence].size() != replies) fail_now("the card answered a frame with a bad CRC");
    uint32_t crc_after = read_register(kRxCrcErrors);
    uint32_t good_after = read_register(kRxGoodFrames);
    uint32_t scratch = read_register(kScratch);
    log(now_, "CRC errors %u to %u, good frames %u to %u, scratch %08x", crc_before, crc_after, good_before,
        good_after, scratch);
    if (crc_after != crc_before + 1 + (plant_ == "crc_count")) fail_now("RX_CRC_ERRORS counted " + std::to_string(crc_after - crc_before));
    if (scratch == 0x0BADC0DE) fail_now("the write in the bad frame was executed");

  } else if (test == "jumbo_readout") {
    // Fill every sector to 600 hits so that an event needs more than one jumbo datagram
    accept_percent_ = 100;
    auto events = load_cases("tests/cases/burst600.evt");
    auto plans = plans_from(events, std::max<size_t>(size_t(count) / 3, 4));
    for (auto& plan : plans)
      for (int s = 0; s < 4; ++s) {
        plan.event.present[s] = true;
        while (plan.event.hits[s].size() < 600) {
          std::uniform_int_distribution<uint32_t> layer(0, 11), wire(0, 255), drift(0, 1023);
          plan.event.hits[s].push_back(layer(random_) << 28 | wire(random_) << 20 | drift(random_));
        }
      }
    schedule(plans, now_ + 2 * kUs, 100 * kUs);
    wait_decisions(10 * kUs);
    wait_readout(now_ + readout_limit_);
    log(now_, "largest readout payload %d bytes, %d events in more than one datagram", assembler_.largest_payload,
        assembler_.fragmented_events);
    if (assembler_.largest_payload <= 1472) fail_now("no readout datagram over 1,472 bytes");
    if (assembler_.largest_payload > 9000) fail_now("a readout datagram over 9,000 bytes");
    if (assembler_.fragmented_events == 0) fail_now("no event was split into fragments");

  } else if (test == "flash_update") {
    test_flash_update();

  } else if (test == "rates") {
    // Build the event mix: short.evt with a burst600.evt event as every eighth
    auto events = load_cases("tests/cases/short.evt");
    auto bursts = load_cases("tests/cases/burst600.evt");
    size_t total = size_t(std::max(2.0, options_.number("events", 500)));
    size_t burst_every = size_t(options_.number("burst_every", 8));
    std::vector<EventPlan> plans;
    size_t hits = 0, subevents = 0, burst_events = 0;
    for (size_t i = 0; i < total; ++i) {
      EventPlan plan;
      bool burst = burst_every > 0 && i % burst_every == burst_every - 1;
      plan.event = burst ? bursts[(i / burst_every) % bursts.size()] : events[i % events.size()];
      burst_events += burst;
      for (int s = 0; s < 4; ++s)
        if (plan.event.present[s]) {
          hits += plan.event.hits[s].size();
          ++subevents;
        }
      plans.push_back(plan);
    }
    log(now_, "%zu events, %zu with a 600-hit sector, %.1f hits per sub-event on average", total, burst_events,
        double(hits) / double(std::max<size_t>(subevents, 1)));

    // Draw random trigger gaps of at least 0.5 us, scaled so that their mean is exactly the period
    const double minimum_us = 0.5;
    double mean_us = double(period) / double(kUs);
    if (mean_us <= minimum_us) throw std::runtime_error("+period_us must exceed the 0.5 us minimum spacing");
    std::exponential_distribution<double> spread(1.0);
    std::vector<double> gaps(total - 1);
    double sum = 0;
    for (auto& gap : gaps) sum += gap = spread(random_);
    Time first_trigger = now_ + 2 * kUs;
    Time when = first_trigger;
    std::vector<uint32_t> tags;
    for (size_t i = 0; i < total; ++i) {
      FcMessage trigger;
      trigger.command = kTrigger;
      trigger.tag = next_tag();
      trigger.not_before = when;
      planned_[trigger.tag] = plans[i];
      tags.push_back(trigger.tag);
      fc_->send(trigger);
      if (i + 1 < total)
        when += Time((minimum_us + gaps[i] * (mean_us - minimum_us) * double(gaps.size()) / sum) * double(kUs));
    }
    Time last_trigger = when;
    log(now_, "%zu triggers from %.1f us to %.1f us, at least 0.5 us apart", total, double(first_trigger) / kUs,
        double(last_trigger) / kUs);

    // Accept exactly one of each pair of decisions, the first or the second at random
    accept_percent_ = 0;
    receiver_.on_decision = [this, previous = receiver_.on_decision, answered = size_t(0),
                             first = false](const Decision& decision) mutable {
      if (answered % 2 == 0) first = std::bernoulli_distribution(0.5)(answer_random_);
      accept_percent_ = (answered % 2 == 0) == first ? 100 : 0;
      ++answered;
      previous(decision);
    };

    // Sample the SRAM bus counts every microsecond from the first trigger until well after the last
    auto samples = std::make_shared<std::map<Time, SramBusCount>>();
    for (Time sample = first_trigger; sample <= last_trigger + 3000 * kUs; sample += kUs)
      at(sample, [samples, sample] { (*samples)[sample] = sram_bus; });
    Time traffic_from = now_;

    wait_decisions(10 * kUs);
    wait_readout(now_ + readout_limit_);
    check_no_raw_loss();

    // Read the rest of block 7 in one request
    const std::vector<std::pair<const char*, uint32_t>> counters = {
        {"STORED", kSramStored},   {"READ_OUT", kSramReadOut}, {"REJECTED", kSramRejected},
        {"EXPIRED", kSramExpired}, {"FORCED", kSramForced},    {"LATE", kSramLate},
        {"UNKNOWN", kSramUnknown}, {"SEGMENT_DROPS", kSramSegmentDrops}};
    std::vector<RegisterOp> ops;
    for (auto& counter : counters) ops.push_back({false, counter.second, 0});
    RegisterReply reply = transact(*clients_[0], ops);
    std::map<std::string, uint32_t> block7;
    if (!reply.received || reply.results.size() != counters.size()) {
      fail_now("block 7 counters not read");
    } else {
      for (size_t i = 0; i < counters.size(); ++i) {
        if (reply.results[i].error) fail_now(std::string("read of ") + counters[i].first + " failed");
        block7[counters[i].first] = reply.results[i].data;
        log(now_, "block 7 %-14s %u", counters[i].first, reply.results[i].data);
      }
    }

    // Count the answers and check the buffer's own counts against them
    uint32_t accepted = 0, rejected = 0;
    for (uint32_t tag : tags) {
      accepted += scoreboard.tag(tag).answer == Answer::Accept;
      rejected += scoreboard.tag(tag).answer == Answer::Reject;
    }
    log(now_, "%u events accepted, %u rejected", accepted, rejected);
    if (!block7.empty()) {
      if (block7["STORED"] != total) fail_now("STORED reads " + std::to_string(block7["STORED"]) + " after " +
                                              std::to_string(total) + " triggers");
      if (block7["READ_OUT"] != accepted || block7["REJECTED"] != rejected)
        fail_now("READ_OUT and REJECTED read " + std::to_string(block7["READ_OUT"]) + " and " +
                 std::to_string(block7["REJECTED"]) + " for " + std::to_string(accepted) + " accepts and " +
                 std::to_string(rejected) + " rejects");
      for (const char* name : {"EXPIRED", "FORCED", "LATE", "UNKNOWN", "SEGMENT_DROPS"})
        if (block7[name]) fail_now(std::string(name) + " reads " + std::to_string(block7[name]));
    }

    // Fail on any BUSY once traffic has started
    for (auto& [change, level] : busy_changes_)
      if (change >= traffic_from && level) {
        fail_now("BUSY asserted at " + std::to_string(change / kNs) + " ns");
        break;
      }

    // Triggers and decisions per second, and the longest decision time
    Time trigger_first = scoreboard.tag(tags.front()).trigger_end;
    Time trigger_last = scoreboard.tag(tags.back()).trigger_end;
    std::vector<Time> decided;
    double slowest_us = 0;
    for (uint32_t tag : tags) {
      const TagRecord& record = scoreboard.tag(tag);
      if (record.decisions.empty()) continue;
      decided.push_back(record.decisions.front().end);
      slowest_us = std::max(slowest_us, double(record.decisions.front().end - record.trigger_end) / double(kUs));
    }
    std::sort(decided.begin(), decided.end());
    auto per_second = [](size_t count, Time from, Time to) {
      return count > 1 && to > from ? double(count - 1) / (double(to - from) * 1e-12) : 0.0;
    };
    double trigger_rate = per_second(tags.size(), trigger_first, trigger_last);
    double decision_rate = decided.empty() ? 0.0 : per_second(decided.size(), decided.front(), decided.back());

    // Find the typical time from a trigger to its event at the host
    std::vector<Time> delays;
    for (uint32_t tag : tags) {
      const TagRecord& record = scoreboard.tag(tag);
      if (!record.readout_times.empty() && record.readout_times.front() > record.trigger_end)
        delays.push_back(record.readout_times.front() - record.trigger_end);
    }
    auto median = [](std::vector<Time> values) {
      if (values.empty()) return Time(0);
      std::sort(values.begin(), values.end());
      return values[values.size() / 2];
    };
    size_t quarter = delays.size() / 4;
    Time early = median(std::vector<Time>(delays.begin(), delays.begin() + quarter));
    Time late = median(std::vector<Time>(delays.end() - quarter, delays.end()));
    Time lag = median(delays);
    Time longest = delays.empty() ? 0 : *std::max_element(delays.begin(), delays.end());
    if (delays.empty()) fail_now("no event reached the host");
    log(now_, "trigger to host: median %.1f us, longest %.1f us, median %.1f us in the first quarter and %.1f us "
        "in the last", double(lag) / kUs, double(longest) / kUs, double(early) / kUs, double(late) / kUs);

    // Measure writes over the trigger train, and reads and readout over the same length shifted by the lag
    Time read_from = first_trigger + lag;
    Time read_to = last_trigger + lag;
    if (now_ < read_to + 2 * kUs) run_until(read_to + 2 * kUs);
    auto bus_at = [&samples](Time when) {
      auto found = samples->lower_bound(when);
      return found == samples->end() ? SramBusCount() : found->second;
    };
    SramBusCount write_start = bus_at(first_trigger), write_end = bus_at(last_trigger);
    SramBusCount read_start = bus_at(read_from), read_end = bus_at(read_to);
    if (write_end.cycles == 0 || read_end.cycles == 0) {
      fail_now("the SRAM bus was not counted to the end of the window");
      return true;
    }
    double window_s = double(last_trigger - first_trigger) * 1e-12;
    uint64_t writes = write_end.writes - write_start.writes;
    uint64_t reads = read_end.reads - read_start.reads;
    uint64_t transfers = write_end.writes + write_end.reads - write_start.writes - write_start.reads;
    uint64_t cycles = write_end.cycles - write_start.cycles;
    uint64_t gaps_seen = write_end.gaps - write_start.gaps;
    double write_mbps = window_s > 0 ? double(writes) * 4 / window_s / 1e6 : 0;
    double read_mbps = window_s > 0 ? double(reads) * 4 / window_s / 1e6 : 0;
    double efficiency = transfers ? 100.0 * double(transfers) / double(transfers + gaps_seen) : 0;
    double utilization = cycles ? 100.0 * double(transfers) / double(cycles) : 0;
    log(now_, "SRAM bus from %.1f to %.1f us: %llu cycles, %llu transfers, %llu idle cycles in short gaps",
        double(first_trigger) / kUs, double(last_trigger) / kUs, (unsigned long long)cycles,
        (unsigned long long)transfers, (unsigned long long)gaps_seen);
    log(now_, "SRAM writes %llu from %.1f to %.1f us, reads %llu from %.1f to %.1f us", (unsigned long long)writes,
        double(first_trigger) / kUs, double(last_trigger) / kUs, (unsigned long long)reads, double(read_from) / kUs,
        double(read_to) / kUs);

    // Events and bytes that reached the host in the shifted window
    size_t readout_events = 0;
    double readout_bytes = 0;
    for (uint32_t tag : tags) {
      const TagRecord& record = scoreboard.tag(tag);
      for (size_t k = 0; k < record.readouts.size() && k < record.readout_times.size(); ++k)
        if (record.readout_times[k] >= read_from && record.readout_times[k] <= read_to) {
          ++readout_events;
          readout_bytes += 4.0 * double(record.readouts[k].size());
        }
    }
    double readout_rate = window_s > 0 ? double(readout_events) / window_s : 0;
    double readout_mbps = window_s > 0 ? readout_bytes / window_s / 1e6 : 0;

    // Offered readout: every accepted event of the train over the train's length
    double offered_bytes = 0;
    for (uint32_t tag : tags)
      for (auto& words : scoreboard.tag(tag).readouts) offered_bytes += 4.0 * double(words.size());
    double offered_mbps = window_s > 0 ? offered_bytes / window_s / 1e6 : 0;

    // Compare with the stated rates less the margin
    double margin = options_.number("rate_margin_percent", 5);
    double factor = 1 - margin / 100;
    struct Figure {
      const char* name;
      double measured;
      double required;
      const char* unit;
    };
    const Figure figures[] = {
        {"triggers", trigger_rate / 1e3, 50 * factor, "kHz"},
        {"decisions", decision_rate / 1e3, 50 * factor, "kHz"},
        {"SRAM writes", write_mbps, 160 * factor, "MB/s"},
        {"SRAM reads", read_mbps, 80 * factor, "MB/s"},
        {"SRAM bus efficiency", efficiency, 70, "%"},
        {"readout events", readout_rate / 1e3, 25 * factor, "kHz"},
        {"readout data", readout_mbps, 80 * factor, "MB/s"},
    };
    log(now_, "rates over %.1f us of triggers, margin %.1f%%", window_s * 1e6, margin);
    log(now_, "  %-22s %10s %10s", "figure", "measured", "required");
    for (const Figure& figure : figures) {
      log(now_, "  %-22s %10.2f %10.2f %s", figure.name, figure.measured, figure.required, figure.unit);
      if (!(figure.measured >= figure.required))
        fail_now(std::string(figure.name) + " " + std::to_string(figure.measured) + " " + figure.unit +
                 ", required " + std::to_string(figure.required));
    }
    log(now_, "  %-22s %10.2f %10.2f %s", "longest decision", slowest_us, 100.0, "us");
    log(now_, "  %-22s %10.2f %10s %s", "SRAM bus utilization", utilization, "-", "%");
    log(now_, "  %-22s %10zu %10s", "events read out", readout_events, "-");
    log(now_, "  %-22s %10.2f %10s %s", "readout offered", offered_mbps, "-", "MB/s");
    if (slowest_us > 100) fail_now("a decision took " + std::to_string(slowest_us) + " us");
    if (decided.size() != tags.size())
      fail_now(std::to_string(tags.size() - decided.size()) + " triggers without a decision");

  } else {
    run_function(test);
  }
  return true;
}

// Reply cache and session word

void Harness::test_register_replay() {
  RegisterClient& first = *clients_[0];
  RegisterClient& second = *clients_[1];

  // First request after reset carries sequence number 0 and must run, not replay a stored reply
  log(now_, "first request after reset, sequence 0");
  RegisterReply reply = send_and_wait(first, 0, {{false, kImageId, 0}, {false, kScratch, 0}}, 0, now_ + 400 * kUs);
  if (!reply.received) {
    fail_now("no reply to the first request after reset");
    return;
  }
  if (reply.status != kStatusOk || reply.results.size() != 2 || reply.results[0].error || reply.results[1].error)
    fail_now("first request after reset did not run: status " + std::to_string(reply.status));
  else log(now_, "image identifier %08x, scratch %08x", reply.results[0].data, reply.results[1].data);
  if (reply.session != 0) fail_now("session word " + std::to_string(reply.session) + " after reset, expected 0");
  first.next_sequence = 1;

  // Retransmitted write: the stored reply comes back and the write does not run again
  set_session(first, 0x5E55);
  uint32_t sequence = first.next_sequence++;
  RegisterReply original = send_and_wait(first, sequence, {{true, kScratch, 0xAAAA0001}}, first.session,
                                         now_ + 400 * kUs);
  RegisterReply between = transact(second, {{true, kScratch, 0xBBBB0002}});
  RegisterReply repeated = send_and_wait(first, sequence, {{true, kScratch, 0xAAAA0001}}, first.session,
                                         now_ + 400 * kUs);
  uint32_t scratch = read_register(kScratch);
  log(now_, "retransmitted write: scratch %08x after it", scratch);
  if (!original.received || !repeated.received || !between.received) {
    fail_now("a reply of the retransmission sequence is missing");
  } else {
    if (repeated.results.size() != original.results.size() || repeated.status != original.status ||
        repeated.session != original.session)
      fail_now("the retransmitted request got another reply than the first");
    if (scratch != 0xBBBB0002) fail_now("the retransmitted write ran again (scratch " + std::to_string(scratch) + ")");
  }

  // Two hosts with one sequence number: each gets its own reply
  uint32_t shared = 100;
  RegisterReply read_first = send_and_wait(first, shared, {{false, kScratch, 0}}, first.session, now_ + 400 * kUs);
  RegisterReply write_second = send_and_wait(second, shared, {{true, kScratch, 0xCCCC0003}, {false, kScratch, 0}},
                                             second.session, now_ + 400 * kUs);
  RegisterReply read_again = send_and_wait(first, shared, {{false, kScratch, 0}}, first.session, now_ + 400 * kUs);
  if (!read_first.received || !write_second.received || !read_again.received) {
    fail_now("a reply of the two-host sequence is missing");
  } else {
    if (write_second.results.size() != 2 || write_second.results[1].data != 0xCCCC0003)
      fail_now("the second host got the first host's reply for the same sequence number");
    if (read_again.results.size() != 1 || read_again.results[0].data != read_first.results[0].data)
      fail_now("the first host's repeated request ran again instead of getting its stored reply");
  }
  log(now_, "two hosts with sequence %u: first reads %08x, second writes and reads %08x", shared,
      read_first.received && !read_first.results.empty() ? read_first.results[0].data : 0,
      write_second.received && write_second.results.size() == 2 ? write_second.results[1].data : 0);

  // A system reset clears the session word and the stored replies
  uint32_t before_reset = first.next_sequence++;
  RegisterReply stored = send_and_wait(first, before_reset, {{false, kScratch, 0}}, first.session, now_ + 400 * kUs);
  Time from = now_ + 2 * kUs;
  unlock_pll(kPllSystem, from, 4 * kUs);
  run_until(from + 4 * kUs);
  if (!run_until([&] { return !busy_; }, now_ + 400 * kUs)) fail_now("BUSY still asserted 400 us after the system reset");
  RegisterReply after = RegisterReply();
  for (int attempt = 0; attempt < 4 && !after.received; ++attempt)
    after = send_and_wait(first, before_reset, {{false, kScratch, 0}}, first.session, now_ + 400 * kUs);
  if (!after.received) {
    fail_now("no reply after the system reset");
    return;
  }
  log(now_, "after the system reset: session %08x, scratch %08x", after.session,
      after.results.empty() ? 0 : after.results[0].data);
  if ((after.session != 0) != (plant_ == "session")) fail_now("session word not cleared by the system reset");
  if (stored.received && !after.results.empty() && after.results[0].data == stored.results[0].data &&
      stored.results[0].data != 0)
    fail_now("the stored reply survived the system reset");
  RegisterReply refused = transact(first, {{true, kScratch, 0xDDDD0004}});
  if (refused.received && refused.status != kStatusSession)
    fail_now("a write with the old session word was not refused, status " + std::to_string(refused.status));
  set_session(first, 0x5E56);
  if (read_register(kScratch) == 0xDDDD0004) fail_now("the write with the old session word ran");
}

// Errors from a stopped or reset domain, and the next access

void Harness::test_register_errors() {
  // Link 2 with its clock stopped
  links_[2]->stop_clock(now_ + 1 * kUs);
  run_until(now_ + 5 * kUs);
  RegisterReply reply = transact(*clients_[0], {{false, link_register(2, 0x000), 0}, {false, kFlashStatus, 0}});
  if (reply.received) {
    log(now_, "link 2 stopped: status %d, results %s then %s", reply.status,
        reply.results.size() > 0 && reply.results[0].error ? "error" : "good",
        reply.results.size() > 1 && reply.results[1].error ? "error" : "good");
    if (reply.results.size() != 2 || reply.results[0].error == (plant_ == "bus_error"))
      fail_now("a read of stopped link 2 did not fail");
    if (reply.results.size() == 2 && reply.results[1].error) fail_now("the flash status read after it failed");
  }
  read_register(kScratch);
  links_[2]->restart_clock(now_ + 1 * kUs);

  // Pattern domain held in reset
  Time from = now_ + 2 * kUs;
  unlock_pll(kPllPattern, from, 60 * kUs);
  run_until(from + 5 * kUs);
  reply = transact(*clients_[0], {{false, kLinkDown, 0}, {false, kFlashStatus, 0}});
  if (reply.received) {
    if (reply.results.size() != 2 || !reply.results[0].error) fail_now("a read of the pattern block in reset did not fail");
    if (reply.results.size() == 2 && reply.results[1].error) fail_now("the flash status read after it failed");
  }
  read_register(kScratch);
  run_until(from + 70 * kUs);
  reply = transact(*clients_[0], {{false, kLinkDown, 0}});
  if (reply.received && (reply.results.size() != 1 || reply.results[0].error))
    fail_now("the pattern block still fails after its reset");
  run_until(now_ + 50 * kUs);
}

// A reset of one domain in mid-traffic, with accesses into it as its reset ends

void Harness::test_domain_reset(const std::string& test) {
  accept_percent_ = options_.number("accept_percent", 50);
  auto events = load_cases("tests/cases/short.evt");
  Time start = now_ + 2 * kUs;
  Time reset_from = start + 5 * period_ + period_ / 3;
  Time reset_length = Time(options_.number("reset_us", 4) * kUs);
  Time release = reset_from + reset_length;
  size_t total = std::max<size_t>(size_t(options_.number("events", 16)), 16);
  if (test == "reset_link_access") total = std::max(total, size_t((1300 * kUs) / period_));
  schedule(plans_from(events, total), start, period_);
  run_until(reset_from);

  if (test == "reset_link_access" || test == "reset_pattern_access") {
    // Reset the domain from block 0 and read into it in the same request
    bool link = test == "reset_link_access";
    uint32_t address = link ? link_register(1, 0x004) : kLinkDown;
    log(now_, "resetting the %s domain from DOMAIN_RESET", link ? "link 1" : "pattern");
    if (link) link_restarted_window(1, now_);
    else scoreboard.any_between(now_ > 100 * kUs ? now_ - 100 * kUs : 0, now_ + 20 * kUs);
    sweep_register(link ? "link 1" : "pattern", {{true, kDomainReset, link ? 0x2u : 0x10u}}, address);
    if (!link) scoreboard.any_between(reset_from > 100 * kUs ? reset_from - 100 * kUs : 0, now_ + 2 * kUs);

  } else if (test == "reset_fc_access") {
    // Time a request of 32 reads of block 5, then send the sweep so that its reads meet the release
    std::vector<RegisterOp> probe_ops(32, RegisterOp{false, kFcStatus, 0});
    Time sent = now_;
    RegisterReply probe = transact(*clients_[1], probe_ops, 0, 100 * kUs);
    Time latency = probe.received ? probe.at - sent : 0;
    reset_from = now_ + 2 * kUs;
    release = reset_from + std::max(reset_length, latency + 2 * kUs);
    log(now_, "a request of 32 reads of block 5 took %.3f us", double(latency) / kUs);
    unlock_pll(kPllFastControl, reset_from, release - reset_from);
    Time advance = latency > 1500 * kNs ? latency - 1500 * kNs : 0;
    run_until(release - advance);
    sweep_around("fast control", kFcStatus, release);
    scoreboard.lost_between(reset_from > 100 * kUs ? reset_from - 100 * kUs : 0, release - 1);
    scoreboard.any_between(reset_from > 100 * kUs ? reset_from - 100 * kUs : 0, release + 60 * kUs);
    fc_outage_from_ = reset_from;

  } else if (test == "reset_phy_rx_access") {
    phy_->stop_clock(reset_from, release);
    at(reset_from, [this] { log(now_, "RXC stopped"); });
    run_until(release);
    log(now_, "RXC running again");
    sweep_around("PHY receive", kRxGoodFrames, release);

  } else {
    // System reset: the readout of events around it is not checked, the ring starts again after it
    unlock_pll(kPllSystem, reset_from, reset_length);
    cut_frames_from_ = reset_from;
    cut_frames_until_ = release + 1 * kUs;
    at(reset_from, [this] { assembler_.restart(); });
    honour_busy_ = false;
    fc_->hold_triggers = false;
    run_until(release);
    for (auto& [tag, plan] : planned_) {
      TagRecord& record = scoreboard.tag(tag);
      if (record.trigger_end == kNever || record.trigger_end + 1200 * kUs >= reset_from) {
        record.readout_checked = false;
        for (auto& sector : record.sectors) sector.compare_segments = false;
      }
    }
    Time first_try = now_;
    uint32_t session = 0;
    RegisterReply reply;
    for (int attempt = 0; attempt < 8 && !reply.received; ++attempt)
      reply = send_and_wait(*clients_[1], clients_[1]->next_sequence++, {{false, kScratch, 0}, {false, kImageId, 0}},
                            0, now_ + 100 * kUs);
    if (!reply.received) {
      fail_now("no reply within 800 us of the system reset");
    } else {
      session = reply.session;
      log(now_, "first reply %.3f us after PLL_UL locked again, session %08x", double(reply.at - first_try) / kUs,
          session);
      if (session != 0) fail_now("session word not cleared by the system reset");
      for (auto& result : reply.results)
        if (result.error) fail_now("a system register access failed right after the reset");
    }
    set_session(*clients_[0], 0x5E57);
    enable_readout();
    // Events triggered after the release are read out again
    auto later = plans_from(events, 6);
    schedule(later, now_ + 2 * kUs, period_);
  }

  wait_decisions(10 * kUs);

  // Accepts and rejects sent while fast control was reset or training are lost
  if (fc_outage_from_ != kNever) {
    Time released = kNever;
    for (auto& [when, level] : busy_changes_)
      if (when > fc_outage_from_ && !level) {
        released = when;
        break;
      }
    for (auto& [tag, plan] : planned_) {
      TagRecord& record = scoreboard.tag(tag);
      if (record.answer_at >= fc_outage_from_ && record.answer_at <= released) record.readout_checked = false;
    }
    log(now_, "answers from %.3f us to the release of BUSY at %.3f us may be lost", double(fc_outage_from_) / kUs,
        double(released) / kUs);
  }
  wait_readout(now_ + readout_limit_);
}

// Flash update through the registers

void Harness::test_flash_update() {
  auto page_ops = [](const std::vector<uint32_t>& words, size_t from) {
    std::vector<RegisterOp> ops;
    for (size_t i = from; i < from + 32; ++i) ops.push_back({true, kFlashPage + 4 * uint32_t(i), words[i]});
    return ops;
  };
  auto read_page = [&](uint32_t address) {
    std::vector<uint32_t> words;
    if (!flash_command(3, address, 400 * kUs)) return words;
    for (size_t half = 0; half < 2; ++half) {
      std::vector<RegisterOp> ops;
      for (size_t i = 32 * half; i < 32 * half + 32; ++i) ops.push_back({false, kFlashPage + 4 * uint32_t(i), 0});
      RegisterReply reply = transact(*clients_[0], ops);
      for (auto& result : reply.results) words.push_back(result.error ? 0xDEADDEAD : result.data);
    }
    return words;
  };

  // Identify the part
  flash_command(1, 0, 50 * kUs);
  uint32_t identification = read_register(kFlashIdentification);
  log(now_, "flash identification %06x", identification);
  if (identification != 0xEF4018) fail_now("flash identification " + std::to_string(identification));

  // Erase, program and read back a page of the primary image
  uint32_t page = 0x000100;
  flash_command(5, 0x000000, 200 * kUs);
  std::vector<uint32_t> pattern(64);
  for (size_t i = 0; i < 64; ++i) pattern[i] = uint32_t(random_());
  transact(*clients_[0], page_ops(pattern, 0));
  transact(*clients_[0], page_ops(pattern, 32));
  flash_command(4, page, 400 * kUs);
  std::vector<uint32_t> back = read_page(page);
  log(now_, "primary page %06x: %s", page, back == pattern ? "read back as written" : "differs");
  if (back != pattern) fail_now("the programmed page read back differs");
  uint32_t status = read_register(kFlashStatus);
  if (status & 0x5E) fail_now("flash status " + std::to_string(status) + " after the program");

  // Refuse every program and erase of the golden region and the jump sector
  const uint32_t protected_addresses[] = {0x800000, 0x9A0000, 0xBFFF00, 0xFF0000, 0xFFFF00};
  for (uint32_t address : protected_addresses)
    for (uint32_t code : {4u, 5u}) {
      int selects = flash_selects_;
      uint32_t writes = card_.flash_writes();
      flash_command(code, address, 50 * kUs);
      status = read_register(kFlashStatus);
      if (!(status & 0x2)) fail_now("PROTECTED not set for command " + std::to_string(code) + " at " +
                                    std::to_string(address));
      if (flash_selects_ != selects + (plant_ == "protected")) fail_now("chip select asserted for a refused command at " + std::to_string(address));
      if (card_.flash_writes() != writes) fail_now("the flash was written at " + std::to_string(address));
    }
  log(now_, "10 programs and erases of the golden region and the jump sector refused");
  back = read_page(0x800000);
  for (uint32_t word : back)
    if (word != 0xFFFFFFFF) {
      fail_now("golden page changed");
      break;
    }

  // Reload: reload_n falls 1 ms after the key is written, after its reply
  RegisterReply reply = transact(*clients_[0], {{true, kFlashReload, kReloadKey}});
  if (!reply.received || reply.status != kStatusOk || reply.results.empty() || reply.results[0].error) {
    fail_now("reload key not taken");
    return;
  }
  Time written = reply.at;
  if (!run_until([&] { return reload_fell_ != kNever; }, now_ + 1500 * kUs)) {
    fail_now("reload_n not pulled within 1.5 ms of the reload");
    return;
  }
  double delay = double(reload_fell_ - written) / double(kUs);
  log(now_, "reload_n fell %.1f us after the reply to the reload write", delay);
  if (plant_ == "reload") delay -= 1000;
  if (delay < 900 || delay > 1100) fail_now("reload_n fell " + std::to_string(delay) + " us after the reply");
}

// SRAM buffer state through block 7

void Harness::check_ring_empty(const std::string& when) {
  uint32_t level = read_register(kSramStatus) & 0x7FF;
  log(now_, "descriptor ring holds %u events %s", level, when.c_str());
  if (level != 0) fail_now(std::to_string(level) + " events still in the descriptor ring " + when);
}

void Harness::check_expired(uint32_t expected) {
  uint32_t expired = read_register(kSramExpired);
  log(now_, "%u events expired", expired);
  if (expired != expected) fail_now(std::to_string(expired) + " events expired, expected " + std::to_string(expected));
}

void Harness::check_no_raw_loss() {
  uint32_t truncated = read_register(kSramTruncated);
  uint32_t stray = read_register(kSramStray);
  uint32_t timeouts = read_register(kSramTimeouts);
  uint32_t sram_drops = read_register(kSramSegmentDrops);
  uint32_t builder_drops = read_register(kSegmentDropCount);
  log(now_, "raw records truncated %u, stray %u, timed out %u; segment records dropped %u at the SRAM, %u at "
      "the event builder", truncated, stray, timeouts, sram_drops, builder_drops);
  if (truncated || stray || timeouts) fail_now("raw words lost: " + std::to_string(truncated) + " truncated, " +
                                               std::to_string(stray) + " stray, " + std::to_string(timeouts) +
                                               " timed out");
}

}  // namespace tb

namespace {

struct MdioFrame {
  unsigned operation = 0;
  unsigned phy = 0;
  unsigned address = 0;
  unsigned data = 0;
};

std::vector<MdioFrame> mdio_frames;

}  // namespace

// Every frame that the PHY model saw at the pins
extern "C" void tb_mdio_frame(unsigned operation, unsigned phy, unsigned address, unsigned data) {
  mdio_frames.push_back({operation, phy, address, data});
}

namespace tb {

namespace {

// One register of the interface tables: the bits compared and their value at idle, the bits
// that a write stores and the value written back after the write test
struct RegisterEntry {
  uint32_t address;
  const char* name;
  uint32_t mask;
  uint32_t value;
  uint32_t stored;
  uint32_t restore;
  bool write;
};

constexpr uint32_t kAll = 0xFFFFFFFF;

// Read-only or unused word: a write must change nothing
RegisterEntry fixed(uint32_t address, const char* name, uint32_t mask, uint32_t value) {
  return {address, name, mask, value, 0, 0, true};
}

// Read and write
RegisterEntry writable(uint32_t address, const char* name, uint32_t value, uint32_t stored) {
  return {address, name, kAll, value, stored, value, true};
}

// A write would start an action, so the word is only read
RegisterEntry read_only(uint32_t address, const char* name, uint32_t mask, uint32_t value) {
  return {address, name, mask, value, 0, 0, false};
}

std::vector<RegisterEntry> register_table() {
  std::vector<RegisterEntry> table = {
      fixed(0x0000, "card IMAGE_ID", 0, 0),
      writable(0x0004, "card SCRATCH", 0, kAll),
      read_only(0x0008, "card DOMAIN_RESET", kAll, 0),
      fixed(0x000C, "card STATUS", kAll, 0x007F0F0F),
      fixed(0x0010, "card unused", kAll, 0),
      fixed(0x0FFC, "card unused", kAll, 0),
  };
  for (uint32_t link = 0; link < 4; ++link) {
    uint32_t base = 0x1000 * (link + 1);
    table.push_back(fixed(base + 0x000, "link STATUS", kAll, 1));
    table.push_back(fixed(base + 0x004, "link REALIGN_COUNT", kAll, 0));
    table.push_back(fixed(base + 0x008, "link CODE_ERROR_COUNT", kAll, 0));
    table.push_back(fixed(base + 0x00C, "link STRUCTURE_ERROR_COUNT", kAll, 0));
    table.push_back(fixed(base + 0x010, "link MISPLACED_COMMA_COUNT", kAll, 0));
    table.push_back(fixed(base + 0x014, "link DELAY_TAPS", 0x80808080, 0));
    table.push_back(fixed(base + 0x018, "link unused", kAll, 0));
    table.push_back(fixed(base + 0xFFC, "link unused", kAll, 0));
  }
  const std::vector<RegisterEntry> rest = {
      // Block 5, fast control
      fixed(0x5000, "fc STATUS", ~0x2u, 0x1),
      fixed(0x5004, "fc DELAY_TAPS", ~0x7Fu, 0),
      fixed(0x5008, "fc REALIGN_COUNT", kAll, 0),
      fixed(0x500C, "fc CODE_ERROR_COUNT", kAll, 0),
      fixed(0x5010, "fc MESSAGE_ERROR_COUNT", kAll, 0),
      fixed(0x5014, "fc TAG_ORDER_COUNT", kAll, 0),
      fixed(0x5018, "fc TRIGGER_COUNT", kAll, 0),
      fixed(0x501C, "fc ACCEPT_COUNT", kAll, 0),
      fixed(0x5020, "fc REJECT_COUNT", kAll, 0),
      read_only(0x5024, "fc COUNT_CLEAR", kAll, 0),
      fixed(0x5028, "fc QUEUE_LEVEL", kAll, 0),
      fixed(0x502C, "fc DECISION_COUNT", kAll, 0),
      fixed(0x5030, "fc TIMEOUT_COUNT", kAll, 0),
      fixed(0x5034, "fc FORCED_COUNT", kAll, 0),
      fixed(0x5038, "fc OVERFLOW_COUNT", kAll, 0),
      fixed(0x503C, "fc LATE_RESULT_COUNT", kAll, 0),
      fixed(0x5040, "fc UNKNOWN_RESULT_COUNT", kAll, 0),
      fixed(0x5044, "fc DUPLICATE_RESULT_COUNT", kAll, 0),
      writable(0x5048, "fc DECISION_MIN_SEGMENTS", 1, 0xFF),
      fixed(0x504C, "fc unused", kAll, 0),
      fixed(0x5FFC, "fc unused", kAll, 0),
      // Block 6, pattern
      fixed(0x6000, "pattern LINK_DOWN", kAll, 0),
      fixed(0x6004, "pattern CORRUPT_COUNT", kAll, 0),
      fixed(0x6008, "pattern CORRUPT_ITEM_COUNT", kAll, 0),
      fixed(0x600C, "pattern SEGMENT_DROP_COUNT", kAll, 0),
      fixed(0x6010, "pattern RESTART_COUNT", kAll, 0),
      fixed(0x6014, "pattern FORCED_MISSING_COUNT", kAll, 0),
      fixed(0x6018, "pattern unused", kAll, 0),
      fixed(0x6020, "pattern INVALID_HITS[0]", kAll, 0),
      fixed(0x6024, "pattern INVALID_HITS[1]", kAll, 0),
      fixed(0x6028, "pattern INVALID_HITS[2]", kAll, 0),
      fixed(0x602C, "pattern INVALID_HITS[3]", kAll, 0),
      fixed(0x6030, "pattern unused", kAll, 0),
      fixed(0x6FFC, "pattern unused", kAll, 0),
      // Block 7, SRAM buffer
      fixed(0x7000, "sram STATUS", kAll, 0x00FA0000),
      fixed(0x7004, "sram RAW_USED[0]", kAll, 0),
      fixed(0x7010, "sram RAW_USED[3]", kAll, 0),
      fixed(0x7014, "sram SEGMENT_USED[0]", kAll, 0),
      fixed(0x7020, "sram SEGMENT_USED[3]", kAll, 0),
      fixed(0x7024, "sram PENDING[0]", kAll, 0),
      fixed(0x7030, "sram PENDING[3]", kAll, 0),
      fixed(0x7034, "sram unused", kAll, 0),
      fixed(0x7040, "sram STORED", kAll, 0),
      fixed(0x7044, "sram READ_OUT", kAll, 0),
      fixed(0x7048, "sram REJECTED", kAll, 0),
      fixed(0x704C, "sram EXPIRED", kAll, 0),
      fixed(0x7050, "sram FORCED", kAll, 0),
      fixed(0x7054, "sram TRUNCATED", kAll, 0),
      fixed(0x7058, "sram LATE", kAll, 0),
      fixed(0x705C, "sram UNKNOWN", kAll, 0),
      fixed(0x7060, "sram SEGMENT_DROPS", kAll, 0),
      fixed(0x7064, "sram STRAY", kAll, 0),
      fixed(0x7068, "sram TIMEOUTS", kAll, 0),
      fixed(0x706C, "sram unused", kAll, 0),
      writable(0x7080, "sram RAW_SPACE_BUSY", 16384, 0x3FFFF),
      writable(0x7084, "sram RAW_SPACE_RELEASE", 32768, 0x3FFFF),
      writable(0x7088, "sram SEGMENT_SPACE_BUSY", 2048, 0x7FFF),
      writable(0x708C, "sram SEGMENT_SPACE_RELEASE", 4096, 0x7FFF),
      writable(0x7090, "sram RING_HIGH", 896, 0x7FF),
      writable(0x7094, "sram RING_LOW", 768, 0x7FF),
      writable(0x7098, "sram PENDING_LIMIT", 12, 0xFF),
      fixed(0x709C, "sram unused", kAll, 0),
      fixed(0x7FFC, "sram unused", kAll, 0),
      // Block 8, MAC transmit and PHY
      fixed(0x8004, "mac TX_BYTES", 0, 0),
      fixed(0x8008, "mac TX_DROPPED", kAll, 0),
      read_only(0x800C, "mac MDIO_COMMAND", 0xF8000000, 0),
      fixed(0x8010, "mac MDIO_STATUS", 0x80000000, 0),
      writable(0x8014, "mac PHY_CONTROL", 2, 0x1),
      fixed(0x8018, "mac PHY_INTERRUPT", kAll, 0),
      fixed(0x801C, "mac unused", kAll, 0),
      fixed(0x8FFC, "mac unused", kAll, 0),
      // Block 9, UDP readout and register access
      writable(0x9000, "stack CARD_MAC_HIGH", 0x0254, 0xFFFF),
      writable(0x9004, "stack CARD_MAC_LOW", 0x54430000, kAll),
      writable(0x9008, "stack CARD_IPV4", 0xC0A80110, kAll),
      writable(0x900C, "stack READOUT_CONTROL", 0, 0x1),
      {0x9010, "stack READOUT_MAC_HIGH", 0, 0, 0xFFFF, 0, true},
      {0x9014, "stack READOUT_MAC_LOW", 0, 0, kAll, 0, true},
      {0x9018, "stack READOUT_IPV4", 0, 0, kAll, 0, true},
      {0x901C, "stack READOUT_PORT", 0, 0, 0xFFFF, 0, true},
      read_only(0x9024, "stack SESSION_WORD", kAll, 0x5E55),
      fixed(0x9028, "stack STATUS", kAll, 0),
      fixed(0x902C, "stack unused", kAll, 0),
      fixed(0x9040, "stack ARP_REQUESTS", kAll, 2),
      fixed(0x9044, "stack ECHO_REQUESTS", kAll, 0),
      fixed(0x9048, "stack REGISTER_REQUESTS", 0, 0),
      fixed(0x904C, "stack BAD_FRAMES", kAll, 0),
      fixed(0x9050, "stack FOREIGN_FRAMES", kAll, 0),
      fixed(0x9054, "stack IPV4_HEADER_ERRORS", kAll, 0),
      fixed(0x9058, "stack MALFORMED_FRAMES", kAll, 0),
      fixed(0x905C, "stack REQUESTS_RUN", 0, 0),
      fixed(0x9060, "stack REPLIES_REPEATED", kAll, 0),
      fixed(0x9064, "stack STALE_REQUESTS", kAll, 0),
      fixed(0x906C, "stack REFUSED_WRITES", kAll, 0),
      fixed(0x9070, "stack BUS_ERRORS", kAll, 0),
      fixed(0x9074, "stack DATAGRAMS_SENT", kAll, 0),
      fixed(0x9078, "stack EVENTS_SENT", kAll, 0),
      fixed(0x907C, "stack LENGTH_MISMATCHES", kAll, 0),
      fixed(0x9080, "stack unused", kAll, 0),
      fixed(0x9FFC, "stack unused", kAll, 0),
      // Block 10, MAC receive
      fixed(0xA004, "macrx RX_CRC_ERRORS", kAll, 0),
      fixed(0xA008, "macrx RX_LENGTH_ERRORS", kAll, 0),
      fixed(0xA00C, "macrx RX_ER_FRAMES", kAll, 0),
      fixed(0xA010, "macrx RX_FIFO_DROPS", kAll, 0),
      fixed(0xA014, "macrx unused", kAll, 0),
      fixed(0xAFFC, "macrx unused", kAll, 0),
      // Block 11, flash updater
      read_only(0xB000, "flash COMMAND", kAll, 0),
      writable(0xB004, "flash ADDRESS", 0, 0xFFFFFF),
      fixed(0xB008, "flash STATUS", kAll, 0),
      fixed(0xB00C, "flash IDENTIFICATION", kAll, 0),
      read_only(0xB010, "flash RELOAD", kAll, 0),
      fixed(0xB014, "flash unused", kAll, 0),
      {0xB400, "flash PAGE[0]", 0, 0, kAll, 0, true},
      {0xB4FC, "flash PAGE[63]", 0, 0, kAll, 0, true},
      fixed(0xB500, "flash unused", kAll, 0),
      fixed(0xBFFC, "flash unused", kAll, 0),
  };
  table.insert(table.end(), rest.begin(), rest.end());
  return table;
}

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "%08x", value);
  return text;
}

// Link chosen with +link
int link_option(const Options& options, int fallback) {
  double link = options.number("link", fallback);
  if (link < 0 || link > 3 || link != int(link)) throw std::runtime_error("+link must be 0 to 3");
  return int(link);
}

// Tag in decimal, as the scoreboard prints it, and in hex
std::string tag_text(uint32_t tag) {
  char text[32];
  std::snprintf(text, sizeof text, "%u (0x%06x)", tag, tag);
  return text;
}

// Raw words of one sector in a read-out event record (words 3 and 4 of its header)
uint32_t raw_length(const std::vector<uint32_t>& words, int sector) {
  if (words.size() < 5) return 0;
  uint32_t pair = words[3 + sector / 2];
  return sector % 2 ? pair >> 16 : pair & 0xFFFF;
}

}  // namespace

// Per-test dispatch from run_system

void Harness::run_function(const std::string& test) {
  if (test == "register_map") test_register_map();
  else if (test == "mdio") test_mdio();
  else if (test == "mac_rx_errors") test_mac_rx_errors();
  else if (test == "sram_late_records") test_sram_late_records();
  else if (test == "fc_reset_readout") test_fc_reset_readout();
  else if (test == "link_marker_error") test_link_marker_error();
  else if (test == "link_clock_stop_status") test_link_clock_stop_status();
  else if (test == "link_clock_stop_record") test_link_clock_stop_record();
  else if (test == "fc_reset_sequence") test_fc_reset_sequence(false);
  else if (test == "fc_reset_skipped_tag") test_fc_reset_sequence(true);
  else if (test == "fc_reset_tag_order") test_fc_reset_tag_order(false);
  else if (test == "fc_reset_tag_order_silent") test_fc_reset_tag_order(true);
  else if (test == "fc_reset_late_subevent") test_fc_reset_late_subevent();
  else if (test == "fc_reset_late_skip") test_fc_reset_skip(true);
  else if (test == "fc_reset_continued_skip") test_fc_reset_skip(false);
  else fail_now("no branch for test " + test);
}

// Every register of the map read at idle, written where it is writable, then the counters after traffic

void Harness::test_register_map() {
  auto table = register_table();
  if (plant_ == "register") table[1].value ^= 1;

  // Read every word at idle and compare it with the table
  std::map<uint32_t, uint32_t> idle;
  int compared = 0;
  for (size_t first = 0; first < table.size(); first += 32) {
    std::vector<RegisterOp> ops;
    for (size_t i = first; i < std::min(table.size(), first + 32); ++i) ops.push_back({false, table[i].address, 0});
    RegisterReply reply = transact(*clients_[0], ops);
    if (!reply.received || reply.results.size() != ops.size()) {
      fail_now(std::string("no full reply to the reads from ") + table[first].name);
      return;
    }
    for (size_t i = 0; i < ops.size(); ++i) {
      const RegisterEntry& entry = table[first + i];
      const RegisterResult& result = reply.results[i];
      idle[entry.address] = result.data;
      if (result.error) {
        fail_now(std::string(entry.name) + " answered with a bus error");
      } else if ((result.data & entry.mask) != (entry.value & entry.mask)) {
        fail_now(std::string(entry.name) + " reads " + hex(result.data) + ", table gives " + hex(entry.value) +
                 " under mask " + hex(entry.mask));
      }
      ++compared;
    }
  }
  log(now_, "%d words read at idle and compared with the register tables", compared);

  // Count frames at both ends of the link: each read reports the frames before its own reply
  run_until([&] { return phy_->idle(); }, now_ + 50 * kUs);
  run_until(now_ + 5 * kUs);
  int sent_before = phy_->frames_sent;
  int received_before = phy_->frames_received;
  RegisterReply frames = transact(*clients_[0], {{false, kRxGoodFrames, 0}, {false, kTxFrames, 0}});
  if (frames.received && frames.results.size() == 2) {
    log(now_, "RX_GOOD_FRAMES %u after %d frames sent, TX_FRAMES %u after %d received", frames.results[0].data,
        sent_before + 1, frames.results[1].data, received_before);
    if (frames.results[0].data != uint32_t(sent_before + 1))
      fail_now("RX_GOOD_FRAMES reads " + std::to_string(frames.results[0].data) + " after " +
               std::to_string(sent_before + 1) + " frames");
    if (frames.results[1].data != uint32_t(received_before))
      fail_now("TX_FRAMES reads " + std::to_string(frames.results[1].data) + " after " +
               std::to_string(received_before) + " frames");
  }

  // Write every word: a writable one keeps its bits and is set back, any other keeps its value
  int written = 0;
  for (const RegisterEntry& entry : table) {
    if (!entry.write) continue;
    std::vector<RegisterOp> ops = {{true, entry.address, kAll}, {false, entry.address, 0}};
    if (entry.stored) {
      ops.push_back({true, entry.address, 0x5A5A5A5A});
      ops.push_back({false, entry.address, 0});
      ops.push_back({true, entry.address, entry.restore});
      ops.push_back({false, entry.address, 0});
    }
    RegisterReply reply = transact(*clients_[0], ops);
    if (!reply.received || reply.results.size() != ops.size()) {
      fail_now(std::string("no full reply to the writes of ") + entry.name);
      continue;
    }
    for (auto& result : reply.results)
      if (result.error) fail_now(std::string(entry.name) + ": a write or read got a bus error");
    uint32_t keep = entry.mask & ~entry.stored;
    auto expect = [&](uint32_t written_value, uint32_t got, const char* what) {
      uint32_t want = (written_value & entry.stored) | (idle[entry.address] & keep);
      uint32_t compare = entry.stored | keep;
      if ((got & compare) != (want & compare))
        fail_now(std::string(entry.name) + " reads " + hex(got) + " after writing " + what + ", expected " +
                 hex(want));
    };
    expect(kAll, reply.results[1].data, "all ones");
    if (entry.stored) {
      expect(0x5A5A5A5A, reply.results[3].data, "5a5a5a5a");
      expect(entry.restore, reply.results[5].data, "its reset value");
    }
    ++written;
  }
  log(now_, "%d words written and read back", written);

  // The datagram limit is kept within 1,500 and 9,000 bytes
  RegisterReply limit = transact(*clients_[0], {{true, kDatagramLimit, 100}, {false, kDatagramLimit, 0},
                                                {true, kDatagramLimit, 20000}, {false, kDatagramLimit, 0},
                                                {true, kDatagramLimit, 4000}, {false, kDatagramLimit, 0},
                                                {true, kDatagramLimit, 9000}, {false, kDatagramLimit, 0}});
  if (limit.received && limit.results.size() == 8) {
    const uint32_t want[] = {1500, 9000, 4000, 9000};
    for (int i = 0; i < 4; ++i)
      if (limit.results[2 * i + 1].data != want[i])
        fail_now("datagram limit reads " + std::to_string(limit.results[2 * i + 1].data) + ", expected " +
                 std::to_string(want[i]));
    log(now_, "datagram limit 100, 20000, 4000 and 9000 read %u, %u, %u and %u", limit.results[1].data,
        limit.results[3].data, limit.results[5].data, limit.results[7].data);
  }

  // Addresses outside blocks 0 to 11 reach no block
  const uint32_t outside[] = {0x00010000, 0x80000004, 0xC000, 0xD004, 0xE008, 0xFFFC};
  std::vector<RegisterOp> ops;
  for (uint32_t address : outside) ops.push_back({false, address, 0});
  ops.push_back({false, kScratch, 0});
  RegisterReply errors = transact(*clients_[0], ops);
  if (errors.received) {
    if (errors.status != kStatusBusError) fail_now("status " + std::to_string(errors.status) + " for reads outside the map");
    for (size_t i = 0; i + 1 < errors.results.size(); ++i)
      if (!errors.results[i].error) fail_now("a read of " + hex(outside[i]) + " got no bus error");
    if (errors.results.size() == ops.size() && errors.results.back().error) fail_now("the read after them failed");
    log(now_, "%zu reads outside the map answered with a bus error", sizeof outside / sizeof outside[0]);
  }

  // Run events and compare the counters of blocks 5, 7 and 9 with the traffic
  enable_readout();
  accept_percent_ = 50;
  readout_events("tests/cases/short.evt", 8, period_);
  wait_decisions(10 * kUs);
  wait_readout(now_ + readout_limit_);
  uint32_t accepted = 0, rejected = 0;
  for (auto& [tag, plan] : planned_) {
    accepted += scoreboard.tag(tag).answer == Answer::Accept;
    rejected += scoreboard.tag(tag).answer == Answer::Reject;
  }
  struct Count {
    uint32_t address;
    const char* name;
    uint32_t value;
  };
  const std::vector<Count> counts = {
      {0x5018, "fc TRIGGER_COUNT", 8},  {0x501C, "fc ACCEPT_COUNT", accepted}, {0x5020, "fc REJECT_COUNT", rejected},
      {0x502C, "fc DECISION_COUNT", 8}, {0x5030, "fc TIMEOUT_COUNT", 0},       {0x5028, "fc QUEUE_LEVEL", 0},
      {0x7040, "sram STORED", 8},       {0x7044, "sram READ_OUT", accepted},   {0x7048, "sram REJECTED", rejected},
      {0x9078, "stack EVENTS_SENT", accepted}, {0x6004, "pattern CORRUPT_COUNT", 0},
      {0x1008, "link 0 CODE_ERROR_COUNT", 0},  {0x700C, "sram RAW_USED[2]", 0}};
  ops.clear();
  for (auto& count : counts) ops.push_back({false, count.address, 0});
  RegisterReply after = transact(*clients_[0], ops);
  if (after.received && after.results.size() == counts.size()) {
    for (size_t i = 0; i < counts.size(); ++i) {
      log(now_, "%-26s %u", counts[i].name, after.results[i].data);
      if (after.results[i].error || after.results[i].data != counts[i].value)
        fail_now(std::string(counts[i].name) + " reads " + std::to_string(after.results[i].data) + ", expected " +
                 std::to_string(counts[i].value));
    }
  }

  // Clear the trigger counter alone, then the other two
  RegisterReply cleared = transact(*clients_[0], {{true, kFcCountClear, 1}, {false, 0x5018, 0}, {false, 0x501C, 0},
                                                  {false, 0x5020, 0}, {true, kFcCountClear, 6}, {false, 0x5018, 0},
                                                  {false, 0x501C, 0}, {false, 0x5020, 0}, {false, kFcCountClear, 0},
                                                  {false, 0x502C, 0}});
  if (cleared.received && cleared.results.size() == 10) {
    auto data = [&](size_t i) { return cleared.results[i].data; };
    log(now_, "COUNT_CLEAR 1: %u %u %u, then 6: %u %u %u, DECISION_COUNT %u", data(1), data(2), data(3), data(5),
        data(6), data(7), data(9));
    if (data(1) != 0 || data(2) != accepted || data(3) != rejected)
      fail_now("COUNT_CLEAR bit 0 did not clear the trigger counter alone");
    if (data(5) != 0 || data(6) != 0 || data(7) != 0) fail_now("COUNT_CLEAR bits 1 and 2 left a counter set");
    if (data(8) != 0) fail_now("COUNT_CLEAR reads " + std::to_string(data(8)));
    if (data(9) != 8) fail_now("DECISION_COUNT changed by COUNT_CLEAR");
  }
}

// A PHY register read and write through MDIO_COMMAND and MDIO_STATUS, checked at the pins

void Harness::test_mdio() {
  auto wait_idle = [&](const char* what) {
    for (int poll = 0; poll < 40; ++poll) {
      uint32_t status = read_register(kMdioStatus);
      if (!(status & 0x80000000u)) return status;
      run_until(now_ + 5 * kUs);
    }
    fail_now(std::string("MDIO still busy 200 us after the ") + what);
    return 0u;
  };
  auto command = [](bool read, uint32_t phy, uint32_t address, uint32_t data) {
    return uint32_t(read) << 26 | phy << 21 | address << 16 | data;
  };
  auto expect_frame = [&](size_t index, unsigned operation, unsigned phy, unsigned address, unsigned data) {
    if (mdio_frames.size() <= index) {
      fail_now("no MDIO frame at the pins for register " + std::to_string(address));
      return;
    }
    const MdioFrame& frame = mdio_frames[index];
    log(now_, "MDIO frame at the pins: opcode %u, PHY %u, register %u, data %04x", frame.operation, frame.phy,
        frame.address, frame.data);
    if (frame.operation != operation || frame.phy != phy || frame.address != address || frame.data != data)
      fail_now("MDIO frame at the pins differs from the command");
  };

  // Let any set-up of the PHY after reset finish first
  wait_idle("set-up");
  run_until(now_ + 5 * kUs);
  size_t first = mdio_frames.size();

  // Read the PHY identifier
  write_register(kMdioCommand, command(true, 1, 2, 0));
  uint32_t status = wait_idle("read of register 2");
  uint32_t want = plant_ == "mdio" ? 0x0023 : 0x0022;
  log(now_, "PHY 1 register 2 reads %04x", status & 0xFFFF);
  if ((status & 0xFFFF) != want) fail_now("MDIO_STATUS holds " + hex(status) + " after reading register 2");
  expect_frame(first, 2, 1, 2, 0x0022);
  uint32_t taken = read_register(kMdioCommand);
  if (taken != command(true, 1, 2, 0)) fail_now("MDIO_COMMAND reads " + hex(taken));

  // Write register 4 and read it back
  write_register(kMdioCommand, command(false, 1, 4, 0x01E1));
  wait_idle("write of register 4");
  expect_frame(first + 1, 1, 1, 4, 0x01E1);
  write_register(kMdioCommand, command(true, 1, 4, 0));
  status = wait_idle("read of register 4");
  log(now_, "PHY 1 register 4 reads %04x after the write", status & 0xFFFF);
  if ((status & 0xFFFF) != 0x01E1) fail_now("register 4 reads " + hex(status) + " after writing 01e1");
  expect_frame(first + 2, 2, 1, 4, 0x01E1);

  // A command written while a frame runs is ignored
  RegisterReply both = transact(*clients_[0], {{true, kMdioCommand, command(true, 1, 3, 0)},
                                               {true, kMdioCommand, command(true, 1, 0, 0)},
                                               {false, kMdioCommand, 0}});
  status = wait_idle("read of register 3");
  if (both.received && both.results.size() == 3 && both.results[2].data != command(true, 1, 3, 0))
    fail_now("MDIO_COMMAND reads " + hex(both.results[2].data) + " after a command written while busy");
  if ((status & 0xFFFF) != 0x1622) fail_now("register 3 reads " + hex(status));
  expect_frame(first + 3, 2, 1, 3, 0x1622);

  // An absent PHY reads as all ones through the board's pull-up
  write_register(kMdioCommand, command(true, 5, 2, 0));
  status = wait_idle("read of an absent PHY");
  log(now_, "absent PHY 5 reads %04x", status & 0xFFFF);
  if ((status & 0xFFFF) != 0xFFFF) fail_now("an absent PHY reads " + hex(status));
  expect_frame(first + 4, 2, 5, 2, 0xFFFF);

  if (mdio_frames.size() != first + 5)
    fail_now(std::to_string(mdio_frames.size() - first) + " MDIO frames at the pins for 5 commands");
  log(now_, "%zu MDIO frames at the pins, %u errors at the PHY model", mdio_frames.size() - first,
      card_.mdio_errors());
}

// Bad CRC, runt, oversize and RX_ER frames dropped and counted between good traffic

void Harness::test_mac_rx_errors() {
  accept_percent_ = 100;
  readout_events("tests/cases/short.evt", 10, period_);
  run_until(now_ + 40 * kUs);

  // Take the frame of a register write from the host without sending it
  RegisterClient& client = *clients_[0];
  Station& host = *stations_[0];
  auto request_frame = [&](uint32_t value) {
    Bytes captured;
    auto transmit = host.transmit;
    host.transmit = [&captured](const Bytes& frame, bool) { captured = frame; };
    client.send(client.next_sequence++, client.session, {{true, kScratch, value}});
    host.transmit = transmit;
    return captured;
  };

  const std::vector<uint32_t> counters = {0xA000, 0xA004, 0xA008, 0xA00C, 0xA010, kBadFrames};
  auto read_counters = [&] {
    std::vector<RegisterOp> ops;
    for (uint32_t address : counters) ops.push_back({false, address, 0});
    RegisterReply reply = transact(client, ops);
    std::vector<uint32_t> values(counters.size(), 0);
    if (reply.received && reply.results.size() == counters.size())
      for (size_t i = 0; i < counters.size(); ++i) values[i] = reply.results[i].data;
    else
      fail_now("receive counters not read");
    return values;
  };

  struct Case {
    const char* name;
    size_t counter;
    uint32_t value;
  };
  const Case cases[] = {{"bad CRC", 1, 0xBAD00001}, {"runt", 2, 0xBAD00002}, {"oversize", 2, 0xBAD00003},
                        {"RX_ER", 3, 0xBAD00004}};
  for (const Case& bad : cases) {
    std::vector<uint32_t> before = read_counters();
    Bytes frame = request_frame(bad.value);
    Bytes padded = frame;
    if (padded.size() < 60) padded.resize(60, 0);
    std::string name = bad.name;
    if (name == "bad CRC") {
      phy_->send_wire(wire_bytes(padded, true));
    } else if (name == "runt") {
      // 40 bytes and the FCS, 44 in all
      phy_->send_wire(wire_bytes(Bytes(frame.begin(), frame.begin() + 40)));
    } else if (name == "oversize") {
      // 1,523 bytes with the FCS, one over the largest frame that the card takes
      padded.resize(1519, 0);
      phy_->send_wire(wire_bytes(padded));
    } else {
      phy_->send_wire(wire_bytes(padded), 8 + 30);
    }
    run_until(now_ + 30 * kUs);
    std::vector<uint32_t> after = read_counters();

    // The good request that read the counters adds one good frame
    std::vector<uint32_t> want = before;
    want[0] += 1;
    want[bad.counter] += 1 + (plant_ == "rx_count" && bad.counter == 2);
    want[5] += 1;
    log(now_, "%s: good %u, CRC %u, length %u, RX_ER %u, FIFO drops %u, bad frames %u", bad.name, after[0],
        after[1], after[2], after[3], after[4], after[5]);
    for (size_t i = 0; i < counters.size(); ++i)
      if (after[i] != want[i])
        fail_now(std::string(bad.name) + ": register " + hex(counters[i]) + " reads " + std::to_string(after[i]) +
                 ", expected " + std::to_string(want[i]));
  }

  // None of the dropped writes ran, and the requests around them were answered
  uint32_t scratch = read_register(kScratch);
  log(now_, "scratch %08x after the dropped writes", scratch);
  if ((scratch & 0xFFFFFFF0u) == 0xBAD00000u) fail_now("a write from a dropped frame ran");
  wait_decisions(10 * kUs);
  wait_readout(now_ + readout_limit_);
}

// Raw, result and segment records after their event was read out or freed, and records and
// decisions for tags that the buffer never saw

void Harness::test_sram_late_records() {
  accept_percent_ = 100;
  auto events = load_cases("tests/cases/short.evt");
  auto plans = plans_from(events, 6);
  Time start = now_ + 2 * kUs;
  uint32_t accepted_victim = next_tag_;
  uint32_t rejected_victim = next_tag_ + 1;
  answer_override_[accepted_victim] = true;
  answer_override_[rejected_victim] = false;

  // Link 2 holds both victims past the 1 ms rule
  Time hold = Time(options_.number("late_hold_us", 1100) * kUs);
  fc_->on_sent = [this, previous = fc_->on_sent, accepted_victim, hold](const FcMessage& message) {
    previous(message);
    if (message.command == kTrigger && message.tag == accepted_victim) {
      links_[2]->stall_until(message.end + hold);
      log(now_, "link 2 holds tag %u and the next ones until %.1f us after its trigger", accepted_victim,
          double(hold) / kUs);
    }
  };
  schedule({plans[0], plans[1]}, start, 20 * kUs);
  schedule({plans[2], plans[3], plans[4], plans[5]}, start + 300 * kUs, 300 * kUs);
  wait_decisions(10 * kUs);
  for (uint32_t victim : {accepted_victim, rejected_victim}) scoreboard.tag(victim).readout_checked = false;
  wait_readout(now_ + readout_limit_);
  run_until(now_ + 100 * kUs);

  // The accepted victim leaves by the 1 ms rule with sector 2 missing
  const TagRecord& victim = scoreboard.tag(accepted_victim);
  if (victim.readouts.size() != 1) {
    fail_now("tag " + std::to_string(accepted_victim) + " read out " + std::to_string(victim.readouts.size()) +
             " times");
  } else {
    const std::vector<uint32_t>& words = victim.readouts.front();
    uint32_t flags = words.size() > 1 ? words[1] >> 24 : 0;
    uint32_t sectors = words.size() > 2 ? words[2] : 0;
    uint32_t sector2_length = words.size() > 4 ? words[4] & 0xFFFF : 1;
    log(now_, "tag %u read out with flags %02x, sector word %08x, %u raw words of sector 2", accepted_victim, flags,
        sectors, sector2_length);
    if (!(flags & 0x4)) fail_now("the accepted victim was not read out by the 1 ms rule");
    if (!(sectors & 0x4) || sector2_length != 0) fail_now("sector 2 of the accepted victim is not missing");
  }
  if (!scoreboard.tag(rejected_victim).readouts.empty()) fail_now("the rejected victim was read out");

  // Each late raw record, result record and segment record counts once
  int expected_late = 0;
  for (uint32_t tag : {accepted_victim, rejected_victim}) {
    const auto* segments = scoreboard.segments_of(tag, 2);
    const ResultRecord* result = scoreboard.result_of(tag, 2);
    int count = 1 + (result ? 1 : 0) + (segments ? int(segments->size()) : 0);
    log(now_, "tag %u sector 2: raw record, %s and %zu segment records after the event closed", tag,
        result ? "result record" : "no result record", segments ? segments->size() : size_t(0));
    expected_late += count;
  }
  if (plant_ == "late") ++expected_late;
  uint32_t late = read_register(kSramLate);
  log(now_, "LATE %u, expected %d", late, expected_late);
  if (late != uint32_t(expected_late))
    fail_now("LATE reads " + std::to_string(late) + ", expected " + std::to_string(expected_late));

  // Records and decisions for tags that the buffer never saw
  uint32_t unknown_before = read_register(kSramUnknown);
  uint32_t corrupt_before = read_register(kCorruptCount);
  uint32_t newer = (next_tag_ + 100) & kTagMask;
  Subevent stray;
  stray.tag = newer;
  stray.sector = 1;
  stray.hits = events[0].hits[1];
  stray.not_before = now_;
  links_[1]->queue(stray);
  Subevent old = stray;
  old.tag = 0;
  old.not_before = now_ + 40 * kUs;
  links_[1]->queue(old);
  log(now_, "link 1 sends tag %u, never triggered and newer than every tag, and tag 0, older than every tag",
      newer);
  run_until(now_ + 80 * kUs);
  for (uint8_t command : {kAccept, kReject}) {
    FcMessage message;
    message.command = command;
    message.tag = command == kAccept ? newer : 0;
    message.not_before = now_;
    fc_->send(message);
  }
  log(now_, "the central trigger accepts tag %u and rejects tag 0", newer);
  run_until(now_ + 20 * kUs);
  uint32_t timeouts = read_register(kSramTimeouts);
  uint32_t late_after = read_register(kSramLate);
  uint32_t unknown = read_register(kSramUnknown);
  uint32_t corrupt = read_register(kCorruptCount);
  uint32_t stray_count = read_register(kSramStray);
  log(now_, "TIMEOUTS %u, LATE %u to %u, UNKNOWN %u to %u, STRAY %u, event builder CORRUPT_COUNT %u to %u",
      timeouts, late, late_after, unknown_before, unknown, stray_count, corrupt_before, corrupt);
  if (timeouts != 1) fail_now("TIMEOUTS reads " + std::to_string(timeouts) + " after one newer unknown tag");
  if (late_after != late + 1) fail_now("LATE did not count the record of tag 0 once");
  if (unknown != unknown_before + 2) fail_now("UNKNOWN did not count both decisions");
  if (corrupt != corrupt_before + 2) fail_now("the event builder did not drop both unknown sub-events");
  if (stray_count) fail_now("STRAY reads " + std::to_string(stray_count));

  // Later events go through, and the structure check flags the first sub-event of link 1 for the
  // tag order, because the one before it carried tag 0
  answer_override_.clear();
  uint32_t first_after = next_tag_;
  fc_->on_sent = [this, previous = fc_->on_sent, first_after](const FcMessage& message) {
    previous(message);
    if (message.command != kTrigger || message.tag != first_after) return;
    SectorPlan& sector = scoreboard.tag(first_after).sectors[1];
    if (sector.expect == Expect::Exact) sector.expect = Expect::BadExact;
  };
  accept_percent_ = 100;
  readout_events("tests/cases/short.evt", 4, period_);
  wait_decisions(10 * kUs);
  wait_readout(now_ + readout_limit_);
}

// Readout of accepted events after a fast-control reset that lost a queued decision

void Harness::test_fc_reset_readout() {
  accept_percent_ = 100;
  auto events = load_cases("tests/cases/short.evt");
  size_t total = size_t(std::max(options_.number("events", 24), 12.0));
  Time start = now_ + 2 * kUs;
  Time reset_length = Time(options_.number("reset_us", 4) * kUs);
  Time after_trigger = Time(options_.number("reset_after_trigger_us", 3) * kUs);
  Time bound = Time(options_.number("readout_bound_us", 1200) * kUs);
  if (plant_ == "readout_wait") bound = 10 * kUs;

  // Reset fast control while the fourth tag waits in the decision queue
  uint32_t queued = next_tag_ + 3;
  auto placed = std::make_shared<Time>(kNever);
  fc_->on_sent = [this, previous = fc_->on_sent, queued, reset_length, after_trigger,
                  placed](const FcMessage& message) {
    previous(message);
    if (message.command != kTrigger || message.tag != queued) return;
    *placed = message.end + after_trigger;
    unlock_pll(kPllFastControl, *placed, reset_length);
    log(now_, "tag %u ended its trigger, fast control resets %.1f us later", queued, double(after_trigger) / kUs);
  };
  schedule(plans_from(events, total), start, period_);
  if (!run_until([&] { return *placed != kNever && now_ > *placed + reset_length + 2 * kUs; },
                 start + 40 * period_)) {
    fail_now("the fast-control reset was not placed");
    return;
  }
  Time reset_from = *placed;
  Time release = reset_from + reset_length;
  scoreboard.lost_between(reset_from > 100 * kUs ? reset_from - 100 * kUs : 0, release - 1);
  scoreboard.any_between(reset_from > 100 * kUs ? reset_from - 100 * kUs : 0, release + 60 * kUs);
  fc_outage_from_ = reset_from;
  wait_decisions(10 * kUs);

  // Answers sent during the outage are lost
  Time busy_released = kNever;
  for (auto& [when, level] : busy_changes_)
    if (when > reset_from && !level) {
      busy_released = when;
      break;
    }
  for (auto& [tag, plan] : planned_) {
    TagRecord& record = scoreboard.tag(tag);
    if (record.answer_at >= reset_from && record.answer_at <= busy_released) record.readout_checked = false;
  }
  wait_readout(now_ + Time(options_.number("readout_limit_us", 13000) * kUs));

  // Every event accepted after the release of BUSY reaches the host within the bound of its trigger
  Time longest = 0;
  uint32_t longest_tag = 0;
  int measured = 0;
  for (auto& [tag, plan] : planned_) {
    const TagRecord& record = scoreboard.tag(tag);
    if (record.answer != Answer::Accept || record.answer_at <= busy_released || record.trigger_end == kNever) continue;
    ++measured;
    Time arrived = record.readout_times.empty() ? now_ : record.readout_times.front();
    if (arrived - record.trigger_end > longest) {
      longest = arrived - record.trigger_end;
      longest_tag = tag;
    }
  }
  log(now_, "BUSY released %.1f us after the reset, %d events accepted after it, the slowest (tag %u) at the host "
      "%.1f us after its trigger, bound %.1f us", double(busy_released - reset_from) / kUs, measured, longest_tag,
      double(longest) / kUs, double(bound) / kUs);
  if (measured == 0) fail_now("no event was accepted after the fast-control reset");
  if (longest > bound)
    fail_now("tag " + std::to_string(longest_tag) + " reached the host " + std::to_string(longest / kUs) +
             " us after its trigger, bound " + std::to_string(bound / kUs) + " us");

  // The queued tag had a descriptor and no decision, so the buffer must have freed it without one
  uint32_t expired = read_register(kSramExpired);
  log(now_, "%u events freed without a decision", expired);
  if (expired == 0) fail_now("no descriptor lost its decision, so the reset did not meet a queued tag");
}

// K27.7 word of a sub-event with a data byte in one lane

void Harness::test_link_marker_error() {
  accept_percent_ = 100;
  auto events = load_cases("tests/cases/three_tracks.evt");
  int link = link_option(options_, 1);
  auto plans = plans_from(events, 4);
  uint32_t victim = next_tag_ + 1;
  plans[1].fault[link] = Fault::StartLane;
  const std::vector<uint32_t>& hits = plans[1].event.hits[link];
  ModelResult model = model_segments(link, victim, hits);
  if (!model.ok || model.words.empty()) {
    fail_now("the model finds no segment in sector " + std::to_string(link) + " of the second event of "
             "three_tracks.evt, so a lost body would not show");
    return;
  }
  log(now_, "link %d sends tag %u with a data byte in one lane of its K27.7 word, %zu hits, %zu segments in "
      "the model", link, victim, hits.size(), model.words.size());
  schedule(plans, now_ + 2 * kUs, period_);
  wait_decisions(10 * kUs);
  wait_readout(now_ + readout_limit_);

  // Check the flagged sector: INCOMPLETE, with its segments and its whole raw record
  std::string name = "sector " + std::to_string(link) + " of tag " + std::to_string(victim);
  const TagRecord& record = scoreboard.tag(victim);
  const ResultRecord* result = scoreboard.result_of(victim, link);
  const auto* segments = scoreboard.segments_of(victim, link);
  size_t stored = segments ? segments->size() : 0;
  uint32_t raw = record.readouts.empty() ? 0 : raw_length(record.readouts.front(), link);
  uint32_t raw_sent = uint32_t(hits.size()) + 3;
  log(now_, "%s: result status %d, %zu segment records, %u raw words read out", name.c_str(),
      result ? result->status : -1, stored, raw);
  if (record.decisions.empty() || !(record.decisions.front().sector_bad >> link & 1))
    fail_now(name + " not marked bad in the decision after the error in its K27.7 word");
  if (!result)
    fail_now(name + ": no result record");
  else if (result->status != 1)
    fail_now(name + ": result status " + std::to_string(result->status) + ", expected 1 (INCOMPLETE)");
  if (stored != model.words.size())
    fail_now(name + ": " + std::to_string(stored) + " segment records, the model finds " +
             std::to_string(model.words.size()) + " in its " + std::to_string(hits.size()) +
             " hits, so the body after the K27.7 word was lost");
  if (record.readouts.empty())
    fail_now("tag " + std::to_string(victim) + " accepted but not read out");
  else if (raw != raw_sent)
    fail_now(name + ": " + std::to_string(raw) + " raw words read out, expected " + std::to_string(raw_sent) +
             " (headers, hits and trailer)");

  // Check that the next sub-event of the link is not flagged
  const TagRecord& next = scoreboard.tag(victim + 1);
  if (!next.decisions.empty() && (next.decisions.front().sector_bad >> link & 1))
    fail_now("sector " + std::to_string(link) + " of tag " + std::to_string(victim + 1) +
             " flagged, though its sub-event is clean and follows in tag order");
}

// Block 0 STATUS and led[2] while a link clock is stopped, then realignment

void Harness::test_link_clock_stop_status() {
  int link = link_option(options_, 0);
  uint32_t bit = 1u << link;
  auto read_status = [&](uint32_t& status, uint32_t& down) {
    RegisterReply reply = transact(*clients_[0], {{false, kCardStatus, 0}, {false, kLinkDown, 0}});
    if (!reply.received || reply.results.size() != 2 || reply.results[0].error || reply.results[1].error) {
      fail_now("STATUS and LINK_DOWN not read");
      return false;
    }
    status = reply.results[0].data;
    down = reply.results[1].data;
    log(now_, "STATUS %08x, LINK_DOWN %x, led %x", status, down, card_.led());
    return true;
  };

  // Check the idle card with every link aligned
  uint32_t status = 0, down = 0;
  if (!read_status(status, down)) return;
  if ((status & 0xF) != 0xF || (status >> 4 & 0xF) != 0 || !(card_.led() & 0x4))
    fail_now("links not all aligned and up before the stop: STATUS " + hex(status));

  // Stop the clock with the data frozen, and watch led[2]
  Time stop = now_ + 1 * kUs;
  links_[link]->stop_clock(stop);
  at(stop, [this, link] { log(now_, "link %d clock stopped", link); });
  Time lit = kNever;
  run_until(
      [&] {
        if (lit == kNever && now_ >= stop + 2 * kUs && (card_.led() & 0x4)) lit = now_;
        return false;
      },
      stop + 25 * kUs);
  if (!read_status(status, down)) return;
  std::string name = "link " + std::to_string(link) + " stopped for 25 us: ";
  if (!(status >> 4 & bit)) fail_now(name + "down bit clear in STATUS " + hex(status));
  if (!(down & bit)) fail_now(name + "LINK_DOWN reads " + hex(down));
  if (status >> 16 & bit) fail_now(name + "domain-ready bit set in STATUS " + hex(status));
  if (status & bit) fail_now(name + "aligned bit still set in STATUS " + hex(status));
  if ((status & 0xF & ~bit) != (0xF & ~bit)) fail_now(name + "another link not aligned in STATUS " + hex(status));
  if (lit != kNever)
    fail_now(name + "led[2] still lit " + std::to_string((lit - stop) / kNs) + " ns after the stop");

  // Restart the clock and poll until the link is aligned and up again
  Time restart = now_ + 1 * kUs;
  links_[link]->restart_clock(restart);
  at(restart, [this, link] { log(now_, "link %d clock running again", link); });
  run_until(restart + 20 * kUs);
  bool realigned = false;
  while (!realigned && now_ < restart + 1000 * kUs) {
    if (!read_status(status, down)) return;
    realigned = (status & 0xF) == 0xF && (status >> 4 & 0xF) == 0 && (down & 0xF) == 0 && (status >> 16 & bit);
    if (!realigned) run_until(now_ + 25 * kUs);
  }
  if (!realigned) {
    fail_now("link " + std::to_string(link) + " not aligned 1 ms after its clock returned: STATUS " + hex(status) +
             ", LINK_DOWN " + hex(down));
    return;
  }
  log(now_, "link %d aligned %.1f us after its clock returned", link, double(now_ - restart) / double(kUs));
  if (!(card_.led() & 0x4)) fail_now("link " + std::to_string(link) + " aligned again but led[2] is off");
}

// Link clock stopped inside a 600-hit sub-event while later events of its sector are pending

void Harness::test_link_clock_stop_record() {
  int link = link_option(options_, 2);
  auto events = load_cases("tests/cases/short.evt");
  auto bursts = load_cases("tests/cases/burst600.evt");
  const CaseEvent* burst = nullptr;
  for (const CaseEvent& event : bursts)
    if (event.present[link] && event.hits[link].size() >= 600) {
      burst = &event;
      break;
    }
  if (!burst || events.size() < 4) throw std::runtime_error("no 600-hit sub-event for this link in burst600.evt");

  // Build T0 from 20-hit sub-events and the burst, and T1 to T3 without the stopped link
  EventPlan first;
  for (int s = 0; s < 4; ++s) {
    const std::vector<uint32_t>& hits = s == link ? burst->hits[s] : events[0].hits[s];
    size_t count = s == link ? hits.size() : std::min<size_t>(20, hits.size());
    first.event.present[s] = true;
    first.event.hits[s].assign(hits.begin(), hits.begin() + long(count));
  }
  std::vector<EventPlan> later;
  for (int i = 1; i <= 3; ++i) {
    EventPlan plan;
    plan.event = events[size_t(i)];
    plan.event.present[link] = false;
    later.push_back(plan);
  }
  uint32_t t0 = next_tag_ & kTagMask;
  std::vector<uint32_t> tags;
  for (uint32_t i = 0; i < 4; ++i) {
    tags.push_back((t0 + i) & kTagMask);
    answer_override_[tags.back()] = i == 0;
  }

  // Mark the sector of T1 to T3 as down, since its link sends nothing
  fc_->on_sent = [this, previous = fc_->on_sent, t0, link](const FcMessage& message) {
    previous(message);
    uint32_t after = (message.tag - t0) & kTagMask;
    if (message.command == kTrigger && after >= 1 && after <= 3)
      scoreboard.tag(message.tag).sectors[link].expect = Expect::Down;
  };

  // Stop the clock 4 us into the burst, and trigger T1 to T3 from 5 us after the stop
  links_[link]->on_started = [this, link, t0, later](const Subevent& subevent) {
    if (subevent.tag != t0) return;
    Time stop = subevent.start + 4 * kUs;
    links_[link]->stop_clock(stop);
    at(stop, [this, link] { log(now_, "link %d clock stopped inside the burst", link); });
    schedule(later, stop + 5 * kUs, 10 * kUs);
  };
  uint32_t rejected_before = read_register(kSramRejected);
  uint32_t truncated_before = read_register(kSramTruncated);
  uint32_t forced_before = read_register(kSramForced);
  log(now_, "tag %u: a %zu-hit sub-event on link %d and 20-hit ones on the others", t0, burst->hits[link].size(),
      link);
  schedule({first}, now_ + 2 * kUs, period_);

  // Wait for the four decisions and the answers
  auto answered = [&] {
    for (uint32_t tag : tags)
      if (!scoreboard.known(tag) || scoreboard.tag(tag).answer == Answer::None) return false;
    return fc_->idle();
  };
  if (!run_until(answered, now_ + 400 * kUs)) {
    fail_now("the four tags were not decided and answered within 400 us");
    return;
  }
  links_[link]->on_started = nullptr;
  run_until(now_ + 20 * kUs);

  // Check the results of the sector. The link-down rule marks every tag that the sector still owes
  // MISSING, so the cut tag may come out INCOMPLETE or MISSING.
  for (uint32_t tag : tags) {
    const TagRecord& record = scoreboard.tag(tag);
    const ResultRecord* result = scoreboard.result_of(tag, link);
    int status = result ? result->status : -1;
    bool good = tag == t0 ? status == 1 || status == 2 : status == 2;
    log(now_, "tag %u sector %d: result status %d", tag, link, status);
    if (record.decisions.empty() || !(record.decisions.front().sector_bad >> link & 1))
      fail_now("sector " + std::to_string(link) + " of tag " + std::to_string(tag) + " not bad in the decision");
    if (!good)
      fail_now("sector " + std::to_string(link) + " of tag " + std::to_string(tag) + ": result status " +
               std::to_string(status) + ", expected " +
               (tag == t0 ? "1 (INCOMPLETE) or 2 (MISSING)" : "2 (MISSING)"));
  }

  // Read block 7 with the clock still stopped
  RegisterReply reply = transact(*clients_[0], {{false, kSramPending + 4 * uint32_t(link), 0},
                                                {false, kSramRejected, 0},
                                                {false, kSramTruncated, 0},
                                                {false, kSramForced, 0}});
  if (!reply.received || reply.results.size() != 4) {
    fail_now("block 7 not read");
    return;
  }
  uint32_t pending = reply.results[0].data;
  uint32_t rejected = reply.results[1].data - rejected_before;
  uint32_t truncated = reply.results[2].data - truncated_before;
  uint32_t forced = reply.results[3].data - forced_before;
  double since = double(now_ - scoreboard.tag(t0).trigger_end) / double(kUs);
  log(now_, "%.1f us after tag %u, clock %s: PENDING[%d] %u, REJECTED +%u, TRUNCATED +%u, FORCED +%u", since, t0,
      links_[link]->stopped() ? "stopped" : "running", link, pending, rejected, truncated, forced);
  if (!links_[link]->stopped()) fail_now("the clock of link " + std::to_string(link) + " was not stopped");
  if (pending != 0)
    fail_now("PENDING[" + std::to_string(link) + "] reads " + std::to_string(pending) +
             " 20 us after the rejects, with the link down");
  if (rejected != 3)
    fail_now("REJECTED rose by " + std::to_string(rejected) + ", expected 3 for tags " + std::to_string(tags[1]) +
             " to " + std::to_string(tags[3]));
  if (truncated != 1) fail_now("TRUNCATED rose by " + std::to_string(truncated) + ", expected 1 for the cut record");
  if (forced != 0) fail_now("FORCED rose by " + std::to_string(forced));

  // Read out T0 with its truncated record, then check that the ring is empty
  wait_readout(now_ + 200 * kUs);
  check_ring_empty("after the accept of tag " + std::to_string(t0) + " and the three rejects");
}

// Raw records of a new tag sequence after a Reset message

void Harness::test_fc_reset_sequence(bool skip_last) {
  auto events = load_cases("tests/cases/short.evt");
  int skipped = link_option(options_, 3);
  uint32_t old_first = 0x52C812;
  uint32_t new_first = 0xD2C9F6;
  next_tag_ = old_first;

  // Run the old sequence, every event rejected
  auto old_plans = plans_from(events, 3);
  if (skip_last) old_plans[2].event.present[skipped] = false;
  for (uint32_t i = 0; i < 3; ++i) answer_override_[old_first + i] = false;
  log(now_, "old sequence %s to %s, all rejected", tag_text(old_first).c_str(), tag_text(old_first + 2).c_str());
  if (skip_last) log(now_, "crate of sector %d sends nothing for tag %s", skipped, tag_text(old_first + 2).c_str());
  schedule(old_plans, now_ + 2 * kUs, period_);
  wait_decisions(10 * kUs);
  if (!skip_last) check_ring_empty("after the old sequence was rejected");
  uint32_t late_before = read_register(kSramLate);
  uint32_t forced_before = read_register(kSramForced);
  uint32_t expired_before = read_register(kSramExpired);

  // Send the Reset message, then the new sequence, all accepted
  FcMessage reset;
  reset.command = kFcReset;
  reset.not_before = now_;
  fc_->send(reset);
  run_until([&] { return fc_->idle(); }, now_ + 10 * kUs);
  Time reset_at = now_;
  log(now_, "Reset message sent, new sequence from %s", tag_text(new_first).c_str());
  next_tag_ = new_first;
  accept_percent_ = 100;
  size_t count = skip_last ? 16 : 6;

  // Queue each sub-event to leave as its trigger message begins, because a crate sees the trigger as
  // early as the card does. The headers can then reach the SRAM buffer before their trigger. With a
  // skipped tag the sub-events keep their usual 1 us, so that only the skip is at stake.
  auto plans = plans_from(std::vector<CaseEvent>(events.begin() + 3, events.end()), count);
  Time start = now_ + 2 * kUs;
  auto sent = std::make_shared<std::map<uint32_t, CaseEvent>>();
  for (size_t i = 0; i < plans.size() && !skip_last; ++i) {
    uint32_t tag = (new_first + uint32_t(i)) & kTagMask;
    (*sent)[tag] = plans[i].event;
    for (int s = 0; s < 4; ++s) {
      if (!plans[i].event.present[s]) continue;
      Subevent subevent;
      subevent.tag = tag;
      subevent.sector = s;
      subevent.hits = plans[i].event.hits[s];
      subevent.not_before = start + Time(i) * period_;
      links_[s]->queue(subevent);
      plans[i].event.present[s] = false;
    }
  }

  // Expect every sub-event of the new sequence clean, the first of each link included
  fc_->on_sent = [this, previous = fc_->on_sent, sent](const FcMessage& message) {
    previous(message);
    if (message.command != kTrigger) return;
    TagRecord& record = scoreboard.tag(message.tag);
    auto found = sent->find(message.tag);
    for (int s = 0; s < 4 && found != sent->end(); ++s) {
      if (!found->second.present[s]) continue;
      record.sectors[s].expect = Expect::Exact;
      record.sectors[s].hits = found->second.hits[s];
    }
  };
  log(now_, "%zu triggers from %s, each sub-event leaving %s", count, tag_text(new_first).c_str(),
      skip_last ? "1 us after its trigger" : "as its trigger message begins");
  schedule(plans, start, period_);
  wait_decisions(10 * kUs);
  wait_readout(now_ + readout_limit_);

  // Check every raw record of the new sequence at the host
  for (uint32_t i = 0; i < count; ++i) {
    uint32_t tag = (new_first + i) & kTagMask;
    const TagRecord& record = scoreboard.tag(tag);
    if (record.readouts.empty()) {
      fail_now("tag " + tag_text(tag) + " of the new sequence accepted but not read out");
      continue;
    }
    const std::vector<uint32_t>& words = record.readouts.front();
    for (int s = 0; s < 4; ++s)
      if (record.sectors[s].raw_known == RawKnown::Exact && raw_length(words, s) == 0)
        fail_now("tag " + tag_text(tag) + " of the new sequence read out without the raw record of sector " +
                 std::to_string(s) + " (word 2 " + hex(words.size() > 2 ? words[2] : 0) + ")");
  }

  // Check the counters, the pending counts and BUSY
  uint32_t late = read_register(kSramLate);
  uint32_t forced = read_register(kSramForced);
  uint32_t expired = read_register(kSramExpired);
  uint32_t rejected = read_register(kSramRejected);
  std::vector<RegisterOp> ops;
  for (uint32_t s = 0; s < 4; ++s) ops.push_back({false, kSramPending + 4 * s, 0});
  RegisterReply pending = transact(*clients_[0], ops);
  log(now_, "LATE %u to %u, FORCED %u to %u, EXPIRED %u to %u, REJECTED %u", late_before, late, forced_before,
      forced, expired_before, expired, rejected);
  if (late != late_before)
    fail_now("LATE rose from " + std::to_string(late_before) + " to " + std::to_string(late) +
             " after the Reset message, so records of the new sequence were dropped as late");
  if (forced != forced_before)
    fail_now("FORCED rose from " + std::to_string(forced_before) + " to " + std::to_string(forced));
  if (expired != expired_before)
    fail_now("EXPIRED rose from " + std::to_string(expired_before) + " to " + std::to_string(expired));
  if (rejected != 3) fail_now("REJECTED reads " + std::to_string(rejected) + ", expected 3 for the old sequence");
  if (pending.received && pending.results.size() == 4)
    for (int s = 0; s < 4; ++s)
      if (pending.results[s].data != 0)
        fail_now("PENDING[" + std::to_string(s) + "] reads " + std::to_string(pending.results[s].data) +
                 " after the new sequence was read out");
  for (auto& [when, level] : busy_changes_)
    if (when >= reset_at && level) {
      fail_now("BUSY asserted " + std::to_string(double(when - reset_at) / double(kUs)) +
               " us after the Reset message");
      break;
    }
  check_ring_empty("after the new sequence was read out");
}

// Tag-order check of every link across a Reset message

void Harness::test_fc_reset_tag_order(bool silent) {
  auto events = load_cases("tests/cases/one_track.evt");
  if (events.size() < 6) throw std::runtime_error("one_track.evt holds fewer than six events");
  int silent_sector = link_option(options_, 1);
  uint32_t old_first = 0xB3DC2B;
  uint32_t new_first = 0x33DD41;
  next_tag_ = old_first;

  // Run the old sequence, every event rejected
  for (uint32_t i = 0; i < 3; ++i) answer_override_[old_first + i] = false;
  log(now_, "old sequence %s to %s, all rejected", tag_text(old_first).c_str(), tag_text(old_first + 2).c_str());
  schedule(plans_from(events, 3), now_ + 2 * kUs, period_);
  wait_decisions(10 * kUs);
  check_ring_empty("after the old sequence was rejected");

  // Read the structure counts of every link and the trigger tag-order count
  auto read_counts = [this] {
    std::vector<RegisterOp> ops;
    for (int link = 0; link < 4; ++link) ops.push_back({false, link_register(link, kLinkStructureErrors), 0});
    ops.push_back({false, kFcTagOrder, 0});
    RegisterReply reply = transact(*clients_[0], ops);
    std::array<uint32_t, 5> counts{};
    if (!reply.received || reply.results.size() != counts.size()) {
      fail_now("STRUCTURE_ERROR_COUNT and TAG_ORDER_COUNT not read");
      return counts;
    }
    for (size_t i = 0; i < counts.size(); ++i) counts[i] = reply.results[i].data;
    return counts;
  };
  std::array<uint32_t, 5> before = read_counts();
  log(now_, "before the Reset: STRUCTURE_ERROR_COUNT %u %u %u %u, TAG_ORDER_COUNT %u", before[0], before[1],
      before[2], before[3], before[4]);

  // Send the Reset message
  FcMessage reset;
  reset.command = kFcReset;
  reset.not_before = now_;
  fc_->send(reset);
  run_until([&] { return fc_->idle(); }, now_ + 10 * kUs);
  log(now_, "Reset message sent");

  // Trigger the new sequence, all accepted, each sub-event leaving 1 us after its trigger
  next_tag_ = new_first;
  accept_percent_ = 100;
  auto plans = plans_from(std::vector<CaseEvent>(events.begin() + 3, events.end()), 3);
  if (silent) {
    plans[0].event.present[silent_sector] = false;
    log(now_, "crate of sector %d sends nothing for tag %s", silent_sector, tag_text(new_first).c_str());
  }
  log(now_, "new sequence %s to %s, all accepted", tag_text(new_first).c_str(), tag_text(new_first + 2).c_str());
  schedule(plans, now_ + 2 * kUs, period_);
  wait_decisions(10 * kUs);
  wait_readout(now_ + readout_limit_);

  // Check the decisions of the new sequence sector by sector
  static const char* const status_names[] = {"OK", "INCOMPLETE", "MISSING", "OVERFLOW"};
  for (uint32_t i = 0; i < 3; ++i) {
    uint32_t tag = new_first + i;
    const TagRecord& record = scoreboard.tag(tag);
    if (record.decisions.empty()) {
      fail_now("tag " + tag_text(tag) + " got no decision after the Reset");
      continue;
    }
    const Decision& decision = record.decisions.front();
    log(now_, "tag %s: flags %02x, sectors bad %x, late %x, %u segments", tag_text(tag).c_str(), decision.flags,
        decision.sector_bad, decision.sector_late, decision.segments);
    for (int s = 0; s < 4; ++s) {
      bool bad = (decision.sector_bad >> s) & 1;
      bool late = (decision.sector_late >> s) & 1;
      const ResultRecord* result = scoreboard.result_of(tag, s);
      std::string status = result ? status_names[result->status & 3] : "no result record";
      std::string where = "tag " + tag_text(tag) + ": sector " + std::to_string(s);
      if (silent && i == 0 && s == silent_sector) {
        if (late) fail_now(where + " sent nothing and was reported late, expected MISSING");
        else if (!bad) fail_now(where + " sent nothing but is not marked bad, expected MISSING");
        else if (result && result->status != 2) fail_now(where + " sent nothing but reported " + status);
        continue;
      }
      if (bad) fail_now(where + " marked bad (" + status + ") in the decision after the Reset");
      if (late) fail_now(where + " reported late after the Reset");
    }
  }

  // Compare the counts across the new sequence
  std::array<uint32_t, 5> after = read_counts();
  log(now_, "after the new sequence: STRUCTURE_ERROR_COUNT %u %u %u %u, TAG_ORDER_COUNT %u", after[0], after[1],
      after[2], after[3], after[4]);
  for (int link = 0; link < 4; ++link)
    if (after[link] != before[link])
      fail_now("STRUCTURE_ERROR_COUNT of link " + std::to_string(link) + " rose from " + std::to_string(before[link]) +
               " to " + std::to_string(after[link]) + " over the Reset and tags " + tag_text(new_first) + " to " +
               tag_text(new_first + 2));
  if (after[4] != before[4])
    fail_now("TAG_ORDER_COUNT rose from " + std::to_string(before[4]) + " to " + std::to_string(after[4]) +
             ", so the first trigger after the Reset was counted");
  check_ring_empty("after the new sequence was read out");
}

// Counters of a Reset message run with their rises over the old and the new sequence, where old
// events are all rejected and new ones all accepted

std::vector<Harness::Counter> Harness::sequence_counters(const std::array<uint32_t, 4>& structure_old,
                                                         const std::array<uint32_t, 4>& structure_new,
                                                         uint32_t old_count, uint32_t new_count) {
  std::vector<Counter> counters;
  for (int link = 0; link < 4; ++link)
    counters.push_back({"link " + std::to_string(link) + " STRUCTURE_ERROR_COUNT",
                        link_register(link, kLinkStructureErrors), structure_old[link], structure_new[link]});
  counters.push_back({"TAG_ORDER_COUNT", kFcTagOrder, 0, 0});
  counters.push_back({"LATE_RESULT_COUNT", kFcLateResults, 0, 0});
  counters.push_back({"UNKNOWN_RESULT_COUNT", kFcUnknownResults, 0, 0});
  counters.push_back({"STORED", kSramStored, old_count, new_count});
  counters.push_back({"READ_OUT", kSramReadOut, 0, new_count});
  counters.push_back({"REJECTED", kSramRejected, old_count, 0});
  counters.push_back({"EXPIRED", kSramExpired, 0, 0});
  counters.push_back({"FORCED", kSramForced, 0, 0});
  counters.push_back({"TRUNCATED", kSramTruncated, 0, 0});
  counters.push_back({"LATE", kSramLate, 0, 0});
  counters.push_back({"UNKNOWN", kSramUnknown, 0, 0});
  counters.push_back({"TIMEOUTS", kSramTimeouts, 0, 0});
  return counters;
}

// Read every counter in one request

std::vector<uint32_t> Harness::read_counter_list(const std::vector<Counter>& counters, const char* when) {
  std::vector<RegisterOp> ops;
  for (const Counter& counter : counters) ops.push_back({false, counter.address, 0});
  RegisterReply reply = transact(*clients_[0], ops);
  std::vector<uint32_t> counts;
  bool errors = false;
  for (auto& result : reply.results) errors = errors || result.error;
  if (!reply.received || reply.results.size() != counters.size() || errors) {
    fail_now(std::string("counters not read ") + when);
    return counts;
  }
  std::string text;
  for (size_t i = 0; i < counters.size(); ++i) {
    counts.push_back(reply.results[i].data);
    text += (i ? ", " : "") + counters[i].name + " " + std::to_string(reply.results[i].data);
  }
  log(now_, "counters %s: %s", when, text.c_str());
  return counts;
}

// Compare two readings against the rises of one sequence

void Harness::compare_counter_list(const std::vector<Counter>& counters, const std::vector<uint32_t>& from,
                                   const std::vector<uint32_t>& to, bool old_sequence, const std::string& span) {
  if (from.size() != counters.size() || to.size() != counters.size()) return;
  for (size_t i = 0; i < counters.size(); ++i) {
    uint32_t rise = old_sequence ? counters[i].old_rise : counters[i].new_rise;
    if (to[i] - from[i] != rise)
      fail_now(counters[i].name + " went from " + std::to_string(from[i]) + " to " + std::to_string(to[i]) +
               " over " + span + ", expected a rise of " + std::to_string(rise));
  }
}

// Check the pending counts, BUSY since the Reset message and the ring after a new sequence

void Harness::check_after_sequence(Time reset_end) {
  std::vector<RegisterOp> ops;
  for (uint32_t s = 0; s < 4; ++s) ops.push_back({false, kSramPending + 4 * s, 0});
  RegisterReply pending = transact(*clients_[0], ops);
  if (!pending.received || pending.results.size() != 4) {
    fail_now("PENDING not read");
  } else {
    for (int s = 0; s < 4; ++s)
      if (pending.results[s].error || pending.results[s].data != 0)
        fail_now("PENDING[" + std::to_string(s) + "] reads " + std::to_string(pending.results[s].data) +
                 (pending.results[s].error ? " with a bus error" : "") + " after the new sequence was read out");
  }
  for (auto& [when, level] : busy_changes_)
    if (reset_end != kNever && when >= reset_end && level) {
      fail_now("BUSY asserted " + std::to_string(double(when - reset_end) / double(kUs)) +
               " us after the Reset message");
      break;
    }
  check_ring_empty("after the new sequence was read out");
}

// Sub-events of the last old tag reaching the links after a Reset message

void Harness::test_fc_reset_late_subevent() {
  auto events = load_cases("tests/cases/one_track.evt");
  if (events.size() < 6) throw std::runtime_error("one_track.evt holds fewer than six events");
  uint32_t old_first = 0xF9DA8C;
  uint32_t old_last = old_first + 2;
  uint32_t new_first = 0x79DD0C;

  // List the counters that the Reset must leave alone, with their rise over each sequence
  std::vector<Counter> counters = sequence_counters({}, {}, 3, 3);
  auto read_counts = [&](const char* when) { return read_counter_list(counters, when); };
  auto compare = [&](const std::vector<uint32_t>& from, const std::vector<uint32_t>& to, bool old_sequence,
                     const std::string& span) { compare_counter_list(counters, from, to, old_sequence, span); };
  std::vector<uint32_t> before = read_counts("before the old sequence");

  // Hold the sub-events of the last old tag until 1 us after the Reset's check byte
  next_tag_ = old_first;
  held_tags_.insert(old_last);
  for (uint32_t i = 0; i < 3; ++i) answer_override_[old_first + i] = false;
  auto reset_end = std::make_shared<Time>(kNever);
  fc_->on_sent = [this, previous = fc_->on_sent, reset_end, old_last](const FcMessage& message) {
    previous(message);
    if (message.command != kFcReset || *reset_end != kNever) return;
    *reset_end = message.end;
    release_subevents(old_last, message.end + 1 * kUs);
    log(now_, "Reset message ended %.3f us after the trigger of %s, its sub-events leave 1 us from now",
        double(message.end - scoreboard.tag(old_last).trigger_end) / double(kUs), tag_text(old_last).c_str());
  };

  // Trigger the old sequence, all rejected, with the Reset message right behind its last trigger
  Time start = now_ + 2 * kUs;
  log(now_, "old sequence %s to %s, all rejected, Reset message behind %s", tag_text(old_first).c_str(),
      tag_text(old_last).c_str(), tag_text(old_last).c_str());
  schedule(plans_from(events, 3), start, period_);
  FcMessage reset;
  reset.command = kFcReset;
  reset.not_before = start + 2 * period_;
  fc_->send(reset);
  wait_decisions(10 * kUs);

  // Check that the stimulus came out as planned
  const TagRecord& last = scoreboard.tag(old_last);
  if (*reset_end == kNever) {
    fail_now("Reset message never left the fast-control driver");
  } else {
    if (last.trigger_end == kNever || *reset_end > last.trigger_end + 600 * kNs)
      fail_now("Reset message did not follow the trigger of " + tag_text(old_last) + " directly");
    for (int s = 0; s < 4; ++s) {
      Time sent = last.sectors[s].sent_start;
      if (sent == kNever || sent < *reset_end + 1 * kUs)
        fail_now("sub-event of " + tag_text(old_last) + " on link " + std::to_string(s) +
                 (sent == kNever ? " never sent" : " sent before 1 us after the Reset"));
      else
        log(now_, "link %d: sub-event of %s started %.3f us after the Reset's check byte", s,
            tag_text(old_last).c_str(), double(sent - *reset_end) / double(kUs));
    }
  }
  if (!held_subevents_.empty()) fail_now(std::to_string(held_subevents_.size()) + " sub-events never released");
  check_ring_empty("after the old sequence was rejected");
  std::vector<uint32_t> between = read_counts("after the old sequence");
  compare(before, between, true, "tags " + tag_text(old_first) + " to " + tag_text(old_last));

  // Trigger the new sequence, all accepted, each sub-event leaving 1 us after its trigger
  next_tag_ = new_first;
  accept_percent_ = 100;
  log(now_, "new sequence %s to %s, all accepted", tag_text(new_first).c_str(), tag_text(new_first + 2).c_str());
  schedule(plans_from(std::vector<CaseEvent>(events.begin() + 3, events.end()), 3), now_ + 2 * kUs, period_);
  wait_decisions(10 * kUs);
  wait_readout(now_ + readout_limit_);

  // Check the decisions and answers of both sequences sector by sector
  static const char* const status_names[] = {"OK", "INCOMPLETE", "MISSING", "OVERFLOW"};
  std::vector<uint32_t> tags;
  for (uint32_t i = 0; i < 3; ++i) tags.push_back(old_first + i);
  for (uint32_t i = 0; i < 3; ++i) tags.push_back(new_first + i);
  for (uint32_t tag : tags) {
    const TagRecord& record = scoreboard.tag(tag);
    bool old_tag = tag - old_first < 3;
    if (record.decisions.empty()) {
      fail_now("tag " + tag_text(tag) + " got no decision");
      continue;
    }
    const Decision& decision = record.decisions.front();
    log(now_, "tag %s: flags %02x, sectors bad %x, late %x, %u segments", tag_text(tag).c_str(), decision.flags,
        decision.sector_bad, decision.sector_late, decision.segments);
    for (int s = 0; s < 4; ++s) {
      const ResultRecord* result = scoreboard.result_of(tag, s);
      std::string status = result ? status_names[result->status & 3] : "no result record";
      std::string where = "tag " + tag_text(tag) + ": sector " + std::to_string(s);
      if ((decision.sector_bad >> s) & 1) fail_now(where + " marked bad (" + status + ")");
      if ((decision.sector_late >> s) & 1) fail_now(where + " reported late");
    }
    Answer wanted = old_tag ? Answer::Reject : Answer::Accept;
    if (record.answer != wanted)
      fail_now("tag " + tag_text(tag) + " not " + (old_tag ? "rejected" : "accepted") + " by the central trigger");
  }

  // Check every raw record of the new sequence at the host
  for (uint32_t i = 0; i < 3; ++i) {
    uint32_t tag = new_first + i;
    const TagRecord& record = scoreboard.tag(tag);
    if (record.readouts.empty()) {
      fail_now("tag " + tag_text(tag) + " accepted but not read out");
      continue;
    }
    for (int s = 0; s < 4; ++s)
      if (raw_length(record.readouts.front(), s) == 0)
        fail_now("tag " + tag_text(tag) + " read out without the raw record of sector " + std::to_string(s));
  }

  // Compare the counters, the pending counts and BUSY
  std::vector<uint32_t> after = read_counts("after the new sequence");
  compare(between, after, false, "tags " + tag_text(new_first) + " to " + tag_text(new_first + 2));
  check_after_sequence(*reset_end);
}

// A crate that skips a tag, with the next old tag after a Reset message or in a new sequence that
// goes on from the old tag

void Harness::test_fc_reset_skip(bool late) {
  auto events = load_cases("tests/cases/one_track.evt");
  if (events.size() < 6) throw std::runtime_error("one_track.evt holds fewer than six events");
  int skipping = link_option(options_, late ? 1 : 2);
  uint32_t old_first = late ? 0x66E8B6 : 0x3B7A15;
  uint32_t old_last = old_first + 2;
  uint32_t new_first = late ? 0xE6E99B : old_last + 1;
  uint32_t new_count = late ? 3 : 4;
  uint32_t skipped = late ? old_first + 1 : new_first + 1;
  uint32_t flagged = skipped + 1;
  Time old_period = late ? 10 * kUs : period_;

  // List the counters with their rise over each sequence
  std::array<uint32_t, 4> structure_old{};
  std::array<uint32_t, 4> structure_new{};
  (late ? structure_old : structure_new)[skipping] = 1;
  std::vector<Counter> counters = sequence_counters(structure_old, structure_new, 3, new_count);
  auto read_counts = [&](const char* when) { return read_counter_list(counters, when); };
  auto compare = [&](const std::vector<uint32_t>& from, const std::vector<uint32_t>& to, bool old_sequence,
                     const std::string& span) { compare_counter_list(counters, from, to, old_sequence, span); };
  std::vector<uint32_t> before = read_counts("before the old sequence");

  // Expect the sub-event after the skip flagged with its hits intact, and note the Reset's check byte
  auto reset_end = std::make_shared<Time>(kNever);
  fc_->on_sent = [this, previous = fc_->on_sent, reset_end, late, old_last, flagged,
                  skipping](const FcMessage& message) {
    previous(message);
    if (message.command == kTrigger && message.tag == flagged) {
      SectorPlan& sector = scoreboard.tag(flagged).sectors[skipping];
      if (sector.expect == Expect::Exact) sector.expect = Expect::BadExact;
    }
    if (message.command != kFcReset || *reset_end != kNever) return;
    *reset_end = message.end;
    if (!late) return;
    release_subevents(old_last, message.end + 1 * kUs);
    log(now_, "Reset message ended %.3f us after the trigger of %s, its sub-events leave 1 us from now",
        double(message.end - scoreboard.tag(old_last).trigger_end) / double(kUs), tag_text(old_last).c_str());
  };

  // Trigger the old sequence, all rejected
  next_tag_ = old_first;
  for (uint32_t i = 0; i < 3; ++i) answer_override_[old_first + i] = false;
  auto old_plans = plans_from(events, 3);
  if (late) {
    old_plans[1].event.present[skipping] = false;
    held_tags_.insert(old_last);
    log(now_, "crate of sector %d sends nothing for tag %s", skipping, tag_text(skipped).c_str());
  }
  Time start = now_ + 2 * kUs;
  log(now_, "old sequence %s to %s, %.0f us apart, all rejected%s", tag_text(old_first).c_str(),
      tag_text(old_last).c_str(), double(old_period) / double(kUs),
      late ? ", Reset message behind the last trigger" : "");
  schedule(old_plans, start, old_period);
  Time reset_sent = kNever;
  if (late) {
    FcMessage reset;
    reset.command = kFcReset;
    reset.not_before = start + 2 * old_period;
    fc_->send(reset);
  }
  wait_decisions(10 * kUs);

  // Send the Reset message once every old sub-event has gone out
  if (!late) {
    check_ring_empty("after the old sequence was rejected");
    FcMessage reset;
    reset.command = kFcReset;
    reset.not_before = now_;
    reset_sent = now_;
    fc_->send(reset);
    run_until([&] { return *reset_end != kNever; }, now_ + 10 * kUs);
    log(now_, "Reset message sent");
  }

  // Check that the stimulus came out as planned
  const TagRecord& last = scoreboard.tag(old_last);
  if (*reset_end == kNever) fail_now("Reset message never left the fast-control driver");
  if (late && *reset_end != kNever) {
    if (last.trigger_end == kNever || *reset_end > last.trigger_end + 600 * kNs)
      fail_now("Reset message did not follow the trigger of " + tag_text(old_last) + " directly");
    for (int s = 0; s < 4; ++s) {
      Time sent = last.sectors[s].sent_start;
      if (sent == kNever || sent < *reset_end + 1 * kUs)
        fail_now("sub-event of " + tag_text(old_last) + " on link " + std::to_string(s) +
                 (sent == kNever ? " never sent" : " sent before 1 us after the Reset"));
      else
        log(now_, "link %d: sub-event of %s started %.3f us after the Reset's check byte", s,
            tag_text(old_last).c_str(), double(sent - *reset_end) / double(kUs));
    }
  }
  for (uint32_t i = 0; i < 3 && !late; ++i)
    for (int s = 0; s < 4; ++s) {
      Time sent = scoreboard.tag(old_first + i).sectors[s].sent_end;
      if (sent == kNever || sent >= reset_sent)
        fail_now("sub-event of " + tag_text(old_first + i) + " on link " + std::to_string(s) +
                 (sent == kNever ? " never sent" : " still going out at the Reset"));
    }
  if (!held_subevents_.empty()) fail_now(std::to_string(held_subevents_.size()) + " sub-events never released");
  if (late) check_ring_empty("after the old sequence was rejected");
  std::vector<uint32_t> between = read_counts("after the old sequence");
  compare(before, between, true, "tags " + tag_text(old_first) + " to " + tag_text(old_last));

  // Trigger the new sequence, all accepted, each sub-event leaving 1 us after its trigger
  next_tag_ = new_first;
  accept_percent_ = 100;
  auto new_plans = plans_from(std::vector<CaseEvent>(events.begin() + 3, events.end()), new_count);
  if (!late) {
    new_plans[1].event.present[skipping] = false;
    log(now_, "crate of sector %d sends nothing for tag %s", skipping, tag_text(skipped).c_str());
  }
  log(now_, "new sequence %s to %s, all accepted", tag_text(new_first).c_str(),
      tag_text(new_first + new_count - 1).c_str());
  schedule(new_plans, now_ + 2 * kUs, period_);
  wait_decisions(10 * kUs);
  wait_readout(now_ + readout_limit_);

  // Check that the crate skipped its tag and the others sent it
  for (int s = 0; s < 4; ++s) {
    bool sent = scoreboard.tag(skipped).sectors[s].sent_start != kNever;
    if (sent == (s == skipping))
      fail_now("sub-event of " + tag_text(skipped) + " on link " + std::to_string(s) +
               (sent ? " sent" : " never sent"));
  }

  // Measure each receiver's restart from the Reset's check byte, and its check of the first new header
  for (int link = 0; link < 4 && *reset_end != kNever; ++link) {
    std::vector<Time> opened;
    for (Time when : restart_pulses_[link])
      if (when >= *reset_end) opened.push_back(when);
    if (opened.size() != 1)
      fail_now("link " + std::to_string(link) + " opened " + std::to_string(opened.size()) +
               " restarts after the Reset's check byte, expected one");
    else
      log(now_, "restart opened %.0f ns after the Reset's check byte on link %d",
          double(opened.front() - *reset_end) / double(kNs), link);
    Time sent = scoreboard.tag(new_first).sectors[link].sent_start;
    auto checked = std::lower_bound(header_checks_[link].begin(), header_checks_[link].end(), sent);
    if (sent == kNever || checked == header_checks_[link].end() || *checked > sent + 2 * kUs)
      fail_now("header 1 of " + tag_text(new_first) + " on link " + std::to_string(link) +
               " never reached the tag check");
    else
      log(now_, "header 1 of %s reached the check %.0f ns after its K27.7 started at the pins of link %d",
          tag_text(new_first).c_str(), double(*checked - sent) / double(kNs), link);
  }

  // Check the decisions and answers of both sequences sector by sector
  static const char* const status_names[] = {"OK", "INCOMPLETE", "MISSING", "OVERFLOW"};
  std::vector<uint32_t> tags;
  for (uint32_t i = 0; i < 3; ++i) tags.push_back(old_first + i);
  for (uint32_t i = 0; i < new_count; ++i) tags.push_back((new_first + i) & kTagMask);
  for (uint32_t tag : tags) {
    const TagRecord& record = scoreboard.tag(tag);
    bool old_tag = tag - old_first < 3;
    if (record.decisions.empty()) {
      fail_now("tag " + tag_text(tag) + " got no decision");
      continue;
    }
    const Decision& decision = record.decisions.front();
    log(now_, "tag %s: flags %02x, sectors bad %x, late %x, %u segments", tag_text(tag).c_str(), decision.flags,
        decision.sector_bad, decision.sector_late, decision.segments);
    for (int s = 0; s < 4; ++s) {
      bool bad = (decision.sector_bad >> s) & 1;
      const ResultRecord* result = scoreboard.result_of(tag, s);
      std::string status = !bad ? "good" : result ? status_names[result->status & 3] : "no result record";
      std::string where = "tag " + tag_text(tag) + ": sector " + std::to_string(s);
      if ((decision.sector_late >> s) & 1) fail_now(where + " reported late");
      else if (s == skipping && tag == skipped && (!bad || !result || result->status != 2))
        fail_now(where + " sent nothing and reported " + status + ", expected MISSING");
      else if (s == skipping && tag == flagged && (!bad || !result || result->status != 1))
        fail_now(where + " follows the skip of " + tag_text(skipped) + " and reported " + status +
                 ", expected INCOMPLETE for its tag order");
      else if (bad && (s != skipping || (tag != skipped && tag != flagged)))
        fail_now(where + " marked bad (" + status + ")");
    }
    Answer wanted = old_tag ? Answer::Reject : Answer::Accept;
    if (record.answer != wanted)
      fail_now("tag " + tag_text(tag) + " not " + (old_tag ? "rejected" : "accepted") + " by the central trigger");
  }

  // Check every raw record of the new sequence at the host
  for (uint32_t i = 0; i < new_count; ++i) {
    uint32_t tag = (new_first + i) & kTagMask;
    const TagRecord& record = scoreboard.tag(tag);
    if (record.readouts.empty()) {
      fail_now("tag " + tag_text(tag) + " accepted but not read out");
      continue;
    }
    for (int s = 0; s < 4; ++s) {
      bool expected = tag != skipped || s != skipping;
      if ((raw_length(record.readouts.front(), s) != 0) != expected)
        fail_now("tag " + tag_text(tag) + " read out " + (expected ? "without" : "with") +
                 " the raw record of sector " + std::to_string(s));
    }
  }

  // Compare the counters, the pending counts and BUSY
  std::vector<uint32_t> after = read_counts("after the new sequence");
  compare(between, after, false,
          "tags " + tag_text(new_first) + " to " + tag_text((new_first + new_count - 1) & kTagMask));
  check_after_sequence(*reset_end);
}

}  // namespace tb
