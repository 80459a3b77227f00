// Top-level search cases

#include <set>

#include "bench.h"

namespace ssa::tb::top {

namespace {

using Root = Vssa_top___024root;

constexpr int kListRecords = 512;
constexpr int kCandidates = 32;
constexpr uint32_t kSearchLow = 410;
constexpr uint32_t kSearchHigh = 3685;
constexpr uint32_t kWindow = 8;
constexpr uint32_t kGuard = 4;
constexpr uint32_t kThreshold = 528;

// receiver training steps, as STATUS bits 3:1 give them
enum Training { kLoad = 0, kFrameSearch = 1, kSlipSearch = 2, kScan = 3, kCentring = 4, kTracking = 5 };

template <typename Wide>
uint64_t bits(const Wide& w, int low, int width) {
    uint64_t v = 0;
    for (int b = 0; b < width; ++b) {
        const int n = low + b;
        v |= uint64_t((w[n / 32] >> (n % 32)) & 1) << b;
    }
    return v;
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

uint64_t retune_word(const Root* r, int channel) {
    switch (channel) {
        case 0: return r->ssa_top__DOT__g_channel__BRA__0__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__0__KET____DOT__retune : ~0ull;
        case 1: return r->ssa_top__DOT__g_channel__BRA__1__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__1__KET____DOT__retune : ~0ull;
        case 2: return r->ssa_top__DOT__g_channel__BRA__2__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__2__KET____DOT__retune : ~0ull;
        case 3: return r->ssa_top__DOT__g_channel__BRA__3__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__3__KET____DOT__retune : ~0ull;
        case 4: return r->ssa_top__DOT__g_channel__BRA__4__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__4__KET____DOT__retune : ~0ull;
        case 5: return r->ssa_top__DOT__g_channel__BRA__5__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__5__KET____DOT__retune : ~0ull;
        case 6: return r->ssa_top__DOT__g_channel__BRA__6__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__6__KET____DOT__retune : ~0ull;
        default: return r->ssa_top__DOT__g_channel__BRA__7__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__7__KET____DOT__retune : ~0ull;
    }
}

double candidate_frequency(int k) {
    // stay clear of the strong tone near 2.24 MHz, which would overload
    const double f = 0.6e6 + 0.35e6 * k;
    return f < 1.7e6 ? f : f + 1.4e6;
}

struct ListRecord {
    model::SpurRecord record;
    int candidate = 0;
    uint64_t cycle = 0;
};

std::array<uint32_t, 8> record_words(const ListRecord& r) {
    const model::SpurRecord& m = r.record;
    return {uint32_t(m.channel) | uint32_t(m.decimation) << 4 | uint32_t(m.tuning) << 8 | uint32_t(m.bin) << 16,
            m.offset,
            uint32_t(m.peak),
            uint32_t(m.floor),
            uint32_t(m.peak >> 32) | uint32_t(m.floor >> 32) << 4 | uint32_t(m.average) << 16,
            uint32_t(m.first_index),
            uint32_t(m.first_index >> 32),
            uint32_t(r.candidate)};
}

// one access forced onto the register bus, and what the scheduler made of it
struct Forced {
    uint64_t place = 0;       // cycle at which it is placed
    uint32_t address = 0;
    bool write = false;
    uint32_t data = 0;
    std::function<void(Forced&)> done;
    uint64_t placed = 0;
    uint64_t arrival = 0;     // first cycle the scheduler sees it
    uint64_t ready = 0;       // cycle of the scheduler's ready
    uint32_t value = 0;
    bool error = false;
};

// a read of candidate word 2 aimed at the cycle of a result write
struct Aim {
    int channel = 0;
    int entry = 0;
    int offset = 0;           // wanted arrival less the result write
    uint64_t arrival = 0;
    uint32_t value = 0;
    bool answered = false;
    uint64_t write = 0;       // result write cycle, once seen
    bool dropped = false;     // its candidate was dropped by a stop
};

// a judgement as released, with the tap stream of its average
struct Release {
    uint64_t cycle = 0;
    int channel = 0;
    int candidate = -1;
    uint8_t tuning = 0;
    bool complete = false;
    bool counted = false;     // by the model
    size_t records = 0;       // released by the model
    uint64_t tap_start = 0;
    uint64_t tap_end = 0;
};

// a stop aimed at the release of a candidate's last judgement, and the
// search run again inside a later average's sweep
struct StopRound {
    int wanted = 0;           // stop edge less the release
    bool planned = false;
    int channel = -1;
    int entry = -1;
    uint8_t tuning = 0;
    uint64_t predicted = 0;   // release edge
    uint64_t decode = 0;      // the scheduler's ready for the stop
    bool write_error = false;
    bool seen = false;
    Release release;
    uint32_t progress_before = 0, count_before = 0;
    uint32_t control = 0, word2 = 0, progress = 0, count = 0;
    bool reads_good = false;
    size_t model_list = 0;
    int sweep_channel = -1;   // the average in its sweep at the RUN
    uint8_t sweep_tuning = 0;
    uint64_t run_decode = 0;

    uint64_t stop_edge() const { return decode + 2; }
    int offset() const { return int(int64_t(stop_edge()) - int64_t(release.cycle)); }
};

// The model of the discrimination unit's channel state and the spur list,
// moved on by the events that the monitor sees, cycle by cycle.
class SearchModel {
public:
    SearchModel(Bench& bench, const model::DiscriminationSettings& settings) : bench_(bench), settings_(settings) {}

    struct Channel {
        bool active = false;
        int candidate = -1;
        model::RetuneSettings tuning;
        model::Discriminator discriminator;
        int counted = 0;
        int repeats = 1;
        bool waiting = false;
        bool found = false;
        std::deque<std::tuple<uint8_t, uint64_t>> completed;
    };

    struct Result {
        int candidate = 0;
        int channel = 0;
        bool found = false;
        bool overloaded = false;
        uint64_t cycle = 0;
    };

    // the average of the newest judgement and what the model made of it
    struct Judged {
        int channel = 0;
        int candidate = -1;
        uint8_t tuning = 0;
        uint64_t first_index = 0;
        bool counted = false;
        size_t records = 0;
    };

    void take(int channel, const model::RetuneSettings& tuning, int candidate, uint64_t cycle) {
        Channel& c = channels_[channel];
        c.active = candidate >= 0 && running_;
        c.candidate = candidate;
        c.tuning = tuning;
        c.discriminator.reset(settings_, tuning, channel);
        c.counted = 0;
        c.repeats = settings_.repeats;
        c.waiting = false;
        c.found = false;
        c.completed.clear();
        if (c.active) held_[candidate] = channel;
        takes_.push_back({candidate, channel, false, false, cycle});
    }

    void completed(int channel, uint8_t tuning, uint64_t first_index) {
        channels_[channel].completed.emplace_back(tuning, first_index);
    }

    // a judgement of the channel's oldest completed average, returns whether
    // the model counts it
    bool judge(int channel, uint64_t cycle, bool* known) {
        Channel& c = channels_[channel];
        *known = !c.completed.empty();
        judged_ = Judged{};
        judged_.channel = channel;
        if (c.completed.empty()) return false;
        const auto [tuning, first] = c.completed.front();
        c.completed.pop_front();
        judged_.candidate = c.active ? c.candidate : -1;
        judged_.tuning = tuning;
        judged_.first_index = first;
        if (!c.active || tuning != c.tuning.tuning || c.counted >= c.repeats) return false;
        const ssa::tb::ExpectedAverage* x = bench_.scoreboard().find(channel, tuning, first);
        if (!x) {
            bench_.check(false, text("search model: channel %d average of tuning %u from index %llu has no model "
                                     "average",
                                     channel, unsigned(tuning), (unsigned long long)first));
            return false;
        }
        model::Discriminator trial = c.discriminator;
        std::vector<model::SpurRecord> records = trial.push(x->average);
        const int room = kListRecords - int(list_.size()) - int(queue_.size()) - (planted("search_refuse") ? 1 : 0);
        if (int(records.size()) > room) {
            c.waiting = true;
            ++refusals_;
            bench_.say("search model: channel %d average from index %llu refused, %zu records for %d places",
                       channel, (unsigned long long)first, records.size(), room);
            return false;
        }
        c.discriminator = trial;
        c.waiting = false;
        ++c.counted;
        if (!records.empty()) c.found = true;
        for (auto& m : records) {
            ListRecord r;
            r.record = m;
            r.candidate = c.candidate;
            queue_.push_back(r);
        }
        released_ += int(records.size());
        judged_.counted = true;
        judged_.records = records.size();
        if (c.counted == c.repeats) {
            results_.push_back({c.candidate, channel, c.found, c.discriminator.overloaded(), cycle});
            held_.erase(c.candidate);
            c.active = false;
        }
        return true;
    }

    // the spur list takes a record, after a clear of the same cycle
    void accept(uint64_t cycle) {
        if (queue_.empty()) {
            ++unexpected_;
            return;
        }
        ListRecord r = queue_.front();
        queue_.pop_front();
        r.cycle = cycle;
        if (planted("search_record") && list_.size() == 5) r.record.bin ^= 1;
        list_.push_back(r);
    }

    void clear() { list_.clear(); }

    // Take no entry from the decode of a stop, and drop every candidate in
    // progress at its stop edge, two edges later. A judgement released before
    // that edge still counts. A dropped entry stays unvisited, and later
    // averages of its channel count for nothing.
    void stop(uint64_t edge) {
        running_ = false;
        stop_edge_ = edge;
    }

    void run() {
        running_ = true;
        stop_edge_ = 0;
    }

    void edge(uint64_t cycle) {
        if (!stop_edge_ || cycle < stop_edge_) return;
        stop_edge_ = 0;
        for (auto& c : channels_) {
            if (c.active) dropped_.push_back(c.candidate);
            c.active = false;
            c.waiting = false;
        }
        held_.clear();
    }

    void set_repeats(int repeats) { settings_.repeats = repeats; }

    bool running() const { return running_; }
    const Judged& last_judged() const { return judged_; }
    const std::vector<int>& dropped() const { return dropped_; }
    int room() const { return kListRecords - int(list_.size()) - int(queue_.size()); }
    const std::vector<ListRecord>& list() const { return list_; }
    size_t queued() const { return queue_.size(); }
    int refusals() const { return refusals_; }
    int released() const { return released_; }
    int unexpected() const { return unexpected_; }
    const Channel& channel(int c) const { return channels_[c]; }
    const std::vector<Result>& results() const { return results_; }
    const std::vector<Result>& takes() const { return takes_; }
    const std::map<int, int>& held() const { return held_; }
    int waiting() const {
        int n = 0;
        for (const auto& c : channels_) n += c.active && c.waiting;
        return n;
    }
    int active() const {
        int n = 0;
        for (const auto& c : channels_) n += c.active;
        return n;
    }

private:
    Bench& bench_;
    model::DiscriminationSettings settings_;
    bool running_ = false;
    uint64_t stop_edge_ = 0;
    Judged judged_;
    std::array<Channel, 8> channels_;
    std::deque<ListRecord> queue_;
    std::vector<ListRecord> list_;
    std::vector<Result> results_;
    std::vector<Result> takes_;
    std::map<int, int> held_;
    std::vector<int> dropped_;
    int refusals_ = 0;
    int released_ = 0;
    int unexpected_ = 0;
};

// Everything that is watched in every time slot: the receiver's training,
// retunes, completions, judgements, the spur list's record port, the
// scheduler's bus port and its result writes, and the accesses forced onto
// the register bus.
class Monitor {
public:
    Monitor(Bench& bench, SearchModel& model) : bench_(bench), model_(model) {}

    void step();

    // training
    bool garble = !planted("search_no_garble");
    int frame_retries_wanted = planted("search_long_drop") ? 9 : 2;
    int training_state = -1;
    int frame_searches = 0;
    int slip_searches = 0;
    int frame_moves_first_search = 0;
    int data_moves_first_slip = 0;
    bool frame_released = false;
    bool lane_released = false;
    double frame_dropped_at = -1, frame_restored_at = -1;
    double lane_inverted_at = -1, lane_restored_at = -1;

    // scheduler
    uint64_t cycle = 0;
    bool quiet = false;
    std::deque<Forced> plans;
    std::vector<uint64_t> accepts;
    std::vector<uint64_t> clears;
    std::vector<std::pair<uint64_t, uint32_t>> controls;   // SEARCH_CONTROL writes: cycle, value
    std::vector<std::pair<uint64_t, int>> writes;   // result writes: cycle, entry
    std::vector<std::tuple<uint64_t, int, bool>> judgements;   // cycle, channel, complete
    std::vector<std::tuple<uint64_t, int, uint8_t>> completions;   // cycle, channel, tuning
    std::vector<uint64_t> judged_mismatch;
    int judged_complete = 0;
    int judged_refused = 0;
    std::map<uint32_t, int> candidates;   // offset word to entry

    // aimed reads of word 2 around result writes
    bool aiming = false;
    std::vector<int> offsets;
    size_t next_offset = 0;
    int lead = -1;                // placement to arrival
    int result_delay = -1;        // tap_last to result write, measured
    int aim_shift = planted("search_aim") ? 40 : 0;
    std::vector<Aim> aims;
    std::array<uint64_t, 8> last_tap_end{};
    std::array<uint64_t, 8> last_tap_start{};
    std::array<bool, 8> tap_end_fresh{};
    std::array<uint8_t, 8> last_tap_tuning{};

    // releases, the tap stream in progress, and a stop aimed at a release
    std::vector<Release> releases;
    bool tap_open = false;
    uint64_t tap_open_cycle = 0;
    int tap_open_channel = -1;
    uint8_t tap_open_tuning = 0;
    uint64_t frames_read = 0;     // frames the FFT read to their end
    uint64_t last_read_cycle = 0;
    int last_read_channel = -1;
    std::array<uint64_t, 8> channel_reads{};
    int release_delay = -1;       // tap_last to judged_valid
    int write_delay = -1;         // placement to the scheduler's ready
    StopRound* stop_round = nullptr;

    bool forced_busy() const { return active_.has_value() || !plans.empty(); }

private:
    void sample_side(const Root* r);
    void core_edge(Root* r);
    void aim_stop(int channel);

    Bench& bench_;
    SearchModel& model_;
    bool core_level_ = true;
    bool sample_level_ = true;
    bool sched_request_ = false;
    uint64_t sched_arrival_ = 0;
    uint32_t sched_address_ = 0;
    bool sched_write_ = false;
    uint32_t sched_data_ = 0;
    std::optional<Forced> active_;
    std::array<bool, 8> retune_level_{};
    uint8_t frames_reading_ = 0;
    int tap_channel_ = -1;
    uint8_t tap_tuning_ = 0;
    uint64_t tap_first_index_ = 0;
};

void Monitor::step() {
    Root* r = bench_.top().rootp;
    for (int c = 0; c < 8; ++c) {
        const uint64_t word = retune_word(r, c);
        const bool valid = word != ~0ull;
        if (valid && !retune_level_[c]) {
            model::RetuneSettings s;
            s.tuning = uint8_t(word >> 40);
            s.offset = uint32_t(word >> 8);
            s.decimation = int(word >> 5) & 7;
            s.gain = int(word >> 1) & 15;
            s.overlap = word & 1;
            auto found = candidates.find(s.offset);
            const int entry = found == candidates.end() ? -1 : found->second;
            model_.take(c, s, entry, cycle);
        }
        retune_level_[c] = valid;
    }
    const bool sample = r->ssa_top__DOT__clk_sample;
    if (sample && !sample_level_) sample_side(r);
    sample_level_ = sample;
    const bool core = r->ssa_top__DOT__clk_core;
    if (core && !core_level_) core_edge(r);
    core_level_ = core;

    // A forced request shows at the scheduler in the time slot after it is
    // placed, which is still in the cycle of its placement, so arrivals are
    // looked for in every slot.
    const uint64_t request = r->ssa_top__DOT__u_sched__DOT__bus_request;
    const bool requested = r->ssa_top__DOT__u_sched__DOT__bus_select && (request & 3) != 0;
    if (requested && !sched_request_) {
        sched_arrival_ = cycle;
        sched_address_ = uint32_t(request >> 34) & 0xFFFFFF;
        sched_write_ = (request & 2) != 0;
        sched_data_ = uint32_t(request >> 2);
        if (active_ && !active_->arrival) active_->arrival = cycle;
    }
    sched_request_ = requested;
}

// Hold the frame lane low from the first frame search until the frame lane
// starts its move for the wanted retry, and invert data lane 0 from the
// first slip search until the data lanes start their move for a retry. The
// frame search then runs out twice and the slip search once, and each finds
// its answer on the next round.
void Monitor::sample_side(const Root* r) {
    if (r->ssa_top__DOT__rst_sample) return;
    const int state = r->ssa_top__DOT__u_receiver__DOT__receiver__DOT__state;
    const uint8_t moves = r->ssa_top__DOT__delay_move;
    if (state != training_state) {
        if (state == kFrameSearch) ++frame_searches;
        if (state == kSlipSearch) ++slip_searches;
        training_state = state;
    }
    if (!garble) return;
    if (frame_searches == 1 && slip_searches == 0) {
        if (moves & 0x10) ++frame_moves_first_search;
        if (!bench_.front().frame_dropped() && !frame_released) {
            bench_.front().drop_frame(true);
            frame_dropped_at = bench_.now();
        }
    }
    if (frame_searches >= 1 && !frame_released &&
        (frame_moves_first_search > 16 * (frame_retries_wanted - 1) || frame_searches > 1 || slip_searches > 0)) {
        bench_.front().drop_frame(false);
        frame_released = true;
        frame_restored_at = bench_.now();
    }
    if (slip_searches == 1 && frame_searches == 1 && state == kSlipSearch) {
        if (moves & 0x1) ++data_moves_first_slip;
        if (!lane_released && !(bench_.front().inverted_lanes() & 1)) {
            bench_.front().invert_lane(0, true);
            lane_inverted_at = bench_.now();
        }
        if (!lane_released && data_moves_first_slip > 0) {
            bench_.front().invert_lane(0, false);
            lane_released = true;
            lane_restored_at = bench_.now();
        }
    }
}

void Monitor::core_edge(Root* r) {
    ++cycle;
    model_.edge(cycle);

    // completed averages and the tag of the tap stream before them
    if (r->ssa_top__DOT__tap_valid && r->ssa_top__DOT__tap_first) {
        const auto& w = r->ssa_top__DOT__tap_tag;
        tap_first_index_ = bits(w, 26, 48);
        tap_tuning_ = uint8_t(bits(w, 74, 8));
        tap_channel_ = int(bits(w, 82, 3));
        tap_open = true;
        tap_open_cycle = cycle;
        tap_open_channel = tap_channel_;
        tap_open_tuning = tap_tuning_;
    }
    if (r->ssa_top__DOT__tap_valid && r->ssa_top__DOT__tap_last && tap_channel_ >= 0) {
        last_tap_end[tap_channel_] = cycle;
        last_tap_start[tap_channel_] = tap_open_cycle;
        last_tap_tuning[tap_channel_] = tap_tuning_;
        tap_end_fresh[tap_channel_] = true;
        tap_open = false;
        aim_stop(tap_channel_);
    }
    // Count a frame as read when its ring releases it after read enables, not
    // when the reader drops a frame of an old tuning unread.
    const uint8_t released = r->ssa_top__DOT__ring_release & (frames_reading_ | r->ssa_top__DOT__ring_read_enable);
    frames_reading_ |= r->ssa_top__DOT__ring_read_enable;
    if (released) {
        ++frames_read;
        last_read_cycle = cycle;
        last_read_channel = __builtin_ctz(released);
        ++channel_reads[size_t(last_read_channel)];
    }
    frames_reading_ &= uint8_t(~r->ssa_top__DOT__ring_release);

    if (r->ssa_top__DOT__average_done && r->ssa_top__DOT__average_channel == tap_channel_) {
        model_.completed(tap_channel_, tap_tuning_, tap_first_index_);
        completions.emplace_back(cycle, tap_channel_, tap_tuning_);
    }

    // the scheduler's ready
    const uint64_t response = r->ssa_top__DOT__u_sched__DOT__bus_response;
    const bool sched_ready = (response & 2) != 0;

    // a clear of this cycle comes before a record taken in it
    const bool clearing = sched_ready && !(response & 1) && sched_write_ &&
                          sched_address_ == kSchedulerBase + kSpurClear && sched_data_ == 1;
    const bool late_clear = planted("search_clear");
    if (clearing) {
        clears.push_back(cycle);
        if (!late_clear) model_.clear();
    }
    if (r->ssa_top__DOT__record_valid && r->ssa_top__DOT__record_ready) {
        accepts.push_back(cycle);
        model_.accept(cycle);
    }
    if (clearing && late_clear) model_.clear();

    // A SEARCH_CONTROL write lands at the edge of its ready, and the
    // scheduler takes a judgement seen in that cycle at the next edge, so
    // the write comes first.
    const bool controlling = sched_ready && !(response & 1) && sched_write_ &&
                             sched_address_ == kSchedulerBase + kSearchControl;
    if (controlling) {
        controls.emplace_back(cycle, sched_data_);
        if (sched_data_ & 1) model_.run();
        else if (model_.running()) model_.stop(cycle + 2);
        for (Aim& a : aims) a.dropped |= !(sched_data_ & 1) && !a.write;
    }

    // judgements against the model's
    if (r->ssa_top__DOT__judged_valid) {
        const int channel = r->ssa_top__DOT__judged_channel;
        bool known = false;
        const bool counted = model_.judge(channel, cycle, &known);
        const bool complete = r->ssa_top__DOT__judged_complete;
        if (complete) ++judged_complete;
        else ++judged_refused;
        judgements.emplace_back(cycle, channel, complete);
        const SearchModel::Judged& j = model_.last_judged();
        Release release;
        release.cycle = cycle;
        release.channel = channel;
        release.candidate = j.candidate;
        release.tuning = j.tuning;
        release.complete = complete;
        release.counted = counted;
        release.records = j.records;
        release.tap_start = last_tap_start[channel];
        release.tap_end = last_tap_end[channel];
        releases.push_back(release);
        if (stop_round && stop_round->planned && !stop_round->seen && channel == stop_round->channel &&
            j.tuning == stop_round->tuning) {
            stop_round->seen = true;
            stop_round->release = release;
        }
        if (complete != counted) {
            judged_mismatch.push_back(cycle);
            bench_.say("judgement of channel %d: RTL %s, model %s", channel, complete ? "counted" : "not counted",
                       counted ? "counted" : "not counted");
        }
    }

    // result writes of the candidate list
    if (r->ssa_top__DOT__u_sched__DOT__finish_write && !r->ssa_top__DOT__u_sched__DOT__drop_finish) {
        const int entry = int(r->ssa_top__DOT__u_sched__DOT__finish_address);
        writes.emplace_back(cycle, entry);
        for (Aim& a : aims) {
            if (!a.write && !a.dropped && a.entry == entry) a.write = cycle;
        }
    }

    // Aim a read of word 2 of the entry whose result follows the end of a
    // channel's tap stream, once the delay from that end to the result write
    // has been measured.
    if (aiming && lead >= 0) {
        for (int c = 0; c < 8; ++c) {
            if (!tap_end_fresh[c]) continue;
            tap_end_fresh[c] = false;
            const auto& ch = model_.channel(c);
            if (!ch.active || ch.candidate < 0 || forced_busy() || model_.room() < 64) continue;

            // An average of the tuning before a take leads to no result write.
            if (last_tap_tuning[c] != ch.tuning.tuning) continue;
            if (result_delay < 0 || next_offset >= offsets.size()) continue;
            Aim a;
            a.channel = c;
            a.entry = ch.candidate;
            a.offset = offsets[next_offset++];
            const int64_t place = int64_t(last_tap_end[c]) + result_delay + a.offset - lead + aim_shift;
            if (place <= int64_t(cycle)) continue;
            const size_t index = aims.size();
            aims.push_back(a);
            Forced f;
            f.place = uint64_t(place);
            f.address = kCandidateList + 4 * uint32_t(a.entry) + 2;
            f.done = [this, index](Forced& done) {
                aims[index].arrival = done.arrival;
                aims[index].value = done.value;
                aims[index].answered = !done.error;
            };
            plans.push_back(f);
        }
    }
    if (!aiming) tap_end_fresh.fill(false);

    // forced accesses: the answer of the one in flight, then the next
    if (active_ && sched_ready && active_->arrival && !active_->ready) active_->ready = cycle;
    if (active_ && bench_.forced_done()) {
        const uint64_t top_response = r->ssa_top__DOT__bus_response;
        active_->value = uint32_t(top_response >> 2);
        active_->error = bench_.forced_error();
        Forced f = *active_;
        active_.reset();
        if (f.done) f.done(f);
    }
    if (!active_ && !plans.empty() && quiet && cycle >= plans.front().place) {
        active_ = plans.front();
        plans.pop_front();
        active_->placed = cycle;
        bench_.force_access(active_->address, active_->write, active_->data);
    }
}

// Plan the stop of an armed round at the end of the tap stream of a
// candidate's last average, from the measured delay to its release.
void Monitor::aim_stop(int channel) {
    if (!stop_round || stop_round->planned || release_delay < 0 || write_delay < 0) return;
    const auto& c = model_.channel(channel);
    if (!c.active || c.candidate < 0 || tap_tuning_ != c.tuning.tuning || c.counted + 1 != c.repeats) return;
    StopRound& s = *stop_round;
    s.planned = true;
    s.channel = channel;
    s.entry = c.candidate;
    s.tuning = tap_tuning_;
    s.predicted = cycle + uint64_t(release_delay);
    Forced f;
    f.place = uint64_t(int64_t(s.predicted) + s.wanted - 2 - write_delay + aim_shift);
    f.address = kSchedulerBase + kSearchControl;
    f.write = true;
    f.data = 0;
    f.done = [&s](Forced& done) {
        s.decode = done.ready;
        s.write_error = done.error;
    };
    plans.push_back(f);
}

// Wait with the host idle, so that the monitor may force accesses.
bool wait_quiet(Bench& bench, Monitor& monitor, const std::function<bool()>& done, double limit,
                const std::string& what) {
    monitor.quiet = true;
    const bool reached = bench.run_until(done, limit, what);
    bench.run_until([&] { return !monitor.forced_busy(); }, 200 * kUs, "forced accesses drained");
    monitor.quiet = false;
    return reached;
}

// Force one access now and wait for its answer.
Forced force_now(Bench& bench, Monitor& monitor, uint32_t address, bool write, uint32_t data) {
    Forced f;
    f.place = monitor.cycle;
    f.address = address;
    f.write = write;
    f.data = data;
    std::optional<Forced> answer;
    f.done = [&](Forced& done) { answer = done; };
    monitor.plans.push_back(f);
    wait_quiet(bench, monitor, [&] { return answer.has_value(); }, 50 * kUs, "forced access answered");
    return answer ? *answer : f;
}

// Read the spur list through the host and compare it with the model's.
void compare_list(Bench& bench, const SearchModel& model, const std::string& what,
                  std::vector<uint32_t>* list_words = nullptr) {
    uint32_t status = 0;
    const uint32_t count = bench.read_one(kSchedulerBase + kSpurCount, &status);
    const auto& expected = model.list();
    bench.say("%s: SPUR_COUNT %u, model list %zu, %zu records still queued", what.c_str(), count, expected.size(),
              model.queued());
    bench.check(status == 0 && count == expected.size(), what + ": SPUR_COUNT " + std::to_string(count) +
                                                             " equals the model's list length");
    int differ = 0;
    int first_bad = -1;
    const uint32_t readable = std::min<uint32_t>(count, kListRecords);
    for (uint32_t start = 0; start < readable; start += 32) {
        const uint16_t records = uint16_t(std::min<uint32_t>(32, readable - start));
        const auto words = bench.read(kSpurList + 8 * start, uint16_t(8 * records), &status);
        if (list_words) list_words->insert(list_words->end(), words.begin(), words.end());
        for (uint32_t k = 0; k < records; ++k) {
            const uint32_t index = start + k;
            bool same = status == 0 && words.size() == 8u * records && index < expected.size();
            if (same) {
                const auto want = record_words(expected[index]);
                same = std::equal(want.begin(), want.end(), words.begin() + 8 * k);
            }
            if (!same && first_bad < 0) first_bad = int(index);
            differ += !same;
        }
    }
    if (first_bad >= 0 && size_t(first_bad) < expected.size()) {
        const auto& m = expected[size_t(first_bad)].record;
        bench.say("first differing record %d: model channel %d tuning %u bin %d average %d candidate %d", first_bad,
                  m.channel, unsigned(m.tuning), m.bin, m.average, expected[size_t(first_bad)].candidate);
    }
    bench.check(differ == 0, what + ": " + std::to_string(count) + " records equal the model's word for word (" +
                                 std::to_string(differ) + " differ)");
}

// Read STATE of every channel and count those waiting for room.
int channels_waiting(Bench& bench) {
    int waiting = 0;
    for (int c = 0; c < 8; ++c) {
        uint32_t status = 0;
        const uint32_t address = kChannelBase + 32 * uint32_t(c) + (planted("search_state") ? kCurrentOffset : kState);
        const uint32_t state = bench.read_one(address, &status);
        waiting += status == 0 && (state >> 9 & 1);
    }
    return waiting;
}

uint32_t word2(Bench& bench, int entry) {
    uint32_t status = 0;
    const uint32_t flags = bench.read_one(kCandidateList + 4 * uint32_t(entry) + 2, &status);
    return status == 0 ? flags : 0xFFFFFFFF;
}

// The start-up training with both searches made to run out once.
void training_case(Bench& bench, Monitor& monitor) {
    const std::string name = "training with a lost frame pattern";
    bench.say("%s: frame lane held low %.2f to %.2f us, data lane 0 inverted %.2f to %.2f us", name.c_str(),
              monitor.frame_dropped_at * 1e-6, monitor.frame_restored_at * 1e-6, monitor.lane_inverted_at * 1e-6,
              monitor.lane_restored_at * 1e-6);
    bench.say("%s: %d frame searches, %d slip searches, frame lane moved %d taps in the first frame search, "
              "data lane 0 moved %d taps in the first slip search",
              name.c_str(), monitor.frame_searches, monitor.slip_searches, monitor.frame_moves_first_search,
              monitor.data_moves_first_slip);
    bench.check(monitor.frame_released && monitor.frame_moves_first_search == 16 * monitor.frame_retries_wanted,
                name + ": the frame search ran out " + std::to_string(monitor.frame_retries_wanted) +
                    " times and moved the frame lane 16 taps each time");
    bench.check(monitor.lane_released && monitor.data_moves_first_slip == 25,
                name + ": the slip search ran out once and moved the data lanes 25 taps");
    bench.check(monitor.frame_searches == 2 && monitor.slip_searches == 2,
                name + ": both searches ran twice (before and after the eye scan), without a restart");

    // taps, edges and slips from the lane skews, 25 ps per tap, a 2.5 ns bit
    // and the sampling edge in the middle of the bit
    const ssa::tb::FrontEndSettings front;
    int edge[5], tap[5], late[5];
    for (int lane = 0; lane < 5; ++lane) {
        double skew = front.skew_ps[lane];
        if (planted("search_skew") && lane == 1) skew += 1250;
        edge[lane] = int(std::floor((1250.0 - skew) / 25.0)) + 1;
        tap[lane] = edge[lane] >= 50 ? edge[lane] - 50 : edge[lane] + 50;
        late[lane] = int(std::floor((1250.0 - skew - 25.0 * tap[lane]) / 2500.0));
    }
    uint32_t status = 0;
    const auto regs = bench.read(kReceiverBase + kAlignment, 6, &status);
    bench.check(status == 0 && regs.size() == 6, name + ": ALIGNMENT, LANE0 to LANE3 and FRAME read");
    if (regs.size() != 6) return;
    int wrong = 0;
    for (int lane = 0; lane < 5; ++lane) {
        const uint32_t word = regs[1 + lane];
        const int got_tap = int(word & 0x7F);
        const int got_edge = int(word >> 8 & 0x7F);
        bench.say("%s: lane %d tap %d edge %d, expected tap %d edge %d", name.c_str(), lane, got_tap, got_edge,
                  tap[lane], edge[lane]);
        wrong += got_tap != tap[lane] || got_edge != edge[lane];
    }
    bench.check(wrong == 0, name + ": every lane's eye edge and centred tap as the skews give them");
    const int position = int(regs[0] & 0x1F);
    int slips_wrong = 0;
    for (int lane = 0; lane < 4; ++lane) {
        int slip = int(regs[0] >> (5 + 3 * lane) & 7);
        if (slip > 3) slip -= 8;
        const int want = late[lane] - late[4];
        bench.say("%s: lane %d slip %d, expected %d", name.c_str(), lane, slip, want);
        slips_wrong += slip != want;
    }
    bench.check(position >= 2 && position <= 9 && slips_wrong == 0,
                name + ": frame position " + std::to_string(position) + " in 2 to 9 and the slips that the taps "
                       "give");
    const uint32_t locks = bench.read_one(kReceiverBase + 0x001, &status);
    bench.check(status == 0 && (locks & 0xFFFF) == 1, name + ": LOCKS shows one lock declared and none lost");
}

// model flags of an entry since a result
uint32_t result_flags(const SearchModel& search, int entry, size_t from) {
    uint32_t flags = 0;
    for (size_t k = from; k < search.results().size(); ++k) {
        const auto& r = search.results()[k];
        if (r.candidate == entry) flags = 1u | uint32_t(r.found) << 1 | uint32_t(r.overloaded) << 2;
    }
    return flags;
}

bool finished_since(const SearchModel& search, int entry, size_t from) {
    return result_flags(search, entry, from) != 0;
}

// Once a run has finished, check every entry of it written once with the
// model's flags, the rest of the list as it was, and PROGRESS against the
// visited entries that word 2 shows.
void check_finished_run(Bench& bench, Monitor& monitor, const SearchModel& search, const std::string& name,
                        int first, int last, size_t writes_from, size_t results_from) {
    const int listed = 24;   // CANDIDATE_COUNT since the search ran again
    std::map<int, int> written;
    for (size_t k = writes_from; k < monitor.writes.size(); ++k) ++written[monitor.writes[k].second];
    int writes_wrong = 0;
    for (const auto& [entry, n] : written) writes_wrong += entry < first || entry > last || n != 1;
    for (int k = first; k <= last; ++k) writes_wrong += written.count(k) == 0;
    bench.check(writes_wrong == 0, name + ": one result write for each of entries " + std::to_string(first) +
                                       " to " + std::to_string(last) + " and none for another entry (" +
                                       std::to_string(writes_wrong) + " wrong)");

    int flags_wrong = 0, visited = 0, held = 0;
    for (int k = 0; k < kCandidates; ++k) {
        const uint32_t flags = word2(bench, k);
        const bool in_run = k >= first && k <= last;
        const uint32_t want = in_run ? result_flags(search, k, results_from) : k < listed ? 1u : 0u;
        const uint32_t mask = in_run ? 0xFu : 0x9u;
        if ((flags & mask) != want) {
            ++flags_wrong;
            bench.say("%s: entry %d word 2 0x%02x, model 0x%02x", name.c_str(), k, flags, want);
        }
        visited += flags != 0xFFFFFFFF && (flags & 1);
        held += flags != 0xFFFFFFFF && (flags & 8);
    }
    uint32_t status = 0;
    const uint32_t progress = bench.read_one(kSchedulerBase + kProgress, &status);
    const bool progress_read = status == 0;
    const uint32_t control = bench.read_one(kSchedulerBase + kSearchControl, &status);
    bench.check(flags_wrong == 0 && held == 0,
                name + ": word 2 of every entry as the model's, none held (" + std::to_string(flags_wrong) +
                    " wrong)");
    bench.check(progress_read && status == 0 && progress == uint32_t(visited) && visited == listed && control == 1,
                text("%s: PROGRESS %u equals the %d entries that word 2 shows visited, SEARCH_CONTROL 0x%x",
                     name.c_str(), progress, visited, control));
}

// Count the records of a list read through the host that carry one of the
// given channel and tuning pairs.
int records_of(const std::vector<uint32_t>& words, const std::set<std::pair<int, int>>& tunings) {
    int n = 0;
    for (size_t k = 0; k + 8 <= words.size(); k += 8) {
        n += tunings.count({int(words[k] & 0xF), int(words[k] >> 8 & 0xFF)}) != 0;
    }
    return n;
}

// an average followed past a RUN: its channel and tuning, and whether its
// tap stream began after the RUN or was running at it
struct Followed {
    uint64_t run = 0;
    int channel = 0;
    uint8_t tuning = 0;
    bool tap_after = false;
};

// Check that the averages of the tunings held at a stop, released after the
// RUN that followed it, counted for nothing, among them the followed ones.
void check_old_averages(Bench& bench, const Monitor& monitor, const std::string& name, size_t releases_from,
                        const std::vector<std::pair<uint64_t, std::set<std::pair<int, int>>>>& runs,
                        const std::vector<Followed>& sweeps) {
    int late = 0, counted = 0, sweeps_seen = 0;
    for (size_t k = releases_from; k < monitor.releases.size(); ++k) {
        const Release& r = monitor.releases[k];
        for (const auto& [run, tunings] : runs) {
            if (r.cycle <= run || !tunings.count({r.channel, int(r.tuning)})) continue;
            ++late;
            counted += r.complete || r.counted;
        }
        for (const Followed& f : sweeps) {
            const bool placed = f.tap_after ? r.tap_start > f.run : r.tap_start < f.run && r.tap_end > f.run;
            sweeps_seen += r.channel == f.channel && r.tuning == f.tuning && r.cycle > f.run && placed;
        }
    }
    int after = 0;
    for (const Followed& f : sweeps) after += f.tap_after;
    bench.check(sweeps_seen == int(sweeps.size()) && late >= int(runs.size()) && counted == 0,
                text("%s: %d averages of a tuning held at a stop released after the RUN, %d counted, %d of the %zu "
                     "followed averages released as placed (%zu with the RUN inside the tap stream, %d before it)",
                     name.c_str(), late, counted, sweeps_seen, sweeps.size(), sweeps.size() - size_t(after), after));
}

std::set<std::pair<int, int>> held_tunings(const SearchModel& search) {
    std::set<std::pair<int, int>> tunings;
    for (int c = 0; c < 8; ++c) tunings.insert({c, int(search.channel(c).tuning.tuning)});
    return tunings;
}

// Stops aimed before, at and after the release of a candidate's last
// judgement, each followed by a RUN inside a sweep, then the run finished.
void stop_release_case(Bench& bench, Monitor& monitor, SearchModel& search) {
    const std::string name = "stop at a last judgement, K = 1";
    bench.say("phase: stops around the release of a candidate's last judgement, K = 1");
    const size_t mismatches_before = monitor.judged_mismatch.size();

    // release delay from earlier judgements
    std::map<int, int> delays;
    for (const Release& r : monitor.releases) {
        if (r.complete && r.records > 0 && r.tap_end > 0 && r.cycle > r.tap_end) ++delays[int(r.cycle - r.tap_end)];
    }
    int samples = 0, most = 0;
    for (const auto& [delay, n] : delays) {
        samples += n;
        if (n > most) {
            most = n;
            monitor.release_delay = delay;
        }
    }
    bench.say("%s: release %d cycles after the end of the tap stream in %d of %d judgements with records "
              "(%d to %d)",
              name.c_str(), monitor.release_delay, most, samples, delays.empty() ? 0 : delays.begin()->first,
              delays.empty() ? 0 : delays.rbegin()->first);

    // stop the idle search and time the write
    const Forced idle_stop = force_now(bench, monitor, kSchedulerBase + kSearchControl, true, 0);
    monitor.write_delay = int(idle_stop.ready) - int(idle_stop.placed);
    bench.say("%s: SEARCH_CONTROL write placed in cycle %llu, ready in cycle %llu", name.c_str(),
              (unsigned long long)idle_stop.placed, (unsigned long long)idle_stop.ready);

    // clear the list and recommit entries 0 to 7
    bool good = !idle_stop.error && bench.write(kSchedulerBase + kSpurClear, {1}) == 0;
    for (int k = 0; k < 8; ++k) {
        good &= bench.write(kSchedulerBase + kCandidateIndex,
                            {uint32_t(k), model::offset_word(candidate_frequency(k)), 8u << 4, 1}) == 0;
    }
    int unvisited_wrong = 0;
    for (int k = 0; k < 8; ++k) unvisited_wrong += (word2(bench, k) & 0xF) != 0;
    uint32_t status = 0;
    const uint32_t progress = bench.read_one(kSchedulerBase + kProgress, &status);
    good &= status == 0;
    const uint32_t count = bench.read_one(kSchedulerBase + kSpurCount, &status);
    good &= status == 0;
    bench.check(good && unvisited_wrong == 0 && progress == 16 && count == 0 && monitor.release_delay > 0 &&
                    monitor.write_delay > 0,
                text("%s: search stopped, list cleared, entries 0 to 7 committed again and unvisited, PROGRESS %u, "
                     "SPUR_COUNT %u",
                     name.c_str(), progress, count));

    const size_t writes_from = monitor.writes.size();
    const size_t results_from = search.results().size();
    const size_t releases_from = monitor.releases.size();
    bench.check(bench.write(kSchedulerBase + kSearchControl, {1}) == 0 && search.running(),
                name + ": SEARCH_CONTROL = 1 written");

    std::deque<StopRound> rounds;
    std::vector<std::pair<uint64_t, std::set<std::pair<int, int>>>> runs;
    std::vector<Followed> sweeps;
    for (int wanted : {-1, 0, 1}) {
        rounds.emplace_back();
        StopRound& s = rounds.back();
        s.wanted = wanted;
        wait_quiet(bench, monitor, [&] { return search.active() == 8; }, 1 * kMs, "every channel holding a candidate");
        s.progress_before = bench.read_one(kSchedulerBase + kProgress, &status);
        good = status == 0;
        s.count_before = bench.read_one(kSchedulerBase + kSpurCount, &status);
        good &= status == 0;

        // aim the stop at the next last judgement
        monitor.stop_round = &s;
        wait_quiet(bench, monitor, [&] { return s.decode != 0; }, 8 * kMs, "the stop aimed at a release");
        wait_quiet(
            bench, monitor,
            [&] { return s.seen && monitor.cycle > s.stop_edge() + 200 && search.queued() == 0; }, 1 * kMs,
            "the aimed judgement released and its records taken");
        monitor.stop_round = nullptr;
        const auto tunings = held_tunings(search);

        // read back before the RUN
        Forced f = force_now(bench, monitor, kSchedulerBase + kSearchControl, false, 0);
        for (int polls = 1; !f.error && (f.value & 2) && polls < 20; ++polls) {
            f = force_now(bench, monitor, kSchedulerBase + kSearchControl, false, 0);
        }
        s.control = f.value;
        good &= !f.error;
        f = force_now(bench, monitor, kCandidateList + 4 * uint32_t(std::max(s.entry, 0)) + 2, false, 0);
        s.word2 = f.value;
        good &= !f.error;
        f = force_now(bench, monitor, kSchedulerBase + kProgress, false, 0);
        s.progress = f.value;
        good &= !f.error;
        f = force_now(bench, monitor, kSchedulerBase + kSpurCount, false, 0);
        s.count = f.value;
        good &= !f.error;
        s.reads_good = good;
        s.model_list = search.list().size();

        // run again inside a sweep
        wait_quiet(bench, monitor, [&] { return monitor.tap_open; }, 1 * kMs, "a tap stream after the stop");
        s.sweep_channel = monitor.tap_open_channel;
        s.sweep_tuning = monitor.tap_open_tuning;
        const Forced run = force_now(bench, monitor, kSchedulerBase + kSearchControl, true, 1);
        s.run_decode = run.ready;
        runs.emplace_back(run.ready, tunings);
        sweeps.push_back({run.ready, s.sweep_channel, s.sweep_tuning, false});

        const bool expected = s.offset() >= 1;
        const uint32_t want_flags = expected ? result_flags(search, s.entry, results_from) : 0;
        bench.say("%s: stop decoded in cycle %llu, stop edge %llu, release of entry %d on channel %d predicted "
                  "in cycle %llu and seen in %llu (%s in the RTL, %s in the model, %zu records), RUN decoded in "
                  "cycle %llu inside channel %d's tap stream of tuning %u",
                  name.c_str(), (unsigned long long)s.decode, (unsigned long long)s.stop_edge(), s.entry, s.channel,
                  (unsigned long long)s.predicted, (unsigned long long)s.release.cycle,
                  s.release.complete ? "counted" : "not counted", s.release.counted ? "counted" : "not counted",
                  s.release.records, (unsigned long long)s.run_decode, s.sweep_channel, unsigned(s.sweep_tuning));
        bench.check(s.seen && !s.write_error && s.offset() == s.wanted,
                    text("%s: stop edge %+d cycles from the release of entry %d's last judgement, wanted %+d",
                         name.c_str(), s.offset(), s.entry, s.wanted));
        const bool outcome = s.reads_good && (s.control & 3) == 0 && s.release.complete == expected &&
                             s.release.counted == expected && (s.word2 & 0xF) == want_flags &&
                             s.progress == s.progress_before + uint32_t(expected) && s.count == s.model_list &&
                             s.count == s.count_before + (expected ? uint32_t(s.release.records) : 0u) &&
                             (!expected || s.release.records > 0);
        bench.check(outcome, text("%s, stop edge %+d: judgement %s, word 2 0x%02x, PROGRESS %u from %u, SPUR_COUNT "
                                  "%u from %u (model %zu), SEARCH_CONTROL 0x%x before the RUN",
                                  name.c_str(), s.offset(), expected ? "counted" : "released nothing", s.word2,
                                  s.progress, s.progress_before, s.count, s.count_before, s.model_list, s.control));
    }

    // let the run finish
    bench.say("phase: the K = 1 run finishing after its last RUN");
    wait_quiet(
        bench, monitor,
        [&] {
            for (int k = 0; k < 8; ++k) {
                if (!finished_since(search, k, results_from)) return false;
            }
            return search.active() == 0;
        },
        10 * kMs, "entries 0 to 7 finished");
    bench.run_for(100 * kUs);
    check_finished_run(bench, monitor, search, name, 0, 7, writes_from, results_from);
    std::vector<uint32_t> words;
    compare_list(bench, search, name + ", list", &words);

    // count the aimed averages' records
    int listed_wrong = 0;
    for (const StopRound& s : rounds) {
        const int listed = records_of(words, {{s.channel, int(s.tuning)}});
        const int want = s.offset() >= 1 ? int(s.release.records) : 0;
        listed_wrong += listed != want;
        bench.say("%s: stop edge %+d, %d records of channel %d tuning %u listed, %d expected", name.c_str(),
                  s.offset(), listed, s.channel, unsigned(s.tuning), want);
    }
    bench.check(listed_wrong == 0, name + ": the list holds the records of every aimed average released before its "
                                          "stop edge and none of one released at or after it");
    check_old_averages(bench, monitor, name, releases_from, runs, sweeps);
    bench.check(monitor.judged_mismatch.size() == mismatches_before,
                name + ": every judgement as the model's (" +
                    std::to_string(monitor.judged_mismatch.size() - mismatches_before) + " differ)");
}

// With K = 3 and N = 2, a STOP and RUN inside the sweep of a candidate's
// first average, another pair before the sweep of one begins, and the run
// finished with N = 1.
void stop_run_case(Bench& bench, Monitor& monitor, SearchModel& search) {
    const std::string name = "STOP then RUN, K = 3";
    bench.say("phase: STOP then RUN inside the sweep of a first average and before one, K = 3, N = 2 then 1");
    const size_t mismatches_before = monitor.judged_mismatch.size();

    // set K = 3 and N = 2 and recommit entries 8 to 15
    bool good = bench.write(kSchedulerBase + kSearchControl, {0}) == 0;
    good &= bench.write(kSchedulerBase + kSpurClear, {1}) == 0;
    good &= bench.write(kSchedulerBase + kRepeats, {3}) == 0;
    good &= bench.write(kSchedulerBase + kAveragesAll, {2}) == 0;
    search.set_repeats(3);
    for (int c = 0; c < 8; ++c) bench.set_averages(c, 2);
    for (int k = 8; k < 16; ++k) {
        good &= bench.write(kSchedulerBase + kCandidateIndex,
                            {uint32_t(k), model::offset_word(candidate_frequency(k)), 8u << 4, 1}) == 0;
    }
    uint32_t status = 0;
    const uint32_t progress_before = bench.read_one(kSchedulerBase + kProgress, &status);
    good &= status == 0;
    const uint32_t repeats = bench.read_one(kSchedulerBase + kRepeats, &status);
    good &= status == 0;
    const uint32_t averages = bench.read_one(kSchedulerBase + kAveragesAll, &status);
    good &= status == 0;
    bench.check(good && progress_before == 16 && repeats == 3 && averages == 2,
                text("%s: REPEATS %u, AVERAGES %u, entries 8 to 15 committed again, PROGRESS %u", name.c_str(),
                     repeats, averages, progress_before));

    const size_t writes_from = monitor.writes.size();
    const size_t results_from = search.results().size();
    const size_t releases_from = monitor.releases.size();
    bench.check(bench.write(kSchedulerBase + kSearchControl, {1}) == 0 && search.running(),
                name + ": SEARCH_CONTROL = 1 written");

    // stop inside a first average's sweep
    wait_quiet(bench, monitor, [&] { return search.active() == 8; }, 1 * kMs, "every channel holding a candidate");
    wait_quiet(
        bench, monitor,
        [&] {
            if (!monitor.tap_open || monitor.tap_open_channel < 0) return false;
            const auto& c = search.channel(monitor.tap_open_channel);
            return c.active && monitor.tap_open_tuning == c.tuning.tuning;
        },
        10 * kMs, "the tap stream of a first average");
    const int sweep_channel = monitor.tap_open_channel;
    const uint8_t sweep_tuning = monitor.tap_open_tuning;
    const auto held_at_stop = search.held();
    const auto tunings = held_tunings(search);
    const Forced stop = force_now(bench, monitor, kSchedulerBase + kSearchControl, true, 0);

    // read back before the RUN
    Forced f = force_now(bench, monitor, kSchedulerBase + kSearchControl, false, 0);
    const uint32_t control = f.error ? 0xFFFFFFFF : f.value;
    int held_wrong = 0;
    for (const auto& [entry, channel] : held_at_stop) {
        f = force_now(bench, monitor, kCandidateList + 4 * uint32_t(entry) + 2, false, 0);
        held_wrong += f.error || (f.value & 0xF) != 0;
    }
    f = force_now(bench, monitor, kSchedulerBase + kProgress, false, 0);
    const uint32_t progress = f.error ? 0xFFFFFFFF : f.value;
    const bool open_at_run = monitor.tap_open && monitor.tap_open_channel == sweep_channel;
    const Forced run = force_now(bench, monitor, kSchedulerBase + kSearchControl, true, 1);
    bench.say("%s: stop decoded in cycle %llu and RUN in cycle %llu, %llu and %llu cycles after channel %d's tap "
              "stream of tuning %u began",
              name.c_str(), (unsigned long long)stop.ready, (unsigned long long)run.ready,
              (unsigned long long)(stop.ready - monitor.tap_open_cycle),
              (unsigned long long)(run.ready - monitor.tap_open_cycle), sweep_channel, unsigned(sweep_tuning));
    bench.check(!stop.error && !run.error && open_at_run && held_at_stop.size() == 8 && control == 0 &&
                    held_wrong == 0 && progress == progress_before,
                text("%s: after the stop SEARCH_CONTROL 0x%x, the %zu held entries unvisited and not held (%d "
                     "wrong), PROGRESS %u, RUN written with the tap stream still running",
                     name.c_str(), control, held_at_stop.size(), held_wrong, progress));

    // Stop and run again once the FFT has read the second frame of a retaken
    // candidate's first average, before the tap stream of that average
    // begins. The averaging unit keeps a stale frame that continues an
    // average, and the RUN's takes come before the average's slot, so only
    // the tuning rule keeps it from counting for the candidate taken again.
    const uint64_t settle = 360000;   // 4 ms, well short of a first frame
    wait_quiet(bench, monitor, [&] { return monitor.cycle >= run.ready + settle; }, 6 * kMs,
               "the retaken candidates under way");
    const auto reads_before = monitor.channel_reads;
    wait_quiet(
        bench, monitor,
        [&] {
            const int c = monitor.last_read_channel;
            if (c < 0 || !search.channel(c).active) return false;
            return monitor.channel_reads[size_t(c)] >= reads_before[size_t(c)] + 2;
        },
        6 * kMs, "the second frame of a retaken candidate's average read by the FFT");
    const int read_channel = monitor.last_read_channel;
    const uint8_t read_tuning = search.channel(read_channel).tuning.tuning;
    const uint64_t read_cycle = monitor.last_read_cycle;
    const auto second_held = search.held();
    const auto second_tunings = held_tunings(search);
    const Forced second_stop = force_now(bench, monitor, kSchedulerBase + kSearchControl, true, 0);

    // read back before the RUN
    f = force_now(bench, monitor, kSchedulerBase + kSearchControl, false, 0);
    const uint32_t second_control = f.error ? 0xFFFFFFFF : f.value;
    int second_wrong = 0;
    for (const auto& [entry, channel] : second_held) {
        f = force_now(bench, monitor, kCandidateList + 4 * uint32_t(entry) + 2, false, 0);
        second_wrong += f.error || (f.value & 0xF) != 0;
    }
    f = force_now(bench, monitor, kSchedulerBase + kProgress, false, 0);
    const uint32_t second_progress = f.error ? 0xFFFFFFFF : f.value;

    // finish the run with N = 1
    f = force_now(bench, monitor, kSchedulerBase + kAveragesAll, true, 1);
    const bool averages_written = !f.error;
    for (int c = 0; c < 8; ++c) bench.set_averages(c, 1);
    const Forced second_run = force_now(bench, monitor, kSchedulerBase + kSearchControl, true, 1);
    const bool tap_begun = monitor.last_tap_start[read_channel] > read_cycle ||
                           (monitor.tap_open && monitor.tap_open_channel == read_channel);
    bench.say("%s: channel %d's second frame of tuning %u read to its end in cycle %llu, stop decoded in cycle "
              "%llu and RUN in cycle %llu",
              name.c_str(), read_channel, unsigned(read_tuning), (unsigned long long)read_cycle,
              (unsigned long long)second_stop.ready, (unsigned long long)second_run.ready);
    bench.check(!second_stop.error && !second_run.error && averages_written && !tap_begun &&
                    second_held.size() == 8 && second_control == 0 && second_wrong == 0 &&
                    second_progress == progress_before,
                text("%s: second stop after the FFT read channel %d's second frame, SEARCH_CONTROL 0x%x, the %zu "
                     "held entries unvisited and not held (%d wrong), PROGRESS %u, AVERAGES 1 and RUN written before "
                     "the average's tap stream began",
                     name.c_str(), read_channel, second_control, second_held.size(), second_wrong,
                     second_progress));

    // let the run finish
    bench.say("phase: the K = 3 run finishing after the RUN");
    wait_quiet(
        bench, monitor,
        [&] {
            for (int k = 8; k < 16; ++k) {
                if (!finished_since(search, k, results_from)) return false;
            }
            return search.active() == 0;
        },
        16 * kMs, "entries 8 to 15 finished");
    bench.run_for(100 * kUs);
    check_finished_run(bench, monitor, search, name, 8, 15, writes_from, results_from);
    std::vector<uint32_t> words;
    compare_list(bench, search, name + ", list", &words);
    auto stopped_tunings = tunings;
    stopped_tunings.insert(second_tunings.begin(), second_tunings.end());
    const int stale = records_of(words, stopped_tunings);
    bench.check(stale == 0, name + ": no record of a tuning held at either stop listed (" + std::to_string(stale) +
                                ")");
    check_old_averages(bench, monitor, name, releases_from, {{run.ready, tunings}, {second_run.ready, second_tunings}},
                       {{run.ready, sweep_channel, sweep_tuning, false},
                        {second_run.ready, read_channel, read_tuning, true}});
    bench.check(monitor.judged_mismatch.size() == mismatches_before,
                name + ": every judgement as the model's (" +
                    std::to_string(monitor.judged_mismatch.size() - mismatches_before) + " differ)");
}

}  // namespace

void search_cases(Bench& bench) {
    model::DiscriminationSettings settings;
    settings.search_low = int(kSearchLow);
    settings.search_high = int(kSearchHigh);
    settings.window = int(kWindow);
    settings.guard = int(kGuard);
    settings.threshold = kThreshold;
    settings.repeats = 1;
    SearchModel search(bench, settings);
    Monitor monitor(bench, search);
    for (int k = 0; k < kCandidates; ++k) monitor.candidates[model::offset_word(candidate_frequency(k))] = k;
    bench.watch([&] { monitor.step(); });

    bench.say("phase: start-up training with the frame lane held low and data lane 0 inverted");
    if (!start(bench)) return;
    monitor.garble = false;
    training_case(bench, monitor);

    // settings and the list
    bench.say("phase: a search over %d candidates at D = 64, N = 1, K = 1, W = %u, G = %u", kCandidates, kWindow,
              kGuard);
    uint32_t status = 0;
    bool good = true;
    good &= bench.write(kSchedulerBase + kRepeats, {1}) == 0;
    good &= bench.write(kSchedulerBase + 0x04, {kThreshold, kWindow, kGuard, kSearchLow, kSearchHigh, 1, 1}) == 0;
    for (int k = 0; k < kCandidates; ++k) {
        good &= bench.write(kSchedulerBase + kCandidateIndex,
                            {uint32_t(k), model::offset_word(candidate_frequency(k)), 8u << 4, 1}) == 0;
    }
    good &= bench.write(kSchedulerBase + kCandidateCount, {uint32_t(kCandidates)}) == 0;
    const auto back = bench.read(kSchedulerBase + kRepeats, 8, &status);
    good &= status == 0 && back.size() == 8 && back[0] == 1 && back[1] == kThreshold && back[2] == kWindow &&
            back[3] == kGuard && back[4] == kSearchLow && back[5] == kSearchHigh && back[6] == 1 && back[7] == 1;
    bench.check(good, "REPEATS 1, THRESHOLD, WINDOW, GUARD, SEARCH_LOW, SEARCH_HIGH, OVERLAP, AVERAGES 1 read back, "
                      "32 candidates committed and counted");
    for (int c = 0; c < 8; ++c) bench.set_averages(c, 1);

    // measure the forced access's way to the scheduler
    const uint32_t probe_address = planted("search_forced") ? kAveragingBase + kCounts : kSchedulerBase + kSpurCount;
    const Forced probe = force_now(bench, monitor, probe_address, false, 0);
    monitor.lead = int(probe.arrival) - int(probe.placed);
    bench.say("forced access: placed in cycle %llu, at the scheduler in cycle %llu, ready in cycle %llu",
              (unsigned long long)probe.placed, (unsigned long long)probe.arrival, (unsigned long long)probe.ready);
    bench.check(probe.arrival > 0 && probe.ready > probe.arrival && !probe.error && probe.value == 0,
                "a forced read of SPUR_COUNT reaches the scheduler and reads 0");

    bench.check(bench.write(kSchedulerBase + kSearchControl, {1}) == 0 && search.running(), "search started");

    // Fill the list. Eight averages of 64 records fill it, and the
    // next averages are refused, so every channel waits.
    bench.say("phase: fill the spur list");
    monitor.aiming = true;
    monitor.offsets = {0, 1, -1, 2, -2, -3, 3, -4, 4, -5, -6, 5, -2, -1, 0, 1};
    const size_t calibrate = 2;
    const double search_start = bench.now();
    double full_at = 0;
    wait_quiet(
        bench, monitor,
        [&] {
            if (monitor.result_delay < 0 && monitor.writes.size() >= calibrate) {
                // the delay from the end of the tap stream to the result write
                const auto& w = monitor.writes[calibrate - 1];
                for (const auto& t : search.results()) {
                    if (t.candidate == w.second)
                        monitor.result_delay = int(w.first) - int(monitor.last_tap_end[t.channel]);
                }
                bench.say("result write %d cycles after the end of its tap stream", monitor.result_delay);
            }
            if (!full_at && search.list().size() == kListRecords) full_at = bench.now();
            return search.list().size() == kListRecords && search.waiting() == 8;
        },
        20 * kMs, "a full spur list with every channel waiting");
    const uint64_t full_cycle = monitor.cycle;
    bench.say("spur list full of %zu records %.2f ms after the search started, every channel waiting after "
              "%.2f ms, %d results, %d refusals",
              search.list().size(), (full_at - search_start) * 1e-9, (bench.now() - search_start) * 1e-9,
              int(search.results().size()), search.refusals());
    uint32_t count = bench.read_one(kSchedulerBase + kSpurCount, &status);
    bench.check(status == 0 && count == kListRecords, "SPUR_COUNT reads 512 (" + std::to_string(count) + ")");
    const int waiting = channels_waiting(bench);
    bench.check(waiting == 8, "STATE bit 9 set on every channel (" + std::to_string(waiting) + " of 8)");
    compare_list(bench, search, "full list");

    // more refusals while full
    const int refusals = search.refusals();
    wait_quiet(bench, monitor, [&] { return search.refusals() >= refusals + 2; }, 6 * kMs,
               "two more averages refused");
    count = bench.read_one(kSchedulerBase + kSpurCount, &status);
    int overwritten = 0;
    for (uint64_t a : monitor.accepts) overwritten += a > full_cycle;
    bench.check(status == 0 && count == kListRecords && overwritten == 0,
                "SPUR_COUNT still 512 after " + std::to_string(search.refusals() - refusals) +
                    " more refusals, no record offered to the full list");
    compare_list(bench, search, "full list after more refusals");
    bench.check(monitor.judged_mismatch.empty(),
                "every judgement (counted or refused) as the model's, " + std::to_string(monitor.judged_complete) +
                    " counted and " + std::to_string(monitor.judged_refused) + " not");

    // Clear, then clear again aimed at the records of the burst that
    // follows, with the record arriving from two cycles before to two after
    // the cycle of the clear.
    bench.say("phase: SPUR_CLEAR, then clears aimed at records as they arrive");
    const size_t results_before = search.results().size();
    bench.check(bench.write(kSchedulerBase + kSpurClear, {1}) == 0, "SPUR_CLEAR written");
    const size_t accepts_at_clear = monitor.accepts.size();
    wait_quiet(bench, monitor, [&] { return monitor.accepts.size() >= accepts_at_clear + 3; }, 6 * kMs,
               "records arriving after the clear");
    struct Attempt {
        int wanted = 0;
        uint64_t clear = 0;
        int offset = 999;        // record arrival less the clear
        uint32_t count = 0;
        uint32_t expected_count = 0;
        bool count_clear = true; // no record at the edge of the count read
        int words_wrong = 0;
        bool read_good = false;
    };
    std::vector<Attempt> attempts;
    const int wanted[] = {0, -1, 1, -2, 2, 0, 0, -1, 1, 0};
    const int clear_delay = int(probe.ready) - int(probe.placed);
    for (int want : wanted) {
        // predict the next record from the last gap, after at least one more record
        const size_t seen = monitor.accepts.size();
        wait_quiet(bench, monitor, [&] { return monitor.accepts.size() > seen; }, 500 * kUs, "next record");
        const size_t n = monitor.accepts.size();
        if (n == seen) break;
        const uint64_t gap = monitor.accepts[n - 1] - monitor.accepts[n - 2];
        const uint64_t next = monitor.accepts[n - 1] + gap;
        Attempt attempt;
        attempt.wanted = want;
        Forced clear;
        clear.place = uint64_t(
            std::max<int64_t>(int64_t(monitor.cycle), int64_t(next) + want - clear_delay + monitor.aim_shift));
        clear.address = kSchedulerBase + kSpurClear;
        clear.write = true;
        clear.data = 1;
        std::optional<Forced> cleared;
        clear.done = [&](Forced& f) { cleared = f; };
        monitor.plans.push_back(clear);
        wait_quiet(bench, monitor, [&] { return cleared.has_value(); }, 500 * kUs, "aimed clear answered");
        if (!cleared) break;
        attempt.clear = cleared->ready;

        // SPUR_COUNT at once, then record 0 word by word
        const Forced counted = force_now(bench, monitor, kSchedulerBase + kSpurCount, false, 0);
        attempt.count = counted.value;
        attempt.read_good = !counted.error;
        for (uint64_t a : monitor.accepts) {
            if (a >= attempt.clear && a < counted.arrival) ++attempt.expected_count;
            if (a >= counted.arrival && a <= counted.ready) attempt.count_clear = false;
            const int off = int(int64_t(a) - int64_t(attempt.clear));
            if (std::abs(off) < std::abs(attempt.offset)) attempt.offset = off;
        }
        for (int word = 0; word < 8; ++word) {
            const Forced f = force_now(bench, monitor, kSpurList + uint32_t(word), false, 0);
            attempt.read_good &= !f.error;
            const auto& list = search.list();
            if (!list.empty() && list[0].cycle >= f.arrival && list[0].cycle <= f.ready) continue;
            const bool present = !list.empty() && list[0].cycle < f.arrival;
            const uint32_t want_word = present ? record_words(list[0])[size_t(word)] : 0;
            attempt.words_wrong += f.value != want_word;
        }
        attempts.push_back(attempt);
        bench.say("aimed clear: wanted %+d, record %+d cycles from the clear, SPUR_COUNT %u (model %u%s), record 0 "
                  "%s",
                  want, attempt.offset, attempt.count, attempt.expected_count,
                  attempt.count_clear ? "" : ", a record at the read", attempt.words_wrong ? "differs" : "as the model");
    }
    int same_cycle = 0;
    int clear_wrong = 0;
    for (const Attempt& a : attempts) {
        same_cycle += a.offset == 0;
        clear_wrong += !a.read_good || (a.count_clear && a.count != a.expected_count) || a.words_wrong != 0;
        if (a.offset == 0 && a.count_clear && a.count != 1) ++clear_wrong;
    }
    bench.check(same_cycle > 0, "a record arrived in the cycle of an aimed clear (" + std::to_string(same_cycle) +
                                    " of " + std::to_string(attempts.size()) + " clears)");
    bench.check(!attempts.empty() && clear_wrong == 0,
                "after every aimed clear SPUR_COUNT and record 0 are as the model's, a record of the clear's cycle "
                "is record 0 and SPUR_COUNT reads 1 (" +
                    std::to_string(clear_wrong) + " wrong)");

    // the waiting channels go on
    wait_quiet(bench, monitor, [&] { return search.results().size() >= results_before + 8; }, 8 * kMs,
               "the eight waiting candidates finished after the clear");
    bench.run_for(100 * kUs);
    compare_list(bench, search, "records after the clears");
    int visited_wrong = 0;
    for (int k = 8; k < 16; ++k) {
        const uint32_t flags = word2(bench, k);
        visited_wrong += (flags & 0x9) != 1;
    }
    bench.check(visited_wrong == 0, "the candidates that waited (entries 8 to 15) are visited after the clear");
    const int still_waiting = channels_waiting(bench);
    bench.check(still_waiting == search.waiting(),
                "STATE bit 9 set on " + std::to_string(still_waiting) + " channels after the clear, as the model");

    // stop with candidates in progress
    bench.say("phase: SEARCH_CONTROL = 0 while every channel holds a candidate");
    wait_quiet(bench, monitor, [&] { return search.active() == 8 && search.takes().size() >= 24; }, 6 * kMs,
               "every channel holding a candidate of the third round");

    // Empty the list first, so that any record of a dropped candidate would
    // find room and show.
    bool read_good = bench.write(kSchedulerBase + kSpurClear, {1}) == 0;
    const uint32_t progress_before = bench.read_one(kSchedulerBase + kProgress, &status);
    read_good &= status == 0;
    const uint32_t control_before = bench.read_one(kSchedulerBase + kSearchControl, &status);
    read_good &= status == 0;
    bench.check(read_good && control_before == 3 && progress_before == search.results().size(),
                text("before the stop SPUR_CLEAR written, SEARCH_CONTROL reads 0x%x with every channel holding a "
                     "candidate, PROGRESS %u (model %zu)",
                     control_before, progress_before, search.results().size()));

    const auto held_at_stop = search.held();
    const size_t takes_at_stop = search.takes().size();
    const size_t controls_at_stop = monitor.controls.size();
    bench.check(bench.write(kSchedulerBase + kSearchControl, {planted("search_no_stop") ? 1u : 0u}) == 0,
                "SEARCH_CONTROL = 0 written");
    const bool stop_seen = monitor.controls.size() > controls_at_stop;
    const uint64_t stop_cycle = stop_seen ? monitor.controls.back().first : monitor.cycle;
    bench.check(stop_seen && search.held().empty() && search.active() == 0,
                text("the stop reached the scheduler in cycle %llu and the model dropped %zu candidates",
                     (unsigned long long)stop_cycle, held_at_stop.size()));

    // Poll bit 1. Every channel held an accepted retune at the stop, so no
    // channel waits and bit 1 must read 0 on the first read.
    uint32_t control = bench.read_one(kSchedulerBase + kSearchControl, &status);
    const uint32_t control_first = status == 0 ? control : 0xFFFFFFFF;
    int polls = 1;
    while (status == 0 && (control & 2) && polls < 20) {
        control = bench.read_one(kSchedulerBase + kSearchControl, &status);
        ++polls;
    }
    const size_t retunes_after_stop = search.takes().size() - takes_at_stop;
    bench.say("SEARCH_CONTROL after the stop: 0x%x first, 0x%x after %d reads, %zu retunes seen since the stop",
              control_first, control, polls, retunes_after_stop);
    bench.check(control_first == 0 && retunes_after_stop == 0,
                text("SEARCH_CONTROL reads 0x%x on the first read after the stop: bit 0 clear, bit 1 clear "
                     "because every candidate was dropped at once and no channel waited for its retune",
                     control_first));

    // word 2 once bit 1 reads 0
    int held_wrong = 0;
    for (const auto& [entry, channel] : held_at_stop) {
        const uint32_t flags = word2(bench, entry);
        held_wrong += (flags & 0x9) != 0;
        bench.say("entry %d held by channel %d at the stop: word 2 0x%02x", entry, channel, flags);
    }
    bench.check(status == 0 && (control & 2) == 0 && !held_at_stop.empty() && held_wrong == 0,
                "once SEARCH_CONTROL bit 1 reads 0, word 2 of the " + std::to_string(held_at_stop.size()) +
                    " entries held at the stop reads unvisited and not held (" + std::to_string(held_wrong) +
                    " wrong)");
    uint32_t progress = bench.read_one(kSchedulerBase + kProgress, &status);
    bench.check(status == 0 && progress == progress_before,
                "PROGRESS " + std::to_string(progress) + " after the stop, unchanged from " +
                    std::to_string(progress_before));

    // The stopped channels stay tuned, so each sends at least one more
    // average of its last tuning, which must count for nothing.
    bench.say("phase: the stopped channels' averages after the stop");
    const auto judged_since_stop = [&](int channel) {
        for (const auto& [cycle, c, complete] : monitor.judgements) {
            if (c == channel && cycle > stop_cycle) return true;
        }
        return false;
    };
    wait_quiet(
        bench, monitor,
        [&] {
            for (const auto& held : held_at_stop) {
                if (!judged_since_stop(held.second)) return false;
            }
            return true;
        },
        8 * kMs, "an average of every stopped channel judged after the stop");
    bench.run_for(100 * kUs);
    int judged_after = 0, counted_after = 0, taken_after = 0, written_after = 0, tuning_wrong = 0;
    for (const auto& [cycle, channel, complete] : monitor.judgements) {
        if (cycle <= stop_cycle) continue;
        ++judged_after;
        counted_after += complete;
    }
    for (uint64_t a : monitor.accepts) taken_after += a > stop_cycle;
    for (const auto& w : monitor.writes) written_after += w.first > stop_cycle;
    for (const auto& [entry, channel] : held_at_stop) {
        const model::RetuneSettings& tuning = search.channel(channel).tuning;
        bool seen = false;
        for (const auto& [cycle, c, t] : monitor.completions) {
            seen |= c == channel && cycle > stop_cycle && t == tuning.tuning;
        }
        const uint32_t base = kChannelBase + 32 * uint32_t(channel);
        uint32_t offset_status = 0, state_status = 0;
        const uint32_t offset = bench.read_one(base + kCurrentOffset, &offset_status);
        const uint32_t state = bench.read_one(base + kState, &state_status);
        const bool same = seen && offset_status == 0 && state_status == 0 && offset == tuning.offset &&
                          (state & 0xFF) == tuning.tuning;
        tuning_wrong += !same;
        if (!same) {
            bench.say("channel %d after the stop: CURRENT_OFFSET 0x%08x STATE 0x%03x, model offset 0x%08x tuning %u, "
                      "%s average of that tuning completed",
                      channel, offset, state, tuning.offset, unsigned(tuning.tuning), seen ? "an" : "no");
        }
    }
    bench.say("after the stop: %d judgements, %d counted, %d records taken by the list, %d result writes", judged_after,
              counted_after, taken_after, written_after);
    bench.check(tuning_wrong == 0, "every stopped channel stays at its last tuning (CURRENT_OFFSET and STATE) and "
                                  "completes averages of it");
    bench.check(judged_after >= int(held_at_stop.size()) && counted_after == 0,
                "every average judged after the stop counts for nothing (" + std::to_string(counted_after) + " of " +
                    std::to_string(judged_after) + " counted)");
    bench.check(taken_after == 0 && written_after == 0,
                "no record released and no result written after the stop (" + std::to_string(taken_after) +
                    " records, " + std::to_string(written_after) + " results)");
    compare_list(bench, search, "list after the stopped channels' averages");
    int untaken_wrong = 0;
    for (int k = 16; k < kCandidates; ++k) untaken_wrong += (word2(bench, k) & 0x9) != 0;
    progress = bench.read_one(kSchedulerBase + kProgress, &status);
    const bool progress_good = status == 0 && progress == progress_before;
    control = bench.read_one(kSchedulerBase + kSearchControl, &status);
    bench.check(search.takes().size() == takes_at_stop && untaken_wrong == 0 && progress_good && status == 0 &&
                    control == 0,
                text("no candidate taken after the stop, entries 16 to 31 unvisited and not held, PROGRESS %u, "
                     "SEARCH_CONTROL 0x%x",
                     progress, control));

    // Run again with the count lowered to 24, so that the dropped entries are
    // the only ones left and the scan takes them at once.
    bench.say("phase: SEARCH_CONTROL = 1 again with CANDIDATE_COUNT = 24");
    bench.check(bench.write(kSchedulerBase + kCandidateCount, {24}) == 0, "CANDIDATE_COUNT = 24 written");
    const size_t takes_at_run = search.takes().size();
    const size_t results_at_run = search.results().size();
    bench.check(bench.write(kSchedulerBase + kSearchControl, {1}) == 0, "SEARCH_CONTROL = 1 written");
    const uint64_t run_cycle = monitor.cycle;
    control = bench.read_one(kSchedulerBase + kSearchControl, &status);
    bench.check(status == 0 && control == 3,
                text("SEARCH_CONTROL reads 0x%x after the search runs again, bit 1 set as channels take the "
                     "dropped entries",
                     control));
    const auto finished_again = [&](int entry) {
        for (size_t k = results_at_run; k < search.results().size(); ++k) {
            if (search.results()[k].candidate == entry) return true;
        }
        return false;
    };
    wait_quiet(
        bench, monitor,
        [&] {
            for (const auto& held : held_at_stop) {
                if (!finished_again(held.first)) return false;
            }
            return true;
        },
        12 * kMs, "the dropped entries finished after the search ran again");
    bench.run_for(100 * kUs);
    std::map<int, int> retaken;
    for (size_t k = takes_at_run; k < search.takes().size(); ++k) ++retaken[search.takes()[k].candidate];
    int retaken_wrong = int(retaken.size() != held_at_stop.size());
    for (const auto& [entry, channel] : held_at_stop) retaken_wrong += retaken.count(entry) == 0 || retaken[entry] != 1;
    bench.say("after the search ran again (cycle %llu): %zu takes, %zu results", (unsigned long long)run_cycle,
              search.takes().size() - takes_at_run, search.results().size() - results_at_run);
    bench.check(retaken_wrong == 0, "the search running again takes each dropped entry once and nothing else (" +
                                        std::to_string(search.takes().size() - takes_at_run) + " takes)");
    int results_wrong = 0;
    for (const auto& [entry, channel] : held_at_stop) {
        uint32_t want = 0xFFFFFFFF;
        for (const auto& r : search.results()) {
            if (r.candidate == entry) want = 1u | uint32_t(r.found) << 1 | uint32_t(r.overloaded) << 2;
        }
        const uint32_t flags = word2(bench, entry);
        results_wrong += (flags & 0xF) != want;
        bench.say("entry %d after the search ran again: word 2 0x%02x, model 0x%02x", entry, flags, want);
    }
    bench.check(results_wrong == 0, "the dropped entries finish visited and not held, spur found and overloaded as "
                                    "the model (" + std::to_string(results_wrong) + " wrong)");
    untaken_wrong = 0;
    for (int k = 24; k < kCandidates; ++k) untaken_wrong += (word2(bench, k) & 0x9) != 0;
    progress = bench.read_one(kSchedulerBase + kProgress, &status);
    const bool progress_after_good = status == 0 && progress == progress_before + held_at_stop.size();
    control = bench.read_one(kSchedulerBase + kSearchControl, &status);
    bench.check(progress_after_good && status == 0 && control == 1 && untaken_wrong == 0,
                text("PROGRESS %u counts the dropped entries once visited, SEARCH_CONTROL 0x%x, entries 24 to 31 "
                     "unvisited",
                     progress, control));
    compare_list(bench, search, "records of the dropped entries");

    // word 2 read around result writes
    monitor.aiming = false;
    int neither = 0, both = 0, wrong_side = 0, timed = 0, before = 0, after_write = 0;
    std::vector<int> seen_offsets;
    for (const Aim& a : monitor.aims) {
        if (!a.answered || !a.write) continue;
        const int offset = int(int64_t(a.arrival) - int64_t(a.write));
        ++timed;
        seen_offsets.push_back(offset);
        const bool visited = a.value & 1;
        const bool held = a.value & 8;
        neither += !visited && !held;
        before += held && !visited;
        after_write += visited && !held;
        both += visited && held;
        if (held && int((a.value >> 4) & 7) != a.channel) ++wrong_side;
        bench.say("word 2 of entry %d read at the scheduler %+d cycles from its result write: 0x%02x (%s)", a.entry,
                  offset, a.value, visited && held ? "visited and held" : visited ? "visited" : held ? "held" : "neither");
    }
    std::sort(seen_offsets.begin(), seen_offsets.end());
    seen_offsets.erase(std::unique(seen_offsets.begin(), seen_offsets.end()), seen_offsets.end());
    std::string offsets_text;
    for (int o : seen_offsets) offsets_text += (offsets_text.empty() ? "" : " ") + std::to_string(o);
    bench.check(timed >= 6 && seen_offsets.size() >= 5 && before > 0 && after_write > 0,
                "word 2 read at " + std::to_string(timed) + " result writes, offsets " + offsets_text + ", " +
                    std::to_string(before) + " before and " + std::to_string(after_write) + " after the write");
    bench.check(neither == 0 && both == 0 && wrong_side == 0,
                "word 2 read around a result write shows exactly one of unvisited, held and visited (" +
                    std::to_string(neither) + " neither, " + std::to_string(both) + " both)");

    bench.check(monitor.judged_mismatch.empty(),
                "every judgement of the run as the model's (" + std::to_string(monitor.judged_mismatch.size()) +
                    " differ)");
    bench.check(search.unexpected() == 0 && search.queued() == 0,
                "every record that the list took was one the model released, and every record released was taken (" +
                    std::to_string(search.queued()) + " left)");
    bench.say("search: %d records released by the model, %zu results, %d refusals, %zu records taken by the list, "
              "%zu clears",
              search.released(), search.results().size(), search.refusals(), monitor.accepts.size(),
              monitor.clears.size());

    stop_release_case(bench, monitor, search);
    stop_run_case(bench, monitor, search);
    bench.watch({});
}

}  // namespace ssa::tb::top
