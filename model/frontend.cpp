// Receiver, zoom channel and framing
#include "frontend.h"

#include <algorithm>
#include <stdexcept>

#include "tables_gen.h"

namespace ssa::model {

namespace {

// nibble times x^4 modulo x^4 + x + 1
constexpr std::array<uint8_t, 16> make_crc_table() {
    std::array<uint8_t, 16> table{};
    for (uint32_t value = 0; value < 16; ++value) {
        uint32_t remainder = value << 4;
        for (int bit = 7; bit >= 4; --bit) {
            if (remainder & (1u << bit)) remainder ^= 0x13u << (bit - 4);
        }
        table[value] = static_cast<uint8_t>(remainder);
    }
    return table;
}

constexpr std::array<uint8_t, 16> kCrcTable = make_crc_table();

int32_t sat(int64_t value, int bits, bool& clipped) {
    const int64_t high = (int64_t{1} << (bits - 1)) - 1;
    const int64_t low = -(int64_t{1} << (bits - 1));
    if (value > high) {
        clipped = true;
        return static_cast<int32_t>(high);
    }
    if (value < low) {
        clipped = true;
        return static_cast<int32_t>(low);
    }
    return static_cast<int32_t>(value);
}

int32_t sat32(int64_t value) {
    bool clipped = false;
    return sat(value, 32, clipped);
}

// half-band taps that are not zero
struct HalfbandTaps {
    int count = 0;
    std::array<int, kHalfbandTaps> index{};
    std::array<int64_t, kHalfbandTaps> value{};
};

HalfbandTaps make_halfband_taps() {
    HalfbandTaps taps;
    for (int t = 0; t < kHalfbandTaps; ++t) {
        if (tables::halfband[t] != 0) {
            taps.index[taps.count] = t;
            taps.value[taps.count] = tables::halfband[t];
            ++taps.count;
        }
    }
    return taps;
}

const HalfbandTaps kHalfband = make_halfband_taps();

}  // namespace

// input word

uint32_t crc4(uint32_t bits_31_to_4) {
    uint32_t remainder = 0;
    for (int shift = 24; shift >= 0; shift -= 4) {
        remainder = kCrcTable[remainder ^ ((bits_31_to_4 >> shift) & 0xFu)];
    }
    return remainder;
}

uint32_t make_word(int32_t phase, uint32_t tag) {
    const uint32_t upper = ((static_cast<uint32_t>(phase) & 0xFFFFFFu) << 4) | (tag & 0xFu);
    return (upper << 4) | crc4(upper);
}

int32_t word_phase(uint32_t word) {
    return static_cast<int32_t>(word) >> 8;
}

uint32_t word_tag(uint32_t word) {
    return (word >> 4) & 0xFu;
}

bool word_check_ok(uint32_t word) {
    return crc4(word >> 4) == (word & 0xFu);
}

uint8_t lane_byte(uint32_t word, int lane) {
    return static_cast<uint8_t>(word >> (8 * (3 - lane)));
}

// receiver

void Receiver::reset() {
    locked_ = false;
    have_tag_ = false;
    last_tag_ = 0;
    last_good_ = 0;
    good_run_ = 0;
    bad_history_ = 0;
    index_ = 0;
}

ReceivedSample Receiver::push(uint32_t word) {
    const uint32_t tag = word_tag(word);
    const bool good = word_check_ok(word) && have_tag_ && tag == ((last_tag_ + 1) & 0xFu);
    have_tag_ = true;
    last_tag_ = tag;

    // update the run of good words and the window of the last 64
    bad_history_ = (bad_history_ << 1) | (good ? 0u : 1u);
    good_run_ = good ? std::min(good_run_ + 1, kLockWords) : 0;
    if (!locked_ && good_run_ >= kLockWords) {
        locked_ = true;
    } else if (locked_ && __builtin_popcountll(bad_history_) >= kLossWords) {
        locked_ = false;
    }

    // substitute a bad word with the last good phase
    ReceivedSample sample;
    if (good) {
        last_good_ = word_phase(word);
        sample.phase = last_good_;
    } else {
        sample.phase = last_good_;
        sample.error = true;
    }
    sample.locked = locked_;
    sample.index = index_;
    index_ = (index_ + 1) & ((uint64_t{1} << 48) - 1);
    return sample;
}

// zoom channel

Channel::Channel(int cic_stages) : cic_stages_(cic_stages) {
    if (cic_stages < 1 || cic_stages > kMaxCicStages) {
        throw std::invalid_argument("Channel: CIC stages must be 1 to 10");
    }
    width_ = 24 + 10 * cic_stages;
    scratch_.reserve(2);
    retune(RetuneSettings{});
}

void Channel::retune(const RetuneSettings& settings) {
    if (settings.decimation < 0 || settings.decimation > 6) {
        throw std::invalid_argument("Channel: decimation code must be 0 to 6");
    }
    if (settings.gain < 0 || settings.gain > 15) {
        throw std::invalid_argument("Channel: gain shift must be 0 to 15");
    }
    settings_ = settings;
    pre_shift_ = cic_stages_ * (6 - settings.decimation);
    run_ = (width_ - pre_shift_ <= 64 ? kNarrowRuns : kWideRuns)[cic_stages_ - 1];
    rate_ = 16u << settings.decimation;
    rate_count_ = 0;
    nco_phase_ = 0;
    samples_in_ = 0;
    error_pending_ = false;
    registers_ = Registers<Wide, kMaxCicStages>{};
    drop_ = width_ - pre_shift_ - 32;
    cic_count_ = 0;
    cic_pos_ = 0;
    cic_history_i_.fill(0);
    cic_history_q_.fill(0);
    fir_count_ = 0;
    fir_pos_ = 0;
    fir_history_i_.fill(0);
    fir_history_q_.fill(0);
    halfband_count_ = 0;
}

unsigned __int128 Channel::integrator(int stage, bool q) const {
    return q ? registers_.integrator_q[stage] : registers_.integrator_i[stage];
}

void Channel::set_integrator(int stage, bool q, unsigned __int128 value) {
    (q ? registers_.integrator_q : registers_.integrator_i)[stage] = value;
}

void Channel::nco(uint32_t phase, int32_t& sine, int32_t& cosine) {
    const uint32_t quadrant = phase >> 30;
    const int a = static_cast<int>((phase >> 20) & 0x3FFu);
    const int64_t d = static_cast<int64_t>((phase >> 10) & 0x3FFu) - 512;
    const int64_t s = tables::nco_quarter[a];
    const int64_t c = tables::nco_quarter[1023 - a];

    // first-order correction inside the table step
    const int64_t s1 = s + ((d * ((c * 1609) >> 13) + (int64_t{1} << 16)) >> 17);
    const int64_t c1 = c - ((d * ((s * 1609) >> 13) + (int64_t{1} << 16)) >> 17);

    const int64_t swapped_sine = (quadrant & 1u) ? c1 : s1;
    const int64_t swapped_cosine = (quadrant & 1u) ? s1 : c1;
    sine = static_cast<int32_t>((quadrant & 2u) ? -swapped_sine : swapped_sine);
    cosine = static_cast<int32_t>((quadrant == 1 || quadrant == 2) ? -swapped_cosine : swapped_cosine);
}

void Channel::mix(int32_t x, uint32_t phase, int32_t& i, int32_t& q) {
    int32_t sine;
    int32_t cosine;
    nco(phase, sine, cosine);
    i = static_cast<int32_t>((int64_t{x} * cosine + (int64_t{1} << 16)) >> 17);
    q = static_cast<int32_t>((-(int64_t{x} * sine) + (int64_t{1} << 16)) >> 17);
}

// The low pre-shift bits of every CIC register are always zero, so the
// registers are kept shifted right by the pre-shift. That leaves 52 bits at
// D = 64 and 59 at D = 128 with seven stages, which fit one 64-bit word. The
// words wrap at 2^64 or 2^128 instead of the register width, and only bits
// below the width are ever read, where both wraps agree.
template <typename Word, int Stages, typename Storage, int Size>
inline bool Channel::cic_step(Registers<Storage, Size>& registers, uint32_t& nco_phase, uint32_t& rate_count,
                              int32_t x, int32_t& cic_i, int32_t& cic_q) const {
    int32_t mixed_i;
    int32_t mixed_q;
    mix(x, nco_phase, mixed_i, mixed_q);
    nco_phase += settings_.offset;

    // integrators at the input rate
    Word value_i = static_cast<Word>(static_cast<int64_t>(mixed_i));
    Word value_q = static_cast<Word>(static_cast<int64_t>(mixed_q));
    for (int s = 0; s < Stages; ++s) {
        value_i += static_cast<Word>(registers.integrator_i[s]);
        registers.integrator_i[s] = value_i;
        value_q += static_cast<Word>(registers.integrator_q[s]);
        registers.integrator_q[s] = value_q;
    }
    if (++rate_count < rate_) return false;
    rate_count = 0;

    // combs at the output rate
    for (int s = 0; s < Stages; ++s) {
        const Word delayed_i = static_cast<Word>(registers.comb_i[s]);
        registers.comb_i[s] = value_i;
        value_i -= delayed_i;
        const Word delayed_q = static_cast<Word>(registers.comb_q[s]);
        registers.comb_q[s] = value_q;
        value_q -= delayed_q;
    }
    cic_i = static_cast<int32_t>(static_cast<uint32_t>(value_i >> drop_));
    cic_q = static_cast<int32_t>(static_cast<uint32_t>(value_q >> drop_));
    return true;
}

template <typename Word, int Stages>
void Channel::run(const int32_t* phase, const uint8_t* error, std::size_t count, uint64_t first_index,
                  std::vector<OutputSample>& out) {
    OutputSample sample;
    int32_t cic_i;
    int32_t cic_q;
    samples_in_ += count;

    // work on the registers in place for a few samples
    if (count < 16) {
        for (std::size_t n = 0; n < count; ++n) {
            if (error && error[n]) error_pending_ = true;
            if (!cic_step<Word, Stages>(registers_, nco_phase_, rate_count_, phase[n], cic_i, cic_q)) continue;
            const uint64_t index = (first_index + n) & ((uint64_t{1} << 48) - 1);
            if (filter(cic_i, cic_q, index, sample)) out.push_back(sample);
        }
        return;
    }

    // hold the registers in locals while a block runs
    Registers<Word, Stages> local;
    for (int s = 0; s < Stages; ++s) {
        local.integrator_i[s] = static_cast<Word>(registers_.integrator_i[s]);
        local.integrator_q[s] = static_cast<Word>(registers_.integrator_q[s]);
        local.comb_i[s] = static_cast<Word>(registers_.comb_i[s]);
        local.comb_q[s] = static_cast<Word>(registers_.comb_q[s]);
    }
    uint32_t nco_phase = nco_phase_;
    uint32_t rate_count = rate_count_;
    for (std::size_t n = 0; n < count; ++n) {
        if (error && error[n]) error_pending_ = true;
        if (!cic_step<Word, Stages>(local, nco_phase, rate_count, phase[n], cic_i, cic_q)) continue;
        const uint64_t index = (first_index + n) & ((uint64_t{1} << 48) - 1);
        if (filter(cic_i, cic_q, index, sample)) out.push_back(sample);
    }
    for (int s = 0; s < Stages; ++s) {
        registers_.integrator_i[s] = local.integrator_i[s];
        registers_.integrator_q[s] = local.integrator_q[s];
        registers_.comb_i[s] = local.comb_i[s];
        registers_.comb_q[s] = local.comb_q[s];
    }
    nco_phase_ = nco_phase;
    rate_count_ = rate_count;
}

const Channel::RunFunction Channel::kNarrowRuns[kMaxCicStages] = {
    &Channel::run<uint64_t, 1>, &Channel::run<uint64_t, 2>, &Channel::run<uint64_t, 3>,
    &Channel::run<uint64_t, 4>, &Channel::run<uint64_t, 5>, &Channel::run<uint64_t, 6>,
    &Channel::run<uint64_t, 7>, &Channel::run<uint64_t, 8>, &Channel::run<uint64_t, 9>,
    &Channel::run<uint64_t, 10>,
};

const Channel::RunFunction Channel::kWideRuns[kMaxCicStages] = {
    &Channel::run<Wide, 1>, &Channel::run<Wide, 2>, &Channel::run<Wide, 3>, &Channel::run<Wide, 4>,
    &Channel::run<Wide, 5>, &Channel::run<Wide, 6>, &Channel::run<Wide, 7>, &Channel::run<Wide, 8>,
    &Channel::run<Wide, 9>, &Channel::run<Wide, 10>,
};

bool Channel::filter(int32_t cic_i, int32_t cic_q, uint64_t index, OutputSample& out) {
    if (probe_) {
        probe_->cic_i.push_back(cic_i);
        probe_->cic_q.push_back(cic_q);
    }

    // compensating FIR after each odd-numbered CIC output
    cic_pos_ = cic_pos_ == 0 ? kCompTaps - 1 : cic_pos_ - 1;
    cic_history_i_[cic_pos_] = cic_history_i_[cic_pos_ + kCompTaps] = cic_i;
    cic_history_q_[cic_pos_] = cic_history_q_[cic_pos_ + kCompTaps] = cic_q;
    const bool cic_odd = (cic_count_++ & 1u) != 0;
    if (!cic_odd) return false;
    int64_t sum_i = 0;
    int64_t sum_q = 0;
    for (int t = 0; t < kCompTaps; ++t) {
        sum_i += int64_t{tables::comp_fir[t]} * cic_history_i_[cic_pos_ + t];
        sum_q += int64_t{tables::comp_fir[t]} * cic_history_q_[cic_pos_ + t];
    }
    const int32_t fir_i = sat32((sum_i + (int64_t{1} << 16)) >> 17);
    const int32_t fir_q = sat32((sum_q + (int64_t{1} << 16)) >> 17);
    if (probe_) {
        probe_->fir_i.push_back(fir_i);
        probe_->fir_q.push_back(fir_q);
    }

    // half-band after each odd-numbered FIR output
    fir_pos_ = fir_pos_ == 0 ? kHalfbandTaps - 1 : fir_pos_ - 1;
    fir_history_i_[fir_pos_] = fir_history_i_[fir_pos_ + kHalfbandTaps] = fir_i;
    fir_history_q_[fir_pos_] = fir_history_q_[fir_pos_ + kHalfbandTaps] = fir_q;
    const bool fir_odd = (fir_count_++ & 1u) != 0;
    if (!fir_odd) return false;
    sum_i = 0;
    sum_q = 0;
    for (int n = 0; n < kHalfband.count; ++n) {
        sum_i += kHalfband.value[n] * fir_history_i_[fir_pos_ + kHalfband.index[n]];
        sum_q += kHalfband.value[n] * fir_history_q_[fir_pos_ + kHalfband.index[n]];
    }
    const int32_t halfband_i = sat32((sum_i + (int64_t{1} << 16)) >> 17);
    const int32_t halfband_q = sat32((sum_q + (int64_t{1} << 16)) >> 17);
    if (probe_) {
        probe_->halfband_i.push_back(halfband_i);
        probe_->halfband_q.push_back(halfband_q);
    }

    // gain shift and 18-bit saturation
    bool clipped = false;
    const int64_t rounding = int64_t{1} << 13;
    out.i = sat((int64_t{halfband_i} * (int64_t{1} << settings_.gain) + rounding) >> 14, 18, clipped);
    out.q = sat((int64_t{halfband_q} * (int64_t{1} << settings_.gain) + rounding) >> 14, 18, clipped);
    out.saturated = clipped;
    out.error = error_pending_;
    out.index = index;
    error_pending_ = false;

    // drop the settling outputs
    return halfband_count_++ >= static_cast<uint64_t>(kSettleSamples);
}

std::optional<OutputSample> Channel::push(int32_t phase, bool error, uint64_t index) {
    const uint8_t flag = error ? 1 : 0;
    scratch_.clear();
    (this->*run_)(&phase, &flag, 1, index, scratch_);
    if (scratch_.empty()) return std::nullopt;
    return scratch_.front();
}

void Channel::push_block(const int32_t* phase, const uint8_t* error, std::size_t count,
                         uint64_t first_index, std::vector<OutputSample>& out) {
    (this->*run_)(phase, error, count, first_index, out);
}

// framer

void Framer::reset(int channel, uint8_t tuning, bool overlap, uint8_t epoch) {
    channel_ = channel;
    tuning_ = tuning;
    epoch_ = epoch;
    hop_ = overlap ? kFramePoints / 2 : kFramePoints;
    count_ = 0;
    ring_.assign(kFramePoints, OutputSample{});
}

std::optional<Frame> Framer::push(const OutputSample& sample) {
    ring_[count_ % kFramePoints] = sample;
    ++count_;
    if (count_ < static_cast<uint64_t>(kFramePoints)) return std::nullopt;
    if ((count_ - kFramePoints) % static_cast<uint64_t>(hop_) != 0) return std::nullopt;

    // copy out the last 4096 samples, oldest first
    Frame frame;
    frame.tag.channel = channel_;
    frame.tag.tuning = tuning_;
    frame.tag.epoch = epoch_;
    frame.i.resize(kFramePoints);
    frame.q.resize(kFramePoints);
    const uint64_t first = count_ - kFramePoints;
    for (int n = 0; n < kFramePoints; ++n) {
        const OutputSample& stored = ring_[(first + n) % kFramePoints];
        frame.i[n] = stored.i;
        frame.q[n] = stored.q;
        frame.tag.saturated += stored.saturated ? 1 : 0;
        frame.tag.errors += stored.error ? 1 : 0;
        if (n == 0) frame.tag.first_index = stored.index;
    }
    return frame;
}

}  // namespace ssa::model
