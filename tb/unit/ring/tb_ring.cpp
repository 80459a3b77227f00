// Frame ring testbench

#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vssa_frame_ring.h"
#include "verilated.h"

namespace {

constexpr int kChannel = 5;
constexpr int kPoints = 4096;
constexpr int kDepth = 6144;
constexpr double kSamplePeriod = 10000.0;   // ps
constexpr double kCorePeriod = 1e6 / 90.0;  // ps

int passed = 0;
int failed = 0;

void say(const char* format, ...) {
    va_list args;
    va_start(args, format);
    std::vprintf(format, args);
    va_end(args);
    std::printf("\n");
    std::fflush(stdout);
}

void check(bool good, const std::string& what) {
    if (good) {
        ++passed;
        say("  pass: %s", what.c_str());
    } else {
        ++failed;
        say("  FAIL: %s", what.c_str());
    }
}

int32_t sign18(uint32_t value) {
    return int32_t(value << 14) >> 14;
}

// one output sample offered to the write side
struct Offer {
    int32_t i = 0;
    int32_t q = 0;
    bool saturated = false;
    bool error = false;
    uint64_t index = 0;
    uint8_t tuning = 0;
    bool overlap = true;
    int gap = 1;                 // clk_sample cycles from the previous offer
    uint64_t number = 0;         // position in the offer log
    bool in_reset = false;
};

struct Frame {
    int channel = 0;
    uint8_t tuning = 0;
    uint64_t first_index = 0;
    uint32_t saturated = 0;
    uint32_t errors = 0;
    std::vector<int32_t> i, q;
    uint64_t first_offer = 0;    // expected frames only
};

// reader behaviour in clk_core
struct ReaderSettings {
    double gap_probability = 0.0;   // idle cycles between read addresses
    bool shuffle = false;           // addresses in a random order
    int release_delay = 0;          // cycles after the last data before the release
    bool hold = false;              // take no frame while set
};

class Bench {
public:
    Bench() : random_(12345) {
        context_ = std::make_unique<VerilatedContext>();
        ring_ = std::make_unique<Vssa_frame_ring>(context_.get());
        ring_->clk_sample = 0;
        ring_->clk_core = 0;
        ring_->rst_sample = 1;
        ring_->rst_core_half = 1;
        ring_->eval();
        next_sample_ = kSamplePeriod / 2;
        next_core_ = kCorePeriod / 3;
    }

    ~Bench() { ring_->final(); }

    // clocks
    void step() {
        const double t = std::min(next_sample_, next_core_);
        now_ = t;
        context_->time(uint64_t(t));
        if (t == next_sample_) {
            if (sample_running_) {
                sample_level_ = !sample_level_;
                if (sample_level_) before_sample_edge();
                ring_->clk_sample = sample_level_;
                ring_->eval();
                if (sample_level_) after_sample_edge();
            }
            next_sample_ += kSamplePeriod / 2;
        } else {
            core_level_ = !core_level_;
            ring_->clk_core = core_level_;
            ring_->eval();
            if (core_level_) after_core_edge();
            next_core_ += core_half_period();
        }
    }

    // The core clock wanders by up to 200 ppm against clk_sample.
    double core_half_period() {
        const double ppm = 60.0 + 140.0 * std::sin(2 * M_PI * now_ / 3.7e8) + jitter_(random_);
        return kCorePeriod / 2 * (1.0 + ppm * 1e-6);
    }

    void run_for(double ps) {
        const double end = now_ + ps;
        while (now_ < end) step();
    }

    bool run_until(const std::function<bool()>& done, double limit_ps) {
        const double end = now_ + limit_ps;
        while (!done()) {
            if (now_ > end) return false;
            step();
        }
        return true;
    }

    // write side
    void offer(const Offer& sample) { offers_.push_back(sample); }
    bool writer_idle() const { return offers_.empty() && !ring_->in_valid; }
    const std::vector<Offer>& log() const { return log_; }
    std::vector<uint64_t>& overruns() { return overruns_; }
    void stop_sample_clock() { sample_running_ = false; }
    void start_sample_clock() { sample_running_ = true; }

    // read side
    ReaderSettings reader;
    std::vector<Frame>& frames() { return frames_; }
    bool reader_busy() const { return state_ != ReaderState::idle; }
    uint64_t core_cycle() const { return core_cycle_; }
    int tag_changes() const { return tag_changes_; }
    int ready_in_reset() const { return ready_in_reset_; }
    int first_cycle_reads() const { return first_cycle_reads_; }
    void stray_release() { stray_release_ = true; }
    int stray_releases_taken() const { return stray_taken_; }

    // Both halves are reset at once, at an arbitrary instant.
    void assert_reset() {
        ring_->rst_sample = 1;
        ring_->rst_core_half = 1;
        ring_->eval();
        abort_read();
    }

    void assert_sample_reset() {
        ring_->rst_sample = 1;
        ring_->eval();
    }

    // The sample side leaves reset on a clk_sample edge, then the core half a
    // few clk_core cycles later, as the reset sequencer does.
    void release_sample_reset() { release_sample_ = true; }
    void release_core_half() { release_core_ = true; }
    bool in_reset() const { return ring_->rst_sample || ring_->rst_core_half; }
    bool sample_in_reset() const { return ring_->rst_sample; }
    bool core_in_reset() const { return ring_->rst_core_half; }

    std::mt19937_64& random() { return random_; }

private:
    enum class ReaderState { idle, reading, draining, releasing };

    void before_sample_edge() {
        // log the offer that this edge samples
        if (ring_->in_valid) {
            Offer sampled = driven_;
            sampled.number = log_.size();
            sampled.in_reset = ring_->rst_sample;
            log_.push_back(sampled);
        }
    }

    void after_sample_edge() {
        ++sample_cycle_;
        if (ring_->overrun) overruns_.push_back(log_.empty() ? 0 : log_.size() - 1);
        if (release_sample_) {
            release_sample_ = false;
            ring_->rst_sample = 0;
        }

        // drive the next offer after its gap
        ring_->in_valid = 0;
        if (!offers_.empty()) {
            if (--offers_.front().gap <= 0) {
                driven_ = offers_.front();
                offers_.pop_front();
                ring_->in_valid = 1;
                ring_->in_i = uint32_t(driven_.i) & 0x3FFFF;
                ring_->in_q = uint32_t(driven_.q) & 0x3FFFF;
                ring_->in_saturated = driven_.saturated;
                ring_->in_error = driven_.error;
                ring_->in_index = driven_.index;
                ring_->in_tuning = driven_.tuning;
                ring_->in_overlap = driven_.overlap;
            }
        }
        ring_->eval();
    }

    Frame tag_now() const {
        Frame f;
        const auto& w = ring_->ring_tag;
        // frame_tag_t: channel 84:82, tuning 81:74, first_index 73:26,
        // saturated 25:13, errors 12:0
        auto bits = [&](int low, int width) {
            uint64_t v = 0;
            for (int b = 0; b < width; ++b) {
                const int n = low + b;
                v |= uint64_t((w[n / 32] >> (n % 32)) & 1) << b;
            }
            return v;
        };
        f.errors = uint32_t(bits(0, 13));
        f.saturated = uint32_t(bits(13, 13));
        f.first_index = bits(26, 48);
        f.tuning = uint8_t(bits(74, 8));
        f.channel = int(bits(82, 3));
        return f;
    }

    void abort_read() {
        state_ = ReaderState::idle;
        pending_.clear();
        addresses_.clear();
        ring_->read_enable = 0;
        ring_->release_frame = 0;
    }

    void after_core_edge() {
        ++core_cycle_;
        if (release_core_) {
            release_core_ = false;
            ring_->rst_core_half = 0;
        }
        const bool ready = ring_->ring_ready;

        // no port open while either side is in reset
        if (ready && (ring_->rst_core_half || (ring_->rst_sample && core_cycle_ - sample_reset_seen_ > 4)))
            ++ready_in_reset_;
        if (!ring_->rst_sample) sample_reset_seen_ = core_cycle_;
        if (ring_->rst_core_half) abort_read();
        const bool first_ready = ready && !ready_before_;
        ready_before_ = ready;

        // data of the address issued two edges back
        while (!pending_.empty() && pending_.front().first == core_cycle_) {
            const int address = pending_.front().second;
            pending_.pop_front();
            if (state_ == ReaderState::idle) continue;
            current_.i[address] = sign18(ring_->read_i);
            current_.q[address] = sign18(ring_->read_q);
            ++returned_;
        }
        if (state_ != ReaderState::idle && state_ != ReaderState::releasing) {
            const Frame now = tag_now();
            if (now.first_index != current_.first_index || now.tuning != current_.tuning) ++tag_changes_;
        }

        ring_->read_enable = 0;
        ring_->release_frame = 0;
        std::uniform_real_distribution<double> unit(0.0, 1.0);
        switch (state_) {
            case ReaderState::idle:
                if (stray_release_ && !ready) {
                    // a release with nothing ready must change nothing
                    stray_release_ = false;
                    ring_->release_frame = 1;
                    ++stray_taken_;
                } else if (ready && !reader.hold) {
                    current_ = tag_now();
                    current_.i.assign(kPoints, 0x7FFFFFFF);
                    current_.q.assign(kPoints, 0x7FFFFFFF);
                    addresses_.clear();
                    for (int a = 0; a < kPoints; ++a) addresses_.push_back(a);
                    if (reader.shuffle) std::shuffle(addresses_.begin(), addresses_.end(), random_);
                    returned_ = 0;
                    state_ = ReaderState::reading;
                    if (first_ready) ++first_cycle_reads_;
                    issue(unit);
                }
                break;
            case ReaderState::reading:
                issue(unit);
                break;
            case ReaderState::draining:
                if (returned_ == kPoints && ++wait_ > reader.release_delay) {
                    state_ = ReaderState::releasing;
                    ring_->release_frame = 1;
                }
                break;
            case ReaderState::releasing:
                frames_.push_back(current_);
                state_ = ReaderState::idle;
                break;
        }
        ring_->eval();
    }

    void issue(std::uniform_real_distribution<double>& unit) {
        if (addresses_.empty()) {
            state_ = ReaderState::draining;
            wait_ = 0;
            return;
        }
        if (reader.gap_probability > 0 && unit(random_) < reader.gap_probability) return;
        const int address = addresses_.front();
        addresses_.pop_front();
        ring_->read_enable = 1;
        ring_->read_address = address;
        pending_.push_back({core_cycle_ + 2, address});
        if (addresses_.empty()) {
            state_ = ReaderState::draining;
            wait_ = 0;
        }
    }

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vssa_frame_ring> ring_;
    std::mt19937_64 random_;
    std::normal_distribution<double> jitter_{0.0, 5.0};
    double now_ = 0;
    double next_sample_ = 0;
    double next_core_ = 0;
    bool sample_level_ = false;
    bool core_level_ = false;
    bool sample_running_ = true;
    uint64_t sample_cycle_ = 0;
    uint64_t core_cycle_ = 0;
    uint64_t sample_reset_seen_ = 0;

    std::deque<Offer> offers_;
    Offer driven_;
    std::vector<Offer> log_;
    std::vector<uint64_t> overruns_;
    bool release_sample_ = false;
    bool release_core_ = false;

    ReaderState state_ = ReaderState::idle;
    Frame current_;
    std::deque<int> addresses_;
    std::deque<std::pair<uint64_t, int>> pending_;
    int returned_ = 0;
    int wait_ = 0;
    bool ready_before_ = false;
    bool stray_release_ = false;
    int stray_taken_ = 0;
    int tag_changes_ = 0;
    int ready_in_reset_ = 0;
    int first_cycle_reads_ = 0;
    std::vector<Frame> frames_;
};

// Frames that the specification gives for an offer log. A sequence starts at
// the first offer out of reset, at a new tuning and at each listed restart.
// Offers listed as dropped are not written and cut the frames in progress.
std::vector<Frame> expected_frames(const std::vector<Offer>& log, uint64_t from, uint64_t to,
                                   const std::set<uint64_t>& restarts = {},
                                   const std::set<uint64_t>& dropped = {}) {
    struct Open {
        Frame frame;
        int fill = 0;
    };
    std::vector<Frame> result;
    std::vector<Open> open;
    bool sequence = false;
    uint8_t tuning = 0;
    int hop = 2048;
    int since_start = 0;
    for (uint64_t n = from; n < to && n < log.size(); ++n) {
        const Offer& o = log[n];
        if (o.in_reset) {
            sequence = false;
            open.clear();
            continue;
        }
        if (dropped.count(n)) {
            open.clear();
            continue;
        }
        if (!sequence || o.tuning != tuning || restarts.count(n)) {
            if (!sequence || o.tuning != tuning) hop = o.overlap ? 2048 : 4096;
            sequence = true;
            tuning = o.tuning;
            open.clear();
            since_start = 0;
        }
        if (since_start % hop == 0) {
            Open f;
            f.frame.channel = kChannel;
            f.frame.tuning = o.tuning;
            f.frame.first_index = o.index;
            f.frame.first_offer = n;
            open.push_back(f);
        }
        ++since_start;
        for (Open& f : open) {
            f.frame.i.push_back(o.i);
            f.frame.q.push_back(o.q);
            f.frame.saturated += o.saturated;
            f.frame.errors += o.error;
            ++f.fill;
        }
        while (!open.empty() && open.front().fill == kPoints) {
            result.push_back(open.front().frame);
            open.erase(open.begin());
        }
    }
    return result;
}

std::string describe(const Frame& f) {
    char text[160];
    std::snprintf(text, sizeof text, "channel %d tuning %u first index %llu saturated %u errors %u", f.channel,
                  unsigned(f.tuning), (unsigned long long)f.first_index, f.saturated, f.errors);
    return text;
}

// compare delivered frames with expected ones, word for word
bool same_frames(const std::vector<Frame>& got, const std::vector<Frame>& want, const char* what) {
    bool good = got.size() == want.size();
    if (!good) say("    %s: %zu frames delivered, %zu expected", what, got.size(), want.size());
    for (size_t k = 0; k < std::min(got.size(), want.size()); ++k) {
        const Frame& g = got[k];
        const Frame& w = want[k];
        int data_errors = 0;
        int first_bad = -1;
        for (int a = 0; a < kPoints; ++a) {
            if (g.i[a] != w.i[a] || g.q[a] != w.q[a]) {
                if (first_bad < 0) first_bad = a;
                ++data_errors;
            }
        }
        const bool tag_good = g.channel == w.channel && g.tuning == w.tuning && g.first_index == w.first_index &&
                              g.saturated == w.saturated && g.errors == w.errors;
        if (!tag_good || data_errors) {
            good = false;
            say("    %s frame %zu: got %s", what, k, describe(g).c_str());
            say("    %s frame %zu: want %s", what, k, describe(w).c_str());
            if (data_errors) {
                say("    %s frame %zu: %d samples differ, first at %d (got %d,%d want %d,%d)", what, k, data_errors,
                    first_bad, g.i[first_bad], g.q[first_bad], w.i[first_bad], w.q[first_bad]);
            }
        }
    }
    return good;
}

// a run of offers with random data and flags
struct Stream {
    uint64_t index = 1000;
    int index_step = 64;
    uint8_t tuning = 1;
    bool overlap = true;
    int gap_low = 3;
    int gap_high = 6;
    double flag_probability = 0.01;
    bool all_flagged = false;

    void emit(Bench& bench, int count) {
        auto& r = bench.random();
        std::uniform_int_distribution<int32_t> value(-131072, 131071);
        std::uniform_int_distribution<int> gap(gap_low, gap_high);
        std::uniform_real_distribution<double> unit(0.0, 1.0);
        for (int k = 0; k < count; ++k) {
            Offer o;
            o.i = value(r);
            o.q = value(r);
            o.saturated = all_flagged || unit(r) < flag_probability;
            o.error = all_flagged || unit(r) < flag_probability;
            o.index = index;
            o.tuning = tuning;
            o.overlap = overlap;
            o.gap = gap(r);
            bench.offer(o);
            index += index_step;
            // an occasional jump, as when unlocked input samples are skipped
            if (unit(r) < 0.001) index += 1000;
        }
    }
};

void start(Bench& bench) {
    bench.run_for(200e3);
    bench.release_sample_reset();
    bench.run_for(50e3);
    bench.release_core_half();
    bench.run_for(50e3);
}

bool drain(Bench& bench, size_t frames) {
    const bool done = bench.run_until(
        [&] { return bench.writer_idle() && !bench.reader_busy() && bench.frames().size() >= frames; }, 60e9);
    bench.run_for(2e6);
    return done;
}

void overlap_test() {
    say("case: 50%% overlap, reader with gaps and shuffled addresses");
    Bench bench;
    start(bench);
    bench.reader.gap_probability = 0.2;
    bench.reader.shuffle = true;
    Stream stream;
    stream.tuning = 7;
    stream.emit(bench, 2048 * 9 + 1000);
    drain(bench, 9);
    const auto want_all = expected_frames(bench.log(), 0, bench.log().size());
    say("    %zu offers, %zu frames expected, %zu delivered", bench.log().size(), want_all.size(),
        bench.frames().size());
    check(want_all.size() == 8, "eight frames at hop 2048 from 19,432 samples");
    check(same_frames(bench.frames(), want_all, "overlap"), "frames match the samples, tags and counts");
    check(bench.overruns().empty(), "no overrun");
    check(bench.tag_changes() == 0, "tag stable while the frame is read");
}

void no_overlap_test() {
    say("case: no overlap, every sample of one frame saturated and in error");
    Bench bench;
    start(bench);
    Stream stream;
    stream.tuning = 200;
    stream.overlap = false;
    stream.emit(bench, 4096);
    stream.all_flagged = true;
    stream.emit(bench, 4096);
    stream.all_flagged = false;
    stream.emit(bench, 4096 * 2 + 100);
    drain(bench, 4);
    const auto want = expected_frames(bench.log(), 0, bench.log().size());
    check(want.size() == 4 && want[1].saturated == 4096 && want[1].errors == 4096,
          "expected: four frames at hop 4096, the second with 4,096 saturated and 4,096 in error");
    check(same_frames(bench.frames(), want, "no overlap"), "frames match the samples, tags and counts");
    check(bench.overruns().empty(), "no overrun");
}

void tuning_test() {
    say("case: tuning change in mid-frame, then 0%% overlap");
    Bench bench;
    start(bench);
    bench.reader.gap_probability = 0.1;
    Stream stream;
    stream.tuning = 3;
    stream.emit(bench, 4096 + 2048 + 1500);
    stream.tuning = 4;
    stream.overlap = false;
    stream.emit(bench, 4096 * 2 + 10);
    drain(bench, 4);
    const auto want = expected_frames(bench.log(), 0, bench.log().size());
    bool cut = want.size() == 4 && want[0].tuning == 3 && want[1].tuning == 3 && want[2].tuning == 4 &&
               want[2].first_offer == 4096 + 2048 + 1500;
    check(cut, "expected: two frames of tuning 3, the new tuning starts a frame at its first sample");
    check(same_frames(bench.frames(), want, "tuning"), "frames match, no frame mixes two tunings");
    check(bench.overruns().empty(), "no overrun");
}

void overrun_stalled_test(bool overlap) {
    say("case: overrun with the reader stalled, %s", overlap ? "50% overlap" : "no overlap");
    Bench bench;
    start(bench);
    bench.reader.hold = true;
    Stream stream;
    stream.tuning = 9;
    stream.overlap = overlap;
    stream.gap_low = stream.gap_high = 2;
    stream.emit(bench, 7000);
    bench.run_until([&] { return bench.writer_idle(); }, 10e9);
    bench.run_for(1e6);

    // The ring keeps one position empty, so the 6,144th sample overruns.
    const auto& over = bench.overruns();
    check(over.size() == 1 && over[0] == kDepth - 1,
          "one overrun pulse, on sample " + std::to_string(kDepth - 1) + " (seen " +
              (over.empty() ? std::string("none") : std::to_string(over[0])) + ")");

    // take frame 0, then restart the stream after the release has crossed
    bench.reader.hold = false;
    bench.run_until([&] { return bench.frames().size() == 1 && !bench.reader_busy(); }, 10e9);
    bench.run_for(1e6);
    const uint64_t restart = bench.log().size();
    stream.gap_low = 3;
    stream.gap_high = 6;
    stream.emit(bench, 4096 + 2048 * 2 + 7);
    drain(bench, overlap ? 4 : 3);

    std::set<uint64_t> dropped;
    for (uint64_t n = kDepth - 1; n < restart; ++n) dropped.insert(n);
    const auto want = expected_frames(bench.log(), 0, bench.log().size(), {restart}, dropped);
    say("    restart at sample %llu, %zu frames expected", (unsigned long long)restart, want.size());
    check(want.size() >= 3 && want[1].first_offer == restart,
          "expected: frame 0, then a new frame sequence from the first sample after the release");
    check(same_frames(bench.frames(), want, "stalled"), "frames in progress at the overrun dropped, sequence restarted");
}

// A new tuning meets the full ring with the reader stalled, either on the
// sample that fills the last free position or on the first sample after it.
// Samples are two cycles apart, so the decision that sees the full ring is
// made in the cycle after the write that filled it.
void new_sequence_full_test(bool on_last_free) {
    say("case: new sequence as the ring becomes full, %s",
        on_last_free ? "on the sample that fills it" : "on the first sample that finds it full");
    Bench bench;
    start(bench);
    bench.reader.hold = true;
    Stream stream;
    stream.tuning = 40;
    stream.gap_low = stream.gap_high = 2;
    const uint64_t change = on_last_free ? kDepth - 2 : kDepth - 1;
    stream.emit(bench, int(change));
    stream.tuning = 41;
    stream.emit(bench, 200);
    bench.run_until([&] { return bench.writer_idle(); }, 10e9);
    bench.run_for(1e6);

    // The new sequence itself never pulses overrun. When it took the last
    // free position, the next sample finds the ring full.
    const auto& over = bench.overruns();
    const bool pulses_right = on_last_free ? over.size() == 1 && over[0] == kDepth - 1 : over.empty();
    check(pulses_right, std::string(on_last_free ? "one overrun pulse, on sample 6143" : "no overrun pulse") +
                            " (seen " + std::to_string(over.size()) + ")");

    // release frame 0, then go on with the new tuning
    bench.reader.hold = false;
    bench.run_until([&] { return bench.frames().size() == 1 && !bench.reader_busy(); }, 10e9);
    bench.run_for(1e6);
    const uint64_t restart = bench.log().size();
    stream.gap_low = 3;
    stream.gap_high = 6;
    stream.emit(bench, 4096 + 2048 + 7);
    drain(bench, 3);

    std::set<uint64_t> dropped;
    for (uint64_t n = on_last_free ? kDepth - 1 : change; n < restart; ++n) dropped.insert(n);
    const auto want = expected_frames(bench.log(), 0, bench.log().size(), {restart}, dropped);
    say("    tuning change at sample %llu, restart at %llu, %zu frames expected", (unsigned long long)change,
        (unsigned long long)restart, want.size());
    check(want.size() == 3 && want[0].tuning == 40 && want[1].tuning == 41 && want[1].first_offer == restart,
          "expected: frame 0 of the old tuning, then the new tuning from the first sample after the release");
    check(same_frames(bench.frames(), want, "new sequence at full"),
          "frame 0 kept whole, the new tuning starts a frame only where there is room");
}

// The reader takes 4,096 clk_core cycles a frame while frames arrive every
// 2,048 samples at one sample every two clk_sample cycles, so it falls behind.
void overrun_streaming_test() {
    say("case: overrun with a reader that is too slow");
    Bench bench;
    start(bench);
    bench.reader.gap_probability = 0.15;
    bench.reader.release_delay = 40;
    Stream stream;
    stream.tuning = 11;
    stream.gap_low = stream.gap_high = 2;
    stream.emit(bench, 2048 * 40);
    bench.run_until([&] { return bench.writer_idle(); }, 100e9);
    drain(bench, 0);

    const auto& log = bench.log();
    std::map<uint64_t, uint64_t> by_index;
    for (const Offer& o : log) by_index[o.index] = o.number;
    int bad = 0;
    uint64_t previous = 0;
    int restarts = 0;
    bool first = true;
    for (const Frame& f : bench.frames()) {
        auto found = by_index.find(f.first_index);
        if (found == by_index.end() || f.channel != kChannel || f.tuning != 11) {
            ++bad;
            continue;
        }
        const uint64_t n0 = found->second;
        const auto one = expected_frames(log, n0, n0 + kPoints);
        if (one.empty() || !same_frames({f}, {one[0]}, "streaming")) ++bad;
        if (!first && n0 - previous != 2048) {
            // a restart must follow an overrun pulse that came after the previous frame began
            bool pulse = false;
            for (uint64_t p : bench.overruns()) pulse |= p > previous && p <= n0;
            if (!pulse) ++bad;
            ++restarts;
        }
        previous = n0;
        first = false;
    }
    say("    %zu frames read, %zu overrun pulses, %d restarts", bench.frames().size(), bench.overruns().size(),
        restarts);
    check(!bench.overruns().empty(), "the slow reader causes overruns");
    check(bad == 0, "every frame read is whole and matches its samples");
    check(restarts >= 1 && size_t(restarts) <= bench.overruns().size(),
          "each break in the hop follows an overrun pulse");
}

void release_test() {
    say("case: release with no frame ready, latency 2 with shuffled addresses");
    Bench bench;
    start(bench);
    bench.stray_release();
    bench.run_for(1e6);
    check(bench.stray_releases_taken() == 1, "a release was presented while nothing was ready");
    bench.reader.shuffle = true;
    bench.reader.gap_probability = 0.5;
    Stream stream;
    stream.tuning = 20;
    stream.emit(bench, 4096 + 2048 + 3);
    drain(bench, 2);
    const auto want = expected_frames(bench.log(), 0, bench.log().size());
    check(same_frames(bench.frames(), want, "release"),
          "the stray release skipped no frame, data arrives two cycles after its address");
}

// Reset both halves with frames in the ring and a read in progress, release
// the sample side, then the core half, and read in the first ready cycle.
void reset_test(bool stop_clock, bool core_first, bool sample_first = false) {
    say("case: sample and core-half reset in mid-traffic%s%s%s", stop_clock ? ", clk_sample stopped" : "",
        core_first ? ", core half released first" : "", sample_first ? ", sample side asserted first" : "");
    Bench bench;
    start(bench);
    bench.reader.gap_probability = 0.3;
    Stream stream;
    stream.tuning = 30;
    stream.emit(bench, 4096 + 2048 * 3 + 500);

    // cut the third frame's read
    bench.run_until([&] { return bench.frames().size() == 2 && bench.reader_busy(); }, 10e9);
    bench.run_for(7 * kCorePeriod + 3123.0);
    const uint64_t cut = bench.log().size();
    if (sample_first) {
        // the read port must close on its own within a few cycles
        bench.assert_sample_reset();
        bench.run_for(30 * kCorePeriod);
    }
    bench.assert_reset();
    const std::vector<Frame> before = bench.frames();
    const int first_reads = bench.first_cycle_reads();
    if (stop_clock) {
        bench.run_for(100e3);
        bench.stop_sample_clock();
        bench.run_for(20e6);
        bench.start_sample_clock();
    }
    bench.run_for(500e3);

    // samples offered during the reset must vanish
    bench.run_until([&] { return bench.writer_idle(); }, 10e9);
    const uint64_t reset_end = bench.log().size();
    bool ready_closed = true;
    if (core_first) {
        bench.release_core_half();
        bench.run_for(300e3);
        ready_closed = bench.ready_in_reset() == 0;
        bench.release_sample_reset();
        bench.run_for(30e3);
    } else {
        bench.release_sample_reset();
        bench.run_for(35e3);
        bench.release_core_half();
    }

    stream.tuning = 30;
    stream.emit(bench, 4096 + 2048 + 1);
    drain(bench, before.size() + 2);

    const auto want_before = expected_frames(bench.log(), 0, cut);
    std::vector<Frame> prefix(want_before.begin(), want_before.begin() + std::min(before.size(), want_before.size()));
    check(before.size() == 2 && same_frames(before, prefix, "before reset"), "two frames read before the reset");

    std::vector<Frame> after(bench.frames().begin() + before.size(), bench.frames().end());
    const auto want_after = expected_frames(bench.log(), reset_end, bench.log().size());
    say("    %llu samples offered in reset, %zu frames after it", (unsigned long long)(reset_end - cut),
        after.size());
    check(same_frames(after, want_after, "after reset"),
          "after the reset only new frames, the sequence restarts at the first sample");
    check(bench.first_cycle_reads() > first_reads, "a read was issued in the first cycle the ring was ready again");
    check(bench.ready_in_reset() == 0 && ready_closed, "ring_ready low while either side is in reset");
    check(bench.overruns().empty(), "no overrun");
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    overlap_test();
    no_overlap_test();
    tuning_test();
    release_test();
    overrun_stalled_test(true);
    overrun_stalled_test(false);
    overrun_streaming_test();
    new_sequence_full_test(false);
    new_sequence_full_test(true);
    reset_test(false, false);
    reset_test(true, false);
    reset_test(false, true);
    reset_test(false, false, true);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
