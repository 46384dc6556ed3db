// Top-level testbench on the Verilated card

#include <cstdio>
#include <memory>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "harness.hpp"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace {

class VerilatedCard : public tb::Card {
 public:
  explicit VerilatedCard(VerilatedContext* context) : context_(context), top_(new Vtb_top(context)) {}
  ~VerilatedCard() override { top_->final(); }

  tb::Time next_time() override {
    return top_->eventsPending() ? tb::Time(top_->nextTimeSlot()) : tb::kNever;
  }

  void evaluate(tb::Time now, const tb::CardInputs& in) override {
    context_->time(now);
    uint8_t clocks = 0;
    uint16_t data = 0;
    for (int n = 0; n < 4; ++n) {
      clocks |= uint8_t(in.link_clk[n]) << n;
      data |= uint16_t(in.link_data[n] & 0xF) << (4 * n);
    }
    top_->link_clk = clocks;
    top_->link_data = data;
    top_->fc_clk = in.fc_clk;
    top_->fc_data = in.fc_data;
    top_->osc_25m = in.osc_25m;
    top_->rgmii_rxc = in.rgmii_rxc;
    top_->rgmii_rx_ctl = in.rgmii_rx_ctl;
    top_->rgmii_rxd = in.rgmii_rxd & 0xF;
    top_->pll_unlock = uint8_t(in.pll_unlock[0] | in.pll_unlock[1] << 1 | in.pll_unlock[2] << 2);
    top_->eval();
  }

  bool dec_clk() const override { return top_->dec_clk; }
  bool dec_data() const override { return top_->dec_data; }
  bool busy() const override { return top_->busy; }
  unsigned led() const override { return top_->led; }
  bool rgmii_txc() const override { return top_->rgmii_txc; }
  bool rgmii_tx_ctl() const override { return top_->rgmii_tx_ctl; }
  uint8_t rgmii_txd() const override { return top_->rgmii_txd; }
  bool phy_reset_n() const override { return top_->phy_reset_n; }
  bool reload_n() const override { return top_->reload_n; }
  bool flash_cs_n() const override { return top_->flash_cs_n; }
  uint32_t sram_errors() const override { return top_->sram_errors; }
  uint32_t flash_errors() const override { return top_->flash_errors; }
  uint32_t flash_writes() const override { return top_->flash_writes; }
  uint32_t mdio_errors() const override { return top_->mdio_errors; }

 private:
  VerilatedContext* context_;
  std::unique_ptr<Vtb_top> top_;
};

tb::Harness* harness = nullptr;

}  // namespace

void tb_segment_word(uint32_t word) {
  if (harness) harness->segment_word(word);
}

void tb_sequence_restart(int link) {
  if (harness) harness->sequence_restart(link);
}

void tb_header_check(int link) {
  if (harness) harness->header_check(link);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  tb::Options options;
  options.parse(argc, argv);
  std::string test = options.text("test", "basic");

  VerilatedCard card(context.get());
  tb::Harness bench(card, options);
  harness = &bench;
  bool passed = bench.run(test);
  harness = nullptr;

  // Write coverage whether or not the test passed
#if VM_COVERAGE
  context->coveragep()->write();
  std::printf("coverage written to %s\n", context->coverageFilename().c_str());
#endif
  return passed ? 0 : 1;
}
