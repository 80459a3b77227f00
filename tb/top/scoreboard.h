// Model comparison for the top-level testbench
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <string>
#include <tuple>
#include <vector>

#include "front_end.h"
#include "sram_model.h"
#include "ssa_model.h"

namespace ssa::tb {

struct RtlSample {
    uint64_t index = 0;
    int32_t phase = 0;
    bool error = false;
    bool locked = false;
};

struct TapTag {
    int channel = 0;
    uint8_t tuning = 0;
    uint8_t epoch = 0;
    uint64_t first_index = 0;
    uint32_t saturated = 0;
    uint32_t errors = 0;
};

// the SRAM buffer of an average that completed or was voided
struct BufferRecord {
    int channel = 0;
    int buffer = -1;            // -1 when no pass of the average wrote
    bool done = false;
    uint8_t tuning = 0;
    uint64_t first_index = 0;
    double time = 0;
    bool traces_equal = false;
    std::vector<uint64_t> left_max;   // max-hold trace left in the buffer by a voided average
};

// a model frame's power spectrum, kept for a restart after an SRAM test
struct RecentFrame {
    model::FrameTag tag;
    std::vector<uint64_t> power;
    double time = 0;        // ps, when its last input sample was presented
};

// what the back end did with frames in one clk_core cycle, one bit per channel
struct FrameFlow {
    uint8_t sends = 0;          // mailbox_send
    uint8_t ready = 0;          // mailbox_ready
    uint8_t reads = 0;          // ring_read_enable
    uint8_t releases = 0;       // ring_release
    bool bin_taken = false;     // bin_valid and bin_ready
    bool fault = false;
    bool reset = false;         // rst_core
};

enum LossState : uint8_t { kInChannel, kWaiting, kInFft, kAtUnit, kInPass, kPassEnded, kOpen };

// what a lost clock or a core reset did to the frames and averages in flight
struct LossRecord {
    using Key = std::tuple<int, uint8_t, uint64_t>;
    uint64_t edge = 0;          // clk_core edge at which fault or rst_core was first seen
    bool core_reset = false;
    int frames_in_channel = 0;  // made by the model, not yet complete in the ring
    int frames_waiting = 0;     // complete in the ring, unread
    int frames_in_fft = 0;      // being read or inside the FFT
    int frames_at_unit = 0;     // first bin taken, not yet decided
    uint8_t unit_open = 0;      // channels with an average open or in its final pass at the averaging unit
    uint8_t undecided = 0;      // channels with a frame whose decision is not yet known
    std::array<uint8_t, 8> states{};    // where each channel's frames were, one bit per LossState
    std::vector<std::pair<Key, std::string>> dropped;
    std::vector<Key> kept;      // final pass ended before the edge, completion still to come
};

// an average that the model completed
struct ExpectedAverage {
    model::Average average;
    double time = 0;        // ps, when its last input sample was presented
    bool matched = false;
};

class Scoreboard {
public:
    using Report = std::function<void(bool good, const std::string& what)>;
    using Note = std::function<void(const std::string& what)>;

    Scoreboard(const FrontEnd& front, Report report, Note note);
    void set_sram(const SramModel* sram) { sram_ = sram; }

    // sample side, in the order of clk_sample edges
    void sample_reset();
    void sample_released();
    void rtl_sample(const RtlSample& sample, double time);
    void train_again() { train_again_ = true; }
    void retune(int channel, const model::RetuneSettings& settings, uint8_t epoch, int averages, double time);

    // core side, in the order of clk_core edges
    void tap(int bin, uint64_t sum, bool first, bool last, const TapTag& tag);
    void average_done(int channel, double time);
    void average_void(int channel, double time);
    void sram_write(uint32_t address, uint64_t data, double time);
    void flush(double time);

    // queries
    const ExpectedAverage* find(int channel, uint8_t tuning, uint64_t first_index) const;
    int completed(int channel) const { return completed_[channel]; }
    int voided(int channel) const { return voided_[channel]; }
    int matched(int channel) const { return matched_[channel]; }
    uint64_t slot_of(uint64_t index) const { return uint64_t(int64_t(index) + offset_); }
    std::optional<uint64_t> first_sample(int channel) const;
    uint8_t tuning(int channel) const { return channels_[channel].settings.tuning; }
    uint64_t samples_compared() const { return samples_compared_; }
    uint64_t sample_mismatches() const { return sample_mismatches_; }
    uint64_t errors_flagged() const { return errors_flagged_; }
    uint64_t bins_compared() const { return bins_compared_; }
    int averages_compared() const { return averages_compared_; }
    int average_traces_compared() const { return average_traces_; }
    int max_traces_compared() const { return max_traces_; }
    const std::vector<BufferRecord>& buffer_records() const { return buffer_records_; }
    int pass_buffer(int channel) const { return passes_[channel].buffer; }
    int pass_words(int channel) const { return passes_[channel].distinct; }
    bool pass_open(int channel) const { return passes_[channel].buffer >= 0 && !passes_[channel].consumed; }
    double pass_start(int channel) const { return passes_[channel].start; }

    // completions seen before the last write of their final pass landed
    int early_completions() const { return early_completions_; }
    double latest_landing() const { return latest_landing_; }
    uint64_t spare_writes() const { return spare_writes_; }
    int stale_completions() const { return stale_completions_; }
    double longest_delay() const { return longest_delay_; }
    void set_epoch(uint8_t epoch) { epoch_ = epoch; }

    // Retunes from now on come from the scheduler, and their first K complete
    // averages go through the model's discrimination.
    void set_search(bool on, const model::DiscriminationSettings& settings) {
        search_ = on;
        search_settings_ = settings;
    }
    const std::vector<model::SpurRecord>& records() const { return records_; }

    // Every model average that completed before the cut must have been seen,
    // unless a retune, a lost clock or a core reset dropped it. The planted
    // time_excuse judges losses as the fifth release did instead: nothing is
    // dropped by rule, and an average completed up to margin before a fault
    // is excused.
    int missing(double before, const std::vector<double>& faults = {}, double margin = 0) const;

    // lost clocks and core resets, in order, and the averages they dropped
    // that the RTL completed all the same
    const std::vector<LossRecord>& losses() const { return losses_; }
    int completed_after_drop() const { return completed_after_drop_; }
    uint64_t edge() const { return edge_; }
    uint64_t last_pass_landing(int channel) const { return landings_[channel]; }
    uint64_t pass_start_edge(int channel) const { return passes_[channel].start_edge; }
    // writes landed on consecutive edges from the first write of the pass on
    int pass_first_run(int channel) const { return passes_[channel].first_run; }

    // frame flow, once per clk_sample and clk_core edge
    void ring_counts(const uint8_t (&complete)[8], double time);
    void frame_flow(const FrameFlow& flow);

    // SRAM test. Writes while it runs are no averaging pass. Its start voids
    // the averages in progress and the frames that reach the averaging unit
    // while it runs are dropped, so the channel's next average starts with
    // the frame from first_index. Model averages of the channel completed
    // from since on that the RTL has not completed are dropped with them.
    void set_sram_test(bool running) {
        sram_test_ = running;
        if (running) pass_.active = false;
    }
    void restart_average(int channel, uint64_t first_index, double since);
    int dropped_by_test() const { return dropped_by_test_; }
    const std::deque<RecentFrame>& recent_frames(int channel) const { return channels_[channel].recent; }

private:
    struct Entry {
        bool is_retune = false;
        RtlSample sample;
        int channel = 0;
        model::RetuneSettings settings;
        uint8_t epoch = 0;
        int averages = 1;
        double time = 0;
    };

    struct ChannelModel {
        bool pending = false;
        bool active = false;
        model::RetuneSettings settings;
        uint8_t epoch = 0;
        int averages = 1;
        std::unique_ptr<model::Channel> channel;
        model::Framer framer;
        model::Averager averager;
        std::optional<uint64_t> first_sample;
        uint64_t outputs = 0;
        uint64_t frames = 0;
        model::Discriminator discriminator;
        int judged_left = 0;
        std::deque<RecentFrame> recent;
    };

    struct TapBuffer {
        bool open = false;
        bool complete = false;
        TapTag tag;
        std::vector<uint64_t> sums;
        int next_bin = 0;
        int order_errors = 0;
    };

    // writes of the newest averaging pass of a channel, which starts with
    // the average word of bin 0
    struct PassLog {
        int buffer = -1;
        int distinct = 0;
        int foreign = 0;
        bool consumed = false;
        double start = 0;
        uint64_t start_edge = 0;
        uint64_t run_edge = 0;
        int first_run = 0;
        bool run_ended = false;
        std::vector<uint8_t> seen;
    };

    // a completion whose final pass still has writes in flight
    struct Deferred {
        bool active = false;
        std::tuple<int, uint8_t, uint64_t> key;
        TapTag tag;
        double time = 0;
    };

    using Key = std::tuple<int, uint8_t, uint64_t>;

    // a model frame on its way through the ring, the FFT and the averaging unit
    struct FlowFrame {
        int channel = 0;
        uint8_t tuning = 0;
        uint8_t epoch = 0;
        uint64_t first_index = 0;
        bool errors = false;
        int averages = 1;
        int decimation = 0;
        int delivery = 0;       // retunes delivered to the channel up to its own
        bool keyed = false;     // part of a model average
        Key key;
        double made = 0;
    };

    // a retune accepted by the control block, within these clk_core edges
    struct Accept {
        uint64_t first = 0;
        uint64_t last = 0;
    };

    struct FlowChannel {
        std::deque<FlowFrame> made;
        std::deque<FlowFrame> written;
        std::vector<double> deliveries;
        std::vector<Accept> accepts;
        uint64_t last_send = 0;
        uint8_t ring_count = 0;
        bool ring_seen = false;
        bool reading = false;
        Key open_key;

        // the averaging unit's average in progress
        bool open = false;
        uint8_t tuning = 0;
        uint8_t epoch = 0;
        int frames = 0;
        int averages = 1;
        Key key;
    };

    // a frame whose tuning the back end compared at the edge given
    struct Decision {
        FlowFrame frame;
        uint64_t edge = 0;
        bool read = false;      // for the reader, whether it read the frame
    };

    // the averaging unit's newest pass of a frame it summed
    struct PassFrame {
        bool active = false;
        bool final = false;     // the frame completes its average
        bool landed = false;    // its last max-hold write is in the SRAM
        int channel = 0;
        uint64_t end_edge = 0;
        Key key;
    };

    void process(const Entry& entry);
    void lose(uint64_t edge);
    void settle_pass(bool core_reset);
    void flow_reset(bool sample_side);
    void frame_written(int channel, double time);
    FlowFrame* next_written(int channel);
    int superseded(const FlowFrame& frame, uint64_t edge, const char* what);
    bool accepts_known(int channel, uint64_t edge) const;
    void check_reader(const Decision& check);
    void decide(const FlowFrame& frame, uint64_t edge);
    void drop(const FlowFrame& frame, const std::string& why);
    void drop(const Key& key, const std::string& why);
    void flow_fail(const std::string& what);
    void rekey(int channel, uint64_t first_index);
    bool try_map();
    void compare(const TapBuffer& buffer, int channel, double time);
    bool compare_sram(const ExpectedAverage& x, int channel, const TapTag& tag, double time);
    void finish_deferred(int channel, double time);

    const FrontEnd& front_;
    Report report_;
    Note note_;

    // receive path
    bool segment_open_ = false;
    bool mapped_ = false;
    int64_t offset_ = 0;
    std::vector<Entry> waiting_;
    model::Receiver receiver_;
    uint64_t expected_index_ = 0;
    bool rtl_locked_seen_ = false;
    bool train_again_ = false;
    bool restarted_ = false;
    uint64_t samples_compared_ = 0;
    uint64_t sample_mismatches_ = 0;
    uint64_t errors_flagged_ = 0;

    std::array<ChannelModel, 8> channels_;
    std::map<std::tuple<int, uint8_t, uint64_t>, ExpectedAverage> expected_;

    // core side
    TapBuffer tap_;
    uint8_t epoch_ = 0;
    std::array<int, 8> completed_{};
    std::array<int, 8> voided_{};
    std::array<int, 8> matched_{};
    bool search_ = false;
    model::DiscriminationSettings search_settings_;
    std::vector<model::SpurRecord> records_;
    uint64_t bins_compared_ = 0;
    int averages_compared_ = 0;
    int stale_completions_ = 0;
    double longest_delay_ = 0;

    // SRAM side
    const SramModel* sram_ = nullptr;
    std::array<PassLog, 8> passes_;
    std::array<Deferred, 8> deferred_;
    int early_completions_ = 0;
    double latest_landing_ = 0;
    std::vector<BufferRecord> buffer_records_;
    int average_traces_ = 0;
    int max_traces_ = 0;
    uint64_t spare_writes_ = 0;
    // frame flow
    std::array<FlowChannel, 8> flow_;
    std::deque<FlowFrame> fft_;
    std::deque<Decision> decisions_;
    std::deque<Decision> reader_checks_;
    uint64_t edge_ = 0;
    uint64_t segment_edge_ = 0;
    bool flow_down_ = false;
    uint64_t bins_ = 0;
    uint8_t ready_before_ = 0;
    uint8_t ready_last_ = 0;
    uint8_t sends_last_ = 0;
    std::map<Key, std::string> dropped_;
    std::map<int, std::pair<double, double>> ring_latency_;
    int flow_failures_ = 0;
    int frames_cut_ = 0;
    int accepts_ranged_ = 0;
    int late_joins_ = 0;
    bool sram_test_ = false;
    int dropped_by_test_ = 0;

    // lost clocks and core resets
    PassFrame pass_;
    std::vector<LossRecord> losses_;
    std::map<Key, size_t> kept_;
    std::array<uint64_t, 8> landings_{};
    bool in_reset_ = false;
    bool pass_pending_ = false;
    int completed_after_drop_ = 0;
};

// SRAM word address of one bin of a trace
inline uint32_t trace_address(int channel, int buffer, int trace, int bin) {
    return uint32_t(channel) << 15 | uint32_t(buffer) << 13 | uint32_t(trace) << 12 | uint32_t(bin);
}

}  // namespace ssa::tb
