// Averaging unit reference

#include "reference.h"

#include "backend.h"

namespace ssa::tb {

uint32_t sram_address(int channel, int buffer, int trace, int bin) {
    return (uint32_t(channel) << 15) | (uint32_t(buffer) << 13) | (uint32_t(trace) << 12) | uint32_t(bin);
}

uint32_t Header::word(int register_offset) const {
    switch (register_offset) {
        case 1:
            return uint32_t(tuning) | (uint32_t(epoch) << 8) | (uint32_t(decimation) << 16) | (uint32_t(gain) << 20) |
                   (uint32_t(overlap) << 24) | (uint32_t(complete) << 28) | (uint32_t(saturated != 0) << 29);
        case 2:
            return offset;
        case 3:
            return uint32_t(frames) | (uint32_t(n) << 16);
        case 4:
            return uint32_t(first_index);
        case 5:
            return uint32_t(first_index >> 32) & 0xFFFF;
        case 6:
            return uint32_t(saturated);
        default:
            return 0;
    }
}

void Reference::reset() {
    channels = {};
    headers = {};
    writes.clear();
    taps.clear();
    voids.clear();
}

Decision Reference::decide(const Tag& tag, int frames_per_average, const Settings& settings) const {
    const Channel& c = channels[tag.channel];
    Decision d;
    const bool same = c.acc_valid && tag.tuning == c.acc.tuning && tag.epoch == c.acc.epoch;
    if (tag.errors != 0) {
        d.void_previous = c.acc_valid;
    } else if (same) {
        d.mode = Decision::Mode::Accumulate;
        d.buffer = c.acc_buffer;
        d.n = c.acc.n;
        d.final = c.acc.frames + 1 == c.acc.n;
    } else if (tag.tuning != settings.tuning) {
        // a late frame of an older tuning opens nothing
    } else {
        d.mode = Decision::Mode::Open;
        d.void_previous = c.acc_valid;
        d.n = frames_per_average < 1 ? 1 : frames_per_average > 1024 ? 1024 : frames_per_average;
        d.final = d.n == 1;
        d.buffer = 0;
        for (int b = 2; b >= 0; --b) {
            const bool taken = (c.latest_valid && c.latest_buffer == b) || (c.held_valid && c.held_buffer == b);
            if (!taken) d.buffer = b;
        }
    }
    return d;
}

void Reference::apply(const Decision& d, const Tag& tag, const Settings& settings, const std::vector<Bin>& bins,
                      uint64_t frame) {
    Channel& c = channels[tag.channel];
    if (d.void_previous) void_average(tag.channel);
    if (d.mode == Decision::Mode::Discard) return;

    if (d.mode == Decision::Mode::Open) {
        c.acc_valid = true;
        c.acc_buffer = d.buffer;
        c.acc = Header();
        c.acc.tuning = tag.tuning;
        c.acc.epoch = tag.epoch;
        c.acc.decimation = settings.decimation;
        c.acc.gain = settings.gain;
        c.acc.overlap = settings.overlap;
        c.acc.offset = settings.offset;
        c.acc.n = d.n;
        c.acc.first_index = tag.first_index;
    }
    c.acc.frames += 1;
    if (tag.saturated != 0) c.acc.saturated += 1;
    c.acc.complete = d.final;
    headers[tag.channel][d.buffer] = c.acc;

    Tag average_tag;
    average_tag.channel = tag.channel;
    average_tag.tuning = c.acc.tuning;
    average_tag.epoch = c.acc.epoch;
    average_tag.first_index = c.acc.first_index;
    average_tag.saturated = uint32_t(c.acc.saturated);

    // write each bin's average word, then its max-hold word
    for (size_t i = 0; i < bins.size(); ++i) {
        const uint32_t average = sram_address(tag.channel, d.buffer, kAverageTrace, bins[i].index);
        const uint32_t max_hold = sram_address(tag.channel, d.buffer, kMaxHoldTrace, bins[i].index);
        uint64_t sum = bins[i].power;
        uint64_t larger = bins[i].power;
        if (d.mode == Decision::Mode::Accumulate) {
            sum = model::float_add(memory[average], bins[i].power);
            larger = model::float_max(memory[max_hold], bins[i].power);
        }
        memory[average] = sum;
        memory[max_hold] = larger;
        writes.push_back({average, sum, frame});
        writes.push_back({max_hold, larger, frame});
        if (d.final) taps.push_back({bins[i].index, sum, i == 0, i + 1 == bins.size(), average_tag, frame});
    }
    if (d.final) {
        c.completion_pending = true;
        c.final_frame = frame;
    }
}

bool Reference::complete(int channel) {
    Channel& c = channels[channel];
    if (!c.completion_pending) return false;
    c.completion_pending = false;
    c.acc_valid = false;
    c.latest_valid = true;
    c.latest_buffer = c.acc_buffer;
    ++c.completed;
    return true;
}

void Reference::void_average(int channel) {
    Channel& c = channels[channel];
    if (!c.acc_valid) return;
    c.acc_valid = false;
    c.completion_pending = false;
    ++c.voided;
    voids.push_back(channel);
}

void Reference::void_all() {
    for (int channel = 0; channel < 8; ++channel) void_average(channel);
}

bool Reference::hold(int channel) {
    Channel& c = channels[channel];
    if (!c.latest_valid) return false;
    c.held_valid = true;
    c.held_buffer = c.latest_buffer;
    c.latest_valid = false;
    return true;
}

void Reference::release(int channel) {
    channels[channel].held_valid = false;
}

uint32_t Reference::status(int channel) const {
    const Channel& c = channels[channel];
    const uint32_t frames = c.acc_valid ? uint32_t(c.acc.frames) & 0xF : 0;
    return (frames << 4) | (uint32_t(c.acc_valid) << 2) | (uint32_t(c.latest_valid) << 1) | uint32_t(c.held_valid);
}

uint32_t Reference::counts(int channel) const {
    return uint32_t(channels[channel].completed) | (uint32_t(channels[channel].voided) << 16);
}

}  // namespace ssa::tb
