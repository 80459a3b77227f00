// Averaging unit testbench

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <iterator>
#include <memory>
#include <optional>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vssa_avg.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "backend.h"
#include "reference.h"
#include "sram_model.h"

using namespace ssa::tb;

namespace {

constexpr uint64_t kFloatMask = (uint64_t(1) << 36) - 1;
constexpr uint32_t kRegisters = 0x000200;
constexpr uint32_t kSpectrum = 0x100000;
constexpr uint32_t kMaxHold = 0x108000;

void put_bits(uint32_t* words, int low, int width, uint64_t value) {
    for (int i = 0; i < width; ++i) {
        const int bit = low + i;
        const uint32_t mask = uint32_t(1) << (bit % 32);
        if ((value >> i) & 1) words[bit / 32] |= mask;
        else words[bit / 32] &= ~mask;
    }
}

uint64_t get_bits(const uint32_t* words, int low, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; ++i) {
        const int bit = low + i;
        value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1) << i;
    }
    return value;
}

uint64_t make_float(int exponent, uint64_t mantissa) {
    return (uint64_t(exponent) << 30) | (mantissa & ((uint64_t(1) << 30) - 1));
}

struct Frame {
    Tag tag;
    std::vector<Bin> bins;
    int frames_per_average = 1;
    Settings settings;
    int abort_after = -1;   // abort once this many bins are taken
    int abort_delay = 0;    // cycles between that bin and the abort
    int void_after = -1;    // void_all once this many bins are taken
    bool cut = false;       // sent without its last flag
};

struct HostOp {
    enum class Kind { Hold, Release, Header, Status, Counts, Spectrum, MaxHold, Refused } kind = Kind::Refused;
    int channel = 0;
    int word = 0;
    int bin = 0;
    uint32_t address = 0;
    uint32_t data = 0;
    bool read = true;
    bool write = false;
    std::optional<uint64_t> model;   // the word the read must return, from the model
};

enum class Early { Take, Completion };

struct Response {
    HostOp op;
    uint64_t start = 0;
    uint64_t ready = 0;
    bool error = false;
    uint64_t data = 0;
};

// an average as the unit completed it: tap words and both traces in the SRAM
struct Completion {
    int channel = 0;
    int buffer = 0;
    uint64_t cycle = 0;
    std::vector<uint64_t> taps;
    std::vector<uint64_t> average;
    std::vector<uint64_t> max_hold;
};

class Bench {
public:
    explicit Bench(uint64_t seed) : random_(seed) {
        top_ = std::make_unique<Vssa_avg>();
        sram_ = std::make_unique<SramModel>();
        sram_->on_write = [this](uint32_t address, uint64_t data) { on_write(address, data); };
        for (int i = 0; i < 8; ++i) top_->channel_settings[i] = 0;
        sram_->forgive_until(24);
        ignore_writes_until_ = 12;
        top_->rst = 1;
        tick();
        tick();
        top_->rst = 0;
        reference_.reset();
    }

    ~Bench() { top_->final(); }

    // stimulus
    void frame(const Frame& f) { frames_.push_back(f); }
    void host(const HostOp& op) { host_ops_.push_back(op); }
    void host_at(uint64_t cycle, const HostOp& op) { planned_ops_.push_back({cycle, op}); }
    void void_all_after(uint64_t cycles) { void_at_.push_back(cycle_ + cycles); }
    void stall(double valid_probability) { valid_probability_ = valid_probability; }

    // run until the stimulus is used up and every expected output has come
    bool run(uint64_t limit) {
        const uint64_t start = cycle_;
        uint64_t quiet = 0;
        while (cycle_ - start < limit) {
            tick();
            const bool busy = !frames_.empty() || active_ || !host_ops_.empty() || host_active_ || pending_first_ ||
                              !void_at_.empty() || !planned_ops_.empty() || outstanding();
            quiet = busy ? 0 : quiet + 1;
            if (quiet > 64) {
                flush_cut();
                report_early();
                return true;
            }
        }
        fail("timed out after " + std::to_string(limit) + " cycles");
        flush_cut();
        report_early();
        return false;
    }

    // tick without waiting for anything
    void run_for(uint64_t cycles) {
        for (uint64_t i = 0; i < cycles; ++i) tick();
    }

    // reset in the middle of whatever runs, released right after a rising
    // edge as the reset synchronizer does, then a bin and a bus request are
    // presented from the first cycle after it
    void reset_now(int cycles, const Frame& next, const HostOp& request) {
        top_->rst = 1;
        top_->eval();
        in_reset_ = true;
        release_cycle_ = cycle_ + uint64_t(cycles);
        sram_->forgive_until(2 * release_cycle_ + 24);
        ignore_writes_until_ = release_cycle_ + 12;
        frames_.clear();
        active_.reset();
        pending_first_.reset();
        host_ops_.clear();
        planned_ops_.clear();
        host_active_ = false;
        void_at_.clear();
        drained_check_.reset();
        in_frame_ = false;
        top_->bin_valid = 0;
        top_->bus_select = 0;
        top_->__SYM__abort = 0;
        top_->void_all = 0;
        reference_.reset();
        cut_frames_.clear();
        frames_.push_back(next);
        host_ops_.push_back(request);
        host_gap_ = 0;
        frame_gap_ = 0;
        while (in_reset_) tick();
    }

    Reference& reference() { return reference_; }
    SramModel& sram() { return *sram_; }
    uint64_t cycle() const { return cycle_; }
    uint64_t host_worst_latency() const { return host_worst_; }
    uint64_t trace_read_worst(bool max_hold) const { return trace_worst_[max_hold]; }
    const std::vector<Response>& responses() const { return responses_; }
    const std::vector<Completion>& completions() const { return completions_; }
    const std::vector<std::pair<uint64_t, uint32_t>>& write_log() const { return write_log_; }
    uint64_t taps_seen() const { return taps_seen_; }
    uint64_t bus_accesses() const { return bus_accesses_; }
    uint64_t writes_seen() const { return writes_seen_; }
    const std::vector<std::vector<uint64_t>>& completed_taps() const { return completed_taps_; }
    int failures() const { return failures_; }

    void fail(const std::string& text) {
        ++failures_;
        if (failures_ <= 12) std::printf("    FAIL at cycle %llu: %s\n", (unsigned long long)cycle_, text.c_str());
    }

    bool sram_clean() {
        if (sram_->errors() == 0) return true;
        for (const std::string& m : sram_->messages()) std::printf("    %s\n", m.c_str());
        fail(std::to_string(sram_->errors()) + " SRAM model errors");
        return false;
    }

private:
    struct Pending {
        Frame frame;
        uint64_t taken;
        uint64_t id;
        bool dropped;
        std::optional<Decision> decision;
    };

    bool outstanding() const {
        for (const ExpectedWrite& w : reference_.writes) {
            if (!cut_frames_.count(w.frame)) return true;
        }
        for (const ExpectedTap& t : reference_.taps) {
            if (!cut_frames_.count(t.frame)) return true;
        }
        if (!reference_.voids.empty()) return true;
        for (const auto& c : reference_.channels) {
            if (c.completion_pending) return true;
        }
        return false;
    }

    void flush_cut() {
        auto& writes = reference_.writes;
        writes.erase(std::remove_if(writes.begin(), writes.end(),
                                    [&](const ExpectedWrite& w) { return cut_frames_.count(w.frame) != 0; }),
                     writes.end());
        auto& taps = reference_.taps;
        taps.erase(std::remove_if(taps.begin(), taps.end(),
                                  [&](const ExpectedTap& t) { return cut_frames_.count(t.frame) != 0; }),
                   taps.end());
        if (!writes.empty()) fail(std::to_string(writes.size()) + " expected SRAM writes never came");
        if (!taps.empty()) fail(std::to_string(taps.size()) + " expected tap words never came");
        if (!reference_.voids.empty()) fail(std::to_string(reference_.voids.size()) + " expected voids never came");
        writes.clear();
        taps.clear();
        reference_.voids.clear();
    }

    void cut_everything() {
        for (const ExpectedWrite& w : reference_.writes) cut_frames_.insert(w.frame);
        for (const ExpectedTap& t : reference_.taps) cut_frames_.insert(t.frame);
    }

    SramPins pins() const {
        SramPins p;
        p.clock = top_->sram_clk;
        p.address = top_->sram_addr;
        p.ce_n = top_->sram_ce_n;
        p.we_n = top_->sram_we_n;
        p.adv_ld = top_->sram_adv_ld;
        p.oe_n = top_->sram_oe_n;
        p.bw_n = top_->sram_bw_n;
        p.dq = top_->sram_dq__out;
        p.dq_enable = top_->sram_dq__en;
        return p;
    }

    void on_write(uint32_t address, uint64_t data) {
        if (cycle_ <= ignore_writes_until_) return;
        ++writes_seen_;

        // the SRAM took the data at the previous rising edge
        write_log_.push_back({cycle_ - 1, address});
        for (int kind = 0; kind < 2; ++kind) {
            if (early_[kind] > 0 && early_landing_[kind] == 0 && early_write_[kind].first == address) {
                early_landing_[kind] = cycle_ - 1;
            }
        }
        auto& expected = reference_.writes;
        while (!expected.empty() && cut_frames_.count(expected.front().frame) &&
               (expected.front().address != address || expected.front().data != data)) {
            expected.pop_front();
        }
        if (expected.empty()) {
            fail("unexpected SRAM write at " + std::to_string(address));
            return;
        }
        const ExpectedWrite want = expected.front();
        expected.pop_front();
        if (want.address != address || want.data != data) {
            char text[160];
            std::snprintf(text, sizeof text, "SRAM write %05x = %09llx, expected %05x = %09llx", address,
                          (unsigned long long)data, want.address, (unsigned long long)want.data);
            fail(text);
        }
    }

    void observe() {
        if (in_reset_) return;

        // events
        if (top_->average_done) {
            const int channel = top_->average_channel;
            const uint64_t final_frame = reference_.channels[channel].final_frame;
            if (!reference_.complete(channel)) {
                fail("average_done for channel " + std::to_string(channel) + " not due");
            } else {
                check_pass_ended(final_frame, Early::Completion);
                completions_.push_back(snapshot(channel));
            }
            completed_taps_.push_back(current_taps_[channel]);
            current_taps_[channel].clear();
        }
        if (top_->average_void) {
            const int channel = top_->average_channel;
            if (reference_.voids.empty() || reference_.voids.front() != channel) {
                fail("average_void for channel " + std::to_string(channel) + " not due");
            }
            if (!reference_.voids.empty()) reference_.voids.pop_front();
            current_taps_[channel].clear();
        }
        if (top_->average_done && top_->average_void) fail("average_done and average_void together");

        // discrimination tap
        if (top_->tap_valid) {
            ++taps_seen_;
            auto& expected = reference_.taps;
            const int bin = top_->tap_bin;
            const uint64_t sum = top_->tap_sum;
            while (!expected.empty() && cut_frames_.count(expected.front().frame) &&
                   (expected.front().bin != bin || expected.front().sum != sum)) {
                expected.pop_front();
            }
            if (expected.empty()) {
                fail("unexpected tap word");
            } else {
                const ExpectedTap want = expected.front();
                expected.pop_front();
                const uint32_t* tag = top_->tap_tag.data();
                const bool tag_good = int(get_bits(tag, 82, 3)) == want.tag.channel &&
                                      get_bits(tag, 74, 8) == want.tag.tuning &&
                                      get_bits(tag, 85, 8) == want.tag.epoch &&
                                      get_bits(tag, 26, 48) == want.tag.first_index &&
                                      get_bits(tag, 13, 13) == want.tag.saturated && get_bits(tag, 0, 13) == 0;
                if (want.bin != bin || want.sum != sum || want.first != bool(top_->tap_first) ||
                    want.last != bool(top_->tap_last) || !tag_good) {
                    char text[160];
                    std::snprintf(text, sizeof text, "tap bin %d sum %09llx first %d last %d, expected %d %09llx %d %d%s",
                                  bin, (unsigned long long)sum, top_->tap_first, top_->tap_last, want.bin,
                                  (unsigned long long)want.sum, want.first, want.last, tag_good ? "" : ", tag differs");
                    fail(text);
                }
                current_taps_[want.tag.channel].push_back(sum);
            }
        }

        // register bus
        const uint64_t response = top_->bus_response;
        const bool ready = (response >> 1) & 1;
        if (ready && !host_active_) fail("bus ready with no request");
        if (ready && host_active_) {
            finish_host(response);
            host_active_ = false;
            host_gap_ = random_() % 4;
        }
    }

    void finish_host(uint64_t response) {
        const bool error = response & 1;
        const uint64_t data = (response >> 2) & kFloatMask;
        const HostOp& op = host_op_;
        ++bus_accesses_;
        host_worst_ = std::max(host_worst_, cycle_ - host_start_);
        if (op.kind == HostOp::Kind::Spectrum || op.kind == HostOp::Kind::MaxHold) {
            const bool max_hold = op.kind == HostOp::Kind::MaxHold;
            trace_worst_[max_hold] = std::max(trace_worst_[max_hold], cycle_ - host_start_);
        }
        responses_.push_back({op, host_start_, cycle_, error, data});
        bool want_error = false;
        uint64_t want = 0;
        auto& channel = reference_.channels[op.channel];
        switch (op.kind) {
            case HostOp::Kind::Hold:
                want_error = !reference_.hold(op.channel);
                break;
            case HostOp::Kind::Release:
                reference_.release(op.channel);
                break;
            case HostOp::Kind::Header:
                if (channel.held_valid) want = reference_.headers[op.channel][channel.held_buffer].word(op.word);
                break;
            case HostOp::Kind::Status:
                want = reference_.status(op.channel);
                break;
            case HostOp::Kind::Counts:
                want = reference_.counts(op.channel);
                break;
            case HostOp::Kind::Spectrum:
            case HostOp::Kind::MaxHold:
                if (!channel.held_valid) {
                    want_error = true;
                } else {
                    const int trace = op.kind == HostOp::Kind::MaxHold ? kMaxHoldTrace : kAverageTrace;
                    want = reference_.memory[sram_address(op.channel, channel.held_buffer, trace, op.bin)];
                }
                break;
            case HostOp::Kind::Refused:
                want_error = true;
                break;
        }
        if (error != want_error || (!error && op.read && data != want)) {
            char text[160];
            std::snprintf(text, sizeof text, "bus %s %06x: error %d data %09llx, expected error %d data %09llx",
                          op.write ? "write" : "read", op.address, error, (unsigned long long)data, want_error,
                          (unsigned long long)want);
            fail(text);
        }
        if (op.model && (error || data != *op.model)) {
            char text[160];
            std::snprintf(text, sizeof text, "bus read %06x: error %d data %09llx, the model's word %09llx", op.address,
                          error, (unsigned long long)data, (unsigned long long)*op.model);
            fail(text);
        }
    }

    // No write of the frame or of an earlier one may still be on its way.
    // The first case is followed to the edge at which its write lands, and
    // the others are counted for the report.
    void check_pass_ended(uint64_t frame, Early kind) {
        for (const ExpectedWrite& w : reference_.writes) {
            if (w.frame <= frame && !cut_frames_.count(w.frame)) {
                if (early_[int(kind)]++ == 0) early_write_[int(kind)] = {w.address, cycle_};
                return;
            }
        }
    }

    void report_early() {
        const char* what[] = {"first bins taken", "average_done events"};
        for (int kind = 0; kind < 2; ++kind) {
            if (early_[kind] == 0) continue;
            char text[200];
            std::snprintf(text, sizeof text,
                          "%llu %s before the last write of the previous pass had landed, first at edge %llu with "
                          "the write of %05x landing at edge %llu",
                          (unsigned long long)early_[kind], what[kind], (unsigned long long)early_write_[kind].second,
                          early_write_[kind].first, (unsigned long long)early_landing_[kind]);
            fail(text);
            early_[kind] = 0;
            early_landing_[kind] = 0;
        }
    }

    // Take both traces eight cycles after average_done, so that a late
    // write shows as a timing failure and not as a wrong word.
    Completion snapshot(int channel) {
        Completion c;
        c.channel = channel;
        c.buffer = reference_.channels[channel].latest_buffer;
        c.cycle = cycle_;
        c.taps = current_taps_[channel];
        c.average.assign(4096, 0);
        c.max_hold.assign(4096, 0);
        snapshots_due_.push_back({cycle_ + 8, completions_.size()});
        return c;
    }

    void take_snapshots() {
        while (!snapshots_due_.empty() && snapshots_due_.front().first <= cycle_) {
            Completion& c = completions_[snapshots_due_.front().second];
            snapshots_due_.pop_front();
            for (int bin = 0; bin < 4096; ++bin) {
                c.average[bin] = sram_->word(sram_address(c.channel, c.buffer, kAverageTrace, bin));
                c.max_hold[bin] = sram_->word(sram_address(c.channel, c.buffer, kMaxHoldTrace, bin));
            }
        }
    }

    void start_host() {
        host_op_ = host_ops_.front();
        host_ops_.pop_front();
        host_active_ = true;
        host_start_ = cycle_;
        const uint64_t request = uint64_t(host_op_.read) | (uint64_t(host_op_.write) << 1) |
                                 (uint64_t(host_op_.data) << 2) | (uint64_t(host_op_.address & 0xFFFFFF) << 34);
        top_->bus_request = request;
        top_->engine_header_address = ((host_op_.address >> 1) & 0x38) | (host_op_.address & 7);
        top_->bus_select = 1;
    }

    void set_inputs(const Frame& f) {
        const int ch = f.tag.channel;
        top_->frames_per_average[ch] = uint16_t(f.frames_per_average & 0x7FF);
        top_->channel_settings[ch] = uint64_t(f.settings.overlap) | (uint64_t(f.settings.gain & 15) << 1) |
                                     (uint64_t(f.settings.decimation & 7) << 5) | (uint64_t(f.settings.offset) << 8) |
                                     (uint64_t(f.settings.tuning) << 40);
    }

    void present_bin(const Frame& f, size_t index) {
        const Bin& b = f.bins[index];
        top_->bin_valid = 1;
        top_->bin_index = uint16_t(b.index);
        top_->bin_power = b.power & kFloatMask;
        top_->bin_first = index == 0;
        top_->bin_last = index + 1 == f.bins.size() && !f.cut;
        uint32_t* tag = top_->bin_tag.data();
        put_bits(tag, 0, 13, f.tag.errors);
        put_bits(tag, 13, 13, f.tag.saturated);
        put_bits(tag, 26, 48, f.tag.first_index);
        put_bits(tag, 74, 8, f.tag.tuning);
        put_bits(tag, 82, 3, uint64_t(f.tag.channel));
        put_bits(tag, 85, 8, f.tag.epoch);
    }

    // inputs for the cycle that has just begun
    void drive() {
        top_->bin_valid = 0;
        top_->__SYM__abort = 0;
        top_->void_all = 0;
        if (in_reset_) return;

        // bus master: hold a request until ready
        if (!host_active_) {
            top_->bus_select = 0;
            top_->bus_request = 0;
            top_->engine_header_address = 0;
        }
        if (!planned_ops_.empty() && cycle_ >= planned_ops_.front().first) {
            if (host_active_ || cycle_ != planned_ops_.front().first) {
                fail("bus not free for the request planned at cycle " + std::to_string(planned_ops_.front().first));
            } else {
                host_ops_.push_front(planned_ops_.front().second);
                start_host();
            }
            planned_ops_.pop_front();
        } else if (!host_active_) {
            if (host_gap_ > 0) {
                --host_gap_;
            } else if (!host_ops_.empty()) {
                start_host();
            }
        }

        // void_all at planned cycles
        if (!void_at_.empty() && cycle_ >= void_at_.front()) {
            void_at_.pop_front();
            raise_void_all();
        }

        if (!active_ && !frames_.empty()) {
            if (frame_gap_ > 0) {
                --frame_gap_;
                return;
            }
            active_ = frames_.front();
            frames_.pop_front();
            taken_ = 0;
            countdown_ = -1;
            set_inputs(*active_);
            frame_gap_ = int(random_() % 3);
        }
        if (!active_) return;

        // planned abort or void
        const Frame& f = *active_;
        if (countdown_ < 0 && int(taken_) == f.abort_after) countdown_ = f.abort_delay;
        if (countdown_ < 0 && int(taken_) == f.void_after) countdown_ = 0;
        if (countdown_ == 0) {
            if (int(taken_) == f.abort_after) {
                top_->__SYM__abort = 1;
                raise_abort();
            } else {
                raise_void_all();
            }
            active_.reset();
            return;
        }
        if (countdown_ > 0) {
            --countdown_;
            return;
        }

        if (taken_ < f.bins.size() && std::uniform_real_distribution<double>(0, 1)(random_) < valid_probability_) {
            present_bin(f, taken_);
        }
    }

    void raise_abort() {
        // the frame in progress is the active one
        const int channel = active_->tag.channel;
        if (pending_first_) pending_first_->dropped = true;
        reference_.void_average(channel);
        cut_everything();
        in_frame_ = false;
    }

    void raise_void_all() {
        top_->void_all = 1;
        if (pending_first_) pending_first_->dropped = true;
        reference_.void_all();
        cut_everything();
        in_frame_ = false;
        if (active_ && taken_ > 0) active_.reset();
    }

    void record_take() {
        if (in_reset_ || !top_->bin_valid || !ready_) return;
        if (first_after_reset_) fail("bin taken in the first cycle after reset");
        const Frame& f = *active_;
        if (taken_ == 0) {
            const uint64_t id = next_frame_id_++;
            drained_check_ = {cycle_ + 1, id};
            if (in_frame_) {
                // the previous frame had no last bin: this one cuts it
                reference_.void_average(in_frame_channel_);
                cut_everything();
                const Decision d = reference_.decide(f.tag, f.frames_per_average, f.settings);
                reference_.apply(d, f.tag, f.settings, f.bins, id);
            } else {
                pending_first_ = Pending{f, cycle_, id, false, std::nullopt};
            }
            in_frame_ = true;
            in_frame_channel_ = f.tag.channel;
        }
        ++taken_;
        if (taken_ == f.bins.size()) {
            if (!f.cut) in_frame_ = false;
            active_.reset();
        }
    }

    // the unit fetches the channel one cycle after the first bin and
    // decides the frame in the cycle after that
    void fetch() {
        if (pending_first_ && cycle_ == pending_first_->taken + 1) {
            Pending& p = *pending_first_;
            p.decision = reference_.decide(p.frame.tag, p.frame.frames_per_average, p.frame.settings);
        }
    }

    void decide() {
        if (pending_first_ && cycle_ == pending_first_->taken + 2) {
            Pending& p = *pending_first_;
            if (!p.dropped) reference_.apply(*p.decision, p.frame.tag, p.frame.settings, p.frame.bins, p.id);
            pending_first_.reset();
        }
    }

    void tick() {
        // rising edge
        top_->sram_dq = sram_->capture(cycle_ + 1);
        top_->clk = 1;
        top_->eval();
        ++cycle_;
        sram_->half(2 * cycle_, pins());

        // a first bin is taken only once the previous pass has ended
        if (drained_check_ && drained_check_->first == cycle_) {
            if (!in_reset_) check_pass_ended(drained_check_->second - 1, Early::Take);
            drained_check_.reset();
        }
        if (in_reset_ && cycle_ == release_cycle_) {
            top_->rst = 0;
            top_->eval();
            in_reset_ = false;
            first_after_reset_ = true;
        }
        ready_ = top_->bin_ready;
        if (in_reset_ && ready_) fail("bin_ready in reset");
        if (first_after_reset_ && ready_) fail("bin_ready in the first cycle after reset");

        observe();
        take_snapshots();
        fetch();
        drive();
        decide();
        top_->eval();
        record_take();
        first_after_reset_ = false;

        // falling edge
        top_->clk = 0;
        top_->eval();
        sram_->half(2 * cycle_ + 1, pins());
    }

    std::unique_ptr<Vssa_avg> top_;
    std::unique_ptr<SramModel> sram_;
    Reference reference_;
    std::mt19937_64 random_;
    uint64_t cycle_ = 0;
    double valid_probability_ = 1.0;

    std::deque<Frame> frames_;
    std::optional<Frame> active_;
    size_t taken_ = 0;
    int countdown_ = -1;
    int frame_gap_ = 0;
    bool ready_ = false;
    bool in_frame_ = false;
    int in_frame_channel_ = 0;
    std::optional<Pending> pending_first_;
    uint64_t next_frame_id_ = 1;
    std::set<uint64_t> cut_frames_;
    std::deque<uint64_t> void_at_;

    std::deque<HostOp> host_ops_;
    std::deque<std::pair<uint64_t, HostOp>> planned_ops_;
    std::optional<std::pair<uint64_t, uint64_t>> drained_check_;
    std::vector<Response> responses_;
    std::vector<Completion> completions_;
    std::vector<std::pair<uint64_t, uint32_t>> write_log_;
    uint64_t trace_worst_[2] = {0, 0};
    std::deque<std::pair<uint64_t, size_t>> snapshots_due_;
    uint64_t early_[2] = {0, 0};
    std::pair<uint32_t, uint64_t> early_write_[2];
    uint64_t early_landing_[2] = {0, 0};
    HostOp host_op_;
    bool host_active_ = false;
    int host_gap_ = 0;
    uint64_t host_start_ = 0;
    uint64_t host_worst_ = 0;

    bool in_reset_ = false;
    uint64_t release_cycle_ = 0;
    bool first_after_reset_ = false;
    uint64_t ignore_writes_until_ = 0;

    uint64_t taps_seen_ = 0;
    uint64_t writes_seen_ = 0;
    uint64_t bus_accesses_ = 0;
    std::vector<uint64_t> current_taps_[8];
    std::vector<std::vector<uint64_t>> completed_taps_;
    int failures_ = 0;
};

// stimulus helpers

std::mt19937_64 stimulus(20261221);

uint64_t random_power() {
    const int kind = int(stimulus() % 10);
    if (kind < 2) return stimulus() % (uint64_t(1) << 30);
    if (kind < 9) return make_float(1 + int(stimulus() % 27), (uint64_t(1) << 29) | (stimulus() % (uint64_t(1) << 29)));
    return make_float(55 + int(stimulus() % 9), (uint64_t(1) << 29) | (stimulus() % (uint64_t(1) << 29)));
}

Frame make_frame(int channel, uint8_t tuning, int bins, int n, uint8_t epoch = 0) {
    Frame f;
    f.tag.channel = channel;
    f.tag.tuning = tuning;
    f.tag.epoch = epoch;
    f.tag.first_index = (stimulus() & 0xFFFFFFFFFFFFULL);
    f.frames_per_average = n;
    f.settings.tuning = tuning;
    f.settings.offset = uint32_t(stimulus());
    f.settings.decimation = channel % 7;
    f.settings.gain = (channel * 3 + tuning) % 16;
    f.settings.overlap = (tuning & 1) != 0;
    for (int b = 0; b < bins; ++b) f.bins.push_back({b, random_power()});
    return f;
}

HostOp hold(int channel) {
    HostOp op;
    op.kind = HostOp::Kind::Hold;
    op.channel = channel;
    op.address = kRegisters + 16 * channel;
    op.data = 1;
    op.read = false;
    op.write = true;
    return op;
}

HostOp release(int channel) {
    HostOp op = hold(channel);
    op.kind = HostOp::Kind::Release;
    op.data = 2;
    return op;
}

HostOp read_register(int channel, int word) {
    HostOp op;
    op.kind = word == 0 ? HostOp::Kind::Status : word == 7 ? HostOp::Kind::Counts : HostOp::Kind::Header;
    op.channel = channel;
    op.word = word;
    op.address = kRegisters + 16 * channel + word;
    return op;
}

HostOp read_spectrum(int channel, int bin) {
    HostOp op;
    op.kind = HostOp::Kind::Spectrum;
    op.channel = channel;
    op.bin = bin;
    op.address = kSpectrum + 4096 * channel + bin;
    return op;
}

HostOp read_max_hold(int channel, int bin) {
    HostOp op = read_spectrum(channel, bin);
    op.kind = HostOp::Kind::MaxHold;
    op.address = kMaxHold + 4096 * channel + bin;
    return op;
}

HostOp refused(uint32_t address, bool read, bool write, uint32_t data = 0) {
    HostOp op;
    op.address = address;
    op.read = read;
    op.write = write;
    op.data = data;
    return op;
}

void read_all_registers(Bench& bench) {
    for (int ch = 0; ch < 8; ++ch) {
        for (int word = 0; word < 8; ++word) bench.host(read_register(ch, word));
    }
}

// powers that leave a long sum below saturation: mostly e = 1 to 12, some e = 0
uint64_t moderate_power() {
    const int kind = int(stimulus() % 8);
    if (kind == 0) return stimulus() % (uint64_t(1) << 30);
    return make_float(1 + int(stimulus() % 12), (uint64_t(1) << 29) | (stimulus() % (uint64_t(1) << 29)));
}

Frame moderate_frame(int channel, uint8_t tuning, int bins, int n) {
    Frame f = make_frame(channel, tuning, bins, n);
    for (Bin& b : f.bins) b.power = moderate_power();
    return f;
}

// the model's Averager over frames of one channel, unsent bins zero
std::vector<ssa::model::Average> model_averages(const std::vector<Frame>& frames, int n) {
    ssa::model::Averager averager;
    averager.reset(n);
    std::vector<ssa::model::Average> done;
    for (const Frame& f : frames) {
        ssa::model::FrameTag tag;
        tag.channel = f.tag.channel;
        tag.tuning = f.tag.tuning;
        tag.epoch = f.tag.epoch;
        tag.first_index = f.tag.first_index;
        tag.saturated = f.tag.saturated;
        tag.errors = f.tag.errors;
        std::vector<uint64_t> power(4096, 0);
        for (const Bin& b : f.bins) power[b.index] = b.power;
        if (auto average = averager.push(tag, power)) done.push_back(*average);
    }
    return done;
}

// tap words and both SRAM traces of a completion against the model, word for word
void compare_with_model(Bench& bench, const Completion& got, const ssa::model::Average& want, int bins,
                        const std::string& what) {
    int bad = 0;
    std::string first;
    auto differ = [&](const char* trace, int bin, uint64_t value, uint64_t expected) {
        if (value == expected) return;
        if (bad++ == 0) {
            char text[160];
            std::snprintf(text, sizeof text, "%s bin %d: %09llx, the model's %09llx", trace, bin,
                          (unsigned long long)value, (unsigned long long)expected);
            first = text;
        }
    };
    if (int(got.taps.size()) != bins) {
        bench.fail(what + ": " + std::to_string(got.taps.size()) + " tap words, expected " + std::to_string(bins));
    }
    for (int bin = 0; bin < bins; ++bin) {
        if (bin < int(got.taps.size())) differ("tap", bin, got.taps[bin], want.sums[bin]);
        differ("average trace", bin, got.average[bin], want.sums[bin]);
        differ("max-hold trace", bin, got.max_hold[bin], want.max_hold[bin]);
    }
    if (bad > 0) bench.fail(what + ": " + std::to_string(bad) + " words differ from the model's Averager, first " + first);
}

// compare every completion of a run with the model's averages in order
void compare_all(Bench& bench, const std::vector<ssa::model::Average>& want, int bins, const std::string& what) {
    const auto& got = bench.completions();
    if (got.size() != want.size()) {
        bench.fail(what + ": " + std::to_string(got.size()) + " averages completed, the model has " +
                   std::to_string(want.size()));
    }
    for (size_t i = 0; i < std::min(got.size(), want.size()); ++i) {
        compare_with_model(bench, got[i], want[i], bins, what + " average " + std::to_string(i + 1));
    }
}

// reads of both windows that also check the model's words
void read_both_windows(Bench& bench, int channel, const ssa::model::Average& average, const std::vector<int>& bins) {
    for (int bin : bins) {
        HostOp sum = read_spectrum(channel, bin);
        sum.model = average.sums[bin];
        bench.host(sum);
        HostOp held = read_max_hold(channel, bin);
        held.model = average.max_hold[bin];
        bench.host(held);
    }
}

// scenarios

int passed = 0;
int failed = 0;

void report(const char* name, Bench& bench, bool ran) {
    const bool good = ran && bench.sram_clean() && bench.failures() == 0;
    std::printf("%s: %s (%llu cycles, %llu SRAM reads, %llu writes checked, %llu tap words, %llu bus accesses)\n",
                name, good ? "passed" : "FAILED", (unsigned long long)bench.cycle(),
                (unsigned long long)bench.sram().reads(), (unsigned long long)bench.writes_seen(),
                (unsigned long long)bench.taps_seen(), (unsigned long long)bench.bus_accesses());
    std::fflush(stdout);
    if (good) ++passed;
    else ++failed;
}

// The SRAM model on hand-made pin sequences: each bad sequence must give its
// error, and the clean one none.
class PinSequence {
public:
    explicit PinSequence(const SramTiming& timing = SramTiming()) : model(timing) {}

    // one clk_core cycle: the pins change at its falling edge to next
    void cycle(const SramPins& next, bool drive) {
        SramPins high = now_;
        high.clock = clock_high_;
        high.dq_enable = drive ? (uint64_t(1) << 36) - 1 : 0;
        model.half(2 * n_, high);
        SramPins low = next;
        low.clock = !clock_high_;
        low.dq_enable = high.dq_enable;
        model.half(2 * n_ + 1, low);
        captured.push_back(model.capture(n_ + 1));
        now_ = next;
        ++n_;
    }

    SramPins idle() const { return SramPins{false, now_.address, true, true, false, false, 0xF, now_.dq, 0}; }
    SramPins command(uint32_t address, bool write) const {
        SramPins p = idle();
        p.address = address;
        p.ce_n = false;
        p.we_n = !write;
        p.bw_n = write ? 0 : 0xF;
        return p;
    }

    bool clock_high_ = true;
    SramModel model;
    std::vector<uint64_t> captured;

private:
    SramPins now_;
    uint64_t n_ = 0;
};

void sram_model_self_check() {
    struct Case {
        const char* name;
        const char* error;
        void (*build)(PinSequence&);
    };
    const Case cases[] = {
        // write sampled at edge 4, driven in cycles 5 and 6, read at edge 7
        {"write, two idle cycles, read", nullptr,
         [](PinSequence& s) {
             for (int i = 0; i < 3; ++i) s.cycle(s.idle(), false);
             s.cycle(s.command(5, true), false);
             s.cycle(s.idle(), false);
             SramPins data = s.idle();
             data.dq = 0x123456789;
             s.cycle(data, true);
             s.cycle(s.command(5, false), true);
             for (int i = 0; i < 6; ++i) s.cycle(s.idle(), false);
         }},
        {"write, one idle cycle, read", "both drive",
         [](PinSequence& s) {
             for (int i = 0; i < 3; ++i) s.cycle(s.idle(), false);
             s.cycle(s.command(5, true), false);
             s.cycle(s.idle(), false);
             s.cycle(s.command(5, false), true);
             s.cycle(s.idle(), true);
             for (int i = 0; i < 6; ++i) s.cycle(s.idle(), false);
         }},
        {"read, then write at once", "both drive",
         [](PinSequence& s) {
             for (int i = 0; i < 3; ++i) s.cycle(s.idle(), false);
             s.cycle(s.command(5, true), false);
             s.cycle(s.idle(), false);
             s.cycle(s.idle(), true);
             s.cycle(s.command(5, false), true);
             s.cycle(s.command(6, true), false);
             s.cycle(s.idle(), false);
             s.cycle(s.idle(), true);
             s.cycle(s.idle(), true);
             for (int i = 0; i < 6; ++i) s.cycle(s.idle(), false);
         }},
        {"address changing at the clock edge", "setup",
         [](PinSequence& s) {
             for (int i = 0; i < 3; ++i) s.cycle(s.idle(), false);
             s.clock_high_ = false;
             s.cycle(s.command(9, false), false);
             s.clock_high_ = true;
             for (int i = 0; i < 4; ++i) s.cycle(s.idle(), false);
         }},
        {"write data not driven", "not driven",
         [](PinSequence& s) {
             for (int i = 0; i < 3; ++i) s.cycle(s.idle(), false);
             s.cycle(s.command(5, true), false);
             for (int i = 0; i < 6; ++i) s.cycle(s.idle(), false);
         }},
        {"read of a write in flight", "in flight",
         [](PinSequence& s) {
             for (int i = 0; i < 3; ++i) s.cycle(s.idle(), false);
             s.cycle(s.command(5, true), false);
             s.cycle(s.command(5, false), false);
             for (int i = 0; i < 6; ++i) s.cycle(s.idle(), false);
         }},
        {"read of an unwritten word", "unwritten",
         [](PinSequence& s) {
             for (int i = 0; i < 3; ++i) s.cycle(s.idle(), false);
             s.cycle(s.command(77, false), false);
             for (int i = 0; i < 6; ++i) s.cycle(s.idle(), false);
         }},
        {"ADV/LD high", "ADV/LD",
         [](PinSequence& s) {
             for (int i = 0; i < 3; ++i) s.cycle(s.idle(), false);
             SramPins p = s.idle();
             p.adv_ld = true;
             s.cycle(p, false);
             for (int i = 0; i < 4; ++i) s.cycle(s.idle(), false);
         }},
        {"DQ partly driven", "partly",
         [](PinSequence& s) {
             for (int i = 0; i < 3; ++i) s.cycle(s.idle(), false);
             SramPins p = s.idle();
             s.model.half(100, p);
             p.dq_enable = 0xFF;
             s.model.half(101, p);
         }},
        {"clock out of phase", "not in phase",
         [](PinSequence& s) {
             s.clock_high_ = false;
             for (int i = 0; i < 4; ++i) s.cycle(s.idle(), false);
         }},
    };

    int bad = 0;
    for (const Case& c : cases) {
        PinSequence sequence;
        c.build(sequence);
        bool found = c.error == nullptr && sequence.model.errors() == 0;
        for (const std::string& m : sequence.model.messages()) {
            if (c.error && m.find(c.error) != std::string::npos) found = true;
        }
        if (!found) {
            std::printf("    SRAM model missed: %s (%llu errors)\n", c.name, (unsigned long long)sequence.model.errors());
            for (const std::string& m : sequence.model.messages()) std::printf("      %s\n", m.c_str());
            ++bad;
        }
    }

    // the word read back comes out at the second edge after the read, and a
    // slower part misses that capture
    for (double clock_to_output : {3.2, 9.0}) {
        SramTiming timing;
        timing.clock_to_output = clock_to_output;
        PinSequence s(timing);
        for (int i = 0; i < 3; ++i) s.cycle(s.idle(), false);
        s.cycle(s.command(5, true), false);
        s.cycle(s.idle(), false);
        SramPins data = s.idle();
        data.dq = 0xABCDE1234;
        s.cycle(data, true);
        s.cycle(s.command(5, false), true);
        for (int i = 0; i < 5; ++i) s.cycle(s.idle(), false);
        // the read is sampled at edge 7, so the IDDRX1F takes the word at edge 9
        const bool got = s.captured.size() > 8 && s.captured[8] == 0xABCDE1234;
        if (got != (clock_to_output < 5)) {
            std::printf("    SRAM model capture with tCO %.1f ns: %s\n", clock_to_output, got ? "taken" : "missed");
            ++bad;
        }
    }
    std::printf("SRAM model on bad pin sequences: %s\n", bad == 0 ? "passed" : "FAILED");
    if (bad == 0) ++passed;
    else ++failed;
}

void adder_corners() {
    // float_add of the model against hand-worked sums
    struct Case {
        uint64_t a, b, sum;
    };
    const uint64_t top = (uint64_t(1) << 30) - 1;
    const Case cases[] = {
        {make_float(0, 1), make_float(0, 2), make_float(0, 3)},
        {make_float(0, top), make_float(0, 1), make_float(1, uint64_t(1) << 29)},
        {make_float(63, top), make_float(63, top), make_float(63, top)},
        {make_float(62, top), make_float(62, top), make_float(63, top)},
        {make_float(40, uint64_t(1) << 29), make_float(9, top), make_float(40, uint64_t(1) << 29)},
        {make_float(40, uint64_t(1) << 29), make_float(10, top), make_float(40, uint64_t(1) << 29)},
        {make_float(40, uint64_t(1) << 29), make_float(11, top), make_float(40, (uint64_t(1) << 29) + 1)},
        {make_float(5, (uint64_t(1) << 29) + 3), make_float(3, (uint64_t(1) << 29) + 5),
         make_float(5, (uint64_t(1) << 29) + 3 + (((uint64_t(1) << 29) + 5) >> 2))},
    };
    int bad = 0;
    for (const Case& c : cases) {
        if (ssa::model::float_add(c.a, c.b) != c.sum || ssa::model::float_add(c.b, c.a) != c.sum) ++bad;
    }
    std::printf("float_add corners: %s\n", bad == 0 ? "passed" : "FAILED");
    if (bad == 0) ++passed;
    else ++failed;

    // the same through the unit: frame one writes a, frame two adds b
    Bench bench(1);
    Frame first = make_frame(0, 3, int(std::size(cases)), 2);
    Frame second = first;
    for (size_t i = 0; i < std::size(cases); ++i) {
        first.bins[i].power = cases[i].a;
        second.bins[i].power = cases[i].b;
    }
    bench.frame(first);
    bench.frame(second);
    const bool ran = bench.run(2000);
    report("adder corners through the unit", bench, ran);
}

void n_one_three_channels() {
    Bench bench(2);
    bench.stall(0.7);
    for (int round = 0; round < 4; ++round) {
        bench.frame(make_frame(0, 1, 64, 1));
        bench.frame(make_frame(3, 1, 48, 1));
        // N = 0 counts as 1
        bench.frame(make_frame(7, 1, 33, 0));
    }
    bool ran = bench.run(20000);
    read_all_registers(bench);
    ran = bench.run(5000) && ran;
    report("N = 1, three channels, random stalls", bench, ran);
}

void n_two_full_frames() {
    Bench bench(3);
    std::vector<Frame> frames;
    for (int i = 0; i < 4; ++i) frames.push_back(make_frame(2, 5, 4096, 2));
    for (int i = 1; i < 4; ++i) frames[i].settings = frames[0].settings;
    frames[1].tag.first_index = frames[0].tag.first_index + 2048;
    for (const Frame& f : frames) bench.frame(f);
    bool ran = bench.run(100000);

    // the model's Averager over the same frames
    ssa::model::Averager averager;
    averager.reset(2);
    std::vector<std::vector<uint64_t>> expected;
    for (const Frame& f : frames) {
        ssa::model::FrameTag tag;
        tag.channel = f.tag.channel;
        tag.tuning = f.tag.tuning;
        tag.epoch = f.tag.epoch;
        tag.first_index = f.tag.first_index;
        std::vector<uint64_t> power;
        for (const Bin& b : f.bins) power.push_back(b.power);
        if (auto done = averager.push(tag, power)) expected.push_back(done->sums);
    }
    if (expected != bench.completed_taps()) bench.fail("tap stream differs from the model's Averager");
    const auto model = model_averages(frames, 2);
    compare_all(bench, model, 4096, "N = 2");

    // the latest buffer holds the last average
    bench.host(hold(2));
    for (int bin : {0, 1, 2047, 2048, 4095}) bench.host(read_spectrum(2, bin));
    if (!model.empty()) read_both_windows(bench, 2, model.back(), {0, 4095});
    ran = bench.run(3000) && ran;
    report("N = 2, full frames against the model's Averager", bench, ran);
}

void n_sixteen_with_others() {
    Bench bench(4);
    bench.stall(0.5);
    for (int i = 0; i < 16; ++i) {
        bench.frame(make_frame(5, 7, 32, 16));
        if (i % 2 == 0) bench.frame(make_frame(1, 2, 40, 4));
    }
    bool ran = bench.run(40000);
    bench.host(hold(5));
    for (int word = 1; word <= 7; ++word) bench.host(read_register(5, word));
    for (int bin = 0; bin < 32; bin += 5) bench.host(read_spectrum(5, bin));
    bench.host(read_register(5, 0));
    bench.host(read_register(1, 0));
    ran = bench.run(5000) && ran;
    report("N = 16, interleaved with N = 4", bench, ran);
}

void tag_changes() {
    Bench bench(5);
    bench.stall(0.8);
    bench.frame(make_frame(4, 9, 24, 4));
    bench.frame(make_frame(4, 9, 24, 4));
    // new tuning abandons the average and opens one
    for (int i = 0; i < 2; ++i) bench.frame(make_frame(4, 10, 24, 4));
    // new epoch, same tuning
    for (int i = 0; i < 4; ++i) bench.frame(make_frame(4, 10, 24, 4, 1));
    // a late frame of the old tuning after the retune: dropped, average kept
    for (int i = 0; i < 2; ++i) bench.frame(make_frame(6, 20, 16, 3));
    Frame late = make_frame(6, 19, 16, 3);
    late.settings.tuning = 20;
    bench.frame(late);
    bench.frame(make_frame(6, 20, 16, 3));
    bool ran = bench.run(20000);
    read_all_registers(bench);
    bench.host(hold(4));
    for (int word = 1; word <= 6; ++word) bench.host(read_register(4, word));
    ran = bench.run(5000) && ran;
    report("tag change, epoch change, late frame of an old tuning", bench, ran);
}

void error_frames_and_overload() {
    Bench bench(6);
    bench.stall(0.9);
    bench.frame(make_frame(6, 3, 20, 3));
    Frame bad = make_frame(6, 3, 20, 3);
    bad.tag.errors = 1;
    bench.frame(bad);
    for (int i = 0; i < 3; ++i) {
        Frame f = make_frame(6, 3, 20, 3);
        if (i != 1) f.tag.saturated = 17 + i;
        bench.frame(f);
    }
    // an errored frame with no average in progress
    Frame lone = make_frame(2, 4, 20, 2);
    lone.tag.errors = 3;
    bench.frame(lone);
    bool ran = bench.run(10000);
    bench.host(hold(6));
    for (int word = 0; word <= 7; ++word) bench.host(read_register(6, word));
    ran = bench.run(2000) && ran;
    report("errored frames void, saturated frames overload", bench, ran);
}

void aborts() {
    Bench bench(7);
    bench.stall(1.0);
    // abort in the cycle after the first bin, one later, and in mid-frame;
    // the registers are read while the unit waits after each abort
    const int points[][2] = {{1, 0}, {1, 1}, {1, 3}, {2, 0}, {17, 0}, {40, 2}};
    bool ran = true;
    for (const auto& point : points) {
        bench.frame(make_frame(1, 2, 48, 2));
        Frame f = make_frame(1, 2, 48, 2);
        f.abort_after = point[0];
        f.abort_delay = point[1];
        bench.frame(f);
        ran = bench.run(4000) && ran;
        bench.host(read_register(1, 0));
        bench.host(read_register(1, 7));
        ran = bench.run(1000) && ran;
    }
    bench.frame(make_frame(1, 2, 48, 2));
    bench.frame(make_frame(1, 2, 48, 2));
    ran = bench.run(4000) && ran;
    read_all_registers(bench);
    ran = bench.run(4000) && ran;
    report("abort in mid-frame", bench, ran);
}

void void_all_cases() {
    Bench bench(8);
    bench.stall(0.9);
    for (int i = 0; i < 2; ++i) {
        bench.frame(make_frame(0, 1, 30, 4));
        bench.frame(make_frame(2, 1, 30, 4));
        bench.frame(make_frame(3, 1, 30, 1));
    }
    bool ran = bench.run(8000);
    // between frames, then inside a frame
    bench.void_all_after(3);
    ran = bench.run(1000) && ran;
    bench.frame(make_frame(0, 1, 30, 4));
    Frame f = make_frame(2, 1, 30, 4);
    f.void_after = 12;
    bench.frame(f);
    for (int i = 0; i < 4; ++i) bench.frame(make_frame(0, 1, 30, 4));
    ran = bench.run(8000) && ran;
    read_all_registers(bench);
    ran = bench.run(4000) && ran;
    report("void_all between and inside frames", bench, ran);
}

void cut_frame() {
    Bench bench(9);
    bench.frame(make_frame(3, 8, 20, 2));
    Frame f = make_frame(3, 8, 20, 2);
    f.cut = true;
    bench.frame(f);
    bench.frame(make_frame(3, 8, 20, 2));
    bench.frame(make_frame(3, 8, 20, 2));
    bool ran = bench.run(6000);
    read_all_registers(bench);
    ran = bench.run(3000) && ran;
    report("frame without its last bin", bench, ran);
}

void host_port() {
    Bench bench(10);
    // nothing held or complete yet
    bench.host(hold(0));
    bench.host(read_spectrum(0, 5));
    bench.host(read_register(0, 3));
    bench.host(refused(kRegisters + 0, false, true, 3));
    bench.host(refused(kRegisters + 1, false, true, 7));
    bench.host(refused(kRegisters + 9, true, false));
    bench.host(refused(kRegisters + 0x80, true, false));
    bench.host(refused(kRegisters + 0x12, true, true, 1));
    bench.host(refused(kSpectrum + 10, false, true, 1));
    bench.host(read_max_hold(0, 5));
    bench.host(read_max_hold(7, 4095));
    bench.host(refused(kMaxHold + 10, false, true, 1));
    bool ran = bench.run(2000);

    for (int i = 0; i < 2; ++i) bench.frame(make_frame(0, 4, 128, 1));
    ran = bench.run(6000) && ran;
    bench.host(hold(0));
    for (int word = 1; word <= 6; ++word) bench.host(read_register(0, word));
    ran = bench.run(2000) && ran;

    // spectrum reads while a full-rate pass runs on another channel
    for (int i = 0; i < 3; ++i) bench.frame(make_frame(1, 6, 4096, 3));
    for (int i = 0; i < 160; ++i) bench.host(read_spectrum(0, (i * 37) % 128));
    for (int i = 0; i < 40; ++i) bench.host(read_max_hold(0, (i * 53) % 128));
    bench.host(refused(kMaxHold + 3, false, true, 1));
    bench.host(hold(0));
    bench.host(release(0));
    bench.host(read_spectrum(0, 1));
    bench.host(read_max_hold(0, 1));
    bench.host(release(0));
    ran = bench.run(90000) && ran;
    read_all_registers(bench);
    ran = bench.run(4000) && ran;
    std::printf("    longest bus access %llu cycles\n", (unsigned long long)bench.host_worst_latency());
    if (bench.host_worst_latency() > 120) bench.fail("a host read waited too long");
    report("host hold, release and reads during a pass", bench, ran);
}

void holds_racing_completion() {
    // holds land at random points around pass ends, with back-to-back averages
    Bench bench(11);
    bench.stall(0.95);
    for (int i = 0; i < 24; ++i) {
        bench.frame(make_frame(5, 12, 16, 1));
        bench.host(hold(5));
        bench.host(read_register(5, 1));
        bench.host(read_spectrum(5, i % 16));
        if (i % 5 == 4) bench.host(release(5));
    }
    bool ran = bench.run(20000);
    read_all_registers(bench);
    ran = bench.run(4000) && ran;
    report("holds around completions", bench, ran);
}

void reset_in_traffic() {
    Bench bench(12);
    bench.stall(0.9);
    for (int i = 0; i < 3; ++i) bench.frame(make_frame(0, 2, 64, 1));
    bench.host(hold(0));
    for (int i = 0; i < 6; ++i) bench.frame(make_frame(4, 3, 64, 2));
    for (int i = 0; i < 40; ++i) bench.host(read_spectrum(0, i));
    bench.run_for(900);

    // reset while frames and reads are in flight
    Frame next = make_frame(4, 3, 64, 2);
    bench.reset_now(3, next, read_register(4, 0));
    for (int i = 0; i < 3; ++i) bench.frame(make_frame(4, 3, 64, 2));
    bench.host(hold(4));
    for (int bin = 0; bin < 64; bin += 7) bench.host(read_spectrum(4, bin));
    bool ran = bench.run(10000);
    read_all_registers(bench);
    ran = bench.run(4000) && ran;
    report("reset in mid-traffic, access in the first cycle after", bench, ran);
}


void n_one_both_traces() {
    Bench bench(13);
    std::vector<Frame> frames;
    for (int i = 0; i < 3; ++i) frames.push_back(make_frame(2, 4, 4096, 1));
    for (const Frame& f : frames) bench.frame(f);
    bool ran = bench.run(80000);
    const auto model = model_averages(frames, 1);
    compare_all(bench, model, 4096, "N = 1");
    for (const Completion& c : bench.completions()) {
        if (c.average != c.max_hold) bench.fail("N = 1: the two traces differ");
    }

    // hold the third frame and read both windows
    bench.host(hold(2));
    if (!model.empty()) read_both_windows(bench, 2, model.back(), {0, 1, 1000, 2047, 2048, 4095});
    ran = bench.run(4000) && ran;
    report("N = 1, both traces against the model's Averager", bench, ran);
}

void n_1024_both_traces(int bins) {
    Bench bench(14);
    constexpr int kFrames = 1024;
    constexpr int kSpurBin = 100;
    const uint64_t saturated = make_float(63, (uint64_t(1) << 30) - 1);
    std::vector<Frame> frames;
    for (int i = 0; i < kFrames; ++i) {
        Frame f = moderate_frame(6, 11, bins, kFrames);
        if (i > 0) f.settings = frames[0].settings;
        frames.push_back(f);
    }

    // put a saturated spur in one frame and a zero in another
    frames[700].bins[kSpurBin].power = saturated;
    frames[3].bins[kSpurBin + 1].power = 0;
    for (const Frame& f : frames) bench.frame(f);
    const uint64_t per_frame = uint64_t(bins / 16) * 67 + 200;
    bool ran = bench.run(per_frame * kFrames * 3 / 2);
    const auto model = model_averages(frames, kFrames);
    compare_all(bench, model, bins, "N = 1,024");
    if (!bench.completions().empty() && bench.completions()[0].max_hold[kSpurBin] != saturated) {
        bench.fail("N = 1,024: the saturated spur is not in the max-hold trace");
    }

    bench.host(hold(6));
    if (!model.empty()) read_both_windows(bench, 6, model[0], {0, kSpurBin, kSpurBin + 1, bins - 1});
    ran = bench.run(4000) && ran;
    const std::string count = bins == 4096 ? "4,096" : std::to_string(bins);
    const std::string name = "N = 1,024 on " + count + " bins, both traces against the model's Averager";
    report(name.c_str(), bench, ran);
}

void strong_single_frame() {
    Bench bench(15);
    bench.stall(0.8);
    constexpr int kSpurBin = 40;
    const uint64_t spur = make_float(50, (uint64_t(1) << 29) | 12345);
    std::vector<Frame> frames;
    for (int i = 0; i < 8; ++i) {
        Frame f = moderate_frame(1, 6, 64, 8);
        if (i > 0) f.settings = frames[0].settings;
        frames.push_back(f);
    }
    frames[2].bins[kSpurBin].power = spur;
    for (const Frame& f : frames) bench.frame(f);
    bool ran = bench.run(8000);
    const auto model = model_averages(frames, 8);
    compare_all(bench, model, 64, "strong frame among 8");

    // compare the spur's max-hold word with the mean
    if (!bench.completions().empty()) {
        const Completion& c = bench.completions()[0];
        const double held = double(ssa::model::float_value(c.max_hold[kSpurBin]));
        const double mean = double(ssa::model::float_value(c.average[kSpurBin])) / 8;
        std::printf("    bin %d: max-hold %.4g, mean %.4g, %.2f dB apart\n", kSpurBin, held, mean,
                    10 * std::log10(held / mean));
        if (c.max_hold[kSpurBin] != spur) bench.fail("strong frame: the max-hold word is not the spur's power");
    }
    bench.host(hold(1));
    if (!model.empty()) read_both_windows(bench, 1, model[0], {kSpurBin - 1, kSpurBin, kSpurBin + 1});
    ran = bench.run(3000) && ran;
    report("strong single frame among N = 8", bench, ran);
}

void reuse_after_spur() {
    Bench bench(16);
    bench.stall(0.9);
    constexpr int kSpurBin = 7;
    const uint64_t saturated = make_float(63, (uint64_t(1) << 30) - 1);
    std::vector<Frame> frames;
    for (int i = 0; i < 6; ++i) {
        Frame f = moderate_frame(3, 2, 48, 2);
        if (i > 0) f.settings = frames[0].settings;
        frames.push_back(f);
    }
    frames[1].bins[kSpurBin].power = saturated;
    for (const Frame& f : frames) bench.frame(f);
    bool ran = bench.run(10000);
    const auto model = model_averages(frames, 2);
    compare_all(bench, model, 48, "buffer reuse");

    // check that the third average reuses the first one's buffer
    const auto& done = bench.completions();
    if (done.size() == 3) {
        std::printf("    averages in buffers %d, %d, %d\n", done[0].buffer, done[1].buffer, done[2].buffer);
        if (done[2].buffer != done[0].buffer) bench.fail("the third average did not reuse the first one's buffer");
        if (done[0].max_hold[kSpurBin] != saturated) bench.fail("the first average lost its spur");
        if (done[2].max_hold[kSpurBin] == saturated) bench.fail("the spur of the first average leaked into the third");
    }
    bench.host(hold(3));
    if (!model.empty()) read_both_windows(bench, 3, model.back(), {kSpurBin - 1, kSpurBin, 47});
    ran = bench.run(3000) && ran;
    report("buffer reused after an average with a saturated spur", bench, ran);
}

void abandoned_and_voided() {
    Bench bench(17);
    bench.stall(0.9);
    constexpr int kSpurBin = 11;
    const uint64_t spur = make_float(60, (uint64_t(1) << 29) | 777);
    std::vector<Frame> frames;

    // abandon two frames with a spur by a new tuning
    for (int i = 0; i < 2; ++i) {
        Frame f = moderate_frame(5, 9, 40, 4);
        f.bins[kSpurBin].power = spur;
        frames.push_back(f);
    }
    for (int i = 0; i < 4; ++i) frames.push_back(moderate_frame(5, 10, 40, 4));

    // void two more with the spur, in a new epoch, by an errored frame
    for (int i = 0; i < 2; ++i) {
        Frame f = moderate_frame(5, 10, 40, 4);
        f.tag.epoch = 1;
        f.bins[kSpurBin].power = spur;
        frames.push_back(f);
    }
    Frame errored = moderate_frame(5, 10, 40, 4);
    errored.tag.epoch = 1;
    errored.tag.errors = 2;
    frames.push_back(errored);
    for (int i = 0; i < 4; ++i) {
        Frame f = moderate_frame(5, 10, 40, 4);
        f.tag.epoch = 1;
        frames.push_back(f);
    }

    for (const Frame& f : frames) bench.frame(f);
    bool ran = bench.run(20000);
    const auto model = model_averages(frames, 4);
    compare_all(bench, model, 40, "abandoned and voided");

    // Each new average opens where the dropped one was: buffer 0 while no
    // average is latest, buffer 1 once the first is.
    const auto& done = bench.completions();
    if (done.size() == 2) {
        if (done[0].buffer != 0 || done[1].buffer != 1) bench.fail("the new averages did not reuse the dropped buffers");
        for (const Completion& c : done) {
            if (c.max_hold[kSpurBin] == spur) bench.fail("a dropped average's spur leaked into a new one");
        }
    }
    for (int buffer : {0, 1}) {
        const uint32_t address = sram_address(5, buffer, kMaxHoldTrace, kSpurBin);
        bool written = false;
        for (const auto& w : bench.write_log()) written = written || w.second == address;
        if (!written) bench.fail("the dropped average of buffer " + std::to_string(buffer) + " wrote no max-hold word");
    }
    bench.host(hold(5));
    if (!model.empty()) read_both_windows(bench, 5, model.back(), {kSpurBin, 0, 39});
    for (int word = 0; word <= 7; ++word) bench.host(read_register(5, word));
    ran = bench.run(3000) && ran;
    report("abandoned and voided averages, then new ones in their buffers", bench, ran);
}

// The first run finds the cycles of the last max-hold write and of
// average_done. The others repeat the same stimulus with a hold placed so
// that its ready comes at those cycles.
void hold_at_last_max_hold_write() {
    constexpr int kChannel = 4;
    constexpr int kBins = 64;
    const Frame first = make_frame(kChannel, 3, kBins, 1);
    Frame second = make_frame(kChannel, 3, kBins, 1);
    second.settings = first.settings;

    std::vector<std::string> problems;
    bool ran = true;

    // measure a hold on an idle unit, from request to ready
    uint64_t latency = 0;
    {
        Bench bench(18);
        bench.frame(first);
        ran = bench.run(3000) && ran;
        bench.host_at(bench.cycle() + 10, hold(kChannel));
        ran = bench.run(1000) && ran;
        if (!bench.responses().empty()) latency = bench.responses().back().ready - bench.responses().back().start;
        if (bench.failures() != 0 || !bench.sram_clean()) problems.push_back("the run that measures the hold failed");
    }

    // find the cycles to aim at
    uint64_t last_write = 0;
    uint64_t done = 0;
    {
        Bench bench(19);
        bench.frame(first);
        bench.frame(second);
        ran = bench.run(4000) && ran;
        if (bench.failures() != 0 || !bench.sram_clean()) problems.push_back("the run that finds the cycles failed");
        if (bench.completions().size() == 2) {
            const Completion& c = bench.completions()[1];
            done = c.cycle;
            const uint32_t address = sram_address(kChannel, c.buffer, kMaxHoldTrace, kBins - 1);
            for (const auto& w : bench.write_log()) {
                if (w.second == address) last_write = w.first;
            }
        }
    }
    std::printf("    hold latency %llu cycles, last max-hold write lands at cycle %llu, average_done at %llu\n",
                (unsigned long long)latency, (unsigned long long)last_write, (unsigned long long)done);

    const bool found = latency > 0 && last_write > latency && done > 0;
    if (!found) problems.push_back("the last max-hold write or the completion was not found");
    for (int offset = 0; found && offset < 2; ++offset) {
        for (bool after_completion : {false, true}) {
            const uint64_t target = after_completion ? done + 1 + offset : last_write - offset;
            Bench bench(19);
            bench.frame(first);
            bench.frame(second);
            bench.host_at(target - latency, hold(kChannel));
            ran = bench.run(4000) && ran;

            // tell the two averages apart by the header and both windows
            const Frame& want = after_completion ? second : first;
            HostOp index = read_register(kChannel, 4);
            index.model = uint32_t(want.tag.first_index);
            bench.host(index);
            for (int bin : {0, kBins - 1}) {
                HostOp sum = read_spectrum(kChannel, bin);
                sum.model = want.bins[bin].power;
                bench.host(sum);
                HostOp held = read_max_hold(kChannel, bin);
                held.model = want.bins[bin].power;
                bench.host(held);
            }
            ran = bench.run(2000) && ran;
            uint64_t ready = 0;
            int matched = 0;
            for (const Response& r : bench.responses()) {
                if (r.op.kind == HostOp::Kind::Hold) ready = r.ready;
                if (r.op.model && !r.error && r.data == *r.op.model) ++matched;
            }
            const bool took = matched == 5;
            const bool clean = bench.failures() == 0 && bench.sram_clean();
            std::printf("    hold aimed at cycle %llu, ready at %llu: %s average expected, %s%s\n",
                        (unsigned long long)target, (unsigned long long)ready, after_completion ? "new" : "previous",
                        took ? "taken" : "NOT taken", clean ? "" : ", other checks of the run FAILED");
            if (!took) problems.push_back("the hold aimed at cycle " + std::to_string(target) + " took the wrong average");
            if (!clean) problems.push_back("other checks failed in the run with the hold at " + std::to_string(target));
        }
    }
    if (!ran) problems.push_back("a run timed out");
    for (const std::string& p : problems) std::printf("    FAIL: %s\n", p.c_str());
    std::printf("hold at the last max-hold write and after the completion: %s (%d runs)\n",
                problems.empty() ? "passed" : "FAILED", found ? 6 : 2);
    std::fflush(stdout);
    if (problems.empty()) ++passed;
    else ++failed;
}

void both_windows_under_load() {
    Bench bench(21);
    std::vector<Frame> held_frames;
    for (int i = 0; i < 2; ++i) held_frames.push_back(make_frame(0, 5, 4096, 2));
    held_frames[1].settings = held_frames[0].settings;
    for (const Frame& f : held_frames) bench.frame(f);
    bool ran = bench.run(50000);
    const auto model = model_averages(held_frames, 2);
    compare_all(bench, model, 4096, "held average");
    bench.host(hold(0));
    ran = bench.run(1000) && ran;

    // read both windows of channel 0 while channel 1 runs full-rate passes
    for (int i = 0; i < 4; ++i) bench.frame(make_frame(1, 8, 4096, 2));
    std::mt19937_64 pick(5);
    for (int i = 0; i < 300 && !model.empty(); ++i) {
        const int bin = int(pick() % 4096);
        HostOp op = i % 2 ? read_max_hold(0, bin) : read_spectrum(0, bin);
        op.model = i % 2 ? model[0].max_hold[bin] : model[0].sums[bin];
        bench.host(op);
    }

    // release the buffer between reads of the two windows
    if (!model.empty()) {
        HostOp sum = read_spectrum(0, 2048);
        sum.model = model[0].sums[2048];
        bench.host(sum);
    }
    bench.host(release(0));
    bench.host(read_max_hold(0, 2048));
    bench.host(read_spectrum(0, 2048));
    ran = bench.run(90000) && ran;

    std::printf("    longest read: %llu cycles in the average window, %llu in the max-hold window\n",
                (unsigned long long)bench.trace_read_worst(false), (unsigned long long)bench.trace_read_worst(true));
    if (bench.host_worst_latency() > 120) bench.fail("a host read waited too long");
    report("both windows read during full-rate passes, release between windows", bench, ran);
}

void pass_time() {
    Bench bench(22);
    std::vector<Frame> frames;
    for (int i = 0; i < 6; ++i) frames.push_back(make_frame(7, 1, 4096, 1));
    for (const Frame& f : frames) bench.frame(f);
    bool ran = bench.run(140000);
    const auto model = model_averages(frames, 1);
    const auto& done = bench.completions();
    if (done.size() == 6) {
        const double per_frame = double(done[5].cycle - done[1].cycle) / 4;
        std::printf("    %.1f cycles per frame on back-to-back frames (%.1f us at 90 MHz)\n", per_frame,
                    per_frame / 90.0);
        if (per_frame < 17152 || per_frame > 17400) bench.fail("pass time outside 17,152 to 17,400 cycles per frame");
    } else {
        bench.fail(std::to_string(done.size()) + " of 6 averages completed");
    }
    compare_all(bench, model, 4096, "back-to-back N = 1");

    // read the top word of both windows
    bench.host(hold(7));
    if (!model.empty()) read_both_windows(bench, 7, model.back(), {4095});
    ran = bench.run(2000) && ran;
    report("pass time per frame", bench, ran);
}

// A read waits through a period whose 16 pairs are all taken by
// accumulating passes. A spacing of two periods and one cycle moves each
// read's start one cycle later in the period, so the reads that begin just
// before the read-to-write turnaround are among them.
void reads_with_every_pair_taken() {
    Bench bench(23);
    std::vector<Frame> held_frames;
    for (int i = 0; i < 2; ++i) held_frames.push_back(make_frame(0, 3, 256, 2));
    held_frames[1].settings = held_frames[0].settings;
    for (const Frame& f : held_frames) bench.frame(f);
    bool ran = bench.run(10000);
    const auto held = model_averages(held_frames, 2);
    compare_all(bench, held, 256, "held average");
    bench.host(hold(0));
    ran = bench.run(1000) && ran;

    // run channel 1 at full rate, its first pass opening and three accumulating
    std::vector<Frame> busy_frames;
    for (int i = 0; i < 4; ++i) busy_frames.push_back(make_frame(1, 6, 1024, 4));
    for (int i = 1; i < 4; ++i) busy_frames[i].settings = busy_frames[0].settings;
    for (const Frame& f : busy_frames) bench.frame(f);

    // place a read every 135 cycles over all four passes
    constexpr uint64_t kSpacing = 2 * 67 + 1;
    const uint64_t start = bench.cycle() + 20;
    int reads = 0;
    for (uint64_t at = start; at < start + 4 * 4400 && !held.empty(); at += kSpacing, ++reads) {
        const int bin = (reads * 29) % 256;
        HostOp op = reads % 2 ? read_max_hold(0, bin) : read_spectrum(0, bin);
        op.model = reads % 2 ? held[0].max_hold[bin] : held[0].sums[bin];
        bench.host_at(at, op);
    }
    ran = bench.run(40000) && ran;
    const auto busy = model_averages(busy_frames, 4);
    if (bench.completions().size() == 2 && busy.size() == 1) {
        compare_with_model(bench, bench.completions()[1], busy[0], 1024, "full-rate average");
    } else {
        bench.fail(std::to_string(bench.completions().size()) + " averages completed, expected 2");
    }

    int answered = 0;
    for (const Response& r : bench.responses()) {
        if (r.op.model && r.start >= start) ++answered;
    }
    std::printf("    %d reads placed, %d answered, longest bus access %llu cycles\n", reads, answered,
                (unsigned long long)bench.host_worst_latency());
    if (held.empty() || answered != reads) bench.fail("not every placed read was answered");
    if (bench.host_worst_latency() > 120) bench.fail("a host read waited too long");
    report("host reads at every phase while every pair is taken", bench, ran);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    bool full = false;
    for (int i = 1; i < argc; ++i) full = full || std::string(argv[i]) == "full";
    std::printf("averaging unit testbench, reference: model float_add and Averager\n");
    std::fflush(stdout);

    sram_model_self_check();
    adder_corners();
    n_one_three_channels();
    n_two_full_frames();
    n_sixteen_with_others();
    tag_changes();
    error_frames_and_overload();
    aborts();
    void_all_cases();
    cut_frame();
    host_port();
    holds_racing_completion();
    reset_in_traffic();
    n_one_both_traces();
    n_1024_both_traces(full ? 4096 : 256);
    strong_single_frame();
    reuse_after_spur();
    abandoned_and_voided();
    hold_at_last_max_hold_write();
    both_windows_under_load();
    pass_time();
    reads_with_every_pair_taken();

#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write("coverage.dat");
#endif
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
