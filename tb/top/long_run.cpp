// Top-level long run

#include "bench.h"

#include <array>
#include <set>

namespace ssa::tb::top {

namespace {

constexpr int kFramesPerAverage = 16;
constexpr int kAveragesPerCandidate = 3;
constexpr int kRingDepth = 6144;
constexpr int kRingSpare = kRingDepth - 1 - 4096;
constexpr double kChannelRate = 50e6 / 64;
constexpr double kFrameRate = 8 * kChannelRate / 2048;
constexpr double kCoreCycle = 1e12 / 90e6;

// averaging unit pass states and frame modes
constexpr int kFetch = 1;
constexpr int kPassEnd = 5;
constexpr int kOpen = 1;
constexpr int kAccumulate = 2;

struct Candidate {
    double frequency;
    int gain;
};

// Most candidates hold one of the four tones of the phase stream (1.321,
// 2.239, 4.150 and 5.037 MHz) inside the searched bins. The 2.239 MHz tone is
// 81 dB above the floor, so its candidates run at gain 8 to stay clear of
// saturation.
const std::vector<Candidate> kCandidates = {
    {1.20e6, 10}, {2.10e6, 8},  {4.00e6, 10}, {5.20e6, 10}, {3.00e6, 10}, {1.45e6, 10}, {4.30e6, 10}, {4.90e6, 10},
    {1.10e6, 10}, {2.35e6, 8},  {3.95e6, 9},  {5.10e6, 11}, {0.80e6, 10}, {1.30e6, 10}, {4.20e6, 10}, {3.50e6, 10},
};

struct FrameRecord {
    int channel = 0;
    double ready = 0;
    double read_start = -1;
    double release = 0;
    bool read = false;
};

struct Pass {
    double start = 0;
    double end = 0;
    int mode = 0;
};

struct RetuneRecord {
    double time = 0;
    int channel = 0;
    uint8_t tuning = 0;
    uint32_t offset = 0;
};

#define SSA_RING(c, name) &r->ssa_top__DOT__g_channel__BRA__##c##__KET____DOT__u_ring__DOT__##name
#define SSA_CHANNEL(c, name) &r->ssa_top__DOT__g_channel__BRA__##c##__KET____DOT__##name
#define SSA_EIGHT(probe, name) \
    { probe(0, name), probe(1, name), probe(2, name), probe(3, name), \
      probe(4, name), probe(5, name), probe(6, name), probe(7, name) }

// Frame completions at the rings, releases by the FFT arbiter, averaging
// passes and retunes, seen after every time slot.
class Monitor {
public:
    explicit Monitor(Bench& bench) : bench_(bench) {
        auto* r = bench.top().rootp;
        complete_ = SSA_EIGHT(SSA_RING, complete_count);
        used_ = SSA_EIGHT(SSA_RING, used);
        live_ = SSA_EIGHT(SSA_RING, any_live_held);
        retune_valid_ = SSA_EIGHT(SSA_CHANNEL, retune_valid);
        retune_ = SSA_EIGHT(SSA_CHANNEL, retune);
        for (int c = 0; c < 8; ++c) count_[c] = *complete_[c];
        in_reset_ = r->ssa_top__DOT__rst_sample;
        sample_level_ = r->ssa_top__DOT__clk_sample;
        core_level_ = r->ssa_top__DOT__clk_core;
    }

    void step() {
        auto* r = bench_.top().rootp;
        const double now = bench_.now();

        // frames waiting at a sample reset go with the ring
        const bool rst_sample = r->ssa_top__DOT__rst_sample;
        if (rst_sample && !in_reset_) {
            for (int c = 0; c < 8; ++c) {
                lost[c] += int(pending[c].size());
                pending[c].clear();
                count_[c] = 0;
                read_start_[c] = -1;
            }
            read_mask_ = 0;
        }
        in_reset_ = rst_sample;

        const bool sample = r->ssa_top__DOT__clk_sample;
        if (sample && !sample_level_ && !rst_sample) sample_rise(now);
        sample_level_ = sample;
        const bool core = r->ssa_top__DOT__clk_core;
        if (core && !core_level_) core_rise(now);
        core_level_ = core;
    }

    std::array<std::deque<double>, 8> pending;
    std::array<int, 8> completed{};
    std::array<int, 8> lost{};
    std::array<int, 8> max_used{};
    std::vector<double> ready_times;
    std::vector<FrameRecord> frames;
    std::vector<Pass> passes;
    std::vector<RetuneRecord> retunes;
    int orphan_releases = 0;

private:
    void sample_rise(double now) {
        for (int c = 0; c < 8; ++c) {
            while (count_[c] != *complete_[c]) {
                count_[c] = (count_[c] + 1) & 15;
                pending[c].push_back(now);
                ready_times.push_back(now);
                ++completed[c];
            }
            if (*live_[c]) max_used[c] = std::max(max_used[c], int(*used_[c]));
            if (*retune_valid_[c]) {
                retunes.push_back({now, c, uint8_t(*retune_[c] >> 40), uint32_t(*retune_[c] >> 8)});
            }
        }
    }

    void core_rise(double now) {
        auto* r = bench_.top().rootp;
        const uint8_t reading = r->ssa_top__DOT__ring_read_enable;
        for (int c = 0; c < 8; ++c) {
            if ((reading >> c & 1) && read_start_[c] < 0) read_start_[c] = now;
        }
        read_mask_ |= reading;

        // match each release with the oldest frame its ring completed
        const uint8_t release = r->ssa_top__DOT__ring_release;
        if (release && !r->ssa_top__DOT__rst_core_half) {
            for (int c = 0; c < 8; ++c) {
                if (!(release >> c & 1)) continue;
                if (pending[c].empty()) {
                    ++orphan_releases;
                } else {
                    frames.push_back({c, pending[c].front(), read_start_[c], now, (read_mask_ >> c & 1) != 0});
                    pending[c].pop_front();
                }
                read_mask_ &= uint8_t(~(1u << c));
                read_start_[c] = -1;
            }
        }

        // averaging passes, from the first bin taken to the pass end
        const int state = r->ssa_top__DOT__u_avg__DOT__state;
        if (state == kFetch && pass_state_ != kFetch) pass_start_ = now;
        if (state == kPassEnd) passes.push_back({pass_start_, now, int(r->ssa_top__DOT__u_avg__DOT__mode)});
        pass_state_ = state;
    }

    Bench& bench_;
    std::array<const uint8_t*, 8> complete_{};
    std::array<const uint16_t*, 8> used_{};
    std::array<const uint8_t*, 8> live_{};
    std::array<const uint8_t*, 8> retune_valid_{};
    std::array<const uint64_t*, 8> retune_{};
    std::array<uint8_t, 8> count_{};
    std::array<double, 8> read_start_{-1, -1, -1, -1, -1, -1, -1, -1};
    uint8_t read_mask_ = 0;
    bool in_reset_ = true;
    bool sample_level_ = false;
    bool core_level_ = false;
    int pass_state_ = 0;
    double pass_start_ = 0;
};

#undef SSA_EIGHT
#undef SSA_CHANNEL
#undef SSA_RING

int candidate_of(uint32_t offset) {
    for (size_t k = 0; k < kCandidates.size(); ++k) {
        if (model::offset_word(kCandidates[k].frequency) == offset) return int(k);
    }
    return -1;
}

// Read the spur list and compare it with the model's records, in the order
// of release, then the flags of every candidate.
void compare_spur_list(Bench& bench) {
    const auto& expected = bench.scoreboard().records();
    uint32_t status = 0;
    const uint32_t count = bench.read_one(kSchedulerBase + kSpurCount, &status);
    bench.say("spur list: %u records, model %zu", count, expected.size());
    bench.check(status == 0 && count == expected.size() && count > 0, "SPUR_COUNT equals the model's record count");
    int differ = 0;
    std::set<int> with_spur;
    for (uint32_t k = 0; k < count && k < expected.size(); ++k) {
        const auto words = bench.read(kSpurList + 8 * k, 8, &status);
        const model::SpurRecord& m = expected[k];
        const int candidate = candidate_of(m.offset);
        with_spur.insert(candidate);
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
        const double bin_hz = (m.bin - 2048) * kChannelRate / 4096;
        bench.say("record %u: candidate %d, channel %d, tuning %u, bin %d (%.3f MHz), average %d%s", k, candidate,
                  m.channel, unsigned(m.tuning), m.bin, (model::offset_frequency(m.offset) + bin_hz) * 1e-6,
                  m.average, same ? "" : ", differs from the model");
    }
    bench.check(differ == 0 && count == expected.size(), "every spur record equals the model's, word for word");
    bench.say("result: spur records %u, model %zu, %d differ, candidates with a spur %zu of %zu", count,
              expected.size(), differ, with_spur.size(), kCandidates.size());

    int flags_wrong = 0;
    for (size_t k = 0; k < kCandidates.size(); ++k) {
        const uint32_t flags = bench.read_one(kCandidateList + 4 * uint32_t(k) + 2, &status);
        const uint32_t want = 1u | uint32_t(with_spur.count(int(k)) != 0) << 1;
        if (status != 0 || (flags & 0xF) != want) {
            ++flags_wrong;
            bench.say("candidate %zu flags 0x%x, expected 0x%x", k, flags, want);
        }
    }
    bench.check(flags_wrong == 0, "candidate flags: visited, spur found as the model, not overloaded, not held");
}

}  // namespace

void long_run(Bench& bench) {
    if (!start(bench)) return;
    Monitor monitor(bench);
    bench.watch([&monitor] { monitor.step(); });
    const double limit = bench.options.long_ms * kMs;

    // levels of the tones in the candidates that hold them
    const model::PhaseSettings phase = phase_settings(bench.options.seed);
    for (size_t k = 0; k < kCandidates.size(); ++k) {
        model::RetuneSettings tuning;
        tuning.offset = model::offset_word(kCandidates[k].frequency);
        tuning.gain = kCandidates[k].gain;
        for (const auto& spur : phase.spurs) {
            if (std::fabs(spur.frequency - kCandidates[k].frequency) > 0.8 * kChannelRate / 2) continue;
            bench.say("candidate %zu at %.2f MHz, gain %d: tone at %.3f MHz, %.1f dB above the floor", k,
                      kCandidates[k].frequency * 1e-6, kCandidates[k].gain, spur.frequency * 1e-6,
                      model::spur_level(phase.noise, tuning, spur.frequency, spur.amplitude));
        }
    }

    // commit the list and start the search
    bench.say("phase: sixteen candidates at D = 64, 50%% overlap, N = %d, K = %d", kFramesPerAverage,
              kAveragesPerCandidate);
    model::DiscriminationSettings settings;
    settings.repeats = kAveragesPerCandidate;
    bool good = bench.write(kSchedulerBase + kRepeats, {uint32_t(kAveragesPerCandidate)}) == 0;
    good &= bench.write(kSchedulerBase + kAveragesAll, {uint32_t(kFramesPerAverage)}) == 0;
    for (size_t k = 0; k < kCandidates.size(); ++k) {
        const uint32_t mode = uint32_t(kCandidates[k].gain) << 4;
        good &= bench.write(kSchedulerBase + kCandidateIndex,
                            {uint32_t(k), model::offset_word(kCandidates[k].frequency), mode, 1}) == 0;
    }
    good &= bench.write(kSchedulerBase + kCandidateCount, {uint32_t(kCandidates.size())}) == 0;
    bench.check(good, "REPEATS 3, AVERAGES 16 and sixteen candidates committed");
    for (int c = 0; c < 8; ++c) bench.set_averages(c, kFramesPerAverage);
    bench.scoreboard().set_search(true, settings);
    const double search_start = bench.now();
    const uint64_t cycles_start = bench.core_cycles();
    const uint64_t accesses_start = bench.sram().reads() + bench.sram().writes();
    bench.check(bench.write(kSchedulerBase + kSearchControl, {1}) == 0, "search started");

    auto progress = [&] {
        uint32_t status = 0;
        const uint32_t visited = bench.read_one(kSchedulerBase + kProgress, &status);
        double worst = 0;
        int taken = 0;
        for (const auto& f : monitor.frames) {
            if (!f.read) continue;
            ++taken;
            worst = std::max(worst, f.release - f.ready);
        }
        int compared = bench.scoreboard().averages_compared();
        bench.say("progress: %u of %zu candidates visited, %d frames taken, %d averages compared, %zu model spur "
                  "records, worst frame wait %.0f us",
                  visited, kCandidates.size(), taken, compared, bench.scoreboard().records().size(), worst * 1e-6);
        return status == 0 ? visited : 0u;
    };

    // The first average of every channel has been judged, so the peak tables
    // hold peaks, and the second one has taken a frame on every channel.
    bench.say("phase: first average of every candidate");
    bench.run_until(
        [&] {
            for (int c = 0; c < 8; ++c) {
                if (bench.scoreboard().completed(c) < 1) return false;
            }
            return true;
        },
        60 * kMs, "a first average on every channel");
    bench.run_for(3 * kMs);
    progress();
    uint32_t status = 0;
    int held = 0;
    std::set<uint32_t> holders;
    for (uint32_t k = 0; k < 8; ++k) {
        const uint32_t flags = bench.read_one(kCandidateList + 4 * k + 2, &status);
        if (status == 0 && (flags & 8)) {
            ++held;
            holders.insert((flags >> 4) & 7);
        }
    }
    bench.check(held == 8 && holders.size() == 8, "candidates 0 to 7 held, one by each channel");

    // stop the clock while the FFT reads a frame
    bench.say("phase: front-end clock stopped for 20 us while the FFT reads a frame");
    std::array<uint32_t, 8> offset_before{};
    std::array<uint8_t, 8> tuning_before{};
    for (const auto& t : monitor.retunes) {
        offset_before[t.channel] = t.offset;
        tuning_before[t.channel] = t.tuning;
    }
    bench.run_until([&] { return bench.fft_reading() != 0; }, 4 * kMs, "the FFT reading a frame");
    const uint8_t epoch_before = bench.epoch();
    const size_t faults_before = bench.faults().size();
    const size_t retunes_before = monitor.retunes.size();
    bench.front().stop(bench.now(), 20 * kUs);
    bench.run_until([&] { return bench.faults().size() > faults_before; }, 20 * kUs, "lost clock detection");
    const double stop_time = bench.front().stop_time();
    const double detected = bench.faults().empty() ? 0 : bench.faults().back() - stop_time;
    bench.check(bench.faults().size() == faults_before + 1 && detected > 0 && detected < 10 * kUs,
                "lost clock detected within 10 us (" + std::to_string(detected * 1e-6) + " us)");
    bench.check(bench.epoch() == uint8_t(epoch_before + 1), "fault epoch raised by one");

    // every channel restarts its candidate with a new tuning
    auto restarted = [&] {
        std::set<int> channels;
        for (size_t k = retunes_before; k < monitor.retunes.size(); ++k) channels.insert(monitor.retunes[k].channel);
        return channels.size() == 8;
    };
    bench.run_until(restarted, 2 * kMs, "all eight channels restarted");
    double first_restart = 1e300;
    double last_restart = 0;
    int same_candidate = 0;
    for (size_t k = retunes_before; k < monitor.retunes.size(); ++k) {
        const auto& t = monitor.retunes[k];
        first_restart = std::min(first_restart, t.time);
        last_restart = std::max(last_restart, t.time);
        same_candidate += t.offset == offset_before[t.channel] && t.tuning != tuning_before[t.channel];
    }
    bench.say("channels restarted %.1f to %.1f us after the stop", (first_restart - stop_time) * 1e-6,
              (last_restart - stop_time) * 1e-6);
    bench.check(restarted() && same_candidate == 8 && last_restart - first_restart < 10 * kUs,
                "all eight channels restarted their candidates together with new tunings");
    const double fault_time = bench.faults().empty() ? stop_time : bench.faults().back();
    const auto& losses = bench.scoreboard().losses();
    const size_t kept = losses.empty() ? 0 : losses.back().kept.size();
    int late = 0;
    int voids = 0;
    for (const auto& e : bench.average_events()) {
        if (e.time <= stop_time || e.time >= last_restart) continue;
        late += e.done && e.time > fault_time;
        voids += !e.done;
    }
    bench.check(size_t(late) == kept && bench.scoreboard().stale_completions() == 0,
                "averages completed after the detection: " + std::to_string(late) + ", the loss rule keeps " +
                    std::to_string(kept));
    bench.check(voids == 8, "the average in progress on every channel was voided (" + std::to_string(voids) + ")");

    // run the search out
    bench.say("phase: every channel finishes its candidates");
    bool finished = false;
    while (bench.now() < limit) {
        bench.run_for(5 * kMs);
        const uint32_t visited = progress();
        const uint32_t control = bench.read_one(kSchedulerBase + kSearchControl, &status);
        if (visited == kCandidates.size() && status == 0 && !(control & 2)) {
            finished = true;
            break;
        }
    }
    bench.check(finished, "all sixteen candidates visited within " + std::to_string(int(bench.options.long_ms)) +
                              " ms");
    const double search_end = bench.now();
    const uint64_t cycles_end = bench.core_cycles();
    const uint64_t accesses_end = bench.sram().reads() + bench.sram().writes();
    bench.run_for(500 * kUs);
    bench.check(bench.write(kSchedulerBase + kSearchControl, {0}) == 0, "search stopped");
    compare_spur_list(bench);
    bench.scoreboard().set_search(false, settings);

    // status registers
    const uint32_t overruns = bench.read_one(0x000005, &status);
    bench.check(status == 0 && overruns == 0 && bench.overrun_pulses() == 0, "no frame ring overrun");
    const uint32_t epoch = bench.read_one(0x000003, &status);
    const uint32_t faults = bench.read_one(kReceiverBase + kFaults, &status);
    bench.check(epoch == 1 && faults == 0x00000001, "EPOCH 1 and receiver FAULTS one clock loss");
    bench.watch(nullptr);
    const double end = bench.now();

    // candidates finished per channel: K averages between a retune and the next
    std::array<std::vector<double>, 8> retune_times;
    std::array<std::vector<uint32_t>, 8> retune_offsets;
    for (const auto& t : monitor.retunes) {
        retune_times[t.channel].push_back(t.time);
        retune_offsets[t.channel].push_back(t.offset);
    }
    int finished_total = 0;
    int short_channels = 0;
    std::set<uint32_t> offsets_done;
    for (int c = 0; c < 8; ++c) {
        int done_here = 0;
        std::string list;
        for (size_t k = 0; k < retune_times[c].size(); ++k) {
            const double from = retune_times[c][k];
            const double to = k + 1 < retune_times[c].size() ? retune_times[c][k + 1] : end;
            int averages = 0;
            for (const auto& e : bench.average_events()) {
                averages += e.channel == c && e.done && e.time > from && e.time < to;
            }
            if (averages < kAveragesPerCandidate) continue;
            ++done_here;
            offsets_done.insert(retune_offsets[c][k]);
            list += " " + std::to_string(candidate_of(retune_offsets[c][k]));
        }
        bench.say("channel %d: %zu retunes, candidates finished:%s", c, retune_times[c].size(), list.c_str());
        finished_total += done_here;
        short_channels += done_here < 2;
    }
    bench.say("result: candidates finished %d, every channel at least two: %s", finished_total,
              short_channels == 0 ? "yes" : "no");
    bench.check(short_channels == 0 && finished_total == int(kCandidates.size()) &&
                    offsets_done.size() == kCandidates.size(),
                "every channel finished at least two candidates, each candidate once");

    // frame accounting
    int read = 0;
    int skipped = 0;
    int skipped_late = 0;
    int lost = 0;
    int left = 0;
    int completed = 0;
    for (const auto& f : monitor.frames) {
        if (f.read) {
            ++read;
            continue;
        }
        ++skipped;
        bool after_retune = false;
        for (double t : retune_times[f.channel]) after_retune |= f.release > t && f.release - t < 3 * kMs;
        skipped_late += !after_retune;
    }
    for (int c = 0; c < 8; ++c) {
        lost += monitor.lost[c];
        left += int(monitor.pending[c].size());
        completed += monitor.completed[c];
    }
    bench.say("result: frames completed by the rings %d, read by the FFT %d, released unread after a retune %d, "
              "lost at the clock stop %d, waiting at the end %d",
              completed, read, skipped, lost, left);
    bench.say("result: frames lost outside the clock stop %d, ring overruns %llu", skipped_late,
              (unsigned long long)bench.overrun_pulses());
    bench.check(monitor.orphan_releases == 0 && skipped_late == 0 && left <= 8,
                "every frame was read, except stale frames after a retune and those of the clock stop");

    // rates while all eight channels run, after the restart and after the retunes to the second candidates
    auto rate_window = [&](double from, double to, const std::string& name) {
        int taken = 0;
        int made = 0;
        for (const auto& f : monitor.frames) taken += f.read && f.release >= from && f.release < to;
        for (double t : monitor.ready_times) made += t >= from && t < to;
        const double seconds = (to - from) * 1e-12;
        const double rate = taken / seconds * (planted("rate") ? 1.5 : 1.0);
        bench.say("result: frames taken %s, %d in %.1f ms, %.1f frames/s, rings completed %d (%.1f frames/s), "
                  "input rate 8 x 381.47 = %.1f frames/s",
                  name.c_str(), taken, (to - from) * 1e-9, rate, made, made / seconds, kFrameRate);
        // each channel may gain or lose one frame at the ends of the window
        bench.check(seconds > 0.05 && std::fabs(rate - kFrameRate) < 8.5 / seconds && std::abs(taken - made) <= 8,
                    "the engine keeps up with eight channels at D = 64 and 50% overlap, " + name);
    };
    std::array<double, 8> second_retune{};
    double first_second = 1e300;
    for (int c = 0; c < 8; ++c) {
        for (double t : retune_times[c]) {
            if (t > last_restart + 1 * kMs) {
                second_retune[c] = t;
                break;
            }
        }
        first_second = std::min(first_second, second_retune[c] > 0 ? second_retune[c] : end);
    }
    const double last_second = *std::max_element(second_retune.begin(), second_retune.end());
    rate_window(last_restart + 6 * kMs, first_second, "after the restart");
    rate_window(last_second + 6 * kMs, end - 1 * kMs, "on the second candidates");

    // worst wait from a frame's last sample to the end of its read
    const FrameRecord* worst = nullptr;
    const FrameRecord* worst_restart = nullptr;
    const FrameRecord* worst_running = nullptr;
    auto longer = [](const FrameRecord* held, const FrameRecord& f) {
        return !held || f.release - f.ready > held->release - held->ready;
    };
    for (const auto& f : monitor.frames) {
        if (!f.read) continue;
        if (longer(worst, f)) worst = &f;
        const bool after_restart = f.ready > last_restart && f.ready < last_restart + 7 * kMs;
        if (after_restart && longer(worst_restart, f)) worst_restart = &f;
        if (f.ready > last_restart + 7 * kMs && longer(worst_running, f)) worst_running = &f;
    }
    if (!worst) {
        bench.check(false, "frames read by the FFT");
        return;
    }
    const double wait = worst->release - worst->ready;
    const double samples = wait * 1e-12 * kChannelRate;
    int passes_in_wait = 0;
    int adding_passes = 0;
    for (const auto& p : monitor.passes) {
        if (p.end <= worst->ready || p.start >= worst->release) continue;
        ++passes_in_wait;
        adding_passes += p.mode == kAccumulate;
    }
    bench.say("result: worst frame wait %.1f us (channel %d, frame ready at %.3f ms, read from %.1f us after), "
              "%.0f samples arriving meanwhile against %d spare in the ring of %d, margin %.2f",
              wait * 1e-6, worst->channel, worst->ready * 1e-9, (worst->read_start - worst->ready) * 1e-6, samples,
              kRingSpare, kRingDepth, kRingSpare / std::max(samples, 1.0));
    if (worst_restart) {
        bench.say("result: worst frame wait after the restart %.1f us (channel %d)",
                  (worst_restart->release - worst_restart->ready) * 1e-6, worst_restart->channel);
    }
    if (worst_running) {
        bench.say("result: worst frame wait later in the run %.1f us (channel %d, frame ready at %.3f ms)",
                  (worst_running->release - worst_running->ready) * 1e-6, worst_running->channel,
                  worst_running->ready * 1e-9);
    }
    const int max_used = *std::max_element(monitor.max_used.begin(), monitor.max_used.end());
    bench.say("result: ring fill at most %d of %d samples (%d beyond a frame), frames served during the worst "
              "wait %d, of them %d adding to an average",
              max_used, kRingDepth - 1, max_used - 4096, passes_in_wait, adding_passes);
    bench.check(samples < kRingSpare && max_used < kRingDepth - 1,
                "the worst frame wait leaves room in every ring");

    // pass lengths
    double open_longest = 0;
    double add_longest = 0;
    double add_total = 0;
    double all_total = 0;
    int adds = 0;
    int all = 0;
    for (const auto& p : monitor.passes) {
        if (p.start < search_start || p.start > search_end) continue;
        if (p.mode == kOpen) open_longest = std::max(open_longest, p.end - p.start);
        if (p.mode == kAccumulate) {
            add_longest = std::max(add_longest, p.end - p.start);
            add_total += p.end - p.start;
            ++adds;
        }
        if (p.mode == kOpen || p.mode == kAccumulate) {
            all_total += p.end - p.start;
            ++all;
        }
    }
    bench.say("result: averaging passes, first frame of an average up to %.0f cycles (%.1f us), later frames up "
              "to %.0f cycles (%.1f us), mean %.0f cycles over %d",
              open_longest / kCoreCycle, open_longest * 1e-6, add_longest / kCoreCycle, add_longest * 1e-6,
              adds ? add_total / adds / kCoreCycle : 0.0, adds);
    const double pass_mean = all ? all_total / all : 0.0;
    bench.say("result: pass time per frame %.0f cycles (%.1f us) on average over %d passes, passes take %.1f%% of "
              "clk_core at %.1f frames/s",
              pass_mean / kCoreCycle, pass_mean * 1e-6, all, 100 * pass_mean * 1e-12 * kFrameRate, kFrameRate);

    // SRAM accesses per clk_core cycle while the search ran
    const uint64_t cycles = cycles_end - cycles_start;
    const uint64_t accesses = accesses_end - accesses_start;
    const double load = cycles ? double(accesses) / double(cycles) : 0.0;
    bench.say("result: bus load %.3f SRAM accesses per clk_core cycle, %llu accesses in %llu cycles of the search",
              load, (unsigned long long)accesses, (unsigned long long)cycles);
    bench.check(cycles > 0 && accesses > 0 && load < 1.0, "SRAM bus load measured over the search");

    // both traces of every average, as compared in the SRAM
    int traces_done = 0;
    int traces_equal = 0;
    for (const auto& r : bench.scoreboard().buffer_records()) {
        traces_done += r.done;
        traces_equal += r.done && r.traces_equal;
    }
    bench.say("result: traces compared, %d averages with both traces in the SRAM, %d equal to the model, %d from "
              "the tap",
              traces_done, traces_equal, bench.scoreboard().averages_compared());
    bench.check(traces_done > 0 && traces_equal == traces_done &&
                    traces_done == bench.scoreboard().averages_compared(),
                "both traces of every average equal the model");
}

}  // namespace ssa::tb::top
