// Model comparison for the top-level testbench

#include "scoreboard.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>

namespace ssa::tb {

namespace {

constexpr int kMatchRun = 16;

// Faults planted in the model side on request, to show that the checks fail.
bool planted(const char* name) {
    const char* list = std::getenv("TOP_PLANT");
    return list && std::strstr(list, name);
}
constexpr uint64_t kSearchSlots = 400;
constexpr size_t kRecentFrames = 4;
const char* const kTestDrop = "with a frame dropped during an SRAM test";
const char* const kLossFrame = "with a frame in flight at a lost clock or core reset";
const char* const kLossOpen = "open at a lost clock or core reset";
const char* const kLossPass = "in its final pass at a lost clock or core reset";
const char* const kResetDone = "not yet reported complete at a core reset";
const char* const kSampleReset = "with a frame in a channel or ring at a sample reset";

// The SRAM model takes the last max-hold write of a pass in the cycle in
// which the averaging unit shows PASS_END, so an edge after the landing's
// counts as after the end of the pass.
constexpr uint64_t kPassEndAfterLanding = 0;

bool lost(const std::string& why) {
    return why == kLossFrame || why == kLossOpen || why == kLossPass || why == kResetDone || why == kSampleReset;
}

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

std::string format(const char* pattern, ...) {
    char text[512];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    return text;
}

}  // namespace

Scoreboard::Scoreboard(const FrontEnd& front, Report report, Note note)
    : front_(front), report_(std::move(report)), note_(std::move(note)) {
    for (auto& c : channels_) c.averager.reset(1);
}

std::optional<uint64_t> Scoreboard::first_sample(int channel) const {
    return channels_[channel].first_sample;
}

void Scoreboard::sample_reset() {
    // The sample reset rises in the time slot of the fault's edge, before
    // the scoreboard sees that edge.
    if (!flow_down_ && segment_open_) lose(edge_ + 1);

    // drop the frames that the channels and rings still held
    const bool by_rule = !planted("time_excuse");
    for (const FlowChannel& f : flow_) {
        for (const auto* queue : {&f.made, &f.written}) {
            for (const FlowFrame& frame : *queue) {
                if (!by_rule || !frame.keyed || dropped_.count(frame.key)) continue;
                drop(frame, kSampleReset);
                if (!losses_.empty()) {
                    ++(queue == &f.made ? losses_.back().frames_in_channel : losses_.back().frames_waiting);
                    losses_.back().dropped.emplace_back(frame.key, kSampleReset);
                }
            }
        }
    }
    flow_reset(true);
    flow_down_ = true;
    if (!segment_open_) return;
    segment_open_ = false;
    if (!mapped_) note_(format("sample reset before the receiver output was placed, %zu samples unplaced",
                               waiting_.size()));
    mapped_ = false;
    waiting_.clear();
    for (auto& c : channels_) {
        c.pending = false;
        c.active = false;
    }
}

void Scoreboard::sample_released() {
    flow_reset(true);
    flow_down_ = false;
    segment_open_ = true;
    mapped_ = false;
    waiting_.clear();
    receiver_.reset();
    expected_index_ = 0;
    rtl_locked_seen_ = false;
    train_again_ = false;
    restarted_ = false;
}

void Scoreboard::retune(int channel, const model::RetuneSettings& settings, uint8_t epoch, int averages,
                        double time) {
    Entry e;
    e.is_retune = true;
    e.channel = channel;
    e.settings = settings;
    e.epoch = epoch;
    e.averages = averages;
    e.time = time;
    if (mapped_) process(e);
    else waiting_.push_back(e);
}

void Scoreboard::rtl_sample(const RtlSample& sample, double time) {
    if (!segment_open_) return;
    Entry e;
    e.sample = sample;
    e.time = time;
    if (mapped_) {
        process(e);
        return;
    }
    waiting_.push_back(e);
    if (!sample.error && try_map()) {
        for (const Entry& w : waiting_) process(w);
        waiting_.clear();
    }
}

// Find the words of the newest error-free run of samples among those just
// sent, which places the RTL's sample index against the front end's slots.
bool Scoreboard::try_map() {
    int run = 0;
    for (auto it = waiting_.rbegin(); it != waiting_.rend() && run < kMatchRun; ++it) {
        if (it->is_retune) continue;
        if (it->sample.error) return false;
        ++run;
    }
    if (run < kMatchRun) return false;

    std::vector<const RtlSample*> samples;
    for (auto it = waiting_.rbegin(); it != waiting_.rend() && int(samples.size()) < kMatchRun; ++it) {
        if (!it->is_retune) samples.insert(samples.begin(), &it->sample);
    }
    const uint64_t newest = front_.slots_sent();
    const uint64_t oldest = newest > kSearchSlots ? newest - kSearchSlots : 0;
    for (uint64_t slot = std::max(oldest, front_.first_kept()); slot + kMatchRun <= newest; ++slot) {
        bool same = true;
        for (int j = 0; j < kMatchRun && same; ++j) {
            const SentWord* w = front_.word(slot + j);
            same = w && !w->faulty && model::word_check_ok(w->word) &&
                   model::word_phase(w->word) == samples[j]->phase && samples[j]->index == samples[0]->index + j;
        }
        if (!same) continue;
        offset_ = int64_t(slot) - int64_t(samples[0]->index);
        mapped_ = true;
        if (!front_.word(slot_of(0))) {
            report_(false, "words from the sample reset on are still in the front end's history");
            return true;
        }
        note_(format("receiver output placed: index 0 is slot %llu, matched at index %llu",
                     (unsigned long long)slot_of(0), (unsigned long long)samples[0]->index));
        return true;
    }
    return false;
}

void Scoreboard::process(const Entry& e) {
    if (e.is_retune) {
        ChannelModel& c = channels_[e.channel];
        c.pending = true;
        c.active = false;
        c.settings = e.settings;
        c.epoch = e.epoch;
        c.averages = e.averages;
        flow_[e.channel].deliveries.push_back(e.time);
        c.judged_left = search_ ? search_settings_.repeats : 0;
        if (search_) c.discriminator.reset(search_settings_, e.settings, e.channel);
        note_(format("channel %d retune seen: tuning %u, offset 0x%08x, D = %d, gain %d, %s overlap, epoch %u",
                     e.channel, unsigned(e.settings.tuning), e.settings.offset, 64 << e.settings.decimation,
                     e.settings.gain, e.settings.overlap ? "50%" : "no", unsigned(e.epoch)));
        return;
    }

    // the model receiver sees the same word as the RTL
    const RtlSample& s = e.sample;
    if (s.index != expected_index_) {
        ++sample_mismatches_;
        if (sample_mismatches_ < 10)
            report_(false, format("sample index %llu follows %llu", (unsigned long long)s.index,
                                  (unsigned long long)expected_index_ - 1));
    }
    expected_index_ = s.index + 1;
    const SentWord* w = front_.word(slot_of(s.index));
    if (!w) {
        ++sample_mismatches_;
        if (sample_mismatches_ < 10) report_(false, "word of a sample no longer in the history");
        return;
    }
    uint32_t word = w->word;
    if (planted("receiver") && s.index == 200000) word ^= 1u << 8;
    const model::ReceivedSample m = receiver_.push(word);
    if (s.locked) rtl_locked_seen_ = true;

    // The model receiver has no train-again input, so stop comparing at the
    // first unlocked sample after a request until the sample reset ends.
    if (train_again_ && rtl_locked_seen_ && !s.locked) restarted_ = true;
    if (rtl_locked_seen_ && !restarted_) {
        ++samples_compared_;
        if (s.error) ++errors_flagged_;
        if (m.phase != s.phase || m.error != s.error || m.locked != s.locked || m.index != s.index) {
            ++sample_mismatches_;
            if (sample_mismatches_ < 10) {
                report_(false, format("sample %llu: RTL phase %d error %d locked %d, model %d %d %d",
                                      (unsigned long long)s.index, s.phase, s.error, s.locked, m.phase, m.error,
                                      m.locked));
            }
        }
    }

    // locked samples of the model receiver enter the channels from the retune on
    if (!s.locked) return;
    for (int ch = 0; ch < 8; ++ch) {
        ChannelModel& c = channels_[ch];
        if (c.pending && planted("first_sample") && !c.first_sample) {
            c.first_sample = 0;
            continue;
        }
        if (c.pending) {
            c.pending = false;
            c.active = true;
            c.channel = std::make_unique<model::Channel>();
            c.channel->retune(c.settings);
            c.framer.reset(ch, c.settings.tuning, c.settings.overlap, c.epoch);
            c.averager.reset(c.averages);
            c.first_sample = s.index;
            c.outputs = 0;
            c.frames = 0;
        }
        if (!c.active) continue;
        const auto out = c.channel->push(m.phase, m.error, m.index);
        if (!out) continue;
        ++c.outputs;
        const auto frame = c.framer.push(*out);
        if (!frame) continue;
        ++c.frames;
        std::vector<uint64_t> power = model::spectrum(*frame);
        c.recent.push_back({frame->tag, power, e.time});
        if (c.recent.size() > kRecentFrames) c.recent.pop_front();
        const bool opens = c.averager.frames_in_progress() == 0;
        auto average = c.averager.push(frame->tag, power);

        // follow the frame to the averaging unit
        FlowChannel& f = flow_[ch];
        FlowFrame made;
        made.channel = ch;
        made.tuning = frame->tag.tuning;
        made.epoch = frame->tag.epoch;
        made.first_index = frame->tag.first_index;
        made.errors = frame->tag.errors > 0;
        made.averages = c.averages;
        made.decimation = c.settings.decimation;
        made.delivery = int(f.deliveries.size());
        made.made = e.time;
        if (!made.errors) {
            if (opens) f.open_key = std::make_tuple(ch, made.tuning, made.first_index);
            made.keyed = true;
            made.key = f.open_key;
        }
        f.made.push_back(made);

        if (!average) continue;
        const auto key = std::make_tuple(ch, average->header.first.tuning, average->header.first.first_index);
        ExpectedAverage& x = expected_[key];
        x.average = std::move(*average);
        if (planted("model_bin") && ch == 1) x.average.sums[100] ^= 1;
        if (planted("model_header") && ch == 3) ++x.average.header.saturated_frames;
        if (planted("model_max") && x.average.max_hold.size() > 100) x.average.max_hold[100] ^= 1;
        x.time = e.time;
        note_(format("model: channel %d average of tuning %u from index %llu complete, %d frames, %d saturated",
                     ch, unsigned(x.average.header.first.tuning),
                     (unsigned long long)x.average.header.first.first_index, x.average.header.frames,
                     x.average.header.saturated_frames));
    }
}

void Scoreboard::tap(int bin, uint64_t sum, bool first, bool last, const TapTag& tag) {
    if (first) {
        if (tap_.open && !tap_.complete) note_("tap stream cut before its last bin");
        tap_ = TapBuffer();
        tap_.open = true;
        tap_.tag = tag;
        tap_.sums.assign(model::kFramePoints, 0);
    }
    if (!tap_.open || tap_.complete) {
        ++tap_.order_errors;
        return;
    }
    if (bin != tap_.next_bin) ++tap_.order_errors;
    if (bin >= 0 && bin < model::kFramePoints) tap_.sums[bin] = sum;
    ++tap_.next_bin;
    if (last) tap_.complete = true;
}

void Scoreboard::average_done(int channel, double time) {
    ++completed_[channel];
    if (pass_.active && pass_.channel == channel) pass_.active = false;
    if (!tap_.open || !tap_.complete || tap_.tag.channel != channel) {
        report_(false, format("channel %d average complete without a whole tap stream", channel));
        tap_ = TapBuffer();
        return;
    }
    compare(tap_, channel, time);
    tap_ = TapBuffer();
}

void Scoreboard::average_void(int channel, double time) {
    ++voided_[channel];
    if (tap_.open && tap_.tag.channel == channel) tap_ = TapBuffer();

    // keep what the voided average left in its buffer
    BufferRecord record;
    record.channel = channel;
    record.time = time;
    PassLog& p = passes_[channel];
    if (sram_ && p.buffer >= 0 && !p.consumed) {
        p.consumed = true;
        record.buffer = p.buffer;
        record.left_max.resize(model::kFramePoints);
        for (int bin = 0; bin < model::kFramePoints; ++bin) {
            record.left_max[bin] = sram_->word(trace_address(channel, p.buffer, 1, bin));
        }
    }
    buffer_records_.push_back(std::move(record));
}

void Scoreboard::sram_write(uint32_t address, uint64_t, double time) {
    if (sram_test_) return;
    const uint32_t decoded = planted("sram_spare") ? address | 1u << 18 : address;
    if ((decoded >> 18) != 0 || ((decoded >> 13) & 3) == 3) ++spare_writes_;
    const int channel = int(address >> 15) & 7;
    const int buffer = int(address >> 13) & 3;
    const int word = int(address & 0x1FFF);
    PassLog& p = passes_[channel];
    if (word == 0) {
        if (deferred_[channel].active) finish_deferred(channel, time);
        p.buffer = buffer;
        p.start = time;
        p.start_edge = edge_;
        p.run_edge = edge_;
        p.first_run = 0;
        p.run_ended = false;
        p.distinct = 0;
        p.foreign = 0;
        p.consumed = false;
        p.seen.assign(2 * model::kFramePoints, 0);
    }
    if (word == 2 * model::kFramePoints - 1) landings_[channel] = edge_;
    if (pass_.active && !pass_.landed && pass_.channel == channel && word == 2 * model::kFramePoints - 1) {
        pass_.landed = true;
        pass_.end_edge = edge_ + kPassEndAfterLanding;
    }
    if (p.seen.empty()) return;
    if (!p.run_ended && buffer == p.buffer) {
        p.run_ended = edge_ > p.run_edge + (p.first_run > 0);
        p.first_run += !p.run_ended;
        p.run_edge = edge_;
    }
    if (buffer != p.buffer) {
        ++p.foreign;
        return;
    }
    if (!p.seen[word]) {
        p.seen[word] = 1;
        ++p.distinct;
    }
    if (deferred_[channel].active && p.distinct == 2 * model::kFramePoints) finish_deferred(channel, time);
}

void Scoreboard::flush(double time) {
    for (int channel = 0; channel < 8; ++channel) {
        if (deferred_[channel].active) finish_deferred(channel, time);
    }
}

// Compare an average whose completion came before its last write landed,
// once the write is in or the next pass of the channel starts.
void Scoreboard::finish_deferred(int channel, double time) {
    Deferred& d = deferred_[channel];
    d.active = false;
    latest_landing_ = std::max(latest_landing_, time - d.time);
    auto found = expected_.find(d.key);
    if (found != expected_.end()) compare_sram(found->second, channel, d.tag, d.time);
}

// Read both traces of the final pass's buffer from the SRAM model.
bool Scoreboard::compare_sram(const ExpectedAverage& x, int channel, const TapTag& t, double time) {
    BufferRecord record;
    record.channel = channel;
    record.done = true;
    record.tuning = t.tuning;
    record.first_index = t.first_index;
    record.time = time;
    PassLog& p = passes_[channel];
    const std::string name = format("channel %d tuning %u average from index %llu", channel, unsigned(t.tuning),
                                    (unsigned long long)t.first_index);
    if (!sram_ || p.buffer < 0 || p.consumed || x.average.max_hold.size() != size_t(model::kFramePoints)) {
        report_(false, name + ": no averaging pass of the channel wrote the SRAM before its completion");
        buffer_records_.push_back(std::move(record));
        return false;
    }
    p.consumed = true;
    record.buffer = p.buffer;

    int differ[2] = {0, 0};
    int first_bad[2] = {-1, -1};
    uint64_t rtl[2] = {0, 0};
    uint64_t want[2] = {0, 0};
    for (int trace = 0; trace < 2; ++trace) {
        const std::vector<uint64_t>& model_trace = trace ? x.average.max_hold : x.average.sums;
        for (int bin = 0; bin < model::kFramePoints; ++bin) {
            uint64_t word = sram_->word(trace_address(channel, p.buffer, trace, bin));
            if (planted("sram_trace") && trace == 0 && bin == 300) word ^= 1ull << 3;
            if (word == model_trace[bin]) continue;
            if (first_bad[trace] < 0) {
                first_bad[trace] = bin;
                rtl[trace] = word;
                want[trace] = model_trace[bin];
            }
            ++differ[trace];
        }
    }
    ++average_traces_;
    ++max_traces_;
    const bool whole = p.distinct == 2 * model::kFramePoints && p.foreign == 0;
    record.traces_equal = whole && differ[0] == 0 && differ[1] == 0;
    for (int trace = 0; trace < 2; ++trace) {
        if (!differ[trace]) continue;
        note_(format("%s: %s trace in buffer %d, %d bins differ, first bin %d RTL 0x%09llx model 0x%09llx",
                     name.c_str(), trace ? "max-hold" : "average", p.buffer, differ[trace], first_bad[trace],
                     (unsigned long long)rtl[trace], (unsigned long long)want[trace]));
    }
    report_(record.traces_equal,
            format("%s: average and max-hold traces in SRAM buffer %d equal to the model (%d and %d bins differ, "
                   "final pass wrote %d of 8192 words, %d to another buffer)",
                   name.c_str(), p.buffer, differ[0], differ[1], p.distinct, p.foreign));
    const bool equal = record.traces_equal;
    buffer_records_.push_back(std::move(record));
    return equal;
}

void Scoreboard::compare(const TapBuffer& b, int channel, double time) {
    const TapTag& t = b.tag;
    const Key tag_key = std::make_tuple(channel, t.tuning, t.first_index);
    const bool kept = kept_.count(tag_key) > 0;
    if (t.epoch != epoch_ && !(kept && uint8_t(t.epoch + 1) == epoch_)) {
        ++stale_completions_;
        report_(false, format("channel %d average of epoch %u completed in epoch %u", channel, unsigned(t.epoch),
                              unsigned(epoch_)));
    }
    auto found = expected_.find(std::make_tuple(channel, t.tuning, t.first_index));
    if (found == expected_.end()) {
        report_(false, format("channel %d average of tuning %u from index %llu has no model average", channel,
                              unsigned(t.tuning), (unsigned long long)t.first_index));
        return;
    }
    ExpectedAverage& x = found->second;
    auto gone = dropped_.find(found->first);
    if (gone != dropped_.end() && gone->second != kTestDrop) {
        completed_after_drop_ += lost(gone->second);
        report_(false, format("channel %d tuning %u index %llu: completed, but the frame flow dropped it (%s)", channel,
                              unsigned(t.tuning), (unsigned long long)t.first_index, gone->second.c_str()));
    }
    if (kept) {
        note_(format("channel %d tuning %u index %llu: completed after the loss at edge %llu, which kept it", channel,
                     unsigned(t.tuning), (unsigned long long)t.first_index,
                     (unsigned long long)losses_[kept_[tag_key]].edge));
    }
    const model::AverageHeader& h = x.average.header;
    int differ = 0;
    int first_bad = -1;
    for (int bin = 0; bin < model::kFramePoints; ++bin) {
        if (b.sums[bin] != x.average.sums[bin]) {
            if (first_bad < 0) first_bad = bin;
            ++differ;
        }
    }
    bins_compared_ += model::kFramePoints;
    ++averages_compared_;
    const bool header = t.epoch == h.first.epoch && t.saturated == uint32_t(h.saturated_frames) && t.errors == 0 &&
                        b.order_errors == 0;
    if (differ) {
        report_(false, format("channel %d tuning %u index %llu: %d bins differ, first bin %d RTL 0x%09llx model "
                              "0x%09llx",
                              channel, unsigned(t.tuning), (unsigned long long)t.first_index, differ, first_bad,
                              (unsigned long long)b.sums[first_bad],
                              (unsigned long long)x.average.sums[first_bad]));
    }
    if (!header) {
        report_(false, format("channel %d tuning %u index %llu: header epoch %u/%u saturated %u/%d errors %u, "
                              "%d bins out of order",
                              channel, unsigned(t.tuning), (unsigned long long)t.first_index, unsigned(t.epoch),
                              unsigned(h.first.epoch), t.saturated, h.saturated_frames, t.errors, b.order_errors));
    }
    longest_delay_ = std::max(longest_delay_, time - x.time);
    const PassLog& p = passes_[channel];
    if (sram_ && p.buffer >= 0 && !p.consumed && p.foreign == 0 && p.distinct < 2 * model::kFramePoints) {
        ++early_completions_;
        deferred_[channel] = {true, found->first, t, time};
    } else if (!(planted("sram_skip") && channel == 1)) {
        compare_sram(x, channel, t, time);
    }
    // a candidate's averages of its current tuning are judged
    ChannelModel& c = channels_[channel];
    if (c.judged_left > 0 && t.tuning == c.settings.tuning && !kept) {
        --c.judged_left;
        for (model::SpurRecord r : c.discriminator.push(x.average)) {
            if (planted("model_record")) ++r.bin;
            records_.push_back(r);
            note_(format("model: spur record, channel %d tuning %u bin %d, average %d", r.channel,
                         unsigned(r.tuning), r.bin, r.average));
        }
    }
    if (!differ && header) {
        ++matched_[channel];
        report_(true, format("channel %d tuning %u average from index %llu: %d frames, %d saturated, 4096 bins "
                             "equal to the model (%.0f us after the model)",
                             channel, unsigned(t.tuning), (unsigned long long)t.first_index, h.frames,
                             h.saturated_frames, (time - x.time) * 1e-6));
    }
    x.matched = true;
}

void Scoreboard::restart_average(int channel, uint64_t first_index, double since) {
    ChannelModel& c = channels_[channel];
    int dropped = 0;
    for (auto it = expected_.begin(); it != expected_.end();) {
        if (std::get<0>(it->first) == channel && !it->second.matched && it->second.time >= since) {
            it = expected_.erase(it);
            ++dropped;
        } else {
            ++it;
        }
    }
    dropped_by_test_ += dropped;

    // sum the kept frames again from the restart
    c.averager.reset(c.averages);
    int replayed = 0;
    for (const RecentFrame& f : c.recent) {
        if (f.tag.first_index < first_index || f.tag.tuning != c.settings.tuning || f.tag.epoch != c.epoch) continue;
        ++replayed;
        if (c.averager.frames_in_progress() == 0 && f.tag.errors == 0) {
            flow_[channel].open_key = std::make_tuple(channel, f.tag.tuning, f.tag.first_index);
        }
        auto average = c.averager.push(f.tag, f.power);
        if (!average) continue;
        const auto key = std::make_tuple(channel, average->header.first.tuning, average->header.first.first_index);
        auto kept = expected_.find(key);
        if (kept != expected_.end() && kept->second.matched) continue;
        ExpectedAverage& x = expected_[key];
        x.average = std::move(*average);
        x.time = f.time;
    }
    rekey(channel, first_index);
    note_(format("channel %d averages restart with the frame from index %llu: %d model averages dropped, %d frames "
                 "summed again",
                 channel, (unsigned long long)first_index, dropped, replayed));
}

const ExpectedAverage* Scoreboard::find(int channel, uint8_t tuning, uint64_t first_index) const {
    auto found = expected_.find(std::make_tuple(channel, tuning, first_index));
    return found == expected_.end() ? nullptr : &found->second;
}

int Scoreboard::missing(double before, const std::vector<double>& faults, double margin) const {
    int count = 0;
    std::map<std::string, int> dropped;
    for (const auto& [key, x] : expected_) {
        if (x.matched || x.time >= before) continue;
        auto gone = dropped_.find(key);
        if (gone != dropped_.end() && gone->second != kTestDrop) {
            ++dropped[gone->second];
            continue;
        }
        bool excused = false;
        for (double f : faults) excused |= x.time > f - margin && x.time <= f;
        if (excused) continue;
        ++count;
        auto kept = kept_.find(key);
        report_(false, format("channel %d average of tuning %u from index %llu never completed in the RTL%s",
                              std::get<0>(key), unsigned(std::get<1>(key)), (unsigned long long)std::get<2>(key),
                              kept == kept_.end() ? ""
                                                  : format(", although the loss at edge %llu kept it",
                                                           (unsigned long long)losses_[kept->second].edge)
                                                        .c_str()));
    }
    int total = 0;
    std::string reasons;
    for (const auto& [why, n] : dropped) {
        total += n;
        reasons += format("%s%d %s", reasons.empty() ? "" : ", ", n, why.c_str());
    }
    note_(format("%d averages the model completed were dropped by retunes, losses and resets%s%s%s", total,
                 total ? " (" : "",
                 reasons.c_str(), total ? ")" : ""));
    note_(format("frame flow: %d frames cut from a channel by a retune, %d late frames joined their average, %d "
                 "retunes accepted while the mailbox was busy",
                 frames_cut_, late_joins_, accepts_ranged_));
    for (const auto& [code, span] : ring_latency_) {
        note_(format("ring writes at D = %d: %.0f to %.0f ns after the model made the frame", 64 << code,
                     span.first * 1e-3, span.second * 1e-3));
    }
    return count;
}

// Frame flow. Each model frame is followed from the channel through the
// ring, the FFT reader and the averaging unit's decision, so that the
// averages that a retune drops are known exactly.

void Scoreboard::flow_reset(bool sample_side) {
    for (FlowChannel& f : flow_) {
        if (sample_side) {
            f.made.clear();
            f.written.clear();
            f.deliveries.clear();
            f.accepts.clear();
            f.last_send = edge_;
            f.ring_seen = false;
        }
        f.reading = false;
        f.open = false;
    }
    fft_.clear();
    decisions_.clear();
    reader_checks_.clear();
    bins_ = 0;
    if (sample_side) segment_edge_ = edge_;
}

void Scoreboard::flow_fail(const std::string& what) {
    ++flow_failures_;
    if (flow_failures_ <= 20) report_(false, what);
}

void Scoreboard::drop(const Key& key, const std::string& why) {
    dropped_.emplace(key, why);
}

void Scoreboard::drop(const FlowFrame& frame, const std::string& why) {
    if (frame.keyed) drop(frame.key, why);
}

// complete_count of each ring, in clk_sample
void Scoreboard::ring_counts(const uint8_t (&complete)[8], double time) {
    for (int ch = 0; ch < 8; ++ch) {
        FlowChannel& f = flow_[ch];
        const uint8_t count = complete[ch] & 15;
        if (!f.ring_seen) {
            f.ring_seen = true;
            f.ring_count = count;
            continue;
        }
        for (int step = (count - f.ring_count) & 15; step > 0; --step) frame_written(ch, time);
        f.ring_count = count;
    }
}

// A ring write completes the oldest frame the model made that is not yet
// written. A frame of an older tuning still waiting when a frame of a newer
// one is made was never written. A retune restarts the channel, so the
// frame's last output was still in the channel. That holds only if the
// retune came sooner after the model made the frame than the shortest
// channel-to-ring latency seen at that decimation.
void Scoreboard::frame_written(int channel, double time) {
    FlowChannel& f = flow_[channel];
    while (f.made.size() > 1 && f.made.front().delivery < f.made.back().delivery) {
        const FlowFrame& lost = f.made.front();
        const double retune = f.deliveries.at(size_t(lost.delivery));
        auto latency = ring_latency_.find(lost.decimation);
        const std::string name = format("channel %d frame of tuning %u from index %llu", channel,
                                        unsigned(lost.tuning), (unsigned long long)lost.first_index);
        if (latency == ring_latency_.end()) {
            flow_fail(name + ": never written, and no ring write at its decimation to time it against the retune");
        } else if (retune - lost.made >= latency->second.first) {
            flow_fail(format("%s: never written, although the retune came %.0f ns after the model made it, and "
                             "ring writes follow within %.0f ns",
                             name.c_str(), (retune - lost.made) * 1e-3, latency->second.first * 1e-3));
        }
        drop(lost, "with a frame cut from the channel by the retune");
        ++frames_cut_;
        f.made.pop_front();
    }
    if (f.made.empty()) {
        flow_fail(format("channel %d ring completed a frame that the model did not make", channel));
        return;
    }
    FlowFrame& frame = f.made.front();
    const double latency = time - frame.made;
    auto [span, fresh] = ring_latency_.emplace(frame.decimation, std::make_pair(latency, latency));
    if (!fresh) {
        span->second.first = std::min(span->second.first, latency);
        span->second.second = std::max(span->second.second, latency);
    }
    f.written.push_back(frame);
    f.made.pop_front();
}

Scoreboard::FlowFrame* Scoreboard::next_written(int channel) {
    FlowChannel& f = flow_[channel];
    if (f.written.empty()) {
        flow_fail(format("channel %d ring released a frame that it never completed", channel));
        return nullptr;
    }
    return &f.written.front();
}

// Compare the retune that ended a frame's tuning with the edge at which the
// back end compared the tuning: 1 if it came before, 0 if not, -1 if the
// accept is not known closely enough to tell.
int Scoreboard::superseded(const FlowFrame& frame, uint64_t edge, const char* what) {
    const FlowChannel& f = flow_[frame.channel];
    if (size_t(frame.delivery) >= f.accepts.size()) return 0;
    const Accept& a = f.accepts[size_t(frame.delivery)];
    if (a.last <= edge) return 1;
    if (a.first > edge) return 0;
    flow_fail(format("channel %d frame of tuning %u from index %llu: %s at edge %llu, and the retune after it was "
                     "accepted between edges %llu and %llu",
                     frame.channel, unsigned(frame.tuning), (unsigned long long)frame.first_index, what,
                     (unsigned long long)edge, (unsigned long long)a.first, (unsigned long long)a.last));
    return -1;
}

// An accept waits in the control block while the mailbox is busy, so every
// accept up to an edge is known only once the mailbox was ready after it.
bool Scoreboard::accepts_known(int channel, uint64_t edge) const {
    return edge < edge_ && (ready_last_ >> channel & 1) && !(sends_last_ >> channel & 1);
}

// A skip needs the retune at or before the compare, and a read needs it after.
void Scoreboard::check_reader(const Decision& check) {
    const FlowFrame& frame = check.frame;
    const int replaced = superseded(frame, check.edge, check.read ? "read" : "released unread");
    if (check.read && replaced == 1) {
        flow_fail(format("channel %d frame of tuning %u from index %llu read although its tuning was replaced "
                         "before the reader compared it",
                         frame.channel, unsigned(frame.tuning), (unsigned long long)frame.first_index));
    }
    if (!check.read && replaced == 0) {
        flow_fail(format("channel %d frame of tuning %u from index %llu released unread while its tuning was "
                         "current",
                         frame.channel, unsigned(frame.tuning), (unsigned long long)frame.first_index));
    }
}

void Scoreboard::frame_flow(const FrameFlow& flow) {
    ++edge_;
    if (flow.reset) {
        if (!in_reset_) {
            if (!pass_pending_) lose(edge_);
            settle_pass(true);
        }
        in_reset_ = true;
        flow_reset(false);
        ready_before_ = ready_last_ = sends_last_ = 0;
        return;
    }
    in_reset_ = false;

    // Follow no frame from a fault until the sample reset it causes ends.
    // The abort drops the frames in the FFT, the fault voids every average,
    // and the reset empties the rings. No ring is read and no bin is taken
    // after the fault's own edge.
    if (flow.fault) {
        if (!pass_pending_ && !flow_down_) lose(edge_);
        settle_pass(false);
    }
    if (flow_down_ && !flow.fault && (flow.reads || flow.bin_taken) && !planted("time_excuse")) {
        flow_fail(format("edge %llu: %s after a lost clock, before the sample reset ended", (unsigned long long)edge_,
                         flow.reads ? "a ring read" : "a bin taken"));
    }
    if (flow.fault || flow_down_) {
        flow_reset(false);
        flow_down_ = true;
        ready_before_ = ready_last_;
        ready_last_ = flow.ready;
        sends_last_ = flow.sends;
        return;
    }

    // Take the accept from mailbox_send, which the control block raises one
    // edge after it accepts a retune and changes the channel's tuning, as
    // long as the mailbox was ready. A mailbox still busy with the previous
    // retune only bounds the accept to the edges since that one.
    for (int ch = 0; ch < 8; ++ch) {
        if (!(flow.sends >> ch & 1)) continue;
        FlowChannel& f = flow_[ch];
        Accept a;
        a.last = edge_ - 1;
        a.first = (ready_before_ >> ch & 1) ? a.last : std::max(f.last_send, segment_edge_) + 1;
        accepts_ranged_ += a.first != a.last;
        f.accepts.push_back(a);
        f.last_send = edge_;
    }

    // The reader compares a frame's tuning two edges before its first read
    // enable or its release unread is seen.
    for (int ch = 0; ch < 8; ++ch) {
        FlowChannel& f = flow_[ch];
        const bool read = flow.reads >> ch & 1;
        const bool release = flow.releases >> ch & 1;
        if (read && !f.reading) {
            f.reading = true;
            FlowFrame* frame = next_written(ch);
            if (!frame) continue;
            reader_checks_.push_back({*frame, edge_ - 2, true});
            fft_.push_back(*frame);
            f.written.pop_front();
        }
        if (!release) continue;
        if (f.reading || read) {
            f.reading = false;
            continue;
        }
        FlowFrame* frame = next_written(ch);
        if (!frame) continue;
        reader_checks_.push_back({*frame, edge_ - 2, false});
        drop(*frame, "with a frame skipped in the ring");
        f.written.pop_front();
    }
    for (auto check = reader_checks_.begin(); check != reader_checks_.end();) {
        if (!accepts_known(check->frame.channel, check->edge)) {
            ++check;
            continue;
        }
        check_reader(*check);
        check = reader_checks_.erase(check);
    }

    // Every frame the FFT reads reaches the averaging unit as 4096 bins in
    // order. The unit fetches the channel's tuning one edge after it takes
    // the first bin, which is two edges after the take is seen.
    if (flow.bin_taken) {
        if (bins_ % model::kFramePoints == 0) {
            if (fft_.empty()) {
                flow_fail("the averaging unit took the first bin of a frame that the FFT did not read");
            } else {
                decisions_.push_back({fft_.front(), edge_});
                fft_.pop_front();
            }
        }
        ++bins_;
    }
    while (!decisions_.empty() && accepts_known(decisions_.front().frame.channel, decisions_.front().edge + 1)) {
        decide(decisions_.front().frame, decisions_.front().edge);
        decisions_.pop_front();
    }

    ready_before_ = ready_last_;
    ready_last_ = flow.ready;
    sends_last_ = flow.sends;
}

// the averaging unit's decision on a frame whose first bin was seen taken at
// the edge given
void Scoreboard::decide(const FlowFrame& frame, uint64_t edge) {
    FlowChannel& f = flow_[frame.channel];
    if (sram_test_) {
        drop(frame, kTestDrop);
        return;
    }
    if (frame.errors) {
        if (f.open && (f.tuning != frame.tuning || f.epoch != frame.epoch)) {
            drop(f.key, "voided by a late frame with word errors");
        }
        f.open = false;
        return;
    }
    if (f.open && f.tuning == frame.tuning && f.epoch == frame.epoch) {
        const size_t next = size_t(frame.delivery);
        late_joins_ += next < f.accepts.size() && f.accepts[next].last <= edge + 1;
        if (++f.frames >= f.averages) f.open = false;
        pass_ = PassFrame();
        pass_.active = true;
        pass_.final = !f.open;
        pass_.channel = frame.channel;
        pass_.key = f.key;
        return;
    }

    // drop a late frame, or open an average and abandon the one in progress
    const int stale = superseded(frame, edge + 1, "decided");
    if (stale != 0) {
        drop(frame, "with a late frame dropped at the averaging unit");
        return;
    }
    if (f.open) drop(f.key, "abandoned by a tag change");
    const Key opened = std::make_tuple(frame.channel, frame.tuning, frame.first_index);
    if (frame.keyed && frame.key != opened) drop(frame.key, "with its first frame dropped");
    f.open = frame.averages > 1;
    f.tuning = frame.tuning;
    f.epoch = frame.epoch;
    f.frames = 1;
    f.averages = frame.averages;
    f.key = opened;
    pass_ = PassFrame();
    pass_.active = true;
    pass_.final = !f.open;
    pass_.channel = frame.channel;
    pass_.key = opened;
}

// Apply the loss rule at the edge at which a fault or a core reset is first
// seen. Every frame between a channel and the averaging unit's decision is
// dropped, and with it its average. Every open average is voided. The sample
// reset can be seen before the edge, so the final pass is judged at the edge
// itself in settle_pass().
void Scoreboard::lose(uint64_t edge) {
    LossRecord loss;
    loss.edge = edge;
    if (planted("time_excuse")) {
        pass_.active = false;
        note_(format("loss at edge %llu, judged by time", (unsigned long long)edge));
        losses_.push_back(std::move(loss));
        return;
    }
    auto take = [&](const FlowFrame& frame, int& count, LossState state) {
        ++count;
        loss.states[frame.channel] |= uint8_t(1u << state);
        if (!frame.keyed || dropped_.count(frame.key)) return;
        drop(frame, kLossFrame);
        loss.dropped.emplace_back(frame.key, kLossFrame);
    };
    for (const FlowChannel& f : flow_) {
        for (const FlowFrame& frame : f.made) take(frame, loss.frames_in_channel, kInChannel);
        for (const FlowFrame& frame : f.written) take(frame, loss.frames_waiting, kWaiting);
    }
    for (const FlowFrame& frame : fft_) take(frame, loss.frames_in_fft, kInFft);
    for (const Decision& d : decisions_) {
        take(d.frame, loss.frames_at_unit, kAtUnit);
        loss.undecided |= uint8_t(1u << d.frame.channel);
    }

    for (int ch = 0; ch < 8; ++ch) {
        const FlowChannel& f = flow_[ch];
        if (!f.open) continue;
        loss.unit_open |= uint8_t(1u << ch);
        loss.states[ch] |= uint8_t(1u << kOpen);
        if (dropped_.count(f.key)) continue;
        drop(f.key, kLossOpen);
        loss.dropped.emplace_back(f.key, kLossOpen);
    }
    losses_.push_back(std::move(loss));
    pass_pending_ = true;
}

// An average whose final pass ended before the edge is kept, although its
// completion may be reported after it. One whose pass has not ended is
// voided. A core reset also clears a completion not yet reported.
void Scoreboard::settle_pass(bool core_reset) {
    if (!pass_pending_) return;
    pass_pending_ = false;
    LossRecord& loss = losses_.back();
    loss.core_reset = core_reset;
    if (loss.edge != edge_) {
        flow_fail(format("loss seen at edge %llu, its fault or reset at edge %llu", (unsigned long long)loss.edge,
                         (unsigned long long)edge_));
    }
    const bool ended = pass_.landed && pass_.end_edge < loss.edge;
    if (pass_.active && pass_.final && !dropped_.count(pass_.key)) {
        if (!core_reset && ended && !planted("loss_keep_none")) {
            kept_[pass_.key] = losses_.size() - 1;
            loss.kept.push_back(pass_.key);
        } else {
            const char* why = ended ? kResetDone : kLossPass;
            drop(pass_.key, why);
            loss.dropped.emplace_back(pass_.key, why);
        }
    }
    if (pass_.active && pass_.final && !ended) loss.unit_open |= uint8_t(1u << pass_.channel);
    if (pass_.active) loss.states[pass_.channel] |= uint8_t(1u << (ended ? kPassEnded : kInPass));
    pass_.active = false;

    std::string averages;
    for (const auto& [key, why] : loss.dropped) {
        averages += format("%s channel %d tuning %u from index %llu dropped (%s)", averages.empty() ? "" : ",",
                           std::get<0>(key), unsigned(std::get<1>(key)), (unsigned long long)std::get<2>(key),
                           why.c_str());
    }
    for (const Key& key : loss.kept) {
        averages += format("%s channel %d tuning %u from index %llu kept", averages.empty() ? "" : ",",
                           std::get<0>(key), unsigned(std::get<1>(key)), (unsigned long long)std::get<2>(key));
    }
    note_(format("%s at edge %llu: frames %d in a channel, %d complete and unread, %d in the FFT, %d at the "
                 "averaging unit;%s",
                 core_reset ? "core reset" : "lost clock", (unsigned long long)loss.edge, loss.frames_in_channel,
                 loss.frames_waiting, loss.frames_in_fft, loss.frames_at_unit,
                 averages.empty() ? " no model average in flight" : averages.c_str()));
}

// Regroup the frames of a channel still on their way after an SRAM test,
// whose next average starts with the frame from first_index.
void Scoreboard::rekey(int channel, uint64_t first_index) {
    FlowChannel& f = flow_[channel];
    f.open = false;
    std::vector<FlowFrame*> frames;
    for (Decision& d : decisions_) frames.push_back(&d.frame);
    for (FlowFrame& frame : fft_) frames.push_back(&frame);
    for (FlowFrame& frame : f.written) frames.push_back(&frame);
    for (FlowFrame& frame : f.made) frames.push_back(&frame);
    bool open = false;
    int count = 0;
    Key key;
    for (FlowFrame* frame : frames) {
        if (frame->channel != channel || frame->first_index < first_index) continue;
        frame->keyed = !frame->errors;
        if (frame->errors) {
            open = false;
            continue;
        }
        if (!open) {
            open = true;
            count = 0;
            key = std::make_tuple(channel, frame->tuning, frame->first_index);
        }
        frame->key = key;
        if (++count >= frame->averages) open = false;
    }
}

}  // namespace ssa::tb
