// Lost-clock cases

#include <array>
#include <set>

#include "bench.h"

namespace ssa::tb::top {

namespace {

constexpr int kChannels = 4;

// Channels 0 and 1 average one frame, channels 2 and 3 sixteen.
const ChannelSetup kSetups[kChannels] = {
    {0, 1.2e6, 0, 10, true, 1}, {1, 2.3e6, 0, 10, true, 1}, {2, 3.1e6, 0, 10, true, 16}, {3, 4.1e6, 0, 10, true, 16}};

const char* const kStates[] = {"in the channel", "ring wait", "FFT read", "at the unit", "pass", "pass ended",
                               "average open"};

// Follow the frames of channels 0 to 3 once per clk_core edge. Edges are
// counted as the scoreboard counts them.
struct LossMonitor {
    explicit LossMonitor(Bench& bench) : bench_(bench) {}

    void step() {
        const Scoreboard& board = bench_.scoreboard();
        if (board.edge() == edge_) return;
        edge_ = board.edge();
        auto* r = bench_.top().rootp;
        const uint8_t complete[kChannels] = {
            r->ssa_top__DOT__g_channel__BRA__0__KET____DOT__u_ring__DOT__complete_count,
            r->ssa_top__DOT__g_channel__BRA__1__KET____DOT__u_ring__DOT__complete_count,
            r->ssa_top__DOT__g_channel__BRA__2__KET____DOT__u_ring__DOT__complete_count,
            r->ssa_top__DOT__g_channel__BRA__3__KET____DOT__u_ring__DOT__complete_count,
        };
        const uint8_t reads = r->ssa_top__DOT__ring_read_enable;
        const uint8_t releases = r->ssa_top__DOT__ring_release;
        for (int c = 0; c < kChannels; ++c) {
            if (complete[c] != count_[c]) {
                completed[c] += (complete[c] - count_[c]) & 15;
                count_[c] = complete[c];
            }
            if ((reads >> c & 1) && !reading_[c]) {
                reading_[c] = true;
                ++read_starts[c];
                read_order += char('0' + c);
            }
            if (releases >> c & 1) reading_[c] = false;
            if (board.pass_start_edge(c) != pass_start_[c]) {
                pass_start_[c] = board.pass_start_edge(c);
                ++pass_starts[c];
            }
            if (board.last_pass_landing(c) != landing_[c]) {
                landing_[c] = board.last_pass_landing(c);
                ++landings[c];
            }
        }

        // a stop of the front-end clock, or a RESYNC forced at an exact edge
        if (aim && aim()) aim = nullptr;
        if (resync_edge != 0 && edge_ == resync_edge) {
            resync_edge = 0;
            forced_at = edge_;
            bench_.force_access(kReceiverBase + kResync, true, 1);
        }
    }

    // count from the restart of the channels on
    void restart() {
        for (int c = 0; c < kChannels; ++c) {
            completed[c] = 0;
            read_starts[c] = 0;
            landings[c] = 0;
            pass_starts[c] = 0;
            reading_[c] = false;
        }
        read_order.clear();
    }

    uint64_t pass_start(int c) const { return pass_start_[c]; }
    uint64_t landing(int c) const { return landing_[c]; }

    Bench& bench_;
    uint64_t edge_ = 0;
    uint8_t count_[kChannels] = {};
    bool reading_[kChannels] = {};
    uint64_t landing_[kChannels] = {};
    uint64_t pass_start_[kChannels] = {};
    int pass_starts[kChannels] = {};
    int completed[kChannels] = {};
    int read_starts[kChannels] = {};
    int landings[kChannels] = {};
    std::string read_order;
    std::function<bool()> aim;
    uint64_t resync_edge = 0;
    uint64_t forced_at = 0;
};

// one loss of the sweep, placed after an event of the first frames
enum class After { kNow, kReads, kPassStart, kLanding, kPassEnd };

struct Point {
    std::string name;
    After after = After::kNow;
    int reads = 0;          // reads of the first frames started
    int averages = 1;       // N of the channel whose pass starts or lands
    double delay = 0;       // from the event to the stop
    int edges = 0;          // for a RESYNC, from the predicted end of the first pass to the fault
};

// what the earlier losses measured
struct Timing {
    uint64_t resync_latency = 0;    // edges from a forced RESYNC to its fault
};

// Edges from the landing of a pass's first write to that of its last. A
// period of 67 cycles reads 16 bins in its first 32 slots, and every write
// follows its read by the same delay. A pass whose first read is in slot 0
// reads its last bin in slot 31 of its 256th period, and one that starts in
// slot s > 0 reads it in slot s - 1 of its 257th. Only the writes of the
// first period land on consecutive edges, 32 - s of them.
uint64_t pass_edges(int first_run) {
    return first_run == 32 ? 255 * 67 + 31 : 256 * 67 - 1;
}

std::string channel_list(uint8_t mask) {
    std::string text;
    for (int c = 0; c < 8; ++c) {
        if (mask >> c & 1) text += (text.empty() ? "" : " ") + std::to_string(c);
    }
    return text.empty() ? "none" : text;
}

bool first_frames_complete(const LossMonitor& monitor) {
    for (int c = 0; c < kChannels; ++c) {
        if (monitor.completed[c] < 1) return false;
    }
    return true;
}

// Place the loss, ride it out and compare the averaging unit's voids with the
// channels whose average the rule voids.
void lose_at(Bench& bench, LossMonitor& monitor, const Point& point, Timing& timing,
             std::set<std::pair<int, int>>& covered) {
    const std::string name = "loss " + point.name;
    bench.say("case: %s", name.c_str());
    const size_t faults = bench.faults().size();
    const size_t losses = bench.scoreboard().losses().size();
    const uint8_t epoch = bench.epoch();
    std::array<uint8_t, kChannels> tuning{};
    std::array<int, kChannels> matched{};
    for (int c = 0; c < kChannels; ++c) {
        tuning[c] = bench.scoreboard().tuning(c);
        matched[c] = bench.scoreboard().matched(c);
    }

    // aim the stop or the RESYNC
    const bool resync = point.after == After::kNow || point.after == After::kPassEnd;
    uint64_t predicted_end = 0;
    int target = -1;
    monitor.aim = [&] {
        if (point.after == After::kNow) {
            monitor.resync_edge = monitor.edge_ + 1;
            return true;
        }
        if (!first_frames_complete(monitor)) return false;
        int started = 0;
        int passing = -1;
        int landed = -1;
        for (int c = 0; c < kChannels; ++c) {
            const bool chosen = kSetups[c].averages == point.averages;
            started += monitor.read_starts[c] >= 1;
            if (chosen && monitor.pass_starts[c] >= 1 &&
                (passing < 0 || monitor.pass_start(c) < monitor.pass_start(passing))) {
                passing = c;
            }
            if (chosen && monitor.landings[c] >= 1) landed = c;
        }
        switch (point.after) {
            case After::kReads:
                if (started < point.reads) return false;
                break;
            case After::kPassStart:
                if (passing < 0) return false;
                break;
            case After::kLanding:
                if (landed < 0) return false;
                target = landed;
                predicted_end = monitor.pass_start(target) + pass_edges(bench.scoreboard().pass_first_run(target));
                break;
            default:
                // the first period's writes tell the slot in which the pass started
                if (passing < 0 || monitor.edge_ < monitor.pass_start(passing) + 40) return false;
                target = passing;
                predicted_end = monitor.pass_start(target) + pass_edges(bench.scoreboard().pass_first_run(target));
                monitor.resync_edge = predicted_end + uint64_t(point.edges) - timing.resync_latency;
                return true;
        }
        bench.front().stop(bench.now() + point.delay, 20 * kUs);
        return true;
    };
    bench.run_until([&] { return bench.faults().size() > faults; }, 7 * kMs, name + ": loss placed and detected");
    monitor.aim = nullptr;
    monitor.resync_edge = 0;
    const double fault = bench.faults().size() > faults ? bench.faults()[faults] : bench.now();
    if (!resync) {
        const double stop = bench.front().stop_time();
        bench.check(bench.faults().size() == faults + 1 && fault > stop && fault - stop < 10 * kUs,
                    name + ": lost clock detected " + std::to_string((fault - stop) * 1e-6) + " us after the stop");
    }

    // every channel restarts under a new tuning
    const auto restarted = [&] {
        for (int c = 0; c < kChannels; ++c) {
            if (bench.scoreboard().tuning(c) == tuning[c]) return false;
        }
        return true;
    };
    bench.run_until(restarted, 1 * kMs, name + ": every channel restarted");
    bench.check(bench.faults().size() == faults + 1 && bench.epoch() == uint8_t(epoch + 1) && restarted(),
                name + ": one fault, epoch raised by one, channels 0 to 3 restarted with new tunings");

    const auto& all = bench.scoreboard().losses();
    if (all.size() != losses + 1) {
        bench.check(false, name + ": one loss recorded by the frame flow (" + std::to_string(all.size() - losses) + ")");
        monitor.restart();
        return;
    }
    const LossRecord& loss = all.back();
    if (point.after == After::kNow) {
        timing.resync_latency = loss.edge - monitor.forced_at;
        bench.say("%s: RESYNC forced at edge %llu, fault at edge %llu", name.c_str(),
                  (unsigned long long)monitor.forced_at, (unsigned long long)loss.edge);
    }
    if (point.after == After::kLanding) {
        const uint64_t landed = target >= 0 ? monitor.landing(target) : 0;
        bench.check(target >= 0 && landed == predicted_end,
                    name + ": channel " + std::to_string(target) + "'s pass landed its last write " +
                        std::to_string(landed - monitor.pass_start(target < 0 ? 0 : target)) +
                        " edges after its first, as its start slot predicts");
    }

    // The planted time_excuse judges the run as the fifth release did, so
    // nothing below applies.
    if (planted("time_excuse")) {
        bench.say("%s: judged by time, the rule's checks are left out", name.c_str());
        monitor.restart();
        return;
    }
    std::string states;
    for (int c = 0; c < kChannels; ++c) {
        std::string here;
        for (int state = kInChannel; state <= kOpen; ++state) {
            if (!(loss.states[c] >> state & 1)) continue;
            here += std::string(here.empty() ? "" : " and ") + kStates[state];
            covered.insert({state, kSetups[c].averages});
        }
        states += std::string(c ? "; " : "") + std::to_string(c) + ": " + (here.empty() ? "nothing" : here);
    }
    bench.say("%s: frames at the fault edge, by channel: %s; reads since the restart in the order %s", name.c_str(),
              states.c_str(), monitor.read_order.c_str());

    // the unit voids exactly the averages open or in their final pass
    uint8_t voided = 0;
    int voids = 0;
    for (const auto& e : bench.average_events()) {
        if (e.done || e.time < fault) continue;
        ++voids;
        voided |= uint8_t(1u << e.channel);
    }
    bench.check(loss.undecided == 0, name + ": no frame between its first bin and its decision at the fault edge "
                                            "(channels " + channel_list(loss.undecided) + ")");
    bench.check(voided == loss.unit_open && voids == __builtin_popcount(loss.unit_open),
                name + ": averaging unit voided channels " + channel_list(voided) + " (" + std::to_string(voids) +
                    " events), the rule voids channels " + channel_list(loss.unit_open));
    bench.say("%s: %zu model averages dropped, %zu kept, frames %d in a channel, %d waiting, %d in the FFT", name.c_str(),
              loss.dropped.size(), loss.kept.size(), loss.frames_in_channel, loss.frames_waiting, loss.frames_in_fft);

    // an average whose pass ended before the detection edge completes
    if (point.after == After::kLanding) {
        const bool complete = target >= 0 && bench.scoreboard().matched(target) == matched[target] + 1;
        bench.check(complete, name + ": the average of channel " + std::to_string(target) +
                                  ", whose pass ended before the edge, completed and equals the model");
    }

    // the fault aimed at the end of the first pass, one way or the other
    if (point.after == After::kPassEnd) {
        const uint64_t landed = target >= 0 ? monitor.landing(target) : 0;
        bench.check(target >= 0 && landed == predicted_end && loss.edge == predicted_end + uint64_t(point.edges),
                    name + ": channel " + std::to_string(target) + "'s pass landed at edge " +
                        std::to_string(landed) + " (predicted " + std::to_string(predicted_end) +
                        "), fault at edge " + std::to_string(loss.edge));
        const bool kept = target >= 0 && loss.kept.size() == 1 && std::get<0>(loss.kept[0]) == target;
        const bool complete = target >= 0 && bench.scoreboard().matched(target) == matched[target] + 1;
        const bool want = point.edges > 0;
        bench.check(kept == want && complete == want && !(voided >> (target < 0 ? 0 : target) & 1) == want,
                    name + ": channel " + std::to_string(target) + "'s average " +
                        (want ? "kept and completed after the fault" : "voided") + " as the rule says");
    }
    monitor.restart();
}

}  // namespace

void loss_cases(Bench& bench) {
    LossMonitor monitor(bench);
    bench.watch([&] { monitor.step(); });
    if (!start(bench)) {
        bench.watch(nullptr);
        return;
    }
    bench.say("phase: channels 0 and 1 at N = 1, 2 and 3 at N = 16, all at D = 64 and 50%% overlap");
    for (const ChannelSetup& c : kSetups) configure(bench, c);
    bench.run_until(
        [&] {
            for (int c = 0; c < kChannels; ++c) {
                if (!bench.scoreboard().first_sample(c)) return false;
            }
            return true;
        },
        1 * kMs, "retunes of channels 0 to 3 reaching the channels");

    // The first loss restarts all four channels in one clk_sample cycle, so
    // from then on their frames complete together and wait for the FFT in
    // turn. The RESYNC losses are placed at an exact edge, which a stopped
    // clock cannot be, so they aim at the end of a pass.
    std::set<std::pair<int, int>> covered;
    Timing timing;
    const std::vector<Point> points = {
        {"by RESYNC before the first frames", After::kNow, 0, 1, 0, 0},
        {"during the second read of the first frames", After::kReads, 2, 1, 20 * kUs, 0},
        {"during the third read of the first frames", After::kReads, 3, 1, 20 * kUs, 0},
        {"in the first pass at N = 16 of the first frames", After::kPassStart, 0, 16, 30 * kUs, 0},
        {"just after the first pass at N = 1 of the first frames", After::kLanding, 0, 1, 0.2 * kUs, 0},
        {"by RESYNC one edge after the first pass ends", After::kPassEnd, 0, 1, 0, 1},
        {"by RESYNC at the edge on which the first pass ends", After::kPassEnd, 0, 1, 0, 0},
    };
    for (const Point& point : points) lose_at(bench, monitor, point, timing, covered);
    if (planted("time_excuse")) {
        bench.watch(nullptr);
        return;
    }

    // every state of the sweep at both N
    std::string missing;
    for (int state : {kWaiting, kInFft, kInPass}) {
        for (int averages : {1, 16}) {
            if (covered.count({state, averages})) continue;
            missing += std::string(missing.empty() ? "" : ", ") + kStates[state] + " at N = " + std::to_string(averages);
        }
    }
    bench.check(missing.empty(), "the losses covered a ring wait, an FFT read and a pass at N = 1 and N = 16" +
                                     (missing.empty() ? std::string() : ", missing " + missing));
    bench.watch(nullptr);
}

}  // namespace ssa::tb::top
