// Top-level testbench

#include "bench.h"

namespace ssa::tb::top {

// A repeat of the last request is answered from the cache and a late copy of
// an older one is dropped, so neither reaches the registers again. Channel 3
// is retuned by hand for this and runs from then on.
void replay_checks(Bench& bench, const ChannelSetup& c) {
    host::Client& client = bench.client();
    const uint32_t base = kChannelBase + 32 * uint32_t(c.channel);
    bench.set_averages(c.channel, c.averages);
    const uint32_t settings_sequence = client.next_sequence();
    bench.write(base + kOffset, {model::offset_word(c.frequency), mode_word(c), uint32_t(c.averages)});
    auto retune = bench.transact(client.write(base + kRetune, {1}));

    // the RETUNE again with its own sequence number
    host::RequestHeader header = client.last_header();
    auto again = bench.transact(client.raw(header, {1}));
    if (again && planted("cached_reply") && !again->payload.empty()) again->payload.back() ^= 1;
    bench.check(retune && again && again->payload == retune->payload,
                "a repeated RETUNE is answered with the cached reply");
    const uint32_t tuning = bench.read_one(base + kState) & 0xFF;
    const uint32_t last_sequence = client.last_header().sequence;

    // a late copy of the settings WRITE, with other data
    header.sequence = settings_sequence;
    header.address = base + kAverages;
    header.count = 1;
    auto dropped = bench.transact(client.raw(header, {5}), 300 * kUs, 1);
    bench.check(!dropped, "a late copy of an older request gets no reply");

    // carry on after the last executed sequence number
    header.sequence = last_sequence;
    client.raw(header, {});
    const uint32_t averages = bench.read_one(base + kAverages);
    const uint32_t tuning_after = bench.read_one(base + kState) & 0xFF;
    bench.check(tuning == 1 && tuning_after == 1 && averages == uint32_t(c.averages),
                "neither the repeat nor the late copy was executed (tuning " + std::to_string(tuning_after) +
                    ", AVERAGES " + std::to_string(averages) + ")");
}

// Record 1,024 raw words and find them among the words sent.
void capture_check(Bench& bench) {
    uint32_t status = 0;
    const auto lanes = bench.read(kReceiverBase + kAlignment, 6, &status);
    if (status == 0 && lanes.size() == 6) {
        bench.say("receiver alignment 0x%05x, taps and edges of lanes 0 to 3: 0x%04x 0x%04x 0x%04x 0x%04x",
                  lanes[0], lanes[1] & 0x7FFF, lanes[2] & 0x7FFF, lanes[3] & 0x7FFF, lanes[4] & 0x7FFF);
    }
    bench.check(bench.write(kReceiverBase + kCapture, {1}) == 0, "raw capture started");
    bench.run_for(25 * kUs);
    const uint32_t capture = bench.read_one(kReceiverBase + kCapture, &status);
    bench.check(status == 0 && (capture & 3) == 2 && ((capture >> 16) & 0x7FF) == 1024,
                "raw capture done with 1,024 words");
    std::vector<uint32_t> words;
    for (int block = 0; block < 4; ++block) {
        const auto part = bench.read(kReceiverBase + kCaptureData + 256 * uint32_t(block), 256, &status);
        words.insert(words.end(), part.begin(), part.end());
    }
    bool found = false;
    const auto& history = bench.front().history();
    for (size_t start = 0; words.size() == 1024 && start + 1024 <= history.size() && !found; ++start) {
        if (history[start].word != words[0]) continue;
        found = true;
        for (size_t k = 1; k < 1024 && found; ++k) found = history[start + k].word == words[k];
    }
    bench.check(found, "the 1,024 captured words are 1,024 consecutive words sent");
}

// Run a short search over three candidates and compare the spur list with the
// model's discrimination of the same averages.
void search_phase(Bench& bench) {
    const std::vector<ChannelSetup> candidates = {
        {0, 4.1e6, 0, 8, true, 1}, {0, 2.9e6, 0, 10, true, 1}, {0, 1.2e6, 0, 10, true, 1}};
    uint32_t status = 0;
    bench.check(bench.read_one(kSchedulerBase + kSpurCount, &status) == 0 && status == 0,
                "SPUR_COUNT zero, channels tuned by hand add no records");

    // settings, then the list through the staging registers
    model::DiscriminationSettings settings;
    settings.repeats = 2;
    bool good = bench.write(kSchedulerBase + kRepeats, {uint32_t(settings.repeats)}) == 0;
    good &= bench.write(kSchedulerBase + kAveragesAll, {1}) == 0;
    for (size_t k = 0; k < candidates.size(); ++k) {
        const ChannelSetup& c = candidates[k];
        good &= bench.write(kSchedulerBase + kCandidateIndex,
                            {uint32_t(k), model::offset_word(c.frequency), uint32_t(c.decimation | c.gain << 4), 1}) ==
                0;
    }
    good &= bench.write(kSchedulerBase + kCandidateCount, {uint32_t(candidates.size())}) == 0;
    bench.check(good, "REPEATS 2, AVERAGES 1 and three candidates committed");
    for (int c = 0; c < 8; ++c) bench.set_averages(c, 1);
    bench.scoreboard().set_search(true, settings);
    bench.check(bench.write(kSchedulerBase + kSearchControl, {1}) == 0, "search started");
    bench.run_for(20 * kUs);
    const auto status_word = bench.read(0x000002, 1, &status);
    bench.check(!status_word.empty() && (status_word[0] & 0x10), "STATUS shows the search running");
    bench.check((bench.top().led & 4) != 0, "led[2] shows the search running");

    // every candidate takes K = 2 averages of one frame
    bench.run_until(
        [&] {
            bench.run_for(500 * kUs);
            uint32_t s1 = 0, s2 = 0;
            const uint32_t progress = bench.read_one(kSchedulerBase + kProgress, &s1);
            const uint32_t control = bench.read_one(kSchedulerBase + kSearchControl, &s2);
            return progress == candidates.size() && !(control & 2);
        },
        14 * kMs, "three candidates visited");
    bench.run_for(300 * kUs);

    // the spur list against the model, in the order of release
    const auto& expected = bench.scoreboard().records();
    const uint32_t count = bench.read_one(kSchedulerBase + kSpurCount, &status);
    bench.say("spur list: %u records, model %zu", count, expected.size());
    bench.check(status == 0 && count == expected.size() && count > 0, "SPUR_COUNT equals the model's record count");
    int differ = 0;
    for (uint32_t r = 0; r < count && r < expected.size(); ++r) {
        const auto words = bench.read(kSpurList + 8 * r, 8, &status);
        const model::SpurRecord& m = expected[r];
        int candidate = -1;
        for (size_t k = 0; k < candidates.size(); ++k) {
            if (model::offset_word(candidates[k].frequency) == m.offset) candidate = int(k);
        }
        const uint32_t want[8] = {
            uint32_t(m.channel) | uint32_t(m.decimation) << 4 | uint32_t(m.tuning) << 8 | uint32_t(m.bin) << 16,
            m.offset,
            uint32_t(m.peak),
            uint32_t(m.floor),
            uint32_t(m.peak >> 32) | uint32_t(m.floor >> 32) << 4 | uint32_t(m.average) << 16,
            uint32_t(m.first_index),
            uint32_t(m.first_index >> 32),
            uint32_t(candidate)};
        const bool same = status == 0 && words.size() == 8 && std::equal(words.begin(), words.end(), want);
        differ += !same;
        bench.say("record %u: channel %d bin %d average %d candidate %d%s", r, m.channel, m.bin, m.average, candidate,
                  same ? "" : ", differs from the model");
    }
    bench.check(differ == 0, "every spur record equals the model's, word for word");

    // visited flags, and spur found where the model released records
    int flags_wrong = 0;
    for (size_t k = 0; k < candidates.size(); ++k) {
        bool found = false;
        for (const auto& m : expected) found |= m.offset == model::offset_word(candidates[k].frequency);
        const uint32_t flags = bench.read_one(kCandidateList + 4 * uint32_t(k) + 2, &status);
        flags_wrong += status != 0 || (flags & 0xF) != (1u | uint32_t(found) << 1);
    }
    bench.check(flags_wrong == 0, "candidate flags: visited, spur found as the model, not overloaded, not held");
    bench.check(bench.write(kSchedulerBase + kSearchControl, {0}) == 0, "search stopped");
    bench.scoreboard().set_search(false, settings);
}

void short_run(Bench& bench) {
    const ChannelSetup ch0{0, 1.2e6, 0, 10, true, 2};
    const ChannelSetup ch1{1, 2.3e6, 1, 11, true, 1};
    const ChannelSetup ch3{3, 4.1e6, 0, 8, true, 1};
    if (!start(bench)) return;

    bench.say("phase: retune channel 0 (D = 64, N = 2), channel 1 (D = 128, N = 1) and channel 3 (D = 64, N = 1)");
    configure(bench, ch0);
    configure(bench, ch1);
    replay_checks(bench, ch3);
    uint32_t status = 0;
    const auto state0 = bench.read(kChannelBase + kState, 4, &status);
    bench.check(status == 0 && state0.size() == 4 && (state0[0] & 0xFF) == 1 &&
                    state0[1] == model::offset_word(ch0.frequency) && state0[2] == mode_word(ch0) &&
                    state0[3] == 0x3FF,
                "channel 0 STATE tuning 1, CURRENT_OFFSET, CURRENT_MODE, CANDIDATE 0x3FF");
    bench.run_until([&] { return bench.scoreboard().first_sample(0) && bench.scoreboard().first_sample(1); },
                    1 * kMs, "both retunes reaching the channels");

    // one bad word in output sample 9,000 of channel 0: frames 3 and 4
    const uint64_t k0 = *bench.scoreboard().first_sample(0);
    const uint64_t bad_index = k0 + uint64_t(65 + 9000) * 64 - 1;
    const uint64_t bad_slot = bench.scoreboard().slot_of(bad_index);
    bench.front().corrupt(bad_slot);
    if (planted("second_bad_word")) bench.front().corrupt(bad_slot + 1);
    bench.say("phase: bad word planted at slot %llu (index %llu), in frames 3 and 4 of channel 0",
              (unsigned long long)bad_slot, (unsigned long long)bad_index);

    bench.say("phase: first averages");
    wait_completions(bench, 0, 1, 12 * kMs, "channel 0 first average");

    bench.say("phase: hold and read channel 0 during averaging passes");
    read_held(bench, ch0, true);
    status = bench.write(kAveragingBase + 16 * 2 + kControl, {1});
    bench.check(status == 1, "hold on channel 2 with no complete average ends with a bus error");

    wait_completions(bench, 1, 1, 6 * kMs, "channel 1 first average");

    bench.say("phase: the bad word voids channel 0's second average, the next one matches");
    const int voids_before = bench.scoreboard().voided(0);
    wait_completions(bench, 0, 2, 16 * kMs, "channel 0 average after the bad word");
    bench.check(bench.scoreboard().voided(0) > voids_before || bench.scoreboard().voided(0) > 0,
                "channel 0 average containing the bad word voided (" +
                    std::to_string(bench.scoreboard().voided(0)) + " voids)");
    bench.check(bench.scoreboard().errors_flagged() == 1, "exactly one sample flagged in error");
    const uint32_t counts0 = bench.read_one(kAveragingBase + kCounts, &status);
    bench.say("channel 0 COUNTS: %u completed, %u voided", counts0 & 0xFFFF, counts0 >> 16);
    bench.check(status == 0 && (counts0 & 0xFFFF) == uint32_t(bench.scoreboard().completed(0)) &&
                    (counts0 >> 16) == uint32_t(bench.scoreboard().voided(0)),
                "channel 0 COUNTS agree with the averaging unit's events");

    // stop while channel 0 has an average in progress
    bench.say("phase: wait for an average in progress on channel 0");
    bench.run_until(
        [&] {
            bench.run_for(200 * kUs);
            uint32_t s = 0;
            return (bench.read_one(kAveragingBase + kControl, &s) & 4) != 0;
        },
        8 * kMs, "an average in progress on channel 0");
    bench.run_for(300 * kUs);

    // calibrate the host's delay to its bus access
    const size_t before = bench.accesses().size();
    const double sent = bench.now();
    bench.read_one(kReceiverBase + kReceiverStatus, &status);
    double latency = 20 * kUs;
    for (size_t k = before; k < bench.accesses().size(); ++k) {
        if (bench.accesses()[k].address == kReceiverBase + kReceiverStatus) latency = bench.accesses()[k].time - sent;
    }
    bench.say("host request to bus access: %.2f us", latency * 1e-6);

    // stop 20 us into a frame read by the FFT, which takes about 45 us
    bench.say("phase: front-end clock stopped for 30 us while the FFT reads a frame");
    bench.run_until([&] { return bench.fft_reading() == 0; }, 1 * kMs, "the FFT between frames");
    bench.run_until([&] { return bench.fft_reading() != 0; }, 6 * kMs, "the FFT reading a frame");
    const uint8_t epoch_before = bench.epoch();
    const size_t faults_before = bench.faults().size();
    const double planned = bench.now() + 20 * kUs;
    bench.front().stop(planned, 30 * kUs);

    // an access that reaches the bridge just after the stop, before detection
    bench.run_until([&] { return bench.now() >= planned + 0.3 * kUs - latency; }, 30 * kUs, "time to send");
    const size_t stopped_before = bench.accesses().size();
    bench.read_one(kReceiverBase + kReceiverStatus, &status);
    const double stop_time = bench.front().stop_time();
    double access_time = 0;
    for (size_t k = stopped_before; k < bench.accesses().size(); ++k) {
        if (bench.accesses()[k].address == kReceiverBase + kReceiverStatus) access_time = bench.accesses()[k].time;
    }
    bench.say("clock stopped at %.3f us, sample-domain read reached the bus %.2f us after the stop",
              stop_time * 1e-6, (access_time - stop_time) * 1e-6);
    char mask[8];
    std::snprintf(mask, sizeof mask, "0x%02x", unsigned(bench.fft_reading_at_stop()));
    bench.check(bench.fft_reading_at_stop() != 0,
                std::string("the FFT was reading a frame (channels ") + mask + ") when the clock stopped");
    bench.check(access_time > stop_time && access_time < stop_time + 1 * kUs,
                "sample-domain read reached the bus after the stop and before its detection");
    bench.check(status == 1, "sample-domain read while the clock is stopped ends with a bus error status");
    bench.check(bench.faults().size() == faults_before + 1 && bench.faults().back() > stop_time &&
                    bench.faults().back() - stop_time < 10 * kUs,
                "lost clock detected within 10 us (" +
                    std::to_string(bench.faults().empty() ? -1.0 : (bench.faults().back() - stop_time) * 1e-6) +
                    " us)");
    bench.check(bench.epoch() == uint8_t(epoch_before + 1), "fault epoch raised by one");
    bench.check((bench.top().led & 8) != 0, "fault LED lit");
    bench.check(bench.sample_in_reset() && bench.core_half_in_reset(), "sample domain and core halves in reset");
    bench.read_one(kReceiverBase + kReceiverStatus, &status);
    bench.check(status == 1, "sample-domain read during the reset ends with a bus error status");

    // recovery, with a bus access in the first cycle the crossing is open
    bench.arm_first_cycle_access(kReceiverBase + kReceiverStatus);
    bench.run_until([&] { return bench.first_cycle_access_done(); }, 200 * kUs, "recovery from the stop");
    bench.check(bench.first_cycle_access_on_time(),
                "register access taken by the bridge in the first cycle after the sample reset ended");
    bench.check(!bench.first_cycle_access_error(), "that access completes without error");

    bench.say("phase: recovery, new tuning without host action");
    bench.run_until([&] { return bench.scoreboard().tuning(0) == 2 && bench.scoreboard().tuning(1) == 2; },
                    1 * kMs, "both channels retuned with tuning 2");
    const double restart = bench.now();
    const int matched0 = bench.scoreboard().matched(0);
    const int matched1 = bench.scoreboard().matched(1);
    wait_completions(bench, 0, matched0 + 1, 12 * kMs, "channel 0 average after the recovery");
    wait_completions(bench, 1, matched1 + 1, 14 * kMs, "channel 1 average after the recovery");
    const auto& losses = bench.scoreboard().losses();
    const size_t kept = losses.empty() ? 0 : losses.back().kept.size();
    const double detected = bench.faults().empty() ? stop_time : bench.faults().back();
    int late = 0;
    for (const auto& e : bench.average_events()) late += e.done && e.time > detected && e.time < restart;
    bench.check(size_t(late) == kept && bench.scoreboard().stale_completions() == 0,
                "averages completed after the detection: " + std::to_string(late) + ", the loss rule keeps " +
                    std::to_string(kept));
    int voids = 0;
    for (const auto& e : bench.average_events()) voids += !e.done && e.time > stop_time && e.time < restart;
    bench.check(voids >= 1, "the average in progress at the loss was voided (" + std::to_string(voids) + ")");

    // a sample reset from the host, handled as a lock loss
    bench.say("phase: RESYNC in mid-traffic, a register access in the first cycle after it");
    const uint8_t epoch_resync = bench.epoch();
    const int matched_resync = bench.scoreboard().matched(0);
    bench.arm_first_cycle_access(kReceiverBase + kReceiverStatus);
    bench.check(bench.write(kReceiverBase + kResync, {1}) == 0, "RESYNC written");
    bench.run_until([&] { return bench.first_cycle_access_done(); }, 50 * kUs, "recovery from the resync");
    bench.check(bench.first_cycle_access_on_time(),
                "register access taken by the bridge in the first cycle after the resync ended");
    bench.check(!bench.first_cycle_access_error(), "that access completes without error");
    bench.check(bench.epoch() == uint8_t(epoch_resync + 1), "fault epoch raised by the resync");
    bench.run_until([&] { return bench.scoreboard().tuning(0) == 3 && bench.scoreboard().tuning(3) == 3; },
                    1 * kMs, "channels retuned with tuning 3");
    wait_completions(bench, 0, matched_resync + 1, 12 * kMs, "channel 0 average after the resync");

    bench.say("phase: status after the run");
    const auto global = bench.read(0x000002, 2, &status);
    const uint32_t overruns = bench.read_one(0x000005, &status);
    const uint32_t faults = bench.read_one(kReceiverBase + kFaults, &status);
    if (global.size() == 2) {
        bench.say("STATUS 0x%x EPOCH %u OVERRUNS %u receiver FAULTS 0x%08x", global[0], global[1], overruns, faults);
        bench.check((global[0] & 0xF) == 0xF, "STATUS back to normal");
        bench.check(global[1] == bench.epoch() && global[1] == 2, "EPOCH 2");
        bench.check(faults == 0x00010001, "receiver FAULTS: one clock loss, one lock loss or resync");
        bench.check(overruns == 0, "OVERRUNS zero");
    }
    const auto state = bench.read(kChannelBase + 32 + kState, 1, &status);
    bench.check(status == 0 && !state.empty() && (state[0] & 0xFF) == 3, "channel 1 STATE shows tuning 3");

    // the latest complete average of channel 1 is still the one of tuning 2
    read_held(bench, ch1, false);

    bench.say("phase: search over three candidates");
    search_phase(bench);
}

// recovery burst group
void burst_cases(Bench& bench);

// lost clocks swept over the frames of four channels
void loss_cases(Bench& bench);

// decisions formed a cycle ahead, with a loss and a retune swept around them
void cancel_cases(Bench& bench);

// SRAM test groups, quick cases and full-march cases
void sram_cases(Bench& bench, bool faults_only);
void sram_full_cases(Bench& bench);

// a client on a local UDP socket, with a PHY model at an MDIO address (-1 for none)
void bridge_run(Bench& bench, int port, int phy_address);

// A case that forces abandoned averages declares how many, and every run
// ends with exactly that many in the discrimination unit's count.
int declared_abandoned = 0;

void declare_abandoned(int count) { declared_abandoned += count; }

}  // namespace ssa::tb::top

using namespace ssa::tb::top;

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int k = 1; k < argc; ++k) {
        if (!std::strcmp(argv[k], "--long")) options.long_run = true, options.mode = "long";
        else if (!std::strcmp(argv[k], "--cases") && k + 1 < argc) options.mode = argv[++k];
        else if (!std::strcmp(argv[k], "--length") && k + 1 < argc) options.long_ms = std::atof(argv[++k]);
        else if (!std::strcmp(argv[k], "--seed") && k + 1 < argc) options.seed = std::strtoull(argv[++k], nullptr, 0);
        else if (!std::strcmp(argv[k], "--bridge") && k + 1 < argc) options.mode = "bridge", options.bridge_port = std::atoi(argv[++k]);
        else if (!std::strcmp(argv[k], "--phy") && k + 1 < argc) options.phy_address = std::atoi(argv[++k]);
    }

    std::printf("top: %s run, seed %llu\n", options.mode.c_str(), (unsigned long long)options.seed);
    {
        Bench bench(options);

        // report the start of the registers without a reset
        VerilatedContext* requested = Verilated::defaultContextp();
        VerilatedContext* model = bench.top().contextp();
        const char* const starts[] = {"zeros", "ones", "random"};
        const int state = model->randReset();
        std::printf("top: registers without a reset start at %s%s\n", state >= 0 && state <= 2 ? starts[state] : "?",
                    state == 2 ? (", seed " + std::to_string(model->randSeed())).c_str() : "");
        if (*requested->commandArgsPlusMatch("verilator+rand+reset+")) {
            bench.check(state == requested->randReset() && model->randSeed() == requested->randSeed(),
                        "the start state of the plusargs reached the model");

            // A reset that is high from the start gives Verilator no edge, so the
            // receiver's lock flag keeps its start value until the first
            // clk_sample edge. Wait for that edge before the start looks at it.
            bench.run_until([&] { return bench.sample_in_reset() && !bench.sample_locked(); }, 1 * kUs,
                            "sample domain in reset after the start");
        }

        if (options.mode == "long") long_run(bench);
        else if (options.mode == "resets") reset_cases(bench);
        else if (options.mode == "stops") stop_cases(bench);
        else if (options.mode == "traces") trace_cases(bench);
        else if (options.mode == "bus") bus_cases(bench);
        else if (options.mode == "search") search_cases(bench);
        else if (options.mode == "burst") burst_cases(bench);
        else if (options.mode == "cancel") cancel_cases(bench);
        else if (options.mode == "loss") loss_cases(bench);
        else if (options.mode == "sram") sram_cases(bench, false);
        else if (options.mode == "sram-faults") sram_cases(bench, true);
        else if (options.mode == "sram-full") sram_full_cases(bench);
        else if (options.mode == "short") short_run(bench);
        else if (options.mode == "bridge") bridge_run(bench, options.bridge_port, options.phy_address);
        else bench.check(false, "known run mode " + options.mode);

        // checks over the whole run, once the writes in flight have landed
        bench.say("phase: checks over the whole run");
        bench.run_for(1 * kUs);
        bench.scoreboard().flush(bench.now());
        const double end = bench.now();
        const bool time_excuse = planted("time_excuse");
        bench.check(bench.scoreboard().missing(end - 1.5 * kMs, time_excuse ? bench.faults() : std::vector<double>(),
                                               1.5 * kMs) == 0,
                    "every average the model completed more than 1.5 ms before the end reached the tap, except "
                    "those dropped by retunes and, " +
                        std::string(time_excuse ? "by time, near " : "by rule, by ") +
                        std::to_string(bench.scoreboard().losses().size()) + " lost clocks and core resets");
        bench.check(bench.scoreboard().completed_after_drop() == 0,
                    "no average that a lost clock or core reset dropped completed");
        bench.check(bench.scoreboard().sample_mismatches() == 0,
                    std::to_string(bench.scoreboard().samples_compared()) +
                        " receiver samples equal to the model receiver");
        bench.check(bench.ready_in_reset() == 0, "no ring offered a frame while its core half was in reset");
        bench.check(bench.sram().errors() == 0,
                    "SRAM model: " + std::to_string(bench.sram().reads()) + " reads, " +
                        std::to_string(bench.sram().writes()) + " writes, no timing or contention error");
        for (const auto& m : bench.sram().messages()) bench.say("sram: %s", m.c_str());
        bench.check(bench.scoreboard().early_completions() == 0,
                    "every average completed after the last write of its final pass landed in the SRAM (" +
                        std::to_string(bench.scoreboard().early_completions()) + " completed up to " +
                        std::to_string(int(std::ceil(bench.scoreboard().latest_landing() / 11111.1))) +
                        " cycles before it)");
        bench.check(bench.scoreboard().spare_writes() == 0,
                    "no SRAM write to a spare buffer or address bit (" +
                        std::to_string(bench.scoreboard().spare_writes()) + ")");
        bench.say("%d averages, %llu bins compared word for word from the tap, %d average and %d max-hold traces "
                  "compared in the SRAM",
                  bench.scoreboard().averages_compared(), (unsigned long long)bench.scoreboard().bins_compared(),
                  bench.scoreboard().average_traces_compared(), bench.scoreboard().max_traces_compared());
        bench.check(bench.scoreboard().averages_compared() > 0, "at least one average compared");
        bench.check(bench.scoreboard().max_traces_compared() == bench.scoreboard().averages_compared(),
                    "both traces in the SRAM compared for every average compared from the tap");

        // read the abandoned count through its probe
        const int abandoned = bench.top().rootp->ssa_top__DOT__u_disc__DOT__abandoned;
        bench.check(abandoned == declared_abandoned,
                    std::to_string(abandoned) + " averages abandoned by the discrimination unit, " +
                        std::to_string(declared_abandoned) + " forced by the cases");
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
