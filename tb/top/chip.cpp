// Verilated smem_chip

#include <cstdlib>
#include <memory>
#include <string>

#include <unistd.h>

#include "Vsmem_chip.h"
#include "bench.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace tb {

namespace {

int instances = 0;

class ChipDevice : public Device {
 public:
  explicit ChipDevice(uint64_t seed) : context_(new VerilatedContext) {
    // Every initial value is random, so that a flop without a reset shows up.
    context_->randReset(2);
    context_->randSeed(int(seed & 0x7FFFFFFF));
    top_.reset(new Vsmem_chip(context_.get(), "smem_chip"));
    instance_ = ++instances;
  }

  std::string name() const override { return "smem_chip (Verilator)"; }

  void eval(Pins& p, uint64_t now_fs) override {
    context_->time(now_fs / kFemtoPerPico);
    Vsmem_chip& t = *top_;
    t.clk_osc = p.clk_osc;
    t.clk_core = p.clk_core;
    t.clk_mem = p.clk_mem;
    t.clk_mem_capture = p.clk_mem_capture;
    t.clk_usb = p.clk_usb;
    t.pll_locked = p.pll_locked;
    t.button_reset_n = p.button_reset_n;
    t.sdram_a_dq_in = p.sdram[0].dq_in;
    t.sdram_b_dq_in = p.sdram[1].dq_in;
    t.usb_data_in = p.usb_data_in;
    t.usb_be_in = p.usb_be_in;
    t.usb_rxf_n = p.usb_rxf_n;
    t.usb_txe_n = p.usb_txe_n;

    t.eval();

    p.led = t.led;
    SdramPins& a = p.sdram[0];
    a.cke = t.sdram_a_cke;
    a.cs_n = t.sdram_a_cs_n;
    a.ras_n = t.sdram_a_ras_n;
    a.cas_n = t.sdram_a_cas_n;
    a.we_n = t.sdram_a_we_n;
    a.ba = t.sdram_a_ba;
    a.a = t.sdram_a_a;
    a.dqm = t.sdram_a_dqm;
    a.dq_out = t.sdram_a_dq_out;
    a.dq_oe = t.sdram_a_dq_oe;
    SdramPins& b = p.sdram[1];
    b.cke = t.sdram_b_cke;
    b.cs_n = t.sdram_b_cs_n;
    b.ras_n = t.sdram_b_ras_n;
    b.cas_n = t.sdram_b_cas_n;
    b.we_n = t.sdram_b_we_n;
    b.ba = t.sdram_b_ba;
    b.a = t.sdram_b_a;
    b.dqm = t.sdram_b_dqm;
    b.dq_out = t.sdram_b_dq_out;
    b.dq_oe = t.sdram_b_dq_oe;
    p.usb_data_out = t.usb_data_out;
    p.usb_data_oe = t.usb_data_oe;
    p.usb_be_out = t.usb_be_out;
    p.usb_rd_n = t.usb_rd_n;
    p.usb_oe_n = t.usb_oe_n;
    p.usb_wr_n = t.usb_wr_n;
    p.usb_reset_n = t.usb_reset_n;
  }

  void finish() override {
    top_->final();
#if VM_COVERAGE
    if (const char* folder = std::getenv("TB_COVERAGE_DIR"))
      context_->coveragep()->write((std::string(folder) + "/coverage_" + std::to_string(getpid()) + "_" +
                                    std::to_string(instance_) + ".dat").c_str());
#endif
  }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vsmem_chip> top_;
  int instance_ = 0;
};

}  // namespace

std::unique_ptr<Device> make_chip_device(uint64_t seed) { return std::make_unique<ChipDevice>(seed); }

bool chip_available() { return true; }

}  // namespace tb
