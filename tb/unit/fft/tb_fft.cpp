// FFT engine testbench

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vssa_fft_engine.h"
#include "fft_reference.h"
#include "verilated.h"

#ifdef SSA_FFT_MODEL
#include "backend.h"
#endif

namespace {

constexpr int kPoints = 4096;

struct Tag {
    int channel = 0;
    int tuning = 0;
    uint64_t first_index = 0;
    int saturated = 0;
    int errors = 0;
};

struct Frame {
    Tag tag;
    std::string name;
    std::vector<int32_t> i, q;
    std::vector<uint64_t> expected;
};

struct Expected {
    Frame frame;
    int epoch = 0;
    uint64_t first_read = 0;
};

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& what) {
    if (condition) {
        passed++;
    } else {
        failed++;
        std::printf("FAIL: %s\n", what.c_str());
    }
}

// wide-word access in Verilator's 32-bit words
template <typename Wide>
void put_bits(Wide& wide, int lsb, int width, uint64_t value) {
    for (int b = 0; b < width; b++) {
        int bit = lsb + b;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> b) & 1) wide[bit / 32] |= mask;
        else wide[bit / 32] &= ~mask;
    }
}

template <typename Wide>
uint64_t get_bits(const Wide& wide, int lsb, int width) {
    uint64_t value = 0;
    for (int b = 0; b < width; b++) {
        int bit = lsb + b;
        value |= uint64_t((wide[bit / 32] >> (bit % 32)) & 1) << b;
    }
    return value;
}

// frame_tag_t is {channel, tuning, first_index, saturated, errors}
template <typename Wide>
void put_tag(Wide& wide, const Tag& tag) {
    put_bits(wide, 0, 13, tag.errors);
    put_bits(wide, 13, 13, tag.saturated);
    put_bits(wide, 26, 48, tag.first_index);
    put_bits(wide, 74, 8, tag.tuning);
    put_bits(wide, 82, 3, tag.channel);
}

class Bench {
public:
    Bench() : top_(new Vssa_fft_engine), random_(12345) { tables_ = fft_reference::load_tables(); }

    ~Bench() { top_->final(); }

    fft_reference::Tables tables_;
    std::unique_ptr<Vssa_fft_engine> top_;
    std::mt19937_64 random_;
    uint64_t cycle_ = 0;

    // ring model per channel
    std::deque<Frame> rings_[8];
    int reads_done_[8] = {};
    int expected_address_[8] = {};
    bool read_valid_[2] = {};
    int32_t read_i_[2] = {}, read_q_[2] = {};
    int read_channel_[2] = {};
    int current_tuning_[8] = {};
    int epoch_ = 1;
    bool abort_ = false;
    std::vector<int> served_;
    uint64_t last_read_cycle_ = ~uint64_t(0);
    int last_read_channel_ = -1;
    bool reset_quiet_ = true;

    // inputs of the last eight cycles, for the start rule
    struct Inputs {
        uint32_t ready = 0;
        int tuning[8] = {};
        bool abort = false;
    };
    Inputs history_[8];

    // a crossing held disabled, and the strobes and releases of a sweep
    bool ready_low_[8] = {};
    bool tracing_ = false;
    std::vector<uint64_t> strobes_[8];
    std::vector<uint64_t> releases_[8];

    // frames read and waiting for their bins, in read order
    std::deque<Expected> pending_;
    std::vector<Frame> skipped_;

    // consumer
    bool stalled_ = false;
    int stall_left_ = 0;
    int stall_percent_ = 0;
    int stall_length_ = 0;
    int since_accept_ = 1;
    int slow_percent_ = 0;
    std::vector<uint64_t> received_;
    int received_index_ = 0;
    uint64_t received_tag_[4] = {};
    int frames_checked_ = 0;
    int frames_discarded_ = 0;
    std::vector<uint64_t> frame_done_cycles_;
    bool burst_ = false;
    uint64_t latency_ = 0;
    bool protocol_ok_ = true;

    Frame make_frame(const std::string& name, int channel, int tuning,
                     const std::vector<int32_t>& i, const std::vector<int32_t>& q) {
        Frame frame;
        frame.name = name;
        frame.tag.channel = channel;
        frame.tag.tuning = tuning;
        frame.tag.first_index = random_() & ((uint64_t(1) << 48) - 1);
        frame.tag.saturated = random_() & 0x1fff;
        frame.tag.errors = random_() & 0x1fff;
        frame.i = i;
        frame.q = q;
        int overflow = 0;
        frame.expected = fft_reference::spectrum(tables_, i, q, &overflow);
        check(overflow == 0, name + ": reference values stay within 18 + t bits");
#ifdef SSA_FFT_MODEL
        ssa::model::Frame model_frame;
        model_frame.tag.channel = channel;
        model_frame.tag.tuning = uint8_t(tuning);
        model_frame.i = i;
        model_frame.q = q;
        std::vector<uint64_t> model = ssa::model::spectrum(model_frame);
        check(model == frame.expected, name + ": model spectrum equals the testbench reference");
#endif
        return frame;
    }

    void push(int channel, Frame frame) { rings_[channel].push_back(std::move(frame)); }

    void drive() {
        for (int c = 0; c < 8; c++) {
            bool ready = !rings_[c].empty() && !ready_low_[c];
            top_->ring_ready = (top_->ring_ready & ~(1u << c)) | (ready ? 1u << c : 0);
            // random tag bits, with the bits above the 85-bit tag kept clear
            for (int w = 0; w < 3; w++) top_->ring_tag[c][w] = uint32_t(random_());
            top_->ring_tag[c][2] &= (1u << 21) - 1;
            if (ready) put_tag(top_->ring_tag[c], rings_[c].front().tag);
            top_->current_tuning[c] = current_tuning_[c];
            // junk on every port that has no read due
            top_->ring_read_i[c] = uint32_t(random_()) & 0x3ffff;
            top_->ring_read_q[c] = uint32_t(random_()) & 0x3ffff;
        }
        if (read_valid_[1]) {
            top_->ring_read_i[read_channel_[1]] = uint32_t(read_i_[1]) & 0x3ffff;
            top_->ring_read_q[read_channel_[1]] = uint32_t(read_q_[1]) & 0x3ffff;
        }
        top_->epoch = epoch_;
        top_->__SYM__abort = abort_;  // Verilator renames the C++ word abort

        Inputs& seen = history_[cycle_ % 8];
        seen.ready = top_->ring_ready;
        for (int c = 0; c < 8; c++) seen.tuning[c] = current_tuning_[c];
        seen.abort = abort_;

        // at most one bin every two cycles, with stalls
        if (stall_left_ > 0) {
            stall_left_--;
        } else if (stall_percent_ > 0 && int(random_() % 1000) < stall_percent_) {
            stall_left_ = 1 + int(random_() % stall_length_);
        }
        bool slow = slow_percent_ > 0 && int(random_() % 100) < slow_percent_;
        if (burst_) {
            // the averaging unit's own pattern, 16 bins in 35 cycles
            top_->bin_ready = cycle_ % 35 < 16;
        } else {
            top_->bin_ready = stall_left_ == 0 && since_accept_ >= 1 && !slow;
        }
    }

    void sample() {
        if (top_->rst) {
            reset_quiet_ = reset_quiet_ && !top_->bin_valid && top_->ring_read_enable == 0 && top_->ring_release == 0;
            return;
        }
        uint32_t enable = top_->ring_read_enable;
        bool read = enable != 0;
        int channel = read ? __builtin_ctz(enable) : 0;
        int address = top_->ring_read_address[channel];
        if (read) {
            if (tracing_) strobes_[channel].push_back(cycle_);
            if (cycle_ >= 1 && history_[(cycle_ - 1) % 8].abort)
                check(false, "read strobe on channel " + std::to_string(channel) + " in the cycle after an abort");
            bool onehot = (enable & (enable - 1)) == 0;
            if (!onehot) {
                check(false, "ring_read_enable is one-hot");
            }
            if (rings_[channel].empty()) {
                check(false, "read of channel " + std::to_string(channel) + " without a frame, cycle " +
                                 std::to_string(cycle_));
            } else if (address != expected_address_[channel]) {
                check(false, "channel " + std::to_string(channel) + " read address " + std::to_string(address) +
                                 " where " + std::to_string(expected_address_[channel]) + " was due");
                expected_address_[channel] = address + 1;
            } else {
                expected_address_[channel]++;
                reads_done_[channel]++;
                if (address == kPoints - 1) {
                    last_read_cycle_ = cycle_;
                    last_read_channel_ = channel;
                }
                if (reads_done_[channel] == 1) {
                    check_start(channel, rings_[channel].front());
                    served_.push_back(channel);
                    pending_.push_back({rings_[channel].front(), epoch_, cycle_});
                }
            }
        }
        // data arrives two cycles after the enable
        read_valid_[1] = read_valid_[0];
        read_i_[1] = read_i_[0];
        read_q_[1] = read_q_[0];
        read_channel_[1] = read_channel_[0];
        read_valid_[0] = read && !rings_[channel].empty() && address < kPoints;
        if (read_valid_[0]) {
            read_i_[0] = rings_[channel].front().i[address];
            read_q_[0] = rings_[channel].front().q[address];
            read_channel_[0] = channel;
        }

        uint32_t release = top_->ring_release;
        if (abort_ && release) check(false, "release in an abort cycle");
        for (int c = 0; c < 8; c++) {
            if (!((release >> c) & 1)) continue;
            if (tracing_) releases_[c].push_back(cycle_);
            if (rings_[c].empty()) {
                check(false, "release of channel " + std::to_string(c) + " without a frame");
                continue;
            }
            Frame& front = rings_[c].front();
            if (reads_done_[c] == 0) {
                check(front.tag.tuning != current_tuning_[c],
                      front.name + ": released unread only on a tuning mismatch");
                served_.push_back(c);
                skipped_.push_back(front);
            } else {
                check(reads_done_[c] == kPoints, front.name + ": released after all 4096 reads");
                if (last_read_channel_ == c)
                    check(last_read_cycle_ < cycle_, front.name + ": released in a cycle after its last read");
            }
            rings_[c].pop_front();
            reads_done_[c] = 0;
            expected_address_[c] = 0;
        }

        if (abort_ && top_->bin_valid) check(false, "bin offered in an abort cycle");
        if (top_->bin_valid && top_->bin_ready) accept();
        since_accept_ = (top_->bin_valid && top_->bin_ready) ? 0 : since_accept_ + 1;
    }

    // The first strobe shows in the cycle after U + 1 and U is at least P + 3,
    // so cycles S - 5 to S - 2 lie inside the span that the start rule covers.
    void check_start(int channel, const Frame& frame) {
        if (cycle_ < 5) return;
        bool ready = true;
        bool tuning = true;
        for (uint64_t back = 2; back <= 5; back++) {
            const Inputs& seen = history_[(cycle_ - back) % 8];
            ready = ready && ((seen.ready >> channel) & 1);
            tuning = tuning && seen.tuning[channel] == frame.tag.tuning;
        }
        std::string where = frame.name + ": read started on channel " + std::to_string(channel);
        if (!ready) check(false, where + " with ring_ready low between the pick and the cycle of use");
        if (!tuning) check(false, where + " with a tuning other than the current tuning since the pick");
        if (history_[(cycle_ - 2) % 8].abort) check(false, where + " from an abort in the cycle of use");
    }

    void accept() {
        int index = top_->bin_index;
        uint64_t power = top_->bin_power;
        if (index != received_index_ && protocol_ok_) {
            check(false, "bin index " + std::to_string(index) + " where " + std::to_string(received_index_) +
                             " was due, cycle " + std::to_string(cycle_));
            protocol_ok_ = false;
        }
        if (bool(top_->bin_first) != (index == 0) || bool(top_->bin_last) != (index == kPoints - 1)) {
            if (protocol_ok_) check(false, "bin_first and bin_last mark bins 0 and 4095");
            protocol_ok_ = false;
        }
        if (index == 0) {
            if (!pending_.empty()) latency_ = cycle_ - pending_.front().first_read;
            for (int w = 0; w < 3; w++) received_tag_[w] = top_->bin_tag[w];
        } else {
            for (int w = 0; w < 3; w++) {
                if (received_tag_[w] != top_->bin_tag[w] && protocol_ok_) {
                    check(false, "bin_tag constant through a frame");
                    protocol_ok_ = false;
                }
            }
        }
        received_.push_back(power);
        received_index_ = index + 1;
        if (index == kPoints - 1) finish_frame();
    }

    void finish_frame() {
        frame_done_cycles_.push_back(cycle_);
        if (pending_.empty()) {
            check(false, "a frame reached the output that was never read");
        } else {
            Expected expected = pending_.front();
            pending_.pop_front();
            const Frame& frame = expected.frame;
            int tag_errors = 0;
            tag_errors += get_bits(received_tag_, 0, 13) != uint64_t(frame.tag.errors);
            tag_errors += get_bits(received_tag_, 13, 13) != uint64_t(frame.tag.saturated);
            tag_errors += get_bits(received_tag_, 26, 48) != frame.tag.first_index;
            tag_errors += get_bits(received_tag_, 74, 8) != uint64_t(frame.tag.tuning);
            tag_errors += get_bits(received_tag_, 82, 3) != uint64_t(frame.tag.channel);
            tag_errors += get_bits(received_tag_, 85, 8) != uint64_t(expected.epoch);
            if (tag_errors) {
                std::printf("  tag got channel %llu tuning %llu index %llx saturated %llu errors %llu epoch %llu, want %d %d %llx %d %d %d\n",
                            (unsigned long long)get_bits(received_tag_, 82, 3), (unsigned long long)get_bits(received_tag_, 74, 8),
                            (unsigned long long)get_bits(received_tag_, 26, 48), (unsigned long long)get_bits(received_tag_, 13, 13),
                            (unsigned long long)get_bits(received_tag_, 0, 13), (unsigned long long)get_bits(received_tag_, 85, 8),
                            frame.tag.channel, frame.tag.tuning, (unsigned long long)frame.tag.first_index, frame.tag.saturated,
                            frame.tag.errors, expected.epoch);
            }
            check(tag_errors == 0, frame.name + ": bin_tag carries the frame tag and epoch");
            int mismatches = 0;
            int first_bad = -1;
            for (int b = 0; b < kPoints && b < int(received_.size()); b++) {
                if (received_[b] != frame.expected[b]) {
                    if (first_bad < 0) first_bad = b;
                    mismatches++;
                }
            }
            if (mismatches && std::getenv("FFT_DUMP")) {
                FILE* dump = std::fopen((std::string(std::getenv("FFT_DUMP")) + "/" + std::to_string(frames_checked_) + ".txt").c_str(), "w");
                for (int b = 0; b < kPoints && b < int(received_.size()); b++)
                    std::fprintf(dump, "%d %llu %llu\n", b, (unsigned long long)received_[b], (unsigned long long)frame.expected[b]);
                std::fclose(dump);
            }
            if (mismatches && first_bad >= 0) {
                std::printf("  %s: %d bins differ, first bin %d: got %09llx want %09llx\n", frame.name.c_str(),
                            mismatches, first_bad, (unsigned long long)received_[first_bad],
                            (unsigned long long)frame.expected[first_bad]);
            }
            check(mismatches == 0 && protocol_ok_, frame.name + ": 4096 bins equal the reference word for word");
            frames_checked_++;
            std::printf("  frame %-28s channel %d, %s\n", frame.name.c_str(), frame.tag.channel,
                        mismatches == 0 && protocol_ok_ ? "4096 bins match" : "MISMATCH");
        }
        received_.clear();
        received_index_ = 0;
        protocol_ok_ = true;
    }

    void tick() {
        drive();
        top_->clk = 0;
        top_->eval();
        sample();
        top_->clk = 1;
        top_->eval();
        cycle_++;
    }

    // abort pulse: the rings are reset with it unless kept, and a partial frame is dropped
    void pulse_abort(bool keep_rings = false) {
        abort_ = true;
        tick();
        abort_ = false;
        if (!keep_rings)
            for (auto& ring : rings_) ring.clear();
        for (int c = 0; c < 8; c++) {
            reads_done_[c] = 0;
            expected_address_[c] = 0;
        }
        read_valid_[0] = read_valid_[1] = false;
        if (!received_.empty()) frames_discarded_++;
        received_.clear();
        received_index_ = 0;
        protocol_ok_ = true;
        pending_.clear();
    }

    void reset(int cycles, bool keep_rings = false) {
        top_->rst = 0;
        top_->eval();
        top_->rst = 1;
        reset_quiet_ = true;
        for (int n = 0; n < cycles; n++) tick();
        check(reset_quiet_, "no read, release or bin offered during reset");
        if (!keep_rings)
            for (auto& ring : rings_) ring.clear();
        for (int c = 0; c < 8; c++) {
            reads_done_[c] = 0;
            expected_address_[c] = 0;
        }
        read_valid_[0] = read_valid_[1] = false;
        received_.clear();
        received_index_ = 0;
        protocol_ok_ = true;
        pending_.clear();
        top_->rst = 0;
    }

    bool idle() const {
        if (top_->busy || !pending_.empty()) return false;
        for (const auto& ring : rings_)
            if (!ring.empty()) return false;
        return true;
    }

    // run until every queued frame is out, or fail after a limit
    bool run_until_idle(uint64_t limit, const std::string& what) {
        uint64_t start = cycle_;
        while (!idle()) {
            tick();
            if (cycle_ - start > limit) {
                check(false, what + ": finished within " + std::to_string(limit) + " cycles");
                return false;
            }
        }
        return true;
    }
};

// stimulus
std::vector<int32_t> random_full_scale(std::mt19937_64& random) {
    std::vector<int32_t> x(kPoints);
    for (auto& v : x) v = int32_t(random() % 262144) - 131072;
    return x;
}

std::vector<int32_t> tone(double cycles, double phase, bool sine, double amplitude = 131071.0) {
    std::vector<int32_t> x(kPoints);
    for (int n = 0; n < kPoints; n++) {
        double angle = 2.0 * M_PI * cycles * n / kPoints + phase;
        double value = amplitude * (sine ? std::sin(angle) : std::cos(angle));
        x[n] = int32_t(std::lround(value));
    }
    return x;
}

std::vector<int32_t> constant(int32_t value) { return std::vector<int32_t>(kPoints, value); }

// events placed around one start of the arbiter
enum class Event { none, ready_falls, abort, retune, reset };

const char* event_name(Event event) {
    switch (event) {
        case Event::ready_falls: return "ring_ready falls";
        case Event::abort: return "abort";
        case Event::retune: return "retune";
        case Event::reset: return "core reset";
        default: return "no event";
    }
}

class CancelSweep {
public:
    static constexpr int kChannel = 2;
    static constexpr int kOther = 5;

    CancelSweep(Bench& bench, std::mt19937_64& stimulus) : bench_(bench), stimulus_(stimulus) {}

    // A frame of the current tuning on channel 2 and one of another tuning
    // on channel 5 become ready together. Channel 5 served last, so channel 2
    // is picked first and channel 5 is skipped after it, which shows when
    // the arbiter picks again. A level event at edge k is seen from cycle
    // k + 1, an abort is asserted in cycle k and a reset from cycle k + 1.
    void run(Event event, int64_t edge) {
        Bench& bench = bench_;
        for (int c = 0; c < 8; c++) {
            bench.strobes_[c].clear();
            bench.releases_[c].clear();
        }
        bench.tracing_ = true;
        frames_before_ = bench.frames_checked_;
        resumed_ = 0;
        old_tuning_ = bench.current_tuning_[kChannel];
        Frame frame = bench.make_frame(std::string(event_name(event)) + " sweep", kChannel, old_tuning_,
                                   random_full_scale(stimulus_), random_full_scale(stimulus_));
        Frame other = bench.make_frame("mistuned beside the sweep", kOther, (bench.current_tuning_[kOther] + 1) & 0xff,
                                   random_full_scale(stimulus_), random_full_scale(stimulus_));

        // start three cycles early, so that an event may come before the frames
        start_ = bench.cycle_;
        push_ = start_ + 3;
        uint64_t at = start_ + uint64_t(edge);
        uint64_t limit = start_ + 60000;
        while (true) {
            uint64_t now = bench.cycle_;
            if (now == push_) {
                bench.push(kChannel, frame);
                bench.push(kOther, other);
            }
            if (event == Event::ready_falls && now == at + 1) bench.ready_low_[kChannel] = true;
            if (event == Event::retune && now == at + 1) bench.current_tuning_[kChannel] = (old_tuning_ + 1) & 0xff;
            if (event == Event::reset && now == at + 1) {
                bench.reset(3, true);
                resumed_ = bench.cycle_;
                continue;
            }
            if (event == Event::abort && now == at) {
                bench.epoch_ = (bench.epoch_ + 1) & 0xff;
                bench.pulse_abort(true);
                continue;
            }
            bench.tick();
            if (now > push_ && now > at + 2 && settled()) break;
            if (bench.cycle_ > limit) {
                check(false, std::string(event_name(event)) + " sweep: finished within 60000 cycles");
                break;
            }
        }

        // Drop a frame that its disabled crossing hid. Then wait out the filler
        // slot that a cancelled start leaves, so that the next start is not held.
        if (bench.ready_low_[kChannel]) bench.rings_[kChannel].clear();
        bench.ready_low_[kChannel] = false;
        for (int n = 0; n < kPoints + 24; n++) bench.tick();
        bench.tracing_ = false;
    }

    bool settled() const {
        const Bench& bench = bench_;
        return !bench.top_->busy && bench.pending_.empty() && bench.rings_[kOther].empty() &&
               (bench.rings_[kChannel].empty() || bench.ready_low_[kChannel]);
    }

    // cycle of the first strobe after an edge, 0 if none
    uint64_t first_after(uint64_t edge) const {
        for (uint64_t strobe : bench_.strobes_[kChannel])
            if (strobe > edge) return strobe;
        return 0;
    }

    size_t strobes_until(uint64_t edge) const {
        size_t count = 0;
        for (uint64_t strobe : bench_.strobes_[kChannel]) count += strobe <= edge;
        return count;
    }

    // 4096 strobes in a row from the first after the edge, and the release in the cycle after the last
    bool read_in_full_after(uint64_t edge) const {
        const auto& strobes = bench_.strobes_[kChannel];
        size_t begin = strobes_until(edge);
        if (strobes.size() - begin != size_t(kPoints)) return false;
        for (size_t n = begin; n < strobes.size(); n++)
            if (strobes[n] != strobes[begin] + (n - begin)) return false;
        const auto& releases = bench_.releases_[kChannel];
        return releases.size() == 1 && releases[0] == strobes.back() + 1;
    }

    int frames_out() const { return bench_.frames_checked_ - frames_before_; }

    Bench& bench_;
    std::mt19937_64& stimulus_;
    uint64_t start_ = 0;
    uint64_t push_ = 0;
    uint64_t resumed_ = 0;
    int frames_before_ = 0;
    int old_tuning_ = 0;
};

void cancel_sweep(Bench& bench, std::mt19937_64& stimulus) {
    CancelSweep sweep(bench, stimulus);
    constexpr int kChannel = CancelSweep::kChannel;
    auto& strobes = bench.strobes_[kChannel];
    auto& releases = bench.releases_[kChannel];
    auto& other = bench.releases_[CancelSweep::kOther];

    // measure the pick from a start without an event, twice, so that channel 5 served last
    uint64_t lag[2] = {};
    for (int n = 0; n < 2; n++) {
        sweep.run(Event::none, 0);
        lag[n] = strobes.empty() ? 0 : strobes.front() - sweep.push_;
        check(sweep.read_in_full_after(0) && sweep.frames_out() == 1, "sweep without an event: read in full");
    }
    std::printf("  first strobe %llu and %llu cycles after ring_ready rises\n", (unsigned long long)lag[0],
                (unsigned long long)lag[1]);
    // P must come after the edge that copies the first ready cycle
    check(lag[0] == lag[1] && lag[1] >= 6, "sweep: the first strobe follows ring_ready at a fixed distance");
    if (lag[0] != lag[1] || lag[1] < 6) return;

    // count P, five cycles before the first strobe, and U from the start of each run
    const int64_t pick = int64_t(sweep.push_ - sweep.start_) + int64_t(lag[1]) - 5;
    const int64_t use = pick + 3;
    uint64_t reset_lag = 0;

    const Event events[] = {Event::ready_falls, Event::abort, Event::retune, Event::reset};
    for (Event event : events) {
        for (int offset = -2; offset <= 6; offset++) {
            sweep.run(event, pick + offset);
            const uint64_t p = sweep.start_ + uint64_t(pick);
            const uint64_t u = sweep.start_ + uint64_t(use);
            const uint64_t k = p + uint64_t(int64_t(offset));
            std::string label = std::string(event_name(event)) + " at P" + (offset < 0 ? "" : "+") + std::to_string(offset);
            std::string outcome;

            // strobes of an aborted or reset start stop at the cut
            size_t early = sweep.strobes_until(k);
            size_t cut = k >= u + 1 ? size_t(k - u - 1) : 0;
            bool started = false;

            switch (event) {
                case Event::ready_falls:
                case Event::retune:
                    if (k >= u) {
                        outcome = "started";
                        started = true;
                        check(!strobes.empty() && strobes.front() == u + 2,
                              label + ": started, first strobe in the cycle after U + 1");
                        check(sweep.read_in_full_after(0), label + ": read in full and released after its last read");
                    } else if (k >= p) {
                        outcome = "cancelled";
                        check(strobes.empty(), label + ": cancelled, nothing read");
                        if (event == Event::ready_falls) {
                            check(releases.empty(), label + ": cancelled, nothing released");
                            check(other.size() == 1 && other[0] == u + 14,
                                  label + ": picked again after the 9-cycle wait, channel 5 skipped in the cycle after U + 13");
                        } else {
                            check(releases.size() == 1 && releases[0] == u + 14,
                                  label + ": picked again after the 9-cycle wait and skipped in the cycle after U + 13");
                        }
                    } else if (event == Event::retune) {
                        outcome = "skipped";
                        check(strobes.empty() && releases.size() == 1 && releases[0] == p + 4,
                              label + ": skipped at the compare, released unread in the cycle after P + 3");
                    } else {
                        outcome = "not read";
                        check(strobes.empty() && releases.empty(), label + ": not ready at the compare, nothing read or released");
                    }
                    check(sweep.frames_out() == (started ? 1 : 0), label + ": " + (started ? "one frame" : "no frame") + " out");
                    break;

                case Event::abort:
                    outcome = k > u ? "cut and read again" : k == u ? "cancelled" : "read after the abort";
                    check(early == cut, label + ": " + std::to_string(cut) + " strobes before the abort");
                    check(sweep.read_in_full_after(k), label + ": read in full once after the abort, released after its last read");
                    if (k == u) {
                        check(sweep.first_after(k) == u + 15, label + ": cancelled, picked again after the 9-cycle wait");
                    } else {
                        check(sweep.first_after(k) >= k + 6, label + ": no start before a new pick");
                    }
                    check(sweep.frames_out() == 1, label + ": one frame out");
                    break;

                case Event::reset: {
                    outcome = k >= u + 2 ? "cut and read again" : "read after the reset";
                    check(early == cut, label + ": " + std::to_string(cut) + " strobes before the reset");
                    check(sweep.read_in_full_after(k) && releases[0] > sweep.resumed_,
                          label + ": nothing released before the reset, read in full once after it");
                    // the reset leaves the same arbiter wherever it falls
                    uint64_t after = sweep.first_after(k) - sweep.resumed_;
                    if (offset == -2) reset_lag = after;
                    check(sweep.first_after(k) > sweep.resumed_ && after == reset_lag,
                          label + ": first strobe " + std::to_string(reset_lag) + " cycles after the reset");
                    check(sweep.frames_out() == 1, label + ": one frame out");
                    break;
                }

                default:
                    break;
            }

            std::string seen = strobes.empty() ? "no strobe" : std::to_string(strobes.size()) + " strobes from U+" +
                                                                   std::to_string(int64_t(strobes.front()) - int64_t(u));
            std::string gone = releases.empty() ? "no release" : "released at U+" + std::to_string(int64_t(releases.back()) - int64_t(u));
            std::printf("  %-24s expect %-20s saw %s, %s\n", label.c_str(), outcome.c_str(), seen.c_str(), gone.c_str());
        }
    }
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Bench bench;
    auto& top = *bench.top_;
    std::mt19937_64 stimulus(2024);

#ifdef SSA_FFT_MODEL
    std::printf("reference: testbench recursion and the bit-exact model\n");
#else
    std::printf("reference: testbench recursion of the specification (model not built)\n");
#endif

    // tables
    std::printf("== table symmetries\n");
    check(fft_reference::window_symmetry_errors(bench.tables_) == 0, "window.hex is symmetric, W[n] = W[4096 - n]");
    check(fft_reference::twiddle_symmetry_errors(bench.tables_) == 0,
          "twiddle tables equal the first quadrant of twiddle_cos.hex rotated by quadrant");

    std::printf("== reset\n");
    top.bin_ready = 0;
    bench.reset(5);
    for (int n = 0; n < 20; n++) bench.tick();
    check(!top.busy && !top.bin_valid && top.ring_read_enable == 0, "idle after reset");

    // one frame of each kind on channel 0
    std::printf("== single frames\n");
    std::vector<Frame> singles;
    singles.push_back(bench.make_frame("random full scale", 0, 0, random_full_scale(stimulus),
                                       random_full_scale(stimulus)));
    singles.push_back(bench.make_frame("tone at bin 2148", 0, 0, tone(100, 0.3, false), tone(100, 0.3, true)));
    singles.push_back(bench.make_frame("tone between bins", 0, 0, tone(-733.5, 1.1, false),
                                       tone(-733.5, 1.1, true)));
    singles.push_back(bench.make_frame("DC negative full scale", 0, 0, constant(-131072), constant(-131072)));
    singles.push_back(bench.make_frame("DC positive full scale", 0, 0, constant(131071), constant(131071)));
    {
        std::vector<int32_t> impulse(kPoints, 0), other(kPoints, 0);
        impulse[2048] = 131071;
        other[2048] = -131072;
        singles.push_back(bench.make_frame("impulse at 2048", 0, 0, impulse, other));
        std::vector<int32_t> early(kPoints, 0);
        early[5] = -131072;
        singles.push_back(bench.make_frame("impulse at 5", 0, 0, early, constant(0)));
    }
    {
        std::vector<int32_t> alternating(kPoints), opposite(kPoints);
        for (int n = 0; n < kPoints; n++) {
            alternating[n] = (n & 1) ? -131072 : 131071;
            opposite[n] = (n & 1) ? 131071 : -131072;
        }
        singles.push_back(bench.make_frame("alternating full scale", 0, 0, alternating, opposite));
    }
    singles.push_back(bench.make_frame("small random", 0, 0, tone(3.25, 0.0, false, 3.0), random_full_scale(stimulus)));
    for (auto& frame : singles) {
        bench.push(0, frame);
        bench.run_until_idle(60000, frame.name);
    }
    std::printf("  first read to bin 0 taken: %llu cycles\n", (unsigned long long)bench.latency_);

    // all eight channels at once, served round robin
    std::printf("== round robin over eight channels\n");
    bench.served_.clear();
    int last = 0;
    for (int c = 0; c < 8; c++) {
        bench.push(c, bench.make_frame("channel " + std::to_string(c) + " random", c, 0,
                                       random_full_scale(stimulus), random_full_scale(stimulus)));
    }
    bench.run_until_idle(300000, "eight channels");
    bool order = bench.served_.size() == 8;
    for (size_t n = 0; order && n < 8; n++) order = bench.served_[n] == int((last + 1 + n) % 8);
    check(order, "channels served in round-robin order from channel 1");

    // tuning skip
    std::printf("== tuning skip\n");
    bench.current_tuning_[3] = 7;
    bench.skipped_.clear();
    bench.push(3, bench.make_frame("old tuning", 3, 6, random_full_scale(stimulus), random_full_scale(stimulus)));
    bench.push(3, bench.make_frame("current tuning", 3, 7, tone(12, 0, false), tone(12, 0, true)));
    bench.push(5, bench.make_frame("other channel", 5, 0, random_full_scale(stimulus), random_full_scale(stimulus)));
    bench.run_until_idle(100000, "tuning skip");
    check(bench.skipped_.size() == 1 && bench.skipped_[0].name == "old tuning",
          "the frame of the old tuning is released unread");

    // back-to-back frames with long output stalls
    std::printf("== output stalls\n");
    bench.stall_percent_ = 2;
    bench.stall_length_ = 3000;
    bench.slow_percent_ = 30;
    for (int n = 0; n < 6; n++) {
        int c = (n * 3) % 8;
        bench.push(c, bench.make_frame("stalled " + std::to_string(n), c, bench.current_tuning_[c],
                                       random_full_scale(stimulus), random_full_scale(stimulus)));
    }
    bench.run_until_idle(800000, "output stalls");
    bench.stall_percent_ = 0;
    bench.slow_percent_ = 0;

    // abort while reading, while the previous frame streams out
    std::printf("== abort\n");
    bench.epoch_ = 2;
    bench.push(1, bench.make_frame("streamed then cut", 1, 0, random_full_scale(stimulus), random_full_scale(stimulus)));
    bench.push(2, bench.make_frame("written then aborted", 2, 0, random_full_scale(stimulus), random_full_scale(stimulus)));
    bench.push(4, bench.make_frame("read then aborted", 4, 0, random_full_scale(stimulus), random_full_scale(stimulus)));
    {
        auto third_in_read = [&] {
            int reading = 0;
            for (int c = 0; c < 8; c++) reading += bench.reads_done_[c] >= 1000;
            return reading == 1 && bench.pending_.size() == 3 && bench.received_index_ > 100;
        };
        uint64_t start = bench.cycle_;
        while (!third_in_read() && bench.cycle_ - start < 100000) bench.tick();
        check(third_in_read(), "third frame read while the first streams out");
        int discarded = bench.frames_discarded_;
        bench.epoch_ = 3;
        bench.pulse_abort();
        check(bench.frames_discarded_ == discarded + 1, "the streaming frame is cut by the abort");
        int busy_cycles = 0;
        while (top.busy && busy_cycles < 100) {
            bench.tick();
            busy_cycles++;
        }
        std::printf("  busy low %d cycles after the abort cycle\n", busy_cycles);
        check(!top.busy && busy_cycles <= 1, "idle in the cycle after the abort");
        for (int n = 0; n < 20000; n++) bench.tick();
        check(bench.received_.empty() && bench.frames_checked_ > 0, "nothing of the aborted frames reaches the output");
    }
    bench.push(2, bench.make_frame("after abort", 2, 0, tone(-2000, 0.5, false), tone(-2000, 0.5, true)));
    bench.run_until_idle(60000, "frame after abort");

    // abort while the pipeline and buffer hold frames, then frames on the next cycle
    // abort while a complete frame waits in the buffer behind the last bins of another
    bench.push(4, bench.make_frame("drained then cut", 4, 0, random_full_scale(stimulus), random_full_scale(stimulus)));
    bench.push(6, bench.make_frame("buffered then aborted", 6, 0, random_full_scale(stimulus), random_full_scale(stimulus)));
    {
        uint64_t start = bench.cycle_;
        while (bench.received_index_ < kPoints - 3 && bench.cycle_ - start < 40000) bench.tick();
        bench.stall_left_ = 40000;
        for (int n = 0; n < 6000; n++) bench.tick();
        check(bench.received_index_ >= kPoints - 3 && bench.pending_.size() == 2,
              "one frame complete in the buffer behind the last bins of another");
        bench.epoch_ = 4;
        bench.pulse_abort();
        bench.stall_left_ = 0;
        bench.push(7, bench.make_frame("first cycle after abort", 7, 0, random_full_scale(stimulus), random_full_scale(stimulus)));
        bench.run_until_idle(60000, "frame right after abort");
    }

    // abort in the cycle the release of a fully read frame would go out
    bench.push(5, bench.make_frame("aborted at its release", 5, 0, random_full_scale(stimulus), random_full_scale(stimulus)));
    {
        uint64_t start = bench.cycle_;
        while (bench.last_read_cycle_ + 1 != bench.cycle_ && bench.cycle_ - start < 20000) bench.tick();
        check(bench.last_read_cycle_ + 1 == bench.cycle_, "abort placed on the release cycle of a fully read frame");
        bench.epoch_ = 5;
        bench.pulse_abort();
        bench.push(0, bench.make_frame("after release abort", 0, 0, random_full_scale(stimulus), random_full_scale(stimulus)));
        bench.run_until_idle(60000, "frame after an abort on the release cycle");
    }

    // abort in the cycle of the last read strobe, before the release leaves
    bench.push(3, bench.make_frame("aborted at its last read", 3, bench.current_tuning_[3], random_full_scale(stimulus), random_full_scale(stimulus)));
    {
        auto last_strobe_next = [&] {
            return (top.ring_read_enable & (1u << 3)) && top.ring_read_address[3] == kPoints - 1;
        };
        uint64_t start = bench.cycle_;
        while (!last_strobe_next() && bench.cycle_ - start < 20000) bench.tick();
        check(last_strobe_next(), "abort placed on the last read strobe of a frame");
        bench.epoch_ = 6;
        bench.pulse_abort();
        check(bench.last_read_cycle_ + 1 == bench.cycle_, "the last read strobe falls in the abort cycle");
        bench.push(1, bench.make_frame("after last read abort", 1, 0, random_full_scale(stimulus), random_full_scale(stimulus)));
        bench.run_until_idle(60000, "frame after an abort on the last read strobe");
    }

    // reset in mid-traffic and a frame ready in the first cycle after it
    std::printf("== reset in traffic\n");
    bench.push(0, bench.make_frame("cut by reset", 0, 0, random_full_scale(stimulus), random_full_scale(stimulus)));
    for (int n = 0; n < 3000; n++) bench.tick();
    bench.reset(3);
    bench.epoch_ = 6;
    bench.push(1, bench.make_frame("first cycle after reset", 1, 0, random_full_scale(stimulus), random_full_scale(stimulus)));
    bench.run_until_idle(60000, "frame after reset");

    // sustained rate with the averaging pass at 70% bus efficiency
    std::printf("== sustained rate\n");
    bench.slow_percent_ = 46;
    bench.frame_done_cycles_.clear();
    for (int n = 0; n < 8; n++) {
        bench.push(n, bench.make_frame("rate " + std::to_string(n), n, bench.current_tuning_[n], random_full_scale(stimulus),
                                       random_full_scale(stimulus)));
    }
    bench.run_until_idle(400000, "sustained rate");
    bench.slow_percent_ = 0;
    if (bench.frame_done_cycles_.size() >= 8) {
        double period = double(bench.frame_done_cycles_.back() - bench.frame_done_cycles_.front()) /
                        double(bench.frame_done_cycles_.size() - 1);
        std::printf("  %.0f cycles per frame, a bin taken every %.2f cycles\n", period, period / kPoints);
        check(period < 29500.0, "frame period below 29,500 cycles at 70% bus efficiency");
    } else {
        check(false, "sustained-rate frames all came out");
    }

    // the averaging unit's burst pattern
    std::printf("== bursts of 16 bins in 35 cycles\n");
    bench.burst_ = true;
    bench.frame_done_cycles_.clear();
    for (int n = 0; n < 6; n++) {
        int c = (n * 5) % 8;
        bench.push(c, bench.make_frame("burst " + std::to_string(n), c, bench.current_tuning_[c],
                                       random_full_scale(stimulus), random_full_scale(stimulus)));
    }
    bench.run_until_idle(300000, "bursts");
    bench.burst_ = false;
    if (bench.frame_done_cycles_.size() >= 6) {
        double period = double(bench.frame_done_cycles_.back() - bench.frame_done_cycles_.front()) /
                        double(bench.frame_done_cycles_.size() - 1);
        std::printf("  %.0f cycles per frame\n", period);
    }

    // each cancel event on its own around one start
    std::printf("== cancel sweep around a start\n");
    cancel_sweep(bench, stimulus);

    check(bench.pending_.empty(), "no frame left waiting for its bins");
    std::printf("%d frames compared, %d cut by abort, %llu cycles\n", bench.frames_checked_,
                bench.frames_discarded_, (unsigned long long)bench.cycle_);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
