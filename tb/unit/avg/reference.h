// Averaging unit reference
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <unordered_map>
#include <vector>

namespace ssa::tb {

struct Tag {
    int channel = 0;
    uint8_t tuning = 0;
    uint8_t epoch = 0;
    uint64_t first_index = 0;
    uint32_t saturated = 0;
    uint32_t errors = 0;
};

struct Settings {
    uint8_t tuning = 0;
    uint32_t offset = 0;
    int decimation = 0;
    int gain = 0;
    bool overlap = true;
};

struct Bin {
    int index = 0;
    uint64_t power = 0;
};

struct Header {
    uint8_t tuning = 0;
    uint8_t epoch = 0;
    int decimation = 0;
    int gain = 0;
    bool overlap = false;
    uint32_t offset = 0;
    int n = 0;
    int frames = 0;
    int saturated = 0;
    uint64_t first_index = 0;
    bool complete = false;

    // the register the host reads at offset 1 to 6
    uint32_t word(int register_offset) const;
};

struct ExpectedWrite {
    uint32_t address;
    uint64_t data;
    uint64_t frame;
};

struct ExpectedTap {
    int bin;
    uint64_t sum;
    bool first;
    bool last;
    Tag tag;
    uint64_t frame;
};

struct Decision {
    enum class Mode { Discard, Open, Accumulate } mode = Mode::Discard;
    bool void_previous = false;
    int buffer = 0;
    bool final = false;
    int n = 1;
};

constexpr int kAverageTrace = 0;
constexpr int kMaxHoldTrace = 1;

uint32_t sram_address(int channel, int buffer, int trace, int bin);

// Buffer roles, headers, counts and expected SRAM contents, following the
// specification with the rules of the unit's documentation for what it
// leaves open.
class Reference {
public:
    void reset();

    Decision decide(const Tag& tag, int frames_per_average, const Settings& settings) const;
    void apply(const Decision& decision, const Tag& tag, const Settings& settings, const std::vector<Bin>& bins,
               uint64_t frame);

    // the unit reports average_done for the channel
    bool complete(int channel);
    void void_average(int channel);
    void void_all();
    bool hold(int channel);
    void release(int channel);

    // expected outputs, in order
    std::deque<ExpectedWrite> writes;
    std::deque<ExpectedTap> taps;
    std::deque<int> voids;
    std::unordered_map<uint32_t, uint64_t> memory;

    struct Channel {
        bool acc_valid = false;
        int acc_buffer = 0;
        bool completion_pending = false;
        uint64_t final_frame = 0;
        Header acc;
        bool latest_valid = false;
        int latest_buffer = 0;
        bool held_valid = false;
        int held_buffer = 0;
        uint16_t completed = 0;
        uint16_t voided = 0;
    };
    std::array<Channel, 8> channels;
    std::array<std::array<Header, 3>, 8> headers;

    uint32_t status(int channel) const;
    uint32_t counts(int channel) const;
};

}  // namespace ssa::tb
