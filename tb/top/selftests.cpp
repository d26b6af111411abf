// Checks of the bench models on scripted pin sequences

#include <algorithm>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "bench.h"
#include "tests.h"

namespace tb {

namespace {

constexpr uint64_t kCycleFs = 8000 * kFemtoPerPico;

// Drives one SDRAM model a cycle at a time, as a controller would
class SdramScript {
 public:
  explicit SdramScript(const SdramTiming& timing = SdramTiming())
      : model_("T", pins_.sdram[0], log_, timing, 3, [this](uint64_t time, std::function<void()> action) {
          pending_.push_back({time, std::move(action)});
        }) {
    log_.quiet = true;
    log_.print_limit = 0;
    idle();
  }

  enum Op { kNop, kActive, kRead, kWrite, kPrecharge, kRefresh, kMode };

  void command(Op op, int bank = 0, uint16_t address = 0) {
    static const uint8_t codes[] = {0b111, 0b011, 0b101, 0b100, 0b010, 0b001, 0b000};
    SdramPins& p = pins_.sdram[0];
    p.cs_n = 0;
    p.ras_n = codes[op] >> 2 & 1;
    p.cas_n = codes[op] >> 1 & 1;
    p.we_n = codes[op] & 1;
    p.ba = uint8_t(bank);
    p.a = address;
    edge();
  }
  void nop(int cycles) {
    for (int i = 0; i < cycles; ++i) command(kNop);
  }
  void drive(uint32_t word) {
    pins_.sdram[0].dq_oe = 1;
    pins_.sdram[0].dq_out = word;
  }
  void release() { pins_.sdram[0].dq_oe = 0; }
  uint32_t bus() const { return pins_.sdram[0].dq_in; }

  void init(uint16_t mode = 0x033) {
    time_ = 200000 * kFemtoPerNano;
    command(kPrecharge, 0, 0x400);
    nop(2);
    command(kRefresh);
    nop(8);
    command(kRefresh);
    nop(8);
    command(kMode, 0, mode);
    nop(1);
  }

  SdramModel& model() { return model_; }
  const Log& log() const { return log_; }
  uint64_t time() const { return time_; }
  void set_time(uint64_t time) { time_ = time; }

 private:
  void idle() {
    SdramPins& p = pins_.sdram[0];
    p.cke = 1;
    p.cs_n = 0;
    p.ras_n = p.cas_n = p.we_n = 1;
    p.dqm = 0;
  }
  // The bus is recorded where a controller on clk_mem, half a cycle on, would sample it.
  void edge() {
    model_.before_edge(time_);
    model_.after_edge(time_);
    std::stable_sort(pending_.begin(), pending_.end(),
                     [](const Pending& a, const Pending& b) { return a.time < b.time; });
    while (!pending_.empty() && pending_.front().time <= time_ + kCycleFs / 2) {
      pending_.front().action();
      pending_.erase(pending_.begin());
    }
    history_.push_back(pins_.sdram[0].dq_in);
    time_ += kCycleFs;
    idle();
  }

 public:
  std::vector<uint32_t> history_;

 private:

  struct Pending {
    uint64_t time;
    std::function<void()> action;
  };
  std::vector<Pending> pending_;
  Log log_;
  Pins pins_;
  SdramModel model_;
  uint64_t time_ = 0;
};

struct SdramRule {
  const char* name;
  const char* expect;  // nullptr: no error allowed
  std::function<void(SdramScript&)> run;
  SdramTiming timing;
};

bool run_sdram_rules(const RunOptions&) {
  using S = SdramScript;
  SdramTiming long_trc;
  long_trc.trc = 12;
  const std::vector<SdramRule> rules = {
      {"legal burst write and read", nullptr,
       [](S& s) {
         s.init();
         s.command(S::kActive, 1, 77);
         s.nop(2);
         for (int beat = 0; beat < 16; ++beat) {
           s.drive(0xA0000000u + uint32_t(beat));
           if (beat == 0) s.command(S::kWrite, 1, 16);
           else if (beat == 8) s.command(S::kWrite, 1, 24);
           else s.nop(1);
         }
         s.release();
         s.nop(2);
         s.command(S::kPrecharge, 1);
         s.nop(2);
         s.command(S::kActive, 1, 77);
         s.nop(2);
         s.command(S::kRead, 1, 16);
         s.nop(7);
         s.command(S::kRead, 1, 24);
         s.nop(12);
         s.command(S::kPrecharge, 1);
         s.nop(3);
       },
       SdramTiming()},
      {"legal refresh cadence for 160 us", nullptr,
       [](S& s) {
         s.init();
         for (int interval = 0; interval < 21; ++interval) {
           s.command(S::kRefresh);
           s.nop(959);
         }
       },
       SdramTiming()},
      {"tRCD", "tRCD", [](S& s) { s.init(); s.command(S::kActive); s.nop(1); s.command(S::kRead); }, SdramTiming()},
      {"tRAS", "tRAS", [](S& s) { s.init(); s.command(S::kActive); s.nop(2); s.command(S::kPrecharge); }, SdramTiming()},
      {"tRP", "tRP",
       [](S& s) { s.init(); s.command(S::kActive); s.nop(5); s.command(S::kPrecharge); s.nop(1); s.command(S::kActive); },
       SdramTiming()},
      {"tRC", "tRC",
       [](S& s) { s.init(); s.command(S::kActive); s.nop(5); s.command(S::kPrecharge); s.nop(2); s.command(S::kActive); },
       long_trc},
      {"tRRD", "tRRD", [](S& s) { s.init(); s.command(S::kActive, 0); s.command(S::kActive, 1); }, SdramTiming()},
      {"tWR", "tWR",
       [](S& s) {
         s.init();
         s.command(S::kActive);
         s.nop(2);
         s.drive(1);
         s.command(S::kWrite);
         s.nop(7);
         s.release();
         s.command(S::kPrecharge);
       },
       SdramTiming()},
      {"tRFC", "tRFC", [](S& s) { s.init(); s.command(S::kRefresh); s.nop(3); s.command(S::kActive); }, SdramTiming()},
      {"tMRD", "tMRD", [](S& s) { s.init(); s.command(S::kMode, 0, 0x033); s.command(S::kActive); }, SdramTiming()},
      {"ACTIVE to an open bank", "which is open",
       [](S& s) { s.init(); s.command(S::kActive); s.nop(8); s.command(S::kActive); }, SdramTiming()},
      {"READ to an idle bank", "which is not open", [](S& s) { s.init(); s.nop(2); s.command(S::kRead, 2); }, SdramTiming()},
      {"AUTO REFRESH with a bank open", "open",
       [](S& s) { s.init(); s.command(S::kActive, 3); s.nop(9); s.command(S::kRefresh); }, SdramTiming()},
      {"burst length 4", "burst length", [](S& s) { s.init(0x032); }, SdramTiming()},
      {"CAS latency 2", "CAS latency 2", [](S& s) { s.init(0x023); }, SdramTiming()},
      {"command in the power-up wait", "power-up", [](S& s) { s.set_time(1000 * kFemtoPerNano); s.command(S::kPrecharge, 0, 0x400); }, SdramTiming()},
      {"ACTIVE before initialization", "before initialization",
       [](S& s) { s.set_time(200000 * kFemtoPerNano); s.command(S::kPrecharge, 0, 0x400); s.nop(3); s.command(S::kActive); },
       SdramTiming()},
      {"refresh overdue", "refresh overdue", [](S& s) { s.init(); s.nop(9000); }, SdramTiming()},
      {"bus contention", "contention",
       [](S& s) {
         s.init();
         s.command(S::kActive);
         s.nop(2);
         s.command(S::kRead);
         s.nop(3);
         s.drive(5);
         s.nop(2);
         s.release();
       },
       SdramTiming()},
      {"write data not driven", "not driven",
       [](S& s) { s.init(); s.command(S::kActive); s.nop(2); s.command(S::kWrite); s.nop(8); }, SdramTiming()},
  };

  bool passed = true;
  for (const SdramRule& rule : rules) {
    SdramScript script(rule.timing);
    rule.run(script);
    const Log& log = script.log();
    bool ok;
    if (!rule.expect) ok = log.errors() == 0;
    else ok = log.errors() > 0 && log.first_error().find(rule.expect) != std::string::npos;
    std::printf("  %-32s %s%s%s\n", rule.name, ok ? "pass" : "FAIL",
                log.errors() ? ", first error: " : "",
                log.errors() ? log.first_error().substr(log.first_error().find("ERROR")).c_str() : "");
    passed = passed && ok;
  }

  // check the written line
  SdramScript script;
  rules[0].run(script);
  const smem::Line line = script.model().peek_line((77u << 7) | (1u << 2) | 1u);
  const std::array<uint32_t, 16> columns = line.columns();
  bool data_ok = true;
  for (int beat = 0; beat < 16; ++beat) data_ok = data_ok && columns[beat] == 0xA0000000u + uint32_t(beat);
  std::printf("  %-32s %s\n", "burst data placement", data_ok ? "pass" : "FAIL");

  // check sixteen read beats in a row
  const std::vector<uint32_t>& bus = script.history_;
  bool read_ok = false;
  for (size_t start = 0; start + 16 <= bus.size() && !read_ok; ++start) {
    read_ok = true;
    for (int beat = 0; beat < 16 && read_ok; ++beat) read_ok = bus[start + beat] == 0xA0000000u + uint32_t(beat);
  }
  std::printf("  %-32s %s\n", "read data on the bus", read_ok ? "pass" : "FAIL");
  return passed && data_ok && read_ok;
}

// Drives the bridge model's FPGA side
class BridgeScript {
 public:
  BridgeScript() : bridge_(pins_, log_, BridgeConfig()) {
    log_.quiet = true;
    log_.print_limit = 0;
    pins_.usb_oe_n = pins_.usb_rd_n = pins_.usb_wr_n = 1;

    // take the bridge out of its power-on reset
    pins_.usb_reset_n = 0;
    edge();
    pins_.usb_reset_n = 1;
    edge();
  }
  void edge() {
    bridge_.before_edge(time_);
    // capture as the FPGA would
    if (!pins_.usb_oe_n && !pins_.usb_rd_n && !pins_.usb_rxf_n) taken_.push_back(pins_.usb_data_in);
    bridge_.after_edge(time_);
    time_ += 10000 * kFemtoPerPico;
  }
  Pins& pins() { return pins_; }
  BridgeModel& bridge() { return bridge_; }
  const Log& log() const { return log_; }
  std::vector<uint32_t> taken_;

 private:
  Log log_;
  Pins pins_;
  BridgeModel bridge_;
  uint64_t time_ = 0;
};

bool run_bridge_rules(const RunOptions&) {
  struct Rule {
    const char* name;
    const char* expect;
    std::function<void(BridgeScript&)> run;
  };
  auto read_words = [](BridgeScript& s, bool same_cycle) {
    for (uint32_t word = 1; word <= 3; ++word) s.bridge().host_write(0x100 + word);
    s.edge();
    s.pins().usb_oe_n = 0;
    if (same_cycle) s.pins().usb_rd_n = 0;
    s.edge();
    s.pins().usb_rd_n = 0;
    for (int i = 0; i < 4; ++i) s.edge();
    s.pins().usb_oe_n = s.pins().usb_rd_n = 1;
  };
  auto write_words = [](BridgeScript& s, uint8_t enables, bool drive) {
    s.pins().usb_data_oe = drive;
    s.pins().usb_be_out = enables;
    for (uint32_t word = 1; word <= 2; ++word) {
      s.pins().usb_data_out = 0x200 + word;
      s.pins().usb_wr_n = 0;
      s.edge();
    }
    s.pins().usb_wr_n = 1;
    s.pins().usb_data_oe = 0;
    s.edge();
  };
  const std::vector<Rule> rules = {
      {"legal read, turnaround and write", nullptr,
       [&](BridgeScript& s) {
         read_words(s, false);
         s.edge();
         s.edge();
         write_words(s, 0xF, true);
       }},
      {"read strobe with the first usb_oe_n cycle", "first cycle", [&](BridgeScript& s) { read_words(s, true); }},
      {"data driven with usb_oe_n low", "usb_oe_n low",
       [&](BridgeScript& s) {
         s.pins().usb_oe_n = 0;
         s.pins().usb_data_oe = 1;
         s.edge();
       }},
      {"no idle cycle after reading", "idle cycle",
       [&](BridgeScript& s) {
         read_words(s, false);
         write_words(s, 0xF, true);
       }},
      {"write strobe without data", "not driven", [&](BridgeScript& s) { write_words(s, 0xF, false); }},
      {"byte enables not all set", "byte enables", [&](BridgeScript& s) { write_words(s, 0x7, true); }},
      {"transfer while the chip is in reset", "in reset",
       [&](BridgeScript& s) {
         s.bridge().forbid_transfers(true);
         write_words(s, 0xF, true);
       }},
  };
  bool passed = true;
  for (const Rule& rule : rules) {
    BridgeScript script;
    rule.run(script);
    const Log& log = script.log();
    bool ok = rule.expect ? log.errors() > 0 && log.first_error().find(rule.expect) != std::string::npos
                          : log.errors() == 0;
    if (!rule.expect) {
      uint32_t word = 0, first = 0, second = 0;
      ok = ok && script.taken_ == std::vector<uint32_t>{0x101, 0x102, 0x103};
      ok = ok && script.bridge().host_read(first) && script.bridge().host_read(second) &&
           !script.bridge().host_read(word) && first == 0x201 && second == 0x202;
    }
    std::printf("  %-40s %s%s%s\n", rule.name, ok ? "pass" : "FAIL", log.errors() ? ", first error: " : "",
                log.errors() ? log.first_error().substr(log.first_error().find("ERROR")).c_str() : "");
    passed = passed && ok;
  }
  return passed;
}

class NullDevice : public Device {
 public:
  std::string name() const override { return "none"; }
  void eval(Pins&, uint64_t) override {}
};

bool run_clock_checks(const RunOptions&) {
  bool passed = true;
  auto report = [&](const char* what, bool ok) {
    std::printf("  %-48s %s\n", what, ok ? "pass" : "FAIL");
    passed = passed && ok;
  };

  // check an exact 4:1 ratio
  {
    NullDevice device;
    Pins pins;
    Sim sim(device, pins);
    sim.set_clock(kOsc, Clock("clk_osc", 40000, 100, 0));
    sim.set_clock(kUsb, Clock("clk_usb", 10000, 100, 0));
    sim.set_clock(kCore, Clock("clk_core", 20000, 100, 0));
    sim.set_clock(kMem, Clock("clk_mem", 8000, 100, 0));
    sim.set_clock(kCapture, Clock("clk_mem_capture", 8000, 100, 3000));
    bool aligned = true;
    uint64_t usb_last = 0;
    sim.on_rising(kUsb, [&] { usb_last = sim.now(); }, nullptr);
    sim.on_rising(kOsc, nullptr, [&] { aligned = aligned && usb_last == sim.now(); });
    sim.run_for(1000 * 1000 * kFemtoPerNano);
    report("4:1 at +100 ppm: clk_osc edges on clk_usb edges", aligned && sim.edges(kOsc) > 24000);
    report("clk_usb at +100 ppm: 99,990 edges in 1 ms",
           sim.edges(kUsb) >= 99989 && sim.edges(kUsb) <= 99991);
    report("clk_mem at +100 ppm: 124,988 edges in 1 ms",
           sim.edges(kMem) >= 124987 && sim.edges(kMem) <= 124989);
  }

  // stop and restart clk_usb
  {
    NullDevice device;
    Pins pins;
    Sim sim(device, pins);
    sim.set_clock(kUsb, Clock("clk_usb", 10000, -100, 0));
    for (ClockId id : {kOsc, kCore, kMem, kCapture}) sim.set_clock(id, Clock("x", 40000, 0, 0));
    sim.run_for(100 * kFemtoPerNano);
    const uint64_t before = sim.edges(kUsb);
    sim.clock(kUsb).stop(sim.now());
    sim.run_for(5000 * kFemtoPerNano);
    const bool quiet = sim.edges(kUsb) == before;
    uint64_t first = 0;
    sim.on_rising(kUsb, [&] {
      if (!first) first = sim.now();
    }, nullptr);
    const uint64_t restart = sim.now();
    sim.clock(kUsb).start(restart);
    sim.run_for(1000 * kFemtoPerNano);
    report("clk_usb stopped: no edges for 5 us", quiet);
    report("clk_usb restarted: edges again within one period",
           first > restart && first <= restart + sim.clock(kUsb).period_fs());
    report("clk_usb at -100 ppm: period 9,999 ps", sim.clock(kUsb).period_fs() == 9999000);
  }
  return passed;
}

}  // namespace

std::vector<TestCase> model_checks() {
  return {
      {"sdram_rules", "SDRAM model on scripted legal and illegal command sequences", true, false, run_sdram_rules},
      {"bridge_rules", "bridge model on scripted legal and illegal strobe sequences", true, false, run_bridge_rules},
      {"clock_checks", "clock scheduler ratios, drift, stop and restart", true, false, run_clock_checks},
  };
}

}  // namespace tb
