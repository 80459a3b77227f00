// Model of the receiver, zoom channel and framing
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <optional>
#include <vector>

namespace ssa::model {

constexpr int kFramePoints = 4096;
constexpr int kSettleSamples = 64;
constexpr int kCicStages = 7;
constexpr int kMaxCicStages = 10;
constexpr int kLockWords = 64;
constexpr int kLossWords = 4;
constexpr int kCompTaps = 24;
constexpr int kHalfbandTaps = 67;
constexpr uint8_t kFramePattern = 0xF0;

// input word
uint32_t crc4(uint32_t bits_31_to_4);
uint32_t make_word(int32_t phase, uint32_t tag);
int32_t word_phase(uint32_t word);
uint32_t word_tag(uint32_t word);
bool word_check_ok(uint32_t word);
uint8_t lane_byte(uint32_t word, int lane);

struct ReceivedSample {
    int32_t phase = 0;
    bool error = false;
    bool locked = false;
    uint64_t index = 0;
};

// word checks, lock, substitution and sample index
class Receiver {
public:
    Receiver() { reset(); }
    void reset();
    ReceivedSample push(uint32_t word);
    bool locked() const { return locked_; }
    uint64_t next_index() const { return index_; }

private:
    bool locked_ = false;
    bool have_tag_ = false;
    uint32_t last_tag_ = 0;
    int32_t last_good_ = 0;
    int good_run_ = 0;
    uint64_t bad_history_ = 0;
    uint64_t index_ = 0;
};

struct RetuneSettings {
    uint8_t tuning = 0;
    uint32_t offset = 0;
    int decimation = 0;   // D = 64 << decimation
    int gain = 0;
    bool overlap = true;
};

struct OutputSample {
    int32_t i = 0;
    int32_t q = 0;
    bool saturated = false;
    bool error = false;
    uint64_t index = 0;
};

// intermediate filter outputs, recorded when a probe is attached
struct ChannelProbe {
    std::vector<int32_t> cic_i, cic_q;
    std::vector<int32_t> fir_i, fir_q;
    std::vector<int32_t> halfband_i, halfband_q;
};

// NCO, mixer, pre-shift, CIC, compensating FIR, half-band, gain
class Channel {
public:
    explicit Channel(int cic_stages = kCicStages);
    void retune(const RetuneSettings& settings);

    // one locked input sample, returns an output sample after the settling discard
    std::optional<OutputSample> push(int32_t phase, bool error, uint64_t index);

    // locked input samples with consecutive indices, error may be null
    void push_block(const int32_t* phase, const uint8_t* error, std::size_t count,
                    uint64_t first_index, std::vector<OutputSample>& out);

    const RetuneSettings& settings() const { return settings_; }
    int cic_stages() const { return cic_stages_; }
    uint64_t samples_in() const { return samples_in_; }
    uint64_t halfband_outputs() const { return halfband_count_; }
    void set_probe(ChannelProbe* probe) { probe_ = probe; }

    // CIC integrator registers, unshifted, for the start-state tests
    unsigned __int128 integrator(int stage, bool q) const;
    void set_integrator(int stage, bool q, unsigned __int128 value);

    // building blocks, exposed for the unit tests
    static void nco(uint32_t phase, int32_t& sine, int32_t& cosine);
    static void mix(int32_t x, uint32_t phase, int32_t& i, int32_t& q);

private:
    using Wide = unsigned __int128;
    using RunFunction = void (Channel::*)(const int32_t*, const uint8_t*, std::size_t, uint64_t,
                                          std::vector<OutputSample>&);
    template <typename Storage, int Size>
    struct Registers {
        Storage integrator_i[Size];
        Storage integrator_q[Size];
        Storage comb_i[Size];
        Storage comb_q[Size];
    };
    template <typename Word, int Stages, typename Storage, int Size>
    inline bool cic_step(Registers<Storage, Size>& registers, uint32_t& nco_phase, uint32_t& rate_count,
                         int32_t x, int32_t& cic_i, int32_t& cic_q) const;
    template <typename Word, int Stages>
    void run(const int32_t* phase, const uint8_t* error, std::size_t count, uint64_t first_index,
             std::vector<OutputSample>& out);
    static const RunFunction kNarrowRuns[kMaxCicStages];
    static const RunFunction kWideRuns[kMaxCicStages];
    bool filter(int32_t cic_i, int32_t cic_q, uint64_t index, OutputSample& out);

    RetuneSettings settings_;
    int cic_stages_;
    int width_;
    int pre_shift_ = 0;
    RunFunction run_ = nullptr;
    uint32_t rate_ = 16;
    uint32_t rate_count_ = 0;
    uint32_t nco_phase_ = 0;
    uint64_t samples_in_ = 0;
    bool error_pending_ = false;

    // integrator and comb registers, held shifted right by the pre-shift
    Registers<Wide, kMaxCicStages> registers_{};
    int drop_ = 0;

    uint64_t cic_count_ = 0;
    int cic_pos_ = 0;
    std::array<int32_t, 2 * kCompTaps> cic_history_i_{}, cic_history_q_{};

    uint64_t fir_count_ = 0;
    int fir_pos_ = 0;
    std::array<int32_t, 2 * kHalfbandTaps> fir_history_i_{}, fir_history_q_{};

    uint64_t halfband_count_ = 0;
    ChannelProbe* probe_ = nullptr;
    std::vector<OutputSample> scratch_;
};

struct FrameTag {
    int channel = 0;
    uint8_t tuning = 0;
    uint8_t epoch = 0;
    uint64_t first_index = 0;
    uint32_t saturated = 0;
    uint32_t errors = 0;
};

struct Frame {
    FrameTag tag;
    std::vector<int32_t> i;   // 4096 each
    std::vector<int32_t> q;
};

// overlapping frames from one channel's output samples
class Framer {
public:
    Framer() { reset(0, 0, true); }
    void reset(int channel, uint8_t tuning, bool overlap, uint8_t epoch = 0);
    std::optional<Frame> push(const OutputSample& sample);
    int hop() const { return hop_; }
    uint64_t samples() const { return count_; }

private:
    int channel_ = 0;
    uint8_t tuning_ = 0;
    uint8_t epoch_ = 0;
    int hop_ = kFramePoints / 2;
    uint64_t count_ = 0;
    std::vector<OutputSample> ring_;
};

}  // namespace ssa::model
