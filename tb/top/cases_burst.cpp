// Top-level recovery burst case

#include <array>
#include <set>

#include "bench.h"

namespace ssa::tb::top {

namespace {

using Root = Vssa_top___024root;

constexpr int kBurstCandidates = 8;
constexpr int kBurstRepeats = 2;
constexpr uint32_t kAbandonedAddress = kSchedulerBase + 0x11;
constexpr uint32_t kBurstGain = 8;

// A tapped pass takes 4,096 x 67 / 16 cycles, and the specification bounds
// the release of an average by 245 cycles after its last tap word.
constexpr uint64_t kTappedPass = 17152;
constexpr uint64_t kSlotPeriod = 67;
constexpr uint64_t kReleaseBound = 245;

template <typename Wide>
uint64_t tag_bits(const Wide& w, int low, int width) {
    uint64_t v = 0;
    for (int b = 0; b < width; ++b) {
        const int n = low + b;
        v |= uint64_t((w[n / 32] >> (n % 32)) & 1) << b;
    }
    return v;
}

// stay clear of the strong tone near 2.24 MHz, which would overload
double burst_frequency(int k) {
    const double f = 0.6e6 + 0.35e6 * k;
    return f < 1.7e6 ? f : f + 1.4e6;
}

int burst_candidate(uint32_t offset) {
    for (int k = 0; k < kBurstCandidates; ++k) {
        if (model::offset_word(burst_frequency(k)) == offset) return k;
    }
    return -1;
}

struct TapStream {
    int channel = 0;
    uint8_t tuning = 0;
    uint64_t first_index = 0;
    uint64_t start = 0;
    uint64_t end = 0;
    bool done = false;
    uint64_t next_end = ~0ull;   // last tap word of the following average
};

struct Judgement {
    uint64_t cycle = 0;
    int channel = 0;
    bool complete = false;
};

// Tap streams, completions and judgements, by clk_core edge
class BurstMonitor {
public:
    explicit BurstMonitor(Bench& bench) : bench_(bench) {}

    void step() {
        const Root* r = bench_.top().rootp;
        const bool core = r->ssa_top__DOT__clk_core;
        if (core && !core_level_) edge(r);
        core_level_ = core;
    }

    uint64_t cycle = 0;
    std::vector<TapStream> streams;
    std::vector<Judgement> judgements;

    // the first counted judgement after this cycle is lost on request, to show the checks fail
    uint64_t drop_after = ~0ull;

    int complete_since(int channel, uint64_t from) const {
        int n = 0;
        for (const auto& j : judgements) n += j.channel == channel && j.complete && j.cycle >= from;
        return n;
    }

private:
    void edge(const Root* r) {
        ++cycle;
        if (r->ssa_top__DOT__tap_valid && r->ssa_top__DOT__tap_first) {
            const auto& w = r->ssa_top__DOT__tap_tag;
            TapStream s;
            s.first_index = tag_bits(w, 26, 48);
            s.tuning = uint8_t(tag_bits(w, 74, 8));
            s.channel = int(tag_bits(w, 82, 3));
            s.start = cycle;
            streams.push_back(s);
        }
        if (r->ssa_top__DOT__tap_valid && r->ssa_top__DOT__tap_last && !streams.empty()) streams.back().end = cycle;
        if (r->ssa_top__DOT__average_done && !streams.empty() &&
            int(r->ssa_top__DOT__average_channel) == streams.back().channel) {
            streams.back().done = true;
        }
        if (r->ssa_top__DOT__judged_valid) {
            const Judgement j{cycle, int(r->ssa_top__DOT__judged_channel), bool(r->ssa_top__DOT__judged_complete)};
            if (planted("burst_judged") && !dropped_ && j.complete && cycle > drop_after) dropped_ = true;
            else judgements.push_back(j);
        }
    }

    Bench& bench_;
    bool core_level_ = true;
    bool dropped_ = false;
};

// ABANDONED over the host, with the bus status beside it when the read fails
std::string read_abandoned(Bench& bench, uint32_t want) {
    uint32_t status = 0;
    const uint32_t value = bench.read_one(kAbandonedAddress, &status);
    bench.say("ABANDONED 0x%08x, bus status %u", value, status);
    if (status != 0) return "ends with bus status " + std::to_string(status);
    return value == want ? std::string() : "reads " + std::to_string(value);
}

// Read the spur list and the candidate flags and compare them with the
// model's judgements of the same averages.
void compare_with_model(Bench& bench, const std::string& name) {
    const auto& expected = bench.scoreboard().records();
    uint32_t status = 0;
    const uint32_t count = bench.read_one(kSchedulerBase + kSpurCount, &status);
    bench.say("%s: spur list %u records, model %zu", name.c_str(), count, expected.size());
    int differ = 0;
    std::set<int> with_spur;
    for (uint32_t k = 0; status == 0 && k < count && k < expected.size(); ++k) {
        const model::SpurRecord& m = expected[k];
        const int candidate = burst_candidate(m.offset);
        with_spur.insert(candidate);
        const auto words = bench.read(kSpurList + 8 * k, 8, &status);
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
        bench.say("record %u: candidate %d, channel %d, tuning %u, bin %d, average %d%s", k, candidate, m.channel,
                  unsigned(m.tuning), m.bin, m.average, same ? "" : ", differs from the model");
    }
    bench.check(status == 0 && count == expected.size() && differ == 0,
                name + ": " + std::to_string(count) + " spur records equal the model's " +
                    std::to_string(expected.size()) + " word for word (" + std::to_string(differ) + " differ)");

    int flags_wrong = 0;
    for (int k = 0; k < kBurstCandidates; ++k) {
        const uint32_t flags = bench.read_one(kCandidateList + 4 * uint32_t(k) + 2, &status);
        const uint32_t want = 1u | uint32_t(with_spur.count(k) != 0) << 1;
        if (status != 0 || (flags & 0xF) != want) {
            ++flags_wrong;
            bench.say("candidate %d flags 0x%x, expected 0x%x", k, flags, want);
        }
    }
    bench.check(flags_wrong == 0, name + ": every candidate visited, spur found as the model, not overloaded");
}

}  // namespace

// After a lost-clock recovery at D = 64 all eight channels restart together,
// so their first averages reach the tap as eight tapped passes back to back.
void burst_cases(Bench& bench) {
    const std::string name = "recovery burst";
    BurstMonitor monitor(bench);
    bench.watch([&] { monitor.step(); });
    if (!start(bench)) {
        bench.watch(nullptr);
        return;
    }

    // settings and the list
    bench.say("phase: %d candidates at D = 64, 50%% overlap, N = 1, K = %d", kBurstCandidates, kBurstRepeats);
    model::DiscriminationSettings settings;
    settings.repeats = kBurstRepeats;
    bool good = bench.write(kSchedulerBase + kRepeats, {uint32_t(kBurstRepeats)}) == 0;
    good &= bench.write(kSchedulerBase + kAveragesAll, {1}) == 0;
    for (int k = 0; k < kBurstCandidates; ++k) {
        good &= bench.write(kSchedulerBase + kCandidateIndex,
                            {uint32_t(k), model::offset_word(burst_frequency(k)), kBurstGain << 4, 1}) == 0;
    }
    good &= bench.write(kSchedulerBase + kCandidateCount, {uint32_t(kBurstCandidates)}) == 0;
    bench.check(good, name + ": REPEATS 2, AVERAGES 1 and eight candidates committed");
    for (int c = 0; c < 8; ++c) bench.set_averages(c, 1);
    bench.scoreboard().set_search(true, settings);
    bench.check(bench.write(kSchedulerBase + kSearchControl, {1}) == 0, name + ": search started");

    // first average of every candidate
    bench.run_until(
        [&] {
            for (int c = 0; c < 8; ++c) {
                if (monitor.complete_since(c, 0) < 1) return false;
            }
            return true;
        },
        12 * kMs, name + ": a first counted judgement on every channel");
    uint32_t status = 0;
    std::set<uint32_t> holders;
    for (uint32_t k = 0; k < kBurstCandidates; ++k) {
        const uint32_t flags = bench.read_one(kCandidateList + 4 * k + 2, &status);
        if (status == 0 && (flags & 9) == 8) holders.insert((flags >> 4) & 7);
    }
    bench.check(holders.size() == 8, name + ": candidates 0 to 7 held, one by each channel, before the loss");
    const std::string before = read_abandoned(bench, 0);
    bench.check(before.empty(),
                name + ": ABANDONED reads 0 before the loss" + (before.empty() ? "" : ", but " + before));

    // lose the front-end clock between frames
    bench.say("phase: front-end clock stopped for 20 us");
    std::array<uint8_t, 8> tuning_before{};
    for (int c = 0; c < 8; ++c) tuning_before[c] = bench.scoreboard().tuning(c);
    const size_t faults = bench.faults().size();
    bench.front().stop(bench.now(), 20 * kUs);
    bench.run_until([&] { return bench.faults().size() > faults; }, 20 * kUs, name + ": lost clock detected");
    const auto restarted = [&] {
        for (int c = 0; c < 8; ++c) {
            if (bench.scoreboard().tuning(c) == tuning_before[c]) return false;
        }
        return true;
    };
    bench.run_until(restarted, 2 * kMs, name + ": all eight channels restarted");
    bench.check(bench.faults().size() == faults + 1 && restarted(),
                name + ": lost clock detected and every channel restarted with a new tuning");
    const uint64_t restart = monitor.cycle;
    const size_t streams_before = monitor.streams.size();

    // every candidate counts its K averages again and finishes
    bench.say("phase: the burst after the restart");
    monitor.drop_after = restart;
    const auto finished = [&] {
        for (int c = 0; c < 8; ++c) {
            if (monitor.complete_since(c, restart) < kBurstRepeats) return false;
        }
        return true;
    };
    bench.run_until(finished, 14 * kMs, name + ": K counted judgements on every channel after the restart");
    bench.run_for(300 * kUs);

    // the burst: the first tapped pass of every channel after the restart
    std::vector<TapStream> burst;
    std::set<int> burst_channels;
    const bool mixed = planted("burst_before") && streams_before > 0;
    for (size_t k = streams_before - (mixed ? 1 : 0); k < monitor.streams.size() && burst.size() < 8; ++k) {
        const TapStream& s = monitor.streams[k];
        if (s.tuning == tuning_before[s.channel] && !(mixed && burst.empty())) continue;
        if (!burst_channels.insert(s.channel).second) break;
        burst.push_back(s);
        if (k + 1 < monitor.streams.size() && monitor.streams[k + 1].end) {
            burst.back().next_end = monitor.streams[k + 1].end;
        }
    }
    bench.check(burst.size() == 8, name + ": the first tapped pass of each of the eight channels came in one burst (" +
                                       std::to_string(burst.size()) + ")");
    uint64_t widest = 0;
    uint64_t longest = 0;
    for (size_t k = 0; k < burst.size(); ++k) {
        const TapStream& s = burst[k];
        longest = std::max(longest, s.end - s.start);
        if (k > 0) widest = std::max(widest, s.start - burst[k - 1].end);
        bench.say("burst pass %zu: channel %d, tuning %u, index %llu, tap words in cycles %lld to %lld after the "
                  "restart",
                  k, s.channel, unsigned(s.tuning), (unsigned long long)s.first_index,
                  (long long)(int64_t(s.start) - int64_t(restart)), (long long)(int64_t(s.end) - int64_t(restart)));
    }
    bench.say("burst: longest tapped pass %llu cycles, widest gap between passes %llu cycles",
              (unsigned long long)longest, (unsigned long long)widest);
    const bool back_to_back = burst.size() == 8 && widest < 2 * kSlotPeriod && longest <= kTappedPass;
    bench.check(back_to_back, name + ": the eight tapped passes ran back to back, each within " +
                                  std::to_string(kTappedPass) + " cycles and with gaps under two slot periods");

    // Each average of the burst is judged and counted before the next one's
    // last tap word, because the unit judges one average at a time.
    int counted = 0;
    int found = 0;
    uint64_t slowest = 0;
    for (const TapStream& s : burst) {
        const Judgement* first = nullptr;
        for (const auto& j : monitor.judgements) {
            if (j.channel == s.channel && j.cycle > s.end && j.cycle < s.next_end) {
                first = &j;
                break;
            }
        }
        const bool right = s.done && first && first->complete;
        counted += right;
        found += first != nullptr;
        if (first) slowest = std::max(slowest, first->cycle - s.end);
        if (!right) {
            bench.say("burst average of channel %d: %s", s.channel,
                      !s.done ? "never completed" : !first ? "never judged" : "judged but not counted");
        }
    }
    bench.say("burst: %d of %zu averages judged and counted, the slowest %llu cycles after its last tap word", counted,
              burst.size(), (unsigned long long)slowest);
    bench.check(burst.size() == 8 && counted == 8, name + ": every average of the burst judged and counted (" +
                                                       std::to_string(counted) + " of 8)");
    bench.check(burst.size() == 8 && found == 8 && slowest <= kReleaseBound,
                name + ": every average of the burst released within " + std::to_string(kReleaseBound) +
                    " cycles of its last tap word (" + std::to_string(slowest) + ")");
    int channels_done = 0;
    for (int c = 0; c < 8; ++c) channels_done += monitor.complete_since(c, restart) == kBurstRepeats;
    bench.check(channels_done == 8, name + ": every channel counted exactly K = 2 averages after the restart");

    // the model's judgements, then the count over the host
    const uint32_t progress = bench.read_one(kSchedulerBase + kProgress, &status);
    bench.check(status == 0 && progress == kBurstCandidates, name + ": PROGRESS " + std::to_string(progress));
    compare_with_model(bench, name);
    const uint32_t want = planted("burst_abandoned") ? 1 : 0;
    const std::string after = read_abandoned(bench, want);
    bench.check(after.empty(), name + ": ABANDONED reads " + std::to_string(want) + " after the burst" +
                                   (after.empty() ? "" : ", but " + after));
    bench.check(bench.write(kSchedulerBase + kSearchControl, {0}) == 0, name + ": search stopped");
    bench.scoreboard().set_search(false, settings);
    bench.watch(nullptr);
}

}  // namespace ssa::tb::top
