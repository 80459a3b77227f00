// Top-level clock stop cases

#include "bench.h"

namespace ssa::tb::top {

namespace {

using Root = Vssa_top___024root;

constexpr int kReaderIdle = 0;
constexpr int kReaderReading = 3;

// Every wait of these cases is cut short by the plant stops_wait, to show
// that a wait which runs out is reported.
double limit(double ps) {
    return planted("stops_wait") ? ps * 1e-3 : ps;
}

std::string us(double ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.2f us", ps * 1e-6);
    return text;
}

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

struct Tap {
    int channel = 0;
    uint8_t tuning = 0;
    uint64_t first_index = 0;
};

Tap tap_of(const Root* r) {
    const auto& w = r->ssa_top__DOT__tap_tag;
    Tap t;
    t.first_index = bits(w, 26, 48);
    t.tuning = uint8_t(bits(w, 74, 8));
    t.channel = int(bits(w, 82, 3));
    return t;
}

// Find the rising edges of clk_core from a watcher, which runs in every
// time slot.
class CoreEdge {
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

struct Loss {
    double stop = 0;
    double fault = 0;
};

// Wait for the loss to be detected and for the sample domain to come back
// locked, and check the detection time and the epoch.
Loss ride_out(Bench& bench, const std::string& name, uint8_t epoch_before, size_t faults_before) {
    bench.run_until([&] { return bench.faults().size() > faults_before; }, limit(40 * kUs), name + ": loss detected");
    Loss loss;
    loss.stop = bench.front().stop_time();
    const bool seen = bench.faults().size() > faults_before;
    loss.fault = seen ? bench.faults()[faults_before] : bench.now();
    const double delay = seen ? loss.fault - loss.stop : -1;
    bench.check(seen && delay > 0 && delay < 10 * kUs, name + ": lost clock detected within 10 us (" + us(delay) + ")");
    bench.run_until([&] { return !bench.core_half_in_reset() && bench.sample_locked(); }, limit(1 * kMs),
                    name + ": sample domain out of reset and locked again");
    bench.check(bench.faults().size() == faults_before + 1 && bench.epoch() == uint8_t(epoch_before + 1),
                name + ": one fault, epoch raised by one to " + std::to_string(bench.epoch()));
    bench.say("%s: recovered %s after the stop", name.c_str(), us(bench.now() - loss.stop).c_str());
    return loss;
}

int events_between(const Bench& bench, int channel, bool done, double from, double to) {
    if (done && planted("stops_window")) from -= 3 * kMs;
    int count = 0;
    for (const auto& e : bench.average_events()) {
        count += e.done == done && (channel < 0 || e.channel == channel) && e.time > from && e.time < to;
    }
    return count;
}

uint32_t held_tag(const ChannelSetup& c, const model::AverageHeader& h) {
    return uint32_t(h.first.tuning) | uint32_t(h.first.epoch) << 8 | uint32_t(c.decimation) << 16 |
           uint32_t(c.gain) << 20 | uint32_t(c.overlap) << 24 | 1u << 28 | uint32_t(h.overloaded) << 29;
}

// Stop while the FFT reads the second frame of an average of channel 1.
// The frame is dropped unreleased and the average in progress is voided.
void stop_in_fft_read(Bench& bench) {
    const std::string name = "stop in an FFT read";
    const ChannelSetup ch1{1, 1.2e6, 0, 10, true, 2};
    bench.say("case: %s, channel 1 at D = 64, N = 2", name.c_str());
    if (!planted("stops_no_retune")) configure(bench, ch1);
    bench.run_until([&] { return bench.scoreboard().tuning(1) != 0; }, limit(200 * kUs), "channel 1 retune seen");
    const uint8_t tuning1 = bench.scoreboard().tuning(1);
    const uint8_t tuning0 = bench.scoreboard().tuning(0);

    // place the stop early in the read of a frame that joins an average
    struct {
        bool placed = false;
        int position_at_stop = 0;
        bool fault_seen = false;
        int state = -1;
        int channel = -1;
        int position = -1;
        bool in_progress = false;
        int releases = 0;
    } w;
    const bool idle_plant = planted("stops_reader_idle");
    const bool late_plant = planted("stops_reader_late");
    CoreEdge edge;
    bench.watch([&] {
        const Root* r = bench.top().rootp;
        if (!edge(r)) return;
        const int state = r->ssa_top__DOT__u_fft__DOT__reader__DOT__state;
        const int channel = r->ssa_top__DOT__u_fft__DOT__reader__DOT__channel;
        const int position = r->ssa_top__DOT__u_fft__DOT__reader__DOT__position;
        const bool in_progress = (r->ssa_top__DOT__u_avg__DOT__acc_valid >> 1) & 1;
        bool moment = state == kReaderReading && channel == 1 && in_progress && position >= 16 && position < 1024;
        if (idle_plant) moment = state == kReaderIdle;
        if (late_plant) moment = state == kReaderReading && channel == 1 && in_progress && position >= 4090;
        if (!w.placed && moment) {
            bench.front().stop(bench.now(), 20 * kUs);
            w.placed = true;
            w.position_at_stop = position;
            return;
        }
        if (!w.placed) return;
        if (r->ssa_top__DOT__fault && !w.fault_seen) {
            w.fault_seen = true;
            w.state = state;
            w.channel = channel;
            w.position = position;
            w.in_progress = in_progress;
        }
        if (r->ssa_top__DOT__rst_core_half || !w.fault_seen) w.releases += (r->ssa_top__DOT__ring_release >> 1) & 1;
    });

    const uint8_t epoch = bench.epoch();
    const size_t faults = bench.faults().size();
    bench.run_until([&] { return w.placed; }, limit(12 * kMs),
                    name + ": the FFT reading channel 1 with an average open");
    bench.say("%s: stop placed at read position %d", name.c_str(), w.position_at_stop);
    const Loss loss = ride_out(bench, name, epoch, faults);
    bench.watch({});

    bench.check(w.fault_seen && w.state == kReaderReading && w.channel == 1,
                name + ": the FFT was reading channel 1's frame when the loss was seen (state " +
                    std::to_string(w.state) + ", channel " + std::to_string(w.channel) + ", position " +
                    std::to_string(w.position) + " of 4096)");
    bench.check(w.in_progress, name + ": channel 1 had an average in progress at the loss");
    bench.check(w.releases == 0, name + ": the frame being read was not released (" + std::to_string(w.releases) +
                                     " releases of channel 1)");
    bench.check(events_between(bench, 1, false, loss.stop, bench.now()) >= 1,
                name + ": channel 1's average in progress voided");
    bench.check(events_between(bench, -1, true, loss.fault, bench.now()) == 0 &&
                    bench.scoreboard().stale_completions() == 0,
                name + ": no average completed between the loss and the recovery");

    // wait for the restart without host action and an average of each channel
    bench.run_until(
        [&] {
            return bench.scoreboard().tuning(1) == uint8_t(tuning1 + 1) &&
                   bench.scoreboard().tuning(0) == uint8_t(tuning0 + 1);
        },
        limit(1 * kMs), name + ": channels 0 and 1 restarted");
    const int matched0 = bench.scoreboard().matched(0);
    const int matched1 = bench.scoreboard().matched(1);
    wait_completions(bench, 0, matched0 + 1, limit(8 * kMs), name + ": channel 0 average after the recovery");
    wait_completions(bench, 1, matched1 + 1, limit(12 * kMs), name + ": channel 1 average after the recovery");
    bench.check(bench.scoreboard().matched(1) > matched1 && bench.scoreboard().tuning(1) == uint8_t(tuning1 + 1),
                name + ": channel 1 restarted with tuning " + std::to_string(tuning1 + 1) +
                    " and its next average equals the model");
}

// Hold the latest average of channel 0, stop the clock and read the held
// spectrum through the stop and after it. A loss voids only averages in
// progress, so the held buffer, its header and the latest buffer stay.
void stop_while_held(Bench& bench) {
    const std::string name = "stop with a held buffer";
    const ChannelSetup ch0{0, 4.1e6, 0, 8, true, 1};
    const uint32_t base = kAveragingBase;
    const uint32_t spectrum = kSpectrumBase;
    bench.say("case: %s, channel 0 held and read", name.c_str());

    // hold a fresh average of channel 0
    const int matched = bench.scoreboard().matched(0);
    wait_completions(bench, 0, matched + 1, limit(4 * kMs), name + ": a new average of channel 0");
    bench.check(bench.write(base + kControl, {1}) == 0, name + ": hold of channel 0's latest average");
    uint32_t status = 0;
    auto header = bench.read(base + kControl, 8, &status);
    const bool header_good = status == 0 && header.size() == 8 && (header[kControl] & 1);
    bench.check(header_good, name + ": held header read, held valid");
    if (!header_good) return;
    if (planted("stops_held_index")) header[kHeldIndexLow] ^= 1;
    if (planted("stops_held_bin")) header[kHeldOffset] ^= 1;
    const uint64_t first = uint64_t(header[kHeldIndexLow]) | uint64_t(header[kHeldIndexHigh] & 0xFFFF) << 32;
    const auto* expected = bench.scoreboard().find(0, uint8_t(header[kHeldTag]), first);
    bench.check(expected != nullptr, name + ": the held average is one the model completed");
    if (!expected) return;
    const auto& h = expected->average.header;
    bench.check(header[kHeldTag] == held_tag(ch0, h) && header[kHeldOffset] == model::offset_word(ch0.frequency) &&
                    header[kHeldFrames] == (uint32_t(h.frames) | 1u << 16) &&
                    header[kHeldSaturated] == uint32_t(h.saturated_frames),
                name + ": HELD_TAG, HELD_OFFSET, HELD_FRAMES and HELD_SATURATED as the model");

    std::vector<uint64_t> bins(4096, 0);
    int blocks_read = 0;
    bool reads_good = true;
    auto read_block = [&](int block) {
        uint32_t s = 0;
        const double sent = bench.now();
        const size_t accesses = bench.accesses().size();
        auto part = bench.read_spectrum(spectrum + 256 * uint32_t(block), 256, &s);
        uint64_t longest = 0;
        for (size_t k = accesses; k < bench.accesses().size(); ++k) {
            longest = std::max(longest, bench.accesses()[k].cycles);
        }
        bench.say("%s: block %d read in %s, status %u, longest bin access %llu cycles%s", name.c_str(), block,
                  us(bench.now() - sent).c_str(), s, (unsigned long long)longest,
                  bench.front().stopped(bench.now()) ? ", clock stopped" : "");
        reads_good &= s == 0 && part.size() == 256;
        if (part.size() != 256) return;
        if (planted("stops_held_bin") && block == 1) part[7] ^= 1;
        std::copy(part.begin(), part.end(), bins.begin() + 256 * block);
        ++blocks_read;
    };

    // read blocks while the clock is stopped, and the header once the loss is seen
    const uint8_t epoch = bench.epoch();
    const size_t faults = bench.faults().size();
    double stop_length = 400 * kUs;
    if (planted("stops_short")) stop_length = 0.4 * kUs;
    if (planted("stops_long")) stop_length = 12 * kMs;
    bench.front().stop(bench.now(), stop_length);
    bench.run_for(0.1 * kUs);
    int block = 0;
    int during = 0;
    int after_loss = 0;
    bool header_checked = false;
    bool header_same = false;
    bool latest_kept = false;
    while (block < 16 && bench.front().stopped(bench.now())) {
        read_block(block++);
        if (!bench.front().stopped(bench.now())) break;
        ++during;
        if (bench.faults().size() == faults) continue;
        ++after_loss;
        if (header_checked) continue;
        header_checked = true;
        auto again = bench.read(base + kControl, 8, &status);
        if (planted("stops_held_bin") && again.size() == 8) again[kHeldTag] ^= 1u << 8;
        header_same = status == 0 && again.size() == 8 && (again[kControl] & 1) &&
                      std::equal(again.begin() + kHeldTag, again.begin() + kCounts, header.begin() + kHeldTag);
        const uint32_t other = bench.read_one(base + 16 + kControl, &status);
        latest_kept = status == 0 && (other & 2) && !(other & 4);
    }
    bench.say("%s: %d blocks read while the clock was stopped, %d of them after the loss was detected", name.c_str(),
              during, after_loss);
    bench.check(during >= 2 && after_loss >= 1 && reads_good,
                name + ": held spectrum read with status 0 while the clock was stopped, also after the loss was "
                       "detected");
    bench.check(header_checked && header_same,
                name + ": after the loss the buffer is still held and HELD_* are unchanged (epoch " +
                    std::to_string(h.first.epoch) + ")");
    bench.check(latest_kept, name + ": channel 1's latest average is still valid after the loss, none in progress");
    ride_out(bench, name, epoch, faults);

    // read the rest after the recovery
    while (block < 16) read_block(block++);
    int differ = 0;
    for (int b = 0; b < 4096; ++b) differ += bins[b] != expected->average.sums[b];
    bench.check(reads_good && blocks_read == 16 && differ == 0,
                name + ": 4096 held bins read during the stop and after the recovery equal the model (" +
                    std::to_string(differ) + " differ)");

    // read all again after an average of the new epoch has rotated the other buffers
    const int matched_after = bench.scoreboard().matched(0);
    wait_completions(bench, 0, matched_after + 1, limit(8 * kMs), name + ": channel 0 average after the recovery");
    bench.check(bench.scoreboard().matched(0) > matched_after && bench.scoreboard().tuning(0) != h.first.tuning,
                name + ": channel 0 restarted with a new tuning and its next average equals the model");
    const auto later = bench.read(base + kControl, 8, &status);
    blocks_read = 0;
    for (int b = 0; b < 16; ++b) read_block(b);
    differ = 0;
    for (int b = 0; b < 4096; ++b) differ += bins[b] != expected->average.sums[b];
    bench.check(status == 0 && later.size() == 8 &&
                    std::equal(later.begin() + kHeldTag, later.begin() + kCounts, header.begin() + kHeldTag) &&
                    reads_good && blocks_read == 16 && differ == 0,
                name + ": after an average of the new epoch the held header and 4096 bins are unchanged (" +
                    std::to_string(differ) + " differ)");

    bench.check(bench.write(base + kControl, {planted("stops_release") ? 3u : 2u}) == 0, name + ": release");
    bench.read_spectrum(spectrum, 1, &status);
    bench.check(status == 1, name + ": spectrum read after the release ends with a bus error");
}

// Stop between the mailbox's request and the sample side's acknowledge of a
// retune by hand. The cut retune is never delivered, and the channel
// restarts with its settings under the next tuning number.
void stop_in_retune(Bench& bench) {
    const std::string name = "stop in a retune handshake";
    const ChannelSetup ch0{0, 2.9e6, 0, 10, true, 1};
    const uint32_t base = kChannelBase;
    bench.say("case: %s, channel 0 retuned by hand", name.c_str());
    const uint8_t tuning = bench.scoreboard().tuning(0);
    const uint8_t cut = uint8_t(tuning + 1);
    const uint8_t restarted = uint8_t(tuning + 2);
    const uint32_t offset = model::offset_word(ch0.frequency);
    bench.set_averages(0, ch0.averages);
    bench.check(bench.write(base + kOffset, {offset, mode_word(ch0), uint32_t(ch0.averages)}) == 0,
                name + ": staged settings written");

    struct Retune {
        double time;
        uint8_t tuning;
        uint32_t offset;
        uint32_t mode;
    };
    struct {
        bool armed = true;
        bool placed = false;
        double toggled = 0;
        bool stop_checked = false;
        bool request = false;
        bool request_at_stop = false;
        bool acknowledge = false;
        bool valid = false;
        std::vector<Retune> retunes;
        uint8_t last_tap = 0;
        std::vector<uint8_t> completed;
    } w;
    const bool late_plant = planted("stops_after_ack");
    CoreEdge edge;
    bench.watch([&] {
        const Root* r = bench.top().rootp;
        const bool request = r->ssa_top__DOT__g_channel__BRA__0__KET____DOT__u_mailbox__DOT__request;
        const bool acknowledge = r->ssa_top__DOT__g_channel__BRA__0__KET____DOT__u_mailbox__DOT__acknowledge;
        if (w.armed && request != w.request) {
            w.armed = false;
            w.toggled = bench.now();
        }
        w.request = request;
        if (!w.armed && !w.placed && bench.now() >= w.toggled + (late_plant ? 0.3 * kUs : 0)) {
            bench.front().stop(bench.now(), planted("stops_short") ? 0.4 * kUs : 20 * kUs);
            w.placed = true;
        }
        if (w.placed && !w.stop_checked && bench.front().stopped(bench.now())) {
            w.stop_checked = true;
            w.request_at_stop = request;
            w.acknowledge = acknowledge;
        }

        // record retunes delivered and averages completed on channel 0
        const bool valid = r->ssa_top__DOT__g_channel__BRA__0__KET____DOT__retune_valid;
        if (valid && !w.valid) {
            const uint64_t settings = r->ssa_top__DOT__g_channel__BRA__0__KET____DOT__retune;
            w.retunes.push_back({bench.now(), uint8_t(settings >> 40), uint32_t(settings >> 8),
                                 uint32_t((settings >> 5) & 7) | uint32_t((settings >> 1) & 15) << 4 |
                                     uint32_t(settings & 1) << 8});
        }
        w.valid = valid;
        if (!edge(r)) return;
        if (r->ssa_top__DOT__tap_valid && r->ssa_top__DOT__tap_first && tap_of(r).channel == 0) {
            w.last_tap = tap_of(r).tuning;
        }
        if (r->ssa_top__DOT__average_done && r->ssa_top__DOT__average_channel == 0) w.completed.push_back(w.last_tap);
    });
    w.request = bench.top().rootp->ssa_top__DOT__g_channel__BRA__0__KET____DOT__u_mailbox__DOT__request;

    const uint8_t epoch = bench.epoch();
    const size_t faults = bench.faults().size();
    if (!planted("stops_no_retune")) bench.check(bench.write(base + kRetune, {1}) == 0, name + ": RETUNE written");
    bench.run_until([&] { return w.placed; }, limit(10 * kUs), name + ": the mailbox request");
    const double stop = ride_out(bench, name, epoch, faults).stop;
    bench.say("%s: request toggled at %.3f us, clock stopped %.0f ns later", name.c_str(), w.toggled * 1e-6,
              (stop - w.toggled) * 1e-3);
    bench.check(w.stop_checked && w.acknowledge != w.request_at_stop && stop > w.toggled,
                name + ": the clock stopped after the request toggled and before the sample side acknowledged it");

    // wait for the restart with the cut retune's settings
    bench.run_until([&] { return bench.scoreboard().tuning(0) == restarted; }, limit(1 * kMs),
                    name + ": channel 0 restarted");
    const int matched = bench.scoreboard().matched(0);
    wait_completions(bench, 0, matched + 1, limit(8 * kMs), name + ": channel 0 average after the recovery");
    bench.watch({});

    int cut_seen = 0;
    for (const auto& r : w.retunes) cut_seen += r.tuning == cut;
    bench.check(cut_seen == 0,
                name + ": the cut retune (tuning " + std::to_string(cut) + ") never reached the channel");
    int after_stop = 0;
    for (const auto& r : w.retunes) after_stop += r.time > stop;
    const bool restart_good = after_stop == 1 && w.retunes.back().tuning == restarted &&
                              w.retunes.back().offset == offset && w.retunes.back().mode == mode_word(ch0);
    bench.check(restart_good, name + ": channel 0 restarted once after the loss, with tuning " +
                                  std::to_string(restarted) + " and the settings of the cut retune");
    uint32_t status = 0;
    const auto state = bench.read(base + kState, 4, &status);
    bench.check(status == 0 && state.size() == 4 && (state[0] & 0xFF) == restarted && state[1] == offset &&
                    state[2] == mode_word(ch0) && state[3] == 0x3FF,
                name + ": STATE, CURRENT_OFFSET, CURRENT_MODE and CANDIDATE show the restarted retune");
    int cut_completed = 0;
    for (uint8_t t : w.completed) cut_completed += t == cut;
    bench.check(cut_completed == 0 && !w.completed.empty() && w.completed.back() == restarted &&
                    bench.scoreboard().matched(0) > matched,
                name + ": no average of the cut tuning, and the first of tuning " + std::to_string(restarted) +
                    " equals the model");
}

// Search one candidate with K = 2 and N = 1 and stop the clock in the pass of
// its second average, just after the discrimination unit declared a spur of
// it. No record of the voided average may reach the spur list, and the
// candidate starts again from its first average.
void stop_in_final_pass(Bench& bench) {
    const std::string name = "stop in a final pass";
    const ChannelSetup candidate{0, 4.1e6, 0, 8, true, 1};
    const uint32_t offset = model::offset_word(candidate.frequency);
    bench.say("case: %s, one candidate with K = 2, N = 1", name.c_str());
    uint32_t status = 0;

    // commit the candidate and the search settings
    model::DiscriminationSettings settings;
    settings.repeats = 2;
    bool good = bench.write(kSchedulerBase + kRepeats, {uint32_t(settings.repeats)}) == 0;
    good &= bench.write(kSchedulerBase + kAveragesAll, {1}) == 0;
    good &= bench.write(kSchedulerBase + kCandidateIndex,
                        {0, offset, uint32_t(candidate.decimation | candidate.gain << 4), 1}) == 0;
    good &= bench.write(kSchedulerBase + kCandidateCount, {1}) == 0;
    bench.check(good, name + ": REPEATS 2, AVERAGES 1 and one candidate committed");
    for (int c = 0; c < 8; ++c) bench.set_averages(c, 1);
    bench.scoreboard().set_search(true, settings);
    const uint8_t before = bench.scoreboard().tuning(0);
    const uint32_t run = planted("stops_no_retune") ? 0 : 1;
    bench.check(bench.write(kSchedulerBase + kSearchControl, {run}) == 0, name + ": search started");
    bench.run_until([&] { return bench.scoreboard().tuning(0) != before; }, limit(200 * kUs),
                    name + ": the candidate's retune on channel 0");
    const uint8_t tuning = bench.scoreboard().tuning(0);

    // follow the candidate's passes and the declarations made in them
    struct {
        int passes = 0;
        bool open = false;
        uint64_t first_index = 0;
        int tap_bin = 0;
        bool placed = false;
        int declared_bin = -1;
        int bin_at_stop = 0;
        bool fault_seen = false;
        bool open_at_fault = false;
        int bin_at_fault = 0;
        double ended = -1;
    } w;
    const bool late_plant = planted("stops_after_pass");
    CoreEdge edge;
    bench.watch([&] {
        const Root* r = bench.top().rootp;
        if (!edge(r)) return;
        if (r->ssa_top__DOT__tap_valid) {
            const Tap t = tap_of(r);
            if (t.channel == 0 && t.tuning == tuning) {
                w.tap_bin = r->ssa_top__DOT__tap_bin;
                if (r->ssa_top__DOT__tap_first) {
                    ++w.passes;
                    w.open = true;
                    w.first_index = t.first_index;
                }
                if (r->ssa_top__DOT__tap_last) {
                    w.open = false;
                    if (w.passes == 2) w.ended = bench.now();
                }
            }
        }
        if (r->ssa_top__DOT__u_disc__DOT__push_valid && r->ssa_top__DOT__u_disc__DOT__judge_id ==
                r->ssa_top__DOT__u_disc__DOT__slot_id && r->ssa_top__DOT__u_disc__DOT__judge_channel == 0 &&
            w.open && w.passes == 2 && !w.placed && !late_plant) {
            bench.front().stop(bench.now(), 20 * kUs);
            w.placed = true;
            w.declared_bin = r->ssa_top__DOT__u_disc__DOT__push_bin;
            w.bin_at_stop = w.tap_bin;
        }
        if (late_plant && !w.placed && w.ended >= 0 && bench.now() > w.ended + 30 * kUs) {
            bench.front().stop(bench.now(), 20 * kUs);
            w.placed = true;
        }
        if (w.placed && !w.fault_seen && r->ssa_top__DOT__fault) {
            w.fault_seen = true;
            w.open_at_fault = w.open;
            w.bin_at_fault = w.tap_bin;
        }
    });

    const uint8_t epoch = bench.epoch();
    const size_t faults = bench.faults().size();
    bench.run_until([&] { return w.placed; }, limit(12 * kMs),
                    name + ": a declaration in the pass of the second average");
    bench.say("%s: spur declared at bin %d while the pass wrote bin %d, clock stop placed", name.c_str(),
              w.declared_bin, w.bin_at_stop);
    const uint64_t voided_index = w.first_index;
    const Loss loss = ride_out(bench, name, epoch, faults);
    bench.check(w.placed && w.declared_bin >= 0,
                name + ": a spur of the second average was declared before the stop (bin " +
                    std::to_string(w.declared_bin) + ")");
    bench.check(w.fault_seen && w.open_at_fault,
                name + ": the loss was detected before the pass ended (bin " + std::to_string(w.bin_at_fault) +
                    " of 4096 written)");
    bench.check(events_between(bench, 0, false, loss.stop, bench.now()) >= 1 &&
                    events_between(bench, 0, true, loss.fault, bench.now()) == 0,
                name + ": the second average was voided, not completed");

    // check that the candidate starts again and nothing of the voided pass is listed
    bench.run_until([&] { return bench.scoreboard().tuning(0) == uint8_t(tuning + 1); }, limit(1 * kMs),
                    name + ": channel 0 restarted");
    bench.run_for(50 * kUs);
    const uint32_t count_after = bench.read_one(kSchedulerBase + kSpurCount, &status);
    bench.check(status == 0 && count_after == bench.scoreboard().records().size() && count_after == 0,
                name + ": SPUR_COUNT " + std::to_string(count_after) + " after the recovery, as the model");
    const uint32_t flags = bench.read_one(kCandidateList + 2, &status);
    const uint32_t held_by = bench.read_one(kChannelBase + kCandidate);
    bench.check(status == 0 && (flags & 0x7F) == 0x08 && held_by == 0,
                name + ": the candidate is held again by channel 0 and not visited (flags " +
                    std::to_string(flags & 0x7F) + ")");

    // wait for the candidate's two averages again
    bench.run_until(
        [&] {
            bench.run_for(500 * kUs);
            const uint32_t progress = bench.read_one(kSchedulerBase + kProgress);
            const uint32_t control = bench.read_one(kSchedulerBase + kSearchControl);
            return progress == 1 && !(control & 2);
        },
        limit(14 * kMs), name + ": the candidate visited");
    bench.watch({});
    bench.run_for(200 * kUs);

    const auto& expected = bench.scoreboard().records();
    const uint32_t count = bench.read_one(kSchedulerBase + kSpurCount, &status);
    bench.say("%s: spur list holds %u records, the model %zu", name.c_str(), count, expected.size());
    bench.check(status == 0 && count == expected.size() && count > 0,
                name + ": SPUR_COUNT equals the model's record count");
    int differ = 0;
    int from_voided = 0;
    for (uint32_t k = 0; k < count && k < expected.size(); ++k) {
        const auto words = bench.read(kSpurList + 8 * k, 8, &status);
        const model::SpurRecord& m = expected[k];
        const uint32_t want[8] = {
            uint32_t(m.channel) | uint32_t(m.decimation) << 4 | uint32_t(m.tuning) << 8 | uint32_t(m.bin) << 16,
            m.offset,
            uint32_t(m.peak),
            uint32_t(m.floor),
            uint32_t(m.peak >> 32) | uint32_t(m.floor >> 32) << 4 | uint32_t(m.average) << 16,
            uint32_t(m.first_index),
            uint32_t(m.first_index >> 32),
            0};
        differ += !(status == 0 && words.size() == 8 && std::equal(words.begin(), words.end(), want));
        if (words.size() == 8) {
            const uint64_t index = uint64_t(words[5]) | uint64_t(words[6]) << 32;
            from_voided += ((words[0] >> 8) & 0xFF) == tuning || index == voided_index;
        }
    }
    bench.check(differ == 0, name + ": every spur record equals the model's, word for word");
    bench.check(from_voided == 0, name + ": no record of tuning " + std::to_string(tuning) +
                                      " or of the voided average (first index " + std::to_string(voided_index) +
                                      ")");
    bool found = false;
    for (const auto& m : expected) found |= m.offset == offset;
    const uint32_t flags_end = bench.read_one(kCandidateList + 2, &status);
    bench.check(status == 0 && (flags_end & 0xF) == (1u | uint32_t(found) << 1),
                name + ": candidate flags visited and spur found as the model, not held");
    bench.check(bench.write(kSchedulerBase + kSearchControl, {0}) == 0, name + ": search stopped");
    bench.scoreboard().set_search(false, settings);
}

// what channel 7 and the scheduler did, by clk_core edge
struct LoopTrace {
    std::vector<std::pair<uint64_t, bool>> releases;      // judged_valid of the channel: edge, complete
    std::vector<uint64_t> tap_ends;                        // last tap word of one of its averages
    std::vector<std::pair<uint64_t, uint8_t>> tunings;    // its current_tuning changed: edge, tuning
    std::vector<std::tuple<uint64_t, uint8_t, uint32_t>> deliveries;   // retune_valid: edge, tuning, offset
    int records = 0;
};

// Stop the decide-and-retune loop on channel 7, which holds a later entry
// of the list, in the cycles in which the retune to its next entry has been
// accepted and waits in the mailbox. Channels 0 to 6 hold entries 0 to 6
// with K = 8 and N = 1,024 at D = 4,096, so channel 7 is the only idle
// channel for entries 7 to 9, which run with K = 1 and N = 1 at D = 64. The
// outcome is compared with the stop edge and tuning rule of the
// specification (section Scheduler).
void stop_with_retune_waiting(Bench& bench) {
    const std::string name = "stop with a retune waiting on channel 7";
    constexpr int kLast = 7;
    bench.say("case: %s", name.c_str());
    Root* r = bench.top().rootp;
    uint32_t status = 0;
    const double frequencies[10] = {0.6e6, 0.95e6, 1.3e6, 3.1e6, 3.45e6, 3.8e6, 4.5e6, 4.1e6, 2.9e6, 1.2e6};
    const int gains[10] = {10, 10, 10, 10, 10, 10, 10, 8, 10, 10};
    auto commit = [&](int entry, int decimation) {
        return bench.write(kSchedulerBase + kCandidateIndex,
                           {uint32_t(entry), model::offset_word(frequencies[entry]),
                            uint32_t(decimation | gains[entry] << 4), 1}) == 0;
    };
    auto word2 = [&](int entry) { return bench.read_one(kCandidateList + 4 * uint32_t(entry) + 2, &status); };

    // entries 0 to 6 on channels 0 to 6, which never finish in this case
    bool good = bench.write(kSchedulerBase + kSpurClear, {1}) == 0;
    good &= bench.write(kSchedulerBase + kRepeats, {8}) == 0;
    good &= bench.write(kSchedulerBase + kAveragesAll, {1024}) == 0;
    for (int k = 0; k < kLast; ++k) good &= commit(k, 6);
    good &= bench.write(kSchedulerBase + kCandidateCount, {uint32_t(kLast)}) == 0;
    for (int c = 0; c < kLast; ++c) bench.set_averages(c, 1024);
    bench.set_averages(kLast, 1);
    model::DiscriminationSettings settings;
    settings.repeats = 1;
    bench.scoreboard().set_search(true, settings);
    const size_t records_before = bench.scoreboard().records().size();
    good &= bench.write(kSchedulerBase + kSearchControl, {1}) == 0;
    bench.run_for(50 * kUs);
    int held = 0;
    for (int k = 0; k < kLast; ++k) held += (word2(k) & 0x7F) == (8u | uint32_t(k) << 4);
    bench.check(good && held == kLast, name + ": entries 0 to 6 held by channels 0 to 6");

    // entries 7 to 9 for channel 7
    good = bench.write(kSchedulerBase + kRepeats, {1}) == 0;
    good &= bench.write(kSchedulerBase + kAveragesAll, {1}) == 0;
    for (int k = kLast; k < 10; ++k) good &= commit(k, 0);
    good &= bench.write(kSchedulerBase + kCandidateCount, {10}) == 0;
    bench.run_for(50 * kUs);
    bench.check(good && (word2(kLast) & 0x7F) == (8u | uint32_t(kLast) << 4),
                name + ": K = 1, N = 1 and entries 7 to 9 committed, entry 7 held by channel 7");

    // follow channel 7, place a write when its edge comes and time its decode
    LoopTrace t;
    uint64_t seen = bench.core_cycles();
    bool delivered = false;
    uint8_t tuning = r->ssa_top__DOT__current_tuning[kLast];
    int tap_channel = -1;
    uint64_t place = 0;
    uint32_t place_address = 0;
    uint32_t place_data = 0;
    uint64_t placed = 0;
    uint64_t decoded = 0;
    uint64_t stop_edge = 0;
    std::function<void(uint64_t)> on_tap_end;
    bench.watch([&] {
        const bool valid = r->ssa_top__DOT__g_channel__BRA__7__KET____DOT__retune_valid;
        if (valid && !delivered) {
            const uint64_t word = r->ssa_top__DOT__g_channel__BRA__7__KET____DOT__retune;
            t.deliveries.emplace_back(bench.core_cycles(), uint8_t(word >> 40), uint32_t(word >> 8));
        }
        delivered = valid;
        const uint64_t edge = bench.core_cycles();
        if (edge == seen) return;
        seen = edge;
        if (r->ssa_top__DOT__judged_valid && r->ssa_top__DOT__judged_channel == kLast) {
            t.releases.emplace_back(edge, r->ssa_top__DOT__judged_complete);
        }
        t.records += r->ssa_top__DOT__record_valid && r->ssa_top__DOT__record_ready;
        if (r->ssa_top__DOT__tap_valid && r->ssa_top__DOT__tap_first) tap_channel = tap_of(r).channel;
        if (r->ssa_top__DOT__tap_valid && r->ssa_top__DOT__tap_last && tap_channel == kLast) {
            t.tap_ends.push_back(edge);
            if (on_tap_end) on_tap_end(edge);
        }
        if (r->ssa_top__DOT__current_tuning[kLast] != tuning) {
            tuning = r->ssa_top__DOT__current_tuning[kLast];
            t.tunings.emplace_back(edge, tuning);
        }
        if (placed && !decoded && (r->ssa_top__DOT__u_sched__DOT__bus_response & 2)) {
            decoded = edge;
            // The scheduler decodes a write at the edge before its ready, and
            // the stop edge is the second edge after the decode.
            if (place_address == kSchedulerBase + kSearchControl) stop_edge = decoded + 1;
        }
        if (stop_edge && edge == stop_edge) bench.scoreboard().set_search(false, settings);
        if (place && edge >= place && !placed) {
            bench.force_access(place_address, true, place_data);
            placed = edge;
        }
    });

    // entry 7 finishes without a stop: time its release and the retune to entry 8
    bench.run_until([&] { return !t.tunings.empty() && !t.deliveries.empty(); }, limit(8 * kMs),
                    name + ": entry 7 judged and channel 7 retuned to entry 8");
    if (t.releases.empty() || t.tap_ends.empty() || t.tunings.empty() || t.deliveries.empty()) {
        bench.watch({});
        return;
    }
    const uint64_t release_delay = t.releases.back().first - t.tap_ends.back();
    const uint64_t accept_delay = t.tunings.back().first - t.releases.back().first;
    const uint64_t delivery_delay = std::get<0>(t.deliveries.back()) - t.tunings.back().first;
    bench.say("%s: entry 7 released %llu cycles after its last tap word, the retune to entry 8 accepted %llu cycles "
              "later and delivered %llu cycles after the accept",
              name.c_str(), (unsigned long long)release_delay, (unsigned long long)accept_delay,
              (unsigned long long)delivery_delay);

    // time a scheduler write from its placing to its ready, with a write of the same K
    place_address = kSchedulerBase + kRepeats;
    place_data = 1;
    place = bench.core_cycles() + 1;
    bench.run_until([&] { return decoded != 0 && bench.forced_done(); }, 20 * kUs, name + ": a timed write");
    const uint64_t write_delay = decoded - placed;
    bench.say("%s: the scheduler's ready for a write shows %llu cycles after it is placed", name.c_str(),
              (unsigned long long)write_delay);

    // aim the stop edge one edge after the accept of the retune to entry 9
    const size_t releases_before = t.releases.size();
    const size_t tunings_before = t.tunings.size();
    const size_t deliveries_before = t.deliveries.size();
    const uint8_t tuning8 = tuning;
    place = 0;
    placed = 0;
    decoded = 0;
    place_address = kSchedulerBase + kSearchControl;
    place_data = 0;
    const uint64_t late = planted("stops_stop_late") ? 6 : 0;
    on_tap_end = [&](uint64_t edge) {
        if (!place) place = edge + release_delay + accept_delay + 1 - 1 - write_delay + late;
    };
    bench.run_until([&] { return stop_edge != 0 && bench.core_cycles() > stop_edge + 400; }, limit(8 * kMs),
                    name + ": entry 8 judged and the stop decoded");
    on_tap_end = nullptr;
    const bool counted = t.releases.size() > releases_before && t.releases[releases_before].second;
    const uint64_t release = t.releases.size() > releases_before ? t.releases[releases_before].first : 0;
    const uint64_t accept = t.tunings.size() > tunings_before ? t.tunings[tunings_before].first : 0;
    const uint8_t tuning9 = t.tunings.size() > tunings_before ? t.tunings[tunings_before].second : 0;
    const uint64_t delivery = t.deliveries.size() > deliveries_before ? std::get<0>(t.deliveries[deliveries_before]) : 0;
    bench.say("%s: entry 8 released at edge %llu (%s), retune to entry 9 accepted at %llu with tuning %u and "
              "delivered at %llu, the scheduler's ready for the stop at %llu, stop edge %llu",
              name.c_str(), (unsigned long long)release, counted ? "counted" : "not counted",
              (unsigned long long)accept, unsigned(tuning9), (unsigned long long)delivery,
              (unsigned long long)decoded, (unsigned long long)stop_edge);
    bench.check(release && accept && delivery && release <= stop_edge && accept <= stop_edge && stop_edge < delivery,
                text("%s: the stop edge came %+lld edges from the accept of entry 9's retune and %lld edges before "
                     "its delivery",
                     name.c_str(), (long long)(int64_t(stop_edge) - int64_t(accept)),
                     (long long)(int64_t(delivery) - int64_t(stop_edge))));

    // a judgement released at or before the stop edge counts, and an accepted retune is carried out
    const bool carried = delivery > 0 && std::get<1>(t.deliveries[deliveries_before]) == tuning9 &&
                         std::get<2>(t.deliveries[deliveries_before]) == model::offset_word(frequencies[9]);
    bench.check(counted == (release <= stop_edge), name + ": entry 8's judgement " +
                                                       (counted ? "counted" : "not counted") +
                                                       ", as its release at or before the stop edge gives");
    bench.check(carried && tuning9 != tuning8,
                text("%s: the retune accepted by the stop edge carried out, channel 7 at entry 9's offset with "
                     "tuning %u",
                     name.c_str(), unsigned(tuning9)));
    bench.run_for(100 * kUs);
    const uint32_t control = bench.read_one(kSchedulerBase + kSearchControl, &status);
    bool reads_good = status == 0;
    const uint32_t progress = bench.read_one(kSchedulerBase + kProgress, &status);
    reads_good &= status == 0;
    uint32_t flags[10] = {};
    for (int k = 0; k < 10; ++k) {
        flags[k] = word2(k);
        reads_good &= status == 0;
    }
    const auto state = bench.read(kChannelBase + 32 * kLast + kState, 4, &status);
    reads_good &= status == 0 && state.size() == 4;
    int dropped_wrong = 0;
    for (int k = 0; k < kLast; ++k) dropped_wrong += (flags[k] & 0x9) != 0;
    bench.check(reads_good && (control & 3) == 0 && progress == 2 && (flags[kLast] & 0x9) == 1 &&
                    (flags[8] & 0x9) == 1 && (flags[9] & 0x9) == 0 && dropped_wrong == 0,
                text("%s: SEARCH_CONTROL 0x%x, PROGRESS %u, entries 7 and 8 visited, entry 9 and entries 0 to 6 "
                     "unvisited and not held (word 2 of entry 9 0x%02x, %d of entries 0 to 6 wrong)",
                     name.c_str(), control, progress, flags[9], dropped_wrong));
    bench.check(reads_good && (state[0] & 0xFF) == tuning9 && state[1] == model::offset_word(frequencies[9]) &&
                    state[3] == 9,
                text("%s: channel 7 STATE shows tuning %u, CURRENT_OFFSET and CANDIDATE (%u) those of entry 9, whose "
                     "tuning it runs without holding it",
                     name.c_str(), unsigned(state.empty() ? 0 : state[0] & 0xFF), state.size() == 4 ? state[3] : 0));

    // no average under the carried-out tuning counts
    const size_t releases_after = t.releases.size();
    const int records_after = t.records;
    bench.run_until([&] { return t.releases.size() > releases_after; }, limit(8 * kMs),
                    name + ": an average of tuning " + std::to_string(tuning9) + " judged");
    bench.run_for(100 * kUs);
    bench.watch({});
    const bool late_counted = t.releases.size() > releases_after && t.releases[releases_after].second;
    const uint32_t count = bench.read_one(kSchedulerBase + kSpurCount, &status);
    const size_t model_count = bench.scoreboard().records().size() - records_before;
    bench.check(t.releases.size() > releases_after && !late_counted && t.records == records_after &&
                    status == 0 && count == model_count && (word2(9) & 0x9) == 0,
                text("%s: the average of tuning %u released as not counted, no record after the stop, SPUR_COUNT %u "
                     "as the model's %zu, entry 9 still unvisited",
                     name.c_str(), unsigned(tuning9), count, model_count));
    bench.check(bench.write(kSchedulerBase + kCandidateCount, {0}) == 0, name + ": list emptied");
}

}  // namespace

void stop_cases(Bench& bench) {
    if (!start(bench)) return;
    stop_in_final_pass(bench);
    stop_in_fft_read(bench);
    stop_while_held(bench);
    stop_in_retune(bench);
    stop_with_retune_waiting(bench);
}

}  // namespace ssa::tb::top
