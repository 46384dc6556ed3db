// Top-level testbench harness

#pragma once

#include <array>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "bench.hpp"
#include "ethernet.hpp"
#include "host.hpp"
#include "readout.hpp"
#include "scoreboard.hpp"

namespace tb {

// Pin-level view of the card under test
struct CardInputs {
  std::array<bool, 4> link_clk{};
  std::array<uint8_t, 4> link_data{};
  bool fc_clk = false;
  bool fc_data = false;
  bool osc_25m = false;
  bool rgmii_rxc = false;
  bool rgmii_rx_ctl = false;
  uint8_t rgmii_rxd = 0;
  std::array<bool, 3> pll_unlock{};   // PLL_LR, PLL_UL, PLL_UR
};

class Card {
 public:
  virtual ~Card() = default;
  virtual Time next_time() = 0;
  virtual void evaluate(Time now, const CardInputs& inputs) = 0;
  virtual bool dec_clk() const = 0;
  virtual bool dec_data() const = 0;
  virtual bool busy() const = 0;
  virtual unsigned led() const = 0;
  virtual bool rgmii_txc() const = 0;
  virtual bool rgmii_tx_ctl() const = 0;
  virtual uint8_t rgmii_txd() const = 0;
  virtual bool phy_reset_n() const = 0;
  virtual bool reload_n() const = 0;
  virtual bool flash_cs_n() const = 0;
  // Counts kept by the SRAM and flash models
  virtual uint32_t sram_errors() const = 0;
  virtual uint32_t flash_errors() const = 0;
  virtual uint32_t flash_writes() const = 0;
  // A card without the MDIO model sees no frame at the pins, which fails the MDIO test
  virtual uint32_t mdio_errors() const { return 0; }
};

enum Pll { kPllPattern = 0, kPllSystem = 1, kPllFastControl = 2 };

class Harness {
 public:
  Harness(Card& card, const Options& options);

  // Run the named test; prints progress and the closing line
  bool run(const std::string& test);
  void segment_word(uint32_t word) { scoreboard.segment_word(word); }
  Time now() const { return now_; }
  // Link receiver taps: the restart pulse, and header 1 at the tag check
  void sequence_restart(int link) { restart_pulses_[link].push_back(now_); }
  void header_check(int link) { header_checks_[link].push_back(now_); }

  Scoreboard scoreboard;

 private:
  using Scenario = std::function<void()>;
  struct EventPlan {
    CaseEvent event;
    std::array<Fault, 4> fault{};
  };

  void step();
  void run_until(Time until);
  bool run_until(const std::function<bool()>& done, Time timeout);
  void at(Time when, std::function<void()> action) { actions_.emplace(when, std::move(action)); }

  void power_up();
  std::vector<CaseEvent> load_cases(const std::string& fallback);
  // Queue triggers for the events from start, one per period
  void schedule(const std::vector<EventPlan>& plans, Time start, Time period);
  void wait_decisions(Time extra);
  bool finish(const std::string& test);
  void fail_now(const std::string& why) { setup_errors_.push_back(why); }
  void unlock_pll(Pll pll, Time from, Time length);
  uint32_t next_tag() { return next_tag_++ & kTagMask; }
  std::vector<EventPlan> plans_from(const std::vector<CaseEvent>& events, size_t count);
  void link_restarted_window(int link, Time restart);
  // Queue the held sub-events of a tag on their links
  void release_subevents(uint32_t tag, Time not_before);

  // Ethernet, registers and flash
  bool run_system(const std::string& test, Time start);
  void card_frame(const Bytes& frame, bool good, Time end);
  void answer(const Decision& decision);
  void start_host(bool with_session = true);
  void sweep_register(const std::string& domain, const std::vector<RegisterOp>& first, uint32_t address);
  bool sweep_around(const std::string& domain, uint32_t address, Time release);
  void readout_events(const std::string& case_file, size_t count, Time period);
  void check_ring_empty(const std::string& when);
  void check_expired(uint32_t expected);
  void check_no_raw_loss();
  void test_register_replay();
  void test_register_errors();
  void test_domain_reset(const std::string& test);
  void test_flash_update();
  RegisterReply transact(RegisterClient& client, const std::vector<RegisterOp>& ops, int retries = 3,
                         Time timeout = 400 * kUs);
  RegisterReply send_and_wait(RegisterClient& client, uint32_t sequence, const std::vector<RegisterOp>& ops,
                              uint32_t session, Time timeout);
  uint32_t read_register(uint32_t address);
  void write_register(uint32_t address, uint32_t value);
  void set_session(RegisterClient& client, uint32_t session);
  void enable_readout();
  void wait_readout(Time limit);
  void expect_raw(uint32_t tag, int sector, const Subevent& subevent);
  bool flash_command(uint32_t code, uint32_t address, Time limit);
  void run_function(const std::string& test);
  void test_register_map();
  void test_mdio();
  void test_mac_rx_errors();
  void test_sram_late_records();
  void test_fc_reset_readout();
  void test_link_marker_error();
  void test_link_clock_stop_status();
  void test_link_clock_stop_record();
  void test_fc_reset_sequence(bool skip_last);
  void test_fc_reset_tag_order(bool silent);
  void test_fc_reset_late_subevent();
  void test_fc_reset_skip(bool late);

  // Counters of the Reset message runs
  struct Counter {
    std::string name;
    uint32_t address;
    uint32_t old_rise;
    uint32_t new_rise;
  };
  std::vector<Counter> sequence_counters(const std::array<uint32_t, 4>& structure_old,
                                         const std::array<uint32_t, 4>& structure_new, uint32_t old_count,
                                         uint32_t new_count);
  std::vector<uint32_t> read_counter_list(const std::vector<Counter>& counters, const char* when);
  void compare_counter_list(const std::vector<Counter>& counters, const std::vector<uint32_t>& from,
                        const std::vector<uint32_t>& to, bool old_sequence, const std::string& span);
  void check_after_sequence(Time reset_end);

  Card& card_;
  Options options_;
  std::mt19937_64 random_;
  Time now_ = 0;
  CardInputs inputs_;
  std::array<std::unique_ptr<LinkDriver>, 4> links_;
  std::unique_ptr<FcDriver> fc_;
  DecisionReceiver receiver_;
  std::multimap<Time, std::function<void()>> actions_;
  Time osc_next_ = 0;
  bool dec_clk_ = false;
  std::unique_ptr<RgmiiPhy> phy_;
  std::vector<std::unique_ptr<Station>> stations_;
  std::vector<std::unique_ptr<RegisterClient>> clients_;
  ReadoutAssembler assembler_;
  uint32_t card_ip_ = 0;
  bool readout_ = false;
  bool txc_ = false;
  bool flash_cs_n_ = true;
  int flash_selects_ = 0;
  Time reload_fell_ = kNever;
  bool reload_high_ = false;
  int unclaimed_frames_ = 0;
  std::mt19937_64 answer_random_{7};
  double accept_percent_ = -1;        // negative: accept when the trigger bit is set
  Time answer_delay_ = 0;
  Time answer_not_before_ = 0;
  Time period_ = 20 * kUs;
  Time cut_frames_from_ = kNever;
  Time cut_frames_until_ = 0;
  Time fc_outage_from_ = kNever;
  Time readout_limit_ = 2000 * kUs;
  std::string plant_;
  std::map<uint32_t, Time> answer_at_;  // tags answered at a fixed time after their trigger
  std::set<uint32_t> never_answer_;
  std::map<uint32_t, bool> answer_override_;  // accept (true) or reject, whatever the decision
  bool busy_ = true;
  bool honour_busy_ = true;
  bool accept_reject_ = true;
  Time fe_latency_ = 1 * kUs;
  uint32_t next_tag_ = 1;
  std::vector<std::string> setup_errors_;
  std::vector<std::pair<Time, bool>> busy_changes_;
  std::map<uint32_t, EventPlan> planned_;
  // Tags whose sub-events wait in held_subevents_ until release_subevents
  std::set<uint32_t> held_tags_;
  std::vector<Subevent> held_subevents_;
  std::array<std::vector<Time>, 4> restart_pulses_;
  std::array<std::vector<Time>, 4> header_checks_;
  // Link windows in which a sector's results may be anything: restart time to the first result seen OK
  std::array<Time, 4> realign_from_{kNever, kNever, kNever, kNever};
  std::array<Time, 4> realigned_at_{kNever, kNever, kNever, kNever};
  std::array<Time, 4> down_from_{kNever, kNever, kNever, kNever};
  std::array<Time, 4> down_until_{kNever, kNever, kNever, kNever};
};

}  // namespace tb
