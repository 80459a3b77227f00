// FFT, power, averaging and discrimination
#include "backend.h"

#include <algorithm>
#include <stdexcept>

#include "tables_gen.h"

namespace ssa::model {

namespace {

constexpr uint64_t kMantissaMask = (uint64_t{1} << kFloatMantissaBits) - 1;
constexpr uint64_t kSaturated = (uint64_t{63} << kFloatMantissaBits) | kMantissaMask;

int64_t round17(int64_t v) {
    return (v + (int64_t{1} << 16)) >> 17;
}

int bitrev12(int k) {
    int r = 0;
    for (int bit = 0; bit < kFftStages; ++bit) r |= ((k >> bit) & 1) << (kFftStages - 1 - bit);
    return r;
}

int highest_bit(unsigned __int128 value) {
    const uint64_t high = static_cast<uint64_t>(value >> 64);
    if (high) return 127 - __builtin_clzll(high);
    return 63 - __builtin_clzll(static_cast<uint64_t>(value));
}

int64_t magnitude(int64_t v) {
    return v < 0 ? -v : v;
}

void note_peak(FftPeaks* peaks, int stage, const Complex& x) {
    if (!peaks) return;
    int64_t& peak = peaks->stage[stage];
    peak = std::max({peak, magnitude(x.re), magnitude(x.im)});
}

}  // namespace

// float format

uint64_t to_float_wide(unsigned __int128 value) {
    if (value < (uint64_t{1} << kFloatMantissaBits)) return static_cast<uint64_t>(value);
    const int exponent = highest_bit(value) - (kFloatMantissaBits - 1);
    if (exponent > 63) return kSaturated;
    const uint64_t mantissa = static_cast<uint64_t>(value >> exponent);
    return (static_cast<uint64_t>(exponent) << kFloatMantissaBits) | mantissa;
}

uint64_t to_float(uint64_t power) {
    return to_float_wide(power);
}

// A float is normalized whenever its exponent is above zero, so the order of
// the words as unsigned integers is the order of their values.
uint64_t float_max(uint64_t a, uint64_t b) {
    return a > b ? a : b;
}

uint64_t float_add(uint64_t a, uint64_t b) {
    const int exponent_a = static_cast<int>((a >> kFloatMantissaBits) & 63);
    const int exponent_b = static_cast<int>((b >> kFloatMantissaBits) & 63);
    const uint64_t mantissa_a = a & kMantissaMask;
    const uint64_t mantissa_b = b & kMantissaMask;

    // align to the larger exponent, truncating
    int exponent = std::max(exponent_a, exponent_b);
    uint64_t sum = (mantissa_a >> (exponent - exponent_a)) + (mantissa_b >> (exponent - exponent_b));

    // renormalize on carry
    if (sum > kMantissaMask) {
        sum >>= 1;
        ++exponent;
    }
    if (exponent > 63) return kSaturated;
    return (static_cast<uint64_t>(exponent) << kFloatMantissaBits) | sum;
}

unsigned __int128 float_value(uint64_t word) {
    const int exponent = static_cast<int>((word >> kFloatMantissaBits) & 63);
    return static_cast<unsigned __int128>(word & kMantissaMask) << exponent;
}

// window and FFT

std::vector<Complex> window(const std::vector<int32_t>& i, const std::vector<int32_t>& q) {
    if (i.size() != kFramePoints || q.size() != kFramePoints) {
        throw std::invalid_argument("window: a frame holds 4096 samples");
    }
    std::vector<Complex> out(kFramePoints);
    for (int n = 0; n < kFramePoints; ++n) {
        out[n].re = round17(int64_t{i[n]} * tables::window[n]);
        out[n].im = round17(int64_t{q[n]} * tables::window[n]);
    }
    return out;
}

std::vector<Complex> window(const Frame& frame) {
    return window(frame.i, frame.q);
}

std::vector<Complex> fft(std::vector<Complex> x, FftPeaks* peaks) {
    if (x.size() != kFramePoints) throw std::invalid_argument("fft: 4096 points expected");
    if (peaks) *peaks = FftPeaks{};
    static constexpr int kQuarterTwiddle[4] = {0, 2, 1, 3};

    for (int p = 0; p < kFftStages / 2; ++p) {
        const int length = kFramePoints >> (2 * p);
        const int half = length / 2;
        const int quarter = length / 4;
        const int first_stage = 2 * p + 1;

        for (int s = 0; s < kFramePoints; s += length) {
            // first radix-2 stage
            for (int n = 0; n < half; ++n) {
                Complex& a = x[s + n];
                Complex& b = x[s + n + half];
                const Complex sum{a.re + b.re, a.im + b.im};
                const Complex difference{a.re - b.re, a.im - b.im};
                a = sum;
                b = difference;
                note_peak(peaks, first_stage, a);
                note_peak(peaks, first_stage, b);
            }

            // second radix-2 stage, -j on the second half
            for (int h = 0; h < 2; ++h) {
                for (int n = 0; n < quarter; ++n) {
                    const int index = s + h * half + n;
                    Complex v = x[index + quarter];
                    if (h == 1) v = Complex{v.im, -v.re};
                    Complex& a = x[index];
                    const Complex sum{a.re + v.re, a.im + v.im};
                    const Complex difference{a.re - v.re, a.im - v.im};
                    a = sum;
                    x[index + quarter] = difference;
                    note_peak(peaks, first_stage + 1, a);
                    note_peak(peaks, first_stage + 1, difference);
                }
            }

            // twiddles
            if (p == kFftStages / 2 - 1) continue;
            for (int r = 0; r < 4; ++r) {
                const int k = kQuarterTwiddle[r];
                for (int n = 0; n < quarter; ++n) {
                    const int e = n * k << (2 * p);
                    Complex& v = x[s + r * quarter + n];
                    const int64_t c = tables::twiddle_cos[e];
                    const int64_t sine = tables::twiddle_sin[e];
                    v = Complex{round17(v.re * c - v.im * sine), round17(v.re * sine + v.im * c)};
                    note_peak(peaks, first_stage + 1, v);
                }
            }
        }
    }

    // bit reversal and the shift to negative frequencies first
    std::vector<Complex> out(kFramePoints);
    for (int bin = 0; bin < kFramePoints; ++bin) {
        out[bin] = x[bitrev12((bin + kFramePoints / 2) % kFramePoints)];
    }
    return out;
}

uint64_t power(const Complex& bin) {
    const uint64_t re = static_cast<uint64_t>(magnitude(bin.re));
    const uint64_t im = static_cast<uint64_t>(magnitude(bin.im));
    return re * re + im * im;
}

std::vector<uint64_t> spectrum(const Frame& frame) {
    const std::vector<Complex> bins = fft(window(frame));
    std::vector<uint64_t> out(kFramePoints);
    for (int bin = 0; bin < kFramePoints; ++bin) out[bin] = to_float(power(bins[bin]));
    return out;
}

// averaging

void Averager::reset(int frames_per_average) {
    if (frames_per_average < 1 || frames_per_average > 1024) {
        throw std::invalid_argument("Averager: N must be 1 to 1024");
    }
    frames_per_average_ = frames_per_average;
    current_.reset();
}

std::optional<Average> Averager::push(const FrameTag& tag, const std::vector<uint64_t>& power) {
    if (power.size() != kFramePoints) throw std::invalid_argument("Averager: 4096 bins expected");

    // The frame with word errors is dropped as well, so the next clean frame
    // opens the new average.
    if (tag.errors > 0) {
        current_.reset();
        return std::nullopt;
    }

    // abandon on a new tuning or epoch
    if (current_ && (current_->header.first.tuning != tag.tuning || current_->header.first.epoch != tag.epoch)) {
        current_.reset();
    }

    // write the first frame, add later ones
    if (!current_) {
        current_.emplace();
        current_->header.first = tag;
        current_->sums = power;
        current_->max_hold = power;
    } else {
        for (int bin = 0; bin < kFramePoints; ++bin) {
            current_->sums[bin] = float_add(current_->sums[bin], power[bin]);
            current_->max_hold[bin] = float_max(current_->max_hold[bin], power[bin]);
        }
    }

    AverageHeader& header = current_->header;
    ++header.frames;
    if (tag.saturated > 0) {
        ++header.saturated_frames;
        header.overloaded = true;
    }

    if (header.frames < frames_per_average_) return std::nullopt;
    std::optional<Average> done = std::move(current_);
    current_.reset();
    return done;
}

// floor estimate

FloorEstimate estimate_floor(const std::vector<uint64_t>& sums, const DiscriminationSettings& settings) {
    if (sums.size() != kFramePoints) throw std::invalid_argument("estimate_floor: 4096 bins expected");
    if (settings.window < 1 || settings.guard < 0) {
        throw std::invalid_argument("estimate_floor: window must be positive and guard not negative");
    }
    const int width = settings.window;
    const int guard = settings.guard;

    FloorEstimate floor;
    floor.value.resize(kFramePoints);
    for (int bin = 0; bin < kFramePoints; ++bin) floor.value[bin] = float_value(sums[bin]);

    // running window sums over the included bins, both sides, like the hardware
    auto running = [&](const std::vector<bool>& included, std::vector<unsigned __int128>& total,
                       std::vector<int>& count) {
        total.assign(kFramePoints, 0);
        count.assign(kFramePoints, 0);
        auto in_range = [&](int b) { return b >= 0 && b < kFramePoints && included[b]; };
        unsigned __int128 left = 0;
        unsigned __int128 right = 0;
        int left_count = 0;
        int right_count = 0;
        for (int b = -guard - width; b <= -guard - 1; ++b) {
            if (in_range(b)) left += floor.value[b], ++left_count;
        }
        for (int b = guard + 1; b <= guard + width; ++b) {
            if (in_range(b)) right += floor.value[b], ++right_count;
        }
        for (int bin = 0; bin < kFramePoints; ++bin) {
            total[bin] = left + right;
            count[bin] = left_count + right_count;

            // slide both windows by one bin
            const int left_in = bin - guard;
            const int left_out = bin - guard - width;
            const int right_in = bin + guard + width + 1;
            const int right_out = bin + guard + 1;
            if (in_range(left_in)) left += floor.value[left_in], ++left_count;
            if (in_range(left_out)) left -= floor.value[left_out], --left_count;
            if (in_range(right_in)) right += floor.value[right_in], ++right_count;
            if (in_range(right_out)) right -= floor.value[right_out], --right_count;
        }
    };

    // first pass over every bin
    running(std::vector<bool>(kFramePoints, true), floor.first_sum, floor.first_count);
    floor.flagged.assign(kFramePoints, false);
    for (int bin = 0; bin < kFramePoints; ++bin) {
        floor.flagged[bin] = floor.value[bin] * static_cast<unsigned>(floor.first_count[bin]) * 256 >=
                             static_cast<unsigned __int128>(settings.threshold) * floor.first_sum[bin];
    }

    // second pass without the main lobes of flagged bins
    std::vector<bool> included(kFramePoints, true);
    for (int bin = 0; bin < kFramePoints; ++bin) {
        if (!floor.flagged[bin]) continue;
        const int low = std::max(0, bin - kMainLobeBins);
        const int high = std::min(kFramePoints - 1, bin + kMainLobeBins);
        for (int b = low; b <= high; ++b) included[b] = false;
    }
    running(included, floor.second_sum, floor.second_count);
    return floor;
}

// discrimination

void Discriminator::reset(const DiscriminationSettings& settings, const RetuneSettings& tuning, int channel) {
    if (settings.repeats < 1 || settings.search_low < 0 || settings.search_high >= kFramePoints ||
        settings.search_low > settings.search_high) {
        throw std::invalid_argument("Discriminator: bad settings");
    }
    settings_ = settings;
    tuning_ = tuning;
    channel_ = channel;
    averages_ = 0;
    overloaded_ = false;
    epoch_.reset();
    peaks_.clear();
}

std::vector<int> Discriminator::detections(const Average& average) const {
    const FloorEstimate floor = estimate_floor(average.sums, settings_);
    const std::vector<unsigned __int128>& v = floor.value;
    auto at = [&](int b) -> unsigned __int128 { return b >= 0 && b < kFramePoints ? v[b] : 0; };

    std::vector<int> found;
    for (int bin = settings_.search_low; bin <= settings_.search_high; ++bin) {
        const bool local_maximum = v[bin] >= at(bin - 1) && v[bin] > at(bin + 1);
        if (!local_maximum || floor.second_count[bin] < settings_.window) continue;
        if (v[bin] * static_cast<unsigned>(floor.second_count[bin]) * 256 >=
            static_cast<unsigned __int128>(settings_.threshold) * floor.second_sum[bin]) {
            found.push_back(bin);
        }
    }
    return found;
}

std::vector<SpurRecord> Discriminator::push(const Average& average) {
    return push(average, average.header.first);
}

std::vector<SpurRecord> Discriminator::push(const Average& average, const FrameTag& current) {
    const FrameTag& tag = average.header.first;
    if (tag.tuning != tuning_.tuning) return {};

    // A new epoch means a clock loss voided the history in between.
    if (epoch_ && *epoch_ != tag.epoch) peaks_.clear();
    epoch_ = tag.epoch;
    ++averages_;

    if (average.header.overloaded) {
        overloaded_ = true;
        peaks_.clear();
        return {};
    }

    // match each detection, in bin order, to the lowest unmatched peak within one bin
    const std::vector<int> found = detections(average);
    std::vector<bool> matched(peaks_.size(), false);
    std::vector<Peak> next;
    std::vector<SpurRecord> records;
    FloorEstimate floor;
    bool have_floor = false;
    for (int bin : found) {
        if (static_cast<int>(next.size()) == kPeakTableSize) break;
        Peak peak{bin, 1, false};
        for (std::size_t k = 0; k < peaks_.size(); ++k) {
            if (matched[k] || peaks_[k].bin < bin - 1 || peaks_[k].bin > bin + 1) continue;
            matched[k] = true;
            peak.count = peaks_[k].count + 1;
            peak.declared = peaks_[k].declared;
            break;
        }

        // declare once the peak has held for K averages
        if (peak.count >= settings_.repeats && !peak.declared) {
            peak.declared = true;
            if (!have_floor) {
                floor = estimate_floor(average.sums, settings_);
                have_floor = true;
            }
            SpurRecord record;
            record.channel = channel_;
            record.tuning = tuning_.tuning;
            record.offset = tuning_.offset;
            record.decimation = tuning_.decimation;
            record.bin = bin;
            record.peak = average.sums[bin];
            record.floor = to_float_wide(floor.second_sum[bin] / static_cast<unsigned>(floor.second_count[bin]));
            record.average = averages_;
            record.first_index = tag.first_index;
            records.push_back(record);
        }
        next.push_back(peak);
    }
    peaks_ = std::move(next);

    // release the records only if the average is still current at the end of the pass
    if (current.tuning != tag.tuning || current.epoch != tag.epoch) {
        peaks_.clear();
        return {};
    }
    return records;
}

}  // namespace ssa::model
