// Pipelined ZBT SRAM, 1M x 36, at its pins

#include "sram_model.h"

#include <algorithm>
#include <cstdio>

namespace ssa::tb {

namespace {

constexpr uint64_t kWordMask = (uint64_t(1) << 36) - 1;
constexpr size_t kMessages = 30;
constexpr size_t kHistory = 12;

uint64_t bank0_group(const SramPins& p) {
    return (uint64_t(p.address) << 3) | (uint64_t(p.ce_n) << 2) | (uint64_t(p.we_n) << 1) | uint64_t(p.adv_ld);
}

uint64_t byte_write_group(const SramPins& p) {
    return p.bw_n;
}

uint64_t data_group(const SramPins& p) {
    return p.dq & kWordMask;
}

}  // namespace

uint64_t SramFault::data(uint64_t word) const {
    const uint64_t bit = uint64_t(1) << line;
    const uint64_t second = uint64_t(1) << other;
    if (kind == kDataStuck) return level ? word | bit : word & ~bit;
    if (kind == kDataShort && ((word & bit) == 0 || (word & second) == 0)) return word & ~bit & ~second;
    return word;
}

uint32_t SramFault::route(uint32_t address) const {
    const uint32_t bit = uint32_t(1) << line;
    const uint32_t second = uint32_t(1) << other;
    if (kind == kAddressStuck) return level ? address | bit : address & ~bit;
    if (kind == kAddressShort && ((address & bit) == 0 || (address & second) == 0)) return address & ~bit & ~second;
    return address;
}

uint8_t SramFault::byte_writes(uint8_t bw_n) const {
    if (kind != kByteWriteStuck) return bw_n;
    const unsigned bit = 1u << line;
    return uint8_t(level ? (bw_n | bit) : (bw_n & ~bit));
}

uint64_t SramFault::store(uint32_t word_address, uint64_t word) const {
    if (kind != kBadWord || word_address != address) return word;
    const uint64_t bit = uint64_t(1) << line;
    return level ? word | bit : word & ~bit;
}

std::string SramFault::name() const {
    char text[80];
    switch (kind) {
    case kDataStuck: std::snprintf(text, sizeof text, "DQ%d stuck at %d", line, int(level)); break;
    case kDataShort: std::snprintf(text, sizeof text, "DQ%d and DQ%d shorted (wired AND)", line, other); break;
    case kByteWriteStuck:
        std::snprintf(text, sizeof text, "BW%d stuck %s", line, level ? "inactive" : "active");
        break;
    case kAddressStuck: std::snprintf(text, sizeof text, "A%d stuck at %d", line, int(level)); break;
    case kAddressShort: std::snprintf(text, sizeof text, "A%d and A%d shorted (wired AND)", line, other); break;
    case kBadWord:
        std::snprintf(text, sizeof text, "bit %d of word 0x%05x holds only %d", line, unsigned(address), int(level));
        break;
    default: std::snprintf(text, sizeof text, "no fault"); break;
    }
    return text;
}

SramModel::SramModel(const SramTiming& timing) : t_(timing) {}

uint64_t SramModel::word(uint32_t address) const {
    auto found = memory_.find(address);
    return found == memory_.end() ? 0 : found->second;
}

const SramPins& SramModel::pins_at(uint64_t h) const {
    for (auto it = history_.rbegin(); it != history_.rend(); ++it) {
        if (it->first == h) return it->second;
    }
    return history_.front().second;
}

void SramModel::error(uint64_t h, const std::string& text) {
    if (h <= forgive_until_) {
        ++notes_;
        return;
    }
    ++errors_;
    if (messages_.size() < kMessages) {
        char prefix[48];
        std::snprintf(prefix, sizeof prefix, "sram, half %llu: ", (unsigned long long)h);
        messages_.push_back(prefix + text);
    }
}

void SramModel::contend(const Interval& fpga, const Interval& sram) {
    const double gap = std::max(sram.start - fpga.end, fpga.start - sram.end);
    worst_gap_ = std::min(worst_gap_, gap);
    if (gap < 0) {
        char text[120];
        std::snprintf(text, sizeof text, "FPGA and SRAM both drive DQ for %.2f ns", -gap);
        error(current_half_, text);
    }
}

void SramModel::half(uint64_t h, const SramPins& pins) {
    current_half_ = h;
    const SramPins previous = history_.empty() ? pins : history_.back().second;
    history_.push_back({h, pins});
    if (history_.size() > kHistory) history_.pop_front();

    // the clock is high in the first half of each clk_core cycle
    if (pins.clock != (h % 2 == 0) && !clock_reported_ && h > forgive_until_) {
        clock_reported_ = true;
        error(h, "sram_clk is not in phase with clk_core");
    }

    // FPGA drivers turn on or off at this boundary
    const uint64_t enable = pins.dq_enable & kWordMask;
    if (enable != 0 && enable != kWordMask) error(h, "DQ partly driven");
    const bool drive = enable != 0;
    const bool drove = (previous.dq_enable & kWordMask) != 0;
    if (drive && !drove) {
        driving_ = true;
        drive_start_ = at(h) + t_.enable_min + t_.trace_min;
        for (const Interval& sram : sram_drive_) contend({drive_start_, 1e18}, sram);
    } else if (!drive && drove && driving_) {
        driving_ = false;
        Interval interval{drive_start_, at(h) + t_.enable_max + t_.enable_route + t_.trace_max};
        for (const Interval& sram : sram_drive_) contend(interval, sram);
        fpga_drive_.push_back(interval);
    }

    // SRAM edge two halves back, now that the halves after it are known
    if (h >= 3 && pins_at(h - 2).clock && !pins_at(h - 3).clock) edge(h - 2);

    // forget what lies in the past
    const double horizon = at(h) - 6 * t_.period;
    while (!sram_drive_.empty() && sram_drive_.front().end < horizon) sram_drive_.pop_front();
    while (!fpga_drive_.empty() && fpga_drive_.front().end < horizon) fpga_drive_.pop_front();
    while (!read_data_.empty() && read_data_.front().valid_to < horizon) read_data_.pop_front();
}

bool SramModel::stable(uint64_t b, uint64_t (*group)(const SramPins&), bool bank1, const char* name) {
    const double half = t_.period / 2;
    auto skew = [&](uint64_t x) {
        return t_.output_skew + t_.trace_mismatch + (bank1 ? t_.bank_skew : 0.0) + (x % 2 ? t_.duty_error : 0.0);
    };

    // last change at or before the edge, first change after it
    double setup = 1e9;
    for (uint64_t back = 0; back < 6 && back < b; ++back) {
        const uint64_t x = b - back;
        if (group(pins_at(x)) != group(pins_at(x - 1))) {
            setup = double(b - x) * half - skew(x);
            break;
        }
    }
    double hold = 1e9;
    for (uint64_t x = b + 1; x <= b + 2; ++x) {
        if (group(pins_at(x)) != group(pins_at(x - 1))) {
            hold = double(x - b) * half - skew(x);
            break;
        }
    }
    worst_setup_ = std::min(worst_setup_, setup);
    worst_hold_ = std::min(worst_hold_, hold);
    if (setup < t_.setup || hold < t_.hold) {
        char text[120];
        std::snprintf(text, sizeof text, "%s setup %.2f ns, hold %.2f ns at the SRAM", name, setup, hold);
        error(b, text);
        return false;
    }
    return true;
}

void SramModel::edge(uint64_t b) {
    const SramPins& p = pins_at(b);
    const double half = t_.period / 2;
    stable(b, bank0_group, false, "address and control");
    if (!p.ce_n && !p.we_n) stable(b, byte_write_group, true, "byte writes");

    // take the data of the write two edges back
    while (!pending_.empty() && pending_.front().data_edge <= b) {
        const PendingWrite write = pending_.front();
        pending_.pop_front();
        if (write.data_edge != b) continue;

        // the drivers must be on from before the setup window to after the hold
        const double on_by = t_.enable_max + t_.enable_route + t_.trace_max - t_.output_min - t_.trace_min + t_.setup;
        const double off_after = t_.output_max + t_.trace_max + t_.hold - t_.enable_min - t_.trace_min;
        const uint64_t halves_before = uint64_t(on_by / half) + 1;
        const uint64_t halves_after = std::max<uint64_t>(1, uint64_t(off_after / half) + 1);
        bool driven = b >= halves_before;
        for (uint64_t x = b - std::min(b, halves_before); x < b + halves_after && x <= b + 2; ++x) {
            if ((pins_at(x).dq_enable & kWordMask) != kWordMask) driven = false;
        }
        const bool good = stable(b, data_group, true, "write data");
        uint64_t value = memory_.count(write.address) ? memory_[write.address] : 0;
        const uint64_t net = fault_.data(p.dq & kWordMask);
        for (int lane = 0; lane < 4; ++lane) {
            if (!((write.bw_n >> lane) & 1)) {
                const uint64_t mask = uint64_t(0x1FF) << (9 * lane);
                value = (value & ~mask) | (net & mask);
            }
        }
        value = fault_.store(write.address, value);
        memory_[write.address] = value;
        if (driven && good) {
            poisoned_.erase(write.address);
        } else {
            poisoned_.insert(write.address);
            if (!driven) error(b, "write data not driven at address " + std::to_string(write.address));
        }
        if (on_write) on_write(write.address, value);
    }

    // command sampled at this edge
    const uint32_t address = fault_.route(p.address & 0xFFFFF);
    if (p.adv_ld) {
        error(b, "ADV/LD high, bursts are not used");
    } else if (!p.ce_n && !p.we_n) {
        ++writes_;
        pending_.push_back({b + 4, address, uint8_t(fault_.byte_writes(p.bw_n & 0xF))});
    } else if (!p.ce_n) {
        ++reads_;
        for (const PendingWrite& write : pending_) {
            if (write.address == address) {
                error(b, "read of address " + std::to_string(address) + " with its write in flight");
            }
        }
        uint64_t data = poison_ & kWordMask;
        if (!memory_.count(address)) {
            error(b, "read of unwritten address " + std::to_string(address));
        } else if (poisoned_.count(address)) {
            error(b, "read of address " + std::to_string(address) + " holding a corrupted write");
        } else {
            data = fault_.data(memory_[address]);
        }
        if (!p.oe_n) {
            Interval interval{at(b + 2) + t_.output_min + t_.trace_min + t_.clock_to_low_z,
                              at(b + 4) + t_.output_max + t_.trace_max + t_.clock_to_high_z};
            for (const Interval& fpga : fpga_drive_) contend(fpga, interval);
            if (driving_) contend({drive_start_, 1e18}, interval);
            sram_drive_.push_back(interval);
            read_data_.push_back(
                {at(b + 2) + t_.output_max + t_.trace_max + t_.clock_to_output + t_.trace_max + t_.input_max,
                 at(b + 4) + t_.output_min + t_.trace_min + t_.output_hold + t_.trace_min + t_.input_min, data});
        }
    }
}

uint64_t SramModel::capture(uint64_t n) {
    const double from = at(2 * n) - t_.bank_skew - t_.capture_setup;
    const double to = at(2 * n) + t_.bank_skew + t_.capture_hold;
    for (const ReadData& read : read_data_) {
        if (read.valid_from <= from && to <= read.valid_to) return read.data;
    }

    // nothing stable at the register: it takes an arbitrary word
    poison_ ^= poison_ << 13;
    poison_ ^= poison_ >> 7;
    poison_ ^= poison_ << 17;
    return poison_ & kWordMask;
}

}  // namespace ssa::tb
