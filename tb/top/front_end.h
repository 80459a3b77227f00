// LVDS front end at the bit level
#pragma once

#include <cstdint>
#include <deque>
#include <queue>
#include <set>
#include <vector>

#include "generator.h"

namespace ssa::tb {

struct FrontEndSettings {
    // skew of each lane against the clock at the FPGA pins, frame lane last
    double skew_ps[5] = {+180.0, -240.0, +310.0, -90.0, +60.0};

    // clock frequency against clk_osc25: a fixed offset and a slow wander
    double ppm_offset = 35.0;
    double ppm_wander = 20.0;
    double wander_period_ps = 3.1e9;
};

struct SentWord {
    uint64_t slot = 0;
    uint32_t word = 0;
    bool faulty = false;
    double start_ps = 0;
};

class FrontEnd {
public:
    FrontEnd(const model::PhaseSettings& phase, const FrontEndSettings& settings);

    // time of the next pin change, in ps
    uint64_t next_time();

    // apply every pin change due at time t
    void apply(uint64_t t, uint8_t& clock, uint8_t& frame, uint8_t& data);

    // stop the clock at the first word boundary from a time on, for a time
    void stop(double when_ps, double duration_ps);
    bool stopped(double now_ps) const { return stop_started_ >= 0 && now_ps >= stop_started_ && now_ps < restart_at_; }
    double stop_time() const { return stop_started_; }
    double restart_time() const { return restart_at_; }

    // stretch every bit that starts between two times by a factor, which
    // divides the clock rate by it
    void stretch(double from_ps, double until_ps, double factor);
    double stretch_start() const { return stretch_started_; }
    double stretch_end() const { return stretch_ended_; }

    // invert a phase bit of one word, so that its check fails
    void corrupt(uint64_t slot) { corrupt_.insert(slot); }

    // from the next word on, hold the frame lane low or invert a data lane
    void drop_frame(bool dropped) { frame_dropped_ = dropped; }
    void invert_lane(int lane, bool inverted) {
        inverted_lanes_ = inverted ? inverted_lanes_ | 1u << lane : inverted_lanes_ & ~(1u << lane);
    }
    bool frame_dropped() const { return frame_dropped_; }
    unsigned inverted_lanes() const { return inverted_lanes_; }

    // words as sent, the oldest ones forgotten
    const SentWord* word(uint64_t slot) const;
    uint64_t slots_sent() const { return next_slot_; }
    uint64_t first_kept() const { return history_.empty() ? next_slot_ : history_.front().slot; }
    const std::deque<SentWord>& history() const { return history_; }
    double ppm_at(double t) const;

private:
    struct Event {
        uint64_t time;
        int pin;      // 0 to 3 data lanes, 4 frame lane, 5 clock
        bool level;
        bool operator>(const Event& other) const { return time > other.time; }
    };

    void generate_word();

    FrontEndSettings settings_;
    model::WordStream stream_;
    std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events_;
    std::deque<SentWord> history_;
    std::set<uint64_t> corrupt_;
    double boundary_ps_ = 1000.0;
    uint64_t next_slot_ = 0;
    double max_skew_ps_ = 0;
    bool level_[6] = {};
    double stop_request_ = -1;
    double stop_when_ = 0;
    double stop_started_ = -1;
    double restart_at_ = -1;
    double stretch_from_ = -1;
    double stretch_until_ = -1;
    double stretch_factor_ = 1.0;
    double stretch_started_ = -1;
    double stretch_ended_ = -1;
    bool frame_dropped_ = false;
    unsigned inverted_lanes_ = 0;
};

}  // namespace ssa::tb
