// Max-hold trace tests
#include <cstdio>
#include <string>
#include <vector>

#include "check.h"
#include "ssa_model.h"

using namespace ssa::model;
using u128 = unsigned __int128;

namespace {

constexpr uint64_t kMantissaTop = uint64_t{1} << 30;
constexpr uint64_t kNormal = uint64_t{1} << 29;
constexpr uint64_t kSaturatedWord = (uint64_t{63} << 30) | (kMantissaTop - 1);

struct Lcg {
    uint64_t state;
    uint64_t next() {
        state = state * 6364136223846793005ull + 1442695040888963407ull;
        return state >> 11;
    }
};

uint64_t word(int exponent, uint64_t mantissa) {
    return (static_cast<uint64_t>(exponent) << 30) | mantissa;
}

// A valid word: e = 0 with any mantissa, or normalized above it. One in
// eight is e = 0 and one in sixteen saturated.
uint64_t random_word(Lcg& random) {
    const uint64_t kind = random.next() % 16;
    if (kind < 2) return random.next() % kMantissaTop;
    if (kind == 2) return kSaturatedWord;
    const int exponent = 1 + static_cast<int>(random.next() % 63);
    return word(exponent, kNormal | (random.next() % kNormal));
}

FrameTag tag(uint8_t tuning, uint64_t first_index = 0) {
    FrameTag t;
    t.channel = 2;
    t.tuning = tuning;
    t.first_index = first_index;
    return t;
}

std::vector<uint64_t> flat(uint64_t value) {
    return std::vector<uint64_t>(kFramePoints, value);
}

std::vector<uint64_t> random_frame(Lcg& random) {
    std::vector<uint64_t> power(kFramePoints);
    for (uint64_t& p : power) p = random_word(random);
    return power;
}

// push frames until the averager gives an average
std::optional<Average> run(Averager& averager, const std::vector<std::vector<uint64_t>>& frames, uint8_t tuning) {
    std::optional<Average> done;
    for (const auto& frame : frames) {
        done = averager.push(tag(tuning), frame);
    }
    return done;
}

void single_frame() {
    Lcg random{11};
    Averager averager;
    averager.reset(1);
    int good = 0;
    for (int round = 0; round < 20; ++round) {
        const std::vector<uint64_t> power = random_frame(random);
        const auto done = averager.push(tag(5), power);
        if (done && done->sums == power && done->max_hold == power) ++good;
    }
    check::expect(good == 20, "N = 1 gives both traces equal to the frame, 20 frames");
}

void strong_frame() {
    // Sixteen frames hold 1,000 in every bin, except 2^49 in bin 1,234 of
    // frame 5. The 1,000s after it fall below the sum's last mantissa bit.
    constexpr int kBin = 1234;
    constexpr int kFrames = 16;
    std::vector<std::vector<uint64_t>> frames(kFrames, flat(1000));
    frames[4][kBin] = word(20, kNormal);

    Averager averager;
    averager.reset(kFrames);
    const auto done = run(averager, frames, 3);
    if (!done) {
        check::expect(false, "strong frame among 16: the average completes");
        return;
    }

    // check the spur's bin: sum 2^49, mean 2^45, max-hold 2^49
    const bool peak = done->max_hold[kBin] == word(20, kNormal) && done->sums[kBin] == word(20, kNormal);
    const u128 mean = float_value(done->sums[kBin]) / kFrames;
    const u128 held = float_value(done->max_hold[kBin]);
    std::printf("    bin %d: mean %llu, max-hold %llu\n", kBin, static_cast<unsigned long long>(mean),
                static_cast<unsigned long long>(held));
    check::expect(peak && mean == (u128{1} << 45) && held == (u128{1} << 49),
                  "strong frame among 16: max-hold 2^49, mean 2^45 in its bin");

    bool rest = true;
    for (int bin = 0; bin < kFramePoints; ++bin) {
        if (bin == kBin) continue;
        if (done->sums[bin] != word(0, 16000) || done->max_hold[bin] != word(0, 1000)) rest = false;
    }
    check::expect(rest, "strong frame among 16: other bins hold mean 1,000 and max-hold 1,000");

    // compare the trace with the mean at the spur and beside it
    check::expect(held == 16 * mean && float_value(done->max_hold[kBin + 1]) == 1000,
                  "strong frame among 16: max-hold 16 times the mean at the spur");
}

void bound_by_every_frame() {
    Lcg random{29};
    for (int n : {2, 3, 7, 16, 64}) {
        Averager averager;
        averager.reset(n);
        std::vector<std::vector<uint64_t>> frames;
        for (int f = 0; f < n; ++f) frames.push_back(random_frame(random));
        const auto done = run(averager, frames, 9);
        bool at_least = done.has_value();
        bool reached = done.has_value();
        int zero_exponent = 0;
        int saturated = 0;
        for (int bin = 0; done && bin < kFramePoints; ++bin) {
            bool found = false;
            for (const auto& frame : frames) {
                if (done->max_hold[bin] < frame[bin]) at_least = false;
                if (float_value(done->max_hold[bin]) < float_value(frame[bin])) at_least = false;
                if (done->max_hold[bin] == frame[bin]) found = true;
                if (frame[bin] >> 30 == 0) ++zero_exponent;
                if (frame[bin] == kSaturatedWord) ++saturated;
            }
            if (!found) reached = false;
        }
        std::printf("    N = %d: %d words with e = 0, %d saturated\n", n, zero_exponent, saturated);
        check::expect(at_least && reached && zero_exponent > 0 && saturated > 0,
                      "N = " + std::to_string(n) + ": every max-hold word is the largest of its frames' words");
    }
}

void no_stale_maximum() {
    constexpr int kBin = 2048;
    std::vector<std::vector<uint64_t>> strong(4, flat(word(3, kNormal)));
    strong[1][kBin] = kSaturatedWord;
    const std::vector<uint64_t> weak = flat(word(0, 77));

    // complete an average, then start the next one
    {
        Averager averager;
        averager.reset(4);
        const auto first = run(averager, strong, 1);
        averager.push(tag(1), weak);
        const auto second = run(averager, {weak, weak, weak}, 1);
        check::expect(first && first->max_hold[kBin] == kSaturatedWord && second && second->max_hold == weak &&
                          second->sums[kBin] == word(0, 4 * 77),
                      "completed average with a saturated spur: the next average's trace starts from its first frame");
    }

    // abandon an average by a new tuning
    {
        Averager averager;
        averager.reset(4);
        averager.push(tag(1), strong[0]);
        averager.push(tag(1), strong[1]);
        averager.push(tag(2), weak);
        const auto done = run(averager, {weak, weak, weak}, 2);
        check::expect(done && done->max_hold == weak, "abandoned average with a spur: no stale maximum in the next one");
    }

    // void an average by an errored frame
    {
        Averager averager;
        averager.reset(2);
        averager.push(tag(1), strong[1]);
        FrameTag errored = tag(1);
        errored.errors = 1;
        averager.push(errored, weak);
        const auto done = run(averager, {weak, weak}, 1);
        check::expect(done && done->max_hold == weak, "voided average with a spur: no stale maximum in the next one");
    }
}

void order_of_words() {
    Lcg random{47};
    long mismatches = 0;
    long pairs = 0;
    long zero_exponent = 0;
    long same_exponent = 0;
    auto compare = [&](uint64_t a, uint64_t b) {
        const uint64_t expected = float_value(a) >= float_value(b) ? a : b;
        if (float_max(a, b) != expected || float_max(b, a) != expected) ++mismatches;
        if ((a < b) != (float_value(a) < float_value(b))) ++mismatches;
        if (a >> 30 == 0 || b >> 30 == 0) ++zero_exponent;
        if (a >> 30 == b >> 30) ++same_exponent;
        ++pairs;
    };

    // compare random pairs, a third of them with one exponent
    for (int i = 0; i < 1000000; ++i) {
        const uint64_t a = random_word(random);
        uint64_t b = random_word(random);
        if (i % 3 == 0) b = (a & ~(kMantissaTop - 1)) | ((a >> 30 == 0 ? 0 : kNormal) | (random.next() % kNormal));
        compare(a, b);
    }

    // compare neighbours across each exponent step, and equal words
    for (int e = 0; e < 63; ++e) {
        const uint64_t top = word(e, kMantissaTop - 1);
        const uint64_t next = word(e + 1, kNormal);
        compare(top, next);
        compare(next, next);
        compare(word(e, e == 0 ? 0 : kNormal), next);
    }
    compare(0, 1);
    compare(kSaturatedWord, word(63, kNormal));

    std::printf("    %ld pairs, %ld with an e = 0 word, %ld with equal exponents\n", pairs, zero_exponent,
                same_exponent);
    check::expect(mismatches == 0 && zero_exponent > 100000 && same_exponent > 300000,
                  "unsigned compare of words equals the compare of their values");
}

}  // namespace

int main() {
    std::printf("max-hold trace tests\n");
    single_frame();
    strong_frame();
    bound_by_every_frame();
    no_stale_maximum();
    order_of_words();
    return check::finish();
}
