// Scheduler testbench

#include <algorithm>
#include <array>
#include <functional>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vtb_sched_top.h"
#include "Vtb_sched_top___024root.h"
#include "verilated.h"

namespace {

int passed = 0;
int failed = 0;

void expect(bool condition, const std::string& name) {
    if (condition) {
        ++passed;
        std::printf("PASS %s\n", name.c_str());
    } else {
        ++failed;
        std::printf("FAIL %s\n", name.c_str());
    }
    std::fflush(stdout);
}

constexpr uint32_t kRegisters = 0x000800;
constexpr uint32_t kList = 0x001000;
constexpr uint32_t kSpurs = 0x002000;

enum Register : uint32_t {
    SEARCH_CONTROL = 0x00, SPUR_COUNT, SPUR_CLEAR, REPEATS, THRESHOLD, WINDOW, GUARD, SEARCH_LOW, SEARCH_HIGH,
    OVERLAP, AVERAGES, CANDIDATE_COUNT, CANDIDATE_INDEX, CANDIDATE_OFFSET, CANDIDATE_MODE, CANDIDATE_COMMIT, PROGRESS
};

template <typename Wide>
void put_bits(Wide& words, int low, int width, uint64_t value) {
    for (int i = 0; i < width; ++i) {
        const int bit = low + i;
        const uint32_t mask = uint32_t(1) << (bit % 32);
        if ((value >> i) & 1) words[bit / 32] |= mask;
        else words[bit / 32] &= ~mask;
    }
}

uint64_t make_float(int exponent, uint64_t mantissa) {
    return (uint64_t(exponent) << 30) | (mantissa & ((uint64_t(1) << 30) - 1));
}

// a flat floor with lines of the main-lobe shape on top
std::vector<uint64_t> spectrum(const std::vector<int>& lines) {
    static const uint64_t lobe[] = {1 << 20, 650000, 170000, 15000, 400};
    std::vector<uint64_t> value(4096, uint64_t(1) << 36);
    for (int line : lines) {
        for (int d = -4; d <= 4; ++d) {
            const int b = line + d;
            if (b >= 0 && b < 4096) value[b] += lobe[std::abs(d)] << 40;
        }
    }
    std::vector<uint64_t> out(4096);
    for (int b = 0; b < 4096; ++b) {
        uint64_t v = value[b];
        int e = 0;
        while (v >= (uint64_t(1) << 30)) {
            v >>= 1;
            ++e;
        }
        out[b] = make_float(e, v);
    }
    return out;
}

struct Retune {
    int channel = 0;
    int index = 0;
    uint32_t offset = 0;
    int decimation = 0;
    int gain = 0;
    bool overlap = false;
    int averages = 0;
    uint64_t cycle = 0;
};

struct Record {
    uint32_t words[8] = {};
};

struct Bus {
    uint64_t data = 0;
    bool error = false;
};

class Bench {
public:
    explicit Bench(uint64_t seed) : random_(seed) {
        top_ = std::make_unique<Vtb_sched_top>();
        root_ = top_->rootp;
        for (int c = 0; c < 8; ++c) top_->current_tuning[c] = tuning_[c];
        reset(4);
    }

    std::mt19937_64& random() { return random_; }
    uint64_t cycle() const { return cycle_; }

    void reset(int cycles) {
        top_->rst = 1;
        top_->bus_select = 1;
        top_->bus_request = (uint64_t(kRegisters + 1) << 34) | 1;
        top_->tap_valid = 0;
        top_->average_done = 0;
        top_->average_void = 0;
        top_->retune_accepted = 0;
        top_->restart = 0;
        for (int i = 0; i < cycles; ++i) {
            in_reset_ = true;
            tick();
            if (top_->bus_response & 2) ++ready_in_reset_;
            if (root_->tb_sched_top__DOT__record_ready) ++ready_in_reset_;
        }
        in_reset_ = false;
        top_->rst = 0;
        top_->bus_select = 0;
        top_->bus_request = 0;
        tap_state_ = 0;
        accept_delay_.fill(-1);
    }

    // one register bus access, held until ready
    Bus access(uint32_t address, bool write, uint32_t data = 0) {
        uint64_t request = (uint64_t(address) << 34) | (uint64_t(data) << 2) | (write ? 2u : 1u);
        top_->bus_select = 1;
        top_->bus_request = request;
        for (int i = 0; i < 20000; ++i) {
            tick();
            const uint64_t response = top_->bus_response;
            if (response & 2) {
                top_->bus_select = 0;
                top_->bus_request = 0;
                tick();
                ++accesses_;
                return Bus{response >> 2, (response & 1) != 0};
            }
        }
        top_->bus_select = 0;
        std::printf("  bus access to %06x never ended\n", address);
        return Bus{0, true};
    }

    bool write(uint32_t reg, uint32_t data) { return !access(kRegisters + reg, true, data).error; }
    uint32_t read(uint32_t reg) { return static_cast<uint32_t>(access(kRegisters + reg, false).data); }

    void commit(int index, uint32_t offset, int decimation, int gain) {
        write(CANDIDATE_INDEX, index);
        write(CANDIDATE_OFFSET, offset);
        write(CANDIDATE_MODE, decimation | (gain << 4));
        write(CANDIDATE_COMMIT, 1);
    }

    void idle(int cycles) {
        for (int i = 0; i < cycles; ++i) tick();
    }

    // run until every channel is idle and the search has nothing left
    bool run_until_idle(uint64_t limit) {
        uint64_t quiet = 0;
        for (uint64_t i = 0; i < limit; ++i) {
            tick();
            const bool drained = root_->tb_sched_top__DOT__disc__DOT__pending == 0 && !root_->tb_sched_top__DOT__record_valid;
            quiet = (top_->channel_busy == 0 && tap_state_ == 0 && drained) ? quiet + 1 : 0;
            if (quiet > 3000) return true;
        }
        return false;
    }

    void set_lines(std::function<std::vector<int>(int)> lines) { lines_ = std::move(lines); }
    void set_overloaded(std::function<bool(int)> overloaded) { overloaded_ = std::move(overloaded); }
    void set_fault(int channel, uint64_t at_cycle) { fault_channel_ = channel; fault_cycle_ = at_cycle; }

    const std::vector<Retune>& retunes() const { return retunes_; }
    const std::vector<int>& takes() const { return takes_; }
    const std::vector<Record>& records() const { return records_; }
    int judged_complete(int channel) const { return judged_complete_[channel]; }
    uint64_t judged_at(int channel) const { return judged_at_[channel]; }
    int requests_while_restarting() const { return requests_after_fault_; }
    int judged_at_fault() const { return judged_at_fault_; }
    int candidate_starts(int channel) const { return starts_[channel]; }
    uint8_t waiting() const { return top_->waiting; }
    int ready_in_reset() const { return ready_in_reset_; }
    int deferred_commits() const { return deferred_commits_; }
    int commits_at_take() const { return commits_at_take_; }
    uint64_t last_record_cycle() const { return last_record_cycle_; }
    std::vector<int>& completes_per_candidate() { return completes_per_candidate_; }
    void clear_logs() {
        retunes_.clear();
        takes_.clear();
        records_.clear();
        completes_per_candidate_.clear();
        judged_complete_.fill(0);
        starts_.fill(0);
    }

    // present a commit when the discrimination unit releases a complete average
    void arm_commit(int delay) {
        armed_ = true;
        armed_delay_ = delay;
        armed_countdown_ = -1;
    }
    bool armed() const { return armed_ || armed_in_flight_; }

    void tick() {
        control_block();
        tap_driver();
        if (armed_in_flight_ && (top_->bus_response & 2)) {
            top_->bus_select = 0;
            top_->bus_request = 0;
            armed_in_flight_ = false;
        }
        top_->clk = 0;
        top_->eval();
        observe();
        if (armed_ && root_->tb_sched_top__DOT__disc__DOT__counted)
            armed_countdown_ = armed_delay_;
        if (armed_ && armed_countdown_ >= 0 && armed_countdown_-- == 0) {
            top_->bus_select = 1;
            top_->bus_request = (uint64_t(kRegisters + CANDIDATE_COMMIT) << 34) | (uint64_t(1) << 2) | 2;
            armed_ = false;
            armed_in_flight_ = true;
            top_->eval();
        }
        top_->clk = 1;
        top_->eval();
        ++cycle_;
    }

private:
    // accept each retune after a few cycles and give it a new tuning number
    void control_block() {
        top_->retune_accepted = 0;
        top_->restart = 0;
        if (in_reset_) return;
        for (int c = 0; c < 8; ++c) {
            if (!((top_->retune_request >> c) & 1)) {
                accept_delay_[c] = -1;
                continue;
            }
            if (accept_delay_[c] < 0) accept_delay_[c] = int(random_() % 12);
            if (accept_delay_[c]-- == 0) {
                tuning_[c] = uint8_t(tuning_[c] + 1);
                top_->current_tuning[c] = tuning_[c];
                top_->retune_accepted = uint8_t(1u << c);
                accept_delay_[c] = -1;
                break;
            }
        }
        if (fault_channel_ >= 0 && cycle_ == fault_cycle_) {
            tuning_[fault_channel_] = uint8_t(tuning_[fault_channel_] + 1);
            top_->current_tuning[fault_channel_] = tuning_[fault_channel_];
            top_->restart = uint8_t(1u << fault_channel_);
            fault_seen_ = true;
            judged_at_fault_ = judged_complete_[fault_channel_];
        }
    }

    // send averages of the active channels one after another
    void tap_driver() {
        top_->tap_valid = 0;
        top_->average_done = 0;
        top_->average_void = 0;
        if (in_reset_) return;
        switch (tap_state_) {
            case 0: {
                const uint8_t active = top_->channel_active;
                if (active == 0) return;
                for (int k = 1; k <= 8; ++k) {
                    const int c = (tap_channel_ + k) % 8;
                    if ((active >> c) & 1) {
                        tap_channel_ = c;
                        break;
                    }
                }
                const int index = root_->tb_sched_top__DOT__sched__DOT__held[tap_channel_];
                sums_ = spectrum(lines_ ? lines_(index) : std::vector<int>{});
                saturated_ = overloaded_ && overloaded_(index);
                tap_bin_ = 0;
                tap_state_ = 1;
                first_index_ += 4096;
                [[fallthrough]];
            }
            case 1: {
                top_->tap_valid = 1;
                top_->tap_bin = tap_bin_;
                top_->tap_sum = sums_[tap_bin_];
                top_->tap_first = tap_bin_ == 0;
                top_->tap_last = tap_bin_ == 4095;
                auto& words = top_->tap_tag;
                put_bits(words, 0, 13, 0);
                put_bits(words, 13, 13, saturated_ ? 1 : 0);
                put_bits(words, 26, 48, first_index_);
                put_bits(words, 74, 8, tuning_[tap_channel_]);
                put_bits(words, 82, 3, tap_channel_);
                put_bits(words, 85, 8, 0);
                if (++tap_bin_ == 4096) {
                    tap_state_ = 2;
                    tap_wait_ = 4;
                }
                return;
            }
            case 2:
                if (--tap_wait_ == 0) {
                    top_->average_channel = tap_channel_;
                    top_->average_done = 1;
                    tap_state_ = 3;
                    tap_wait_ = 20000;
                }
                return;
            default:
                if (judged_now_ || --tap_wait_ == 0) tap_state_ = 0;
                return;
        }
    }

    void observe() {
        judged_now_ = false;
        if (in_reset_) return;
        if (top_->judged_valid) {
            judged_now_ = true;
            if (top_->judged_complete) {
                ++judged_complete_[top_->judged_channel];
                judged_at_[top_->judged_channel] = cycle_;
            }
        }
        for (int c = 0; c < 8; ++c) {
            if ((top_->candidate_start >> c) & 1) ++starts_[c];
        }
        if (fault_seen_ && top_->retune_request != 0 && cycle_ < fault_cycle_ + 50) {
            const int c = fault_channel_;
            if ((top_->retune_request >> c) & 1) ++requests_after_fault_;
        }

        // retunes accepted by the control block
        for (int c = 0; c < 8; ++c) {
            if (!((top_->retune_accepted >> c) & 1)) continue;
            const uint64_t settings = top_->retune_settings[c];
            Retune r;
            r.channel = c;
            r.index = root_->tb_sched_top__DOT__sched__DOT__held[c];
            r.overlap = settings & 1;
            r.gain = int((settings >> 1) & 15);
            r.decimation = int((settings >> 5) & 7);
            r.offset = uint32_t(settings >> 8);
            r.averages = top_->retune_averages[c];
            r.cycle = cycle_;
            retunes_.push_back(r);
            if (held_since_.count(c)) completes_per_candidate_.push_back(judged_complete_[c] - held_since_[c]);
            held_since_[c] = judged_complete_[c];
        }

        if (root_->tb_sched_top__DOT__sched__DOT__take) takes_.push_back(root_->tb_sched_top__DOT__sched__DOT__sample_index[1]);
        if (std::getenv("SCHED_TRACE")) {
            if (root_->tb_sched_top__DOT__sched__DOT__take)
                std::printf("  trace %llu: take %d\n", (unsigned long long)cycle_, int(root_->tb_sched_top__DOT__sched__DOT__sample_index[1]));
            if (root_->tb_sched_top__DOT__sched__DOT__commit_write)
                std::printf("  trace %llu: commit write %d\n", (unsigned long long)cycle_, int(root_->tb_sched_top__DOT__sched__DOT__staged_index));
            if (root_->tb_sched_top__DOT__disc__DOT__resolve)
                std::printf("  trace %llu: resolve\n", (unsigned long long)cycle_);
            if (root_->tb_sched_top__DOT__sched__DOT__scan_read)
                std::printf("  trace %llu: scan %d\n", (unsigned long long)cycle_, int(root_->tb_sched_top__DOT__sched__DOT__scan_index));
        }

        // corner cases of the list's two ports
        auto* sched = root_;
        if (sched->tb_sched_top__DOT__sched__DOT__commit_write && sched->tb_sched_top__DOT__sched__DOT__run &&
            sched->tb_sched_top__DOT__sched__DOT__idle != 0 &&
            sched->tb_sched_top__DOT__sched__DOT__scan_index == sched->tb_sched_top__DOT__sched__DOT__staged_index)
            ++deferred_commits_;
        if ((sched->tb_sched_top__DOT__sched__DOT__sample_valid & 2) && sched->tb_sched_top__DOT__sched__DOT__idle != 0 &&
            (sched->tb_sched_top__DOT__sched__DOT__written_second || (sched->tb_sched_top__DOT__sched__DOT__sample_written & 2)))
            ++commits_at_take_;

        // records entering the spur list
        if (root_->tb_sched_top__DOT__record_valid && root_->tb_sched_top__DOT__record_ready) {
            Record r;
            const auto& t = *root_;
            const uint64_t peak = t.tb_sched_top__DOT__record_peak;
            const uint64_t floor_sum = t.tb_sched_top__DOT__record_floor;
            const uint64_t index = t.tb_sched_top__DOT__record_first_index;
            r.words[0] = uint32_t(t.tb_sched_top__DOT__record_channel) | (uint32_t(t.tb_sched_top__DOT__record_decimation) << 4) |
                         (uint32_t(t.tb_sched_top__DOT__record_tuning) << 8) | (uint32_t(t.tb_sched_top__DOT__record_bin) << 16);
            r.words[1] = t.tb_sched_top__DOT__record_offset;
            r.words[2] = uint32_t(peak);
            r.words[3] = uint32_t(floor_sum);
            r.words[4] = uint32_t(peak >> 32) | (uint32_t(floor_sum >> 32) << 4) | (uint32_t(t.tb_sched_top__DOT__record_average) << 16);
            r.words[5] = uint32_t(index);
            r.words[6] = uint32_t(index >> 32);
            r.words[7] = t.tb_sched_top__DOT__record_candidate;
            records_.push_back(r);
            last_record_cycle_ = cycle_;
        }
    }

    std::unique_ptr<Vtb_sched_top> top_;
    Vtb_sched_top___024root* root_ = nullptr;
    std::mt19937_64 random_;
    uint64_t cycle_ = 0;
    bool in_reset_ = false;
    int ready_in_reset_ = 0;
    uint8_t tuning_[8] = {1, 2, 3, 4, 5, 6, 7, 8};
    std::array<int, 8> accept_delay_{};
    std::function<std::vector<int>(int)> lines_;
    std::function<bool(int)> overloaded_;
    std::vector<uint64_t> sums_;
    bool saturated_ = false;
    int tap_state_ = 0;
    int tap_channel_ = 7;
    int tap_bin_ = 0;
    int tap_wait_ = 0;
    uint64_t first_index_ = 0;
    bool judged_now_ = false;
    std::array<int, 8> judged_complete_{};
    std::array<uint64_t, 8> judged_at_{};
    std::array<int, 8> starts_{};
    std::map<int, int> held_since_;
    std::vector<int> completes_per_candidate_;
    std::vector<Retune> retunes_;
    std::vector<int> takes_;
    std::vector<Record> records_;
    int fault_channel_ = -1;
    uint64_t fault_cycle_ = 0;
    bool fault_seen_ = false;
    int requests_after_fault_ = 0;
    int judged_at_fault_ = 0;
    int deferred_commits_ = 0;
    int commits_at_take_ = 0;
    int accesses_ = 0;
    uint64_t last_record_cycle_ = 0;
    bool armed_ = false;
    bool armed_in_flight_ = false;
    int armed_delay_ = 0;
    int armed_countdown_ = -1;
};

uint32_t offset_of(int index, int generation) { return (uint32_t(index) << 16) | uint32_t(generation); }
int decimation_of(int index, int generation) { return (index + generation) % 7; }
int gain_of(int index, int generation) { return (index * 3 + generation) % 16; }

// read back the whole spur list and compare it with what entered it
bool list_matches(Bench& bench, std::size_t count) {
    const uint32_t stored = bench.read(SPUR_COUNT);
    if (stored != count || bench.records().size() != count) {
        std::printf("  SPUR_COUNT %u, records seen %zu, expected %zu\n", stored, bench.records().size(), count);
        return false;
    }
    for (std::size_t r = 0; r < count; ++r) {
        for (int w = 0; w < 8; ++w) {
            const uint32_t got = static_cast<uint32_t>(bench.access(kSpurs + 8 * r + w, false).data);
            if (got != bench.records()[r].words[w]) {
                std::printf("  record %zu word %d: %08x, expected %08x\n", r, w, got, bench.records()[r].words[w]);
                return false;
            }
        }
    }
    return true;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const uint64_t seed = argc > 1 ? std::stoull(argv[1]) : 5;
    Bench bench(seed);
    std::printf("sched: seed %llu\n", static_cast<unsigned long long>(seed));

    // registers: reset values, writes, refusals
    {
        const bool defaults = bench.read(REPEATS) == 3 && bench.read(THRESHOLD) == 528 && bench.read(WINDOW) == 32 &&
                              bench.read(GUARD) == 4 && bench.read(SEARCH_LOW) == 410 &&
                              bench.read(SEARCH_HIGH) == 3685 && bench.read(OVERLAP) == 1 &&
                              bench.read(AVERAGES) == 16 && bench.read(CANDIDATE_COUNT) == 0 &&
                              bench.read(SPUR_COUNT) == 0 && bench.read(PROGRESS) == 0 && bench.read(SEARCH_CONTROL) == 0;
        expect(defaults, "registers read their reset values");

        bool refused = true;
        const std::pair<uint32_t, uint32_t> bad[] = {
            {REPEATS, 0}, {REPEATS, 9}, {WINDOW, 0}, {WINDOW, 33}, {GUARD, 16}, {AVERAGES, 0}, {AVERAGES, 1025},
            {CANDIDATE_COUNT, 1025}, {CANDIDATE_MODE, 7}, {CANDIDATE_INDEX, 1024}, {SPUR_CLEAR, 2},
            {CANDIDATE_COMMIT, 0}, {SPUR_COUNT, 1}, {PROGRESS, 0}, {SEARCH_CONTROL, 2}, {0x11, 0}, {0xFF, 0}};
        for (const auto& [reg, value] : bad) refused = refused && bench.access(kRegisters + reg, true, value).error;
        refused = refused && bench.access(kRegisters + 0x11, false).error && bench.access(kList + 5, true, 1).error &&
                  bench.access(kSpurs + 5, true, 1).error;
        expect(refused, "out-of-range values, read-only and unmapped registers end with a bus error");

        const bool kept = bench.write(REPEATS, 2) && bench.write(THRESHOLD, 600) && bench.write(WINDOW, 16) &&
                          bench.write(GUARD, 2) && bench.write(SEARCH_LOW, 450) && bench.write(SEARCH_HIGH, 700) &&
                          bench.write(AVERAGES, 1024) && bench.read(REPEATS) == 2 && bench.read(THRESHOLD) == 600 &&
                          bench.read(WINDOW) == 16 && bench.read(GUARD) == 2 && bench.read(SEARCH_LOW) == 450 &&
                          bench.read(SEARCH_HIGH) == 700 && bench.read(AVERAGES) == 1024 &&
                          bench.read(SPUR_CLEAR) == 0 && bench.read(CANDIDATE_COMMIT) == 0;
        expect(kept, "settings written are read back");
    }

    // candidate commits and reads
    const int entries = 40;
    {
        for (int i = 0; i < entries; ++i) bench.commit(i, offset_of(i, 0), decimation_of(i, 0), gain_of(i, 0));
        bool same = bench.write(CANDIDATE_COUNT, entries);
        for (int i = 0; i < entries && same; ++i) {
            same = bench.access(kList + 4 * i, false).data == offset_of(i, 0) &&
                   bench.access(kList + 4 * i + 1, false).data == uint32_t(decimation_of(i, 0) | gain_of(i, 0) << 4) &&
                   bench.access(kList + 4 * i + 2, false).data == 0 && bench.access(kList + 4 * i + 3, false).data == 0;
        }
        expect(same, "committed entries read back with their flags clear");
    }

    // eight channels over the list, K = 2, spurs on every third entry
    {
        bench.clear_logs();
        bench.set_lines([](int index) { return index % 3 == 0 ? std::vector<int>{500} : std::vector<int>{}; });
        bench.set_overloaded([](int index) { return index == 7; });
        bench.write(REPEATS, 2);
        bench.write(SEARCH_LOW, 410);
        bench.write(SEARCH_HIGH, 600);
        bench.write(AVERAGES, 8);
        bench.write(SEARCH_CONTROL, 1);
        const bool done = bench.run_until_idle(3000000);
        bench.write(SEARCH_CONTROL, 0);

        std::set<int> taken;
        bool ordered = true;
        bool settings = true;
        for (std::size_t k = 1; k < bench.takes().size(); ++k) ordered = ordered && bench.takes()[k] > bench.takes()[k - 1];
        for (std::size_t k = 0; k < bench.retunes().size(); ++k) {
            const Retune& r = bench.retunes()[k];
            taken.insert(r.index);
            settings = settings && r.offset == offset_of(r.index, 0) && r.decimation == decimation_of(r.index, 0) &&
                       r.gain == gain_of(r.index, 0) && r.overlap && r.averages == 8;
        }
        expect(done && taken.size() == std::size_t(entries) && bench.retunes().size() == std::size_t(entries),
               "every entry is taken exactly once");
        if (!ordered || !settings) {
            std::printf("  takes:");
            for (int t : bench.takes()) std::printf(" %d", t);
            std::printf("\n  settings %d\n", int(settings));
        }
        expect(ordered && settings, "entries are taken in list order with their settings and N");
        bool counted = true;
        for (int completes : bench.completes_per_candidate()) counted = counted && completes == 2;
        expect(counted, "a candidate is finished after K = 2 complete averages");

        bool flags = bench.read(PROGRESS) == uint32_t(entries);
        for (int i = 0; i < entries; ++i) {
            const uint32_t word = static_cast<uint32_t>(bench.access(kList + 4 * i + 2, false).data);
            const uint32_t want = 1u | (i % 3 == 0 && i != 7 ? 2u : 0u) | (i == 7 ? 4u : 0u);
            if (word != want) {
                std::printf("  entry %d flags %x, expected %x\n", i, word, want);
                flags = false;
            }
        }
        expect(flags, "PROGRESS counts the list and the result flags are written");
        expect(list_matches(bench, bench.records().size()) && bench.records().size() == 14,
               "spur records of the search read back word for word");
        bench.set_overloaded(nullptr);
    }

    // restart after a fault keeps the candidate and starts it again
    {
        bench.clear_logs();
        bench.write(SPUR_CLEAR, 1);
        for (int i = 0; i < 4; ++i) bench.commit(i, offset_of(i, 1), decimation_of(i, 1), gain_of(i, 1));
        bench.write(CANDIDATE_COUNT, 4);
        bench.write(REPEATS, 3);
        bench.set_fault(0, bench.cycle() + 30000);
        bench.write(SEARCH_CONTROL, 1);
        const bool done = bench.run_until_idle(3000000);
        bench.write(SEARCH_CONTROL, 0);
        int first = -1;
        for (std::size_t k = 0; k < bench.retunes().size(); ++k) {
            if (bench.retunes()[k].channel == 0) {
                first = int(k);
                break;
            }
        }
        const bool once = bench.retunes().size() == 4 && first >= 0;
        expect(done && once && bench.read(PROGRESS) == uint32_t(entries),
               "restart keeps the candidate, the list is still visited once");
        expect(bench.requests_while_restarting() == 0 && bench.candidate_starts(0) >= 2,
               "restart starts the candidate again without a retune request");
        std::printf("  channel 0: %d complete averages before the restart, %d after\n", bench.judged_at_fault(),
                    bench.judged_complete(0) - bench.judged_at_fault());
        expect(bench.judged_complete(0) - bench.judged_at_fault() == 3,
               "the restarted candidate needs K complete averages again");
        bench.set_fault(-1, 0);
    }

    // commits while the scheduler reads the list: never a mix, new entries visited later
    {
        bench.clear_logs();
        bench.write(REPEATS, 1);
        // fewer entries than channels, so idle channels keep the scan running
        const int size = 6;
        std::vector<int> generation(size, 2);
        for (int i = 0; i < size; ++i) bench.commit(i, offset_of(i, 2), decimation_of(i, 2), gain_of(i, 2));
        bench.write(CANDIDATE_COUNT, size);
        bench.write(SEARCH_CONTROL, 1);
        auto& random = bench.random();
        const uint64_t start = bench.cycle();
        while (bench.cycle() - start < 400000) {
            const int i = int(random() % size);
            generation[i] += 1;
            bench.commit(i, offset_of(i, generation[i]), decimation_of(i, generation[i]), gain_of(i, generation[i]));
            bench.idle(int(random() % 200));
        }
        const bool done = bench.run_until_idle(3000000);
        bench.write(SEARCH_CONTROL, 0);
        bool whole = true;
        std::vector<int> last_seen(size, -1);
        for (const Retune& r : bench.retunes()) {
            const int g = int(r.offset & 0xFFFF);
            whole = whole && int(r.offset >> 16) == r.index && r.decimation == decimation_of(r.index, g) &&
                    r.gain == gain_of(r.index, g);
            last_seen[r.index] = std::max(last_seen[r.index], g);
        }
        bool visited = true;
        for (int i = 0; i < size; ++i) {
            if (last_seen[i] != generation[i]) {
                std::printf("  entry %d: last generation %d, searched %d\n", i, generation[i], last_seen[i]);
                visited = false;
            }
        }
        std::printf("  %zu retunes, %d commits met the scan at their entry, %d samples dropped for a write since their read\n",
                    bench.retunes().size(), bench.deferred_commits(), bench.commits_at_take());
        expect(done && whole, "a retune never mixes two commits of an entry");
        expect(visited && bench.read(PROGRESS) == uint32_t(entries), "the last commit of every entry is searched");
        expect(bench.deferred_commits() > 0, "commits met the scan at the entry they write");
    }

    // a list of one entry scanned every cycle still takes a commit
    {
        bench.clear_logs();
        bench.write(REPEATS, 1);
        bench.commit(0, offset_of(0, 50), decimation_of(0, 50), gain_of(0, 50));
        bench.write(CANDIDATE_COUNT, 1);
        bench.write(SEARCH_CONTROL, 1);
        bench.run_until_idle(200000);
        const uint64_t before = bench.cycle();
        const Bus ended = bench.access(kRegisters + CANDIDATE_INDEX, true, 0);
        bench.write(CANDIDATE_OFFSET, offset_of(0, 51));
        bench.write(CANDIDATE_MODE, decimation_of(0, 51) | gain_of(0, 51) << 4);
        const Bus committed = bench.access(kRegisters + CANDIDATE_COMMIT, true, 1);
        const uint64_t took = bench.cycle() - before;
        bench.run_until_idle(200000);
        bench.write(SEARCH_CONTROL, 0);
        const bool searched = !bench.retunes().empty() && bench.retunes().back().offset == offset_of(0, 51);
        std::printf("  four accesses with a commit took %llu cycles\n", static_cast<unsigned long long>(took));
        expect(!ended.error && !committed.error && took < 100 && searched,
               "a commit to a one-entry list ends while idle channels scan it");
    }

    // a commit that lands in the cycle in which a channel takes the old entry
    {
        bench.clear_logs();
        bench.write(REPEATS, 1);
        const int before = bench.commits_at_take();
        int generation = 60;
        bool last_searched = true;
        for (int delay = 0; delay < 8; ++delay) {
            bench.write(SEARCH_CONTROL, 0);
            bench.run_until_idle(200000);
            for (int i = 0; i < 8; ++i) bench.commit(i, offset_of(i, generation), decimation_of(i, generation), gain_of(i, generation));
            bench.write(CANDIDATE_COUNT, 9);
            bench.write(SEARCH_CONTROL, 1);
            bench.idle(200);
            bench.commit(8, offset_of(8, generation), decimation_of(8, generation), gain_of(8, generation));
            // entry 8 waits for the first channel to finish; commit it again just then
            ++generation;
            bench.write(CANDIDATE_INDEX, 8);
            bench.write(CANDIDATE_OFFSET, offset_of(8, generation));
            bench.write(CANDIDATE_MODE, decimation_of(8, generation) | gain_of(8, generation) << 4);
            bench.arm_commit(delay);
            while (bench.armed()) bench.idle(1);
            bench.run_until_idle(2000000);
            int seen = -1;
            for (const Retune& r : bench.retunes()) {
                if (r.index == 8) seen = int(r.offset & 0xFFFF);
            }
            last_searched = last_searched && seen == generation;
            ++generation;
        }
        bench.write(SEARCH_CONTROL, 0);
        std::printf("  %d samples dropped for a write since their read\n", bench.commits_at_take() - before);
        expect(last_searched && bench.commits_at_take() > before,
               "a commit between the read of an entry and its take leaves the new entry to be searched");
    }

    // R5: a full spur list makes the channel wait, nothing is lost, a clear resumes
    {
        bench.clear_logs();
        bench.write(SPUR_CLEAR, 1);
        bench.write(REPEATS, 1);
        bench.write(WINDOW, 8);
        bench.write(GUARD, 4);
        bench.write(SEARCH_LOW, 410);
        bench.write(SEARCH_HIGH, 3685);
        const int size = 10;
        for (int i = 0; i < size; ++i) bench.commit(i, offset_of(i, 9), decimation_of(i, 9), gain_of(i, 9));
        bench.write(CANDIDATE_COUNT, size);
        const int base = int(bench.read(PROGRESS));
        bench.set_lines([](int) {
            std::vector<int> lines;
            for (int line = 420; line < 420 + 64 * 50; line += 50) lines.push_back(line);
            return lines;
        });
        bench.write(SEARCH_CONTROL, 1);
        uint64_t guard = 0;
        while (bench.read(SPUR_COUNT) < 512 && guard++ < 200000) bench.idle(100);
        bench.idle(60000);
        const uint32_t full = bench.read(SPUR_COUNT);
        const uint8_t waiting = bench.waiting();
        const std::size_t seen = bench.records().size();
        const int progress = int(bench.read(PROGRESS));
        const bool listed = list_matches(bench, 512);
        std::printf("  SPUR_COUNT %u, records %zu, waiting channels %02x, %d candidates finished\n", full, seen, waiting,
                    progress - base);
        expect(full == 512 && seen == 512 && waiting != 0 && progress == base + 8 && listed,
               "R5 full list: channels wait, the list keeps 512 whole records");
        std::vector<Record> first_list = bench.records();
        bench.clear_logs();
        bench.write(SPUR_CLEAR, 1);
        const bool done = bench.run_until_idle(3000000);
        bench.write(SEARCH_CONTROL, 0);
        expect(done && bench.read(SPUR_COUNT) == 128 && bench.read(PROGRESS) == uint32_t(base + size) && bench.waiting() == 0 &&
                   list_matches(bench, 128),
               "R5 a clear resumes: the waiting candidates release every record and finish");
        bench.set_lines(nullptr);
    }

    // the room check at its boundary: two places left, three records waiting
    {
        bench.clear_logs();
        bench.write(SPUR_CLEAR, 1);
        bench.write(REPEATS, 1);
        for (int i = 0; i < 9; ++i) bench.commit(i, offset_of(i, 30), decimation_of(i, 30), gain_of(i, 30));
        bench.set_lines([](int index) {
            const int count = index < 7 ? 64 : index == 7 ? 62 : 3;
            std::vector<int> lines;
            for (int k = 0; k < count; ++k) lines.push_back(420 + 50 * k);
            return lines;
        });
        bench.write(CANDIDATE_COUNT, 8);
        bench.write(SEARCH_CONTROL, 1);
        bench.run_until_idle(3000000);
        const uint32_t before = bench.read(SPUR_COUNT);
        bench.write(CANDIDATE_COUNT, 9);
        bench.idle(40000);
        const uint32_t held = bench.read(SPUR_COUNT);
        const bool waits = bench.waiting() != 0;
        bench.write(SPUR_CLEAR, 1);
        const bool done = bench.run_until_idle(3000000);
        bench.write(SEARCH_CONTROL, 0);
        std::printf("  %u records, %u with three more waiting, %u after the clear\n", before, held,
                    bench.read(SPUR_COUNT));
        expect(before == 510 && held == 510 && waits && done && bench.read(SPUR_COUNT) == 3 &&
                   bench.records().size() == 513,
               "three records do not go into two places, they wait for the clear");
        bench.set_lines(nullptr);
    }

    // reset in mid-traffic, then an access in the first cycle after it
    {
        bench.clear_logs();
        for (int i = 0; i < 8; ++i) bench.commit(i, offset_of(i, 20), decimation_of(i, 20), gain_of(i, 20));
        bench.write(CANDIDATE_COUNT, 8);
        bench.write(SEARCH_CONTROL, 1);
        bench.idle(5000);
        bench.reset(3);
        const bool quiet = bench.ready_in_reset() == 0;
        const Bus first = bench.access(kRegisters + SEARCH_CONTROL, false);
        const bool cleared = !first.error && first.data == 0 && bench.read(CANDIDATE_COUNT) == 0 &&
                             bench.read(SPUR_COUNT) == 0 && bench.read(REPEATS) == 3;
        expect(quiet && cleared, "reset in mid-traffic, the first access after it reads the reset state");
    }

    // word 2 read in every cycle around a channel's result for its entry
    {
        // three entries for channels 0 to 2, K = 1, then run to the result of entry 2
        const int channel = 2;
        const auto start = [&](Bench& run) {
            run.write(REPEATS, 1);
            for (int i = 0; i < 3; ++i) run.commit(i, offset_of(i, 70), decimation_of(i, 70), gain_of(i, 70));
            run.write(CANDIDATE_COUNT, 3);
            run.write(SEARCH_CONTROL, 1);
        };
        Bench first(seed);
        start(first);
        uint64_t guard = 0;
        while (first.judged_complete(channel) == 0 && guard++ < 400000) first.tick();
        const uint64_t judged = first.judged_at(channel);
        std::printf("  channel %d judged complete at cycle %llu\n", channel, static_cast<unsigned long long>(judged));

        int held = 0;
        int visited = 0;
        int bad = 0;
        int order = 0;
        bool seen_visited = false;
        int first_visited = 0;
        int moved = 0;
        std::string states;
        for (int delta = -12; delta <= 12; ++delta) {
            Bench run(seed);
            start(run);
            while (run.cycle() + 1 < judged + delta) run.tick();
            const uint64_t issued = run.cycle() + 1;
            const Bus word = run.access(kList + 4 * 2 + 2, false);
            const uint32_t flags = static_cast<uint32_t>(word.data);
            const bool is_visited = flags & 1;
            const bool is_held = (flags >> 3) & 1;
            const bool right = !word.error && (is_visited != is_held) && ((flags >> 1) & 3) == 0 &&
                               (!is_held || ((flags >> 4) & 7) == uint32_t(channel)) && (flags >> 7) == 0;
            if (!right) {
                ++bad;
                std::printf("  read issued at judged %+d: word 2 %02x\n", int(int64_t(issued) - int64_t(judged)), flags);
            }
            states += is_visited && is_held ? 'B' : is_visited ? 'V' : is_held ? 'H' : 'U';
            if (is_held && seen_visited) ++order;
            if (is_visited && !seen_visited) first_visited = int(int64_t(issued) - int64_t(judged));
            if (is_visited) seen_visited = true;

            // every run must reach the judgement in the same cycle as the first
            uint64_t wait = 0;
            while (run.judged_complete(channel) == 0 && wait++ < 400000) run.tick();
            if (run.judged_at(channel) != judged) ++moved;
            held += is_held && !is_visited;
            visited += is_visited && !is_held;
        }
        std::printf("  25 reads: %d held, %d visited from the read issued at judged %+d, %d neither or both, %d held "
                    "after visited, %d runs judged in another cycle\n",
                    held, visited, first_visited, bad, order, moved);
        std::printf("  reads from judged -12 to +12 (H held, V visited, U neither, B both): %s\n", states.c_str());
        expect(bad == 0 && order == 0 && held > 0 && visited > 0 && moved == 0,
               "word 2 read around a result shows the entry held before and visited after, never neither or both");
    }

    // a stop in the cycles around the judgement that finishes a candidate
    {
        const int channel = 2;
        const auto start = [&](Bench& run) {
            run.set_lines([](int index) { return index == 2 ? std::vector<int>{500} : std::vector<int>{}; });
            run.write(REPEATS, 1);
            run.write(SEARCH_LOW, 410);
            run.write(SEARCH_HIGH, 600);
            for (int i = 0; i < 3; ++i) run.commit(i, offset_of(i, 80), decimation_of(i, 80), gain_of(i, 80));
            run.write(CANDIDATE_COUNT, 3);
            run.write(SEARCH_CONTROL, 1);
        };
        Bench first(seed);
        start(first);
        uint64_t guard = 0;
        while (first.judged_complete(channel) == 0 && guard++ < 400000) first.tick();
        const uint64_t judged = first.judged_at(channel);
        first.idle(3000);
        const uint32_t finished = static_cast<uint32_t>(first.access(kList + 4 * 2 + 2, false).data);
        const uint32_t records = first.read(SPUR_COUNT);
        std::printf("  without a stop: judged at cycle %llu, word 2 %02x, %u records\n",
                    static_cast<unsigned long long>(judged), finished, records);

        int dropped = 0;
        int visited = 0;
        int bad = 0;
        int unvisited_with_records = 0;
        int others = -1;
        bool seen_visited = false;
        for (int delta = -10; delta <= 6; ++delta) {
            Bench run(seed);
            start(run);
            while (run.cycle() + 1 < judged + delta) run.tick();
            const bool stopped = run.write(SEARCH_CONTROL, 0);
            const uint64_t stop_at = run.cycle() - 1;
            const std::size_t listed = run.records().size();
            run.idle(3000);
            const bool added_later = run.records().size() > listed;
            const uint32_t flags = static_cast<uint32_t>(run.access(kList + 4 * 2 + 2, false).data);
            const uint32_t control = run.read(SEARCH_CONTROL);
            const uint32_t progress = run.read(PROGRESS);
            const uint32_t count = run.read(SPUR_COUNT);
            const bool is_visited = flags & 1;

            // the other entries finish far from this judgement, so they add the same to PROGRESS in every run
            if (others < 0) others = int(progress) - (is_visited ? 1 : 0);
            bool right = stopped && control == 0 && (flags & 0xF8) == 0 &&
                         int(progress) == others + (is_visited ? 1 : 0);
            if (is_visited) {
                right = right && flags == finished && count == records;
                ++visited;
                seen_visited = true;
            } else {
                // a dropped candidate adds no record once the stop has ended
                right = right && flags == 0 && !seen_visited && !added_later;
                if (count != 0) ++unvisited_with_records;
                ++dropped;
            }
            std::printf("  stop issued at judged %+d, ended at %+d: word 2 %02x, SEARCH_CONTROL %x, PROGRESS %u, %u records"
                        "%s%s\n",
                        delta, int(int64_t(stop_at) - int64_t(judged)), flags, control, progress, count,
                        added_later ? (", the last added at " + std::to_string(int64_t(run.last_record_cycle()) - int64_t(judged))).c_str() : "",
                        right ? "" : "  WRONG");
            if (!right) ++bad;
        }
        std::printf("  %d stops dropped the candidate, %d came after its result, %d dropped it while its record "
                    "still went into the spur list\n",
                    dropped, visited, unvisited_with_records);
        expect(bad == 0 && dropped > 0 && visited > 0 && (finished & 3) == 3 && records > 0,
               "a stop around the last judgement leaves the entry unvisited and not held, or visited with its result");
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
