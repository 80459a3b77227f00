// Top-level cancel cases

#include <sys/wait.h>
#include <unistd.h>

#include "bench.h"

namespace ssa::tb::top {

namespace {

using Root = Vssa_top___024root;

constexpr int kChannel = 0;
constexpr int kOffsets[] = {-3, -2, -1, 0, 1, 2, 3};
constexpr int kTries = 3;
constexpr uint32_t kResyncAddress = kReceiverBase + kResync;
constexpr uint32_t kWord2 = kCandidateList + 2;

// The first read strobe shows on ring_read_enable this many edges after the
// cycle in which the reader uses its start.
constexpr int kStrobeAfterUse = 1;

// The stop goes this many cycles ahead of the RUN whose take is the retune.
constexpr uint64_t kStopLead = 150;

// A pass takes 256 periods of 67 cycles from its first tap word, and the
// last record leaves the unit at most 3,957 cycles after the last word.
constexpr uint64_t kJudged = 17152 + 4200;

std::string text(const char* format, ...) __attribute__((format(printf, 1, 2)));

std::string text(const char* format, ...) {
    char buffer[600];
    va_list args;
    va_start(args, format);
    std::vsnprintf(buffer, sizeof buffer, format, args);
    va_end(args);
    return buffer;
}

template <typename Wide>
uint64_t bits(const Wide& w, int low, int width) {
    uint64_t v = 0;
    for (int b = 0; b < width; ++b) {
        const int n = low + b;
        v |= uint64_t((w[n / 32] >> (n % 32)) & 1) << b;
    }
    return v;
}

// what a forked run sends back
struct Report {
    bool sent = false;
    int passed = 0;
    int failed = 0;
    int64_t value[6] = {};
};

// Run a body from the present state in a child process, so that every
// offset of a sweep starts from exactly the same state. The child ends with
// its counts and values, and the parent goes on as if it had not run.
Report fork_run(Bench& bench, const std::string& name, const std::function<void(Report&)>& body) {
    Report report;
    int pipe_ends[2];
    std::fflush(stdout);
    if (pipe(pipe_ends) != 0) {
        bench.check(false, name + ": pipe for the forked run");
        return report;
    }
    const pid_t child = fork();
    if (child < 0) {
        close(pipe_ends[0]);
        close(pipe_ends[1]);
        bench.check(false, name + ": fork");
        return report;
    }
    if (child == 0) {
        // end a copy that hangs, because a time-out of the run stops only the parent
        alarm(600);
        close(pipe_ends[0]);
        const int passed_before = passed;
        const int failed_before = failed;
        body(report);
        report.sent = true;
        report.passed = passed - passed_before;
        report.failed = failed - failed_before;
        std::fflush(stdout);
        const bool sent = write(pipe_ends[1], &report, sizeof report) == ssize_t(sizeof report);
        _exit(sent ? 0 : 1);
    }
    close(pipe_ends[1]);
    size_t got = 0;
    auto* bytes = reinterpret_cast<char*>(&report);
    while (got < sizeof report) {
        const ssize_t n = read(pipe_ends[0], bytes + got, sizeof report - got);
        if (n <= 0) break;
        got += size_t(n);
    }
    close(pipe_ends[0]);
    int status = 0;
    waitpid(child, &status, 0);
    if (got != sizeof report || !WIFEXITED(status) || WEXITSTATUS(status) != 0) {
        bench.check(false, name + ": the forked run ended without its report (status " + std::to_string(status) + ")");
        return Report{};
    }
    passed += report.passed;
    failed += report.failed;
    return report;
}

// a register access placed by the testbench at a clk_core edge
struct Aim {
    uint64_t edge = 0;
    uint32_t address = 0;
    uint32_t data = 0;
};

// what the channel's frame and judgement did in one run, by clk_core edge
struct Trace {
    uint8_t tuning = 0;         // the channel's tuning at the run's start
    uint64_t fault = 0;
    uint64_t tuned = 0;         // current_tuning of the channel changed
    uint64_t candidate = 0;     // candidate_start of the channel
    uint64_t start = 0;         // first read enable of the channel
    uint64_t skipped = 0;       // released unread
    uint64_t first_tap = 0;
    uint64_t take = 0;
    uint64_t release = 0;
    bool counted = false;
    int records = 0;
    int reads_after_abort = 0;
    int bins_after_abort = 0;
    std::vector<std::pair<uint64_t, uint8_t>> taps;      // first tap words of the channel: edge, tuning
    std::vector<std::pair<uint64_t, bool>> events;       // average events of the channel: edge, done
    std::vector<uint64_t> placed;
    std::vector<uint64_t> decodes;                       // the scheduler's ready for a placed access
};

// Place the aimed accesses and watch every clk_core edge until done()
// holds or the limit passes.
Trace watch_run(Bench& bench, const std::vector<Aim>& aims, uint64_t limit,
                const std::function<bool(const Trace&, uint64_t)>& done) {
    Trace t;
    Root* r = bench.top().rootp;
    t.tuning = r->ssa_top__DOT__current_tuning[kChannel];
    uint8_t tuning = t.tuning;
    uint64_t seen = bench.core_cycles();
    bool reading = false;
    size_t next = 0;
    bench.watch([&] {
        const uint64_t edge = bench.core_cycles();
        if (edge == seen) return;
        seen = edge;

        // events that a decision must see
        if (r->ssa_top__DOT__fault && !t.fault) t.fault = edge;
        if (r->ssa_top__DOT__current_tuning[kChannel] != tuning) {
            tuning = r->ssa_top__DOT__current_tuning[kChannel];
            if (!t.tuned) t.tuned = edge;
        }
        if ((r->ssa_top__DOT__candidate_start >> kChannel & 1) && !t.candidate) t.candidate = edge;

        // the reader
        const bool read = r->ssa_top__DOT__ring_read_enable >> kChannel & 1;
        const bool release = r->ssa_top__DOT__ring_release >> kChannel & 1;
        if (read && !reading && !t.start) t.start = edge;
        if (release && !reading && !read && !t.skipped) t.skipped = edge;
        reading = (reading || read) && !release;
        if (t.fault && edge > t.fault) {
            t.reads_after_abort += r->ssa_top__DOT__ring_read_enable != 0;
            t.bins_after_abort += r->ssa_top__DOT__bin_valid && r->ssa_top__DOT__bin_ready;
        }

        // the averaging unit and the discrimination unit
        if (r->ssa_top__DOT__tap_valid && r->ssa_top__DOT__tap_first) {
            const auto& w = r->ssa_top__DOT__tap_tag;
            if (int(bits(w, 82, 3)) == kChannel) {
                t.taps.emplace_back(edge, uint8_t(bits(w, 74, 8)));
                if (!t.first_tap) t.first_tap = edge;
            }
        }
        if ((r->ssa_top__DOT__average_done || r->ssa_top__DOT__average_void) &&
            r->ssa_top__DOT__average_channel == kChannel) {
            t.events.emplace_back(edge, r->ssa_top__DOT__average_done);
        }
        if (t.first_tap && !t.take && r->ssa_top__DOT__u_disc__DOT__judge_id == r->ssa_top__DOT__u_disc__DOT__slot_id) {
            t.take = edge;
        }
        if (r->ssa_top__DOT__judged_valid && r->ssa_top__DOT__judged_channel == kChannel && !t.release) {
            t.release = edge;
            t.counted = r->ssa_top__DOT__judged_complete;
        }
        t.records += r->ssa_top__DOT__record_valid && r->ssa_top__DOT__record_ready;

        if (t.placed.size() > t.decodes.size() && edge > t.placed.back() &&
            (r->ssa_top__DOT__u_sched__DOT__bus_response & 2)) {
            t.decodes.push_back(edge);
        }

        // aimed accesses, one at a time
        if (next < aims.size() && edge >= aims[next].edge && (t.placed.empty() || bench.forced_done())) {
            bench.force_access(aims[next].address, true, aims[next].data);
            t.placed.push_back(edge);
            ++next;
        }
    });
    const uint64_t end = bench.core_cycles() + limit;
    while (bench.core_cycles() < end && !done(t, bench.core_cycles())) bench.step();
    bench.watch(nullptr);
    return t;
}

// one access from the testbench, while the host is idle
uint32_t access(Bench& bench, uint32_t address, bool write, uint32_t data, bool* good) {
    // leave the request low for a few cycles, so the decoder sees a new one
    const uint64_t idle = bench.core_cycles() + 3;
    bench.run_until([&] { return bench.core_cycles() >= idle; }, 1 * kUs, "an idle bus");
    bench.force_access(address, write, data);
    const bool answered = bench.run_until([&] { return bench.forced_done(); }, 20 * kUs,
                                          text("answer to the access of 0x%06x", address));
    *good &= answered && !bench.forced_error();
    return answered ? uint32_t(bench.top().rootp->ssa_top__DOT__bus_response >> 2) : 0;
}

// the search's registers after a judgement
struct Listing {
    bool good = true;
    uint32_t count = 0;
    uint32_t progress = 0;
    uint32_t word2 = 0;
};

Listing listing(Bench& bench) {
    Listing l;
    l.count = access(bench, kSchedulerBase + kSpurCount, false, 0, &l.good);
    l.progress = access(bench, kSchedulerBase + kProgress, false, 0, &l.good);
    l.word2 = access(bench, kWord2, false, 0, &l.good);
    return l;
}

// A cancelled judgement counts nothing, lists no record and leaves the
// candidate held by its channel, so the channel is not retuned to a next one.
bool cancelled(const Trace& t, const Listing& l) {
    return l.good && !t.counted && t.records == 0 && l.count == 0 && l.progress == 0 && !(l.word2 & 1) &&
           (l.word2 & 8) && ((l.word2 >> 4) & 7) == uint32_t(kChannel);
}

// The cycles around which a sweep is aimed, and the latencies of the writes
// that make its events.
struct Target {
    uint64_t edge = 0;
    int64_t loss_latency = 0;
    int64_t tune_latency = 0;
    int64_t start_latency = 0;
    int64_t stop_latency = 0;
};

enum class Kind { kLoss, kRetune, kStop };
enum class Where { kStart, kTake, kRelease };

const char* kind_name(Kind kind) {
    return kind == Kind::kLoss ? "loss" : kind == Kind::kRetune ? "retune" : "stop";
}

const char* where_name(Where where) {
    return where == Where::kStart ? "reader start" : where == Where::kTake ? "take" : "release";
}

// the writes that make an event of the kind, the last one placed at the edge given
std::vector<Aim> aims_for(Kind kind, uint64_t place) {
    if (kind == Kind::kLoss) return {{place, kResyncAddress, 1}};
    if (kind == Kind::kStop) return {{place, kSchedulerBase + kSearchControl, 0}};
    return {{place - kStopLead, kSchedulerBase + kSearchControl, 0}, {place, kSchedulerBase + kSearchControl, 1}};
}

// The edge of the event that a run's writes made, 0 if none. The scheduler
// decodes a write at the edge before its ready shows, and the stop edge is
// the second edge after the decode.
uint64_t event_edge(const Trace& t, Kind kind, Where where) {
    if (kind == Kind::kLoss) return t.fault;
    if (kind == Kind::kStop) return t.decodes.empty() ? 0 : t.decodes.back() + 1;
    return where == Where::kTake ? t.candidate : t.tuned;
}

// Measure the latency of each event from the write that makes it, in
// forked runs from the present state.
void calibrate(Bench& bench, Target& target, const std::string& name) {
    const uint64_t now = bench.core_cycles();
    Report loss = fork_run(bench, name + ", loss latency", [&](Report& out) {
        const Trace t = watch_run(bench, aims_for(Kind::kLoss, now + 20), 2000,
                                  [](const Trace& t, uint64_t) { return t.fault != 0; });
        out.value[0] = t.fault ? int64_t(t.fault) - int64_t(t.placed.at(0)) : -1;
    });
    Report retune = fork_run(bench, name + ", retune latency", [&](Report& out) {
        const Trace t = watch_run(bench, aims_for(Kind::kRetune, now + 20 + kStopLead), 2000,
                                  [](const Trace& t, uint64_t) { return t.tuned && t.candidate; });
        const int64_t run = t.placed.size() == 2 ? int64_t(t.placed[1]) : 0;
        out.value[0] = t.tuned ? int64_t(t.tuned) - run : -1;
        out.value[1] = t.candidate ? int64_t(t.candidate) - run : -1;
    });
    Report stop = fork_run(bench, name + ", stop latency", [&](Report& out) {
        const Trace t = watch_run(bench, aims_for(Kind::kStop, now + 20), 2000,
                                  [](const Trace& t, uint64_t) { return !t.decodes.empty(); });
        const uint64_t edge = event_edge(t, Kind::kStop, Where::kRelease);
        out.value[0] = edge ? int64_t(edge) - int64_t(t.placed.at(0)) : -1;
    });
    target.loss_latency = loss.value[0];
    target.tune_latency = retune.value[0];
    target.start_latency = retune.value[1];
    target.stop_latency = stop.value[0];
    bench.check(target.loss_latency > 0 && target.tune_latency > 0 && target.start_latency > 0 &&
                    target.stop_latency > 0,
                text("%s: RESYNC placed to fault %lld cycles, RUN placed to the channel's new tuning %lld and to "
                     "its candidate start %lld cycles, stop placed to its stop edge %lld cycles",
                     name.c_str(), (long long)target.loss_latency, (long long)target.tune_latency,
                     (long long)target.start_latency, (long long)target.stop_latency));
}

// outcome of one offset of a sweep
struct Point {
    int offset = 0;
    bool hit = false;
    bool read = false;
};

// Run one offset, moving the write until its event lands on the offset. A
// run that misses its offset checks nothing and only moves the write.
Point sweep_point(Bench& bench, const Target& target, Kind kind, Where where, int offset,
                  const std::function<void(const Trace&, int, Report&)>& judge, uint64_t limit,
                  const std::function<bool(const Trace&, uint64_t)>& done) {
    const int64_t latency = kind == Kind::kLoss   ? target.loss_latency
                            : kind == Kind::kStop ? target.stop_latency
                            : where == Where::kTake ? target.start_latency
                                                    : target.tune_latency;
    int64_t place = int64_t(target.edge) + offset - latency;
    Point point;
    point.offset = offset;
    for (int attempt = 0; attempt < kTries; ++attempt) {
        const std::string name = text("%s at the %s %+d", kind_name(kind), where_name(where), offset);
        const Report report = fork_run(bench, name, [&](Report& out) {
            const Trace t = watch_run(bench, aims_for(kind, uint64_t(place)), limit, done);
            const uint64_t event = event_edge(t, kind, where);
            const int reached = event ? int(int64_t(event) - int64_t(target.edge)) : 1000000;
            bench.say("%s: event at edge %llu, %+d from edge %llu", name.c_str(), (unsigned long long)event, reached,
                      (unsigned long long)target.edge);
            out.value[0] = reached;
            out.value[1] = t.start != 0;
            if (reached == offset) judge(t, reached, out);
        });
        const int reached = int(report.value[0]);
        if (!report.sent) break;
        if (reached == offset) {
            point.hit = true;
            point.read = report.value[1] != 0;
            break;
        }
        if (reached == 1000000) break;
        place += offset - reached;
    }
    bench.check(point.hit, text("%s at the %s: an event reached offset %+d", kind_name(kind), where_name(where), offset));
    return point;
}

// Sweep a loss and a retune over the cycles around the channel's first
// reader start after the present state, each run up to the edge at which
// the frame's first bin would have been taken.
void start_sweep(Bench& bench, Target& target, uint64_t end) {
    bench.say("phase: loss and retune swept around the reader start of channel %d at edge %llu", kChannel,
              (unsigned long long)target.edge);
    calibrate(bench, target, "reader start");
    auto done = [end](const Trace&, uint64_t edge) { return edge >= end; };

    // A loss cancels every read from its abort edge on, and no bin of a
    // frame started before it reaches the averaging unit.
    for (int offset : kOffsets) {
        sweep_point(
            bench, target, Kind::kLoss, Where::kStart, offset,
            [&](const Trace& t, int reached, Report&) {
                int completed = 0;
                for (const auto& [edge, is_done] : t.events) completed += is_done && edge > t.fault;
                const bool good = t.reads_after_abort == 0 && t.bins_after_abort == 0 && completed == 0 &&
                                  t.taps.empty();
                bench.check(good, text("loss at the reader start %+d: %s, %d read enables and %d bins taken after "
                                       "the abort edge, %d averages completed and %zu tap streams after the loss",
                                       reached, t.start ? (t.start <= t.fault ? "frame started before the loss"
                                                                              : "frame started after the loss")
                                                        : "frame not started",
                                       t.reads_after_abort, t.bins_after_abort, completed, t.taps.size()));
            },
            end - bench.core_cycles() + 10, done);
    }

    // A frame of the old tuning is either skipped or read and then dropped
    // by the averaging unit, and the later the retune the likelier the read.
    std::vector<Point> points;
    for (int offset : kOffsets) {
        points.push_back(sweep_point(
            bench, target, Kind::kRetune, Where::kStart, offset,
            [&](const Trace& t, int reached, Report&) {
                int old_taps = 0;
                for (const auto& [edge, tuning] : t.taps) old_taps += tuning == t.tuning && edge > t.tuned;
                int completed = 0;
                for (const auto& [edge, is_done] : t.events) completed += is_done && edge > t.tuned;
                const bool one = (t.start != 0) != (t.skipped != 0);
                bench.check(one && old_taps == 0 && completed == 0,
                            text("retune at the reader start %+d: frame of tuning %u %s at edge %llu, %d tap streams "
                                 "of it and %d averages completed after the retune",
                                 reached, unsigned(t.tuning),
                                 t.start ? "read" : t.skipped ? "released unread" : "neither read nor released",
                                 (unsigned long long)(t.start ? t.start : t.skipped), old_taps, completed));
            },
            end - bench.core_cycles() + 10, done));
    }

    // The cycle of use ends one edge before the first read strobe shows,
    // and a tuning change up to the edge before that cycle cancels.
    int wrong = 0;
    std::string outcome;
    for (const Point& p : points) {
        if (!p.hit) continue;
        wrong += p.read != (p.offset > -kStrobeAfterUse - 1);
        outcome += text(" %+d %s", p.offset, p.read ? "read" : "skipped");
    }
    bench.check(wrong == 0 && !outcome.empty(),
                text("retune at the reader start: skipped exactly for a tuning change before the cycle of use, "
                     "offset %+d and earlier (%s)",
                     -kStrobeAfterUse - 1, outcome.empty() ? "no offset reached" : outcome.substr(1).c_str()));
}

// Sweep a loss and a retune over the cycles around the take of the
// channel's average, with the candidate's judgement to follow.
void take_sweep(Bench& bench, Target& target, const Trace& clean, const Listing& clean_list) {
    bench.say("phase: loss and retune swept around the take of channel %d's average at edge %llu", kChannel,
              (unsigned long long)target.edge);
    calibrate(bench, target, "take");
    const uint64_t end = target.edge + kJudged;
    auto done = [end](const Trace&, uint64_t edge) { return edge >= end; };
    bench.check(!cancelled(clean, clean_list),
                text("take: the same checks find the judgement of the run without an event counted (%s, %d records, "
                     "SPUR_COUNT %u, PROGRESS %u, word 2 0x%02x)",
                     clean.counted ? "counted" : "not counted", clean.records, clean_list.count,
                     clean_list.progress, clean_list.word2));

    for (Kind kind : {Kind::kLoss, Kind::kRetune}) {
        for (int offset : kOffsets) {
            sweep_point(
                bench, target, kind, Where::kTake, offset,
                [&](const Trace& t, int reached, Report&) {
                    const Listing l = listing(bench);
                    bench.check(cancelled(t, l),
                                text("%s at the take %+d: judgement %s, %d records, SPUR_COUNT %u, PROGRESS %u, word "
                                     "2 0x%02x (held by channel %d, not visited)",
                                     kind == Kind::kLoss ? "loss" : "retune", reached,
                                     !t.release ? "not released" : t.counted ? "counted" : "not counted", t.records,
                                     l.count, l.progress, l.word2, kChannel));
                },
                end - bench.core_cycles() + 10, done);
        }
    }
}

// Sweep a loss and a stop over the cycles around the release of the
// judgement, which the discrimination unit decides a cycle ahead. An event
// up to the edge before the release cancels it, and one at the release or
// later leaves it counted with its records.
void release_sweep(Bench& bench, Target& target, const Trace& clean, const Listing& clean_list) {
    bench.say("phase: loss and stop swept around the release of channel %d's judgement at edge %llu", kChannel,
              (unsigned long long)target.edge);
    calibrate(bench, target, "release");
    const uint64_t end = target.edge + 4500;
    auto done = [end](const Trace&, uint64_t edge) { return edge >= end; };
    for (Kind kind : {Kind::kLoss, Kind::kStop}) {
        for (int offset : kOffsets) {
            sweep_point(
                bench, target, kind, Where::kRelease, offset,
                [&](const Trace& t, int reached, Report&) {
                    const Listing l = listing(bench);
                    const bool counts = reached >= 0;
                    const bool good = counts ? l.good && t.counted && t.records == clean.records &&
                                                   l.count == clean_list.count && l.progress == 1 && (l.word2 & 1)
                                             : l.good && !t.counted && t.records == 0 && l.count == 0 &&
                                                   l.progress == 0 && !(l.word2 & 1);
                    bench.check(good, text("%s at the release %+d: judgement %s, %d records, SPUR_COUNT %u, PROGRESS "
                                           "%u, word 2 0x%02x, where the rule gives %s",
                                           kind_name(kind), reached,
                                           !t.release ? "not released" : t.counted ? "counted" : "not counted",
                                           t.records, l.count, l.progress, l.word2,
                                           counts ? "a counted judgement with its records" : "nothing counted"));
                },
                end - bench.core_cycles() + 10, done);
        }
    }
}

}  // namespace

// Every decision that the back end forms a cycle ahead must still see a
// loss, a retune or a stop at the edge before its use. Each offset runs in
// its own forked copy of the simulation from one state, on channel 0
// searching one candidate with K = 1 and N = 1.
void cancel_cases(Bench& bench) {
    bench.say("start: board reset, PLL lock, receiver training");
    if (!bench.run_until([&] { return bench.sample_locked(); }, 2 * kMs, "receiver lock")) return;
    bench.run_for(20 * kUs);

    bench.say("phase: one candidate on channel %d, K = 1, N = 1, without the host", kChannel);
    const ChannelSetup candidate{kChannel, 4.1e6, 0, 8, true, 1};
    model::DiscriminationSettings settings;
    settings.repeats = 1;
    bool good = true;
    access(bench, kSchedulerBase + kRepeats, true, 1, &good);
    access(bench, kSchedulerBase + kAveragesAll, true, 1, &good);
    access(bench, kSchedulerBase + kCandidateIndex, true, 0, &good);
    access(bench, kSchedulerBase + kCandidateOffset, true, model::offset_word(candidate.frequency), &good);
    access(bench, kSchedulerBase + kCandidateMode, true, uint32_t(candidate.decimation | candidate.gain << 4), &good);
    access(bench, kSchedulerBase + kCandidateCommit, true, 1, &good);
    access(bench, kSchedulerBase + kCandidateCount, true, 1, &good);
    for (int c = 0; c < 8; ++c) bench.set_averages(c, 1);
    bench.scoreboard().set_search(true, settings);
    access(bench, kSchedulerBase + kSearchControl, true, 1, &good);
    bench.check(good, "REPEATS 1, AVERAGES 1, one candidate committed and the search started by the testbench");
    if (!bench.run_until([&] { return bench.scoreboard().tuning(kChannel) != 0; }, 200 * kUs, "the candidate's retune"))
        return;

    // the first frame completes about 5.33 ms after the retune
    bench.run_for(5.15 * kMs);
    const uint64_t checkpoint = bench.core_cycles();
    bench.say("phase: run without an event from edge %llu", (unsigned long long)checkpoint);
    Trace clean;
    Listing clean_list;
    {
        // the copy's trace comes back as values
        Report again = fork_run(bench, "run without an event", [&](Report& out) {
            const Trace t = watch_run(bench, {}, 80000, [](const Trace& t, uint64_t edge) {
                return t.release && edge > t.release + 4200;
            });
            const Listing l = listing(bench);
            out.value[0] = int64_t(t.start);
            out.value[1] = int64_t(t.take);
            out.value[2] = int64_t(t.release);
            out.value[3] = int64_t(t.counted) | int64_t(t.records) << 1;
            out.value[4] = int64_t(l.count) | int64_t(l.progress) << 16 | int64_t(l.word2) << 32;
            out.value[5] = l.good;
            bench.say("run without an event: reader start at edge %llu, first tap word %llu, take %llu, release %llu "
                      "%s, %d records",
                      (unsigned long long)t.start, (unsigned long long)t.first_tap, (unsigned long long)t.take,
                      (unsigned long long)t.release, t.counted ? "counted" : "not counted", t.records);
        });
        clean.start = uint64_t(again.value[0]);
        clean.take = uint64_t(again.value[1]);
        clean.release = uint64_t(again.value[2]);
        clean.counted = again.value[3] & 1;
        clean.records = int(again.value[3] >> 1);
        clean_list.count = uint32_t(again.value[4] & 0xFFFF);
        clean_list.progress = uint32_t((again.value[4] >> 16) & 0xFFFF);
        clean_list.word2 = uint32_t(again.value[4] >> 32);
        clean_list.good = again.value[5] != 0;
    }
    bench.check(clean.start > checkpoint + 2 * kStopLead && clean.take > clean.start && clean.release > clean.take,
                text("run without an event: reader start %llu cycles after the fork, take %llu cycles after the start",
                     (unsigned long long)(clean.start - checkpoint), (unsigned long long)(clean.take - clean.start)));
    if (!(clean.start > checkpoint + 2 * kStopLead && clean.take > clean.start)) return;

    Target start_target;
    start_target.edge = clean.start;
    start_sweep(bench, start_target, clean.take + 200);

    // move the parent on to shortly before the take, as in the run without an event
    Trace parent = watch_run(bench, {}, clean.take - bench.core_cycles(), [&](const Trace&, uint64_t edge) {
        return edge + 2 * kStopLead + 200 >= clean.take;
    });
    bench.check(parent.start == clean.start, text("the parent's reader start at edge %llu, as in the forked run",
                                                  (unsigned long long)parent.start));
    Target take_target;
    take_target.edge = clean.take;
    take_sweep(bench, take_target, clean, clean_list);

    // and on to shortly before the release
    parent = watch_run(bench, {}, clean.release - bench.core_cycles(), [&](const Trace&, uint64_t edge) {
        return edge + 600 >= clean.release;
    });
    bench.check(parent.take == clean.take, text("the parent's take at edge %llu, as in the forked run",
                                                (unsigned long long)parent.take));
    Target release_target;
    release_target.edge = clean.release;
    release_sweep(bench, release_target, clean, clean_list);

    // finish the parent without an event and compare with the model
    bench.say("phase: the candidate judged without an event");
    const Trace rest = watch_run(bench, {}, 40000, [](const Trace& t, uint64_t edge) {
        return t.release && edge > t.release + 4200;
    });
    const Listing l = listing(bench);
    const auto& model_records = bench.scoreboard().records();
    bench.check(l.good && rest.release == clean.release && rest.counted && l.count == model_records.size() &&
                    l.count > 0 && l.progress == 1 && (l.word2 & 0xB) == (1u | uint32_t(model_records.empty() ? 0 : 2)),
                text("without an event the judgement counts: release at edge %llu, SPUR_COUNT %u as the model's %zu, "
                     "PROGRESS %u, word 2 0x%02x",
                     (unsigned long long)rest.release, l.count, model_records.size(), l.progress, l.word2));
    access(bench, kSchedulerBase + kSearchControl, true, 0, &good);
    bench.scoreboard().set_search(false, settings);
}

}  // namespace ssa::tb::top
