// Top-level max-hold trace cases

#include "bench.h"

namespace ssa::tb::top {

namespace {

using Root = Vssa_top___024root;

constexpr int kBins = 4096;

std::string us(double ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.2f us", ps * 1e-6);
    return text;
}

// rising edges of clk_core, seen from a watcher that runs in every time slot
class RisingEdge {
public:
    bool operator()(const Root* r) {
        const bool level = r->ssa_top__DOT__clk_core;
        const bool rise = level && !level_;
        level_ = level;
        return rise;
    }

private:
    bool level_ = true;
};

int trace_of(uint32_t address) { return int(address >> 12) & 1; }
int bin_of(uint32_t address) { return int(address & 0xFFF); }
int channel_of(uint32_t address) { return int(address >> 15) & 7; }

// Every channel at D = 64 with 50% overlap, the worst load. Channel 0 starts
// next to the 2.239 MHz tone, 81 dB above the floor, and moves to 3.0 MHz,
// where no tone is within its band.
const ChannelSetup kStrong{0, 2.35e6, 0, 8, true, 2};
const ChannelSetup kQuiet{0, 3.0e6, 0, 10, true, 2};
const std::vector<ChannelSetup> kOthers = {
    {1, 1.2e6, 0, 10, true, 1}, {2, 4.0e6, 0, 10, true, 1}, {3, 4.3e6, 0, 10, true, 2},
    {4, 5.2e6, 0, 10, true, 1}, {5, 1.45e6, 0, 10, true, 2}, {6, 4.9e6, 0, 10, true, 1},
    {7, 0.8e6, 0, 10, true, 3},
};

// The records are copied, because the scoreboard's list grows as the run goes on.
using Record = std::optional<BufferRecord>;

// the n-th completion (from 0) of a tuning on a channel, and the voids after a time
const BufferRecord* completion(Bench& bench, int channel, uint8_t tuning, int n) {
    for (const auto& r : bench.scoreboard().buffer_records()) {
        if (r.done && r.channel == channel && r.tuning == tuning && n-- == 0) return &r;
    }
    return nullptr;
}

const BufferRecord* last_completion(Bench& bench, int channel) {
    const BufferRecord* last = nullptr;
    for (const auto& r : bench.scoreboard().buffer_records()) {
        if (r.done && r.channel == channel) last = &r;
    }
    return last;
}

std::vector<BufferRecord> voids_between(Bench& bench, int channel, double from, double to) {
    std::vector<BufferRecord> found;
    for (const auto& r : bench.scoreboard().buffer_records()) {
        if (!r.done && r.channel == channel && r.time > from && r.time < to) found.push_back(r);
    }
    return found;
}

const ExpectedAverage* model_of(Bench& bench, const Record& r) {
    return r ? bench.scoreboard().find(r->channel, r->tuning, r->first_index) : nullptr;
}

Record copy(const BufferRecord* r) {
    return r ? Record(*r) : std::nullopt;
}

// Wait for a completion of a tuning and say where it lies.
Record wait_completion(Bench& bench, int channel, uint8_t tuning, int n, double limit, const std::string& what) {
    bench.run_until([&] { return completion(bench, channel, tuning, n) != nullptr; }, limit, what);
    const Record r = copy(completion(bench, channel, tuning, n));
    if (r) {
        bench.say("%s: buffer %d, index %llu, both traces %s", what.c_str(), r->buffer,
                  (unsigned long long)r->first_index, r->traces_equal ? "equal to the model" : "differ");
    }
    return r;
}

// Bins in which a max-hold trace left in a buffer is larger than the trace
// that followed it there, so that a leak of the old one would show.
int larger_bins(const std::vector<uint64_t>& left, const std::vector<uint64_t>& later) {
    int count = 0;
    for (size_t b = 0; b < left.size() && b < later.size(); ++b) count += left[b] > later[b];
    return count;
}

uint64_t ratio_at_peak(const std::vector<uint64_t>& strong, const std::vector<uint64_t>& weak, int* peak) {
    *peak = int(std::max_element(strong.begin(), strong.end()) - strong.begin());
    const double a = double(model::float_value(strong[*peak]));
    const double b = std::max(1.0, double(model::float_value(weak[*peak])));
    return uint64_t(a / b);
}

// Channel 0's buffers: A1 completes with the strong tone in one buffer, A2
// opens in the other and is abandoned by the retune, B1 opens where A2 was,
// and B2 reuses A1's buffer.
struct Reuse {
    uint8_t strong = 0;
    uint8_t quiet = 0;
    double retune_time = 0;
    Record a1;
};

Reuse open_and_abandon(Bench& bench) {
    Reuse reuse;
    bench.run_until([&] { return bench.scoreboard().tuning(0) != 0; }, 1 * kMs, "channel 0 retune seen");
    reuse.strong = bench.scoreboard().tuning(0);
    reuse.a1 = wait_completion(bench, 0, reuse.strong, 0, 12 * kMs, "channel 0 first average beside the tone");

    // wait until the opening pass of A2 has written both traces whole
    bench.run_until(
        [&] {
            return bench.scoreboard().pass_open(0) && bench.scoreboard().pass_words(0) == 2 * kBins &&
                   reuse.a1 && bench.scoreboard().pass_buffer(0) != reuse.a1->buffer;
        },
        4 * kMs, "channel 0 second average opened");
    bench.say("case: abandoned average, channel 0 retuned to 3.0 MHz with its second average open in buffer %d",
              bench.scoreboard().pass_buffer(0));
    reuse.retune_time = bench.now();
    configure(bench, planted("traces_no_tone") ? kStrong : kQuiet);
    bench.run_until([&] { return bench.scoreboard().tuning(0) != reuse.strong; }, 1 * kMs,
                    "channel 0 retune to 3.0 MHz seen");
    reuse.quiet = bench.scoreboard().tuning(0);
    return reuse;
}

void check_abandoned(Bench& bench, const Reuse& reuse) {
    const std::string name = "abandoned average";
    const Record b1 = wait_completion(bench, 0, reuse.quiet, 0, 12 * kMs, "channel 0 first average at 3.0 MHz");
    const auto voids = voids_between(bench, 0, reuse.retune_time, b1 ? b1->time : bench.now());
    Record abandoned;
    for (const auto& v : voids) {
        if (v.buffer >= 0) abandoned = v;
    }
    bench.check(abandoned.has_value(), name + ": the retune voided channel 0's open average (" +
                                          std::to_string(voids.size()) + " voids)");
    if (!abandoned || !b1) return;
    const auto* model = model_of(bench, b1);
    const int larger = model ? larger_bins(abandoned->left_max, model->average.max_hold) : 0;
    bench.check(b1->buffer == abandoned->buffer && larger > 0,
                name + ": the next average opened in the abandoned buffer " + std::to_string(abandoned->buffer) +
                    ", whose old max-hold trace is larger in " + std::to_string(larger) + " bins");
    bench.check(b1->traces_equal, name + ": both traces of that average equal the model, no old maximum kept");
}

void check_reuse(Bench& bench, const Reuse& reuse) {
    const std::string name = "buffer reuse after a strong tone";
    const Record b2 = wait_completion(bench, 0, reuse.quiet, 1, 10 * kMs, "channel 0 second average at 3.0 MHz");
    if (!b2 || !reuse.a1) {
        bench.check(false, name + ": both averages completed");
        return;
    }
    const auto* strong = model_of(bench, reuse.a1);
    const auto* quiet = model_of(bench, b2);
    int peak = 0;
    const uint64_t ratio = strong && quiet ? ratio_at_peak(strong->average.max_hold, quiet->average.max_hold, &peak) : 0;
    bench.say("%s: tone at bin %d, max-hold %.3g times that of the later average there", name.c_str(), peak,
              double(ratio));
    bench.check(b2->buffer == reuse.a1->buffer && ratio >= 1024,
                name + ": the second average at 3.0 MHz took buffer " + std::to_string(b2->buffer) +
                    " of the average with the tone, 30 dB below it at the tone's bin");
    bench.check(reuse.a1->traces_equal && b2->traces_equal,
                name + ": both averages equal the model in both traces, no stale maximum leaked");
}

// A bad word in output sample 13,000 of channel 0 lies in frames 5 and 6 of
// its tuning. The average of frames 4 and 5 is voided, frame 6 is dropped,
// and frames 7 and 8 make the next average in the voided buffer.
uint64_t plant_bad_word(Bench& bench) {
    const uint64_t first = *bench.scoreboard().first_sample(0);
    const uint64_t index = first + uint64_t(65 + 13000) * 64 - 1;
    if (!planted("traces_no_error")) bench.front().corrupt(bench.scoreboard().slot_of(index));
    bench.say("bad word planted at index %llu, in frames 5 and 6 of channel 0", (unsigned long long)index);
    return index;
}

void check_voided(Bench& bench, const Reuse& reuse) {
    const std::string name = "voided average";
    const Record b2 = copy(completion(bench, 0, reuse.quiet, 1));
    const Record b3 = wait_completion(bench, 0, reuse.quiet, 2, 20 * kMs, "channel 0 average after the bad word");
    if (!b2 || !b3) {
        bench.check(false, name + ": averages before and after the bad word completed");
        return;
    }
    const auto voids = voids_between(bench, 0, b2->time, b3->time);
    const Record voided = voids.empty() ? std::nullopt : Record(voids.back());
    bench.check(voided && voided->buffer >= 0,
                name + ": the average holding the bad word was voided (" + std::to_string(voids.size()) + " voids)");
    const auto* model = model_of(bench, b3);
    bench.check(voided && model && b3->buffer == voided->buffer && model->average.header.first.first_index >
                    b2->first_index,
                name + ": the next average opened in the voided buffer " +
                    std::to_string(voided ? voided->buffer : -1));
    bench.check(b3->traces_equal, name + ": both traces of that average equal the model");
}

bool unit_ready(const Root* r) { return (r->ssa_top__DOT__u_avg__DOT__bus_response >> 1) & 1; }
bool average_done_on(const Root* r, int channel) {
    return r->ssa_top__DOT__average_done && r->ssa_top__DOT__average_channel == channel;
}
bool last_tap_on(const Root* r, int channel) {
    const int tap_channel = int(r->ssa_top__DOT__tap_tag[2] >> 18) & 7;
    return r->ssa_top__DOT__tap_valid && r->ssa_top__DOT__tap_last && tap_channel == channel;
}
bool last_max_hold(uint32_t address, int channel) {
    return channel_of(address) == channel && trace_of(address) == 1 && bin_of(address) == kBins - 1;
}

uint64_t held_index(const std::vector<uint32_t>& header) {
    return header.size() == 8 ? uint64_t(header[kHeldIndexLow]) | uint64_t(header[kHeldIndexHigh] & 0xFFFF) << 32
                              : ~0ull;
}

// the last completion on a channel before a time, or the first at or after it
Record completed_around(Bench& bench, int channel, double time, bool before) {
    Record found;
    for (const auto& r : bench.scoreboard().buffer_records()) {
        if (r.done && r.channel == channel && (r.time < time) == before) {
            found = r;
            if (!before) break;
        }
    }
    return found;
}

// Edges are counted as core_cycles() at each rising edge of clk_core. The
// SRAM model reports a write one edge after the SRAM edge that took it,
// because it waits for the half cycles that follow, so a landing is counted
// at the edge before the report.
uint64_t landing_edge(Bench& bench) { return bench.core_cycles() - 1; }

// The offset runs from the tap of a final pass's last bin to the landing of
// that bin's max-hold write, the latency from a request placed on the bus to
// the averaging unit's ready.
struct HoldTiming {
    uint64_t offset = 0;
    uint64_t latency = 0;
};

const int kHoldChannel = 2;
const uint32_t kHoldControl = kAveragingBase + 16 * kHoldChannel + kControl;

// Measure the offset on one final pass of channel 2, then time a release of
// channel 2, which holds nothing yet. A release takes the same decode and
// command steps as a hold.
HoldTiming hold_timing(Bench& bench) {
    const int channel = kHoldChannel;
    bench.say("phase: timing of channel 2's pass end and of a hold");
    HoldTiming timing;
    struct {
        uint64_t tap = 0;
        uint64_t landed = 0;
        uint64_t done = 0;
        uint64_t requested = 0;
        uint64_t ready = 0;
    } m;
    RisingEdge edge;
    bench.watch_writes([&](uint32_t address, uint64_t) {
        if (m.tap && !m.landed && last_max_hold(address, channel)) m.landed = landing_edge(bench);
    });
    bench.watch([&] {
        const Root* r = bench.top().rootp;
        if (!edge(r)) return;
        if (!m.tap && last_tap_on(r, channel)) m.tap = bench.core_cycles();
        if (m.landed && !m.done && average_done_on(r, channel)) m.done = bench.core_cycles();
    });
    bench.run_until([&] { return m.done != 0; }, 4 * kMs, "a final pass of channel 2 from its tap");
    bench.watch_writes({});
    timing.offset = m.tap && m.landed > m.tap ? m.landed - m.tap : 0;
    bench.say("channel 2 pass end: tap of bin 4095 at edge %llu, last max-hold write landed at edge %llu, "
              "average_done at edge %llu, offset %llu edges",
              (unsigned long long)m.tap, (unsigned long long)m.landed, (unsigned long long)m.done,
              (unsigned long long)timing.offset);

    // time a release from the request to the unit's ready
    bench.watch([&] {
        const Root* r = bench.top().rootp;
        if (!edge(r)) return;
        if (!m.requested) {
            m.requested = bench.core_cycles();
            bench.force_access(kHoldControl, true, 2);
        } else if (!m.ready && unit_ready(r)) {
            m.ready = bench.core_cycles();
        }
    });
    bench.run_until([&] { return m.ready && bench.forced_done(); }, 100 * kUs, "a timed release of channel 2");
    bench.watch({});
    timing.latency = m.ready > m.requested && !bench.forced_error() ? m.ready - m.requested : 0;
    bench.say("release of channel 2: request placed at edge %llu, unit ready at edge %llu, latency %llu edges",
              (unsigned long long)m.requested, (unsigned long long)m.ready, (unsigned long long)timing.latency);
    return timing;
}

// A hold of channel 2 whose request is placed so that the unit's ready
// comes `shift` edges after the landing of the last max-hold write of a
// final pass, predicted from the tap of that pass's last bin. With
// `after_completion` the pass aimed at is the first to begin after the next
// completion, so that a previous LATEST exists.
struct Aim {
    bool too_late = false;
    uint64_t tap = 0;
    uint64_t due = 0;
    uint64_t requested = 0;
    uint64_t ready = 0;
    uint64_t landed = 0;
    uint64_t done = 0;
    bool ended = false;
    Record previous;
    Record completing;
    uint64_t held = ~0ull;
    uint8_t held_tag = 0;
    bool holds = false;
};

Aim aimed_hold(Bench& bench, const HoldTiming& timing, int64_t shift, bool after_completion,
               const std::string& name) {
    const int channel = kHoldChannel;
    Aim a;
    bool armed = !after_completion;
    double pass_start = 0;
    RisingEdge edge;
    bench.watch_writes([&](uint32_t address, uint64_t) {
        if (a.tap && !a.landed && last_max_hold(address, channel)) a.landed = landing_edge(bench);
    });
    bench.watch([&] {
        const Root* r = bench.top().rootp;
        if (!edge(r)) return;
        const uint64_t now = bench.core_cycles();
        if (!armed) {
            armed = average_done_on(r, channel);
            return;
        }
        if (!a.tap && last_tap_on(r, channel)) {
            a.tap = now;
            pass_start = bench.scoreboard().pass_start(channel);
            const int64_t due = int64_t(now + timing.offset) + shift - int64_t(timing.latency);
            a.too_late = due < int64_t(now);
            a.due = uint64_t(std::max<int64_t>(due, 0));
        }
        if (a.tap && !a.too_late && !a.requested && now == a.due) {
            a.requested = now;
            bench.force_access(kHoldControl, true, 1);
        }
        if (a.requested && !a.ready && unit_ready(r)) a.ready = now;
        if (a.tap && !a.done && average_done_on(r, channel)) a.done = now;
    });
    bench.run_until(
        [&] {
            return a.too_late || (a.requested && bench.forced_done() && a.landed && a.done &&
                                  completed_around(bench, channel, pass_start, false));
        },
        12 * kMs, name + ": the aimed hold and the completion");
    bench.watch_writes({});
    bench.watch({});
    a.previous = completed_around(bench, channel, pass_start, true);
    a.completing = completed_around(bench, channel, pass_start, false);
    bench.say("%s: tap of bin 4095 at edge %llu, request placed at edge %llu, unit ready at edge %llu, last "
              "max-hold write landed at edge %llu, average_done at edge %llu",
              name.c_str(), (unsigned long long)a.tap, (unsigned long long)a.requested, (unsigned long long)a.ready,
              (unsigned long long)a.landed, (unsigned long long)a.done);
    if (a.too_late) bench.say("%s: the tap comes too late to place the request", name.c_str());

    uint32_t status = 0;
    const auto header = bench.read(kAveragingBase + 16 * channel, 8, &status);
    a.ended = a.requested && bench.forced_done() && !bench.forced_error();
    a.held = held_index(header);
    a.held_tag = header.size() == 8 ? uint8_t(header[kHeldTag]) : 0;
    a.holds = a.ended && header.size() == 8 && (header[kControl] & 1);
    return a;
}

bool holds_record(const Aim& a, const Record& r) {
    return a.holds && r && a.held == r->first_index && a.held_tag == r->tuning;
}

std::string index_of(const Record& r) {
    return r ? std::to_string(r->first_index) : std::string("none");
}

// A request placed in the cycle of the landing edge reaches the unit after
// the completion and takes the new average.
void hold_in_landing_cycle(Bench& bench, const HoldTiming& timing) {
    const bool measured = timing.offset > 0 && timing.latency > 0;
    const std::string name = "hold requested in the cycle of the last max-hold write";
    bench.say("case: %s, channel %d", name.c_str(), kHoldChannel);
    const int64_t shift = planted("traces_hold_at_tap") ? int64_t(timing.latency) - int64_t(timing.offset)
                                                        : int64_t(timing.latency);
    const Aim a = aimed_hold(bench, timing, shift, false, name);
    bench.check(measured && a.ended, name + ": the hold ended without error");
    bench.check(measured && a.requested == a.landed && a.previous && holds_record(a, a.completing),
                name + ": request at edge " + std::to_string(a.requested) + ", the landing edge " +
                    std::to_string(a.landed) + ", took the new average (index " + index_of(a.completing) +
                    "), not the previous LATEST (index " + index_of(a.previous) + "), held " +
                    std::to_string(a.held));
    bench.check(bench.write(kHoldControl, {2}) == 0, name + ": release");
}

// A hold that takes effect at the edge at which the SRAM takes the last
// max-hold write holds the previous LATEST, and one that takes effect one
// edge after the completion holds the new average.
void aimed_holds(Bench& bench, const HoldTiming& timing) {
    const bool measured = timing.offset > 0 && timing.latency > 0;
    const std::string at = "hold taking effect at the last max-hold write";
    bench.say("case: %s, channel %d", at.c_str(), kHoldChannel);
    const Aim landing = aimed_hold(bench, timing, planted("traces_aim_late") ? 2 : 0, true, at);
    bench.check(measured && landing.ready && landing.ready == landing.landed,
                at + ": unit ready at edge " + std::to_string(landing.ready) + ", last max-hold write at edge " +
                    std::to_string(landing.landed));
    bench.check(measured && landing.completing && holds_record(landing, landing.previous),
                at + ": the hold took the previous LATEST (index " + index_of(landing.previous) +
                    "), not the average completing (index " + index_of(landing.completing) + "), held " +
                    std::to_string(landing.held));
    bench.write(kHoldControl, {2});

    // The completion of the pass above left a LATEST, so aim at the next pass.
    const std::string after = "hold taking effect one edge after a completion";
    bench.say("case: %s, channel %d", after.c_str(), kHoldChannel);
    const Aim next = aimed_hold(bench, timing, planted("traces_aim_early") ? 0 : 2, false, after);

    // take the completion one edge before average_done, which is registered after LATEST changes
    const uint64_t completion = next.done ? next.done - 1 : 0;
    bench.check(measured && next.ready && completion == next.landed + 1 && next.ready == completion + 1,
                after + ": unit ready at edge " + std::to_string(next.ready) + ", completion at edge " +
                    std::to_string(completion) + " (average_done at edge " + std::to_string(next.done) +
                    "), last max-hold write at edge " + std::to_string(next.landed));
    bench.check(measured && next.previous && holds_record(next, next.completing),
                after + ": the hold took the new average (index " + index_of(next.completing) +
                    "), not the previous LATEST (index " + index_of(next.previous) + "), held " +
                    std::to_string(next.held));
    bench.write(kHoldControl, {2});
}

// Hold channel 2 one cycle after a completion event, which takes the new
// average.
void hold_after_completion(Bench& bench) {
    const int channel = kHoldChannel;
    const uint32_t control = kHoldControl;
    const std::string after = "hold one cycle after a completion";
    struct {
        bool seen = false;
        bool placed = false;
    } v;
    RisingEdge next_edge;
    bench.watch([&] {
        const Root* r = bench.top().rootp;
        if (!next_edge(r) || v.placed) return;
        if (v.seen) {
            bench.force_access(control, true, planted("traces_hold_late") ? 2 : 1);
            v.placed = true;
            return;
        }
        if (r->ssa_top__DOT__average_done && r->ssa_top__DOT__average_channel == channel) v.seen = true;
    });
    bench.run_until([&] { return v.placed && bench.forced_done(); }, 4 * kMs, after + ": the completion and the hold");
    bench.watch({});
    const Record newest = copy(last_completion(bench, channel));
    uint32_t status = 0;
    const auto header = bench.read(kAveragingBase + 16 * channel, 8, &status);
    const uint64_t held_now = held_index(header);
    bench.check(v.placed && bench.forced_done() && !bench.forced_error() && newest && header.size() == 8 &&
                    (header[kControl] & 1) && held_now == newest->first_index &&
                    uint8_t(header[kHeldTag]) == newest->tuning,
                after + ": the hold took the new average (index " + std::to_string(newest ? newest->first_index : 0) +
                    ", held " + std::to_string(held_now) + ")");
}

void hold_at_pass_end(Bench& bench) {
    bench.run_until([&] { return last_completion(bench, kHoldChannel) != nullptr; }, 8 * kMs,
                    "a complete average on channel 2");
    const HoldTiming timing = hold_timing(bench);
    hold_in_landing_cycle(bench, timing);
    aimed_holds(bench, timing);
    hold_after_completion(bench);
}

// Read both windows of channel 2's held buffer, block by block in turn,
// while all eight channels run, and compare each with the model.
void read_held_under_load(Bench& bench) {
    const int channel = 2;
    const std::string name = "held traces read under full load";
    bench.say("case: %s", name.c_str());
    int running = 0;
    for (int c = 0; c < 8; ++c) running += bench.scoreboard().completed(c) > 0;
    bench.check(running == 8, name + ": all eight channels have delivered averages (" + std::to_string(running) + ")");

    uint32_t status = 0;
    const auto header = bench.read(kAveragingBase + 16 * channel, 8, &status);
    const bool held = status == 0 && header.size() == 8 && (header[kControl] & 1);
    bench.check(held, name + ": channel 2 holds a buffer");
    if (!held) return;
    const uint64_t first = uint64_t(header[kHeldIndexLow]) | uint64_t(header[kHeldIndexHigh] & 0xFFFF) << 32;
    const auto* expected = bench.scoreboard().find(channel, uint8_t(header[kHeldTag]), first);
    bench.check(expected != nullptr, name + ": the held average is one the model completed");
    if (!expected) return;

    std::vector<uint64_t> traces[2] = {std::vector<uint64_t>(kBins), std::vector<uint64_t>(kBins)};
    const uint32_t windows[2] = {kSpectrumBase, kMaxHoldBase};
    int good_blocks[2] = {0, 0};
    const uint64_t taken = bench.bins_taken();
    const size_t accesses = bench.accesses().size();
    const double start = bench.now();
    for (int block = 0; block < 16; ++block) {
        for (int trace = 0; trace < 2; ++trace) {
            const uint32_t address = windows[trace] + 4096 * uint32_t(channel) + 256 * uint32_t(block);
            auto part = bench.read_spectrum(address, 256, &status);
            if (status != 0 || part.size() != 256) {
                bench.say("%s: READ_SPECTRUM of 0x%06x ended with status %u", name.c_str(), address, status);
                continue;
            }
            if (planted("traces_read") && trace == 1 && block == 3) part[9] ^= 1ull << 30;
            std::copy(part.begin(), part.end(), traces[trace].begin() + 256 * block);
            ++good_blocks[trace];
        }
    }
    uint64_t longest = 0;
    int waited = 0;
    for (size_t k = accesses; k < bench.accesses().size(); ++k) {
        const auto& a = bench.accesses()[k];
        if (a.address < kSpectrumBase) continue;
        longest = std::max(longest, a.cycles);
        waited += a.cycles > 40;
    }
    bench.say("%s: 32 blocks in %s, %llu bins taken by the averaging unit meanwhile, longest access %llu cycles, "
              "%d longer than 40",
              name.c_str(), us(bench.now() - start).c_str(), (unsigned long long)(bench.bins_taken() - taken),
              (unsigned long long)longest, waited);
    int differ[2] = {0, 0};
    for (int b = 0; b < kBins; ++b) {
        differ[0] += traces[0][b] != expected->average.sums[b];
        differ[1] += traces[1][b] != expected->average.max_hold[b];
    }
    bench.check(good_blocks[0] == 16 && differ[0] == 0,
                name + ": 4096 bins of the average window 0x100000 equal the model (" + std::to_string(differ[0]) +
                    " differ)");
    bench.check(good_blocks[1] == 16 && differ[1] == 0,
                name + ": 4096 bins of the max-hold window 0x108000 equal the model (" + std::to_string(differ[1]) +
                    " differ)");
    bench.check(bench.bins_taken() > taken && waited > 0, name + ": the reads competed with averaging passes");

    if (!planted("traces_release_late")) {
        bench.check(bench.write(kAveragingBase + 16 * channel + kControl, {2}) == 0, name + ": release");
    }
    bench.read_spectrum(kMaxHoldBase + 4096 * uint32_t(channel), 1, &status);
    const uint32_t max_status = status;
    bench.read_spectrum(kSpectrumBase + 4096 * uint32_t(channel), 1, &status);
    bench.check(max_status == 1 && status == 1, name + ": reads of either window after the release end with a bus error");
}

// Stop the front-end clock when channel 0's pass has written half of its
// bins. The pass is cut, the average voided, and the restarted channel's
// next average reuses the buffer with both traces equal to the model.
void stop_in_mid_pass(Bench& bench) {
    const std::string name = "lost clock in mid-pass";
    bench.say("case: %s, channel 0", name.c_str());
    struct {
        bool placed = false;
        int buffer = -1;
        int words_at_fault = -1;
        bool fault_seen = false;
    } w;
    bench.watch_writes([&](uint32_t address, uint64_t) {
        if (w.placed || channel_of(address) != 0 || trace_of(address) != 1 || bin_of(address) != kBins / 2) return;
        w.placed = true;
        w.buffer = int(address >> 13) & 3;
        bench.front().stop(bench.now(), 20 * kUs);
    });
    bench.watch([&] {
        if (w.placed && !w.fault_seen && bench.top().rootp->ssa_top__DOT__fault) {
            w.fault_seen = true;
            w.words_at_fault = bench.scoreboard().pass_words(0);
        }
    });
    const uint8_t epoch = bench.epoch();
    const size_t faults = bench.faults().size();
    const uint8_t tuning = bench.scoreboard().tuning(0);
    bench.run_until([&] { return w.placed; }, 4 * kMs, name + ": channel 0 in mid-pass");
    bench.run_until([&] { return bench.faults().size() > faults; }, 40 * kUs, name + ": loss detected");
    bench.watch_writes({});
    const double stop = bench.front().stop_time();
    const bool seen = bench.faults().size() > faults;
    const double fault = seen ? bench.faults()[faults] : bench.now();
    bench.check(seen && fault - stop < 10 * kUs && bench.epoch() == uint8_t(epoch + 1),
                name + ": lost clock detected within 10 us (" + us(fault - stop) + "), epoch raised by one");
    bench.run_until([&] { return !bench.core_half_in_reset() && bench.sample_locked(); }, 1 * kMs,
                    name + ": sample domain back and locked");
    bench.watch({});
    bench.check(w.fault_seen && w.words_at_fault > 0 && w.words_at_fault < 2 * kBins,
                name + ": the pass was cut after " + std::to_string(w.words_at_fault) + " of 8192 words");
    const auto voids = voids_between(bench, 0, stop, bench.now());
    bool voided_here = false;
    for (const auto& v : voids) voided_here |= v.buffer == w.buffer;
    int done = 0;
    for (const auto& e : bench.average_events()) done += e.done && e.time > fault && e.time < bench.now();
    bench.check(voided_here && done == 0,
                name + ": channel 0's average in buffer " + std::to_string(w.buffer) +
                    " voided, none completed before the recovery");

    bench.run_until([&] { return bench.scoreboard().tuning(0) != tuning; }, 1 * kMs, name + ": channel 0 restarted");
    const uint8_t restarted = bench.scoreboard().tuning(0);
    const Record next = wait_completion(bench, 0, restarted, 0, 10 * kMs, name + ": channel 0 average after it");
    bench.check(next && next->buffer == w.buffer && next->traces_equal,
                name + ": the restarted channel's first average reused buffer " + std::to_string(w.buffer) +
                    " with both traces equal to the model");
}

}  // namespace

void trace_cases(Bench& bench) {
    if (!start(bench)) return;
    bench.say("phase: all eight channels at D = 64 and 50%% overlap, N = 1 to 3");
    configure(bench, kStrong);
    for (const auto& c : kOthers) configure(bench, c);

    const uint64_t strong_first = bench.scoreboard().first_sample(0).value_or(0);
    Reuse reuse = open_and_abandon(bench);
    bench.run_until([&] { return bench.scoreboard().first_sample(0).value_or(0) != strong_first; }, 1 * kMs,
                    "channel 0's first sample at 3.0 MHz");
    plant_bad_word(bench);

    hold_at_pass_end(bench);
    read_held_under_load(bench);

    check_abandoned(bench, reuse);
    check_reuse(bench, reuse);
    check_voided(bench, reuse);
    stop_in_mid_pass(bench);

    int compared = 0;
    int single = 0;
    for (const auto& r : bench.scoreboard().buffer_records()) {
        compared += r.done;
        single += r.done && (r.channel == 1 || r.channel == 2 || r.channel == 4 || r.channel == 6);
    }
    bench.say("trace cases: %d averages with both traces compared in the SRAM, %d of them with N = 1", compared,
              single);
}

}  // namespace ssa::tb::top
