// Discrimination unit testbench

#include <algorithm>
#include <cstdlib>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "Vssa_disc.h"
#include "Vssa_disc___024root.h"
#include "verilated.h"

#include "backend.h"

using namespace ssa::model;
using u128 = unsigned __int128;

namespace {

int passed = 0;
int failed = 0;

void expect(bool condition, const std::string& name) {
    if (condition) {
        ++passed;
        std::printf("PASS %s\n", name.c_str());
    } else {
        ++failed;
        std::printf("FAIL %s\n", name.c_str());
    }
    std::fflush(stdout);
}

// packed core_tag_t: epoch, channel, tuning, first_index, saturated, errors
template <typename Wide>
void put_bits(Wide& words, int low, int width, uint64_t value) {
    for (int i = 0; i < width; ++i) {
        const int bit = low + i;
        const uint32_t mask = uint32_t(1) << (bit % 32);
        if ((value >> i) & 1) words[bit / 32] |= mask;
        else words[bit / 32] &= ~mask;
    }
}

template <typename Wide>
uint64_t get_bits(const Wide& words, int low, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; ++i) {
        const int bit = low + i;
        value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1) << i;
    }
    return value;
}

u128 max_value(int exponent_limit) {
    return (u128((uint64_t(1) << 30) - 1)) << exponent_limit;
}

// spectra of averaged noise with lines on top, as exact integers
struct Spectrum {
    std::vector<u128> value = std::vector<u128>(kFramePoints, 0);

    std::vector<uint64_t> floats() const {
        std::vector<uint64_t> out(kFramePoints);
        for (int b = 0; b < kFramePoints; ++b) out[b] = to_float_wide(value[b]);
        return out;
    }
};

u128 from_double(double x) {
    if (x < 1.0) return 0;
    const double limit = std::ldexp(1.0, 92);
    if (x > limit) x = limit;
    const int exponent = std::max(0, std::ilogb(x) - 52);
    const uint64_t mantissa = static_cast<uint64_t>(std::ldexp(x, -exponent));
    return u128(mantissa) << exponent;
}

Spectrum noise_floor(std::mt19937_64& random, double mean, int frames) {
    std::gamma_distribution<double> gamma(frames, 1.0 / frames);
    Spectrum s;
    for (int b = 0; b < kFramePoints; ++b) s.value[b] = from_double(mean * gamma(random));
    return s;
}

// a line with the main lobe of the window around it
void add_line(Spectrum& s, double bin, double mean, double level_db) {
    static const double lobe[] = {1.0, 0.62, 0.16, 0.015, 0.0004};
    const double power = mean * std::pow(10.0, level_db / 10.0);
    const int centre = static_cast<int>(std::lround(bin));
    for (int d = -4; d <= 4; ++d) {
        const int b = centre + d;
        if (b < 0 || b >= kFramePoints) continue;
        s.value[b] += from_double(power * lobe[std::abs(d)]);
    }
}

struct ChannelSetup {
    DiscriminationSettings settings;
    RetuneSettings tuning;
    int candidate = 0;
};

// one tapped average and how its pass ends
struct AverageJob {
    int channel = 0;
    FrameTag tag;
    std::vector<uint64_t> sums;
    bool voided = false;          // void event after the last bin
    int kill_after = -1;          // pass cut after this many bins, then void
    int epoch_change_at = -1;     // raise the epoch when this bin is sent
    int retune_at = -1;           // new candidate on the channel at this bin
    int reset_at = -1;            // reset the unit when this bin is due
    int gap = 30;                 // idle cycles before the first bin
    bool lost = false;            // expected to be dropped unjudged or aborted
    bool silent = false;          // cut with no event, ended by the next first word
    bool steady = false;          // no skipped slots
    int late_bin = -1;            // this bin comes late_by cycles after its slot
    int late_by = 0;
};

struct Expected {
    int channel = 0;
    SpurRecord record;
    int candidate = 0;
};

class Bench {
public:
    explicit Bench(uint64_t seed) : random_(seed) {
        top_ = std::make_unique<Vssa_disc>();
        root_ = top_->rootp;
        for (int c = 0; c < 8; ++c) {
            setups_[c].settings = DiscriminationSettings{};
            setups_[c].tuning.tuning = static_cast<uint8_t>(c * 16);
            apply_settings(c);
            top_->current_tuning[c] = setups_[c].tuning.tuning;
        }
        top_->spur_room = 512;
        top_->epoch = 0;
        reset(4);
    }

    std::mt19937_64& random() { return random_; }
    uint8_t epoch() const { return epoch_; }
    const ChannelSetup& setup(int channel) const { return setups_[channel]; }

    void reset(int cycles) {
        top_->rst = 1;
        top_->tap_valid = 0;
        top_->average_done = 0;
        top_->average_void = 0;
        top_->candidate_start = 0;
        for (int i = 0; i < cycles; ++i) tick();
        top_->rst = 0;
        models_.clear();
        started_.clear();
        unjudged_.clear();
        expected_.clear();
        detections_.clear();
        received_ = 0;
        committed_ = 0;
    }

    // start a candidate on a channel, as the scheduler does at a retune
    void start_candidate(int channel, const DiscriminationSettings& settings, uint8_t tuning,
                         uint32_t offset, int decimation, int candidate) {
        ChannelSetup& setup = setups_[channel];
        setup.settings = settings;
        setup.tuning = RetuneSettings{tuning, offset, decimation, 0, true};
        setup.candidate = candidate;
        apply_settings(channel);
        top_->current_tuning[channel] = tuning;
        start_pulse_ |= uint8_t(1u << channel);
        active_ |= uint8_t(1u << channel);
        top_->channel_active = active_;
        Discriminator model;
        model.reset(settings, setup.tuning, channel);
        models_[channel] = model;
        started_[channel] = cycle_;
        tick();
    }

    // a channel that keeps its candidate across a reset of the unit
    void keep_candidate(int channel) {
        Discriminator model;
        model.reset(setups_[channel].settings, setups_[channel].tuning, channel);
        models_[channel] = model;
        active_ |= uint8_t(1u << channel);
        top_->channel_active = active_;
    }

    void finish_candidate(int channel) {
        active_ &= uint8_t(~(1u << channel));
        top_->channel_active = active_;
        models_.erase(channel);
    }

    void set_epoch(uint8_t epoch) {
        epoch_ = epoch;
        top_->epoch = epoch;
    }

    void set_room(int room) { room_ = room; }

    // SPUR_CLEAR: the whole list is free again
    void clear_list() { room_ = received_ + 512; }
    void set_ready(double probability) { ready_probability_ = probability; }

    void tap(const AverageJob& job) {
        for (int i = 0; i < job.gap; ++i) tick();
        FrameTag tag = job.tag;
        tag.channel = job.channel;
        jobs_[tag.first_index] = job;
        jobs_[tag.first_index].tag = tag;
        tapped_at_[tag.first_index] = cycle_;

        const int bins = job.kill_after >= 0 ? job.kill_after : kFramePoints;
        if (bins > 0 && job.reset_at < 0) unjudged_[tag.first_index] = job.lost;
        int sent = 0;
        int slot = 0;
        std::uniform_int_distribution<int> skip(0, 99);
        while (sent < bins) {
            const bool write_slot = slot < 16 && (sent == 0 || job.steady || skip(random_) != 0);
            if (write_slot && sent == job.reset_at) {
                reset(3);
                return;
            }
            if (write_slot && sent == job.late_bin) {
                for (int i = 0; i < job.late_by; ++i) tick();
            }
            if (write_slot) {
                if (tag.first_index == probe_.index && sent == probe_.step) probe_.written = cycle_;
                if (sent == job.epoch_change_at) set_epoch(uint8_t(epoch_ + 1));
                if (sent == job.retune_at) retune_mid_pass(job.channel);
                top_->tap_valid = 1;
                top_->tap_bin = sent;
                top_->tap_sum = job.sums[sent];
                top_->tap_first = sent == 0;
                top_->tap_last = sent == kFramePoints - 1;
                put_tag(tag);
                ++sent;
            }
            tick();
            top_->tap_valid = 0;
            slot = (slot + 1) % 35;
        }

        tap_end_[tag.first_index] = cycle_;
        if (job.silent) return;

        // the event follows the last write by a few cycles
        const int delay = job.kill_after >= 0 ? 3 : 4;
        for (int i = 0; i < delay; ++i) tick();
        top_->average_channel = job.channel;
        if (job.voided || job.kill_after >= 0) top_->average_void = 1;
        else top_->average_done = 1;
        tick();
        top_->average_done = 0;
        top_->average_void = 0;
    }

    // a void of another channel's average in progress
    void foreign_void(int channel) {
        top_->average_channel = channel;
        top_->average_void = 1;
        tick();
        top_->average_void = 0;
    }

    void idle(int cycles) {
        for (int i = 0; i < cycles; ++i) tick();
    }

    // Note when the sweep of an average first stands at a step and when it reads it
    struct Probe {
        uint64_t index = 0;
        int step = -1;
        uint64_t written = 0;
        uint64_t reached = 0;
        uint64_t read = 0;
    };
    void probe(uint64_t index, int step) { probe_ = Probe{index, step, 0, 0, 0}; }
    const Probe& probed() const { return probe_; }
    int bad_reads() const { return bad_reads_; }

    // run until every tapped average is judged and every record is out
    bool settle(int limit = 40000) {
        for (int i = 0; i < limit; ++i) {
            if (!root_->ssa_disc__DOT__slot_valid || root_->ssa_disc__DOT__slot_taken) {
                if (root_->ssa_disc__DOT__state == 0 && received_ == committed_ && !top_->record_valid) return true;
            }
            tick();
        }
        return false;
    }

    int mismatches() const { return mismatches_; }
    uint64_t latency() const { return latency_; }
    void reset_latency() { latency_ = 0; }

    // averages that were tapped but never judged, other than those expected lost
    int unjudged() {
        int count = 0;
        for (const auto& [index, lost] : unjudged_) {
            if (!lost) {
                ++count;
                std::printf("  average %llu was never judged\n", static_cast<unsigned long long>(index));
            }
        }
        unjudged_.clear();
        return count;
    }
    int records() const { return received_; }
    int records_total() const { return received_total_; }
    int judged() const { return judged_; }
    // channel status against the model
    bool state_matches(int channel) const {
        if (!models_.count(channel)) return false;
        const Discriminator& m = models_.at(channel);
        const bool same = top_->averages[channel] == m.averages() && top_->tracked[channel] == m.tracked_peaks() &&
                          (((top_->overloaded >> channel) & 1) != 0) == m.overloaded();
        if (!same) {
            std::printf("  channel %d status: RTL averages %d tracked %d overloaded %d, model %d %d %d\n", channel,
                        int(top_->averages[channel]), int(top_->tracked[channel]), (top_->overloaded >> channel) & 1,
                        m.averages(), m.tracked_peaks(), int(m.overloaded()));
        }
        return same;
    }
    const std::vector<Expected>& log() const { return log_; }
    uint8_t waiting() const { return top_->waiting; }
    uint8_t overloaded() const { return top_->overloaded; }
    int averages(int channel) const { return top_->averages[channel]; }
    int tracked(int channel) const { return top_->tracked[channel]; }
    int missing_records() const { return static_cast<int>(expected_.size()); }
    int pending_in_rtl() const { return top_->record_valid; }
    bool model_has(int channel) const { return models_.count(channel) != 0; }
    const Discriminator& model(int channel) const { return models_.at(channel); }
    uint64_t cycle() const { return cycle_; }

    // Run an action at the start of a cycle, so the inputs it sets are seen in that cycle
    void at(uint64_t cycle, std::function<void()> action) {
        action_cycle_ = cycle;
        action_ = std::move(action);
    }

    struct Judged {
        uint64_t cycle;
        int channel;
        bool complete;
        bool found;
    };
    const std::vector<uint64_t>& resolutions() const { return resolutions_; }
    const std::vector<Judged>& judged_log() const { return judged_log_; }

    // ABANDONED as the unit drives it, and the average of every record that left the port
    int abandoned() const { return top_->abandoned; }
    const std::vector<uint64_t>& record_averages() const { return record_averages_; }

    // Load the count register directly. No input sets it, and counting up
    // to 0xFFFF one abandoned average at a time takes about 17 minutes.
    void load_abandoned(uint16_t value) { root_->ssa_disc__DOT__abandoned = value; }

    // cycles of every take and of every record taken by the spur list
    const std::vector<uint64_t>& takes() const { return takes_; }
    const std::vector<uint64_t>& record_cycles() const { return record_cycles_; }

    // drop what the bench keeps of an average that will never be judged
    void forget(uint64_t index) {
        jobs_.erase(index);
        tapped_at_.erase(index);
        tap_end_.erase(index);
        unjudged_.erase(index);
    }

    // a new candidate, a new tuning of the same candidate, and a stop of the search
    void retune(int channel) { retune_mid_pass(channel); }
    void new_tuning(int channel) {
        setups_[channel].tuning.tuning = uint8_t(setups_[channel].tuning.tuning + 1);
        top_->current_tuning[channel] = setups_[channel].tuning.tuning;
    }
    void stop(int channel) {
        active_ &= uint8_t(~(1u << channel));
        top_->channel_active = active_;
    }

    // rebuild a channel's model from the averages it counted, retagged with its current tuning
    void replay_model(int channel, const std::vector<AverageJob>& counted) {
        Discriminator model;
        model.reset(setups_[channel].settings, setups_[channel].tuning, channel);
        for (const AverageJob& job : counted) {
            Average average;
            average.header.first = job.tag;
            average.header.first.tuning = setups_[channel].tuning.tuning;
            average.header.first.epoch = epoch_;
            average.sums = job.sums;
            model.push(average, average.header.first);
        }
        models_[channel] = model;
    }

    void tick() {
        if (action_ && cycle_ == action_cycle_) {
            auto action = std::move(action_);
            action_ = nullptr;
            action();
        }
        room_left_ = int(top_->spur_room) - int(root_->ssa_disc__DOT__pending);
        drive_room();
        top_->record_ready = ready_(random_) < ready_probability_;
        top_->clk = 0;
        top_->eval();
        observe();
        top_->clk = 1;
        top_->eval();
        ++cycle_;
    }

private:
    void apply_settings(int channel) {
        const ChannelSetup& setup = setups_[channel];
        top_->repeats[channel] = setup.settings.repeats;
        top_->threshold[channel] = setup.settings.threshold;
        top_->window[channel] = setup.settings.window;
        top_->guard[channel] = setup.settings.guard;
        top_->search_low[channel] = setup.settings.search_low;
        top_->search_high[channel] = setup.settings.search_high;
        top_->candidate_offset[channel] = setup.tuning.offset;
        top_->candidate_decimation[channel] = setup.tuning.decimation;
        top_->candidate_index[channel] = setup.candidate;
    }

    void retune_mid_pass(int channel) {
        const uint8_t tuning = uint8_t(setups_[channel].tuning.tuning + 1);
        setups_[channel].tuning.tuning = tuning;
        top_->current_tuning[channel] = tuning;
        start_pulse_ |= uint8_t(1u << channel);
        Discriminator model;
        model.reset(setups_[channel].settings, setups_[channel].tuning, channel);
        models_[channel] = model;
        started_[channel] = cycle_;
    }

    void put_tag(const FrameTag& tag) {
        auto& words = top_->tap_tag;
        put_bits(words, 0, 13, 0);
        put_bits(words, 13, 13, tag.saturated);
        put_bits(words, 26, 48, tag.first_index);
        put_bits(words, 74, 8, tag.tuning);
        put_bits(words, 82, 3, tag.channel);
        put_bits(words, 85, 8, tag.epoch);
    }

    void drive_room() {
        top_->candidate_start = start_pulse_;
        start_pulse_ = 0;
        const int pending_room = room_ - received_;
        top_->spur_room = std::max(0, std::min(512, pending_room));
    }

    // compare what the RTL does in this cycle, before the clock edge
    void observe() {
        const auto& judge_tag = root_->ssa_disc__DOT__judge_tag;
        const uint64_t first_index = get_bits(judge_tag, 26, 48);

        // every bin the sweep reads must hold the judged average's word
        const int step = root_->ssa_disc__DOT__sweep_next_bin;
        const bool fetch = root_->ssa_disc__DOT__sweep__DOT__fetch;
        if (fetch && step < kFramePoints && owner_[step] != first_index) {
            ++mismatches_;
            ++bad_reads_;
            if (bad_reads_ <= 8) {
                std::printf("  cycle %llu: sweep of average %llu reads bin %d, which holds %s\n",
                            static_cast<unsigned long long>(cycle_), static_cast<unsigned long long>(first_index),
                            step, owner_[step] == kNobody ? "no word" : "another average's word");
            }
        }
        if (probe_.step >= 0 && first_index == probe_.index && root_->ssa_disc__DOT__sweep_running &&
            step == probe_.step) {
            if (probe_.reached == 0) probe_.reached = cycle_;
            if (fetch && probe_.read == 0) probe_.read = cycle_;
        }
        if (top_->tap_valid) owner_[top_->tap_bin] = get_bits(top_->tap_tag, 26, 48);

        // detections as the tracker writes them
        if (root_->ssa_disc__DOT__track__DOT__write_enable) {
            detections_[first_index].push_back(int(root_->ssa_disc__DOT__track__DOT__write_data >> 5));
        }

        if (trace_ && root_->ssa_disc__DOT__track__DOT__write_enable) {
            const int data = root_->ssa_disc__DOT__track__DOT__write_data;
            std::printf("  trace %llu: write %d bin %d count %d declared %d queued %d q0 %d\n",
                        static_cast<unsigned long long>(cycle_), int(root_->ssa_disc__DOT__track__DOT__write_address),
                        data >> 5, (data >> 1) & 15, data & 1, int(root_->ssa_disc__DOT__track__DOT__queued),
                        int(root_->ssa_disc__DOT__track__DOT__queue[0] >> 5));
        }
        if (trace_ && root_->ssa_disc__DOT__track__DOT__pops) {
            std::printf("  trace %llu: pops %d previous bin %d q0 %d queued %d drop %d\n",
                        static_cast<unsigned long long>(cycle_), int(root_->ssa_disc__DOT__track__DOT__pops),
                        int(int16_t(root_->ssa_disc__DOT__track__DOT__previous_bin << 2) >> 2),
                        int(root_->ssa_disc__DOT__track__DOT__queue[0] >> 5),
                        int(root_->ssa_disc__DOT__track__DOT__queued), int(root_->ssa_disc__DOT__track__DOT__drop));
        }
        if (trace_ && root_->ssa_disc__DOT__push_valid) {
            std::printf("  trace %llu: push bin %d count %d\n", static_cast<unsigned long long>(cycle_),
                        int(root_->ssa_disc__DOT__push_bin), int(root_->ssa_disc__DOT__push_count));
        }
        if (trace_ && root_->ssa_disc__DOT__resolve) {
            std::printf("  trace %llu: resolve channel %d commit %d declared %d state %d\n",
                        static_cast<unsigned long long>(cycle_), int(root_->ssa_disc__DOT__judge_channel),
                        int(root_->ssa_disc__DOT__commit), int(root_->ssa_disc__DOT__declared),
                        int(root_->ssa_disc__DOT__state));
        }
        if (root_->ssa_disc__DOT__take) takes_.push_back(cycle_);
        check_release();
        if (root_->ssa_disc__DOT__resolve) {
            resolutions_.push_back(cycle_);
            judge(first_index);
        }
        if (top_->judged_valid) {
            judged_log_.push_back({cycle_, int(top_->judged_channel), bool(top_->judged_complete), bool(top_->judged_found)});
        }

        // records leaving the port
        if (top_->record_valid && top_->record_ready) receive();
    }

    void judge(uint64_t first_index) {
        ++judged_;
        auto found = jobs_.find(first_index);
        if (found == jobs_.end()) {
            ++mismatches_;
            std::printf("  judged an average that was never tapped (index %llu)\n",
                        static_cast<unsigned long long>(first_index));
            return;
        }
        const AverageJob& job = found->second;
        const int channel = job.channel;
        unjudged_.erase(first_index);
        if (tap_end_.count(first_index)) latency_ = std::max<uint64_t>(latency_, cycle_ - tap_end_[first_index]);
        if (job.lost) {
            expect_action(false, "lost", channel);
            detections_.erase(first_index);
            return;
        }
        const bool outcome_done = !job.voided && job.kill_after < 0;
        const bool active = (active_ >> channel) & 1;
        const bool cancelled = started_.count(channel) && started_[channel] >= tapped_at_[first_index];
        const bool tuning_current = job.tag.tuning == top_->current_tuning[channel];
        const bool swept = job.tag.saturated == 0 && outcome_done && !cancelled;

        // detections against the model, for every average that was swept to the end
        if (swept && models_.count(channel)) {
            Average average;
            average.header.first = job.tag;
            average.sums = job.sums;
            std::vector<int> want = models_[channel].detections(average);
            if (want.size() > kPeakTableSize) want.resize(kPeakTableSize);
            const std::vector<int>& got = detections_[first_index];
            if (got != want) {
                ++mismatches_;
                std::printf("  detections differ on channel %d: RTL %zu, model %zu\n", channel, got.size(), want.size());
                for (std::size_t i = 0; i < std::max(got.size(), want.size()) && i < 8; ++i) {
                    std::printf("    %zu: RTL %d model %d\n", i, i < got.size() ? got[i] : -1, i < want.size() ? want[i] : -1);
                }
            }
            detections_checked_ += static_cast<int>(want.size());
        }
        detections_.erase(first_index);

        if (!outcome_done || !active || cancelled || !tuning_current || !models_.count(channel)) {
            expect_action(false, "ignored", channel);
            return;
        }

        Average average;
        average.header.first = job.tag;
        average.header.saturated_frames = job.tag.saturated ? 1 : 0;
        average.header.overloaded = job.tag.saturated != 0;
        average.sums = job.sums;
        FrameTag current = job.tag;
        current.tuning = top_->current_tuning[channel];
        current.epoch = epoch_;

        Discriminator trial = models_[channel];
        const std::vector<SpurRecord> records = trial.push(average, current);
        const int room_left = room_left_;
        const bool stale = average.header.overloaded || job.tag.epoch != epoch_;
        if (!stale && static_cast<int>(records.size()) > room_left) {
            expect_action(false, "refused", channel);
            return;
        }
        expect_action(!stale, stale ? "stale" : "committed", channel);
        pending_model_ = trial;
        pending_adopt_ = true;
        if (!stale) {
            for (const SpurRecord& record : records) pending_records_.push_back(Expected{channel, record, setups_[channel].candidate});
        }
    }

    void expect_action(bool commit, const char* what, int channel) {
        if (trace_) std::printf("  trace: channel %d %s\n", channel, what);
        pending_action_ = PendingAction{true, commit, what, channel};
    }

    // the release follows the resolution by one cycle
    void check_release() {
        if (!root_->ssa_disc__DOT__release_now) return;
        if (!pending_action_.valid) {
            ++mismatches_;
            std::printf("  release without a resolution\n");
            return;
        }
        const bool rtl_commit = root_->ssa_disc__DOT__commit;
        const bool cancelled = (top_->candidate_start >> pending_action_.channel) & 1;
        if (cancelled) {
            pending_action_.commit = false;
            pending_action_.what = "cancelled by candidate_start";
            pending_adopt_ = false;
        }
        if (rtl_commit != pending_action_.commit) {
            ++mismatches_;
            std::printf("  channel %d: expected %s, RTL %s\n", pending_action_.channel, pending_action_.what,
                        rtl_commit ? "committed" : "did not commit");
        }
        if (rtl_commit) {
            for (const Expected& e : pending_records_) expected_.push_back(e);
            committed_ += static_cast<int>(pending_records_.size());
            if (pending_model_) models_[pending_action_.channel] = *pending_model_;
        } else if (pending_model_ && pending_action_.commit == false && pending_adopt_) {
            models_[pending_action_.channel] = *pending_model_;
        }
        pending_records_.clear();
        pending_model_.reset();
        pending_adopt_ = false;
        pending_action_.valid = false;
    }

    struct PendingAction {
        bool valid = false;
        bool commit = false;
        const char* what = "";
        int channel = 0;
    };
    PendingAction pending_action_;
    std::vector<Expected> pending_records_;
    std::optional<Discriminator> pending_model_;
    bool pending_adopt_ = false;

    void receive() {
        ++received_;
        ++received_total_;
        record_averages_.push_back(top_->record_first_index);
        record_cycles_.push_back(cycle_);
        if (expected_.empty()) {
            ++mismatches_;
            std::printf("  unexpected record: channel %d bin %d\n", int(top_->record_channel), int(top_->record_bin));
            return;
        }
        const Expected want = expected_.front();
        expected_.pop_front();
        const SpurRecord& r = want.record;
        const bool same = top_->record_channel == r.channel && top_->record_tuning == r.tuning &&
                          top_->record_offset == r.offset && top_->record_decimation == r.decimation &&
                          top_->record_bin == r.bin && top_->record_peak == r.peak &&
                          top_->record_floor == r.floor && top_->record_average == r.average &&
                          top_->record_first_index == r.first_index && top_->record_candidate == want.candidate;
        if (!same) {
            ++mismatches_;
            std::printf("  record differs: RTL ch %d bin %d peak %llx floor %llx avg %d | model ch %d bin %d peak %llx "
                        "floor %llx avg %d\n",
                        int(top_->record_channel), int(top_->record_bin),
                        static_cast<unsigned long long>(top_->record_peak),
                        static_cast<unsigned long long>(top_->record_floor), int(top_->record_average), r.channel,
                        r.bin, static_cast<unsigned long long>(r.peak), static_cast<unsigned long long>(r.floor),
                        r.average);
        }
        log_.push_back(want);
    }

    static constexpr uint64_t kNobody = ~uint64_t(0);
    std::vector<uint64_t> owner_ = std::vector<uint64_t>(kFramePoints, kNobody);
    int bad_reads_ = 0;
    Probe probe_;

    std::unique_ptr<Vssa_disc> top_;
    Vssa_disc___024root* root_ = nullptr;
    std::mt19937_64 random_;
    std::uniform_real_distribution<double> ready_{0.0, 1.0};
    ChannelSetup setups_[8];
    std::map<int, Discriminator> models_;
    std::map<int, uint64_t> started_;
    std::map<uint64_t, AverageJob> jobs_;
    std::map<uint64_t, uint64_t> tapped_at_;
    std::map<uint64_t, uint64_t> tap_end_;
    std::map<uint64_t, bool> unjudged_;
    uint64_t latency_ = 0;
    std::map<uint64_t, std::vector<int>> detections_;
    std::deque<Expected> expected_;
    std::vector<Expected> log_;
    uint8_t active_ = 0;
    uint8_t epoch_ = 0;
    int room_ = 512;
    double ready_probability_ = 1.0;
    uint8_t start_pulse_ = 0;
    int received_ = 0;
    int room_left_ = 0;
    int received_total_ = 0;
    std::vector<uint64_t> record_averages_;
    std::vector<uint64_t> record_cycles_;
    std::vector<uint64_t> takes_;
    int committed_ = 0;
    int judged_ = 0;
    int mismatches_ = 0;
    int detections_checked_ = 0;
    uint64_t cycle_ = 0;
    uint64_t action_cycle_ = 0;
    std::function<void()> action_;
    std::vector<uint64_t> resolutions_;
    std::vector<Judged> judged_log_;
    bool trace_ = std::getenv("DISC_TRACE") != nullptr;

public:
    int detections_checked() const { return detections_checked_; }
};

uint64_t next_index = 1000;

AverageJob average_job(int channel, const Bench& bench, const Spectrum& spectrum, uint32_t saturated = 0) {
    AverageJob job;
    job.channel = channel;
    job.tag.channel = channel;
    job.tag.tuning = bench.setup(channel).tuning.tuning;
    job.tag.epoch = bench.epoch();
    job.tag.first_index = next_index;
    job.tag.saturated = saturated;
    next_index += 4096;
    job.sums = spectrum.floats();
    return job;
}

DiscriminationSettings settings(int window, int guard, uint32_t threshold, int repeats, int low = 410,
                                int high = 3685) {
    DiscriminationSettings s;
    s.window = window;
    s.guard = guard;
    s.threshold = threshold;
    s.repeats = repeats;
    s.search_low = low;
    s.search_high = high;
    return s;
}

void report(Bench& bench, const std::string& name, int mismatches_before) {
    const bool settled = bench.settle();
    const int unjudged = bench.unjudged();
    expect(settled && bench.mismatches() == mismatches_before && bench.missing_records() == 0 && unjudged == 0, name);
    if (!settled) std::printf("  did not settle\n");
    if (bench.missing_records() != 0) std::printf("  %d expected records never came out\n", bench.missing_records());
}

bool has_record(const Bench& bench, int channel, int bin, std::size_t from) {
    for (std::size_t i = from; i < bench.log().size(); ++i) {
        if (bench.log()[i].channel == channel && bench.log()[i].record.bin == bin) return true;
    }
    return false;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);

    // read the seed, --only and --list
    uint64_t seed = 7;
    bool list = false;
    std::set<std::string> only;
    for (int i = 1; i < argc; ++i) {
        const std::string argument = argv[i];
        if (argument == "--list") {
            list = true;
        } else if (argument == "--only" && i + 1 < argc) {
            std::stringstream names(argv[++i]);
            for (std::string name; std::getline(names, name, ',');) only.insert(name);
        } else if (!argument.empty() && argument.find_first_not_of("0123456789") == std::string::npos) {
            seed = std::stoull(argument);
        } else if (argument[0] != '+') {
            std::printf("disc: unknown argument %s (a seed, --only NAME[,NAME] or --list)\n", argument.c_str());
            std::printf("0 passed, 1 failed\n");
            return 1;
        }
    }
    std::set<std::string> offered;
    const auto selected = [&](const char* name) {
        offered.insert(name);
        if (list) std::printf("%s\n", name);
        const bool run = !list && (only.empty() || only.count(name));
        if (run) std::printf("disc: case %s\n", name);
        std::fflush(stdout);
        return run;
    };

    // cases too long for the default run, run only when named
    const auto named = [&](const char* name) {
        offered.insert(name);
        if (list) std::printf("%s\n", name);
        const bool run = !list && only.count(name);
        if (run) std::printf("disc: case %s\n", name);
        std::fflush(stdout);
        return run;
    };

    Bench bench(seed);
    auto& random = bench.random();
    std::printf("disc: seed %llu\n", static_cast<unsigned long long>(seed));

    // single spurs at several levels over random floors, K = 3
    if (selected("single-spurs")) {
        const int before = bench.mismatches();
        const std::size_t first = bench.log().size();
        bench.start_candidate(0, settings(32, 4, 528, 3), 10, 0x12345678, 2, 17);
        const double mean = std::ldexp(1.0, 40);
        for (int k = 0; k < 3; ++k) {
            Spectrum s = noise_floor(random, mean, 16);
            add_line(s, 700, mean, 3.0);
            add_line(s, 1500, mean, 6.0);
            add_line(s, 2500, mean, 10.0);
            add_line(s, 3300, mean, 20.0);
            bench.tap(average_job(0, bench, s));
        }
        report(bench, "single spurs at 3, 6, 10 and 20 dB", before);
        expect(bench.state_matches(0), "channel status matches the model after K averages");
        expect(has_record(bench, 0, 2500, first) && has_record(bench, 0, 3300, first), "10 and 20 dB spurs declared");
    }

    bench.clear_list();

    // R1: a weak spur next to a strong one is still declared
    if (selected("weak-beside-strong")) {
        const int before = bench.mismatches();
        const std::size_t first = bench.log().size();
        bench.start_candidate(1, settings(32, 4, 528, 1), 20, 0x0000ABCD, 0, 3);
        const double mean = std::ldexp(1.0, 36);
        Spectrum s = noise_floor(random, mean, 64);
        add_line(s, 2000, mean, 40.0);
        add_line(s, 2020, mean, 10.0);
        bench.tap(average_job(1, bench, s));
        report(bench, "R1 40 dB spur at 2000 and 10 dB spur at 2020 match the model", before);
        expect(has_record(bench, 1, 2020, first), "R1 the 10 dB spur at bin 2020 is declared");
        bench.finish_candidate(1);
    }

    bench.clear_list();

    // N3: a 90 dB spur leaves no error in the floor once it has left the window
    if (selected("strong-leaves-window")) {
        const int before = bench.mismatches();
        const double mean = std::ldexp(1.0, 30);
        Spectrum flat;
        for (int b = 0; b < kFramePoints; ++b) flat.value[b] = from_double(mean);
        add_line(flat, 2400, mean, 12.0);
        Spectrum strong = flat;
        add_line(strong, 2200, mean, 90.0);
        uint64_t floors[2] = {0, 0};
        for (int pass = 0; pass < 2; ++pass) {
            const std::size_t first = bench.log().size();
            bench.start_candidate(2, settings(32, 4, 528, 1), uint8_t(30 + pass), 0x40000000, 1, 5);
            bench.tap(average_job(2, bench, pass == 0 ? flat : strong));
            bench.settle();
            for (std::size_t i = first; i < bench.log().size(); ++i) {
                if (bench.log()[i].record.bin == 2400) floors[pass] = bench.log()[i].record.floor;
            }
        }
        report(bench, "N3 90 dB spur and flat floor match the model", before);
        expect(floors[0] != 0 && floors[0] == floors[1], "N3 the floor after a 90 dB spur equals the floor without it");
        bench.finish_candidate(2);
    }

    bench.clear_list();

    // equal neighbours: only the upper of two equal bins is a local maximum
    if (selected("equal-neighbours")) {
        const int before = bench.mismatches();
        const std::size_t first = bench.log().size();
        bench.start_candidate(2, settings(32, 4, 528, 1), 35, 0x40000001, 1, 6);
        const double mean = std::ldexp(1.0, 30);
        Spectrum s;
        for (int b = 0; b < kFramePoints; ++b) s.value[b] = from_double(mean);
        add_line(s, 1000, mean, 20.0);
        add_line(s, 1500, mean, 20.0);
        s.value[999] = s.value[1000];    // plateau ending on the line
        s.value[1501] = s.value[1500];   // plateau starting on the line
        bench.tap(average_job(2, bench, s));
        report(bench, "equal neighbouring bins match the model", before);
        expect(has_record(bench, 2, 1000, first) && has_record(bench, 2, 1501, first) &&
                   !has_record(bench, 2, 1500, first),
               "of two equal neighbouring bins only the upper one is declared");
        bench.finish_candidate(2);
    }

    bench.clear_list();

    // K consecutive averages with the spur drifting by one bin
    if (selected("drifting")) {
        const int before = bench.mismatches();
        const std::size_t first = bench.log().size();
        bench.start_candidate(3, settings(24, 3, 528, 4), 40, 0x7FFF0000, 3, 9);
        const double mean = std::ldexp(1.0, 50);
        const int path[] = {1200, 1201, 1200, 1199};
        for (int k = 0; k < 4; ++k) {
            Spectrum s = noise_floor(random, mean, 32);
            add_line(s, path[k], mean, 15.0);
            add_line(s, 3000 + (k % 2) * 3, mean, 15.0);   // jumps by three, never declared
            bench.tap(average_job(3, bench, s));
        }
        report(bench, "K = 4 with a spur drifting by one bin", before);
        expect(has_record(bench, 3, 1199, first) && !has_record(bench, 3, 3000, first) &&
                   !has_record(bench, 3, 3003, first),
               "drifting spur declared once, jumping line not declared");
        bench.finish_candidate(3);
    }

    bench.clear_list();

    // an overloaded average clears the table and flags the candidate
    if (selected("overloaded")) {
        const int before = bench.mismatches();
        const std::size_t first = bench.log().size();
        bench.start_candidate(4, settings(32, 4, 528, 2), 50, 0x01010101, 4, 11);
        const double mean = std::ldexp(1.0, 44);
        Spectrum s = noise_floor(random, mean, 16);
        add_line(s, 1800, mean, 20.0);
        bench.tap(average_job(4, bench, s));
        bench.tap(average_job(4, bench, s, 5));
        bench.settle();
        const bool flagged = ((bench.overloaded() >> 4) & 1) && bench.state_matches(4) && bench.tracked(4) == 0;
        bench.tap(average_job(4, bench, s));
        bench.tap(average_job(4, bench, s));
        report(bench, "overloaded average matches the model", before);
        expect(flagged && bench.averages(4) == 4 && has_record(bench, 4, 1800, first) &&
                   bench.log().back().record.average == 4,
               "overloaded average clears the table, flags the candidate and counts");
        bench.finish_candidate(4);
    }

    bench.clear_list();

    // R6: records of a voided average never appear
    if (selected("voided")) {
        const int before = bench.mismatches();
        const std::size_t first = bench.log().size();
        bench.start_candidate(5, settings(32, 4, 528, 2), 60, 0x22222222, 5, 13);
        const double mean = std::ldexp(1.0, 38);
        Spectrum s = noise_floor(random, mean, 16);
        add_line(s, 1000, mean, 20.0);
        add_line(s, 3000, mean, 20.0);
        bench.tap(average_job(5, bench, s));
        AverageJob voided = average_job(5, bench, s);
        voided.voided = true;
        bench.tap(voided);
        AverageJob cut = average_job(5, bench, s);
        cut.kill_after = 3100;
        bench.tap(cut);
        bench.settle();
        const bool nothing_yet = bench.log().size() == first && bench.state_matches(5) && bench.averages(5) == 1;
        bench.tap(average_job(5, bench, s));
        report(bench, "R6 voided averages match the model", before);
        expect(nothing_yet && has_record(bench, 5, 1000, first) && bench.log().back().record.average == 2,
               "R6 a voided average releases nothing and leaves the table");
        bench.finish_candidate(5);
    }

    bench.clear_list();

    // an epoch change during a pass makes the average stale
    if (selected("epoch")) {
        const int before = bench.mismatches();
        const std::size_t first = bench.log().size();
        bench.start_candidate(6, settings(32, 4, 528, 1), 70, 0x33333333, 6, 15);
        const double mean = std::ldexp(1.0, 42);
        Spectrum s = noise_floor(random, mean, 16);
        add_line(s, 2222, mean, 20.0);
        AverageJob job = average_job(6, bench, s);
        job.epoch_change_at = 2000;
        bench.tap(job);
        bench.settle();
        const bool nothing = bench.log().size() == first && bench.state_matches(6) && bench.tracked(6) == 0;
        bench.tap(average_job(6, bench, s));
        report(bench, "epoch change during a pass matches the model", before);
        expect(nothing && has_record(bench, 6, 2222, first), "stale average releases nothing, the next one does");
        bench.finish_candidate(6);
    }

    bench.clear_list();

    // a retune during a pass cancels the average
    if (selected("retune")) {
        const int before = bench.mismatches();
        const std::size_t first = bench.log().size();
        bench.start_candidate(7, settings(32, 4, 528, 1), 80, 0x44444444, 2, 21);
        const double mean = std::ldexp(1.0, 42);
        Spectrum s = noise_floor(random, mean, 16);
        add_line(s, 1111, mean, 20.0);
        AverageJob job = average_job(7, bench, s);
        job.retune_at = 3000;
        bench.tap(job);
        report(bench, "retune during a pass matches the model", before);
        expect(bench.log().size() == first, "the average of the old candidate releases nothing");
        bench.finish_candidate(7);
    }

    bench.clear_list();

    // back-to-back averages of different channels with slow record port
    if (selected("back-to-back")) {
        const int before = bench.mismatches();
        bench.reset_latency();
        bench.set_ready(0.1);
        const double mean = std::ldexp(1.0, 46);
        for (int c = 0; c < 8; ++c) {
            const int high = c % 2 ? 4095 : 3685;
            bench.start_candidate(c, settings(16 + 2 * c, 2 * c, 400 + 16 * c, 1, 410, high), uint8_t(100 + c),
                                  0x1000u * c, c % 7, 100 + c);
        }
        for (int round = 0; round < 2; ++round) {
            for (int c = 0; c < 8; ++c) {
                Spectrum s = noise_floor(random, mean, 4);
                for (int line = 0; line < 6; ++line) add_line(s, 500 + 500 * line + c, mean, 12.0 + 3 * line);
                AverageJob job = average_job(c, bench, s);
                job.gap = 20;
                bench.tap(job);
                if (c == 3) bench.foreign_void(5);
            }
            bench.clear_list();
        }
        report(bench, "back-to-back averages of eight channels with back-pressure", before);
        std::printf("  longest wait from a last tap word to its judgement: %llu cycles\n",
                    static_cast<unsigned long long>(bench.latency()));
        bench.set_ready(1.0);
        for (int c = 0; c < 8; ++c) bench.finish_candidate(c);
    }

    bench.clear_list();

    // many detections, the 64-peak limit and full-width sums
    if (selected("many-detections")) {
        const int before = bench.mismatches();
        bench.set_ready(0.5);
        bench.start_candidate(0, settings(8, 0, 300, 1, 0, 4095), 120, 0xDEADBEEF, 6, 1023);
        std::uniform_int_distribution<int> exponent(0, 60);
        for (int k = 0; k < 3; ++k) {
            bench.clear_list();
            Spectrum s;
            for (int b = 0; b < kFramePoints; ++b) {
                const int e = exponent(random);
                const uint64_t m = (uint64_t(1) << 29) | (random() & ((uint64_t(1) << 29) - 1));
                s.value[b] = e == 0 ? u128(m >> (random() % 30)) : u128(m) << e;
            }
            bench.tap(average_job(0, bench, s));
        }
        report(bench, "random exponents 0 to 60 and more than 64 detections", before);
        bench.set_ready(1.0);
        bench.finish_candidate(0);
    }

    bench.clear_list();

    // room in the spur list: the channel waits, then releases
    if (selected("room")) {
        const int before = bench.mismatches();
        const std::size_t first = bench.log().size();
        bench.start_candidate(2, settings(32, 4, 528, 1), 130, 0x55555555, 1, 77);
        const double mean = std::ldexp(1.0, 40);
        Spectrum s = noise_floor(random, mean, 16);
        for (int line = 0; line < 5; ++line) add_line(s, 800 + 400 * line, mean, 20.0);
        bench.set_room(bench.records() + 3);
        bench.tap(average_job(2, bench, s));
        bench.settle();
        const bool waited = ((bench.waiting() >> 2) & 1) && bench.log().size() == first && bench.averages(2) == 0;
        bench.set_room(512 + bench.records());
        bench.tap(average_job(2, bench, s));
        report(bench, "refused average for lack of room matches the model", before);
        bool lines = true;
        for (int line = 0; line < 5; ++line) lines = lines && has_record(bench, 2, 800 + 400 * line, first);
        expect(waited && !((bench.waiting() >> 2) & 1) && lines && bench.log().back().record.average == 1,
               "channel waits for room, then releases every record");
        bench.set_room(512);
        bench.finish_candidate(2);
    }

    bench.clear_list();

    // a blocked record port: averages that cannot be judged in time are dropped whole
    if (selected("blocked-port")) {
        const int before = bench.mismatches();
        bench.start_candidate(3, settings(8, 4, 528, 1, 0, 4095), 150, 0x77777777, 0, 400);
        const double mean = std::ldexp(1.0, 30);
        std::vector<Spectrum> spectra;
        for (int k = 0; k < 5; ++k) {
            spectra.push_back(noise_floor(random, mean, 16));
            for (int line = 20 + 15 * (k % 2); line < 4080; line += 30) add_line(spectra.back(), line, mean, 20.0);
        }
        bench.set_ready(0.0);
        for (int k = 0; k < 5; ++k) {
            AverageJob job = average_job(3, bench, spectra[k]);
            job.gap = 25;
            job.lost = k == 1 || k == 2 || k == 3;
            bench.tap(job);
        }
        bench.idle(2000);
        bench.set_ready(1.0);
        report(bench, "blocked record port drops the averages it cannot judge", before);
        expect(bench.state_matches(3), "channel status after dropped averages matches the model");
        bench.finish_candidate(3);
    }

    bench.clear_list();

    // random mix of everything
    if (selected("random")) {
        const int before = bench.mismatches();
        bench.set_ready(0.3);
        std::uniform_int_distribution<int> channel_pick(0, 7);
        std::uniform_int_distribution<int> level(0, 30);
        for (int c = 0; c < 8; ++c) {
            bench.start_candidate(c, settings(1 + int(random() % 32), int(random() % 16), 256 + random() % 1024,
                                              1 + int(random() % 4), int(random() % 200), 3895 + int(random() % 201)),
                                  uint8_t(140 + c), uint32_t(random()), int(random() % 7), int(random() % 1024));
        }
        for (int k = 0; k < 24; ++k) {
            const int c = channel_pick(random);
            const double mean = std::ldexp(1.0, 10 + int(random() % 50));
            Spectrum s = noise_floor(random, mean, 1 + int(random() % 32));
            for (int line = 0; line < 8; ++line) add_line(s, 100 + 500 * line + c + int(random() % 3), mean, level(random));
            if (k % 6 == 5) bench.clear_list();
            AverageJob job = average_job(c, bench, s, random() % 10 == 0 ? 1 : 0);
            job.gap = 20 + int(random() % 200);
            if (random() % 10 == 0) job.voided = true;
            if (random() % 12 == 0) job.kill_after = int(random() % 4096);
            bench.tap(job);
        }
        report(bench, "random averages, settings, voids and cuts", before);
        bench.set_ready(1.0);
    }

    bench.clear_list();

    // reset in mid-traffic, then a tap in the first cycle after it
    if (selected("reset")) {
        const int before = bench.mismatches();
        Spectrum s = noise_floor(random, std::ldexp(1.0, 40), 8);
        add_line(s, 2000, std::ldexp(1.0, 40), 20.0);
        AverageJob job = average_job(1, bench, s);
        job.kill_after = 1500;
        bench.tap(job);
        bench.start_candidate(1, settings(32, 4, 528, 1), 200, 0x66666666, 2, 55);
        bench.reset(3);
        const bool quiet = bench.pending_in_rtl() == 0;
        bench.keep_candidate(1);
        AverageJob after = average_job(1, bench, s);
        after.gap = 0;
        bench.tap(after);
        report(bench, "reset in mid-traffic and a tap right after it", before);
        expect(quiet && bench.log().size() > 0 && bench.log().back().record.tuning == 200,
               "after reset the first average is judged");
    }

    // a retune, a new tuning and a stop in the cycles around the resolution of an average
    if (selected("around-resolution")) {
        enum Kind { kNone = -1, kRetune, kNewTuning, kStop };
        const char* names[] = {"retune", "new tuning", "stop"};
        const int channel = 2;
        std::mt19937_64 spectra_random(seed + 1000);
        const double mean = std::ldexp(1.0, 40);
        std::vector<Spectrum> spectra;
        for (int k = 0; k < 4; ++k) {
            spectra.push_back(noise_floor(spectra_random, mean, 16));
            add_line(spectra.back(), 1000, mean, 15.0);
        }

        struct Outcome {
            bool clean = false;
            uint64_t resolution = 0;
            uint64_t judged_at = 0;
            int pulses = 0;
            bool complete = false;
            bool found = false;
            int records = 0;
            int averages = -1;
            int tracked = -1;
            int tracked_before = -1;
            int follow_records = -1;
            int follow_average = -1;
            int follow_averages = -1;
        };

        // K = 3 with a line at bin 1000: two averages, then the one that declares it, then one more
        const auto run = [&](int kind, int delta, uint64_t resolution, bool counted) {
            Outcome out;
            Bench unit(seed);
            next_index = 900000;
            unit.start_candidate(channel, settings(32, 4, 528, 3), 40, 0x0ABC0000, 2, 33);
            std::vector<AverageJob> history;
            for (int k = 0; k < 2; ++k) {
                history.push_back(average_job(channel, unit, spectra[k]));
                unit.tap(history.back());
                unit.settle();
                unit.idle(100);
            }
            out.tracked_before = unit.tracked(channel);
            const size_t resolved = unit.resolutions().size();
            const size_t judged = unit.judged_log().size();
            const int records = unit.records();
            const AverageJob target = average_job(channel, unit, spectra[2]);
            if (kind != kNone) {
                unit.at(resolution + delta, [&unit, kind, channel] {
                    if (kind == kRetune) unit.retune(channel);
                    if (kind == kNewTuning) unit.new_tuning(channel);
                    if (kind == kStop) unit.stop(channel);
                });
            }
            unit.tap(target);
            bool settled = unit.settle();
            unit.idle(100);
            if (unit.resolutions().size() > resolved) out.resolution = unit.resolutions()[resolved];
            for (size_t i = judged; i < unit.judged_log().size(); ++i) {
                const auto& pulse = unit.judged_log()[i];
                if (pulse.channel != channel) continue;
                ++out.pulses;
                out.judged_at = pulse.cycle;
                out.complete = pulse.complete;
                out.found = pulse.found;
            }
            out.records = unit.records() - records;
            out.averages = unit.averages(channel);
            out.tracked = unit.tracked(channel);

            // one more average under the tuning that is current now
            if (kind == kRetune || kind == kNewTuning) {
                if (kind == kNewTuning) {
                    if (counted) history.push_back(target);
                    unit.replay_model(channel, history);
                }
                const int before = unit.records();
                const std::size_t logged = unit.log().size();
                unit.tap(average_job(channel, unit, spectra[3]));
                settled = unit.settle() && settled;
                out.follow_records = unit.records() - before;
                if (unit.log().size() > logged) out.follow_average = unit.log().back().record.average;
                out.follow_averages = unit.averages(channel);
            }
            out.clean = settled && unit.mismatches() == 0 && unit.missing_records() == 0 && unit.unjudged() == 0;
            return out;
        };

        const Outcome reference = run(kNone, 0, 0, true);
        std::printf("  reference: resolved at cycle %llu, judged pulse %+lld, %d records, %d tracked peaks\n",
                    static_cast<unsigned long long>(reference.resolution),
                    static_cast<long long>(reference.judged_at - reference.resolution), reference.records,
                    reference.tracked);
        expect(reference.clean && reference.complete && reference.found && reference.records >= 1 &&
                   reference.averages == 3,
               "the third average of K = 3 declares the line and matches the model");

        for (int kind = kRetune; kind <= kStop; ++kind) {
            bool exact = true;
            bool around = true;
            for (int delta = -3; delta <= 3; ++delta) {
                // the release follows the decision by a cycle, and a new candidate then still cancels it
                const bool counted = kind == kRetune ? delta >= 2 : delta >= 1;
                const Outcome o = run(kind, delta, reference.resolution, counted);
                bool right = o.clean && (delta < 0 || o.resolution == reference.resolution);
                if (counted) {
                    right = right && o.pulses == 1 && o.complete && o.found && o.records == reference.records;
                } else {
                    right = right && !o.complete && !o.found && o.records == 0 && (o.pulses == 1 || (kind == kRetune && delta == 1));
                }
                if (kind == kRetune) {
                    right = right && o.averages == 0 && o.tracked == 0 && o.follow_records == 0 && o.follow_averages == 1;
                } else {
                    right = right && o.averages == (counted ? 3 : 2) &&
                            o.tracked == (counted ? reference.tracked : o.tracked_before);
                }
                if (kind == kNewTuning) {
                    // the peak history carries over, so an ignored average moves the declaration to the next one
                    right = right && o.follow_averages == (counted ? 4 : 3) &&
                            o.follow_records == (counted ? 0 : reference.records) &&
                            (counted || o.follow_average == 3);
                }
                std::printf("  %s at resolution %+d: %s, judged %d pulse%s complete %d found %d, %d records, averages %d, "
                            "tracked %d (before %d)",
                            names[kind], delta, counted ? "counted" : "ignored", o.pulses, o.pulses == 1 ? "" : "s",
                            int(o.complete), int(o.found), o.records, o.averages, o.tracked, o.tracked_before);
                if (o.follow_averages >= 0) {
                    std::printf(", next average: %d records, averages %d", o.follow_records, o.follow_averages);
                }
                std::printf("%s\n", right ? "" : "  WRONG");
                if (delta == 0) exact = right;
                else around = around && right;
            }
            expect(exact, std::string("a ") + names[kind] + " in the cycle of the resolution: the average is ignored");
            expect(around, std::string("a ") + names[kind] + " three cycles either side of the resolution");
        }
    }

    // The sweep of an average stands at a step in the cycle that step is
    // tested against the writes. The cases below place a new first word, or
    // the word of the step, before, in and after that cycle.
    const char* relation_names[] = {"before", "in the cycle of", "after"};
    const auto relation = [](uint64_t event, uint64_t reached) {
        if (reached == 0 || event < reached) return 0;
        return event == reached ? 1 : 2;
    };
    std::mt19937_64 sweep_random(seed + 2000);
    const double sweep_mean = std::ldexp(1.0, 40);
    Spectrum cut_spectrum = noise_floor(sweep_random, sweep_mean, 16);
    add_line(cut_spectrum, 1200, sweep_mean, 25.0);
    add_line(cut_spectrum, 1610, sweep_mean, 25.0);
    Spectrum next_spectrum = noise_floor(sweep_random, sweep_mean, 16);
    add_line(next_spectrum, 1605, sweep_mean, 20.0);
    add_line(next_spectrum, 2900, sweep_mean, 15.0);

    // judged pulses of a channel: the cut average ignored if there is one, then the next one complete
    const auto judged_as = [](const Bench& unit, int channel, bool with_cut) {
        std::vector<const Bench::Judged*> pulses;
        for (const auto& pulse : unit.judged_log()) {
            if (pulse.channel == channel) pulses.push_back(&pulse);
        }
        if (pulses.size() != (with_cut ? 2u : 1u)) return false;
        if (with_cut && (pulses[0]->complete || pulses[0]->found)) return false;
        return pulses.back()->complete && pulses.back()->found;
    };

    // a sweep at its writer when the next average's first word cuts the pass
    if (selected("sweep-at-writer")) {
        const int channel = 4;
        int seen[3] = {0, 0, 0};
        bool right = true;
        for (int position : {0, 1, 3, 7, 15}) {
            for (int delay = 1; delay <= 5; ++delay) {
                Bench unit(seed);
                next_index = 950000;
                unit.start_candidate(channel, settings(16, 2, 528, 1, 0, 4095), 60, 0x0BCD0000, 1, 44);
                AverageJob cut = average_job(channel, unit, cut_spectrum);
                cut.kill_after = 16 * 100 + position + 1;
                cut.silent = true;
                cut.steady = true;
                unit.probe(cut.tag.first_index, cut.kill_after - 1);
                unit.tap(cut);

                AverageJob next = average_job(channel, unit, next_spectrum);
                next.gap = delay - 1;
                next.steady = true;
                const uint64_t first = unit.cycle() + next.gap;
                unit.tap(next);
                const bool settled = unit.settle();
                const Bench::Probe probe = unit.probed();
                const int where = relation(first, probe.reached);
                ++seen[where];

                const bool clean = settled && unit.mismatches() == 0 && unit.missing_records() == 0 &&
                                   unit.unjudged() == 0 && unit.bad_reads() == 0;
                const bool this_right = clean && judged_as(unit, channel, true) && has_record(unit, channel, 1605, 0) &&
                                        !has_record(unit, channel, 1200, 0);
                const auto since_word = [&probe](uint64_t cycle) {
                    return cycle ? std::to_string(static_cast<long long>(cycle - probe.written)) : std::string("never");
                };
                std::printf("  cut after bin %d, next first word %d cycles after it, %s step %d: "
                            "step reached %s, read %s, %d records%s\n",
                            probe.step, delay, relation_names[where], probe.step, since_word(probe.reached).c_str(),
                            since_word(probe.read).c_str(), unit.records(), this_right ? "" : "  WRONG");
                right = right && this_right;
            }
        }
        expect(right, "a sweep at its writer with the next first word cutting the pass: the cut average is ignored "
                      "and the next one matches the model");
        expect(seen[0] > 0 && seen[1] > 0 && seen[2] > 0,
               "the next first word lands before, in and after the cycle the sweep stands at the last bin");
    }

    // a new sweep right behind its writer, with bin 1 late by 0 to 8 cycles
    if (selected("sweep-behind-writer")) {
        const int channel = 5;
        int seen[3] = {0, 0, 0};
        bool right = true;
        for (int late = 0; late <= 8; ++late) {
            Bench unit(seed);
            next_index = 980000;
            unit.start_candidate(channel, settings(16, 2, 528, 1, 0, 4095), 70, 0x0DEF0000, 2, 45);
            AverageJob job = average_job(channel, unit, next_spectrum);
            job.steady = true;
            job.late_bin = 1;
            job.late_by = late;
            unit.probe(job.tag.first_index, 1);
            unit.tap(job);
            const bool settled = unit.settle();
            const Bench::Probe probe = unit.probed();
            const int where = relation(probe.written, probe.reached);
            ++seen[where];

            const bool clean = settled && unit.mismatches() == 0 && unit.missing_records() == 0 &&
                               unit.unjudged() == 0 && unit.bad_reads() == 0;
            const bool this_right = clean && judged_as(unit, channel, false) && has_record(unit, channel, 1605, 0);
            std::printf("  bin 1 late by %d, written %s step 1: step reached %+lld, read %+lld, %d records%s\n", late,
                        relation_names[where], static_cast<long long>(probe.reached - probe.written),
                        static_cast<long long>(probe.read - probe.written), unit.records(), this_right ? "" : "  WRONG");
            right = right && this_right;
        }
        expect(right, "a new sweep behind its writer with bin 1 late: the average matches the model");
        expect(seen[0] > 0 && seen[1] > 0 && seen[2] > 0,
               "bin 1 is written before, in and after the cycle the sweep stands at it");
    }

    // The record port is held not ready from average A on, so A's 64 records
    // fill half the record buffer and the sweep of B pauses with bins still
    // to read. The last average's lines lie one bin beside B's, so a B that
    // reached the peak table would keep them from being declared.
    enum Hold { kUntilThird, kThroughThird, kThroughCut };
    struct HeldPort {
        bool clean = false;
        std::vector<bool> complete;
        uint64_t second_end = 0;
        uint64_t third_first = 0;
        uint64_t second_resolved = 0;
        int abandoned = -1;
        int second_records = 0;
        int last_records = 0;
        int averages = -1;
        bool state = false;
    };
    const auto held_port = [&](Hold hold) {
        const char* names[] = {"until C's first word", "into C's pass", "over C's cut pass into D's"};
        const int channel = 6;
        HeldPort out;
        Bench unit(seed);
        next_index = 990000;
        unit.start_candidate(channel, settings(8, 4, 528, 1, 0, 4095), 90, 0x0FED0000, 0, 46);
        std::mt19937_64 spectra_random(seed + 3000);
        const double mean = std::ldexp(1.0, 36);
        std::vector<AverageJob> jobs;
        std::vector<int> firsts = {20, 26, 27};
        if (hold == kThroughCut) firsts = {20, 26, 20, 27};
        for (int first : firsts) {
            Spectrum s = noise_floor(spectra_random, mean, 16);
            for (int line = first; line < 4080; line += 30) add_line(s, line, mean, 20.0);
            jobs.push_back(average_job(channel, unit, s));
            jobs.back().gap = 25;
        }
        jobs[1].lost = hold != kUntilThird;

        // C is cut below the bin at which B's sweep waits, then voided
        if (hold == kThroughCut) {
            jobs[2].kill_after = 1000;
            jobs[2].lost = true;
        }

        // hold the port over the passes of A and B, and over the rest for an abandonment
        unit.set_ready(0.0);
        unit.tap(jobs[0]);
        unit.tap(jobs[1]);
        out.second_end = unit.cycle();
        if (hold == kUntilThird) unit.set_ready(1.0);
        out.third_first = unit.cycle() + uint64_t(jobs[2].gap);
        for (std::size_t k = 2; k < jobs.size(); ++k) unit.tap(jobs[k]);
        unit.set_ready(1.0);
        const bool settled = unit.settle();

        for (const auto& pulse : unit.judged_log()) {
            if (pulse.channel == channel) out.complete.push_back(pulse.complete);
        }
        if (unit.resolutions().size() >= 2) out.second_resolved = unit.resolutions()[1];
        for (uint64_t index : unit.record_averages()) {
            out.second_records += index == jobs[1].tag.first_index;
            out.last_records += index == jobs.back().tag.first_index;
        }
        out.abandoned = unit.abandoned();
        out.averages = unit.averages(channel);
        out.state = unit.state_matches(channel);
        out.clean = settled && unit.mismatches() == 0 && unit.missing_records() == 0 && unit.unjudged() == 0 &&
                    unit.bad_reads() == 0;
        std::string pulses;
        for (bool complete : out.complete) pulses += complete ? " complete" : " not-complete";
        std::printf("  port held %s: B resolved %lld cycles after its pass ended and %lld after C's first word, "
                    "judged%s, records of B %d and of the last average %d, ABANDONED %d, averages %d\n",
                    names[hold], static_cast<long long>(out.second_resolved - out.second_end),
                    static_cast<long long>(out.second_resolved - out.third_first), pulses.c_str(), out.second_records,
                    out.last_records, out.abandoned, out.averages);
        return out;
    };

    // the release bound with the port ready, from the specification
    const uint64_t release_bound = 245;

    // a sweep held into the next pass but freed before the writes reach it
    if (selected("held-port-short")) {
        const HeldPort o = held_port(kUntilThird);
        expect(o.second_resolved > o.second_end + release_bound,
               "port held until C's first word: B's sweep was still held when C's pass began");
        expect(o.clean && o.state && o.complete == std::vector<bool>{true, true, true} && o.averages == 3,
               "port held until C's first word: A, B and C are judged as the model judges them");
        expect(o.abandoned == 0, "port held until C's first word: ABANDONED reads 0");
    }

    // a held sweep overwritten by the next pass is abandoned
    if (selected("held-port-overwritten")) {
        const HeldPort o = held_port(kThroughThird);
        expect(o.clean && o.state && o.complete == std::vector<bool>{true, false, true} && o.averages == 2,
               "port held for two passes: A and C are judged as the model judges them without B, B is judged not "
               "complete and leaves the peak table");
        expect(o.second_records == 0 && o.last_records > 0 && o.second_resolved > o.third_first,
               "port held for two passes: nothing of the overwritten B reaches the records, C declares its own lines");
        expect(o.abandoned == 1, "port held for two passes: ABANDONED reads 1");
    }

    // A held sweep outlives a pass cut below it, so the average after that
    // one is the third on the tap during the sweep.
    if (selected("held-port-cut-pass")) {
        const HeldPort o = held_port(kThroughCut);
        expect(o.clean && o.state && o.complete == std::vector<bool>{true, false, true} && o.averages == 2,
               "port held over a cut pass: A and D are judged as the model judges them without B, B is judged not "
               "complete, the cut C is dropped without a judgement");
        expect(o.second_records == 0 && o.last_records > 0,
               "port held over a cut pass: nothing of B reaches the records, D declares its own lines");
        expect(o.abandoned == 1, "port held over a cut pass: ABANDONED reads 1");
    }

    // A waits with 64 records on a held port, B repeats A's lines and
    // declares nothing, so C waits for A's record slot. Once the port runs,
    // C is taken from the registered slot test. The events below land in
    // the cycles around that take.
    if (selected("take-cancel")) {
        enum Kind { kNone = -1, kRetune, kStop, kEpoch, kReset };
        const char* names[] = {"retune", "stop", "new fault epoch", "core reset"};
        const char* outcomes[] = {"C is ignored", "C is ignored", "C is stale", "C is cleared"};
        const int channel = 3;
        std::mt19937_64 spectra_random(seed + 5000);
        const double mean = std::ldexp(1.0, 36);
        std::vector<Spectrum> spectra;
        for (int first : {20, 26, 23}) {
            spectra.push_back(noise_floor(spectra_random, mean, 16));
            for (int line = first; line < 4080; line += 30) add_line(spectra.back(), line, mean, 20.0);
        }

        struct Outcome {
            bool clean = false;
            uint64_t take = 0;
            uint64_t last_record = 0;
            int records = -1;
            int complete = 0;
            int averages = -1;
            int tracked = -1;
            int after_records = -1;
            int after_average = -1;
            bool state = false;
        };

        const auto run = [&](int kind, int delta, uint64_t take_at) {
            Outcome out;
            Bench unit(seed);
            next_index = 1300000;
            unit.start_candidate(channel, settings(8, 4, 528, 1, 0, 4095), 110, 0x0FEF0000, 0, 48);
            unit.set_ready(0.0);
            std::vector<AverageJob> jobs;
            for (int k : {0, 0, 1}) {
                jobs.push_back(average_job(channel, unit, spectra[k]));
                jobs.back().gap = 25;
            }
            jobs[2].lost = kind == kReset;
            for (const AverageJob& job : jobs) unit.tap(job);
            unit.idle(50);
            const std::size_t takes = unit.takes().size();
            const std::size_t judged = unit.judged_log().size();
            unit.set_ready(1.0);

            // run to the event's cycle and apply it there
            if (kind != kNone) {
                while (unit.cycle() < take_at + delta) unit.tick();
                if (kind == kRetune) unit.retune(channel);
                if (kind == kStop) unit.stop(channel);
                if (kind == kEpoch) unit.set_epoch(uint8_t(unit.epoch() + 1));
                if (kind == kReset) {
                    unit.reset(3);
                    unit.keep_candidate(channel);
                }
            }
            bool settled = unit.settle();
            unit.idle(50);

            if (unit.takes().size() > takes) out.take = unit.takes()[takes];
            out.records = 0;
            for (std::size_t i = 0; i < unit.record_averages().size(); ++i) {
                if (unit.record_averages()[i] == jobs[0].tag.first_index) out.last_record = unit.record_cycles()[i];
                out.records += unit.record_averages()[i] == jobs[2].tag.first_index;
            }
            for (std::size_t i = judged; i < unit.judged_log().size(); ++i) {
                if (unit.judged_log()[i].channel == channel && unit.judged_log()[i].complete) ++out.complete;
            }
            out.averages = unit.averages(channel);
            out.tracked = unit.tracked(channel);
            out.state = unit.state_matches(channel);

            // one more average, tapped at once, under what is current now
            if (kind != kStop) {
                const std::size_t logged = unit.log().size();
                AverageJob next = average_job(channel, unit, spectra[2]);
                next.gap = 0;
                unit.tap(next);
                settled = unit.settle() && settled;
                out.after_records = static_cast<int>(unit.log().size() - logged);
                if (unit.log().size() > logged) out.after_average = unit.log().back().record.average;
            }
            out.clean = settled && unit.mismatches() == 0 && unit.missing_records() == 0 && unit.unjudged() == 0 &&
                        unit.bad_reads() == 0;
            return out;
        };

        const Outcome reference = run(kNone, 0, 0);
        std::printf("  reference: C taken at cycle %llu, %lld cycles after A's last record, %d records of C, "
                    "averages %d\n",
                    static_cast<unsigned long long>(reference.take),
                    static_cast<long long>(reference.take - reference.last_record), reference.records,
                    reference.averages);
        expect(reference.clean && reference.state && reference.take != 0 && reference.records > 0 &&
                   reference.complete == 1 && reference.averages == 3 && reference.after_records > 0,
               "take-cancel: C waits for A's record slot, is taken and declares its lines as the model does");
        expect(reference.take >= reference.last_record + 2,
               "take-cancel: C is taken no earlier than two cycles after the spur list takes A's last record");

        for (int kind = kRetune; kind <= kReset; ++kind) {
            bool exact = true;
            bool around = true;
            for (int delta = -3; delta <= 3; ++delta) {
                const Outcome o = run(kind, delta, reference.take);
                bool right = o.clean && o.state && o.records == 0 && o.complete == 0;
                if (kind == kRetune) right = right && o.averages == 0 && o.after_records > 0 && o.after_average == 1;
                if (kind == kStop) right = right && o.averages == 2;
                if (kind == kEpoch) right = right && o.averages == 3 && o.tracked == 0 && o.after_records > 0;
                if (kind == kReset) right = right && o.after_records > 0 && o.after_average == 1;
                std::printf("  %s at the take %+d: %d records of C, %d complete, averages %d, tracked %d, "
                            "next average %d records%s\n",
                            names[kind], delta, o.records, o.complete, o.averages, o.tracked, o.after_records,
                            right ? "" : "  WRONG");
                if (delta == 0) exact = right;
                else around = around && right;
            }
            expect(exact, std::string("take-cancel: a ") + names[kind] + " in the cycle of the take: " + outcomes[kind]);
            expect(around, std::string("take-cancel: a ") + names[kind] + " three cycles either side of the take: " +
                               outcomes[kind]);
        }
    }

    // ABANDONED counts held and waiting averages and saturates at 0xFFFF.
    // With the port held, A fills one record slot and B's sweep pauses in
    // the other until C overwrites it, so B counts at its release. From then
    // on no average is taken, and each first word gives up the one before.
    // Lines move by six bins from one average to the next, so that B
    // declares lines of its own and fills its record slot.
    using SpectrumPair = std::vector<Spectrum>;
    const auto saturation_unit = [&](Bench& unit, int channel, SpectrumPair& spectra) {
        next_index = 1200000;
        unit.start_candidate(channel, settings(8, 4, 528, 1, 0, 4095), 100, 0x0FEE0000, 0, 47);
        std::mt19937_64 spectra_random(seed + 4000);
        const double mean = std::ldexp(1.0, 36);
        spectra.clear();
        for (int first : {20, 26}) {
            spectra.push_back(noise_floor(spectra_random, mean, 16));
            for (int line = first; line < 4080; line += 30) add_line(spectra.back(), line, mean, 20.0);
        }
        unit.set_ready(0.0);
    };
    int held_count = 0;
    const auto held_average = [&](Bench& unit, int channel, const SpectrumPair& spectra, bool lost) {
        AverageJob job = average_job(channel, unit, spectra[held_count++ % 2]);
        job.gap = 25;
        job.lost = lost;
        unit.tap(job);
        return job.tag.first_index;
    };

    if (selected("abandoned-saturates")) {
        const int channel = 1;
        Bench unit(seed);
        SpectrumPair spectrum;
        held_count = 0;
        saturation_unit(unit, channel, spectrum);
        const int start = unit.abandoned();

        // count from zero: nothing for A, B at its release, C at D's first word
        std::vector<int> counts;
        for (int k = 0; k < 4; ++k) {
            held_average(unit, channel, spectrum, k != 0);
            counts.push_back(unit.abandoned());
        }
        std::printf("  from zero: %d, then %d %d %d %d after A to D\n", start, counts[0], counts[1], counts[2],
                    counts[3]);
        expect(start == 0 && counts == std::vector<int>{0, 0, 1, 2},
               "ABANDONED counts the overwritten sweep at its release and the average given up at the next first word");

        // load 0xFFFD, then give up five more
        unit.load_abandoned(0xFFFD);
        std::vector<int> near;
        for (int k = 0; k < 4; ++k) {
            held_average(unit, channel, spectrum, true);
            near.push_back(unit.abandoned());
        }
        held_average(unit, channel, spectrum, false);
        const int last = unit.abandoned();
        std::printf("  loaded 0xFFFD: 0x%04X 0x%04X 0x%04X 0x%04X 0x%04X after five more averages\n", near[0], near[1],
                    near[2], near[3], last);
        expect(near == std::vector<int>{0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF} && last == 0xFFFF,
               "ABANDONED reaches 0xFFFF and holds there over three more abandoned averages");

        // the last average is judged once the port runs, and a reset clears the count
        unit.set_ready(1.0);
        const bool settled = unit.settle();
        const bool clean = settled && unit.mismatches() == 0 && unit.missing_records() == 0 && unit.unjudged() == 0 &&
                           unit.bad_reads() == 0;
        const int held = unit.abandoned();
        unit.reset(3);
        std::printf("  port released: 0x%04X, after a reset %d\n", held, unit.abandoned());
        expect(clean && held == 0xFFFF && unit.abandoned() == 0,
               "saturated ABANDONED holds while the last average is judged and a reset clears it");
    }

    // The same from zero without the load, about 65,540 passes
    if (named("abandoned-saturates-full")) {
        const int channel = 1;
        Bench unit(seed);
        SpectrumPair spectrum;
        held_count = 0;
        saturation_unit(unit, channel, spectrum);
        held_average(unit, channel, spectrum, false);
        int passes = 1;
        bool steady = true;
        int previous = unit.abandoned();
        while (unit.abandoned() < 0xFFFF && passes < 70000) {
            const uint64_t index = held_average(unit, channel, spectrum, true);
            ++passes;
            const int count = unit.abandoned();
            if (passes > 3 && count != previous + 1) steady = false;
            previous = count;
            if (passes > 3) unit.forget(index - 4096);
            if (passes % 4096 == 0) {
                std::printf("  %d passes, %llu cycles, ABANDONED 0x%04X\n", passes,
                            static_cast<unsigned long long>(unit.cycle()), count);
                std::fflush(stdout);
            }
        }
        const int reached = passes;
        for (int k = 0; k < 3; ++k) held_average(unit, channel, spectrum, true);
        std::printf("  0xFFFF after %d passes and %llu cycles, 0x%04X after three more\n", reached,
                    static_cast<unsigned long long>(unit.cycle()), unit.abandoned());
        expect(steady && unit.abandoned() == 0xFFFF,
               "ABANDONED counts one a pass from zero to 0xFFFF and holds there");
    }

    if (list) return 0;
    for (const std::string& name : only) expect(offered.count(name) != 0, "a case named " + name);

    std::printf("disc: %d detections and %d records compared, %d averages judged\n", bench.detections_checked(),
                bench.records_total(), bench.judged());
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
