// Top-level testbench harness and tests

#include "harness.hpp"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <stdexcept>

namespace tb {

namespace {

// Random link timing: ppm offset, lane skew within the bit and in symbols
LinkTiming random_timing(std::mt19937_64& random, bool drifting) {
  std::uniform_real_distribution<double> ppm(-100, 100);
  std::uniform_real_distribution<double> skew(-250, 250);
  std::uniform_int_distribution<int> symbols(0, 3);
  LinkTiming timing;
  timing.ppm = ppm(random);
  for (int lane = 0; lane < 4; ++lane) {
    timing.lane_skew_ps[lane] = skew(random);
    timing.lane_symbol_skew[lane] = symbols(random);
  }
  if (drifting) {
    timing.ppm = ppm(random) * 1.5;
    timing.wander_ps = 2000;
    timing.wander_period_us = 120 + 40 * symbols(random);
    timing.data_drift_ps = 150;
    timing.data_drift_period_us = 200;
  }
  return timing;
}

uint32_t noise_hit(std::mt19937_64& random) {
  std::uniform_int_distribution<uint32_t> layer(0, 11), wire(0, 255), drift(0, 1023);
  return layer(random) << 28 | wire(random) << 20 | drift(random);
}

}  // namespace

Harness::Harness(Card& card, const Options& options)
    : card_(card), options_(options), random_(uint64_t(options.number("seed", 1))) {}

// Event loop

void Harness::step() {
  Time next = card_.next_time();
  for (auto& link : links_) next = std::min(next, link->next_time());
  next = std::min({next, fc_->next_time(), receiver_.next_time(), osc_next_, phy_->next_time()});
  if (!actions_.empty()) next = std::min(next, actions_.begin()->first);
  if (next == kNever) throw std::runtime_error("event loop has nothing left to do");
  now_ = next;

  while (!actions_.empty() && actions_.begin()->first <= now_) {
    auto action = actions_.begin()->second;
    actions_.erase(actions_.begin());
    action();
  }
  for (int n = 0; n < 4; ++n) {
    if (links_[n]->next_time() <= now_) links_[n]->advance(now_);
    inputs_.link_clk[n] = links_[n]->clock_pin();
    inputs_.link_data[n] = links_[n]->data_pins();
  }
  if (fc_->next_time() <= now_) fc_->advance(now_);
  inputs_.fc_clk = fc_->clock_pin();
  inputs_.fc_data = fc_->data_pin();
  if (osc_next_ <= now_) {
    inputs_.osc_25m = !inputs_.osc_25m;
    osc_next_ += 20 * kNs;
  }
  if (phy_->next_time() <= now_) phy_->advance(now_);
  inputs_.rgmii_rxc = phy_->rxc();
  inputs_.rgmii_rx_ctl = phy_->rx_ctl();
  inputs_.rgmii_rxd = phy_->rxd();

  card_.evaluate(now_, inputs_);

  // Sample the transmit pins on both edges of TXC, and watch the flash and reload pins
  if (card_.rgmii_txc() != txc_) {
    txc_ = card_.rgmii_txc();
    phy_->txc_edge(now_, txc_, card_.rgmii_tx_ctl(), card_.rgmii_txd());
  }
  if (card_.flash_cs_n() != flash_cs_n_) {
    flash_cs_n_ = card_.flash_cs_n();
    if (!flash_cs_n_) ++flash_selects_;
  }
  if (card_.reload_n()) {
    reload_high_ = true;
  } else if (reload_high_ && reload_fell_ == kNever) {
    reload_fell_ = now_;
    log(now_, "reload_n pulled low");
  }

  if (card_.dec_clk() != dec_clk_) {
    dec_clk_ = card_.dec_clk();
    receiver_.clock_edge(now_);
  }
  if (receiver_.next_time() <= now_) receiver_.sample(now_, card_.dec_data());
  if (card_.busy() != busy_) {
    busy_ = card_.busy();
    busy_changes_.emplace_back(now_, busy_);
    fc_->hold_triggers = honour_busy_ && busy_;
  }
}

void Harness::run_until(Time until) {
  Time report = now_ + 100 * kUs;
  while (now_ < until) {
    step();
    if (now_ >= report) {
      log(now_, "decisions %d, segments %d", scoreboard.decisions_received, scoreboard.segments_received);
      report += 100 * kUs;
    }
  }
}

bool Harness::run_until(const std::function<bool()>& done, Time timeout) {
  Time report = now_ + 100 * kUs;
  while (!done()) {
    if (now_ >= timeout) return false;
    step();
    if (now_ >= report) {
      log(now_, "decisions %d, segments %d", scoreboard.decisions_received, scoreboard.segments_received);
      report += 100 * kUs;
    }
  }
  return true;
}

// Test steps

void Harness::power_up() {
  // Hold every PLL lock low while the clocks start. The PLL model runs its outputs only once
  // locked, so without this no reset synchronizer would see its reset with its clock running,
  // as the device's global set and reset gives them at configuration.
  Time power_on = Time(options_.number("power_on_us", 8) * kUs);
  for (Pll pll : {kPllPattern, kPllSystem, kPllFastControl}) {
    at(1 * kNs, [this, pll] { inputs_.pll_unlock[pll] = true; });
    at(power_on, [this, pll] { inputs_.pll_unlock[pll] = false; });
  }

  Time timeout = Time(options_.number("busy_timeout_us", 400) * kUs);
  // BUSY must come up asserted, so wait at least until the PLLs can have locked
  Time earliest = Time(options_.number("power_up_us", 10) * kUs);
  log(now_, "waiting for BUSY to be released");
  if (!run_until([&] { return !busy_ && now_ >= earliest; }, timeout)) {
    if (options_.number("ignore_busy", 0) != 0) {
      log(now_, "BUSY still asserted, going on because of +ignore_busy");
      honour_busy_ = false;
      fc_->hold_triggers = false;
    } else {
      fail_now("BUSY still asserted " + std::to_string(timeout / kUs) + " us after power-up");
      return;
    }
  } else {
    log(now_, "BUSY released");
  }
  // Wait for the status lights of the fast-control receiver and all four links
  Time settle = Time(options_.number("settle_us", 1000) * kUs);
  if (!run_until([&] { return (card_.led() & 0x6) == 0x6; }, now_ + settle)) {
    fail_now("links or fast control not aligned " + std::to_string(settle / kUs) + " us after BUSY fell");
    return;
  }
  run_until(now_ + 10 * kUs);
  log(now_, "links aligned, decision link %s", receiver_.aligned ? "aligned" : "not aligned yet");

  // Start a new tag sequence
  FcMessage reset;
  reset.command = kFcReset;
  reset.not_before = now_;
  fc_->send(reset);
  run_until(now_ + kUs);
}

std::vector<CaseEvent> Harness::load_cases(const std::string& fallback) {
  std::string path = options_.text("case", fallback);
  log(now_, "reading %s", path.c_str());
  auto events = read_case_file(path);
  log(now_, "%zu events", events.size());
  return events;
}

std::vector<Harness::EventPlan> Harness::plans_from(const std::vector<CaseEvent>& events, size_t count) {
  std::vector<EventPlan> plans;
  for (size_t i = 0; i < count; ++i) {
    EventPlan plan;
    plan.event = events[i % events.size()];
    plans.push_back(plan);
  }
  return plans;
}

void Harness::schedule(const std::vector<EventPlan>& plans, Time start, Time period) {
  for (size_t i = 0; i < plans.size(); ++i) {
    FcMessage trigger;
    trigger.command = kTrigger;
    trigger.tag = next_tag();
    trigger.not_before = start + Time(i) * period;
    planned_[trigger.tag] = plans[i];
    fc_->send(trigger);
  }
}

void Harness::wait_decisions(Time extra) {
  Time cap = Time(options_.number("max_sim_us", 6000) * kUs);
  auto done = [&] {
    if (!fc_->idle()) return false;
    for (auto& [tag, plan] : planned_) {
      TagRecord& record = scoreboard.tag(tag);
      if (record.trigger_end == kNever) return false;
      if (record.decisions.empty() && !record.may_be_lost) return false;
    }
    for (auto& link : links_)
      if (!link->idle() && !link->stopped()) return false;
    return true;
  };

  // Wait for every decision, or 110 us after the last trigger once all have gone out
  while (!done() && now_ < cap) {
    if (fc_->idle() && now_ >= fc_->last_trigger_end + 110 * kUs) break;
    run_until(done, std::min(cap, now_ + 10 * kUs));
  }
  if (now_ >= cap) fail_now("simulated time reached the +max_sim_us cap");
  run_until(now_ + extra);
  Time drain = Time(options_.number("drain_us", 20) * kUs);
  log(now_, "draining for %llu us", (unsigned long long)(drain / kUs));
  run_until(now_ + drain);
}

void Harness::unlock_pll(Pll pll, Time from, Time length) {
  static const char* const names[] = {"PLL_LR (pattern)", "PLL_UL (system)", "PLL_UR (fast control)"};
  at(from, [this, pll] {
    log(now_, "forcing %s lock low", names[pll]);
    inputs_.pll_unlock[pll] = true;
  });
  at(from + length, [this, pll] {
    log(now_, "releasing %s lock", names[pll]);
    inputs_.pll_unlock[pll] = false;
  });
}

void Harness::link_restarted_window(int link, Time restart) { realign_from_[link] = restart; }

void Harness::release_subevents(uint32_t tag, Time not_before) {
  held_tags_.erase(tag);
  for (auto it = held_subevents_.begin(); it != held_subevents_.end();) {
    if (it->tag != tag) {
      ++it;
      continue;
    }
    it->not_before = not_before;
    links_[it->sector]->queue(*it);
    it = held_subevents_.erase(it);
  }
}

bool Harness::finish(const std::string& test) {
  // Results of a realigning link count as anything until its first good result
  for (int s = 0; s < 4; ++s) {
    if (realign_from_[s] == kNever) continue;
    if (realigned_at_[s] == kNever) {
      setup_errors_.push_back("link " + std::to_string(s) + " gave no good result after its clock returned");
    } else {
      double took = double(realigned_at_[s] - realign_from_[s]) / double(kUs);
      log(now_, "link %d: first good sub-event %.1f us after its clock returned", s, took);
      scoreboard.summary["link " + std::to_string(s) + " realigned after us"] = int(took);
      if (took > 1000) setup_errors_.push_back("link " + std::to_string(s) + " took " + std::to_string(took) +
                                               " us to realign, limit 1000 us");
    }
    for (auto& [tag, plan] : planned_) {
      SectorPlan& sector = scoreboard.tag(tag).sectors[s];
      if (sector.sent_start != kNever && sector.sent_start >= realign_from_[s] &&
          (realigned_at_[s] == kNever || sector.sent_start < realigned_at_[s])) {
        sector.expect = Expect::Any;
        if (sector.raw_known != RawKnown::None) sector.raw_known = RawKnown::Lost;
      }
    }
  }

  for (auto& error : receiver_.errors) setup_errors_.push_back("decision link: " + error);

  // Errors of the PHY, the hosts and the SRAM and flash models
  for (auto& error : phy_->errors) setup_errors_.push_back("RGMII: " + error);
  for (auto& station : stations_)
    for (auto& error : station->errors) setup_errors_.push_back(error);
  for (auto& client : clients_)
    for (auto& error : client->errors) setup_errors_.push_back(error);
  for (auto& error : assembler_.errors) setup_errors_.push_back("readout: " + error);
  if (unclaimed_frames_) setup_errors_.push_back(std::to_string(unclaimed_frames_) + " frames for no host");
  if (card_.sram_errors()) setup_errors_.push_back(std::to_string(card_.sram_errors()) +
                                                   " timing, protocol or contention errors at the SRAM model");
  if (card_.flash_errors()) setup_errors_.push_back(std::to_string(card_.flash_errors()) + " errors at the flash model");
  if (card_.mdio_errors()) setup_errors_.push_back(std::to_string(card_.mdio_errors()) + " errors at the MDIO model");
  if (readout_) {
    auto checked = scoreboard.check_readout(now_ + 1);
    setup_errors_.insert(setup_errors_.end(), checked.begin(), checked.end());
    log(now_, "events read out %d, readout datagrams %d, fragments lost %d", scoreboard.events_read_out,
        assembler_.datagrams, assembler_.lost);
  }
  auto errors = setup_errors_;
  auto checked = scoreboard.check(options_.number("no_segment_tap", 0) == 0, now_);
  errors.insert(errors.end(), checked.begin(), checked.end());

  log(now_, "triggers %zu, decisions %d, segments at the tap %d", planned_.size(),
      scoreboard.decisions_received, scoreboard.segments_received);
  for (auto& [name, count] : scoreboard.summary) log(now_, "  %-32s %d", name.c_str(), count);
  size_t shown = std::min<size_t>(errors.size(), 40);
  for (size_t i = 0; i < shown; ++i) log(now_, "error: %s", errors[i].c_str());
  if (errors.size() > shown) log(now_, "%zu more errors", errors.size() - shown);

  if (errors.empty()) {
    std::printf("%s: PASS\n", test.c_str());
    return true;
  }
  std::printf("%s: FAIL %s%s\n", test.c_str(), errors.front().c_str(),
              errors.size() > 1 ? (" (and " + std::to_string(errors.size() - 1) + " more)").c_str() : "");
  return false;
}

// Tests

bool Harness::run(const std::string& test) {
  std::string model_error;
  if (!model_available(model_error)) {
    std::printf("%s: FAIL model library unusable: %s\n", test.c_str(), model_error.c_str());
    return false;
  }

  bool drifting = test == "drift";
  for (int n = 0; n < 4; ++n) {
    LinkTiming timing = random_timing(random_, drifting);
    links_[n] = std::make_unique<LinkDriver>(n, timing, random_());
    log(0, "link %d: %+.1f ppm, lane skew %.0f %.0f %.0f %.0f ps, symbol skew %d %d %d %d%s", n, timing.ppm,
        timing.lane_skew_ps[0], timing.lane_skew_ps[1], timing.lane_skew_ps[2], timing.lane_skew_ps[3],
        timing.lane_symbol_skew[0], timing.lane_symbol_skew[1], timing.lane_symbol_skew[2],
        timing.lane_symbol_skew[3], drifting ? ", drifting" : "");
  }
  FcTiming fc_timing;
  fc_timing.ppm = options_.number("fc_ppm", drifting ? -120 : 30);
  fc_timing.data_phase_ps = options_.number("fc_phase_ps", 5000);
  if (drifting) {
    fc_timing.wander_ps = 2000;
    fc_timing.phase_drift_ps = 800;
  }
  fc_ = std::make_unique<FcDriver>(fc_timing, random_());
  RgmiiTiming phy_timing;
  phy_timing.ppm = options_.number("phy_ppm", 85);
  phy_timing.data_offset_ps = options_.number("phy_offset_ps", 0);
  phy_ = std::make_unique<RgmiiPhy>(phy_timing);
  phy_->on_frame = [this](const Bytes& frame, bool good, Time end) { card_frame(frame, good, end); };
  osc_next_ = 3 * kNs;
  uint32_t first_tag = uint32_t(options_.number("first_tag", 1));
  next_tag_ = first_tag;
  scoreboard.min_segments = int(options_.number("min_segments", 1));
  fe_latency_ = Time(options_.number("fe_latency_us", 1) * kUs);
  Time period = Time(options_.number("period_us", 20) * kUs);
  int count = int(options_.number("events", 12));

  // Record triggers and send each sector's sub-event after it
  fc_->on_sent = [this](const FcMessage& message) {
    if (message.command != kTrigger) return;
    scoreboard.triggered(message.tag, message.end);
    auto found = planned_.find(message.tag);
    if (found == planned_.end()) return;
    const EventPlan& plan = found->second;
    for (int s = 0; s < 4; ++s) {
      SectorPlan& sector = scoreboard.tag(message.tag).sectors[s];
      if (!plan.event.present[s]) {
        sector.expect = Expect::NotSent;
        continue;
      }
      Subevent subevent;
      subevent.tag = message.tag;
      subevent.sector = s;
      subevent.hits = plan.event.hits[s];
      subevent.fault = plan.fault[s];
      subevent.not_before = message.end + fe_latency_;
      if (subevent.fault == Fault::Oversized)
        while (subevent.hits.size() < 1010) subevent.hits.push_back(noise_hit(random_));
      switch (subevent.fault) {
        case Fault::None: sector.expect = Expect::Exact; break;
        case Fault::ShortFrame:
        case Fault::WrongSize:
        case Fault::Oversized:
        case Fault::StartLane: sector.expect = Expect::BadExact; break;
        default: sector.expect = Expect::BadUnknown; break;
      }
      sector.hits = subevent.hits;
      if (subevent.fault == Fault::ShortFrame) sector.hits.resize(sector.hits.size() / 2);
      if (subevent.fault == Fault::Oversized) sector.hits.resize(1000);
      if (held_tags_.count(message.tag)) held_subevents_.push_back(subevent);
      else links_[s]->queue(subevent);
    }
  };
  for (int n = 0; n < 4; ++n)
    links_[n]->on_finished = [this, n](const Subevent& subevent) {
      if (!scoreboard.known(subevent.tag)) return;
      expect_raw(subevent.tag, n, subevent);
      SectorPlan& sector = scoreboard.tag(subevent.tag).sectors[n];
      sector.sent_start = subevent.start;
      sector.sent_end = subevent.end;
      if (subevent.aborted && subevent.start == kNever) {
        sector.expect = Expect::Down;
      } else if (subevent.aborted) {
        sector.expect = Expect::BadUnknown;
        sector.sent_end = now_;
      }
    };
  receiver_.on_decision = [this](const Decision& decision) {
    scoreboard.decision(decision);
    if (!scoreboard.known(decision.tag)) return;
    TagRecord& record = scoreboard.tag(decision.tag);
    for (int s = 0; s < 4; ++s) {
      SectorPlan& sector = record.sectors[s];
      bool good = !((decision.sector_bad | decision.sector_late) >> s & 1);
      if (realign_from_[s] != kNever && realigned_at_[s] == kNever && good && sector.sent_start != kNever &&
          sector.sent_start >= realign_from_[s])
        realigned_at_[s] = sector.sent_start;
    }
    if (accept_reject_) answer(decision);
  };

  log(0, "test %s, seed %llu", test.c_str(), (unsigned long long)options_.number("seed", 1));
  try {
    power_up();
    if (!setup_errors_.empty()) return finish(test);
    Time start = now_ + 2 * kUs;
    std::uniform_int_distribution<int> pick_sector(0, 3);

    if (test == "basic" || test == "drift") {
      auto events = load_cases("tests/cases/short.evt");
      schedule(plans_from(events, std::max<size_t>(count, events.size())), start, period);

    } else if (test == "burst600") {
      auto events = load_cases("tests/cases/burst600.evt");
      schedule(plans_from(events, events.size()), start, period);

    } else if (test == "short_frames" || test == "code_errors" || test == "malformed") {
      auto events = load_cases("tests/cases/short.evt");
      auto plans = plans_from(events, std::max<size_t>(count, 9));
      static const Fault short_faults[] = {Fault::ShortFrame};
      static const Fault code_faults[] = {Fault::CodeError, Fault::DisparityError};
      static const Fault malformed_faults[] = {Fault::WrongSize, Fault::MissingTrailer, Fault::Oversized};
      const Fault* faults = test == "short_frames" ? short_faults : test == "code_errors" ? code_faults : malformed_faults;
      int kinds = test == "short_frames" ? 1 : test == "code_errors" ? 2 : 3;
      int used = 0;
      for (size_t i = 1; i < plans.size(); i += 2) {
        int s = pick_sector(random_);
        if (!plans[i].event.present[s] || plans[i].event.hits[s].empty()) continue;
        plans[i].fault[s] = faults[used++ % kinds];
        log(now_, "event %zu sector %d: %s", i, s, fault_name(plans[i].fault[s]));
      }
      schedule(plans, start, period);

    } else if (test == "stalls") {
      auto events = load_cases("tests/cases/short.evt");
      schedule(plans_from(events, std::max<size_t>(count, 16)), start, period);
      Time stall_from = start + 3 * period;
      Time stall_length = Time(options_.number("stall_us", 150) * kUs);
      at(stall_from, [this, stall_from, stall_length] {
        log(now_, "link 1 stalls for %llu us", (unsigned long long)(stall_length / kUs));
        links_[1]->stall_until(stall_from + stall_length);
      });

    } else if (test == "r1_pattern_reset" || test == "system_reset" || test == "fc_reset") {
      auto events = load_cases("tests/cases/short.evt");
      size_t total = std::max<size_t>(count, 16);
      auto plans = plans_from(events, total);
      Pll pll = test == "r1_pattern_reset" ? kPllPattern : test == "system_reset" ? kPllSystem : kPllFastControl;
      Time reset_from = start + 5 * period + period / 3;
      Time reset_length = Time(options_.number("reset_us", 4) * kUs);
      Time release = reset_from + reset_length;

      // Place a trigger so that it ends as the reset is released, the rest after it
      size_t before = 6;
      std::vector<EventPlan> first(plans.begin(), plans.begin() + before);
      std::vector<EventPlan> rest(plans.begin() + before, plans.end());
      schedule(first, start, period);
      schedule(rest, release - 500 * kNs, period);
      unlock_pll(pll, reset_from, reset_length);
      uint32_t first_cycle_tag = first_tag + uint32_t(before);
      log(now_, "tag %u is meant to end its trigger message as the reset is released", first_cycle_tag);

      if (pll == kPllSystem) {
        // Check BUSY over the reset and keep decisions exact
        at(reset_from + 100 * kNs, [this] {
          if (!busy_) fail_now("BUSY not asserted 100 ns after PLL_UL lost lock");
        });
        at(release - 10 * kNs, [this, reset_from] {
          for (auto& [when, level] : busy_changes_)
            if (when > reset_from + 100 * kNs && !level) fail_now("BUSY released while PLL_UL was unlocked");
        });
        honour_busy_ = false;
        fc_->hold_triggers = false;
        at(release + 50 * kUs, [this, reset_from, release] {
          for (auto& [tag, plan] : planned_) {
            TagRecord& record = scoreboard.tag(tag);
            if (record.trigger_end + 100 * kUs >= reset_from && record.trigger_end <= release + 5 * kUs)
              for (auto& sector : record.sectors) sector.compare_segments = false;
          }
        });
      } else {
        at(release + 2 * kUs, [this, reset_from, release, pll] {
          if (pll == kPllFastControl)
            scoreboard.lost_between(reset_from > 100 * kUs ? reset_from - 100 * kUs : 0, release - 1);
          scoreboard.any_between(reset_from > 100 * kUs ? reset_from - 100 * kUs : 0, release + 2 * kUs);
        });
        honour_busy_ = true;
      }

    } else if (test == "r2_link_reset") {
      auto events = load_cases("tests/cases/burst600.evt");
      // Keep sending for the 1 ms that realignment may take after the clock returns
      size_t total = std::max<size_t>({size_t(count), size_t(8), size_t((1200 * kUs) / period) + 3});
      auto plans = plans_from(events, total);

      // Pick the largest sub-event of the third event
      int link = 0;
      for (int s = 1; s < 4; ++s)
        if (plans[2].event.hits[s].size() > plans[2].event.hits[link].size()) link = s;
      size_t size = plans[2].event.hits[link].size();
      if (size < 400) throw std::runtime_error("third event of the case has no sub-event of 400 hits or more");
      uint32_t victim = first_tag + 2;
      log(now_, "link %d will stop inside the %zu-hit sub-event of tag %u", link, size, victim);
      links_[link]->on_started = [this, link, victim, size](const Subevent& subevent) {
        if (subevent.tag != victim) return;
        Time stop = subevent.start + Time(size / 2) * 25 * kNs;
        links_[link]->stop_clock(stop);
        links_[link]->restart_clock(stop + 2 * kUs);
        link_restarted_window(link, stop + 2 * kUs);
        at(stop, [this, link] { log(now_, "link %d clock stopped", link); });
        at(stop + 2 * kUs, [this, link] { log(now_, "link %d clock running again", link); });
      };
      schedule(plans, start, period);

    } else if (test == "r4_link_clock_stop") {
      auto events = load_cases("tests/cases/short.evt");
      Time down = Time(options_.number("down_us", 200) * kUs);
      size_t total = std::max<size_t>(count, size_t((down + 1100 * kUs) / period));
      schedule(plans_from(events, total), start, period);
      Time stop = start + 3 * period + period / 2;
      links_[2]->stop_clock(stop);
      links_[2]->restart_clock(stop + down);
      link_restarted_window(2, stop + down);
      at(stop, [this] { log(now_, "link 2 clock stopped"); });
      at(stop + down, [this] { log(now_, "link 2 clock running again"); });

      // A sector answers MISSING for every tag whose result it has not posted when its link goes
      // down, so a sub-event that ended shortly before the stop may be reported either way
      at(stop + 1 * kUs, [this, stop] {
        for (auto& [tag, plan] : planned_) {
          SectorPlan& sector = scoreboard.tag(tag).sectors[2];
          if (sector.sent_end != kNever && sector.sent_end <= stop && sector.sent_end + 30 * kUs > stop)
            sector.expect = Expect::Any;
        }
      });

    } else if (test == "r6_tag_burst") {
      auto events = load_cases("tests/cases/short.evt");
      int burst = int(options_.number("burst", 200));
      std::vector<EventPlan> plans;
      for (int i = 0; i < burst; ++i) {
        EventPlan plan;
        plan.event.present = {true, true, true, true};
        plans.push_back(plan);
      }
      honour_busy_ = false;
      fc_->hold_triggers = false;
      accept_reject_ = false;
      scoreboard.result_records_may_drop = true;
      scoreboard.segment_drops_allowed = true;
      schedule(plans, start, 500 * kNs);
      Time quiet = start + Time(burst) * 500 * kNs + 100 * kUs;
      for (auto& link : links_) link->stall_until(quiet);
      log(now_, "%d triggers at 0.5 us, links silent until %.1f us", burst, double(quiet) / kUs);
      schedule(plans_from(events, 6), quiet + 50 * kUs, period);
      at(quiet + 40 * kUs, [this] { accept_reject_ = true; });

    } else if (test == "r11_fc_phase") {
      auto events = load_cases("tests/cases/short.evt");
      int steps = int(options_.number("phase_steps", 8));
      Time settle = Time(options_.number("fc_settle_us", 20) * kUs);
      accept_reject_ = true;
      for (int k = 0; k < steps; ++k) {
        double phase = 625 + k * 10000.0 / steps;
        if (k > 0) {
          log(now_, "fast-control data phase %.0f ps, retraining through a PLL_UR unlock", phase);
          fc_->set_phase(phase);
          Time from = now_ + 1 * kUs;
          unlock_pll(kPllFastControl, from, 2 * kUs);
          run_until(from + 3 * kUs);
          if (!run_until([&] { return !busy_; }, now_ + 300 * kUs)) {
            fail_now("BUSY stayed asserted after the PLL_UR unlock at phase " + std::to_string(int(phase)));
            break;
          }
          run_until(now_ + settle);
        } else {
          log(now_, "fast-control data phase %.0f ps", phase);
          fc_->set_phase(phase);
          run_until(now_ + settle);
        }
        size_t first = planned_.size();
        schedule(plans_from(events, 4), now_ + 1 * kUs, 5 * kUs);
        wait_decisions(30 * kUs);
        int got = 0;
        for (auto& [tag, plan] : planned_)
          if (!scoreboard.tag(tag).decisions.empty()) ++got;
        log(now_, "phase %.0f ps: %d of %zu decisions so far", phase, got, planned_.size());
        (void)first;
      }

    } else if (!run_system(test, start)) {
      std::printf("%s: FAIL no such test\n", test.c_str());
      return false;
    }

    wait_decisions(10 * kUs);
  } catch (const std::exception& error) {
    std::printf("%s: FAIL %s\n", test.c_str(), error.what());
    return false;
  }
  return finish(test);
}

}  // namespace tb
