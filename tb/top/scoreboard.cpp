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
    segment_open_ = true;
    mapped_ = false;
    waiting_.clear();
    receiver_.reset();
    expected_index_ = 0;
    rtl_locked_seen_ = false;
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
        retune_times_[e.channel].push_back(e.time);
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
    if (rtl_locked_seen_) {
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
        auto average = c.averager.push(frame->tag, model::spectrum(*frame));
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
        p.distinct = 0;
        p.foreign = 0;
        p.consumed = false;
        p.seen.assign(2 * model::kFramePoints, 0);
    }
    if (p.seen.empty()) return;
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
    if (t.epoch != epoch_) {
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
    if (c.judged_left > 0 && t.tuning == c.settings.tuning) {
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

const ExpectedAverage* Scoreboard::find(int channel, uint8_t tuning, uint64_t first_index) const {
    auto found = expected_.find(std::make_tuple(channel, tuning, first_index));
    return found == expected_.end() ? nullptr : &found->second;
}

int Scoreboard::missing(double before, const std::vector<double>& faults, double margin) const {
    int count = 0;
    int superseded = 0;
    for (const auto& [key, x] : expected_) {
        if (x.matched || x.time >= before) continue;
        bool excused = false;
        for (double f : faults) excused |= x.time > f - margin && x.time <= f;
        if (excused) continue;
        for (double t : retune_times_[std::get<0>(key)]) excused |= t > x.time && t <= x.time + retune_margin_;
        if (excused) {
            ++superseded;
            continue;
        }
        ++count;
        report_(false, format("channel %d average of tuning %u from index %llu never completed in the RTL",
                              std::get<0>(key), unsigned(std::get<1>(key)), (unsigned long long)std::get<2>(key)));
    }
    if (retune_margin_ > 0) {
        note_(format("%d averages not looked for, each followed by a retune of its channel within %.1f ms", superseded,
                     retune_margin_ * 1e-9));
    }
    return count;
}

}  // namespace ssa::tb
