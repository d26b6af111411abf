// Link cases from the protocol model

#include <cstdio>

#include "tests_common.h"

namespace tb {

namespace {

bool wait_reinit(Session& session, Bench& bench) {
  return session.wait([&] { return !bench.sdram[0]->reinitializing() && !bench.sdram[1]->reinitializing(); },
                      2 * kMilli, "both channels to load their mode registers again");
}

// The STATUS frame that announces a core reset is lost with the bridge contents. The host knows
// only the old count, so everything it sends is dropped, and only the device's answer to those
// frames can tell it the new count.
bool run_lost_reset_status(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C1501);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, false)) return false;
  Host& host = bench.host;
  if (!session.run_reads(session.add_reads(slice(reads, 0, 8)), 8, 10 * kMilli)) return false;
  if (!wait_idle(session, bench)) return false;
  bench.sim.run_for(20 * kMicro);

  // keep the announcement in the bridge
  const int count = host.reset_count();
  const int resets = host.resets_seen();
  const uint64_t received = host.counts().frames_received;
  bench.note("test: host stops reading, PLL lock lost with reset count " + std::to_string(count));
  host.stall_upstream = true;
  bench.drop_lock();
  bench.sim.run_for(5 * kMicro);
  bench.restore_lock();
  if (!session.wait([&] { return bench.bridge.up_words() > 0; }, 1 * kMilli, "the announcement in the bridge"))
    return false;

  // The reload after the reset writes the SDRAM models directly, so it must follow their re-initialization.
  if (!wait_reinit(session, bench)) return false;

  // lose it with the cable
  bench.note("test: pulling the cable with " + std::to_string(bench.bridge.up_words()) +
             " upstream words in the bridge");
  bench.pull_cable();
  bench.sim.run_for(10 * kMicro);
  host.stall_upstream = false;
  bench.plug_cable();
  check(session, host.counts().frames_received == received, "an upstream frame reached the host before the pull");

  // send reads under the old count and wait for the device to answer
  const uint64_t sent = host.counts().frames_sent;
  queue(session, bench, slice(reads, 8, 16));
  if (!session.wait([&] { return host.resets_seen() > resets; }, 400 * kMicro,
                    "the new reset count, with the host sending only frames under the old one"))
    return false;
  std::printf("  new reset count seen after %llu frames sent under the old one\n",
              (unsigned long long)(host.counts().frames_sent - sent));
  check(session, host.reset_count() == ((count + 1) & 0xF),
        "reset count " + std::to_string(host.reset_count()) + " after one reset from " + std::to_string(count));
  if (!session.finish_reads(20 * kMilli)) return false;
  check(session, host.resets_seen() == resets + 1,
        "the host restarted " + std::to_string(host.resets_seen() - resets) + " times, expected 1");
  return session.passed();
}

// A register write runs just before a core reset and its response is lost. The response that
// follows, sent again from the kept one, carries the new count, yet the write ran before the
// reset and the reset has cleared it.
bool run_write_across_reset(const RunOptions& run) {
  Bench bench(bench_options(run));
  Session session(bench);
  plant(bench, run.plant);
  const CaseFiles files = load_case(run, "ci", 0x5C1601);
  const std::vector<TestRead> reads = expected_reads(files.index, files.reads);
  if (!session.bring_up() || !session.load_index(files.index, false)) return false;
  Host& host = bench.host;
  if (!session.run_reads(session.add_reads(slice(reads, 0, 8)), 8, 10 * kMilli)) return false;
  if (!wait_idle(session, bench)) return false;

  // Hold the response in the bridge, which shows that the write ran, then lose it with the cable.
  // Waiting only for the frame to leave the bridge is not enough, because a cable pull also
  // empties the downstream FIFO.
  const uint32_t value = 0x0A5C1602;
  const int count = host.reset_count();
  const int resets = host.resets_seen();
  bench.sim.run_for(20 * kMicro);
  host.stall_upstream = true;
  const int ticket = host.queue_registers({{true, kRegLoadNumber, value}});
  if (!session.wait([&] { return bench.bridge.up_words() >= 7; }, 200 * kMicro, "the response in the bridge"))
    return false;
  bench.note("test: response to the LOAD_NUMBER write held in the bridge, pulling the cable");
  bench.pull_cable();
  host.stall_upstream = false;
  check(session, !host.register_done(ticket), "the response beat the cable pull, case not exercised");

  // reset the core while the cable is out
  bench.sim.run_for(5 * kMicro);
  bench.drop_lock();
  bench.sim.run_for(5 * kMicro);
  bench.restore_lock();
  if (!wait_reinit(session, bench)) return false;
  bench.plug_cable();
  if (!session.wait([&] { return host.register_done(ticket); }, 400 * kMicro, "the response to the write"))
    return false;

  // check the answer and what the reset left
  const std::vector<uint32_t>& values = host.register_values(ticket);
  check(session, values.size() == 1 && values[0] == value, "the response does not echo the write");
  check(session, host.resets_seen() == resets + 1 && host.reset_count() == ((count + 1) & 0xF),
        "the response came before the new reset count, case not exercised");
  std::printf("  write answered under reset count %d, %llu register resends\n", host.reset_count(),
              (unsigned long long)host.counts().register_resends);
  uint32_t load_number = 0;
  if (!session.read(kRegLoadNumber, load_number)) return false;
  check(session, load_number == 0,
        "LOAD_NUMBER reads " + std::to_string(load_number) + " after the reset, so the write ran after it");

  // reload and resubmit as after any reset
  if (!session.run_reads(session.add_reads(slice(reads, 8, 16)), 16, 20 * kMilli)) return false;
  check(session, host.resets_seen() == resets + 1,
        "the host restarted " + std::to_string(host.resets_seen() - resets) + " times, expected 1");
  return session.passed();
}

[[maybe_unused]] const CaseRegistration registrations[] = {
    CaseRegistration({"lost_reset_status", "STATUS of a core reset lost, host learns the count from its own frames",
                      false, false, run_lost_reset_status}),
    CaseRegistration({"write_across_reset", "register write that ran before a core reset, answered after it", false,
                      false, run_write_across_reset}),
};

}  // namespace

}  // namespace tb
