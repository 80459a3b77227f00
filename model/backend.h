// Model of the FFT, averaging and discrimination
#pragma once

#include <array>
#include <cstdint>
#include <optional>
#include <vector>

#include "frontend.h"

namespace ssa::model {

constexpr int kFftStages = 12;
constexpr int kFloatMantissaBits = 30;
constexpr int kPeakTableSize = 64;
constexpr int kMainLobeBins = 4;

// 36-bit float, value = mantissa << exponent
uint64_t to_float(uint64_t power);
uint64_t to_float_wide(unsigned __int128 value);
uint64_t float_add(uint64_t a, uint64_t b);
uint64_t float_max(uint64_t a, uint64_t b);
unsigned __int128 float_value(uint64_t word);

struct Complex {
    int64_t re = 0;
    int64_t im = 0;
};

// largest magnitude of any component after radix-2 stage t (index t, 1 to 12),
// twiddle rotations included in the stage they follow
struct FftPeaks {
    std::array<int64_t, kFftStages + 1> stage{};
};

// windowed 18-bit samples of one frame
std::vector<Complex> window(const Frame& frame);
std::vector<Complex> window(const std::vector<int32_t>& i, const std::vector<int32_t>& q);

// 30-bit result in natural order, output bin 0 is -fs/2 and bin 2048 the candidate
std::vector<Complex> fft(std::vector<Complex> samples, FftPeaks* peaks = nullptr);

// exact Re^2 + Im^2, below 2^57
uint64_t power(const Complex& bin);

// window, radix-2^2 FFT, natural-order power as floats
std::vector<uint64_t> spectrum(const Frame& frame);

struct AverageHeader {
    FrameTag first;
    int frames = 0;
    int saturated_frames = 0;
    bool overloaded = false;
};

struct Average {
    AverageHeader header;
    std::vector<uint64_t> sums;       // 4096 floats
    std::vector<uint64_t> max_hold;   // largest single-frame power per bin
};

// sums N frames of one tag, voids on word errors
class Averager {
public:
    void reset(int frames_per_average);
    std::optional<Average> push(const FrameTag& tag, const std::vector<uint64_t>& power);
    int frames_in_progress() const { return current_ ? current_->header.frames : 0; }

private:
    int frames_per_average_ = 1;
    std::optional<Average> current_;
};

struct DiscriminationSettings {
    int search_low = 410;
    int search_high = 3685;
    int window = 32;
    int guard = 4;
    uint32_t threshold = 528;   // power ratio, 8.8 fixed point
    int repeats = 3;            // K
};

struct SpurRecord {
    int channel = 0;
    uint8_t tuning = 0;
    uint32_t offset = 0;
    int decimation = 0;
    int bin = 0;
    uint64_t peak = 0;    // float
    uint64_t floor = 0;   // float
    int average = 0;
    uint64_t first_index = 0;
};

// both floor passes over one average, every bin 0 to 4095
struct FloorEstimate {
    std::vector<unsigned __int128> value;
    std::vector<unsigned __int128> first_sum;
    std::vector<int> first_count;
    std::vector<bool> flagged;
    std::vector<unsigned __int128> second_sum;
    std::vector<int> second_count;
};

FloorEstimate estimate_floor(const std::vector<uint64_t>& sums,
                             const DiscriminationSettings& settings);

// floor estimate, peak tracking and spur declaration for one channel
class Discriminator {
public:
    void reset(const DiscriminationSettings& settings, const RetuneSettings& tuning, int channel);

    // judge one complete average, its records are released only if the
    // average's tuning and epoch still match current when the pass ends
    std::vector<SpurRecord> push(const Average& average);
    std::vector<SpurRecord> push(const Average& average, const FrameTag& current);

    std::vector<int> detections(const Average& average) const;
    bool overloaded() const { return overloaded_; }
    int averages() const { return averages_; }
    int tracked_peaks() const { return static_cast<int>(peaks_.size()); }

private:
    struct Peak {
        int bin = 0;
        int count = 0;
        bool declared = false;
    };

    DiscriminationSettings settings_;
    RetuneSettings tuning_;
    int channel_ = 0;
    int averages_ = 0;
    bool overloaded_ = false;
    std::optional<uint8_t> epoch_;
    std::vector<Peak> peaks_;
};

}  // namespace ssa::model
