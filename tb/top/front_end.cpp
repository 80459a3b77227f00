// LVDS front end at the bit level

#include "front_end.h"

#include <algorithm>
#include <cmath>

namespace ssa::tb {

namespace {

constexpr double kUnitInterval = 2500.0;   // ps at 400 Mb/s
constexpr size_t kHistory = 400000;        // words kept, 8 ms

}  // namespace

FrontEnd::FrontEnd(const model::PhaseSettings& phase, const FrontEndSettings& settings)
    : settings_(settings), stream_(phase, model::StreamSettings{}) {
    for (double skew : settings_.skew_ps) max_skew_ps_ = std::max(max_skew_ps_, std::fabs(skew));
}

double FrontEnd::ppm_at(double t) const {
    return settings_.ppm_offset + settings_.ppm_wander * std::sin(2 * M_PI * t / settings_.wander_period_ps);
}

void FrontEnd::stop(double when_ps, double duration_ps) {
    stop_when_ = when_ps;
    stop_request_ = duration_ps;
}

void FrontEnd::stretch(double from_ps, double until_ps, double factor) {
    stretch_from_ = from_ps;
    stretch_until_ = until_ps;
    stretch_factor_ = factor;
    stretch_started_ = -1;
    stretch_ended_ = -1;
}

const SentWord* FrontEnd::word(uint64_t slot) const {
    if (history_.empty() || slot < history_.front().slot || slot > history_.back().slot) return nullptr;
    return &history_[slot - history_.front().slot];
}

// Queue the pin changes of one word: each bit starts at its boundary plus the
// lane's skew, and each clock edge sits in the middle of a bit.
void FrontEnd::generate_word() {
    if (stop_request_ >= 0 && boundary_ps_ >= stop_when_) {
        stop_started_ = boundary_ps_;
        boundary_ps_ += stop_request_;
        restart_at_ = boundary_ps_;
        stop_request_ = -1;
    }

    const model::WordSlot slot = stream_.next();
    SentWord sent;
    sent.slot = next_slot_++;
    sent.word = slot.word;
    if (corrupt_.count(sent.slot)) {
        sent.word ^= 1u << (8 + sent.slot % 24);
        sent.faulty = true;
        corrupt_.erase(sent.slot);
    }
    for (int lane = 0; lane < 4; ++lane) {
        if (inverted_lanes_ & 1u << lane) sent.word ^= 0xFFu << (24 - 8 * lane);
    }
    if (inverted_lanes_ && !model::word_check_ok(sent.word)) sent.faulty = true;
    sent.start_ps = boundary_ps_;
    history_.push_back(sent);
    if (history_.size() > kHistory) history_.pop_front();

    for (int bit = 0; bit < 8; ++bit) {
        double ui = kUnitInterval / (1.0 + ppm_at(boundary_ps_) * 1e-6);

        // stretch the bits inside the interval
        if (stretch_from_ >= 0 && boundary_ps_ >= stretch_from_) {
            if (boundary_ps_ < stretch_until_) {
                if (stretch_started_ < 0) stretch_started_ = boundary_ps_;
                ui *= stretch_factor_;
            } else if (stretch_ended_ < 0) {
                stretch_ended_ = boundary_ps_;
            }
        }
        for (int lane = 0; lane < 5; ++lane) {
            const bool level = lane == 4 ? bit < 4 && !frame_dropped_
                                         : ((model::lane_byte(sent.word, lane) >> (7 - bit)) & 1) != 0;
            events_.push({uint64_t(std::llround(boundary_ps_ + settings_.skew_ps[lane])), lane, level});
        }
        events_.push({uint64_t(std::llround(boundary_ps_ + ui / 2)), 5, (bit % 2) == 0});
        boundary_ps_ += ui;
    }
}

uint64_t FrontEnd::next_time() {
    while (events_.empty() || double(events_.top().time) + max_skew_ps_ + 1.0 > boundary_ps_) generate_word();
    return events_.top().time;
}

void FrontEnd::apply(uint64_t t, uint8_t& clock, uint8_t& frame, uint8_t& data) {
    while (next_time() == t) {
        const Event e = events_.top();
        events_.pop();
        level_[e.pin] = e.level;
    }
    clock = level_[5];
    frame = level_[4];
    data = uint8_t(level_[0] | level_[1] << 1 | level_[2] << 2 | level_[3] << 3);
}

}  // namespace ssa::tb
