// Scheduler testbench

#include <algorithm>
#include <array>
#include <functional>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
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
int setup_failed = 0;
bool setup = false;

void expect(bool condition, const std::string& name) {
    if (setup) {
        if (!condition) ++setup_failed;
        std::printf("setup %s %s\n", condition ? "pass" : "fail", name.c_str());
    } else if (condition) {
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
constexpr int kEntries = 40;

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
    uint64_t edge = 0;

    int channel() const { return int(words[0] & 7); }
    int tuning() const { return int((words[0] >> 8) & 0xFF); }
    int average() const { return int((words[4] >> 16) & 0xFF); }
    int candidate() const { return int(words[7]); }
};

// one average sent on the tap, with the tuning of its frames
struct Average {
    int channel = 0;
    int tuning = 0;
    int entry = -1;
    uint64_t first = 0;
    uint64_t done = 0;
};

struct Judgement {
    uint64_t edge = 0;
    int channel = 0;
    bool complete = false;
    bool found = false;
    int average = -1;
};

struct Start {
    uint64_t edge = 0;
    int channel = 0;
    int entry = 0;
    int tuning = 0;
};

struct Accept {
    uint64_t edge = 0;
    int channel = 0;
    int tuning = 0;
    int entry = 0;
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
        averages_.clear();
        judgements_.clear();
        start_log_.clear();
        accept_log_.clear();
    }

    // event mode: each average keeps the tuning delivered by the mailbox and the lines of its entry
    void use_mailbox() { mailbox_ = true; }
    void set_delivery_delay(int channel, uint64_t cycles) { delivery_delay_[channel] = cycles; }
    void set_free_running(int channel, bool free) { free_running_[channel] = free; }
    void block_accept(int channel, bool blocked) { accept_blocked_[channel] = blocked; }
    int delivered(int channel) const { return delivered_[channel]; }
    const std::vector<Average>& average_log() const { return averages_; }
    const std::vector<Judgement>& judgement_log() const { return judgements_; }
    const std::vector<Start>& start_log() const { return start_log_; }
    const std::vector<Accept>& accept_log() const { return accept_log_; }
    const std::vector<uint64_t>& running_falls() const { return running_falls_; }
    const std::vector<uint64_t>& stop_pulses() const { return stop_pulses_; }

    // retune_request as it was after an edge
    uint8_t request_after(uint64_t edge) const {
        uint8_t value = 0;
        for (const auto& [at, requests] : request_changes_) {
            if (at > edge) break;
            value = requests;
        }
        return value;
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
        deliver();
        for (int c = 0; c < 8; ++c) {
            if (!((top_->retune_request >> c) & 1) || accept_blocked_[c]) {
                accept_delay_[c] = -1;
                continue;
            }
            if (accept_delay_[c] < 0) accept_delay_[c] = int(random_() % 12);
            if (accept_delay_[c]-- == 0) {
                tuning_[c] = uint8_t(tuning_[c] + 1);
                top_->current_tuning[c] = tuning_[c];
                top_->retune_accepted = uint8_t(1u << c);
                accept_delay_[c] = -1;
                if (mailbox_) post(c, tuning_[c]);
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

    // queue an accepted tuning behind the one still in the mailbox
    void post(int channel, int tuning) {
        const uint64_t after = std::max(cycle_, last_delivery_[channel]);
        last_delivery_[channel] = after + delivery_delay_[channel];
        mailbox_queue_[channel].push_back({tuning, last_delivery_[channel]});
    }

    void deliver() {
        for (int c = 0; c < 8; ++c) {
            auto& queue = mailbox_queue_[c];
            while (!queue.empty() && queue.front().second <= cycle_) {
                delivered_[c] = queue.front().first;
                free_sent_[c] = 0;
                queue.pop_front();
            }
        }
    }

    // channels whose next average can start
    uint8_t ready_channels() const {
        const uint8_t active = top_->channel_active;
        if (!mailbox_) return active;
        uint8_t ready = 0;
        for (int c = 0; c < 8; ++c) {
            const bool is_active = (active >> c) & 1;
            if (is_active || (free_running_[c] && free_sent_[c] < 2)) ready |= uint8_t(1u << c);
        }
        return ready;
    }

    // send averages of the active channels one after another
    void tap_driver() {
        top_->tap_valid = 0;
        top_->average_done = 0;
        top_->average_void = 0;
        if (in_reset_) return;
        switch (tap_state_) {
            case 0: {
                const uint8_t active = ready_channels();
                if (active == 0) return;
                for (int k = 1; k <= 8; ++k) {
                    const int c = (tap_channel_ + k) % 8;
                    if ((active >> c) & 1) {
                        tap_channel_ = c;
                        break;
                    }
                }
                int index = root_->tb_sched_top__DOT__sched__DOT__held[tap_channel_];
                if (mailbox_) {
                    tap_tuning_ = delivered_[tap_channel_];
                    const auto entry = entry_of_[tap_channel_].find(tap_tuning_);
                    index = entry == entry_of_[tap_channel_].end() ? -1 : entry->second;
                    if (!((top_->channel_active >> tap_channel_) & 1)) ++free_sent_[tap_channel_];
                }
                current_average_ = int(averages_.size());
                averages_.push_back(Average{tap_channel_, mailbox_ ? tap_tuning_ : tuning_[tap_channel_], index, cycle_ + 1, 0});
                sums_ = spectrum(lines_ && index >= 0 ? lines_(index) : std::vector<int>{});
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
                put_bits(words, 74, 8, mailbox_ ? tap_tuning_ : tuning_[tap_channel_]);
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
                    averages_[current_average_].done = cycle_ + 1;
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
            Judgement judgement{cycle_, int(top_->judged_channel), bool(top_->judged_complete),
                                bool(root_->tb_sched_top__DOT__judged_found), -1};
            if (tap_state_ == 3 && current_average_ >= 0 && averages_[current_average_].channel == judgement.channel)
                judgement.average = current_average_;
            judgements_.push_back(judgement);
            judged_now_ = true;
            if (top_->judged_complete) {
                ++judged_complete_[top_->judged_channel];
                judged_at_[top_->judged_channel] = cycle_;
            }
        }
        for (int c = 0; c < 8; ++c) {
            if (!((top_->candidate_start >> c) & 1)) continue;
            ++starts_[c];
            start_log_.push_back(Start{cycle_, c, int(root_->tb_sched_top__DOT__candidate_index[c]), tuning_[c]});
        }
        if (last_running_ && !top_->search_running) running_falls_.push_back(cycle_);
        last_running_ = top_->search_running;
        if (root_->tb_sched_top__DOT__stop_request) stop_pulses_.push_back(cycle_);
        if (request_changes_.empty() || request_changes_.back().second != top_->retune_request)
            request_changes_.emplace_back(cycle_, top_->retune_request);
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
            entry_of_[c][tuning_[c]] = int(r.offset >> 16);
            accept_log_.push_back(Accept{cycle_ + 1, c, tuning_[c], int(r.offset >> 16)});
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
            r.edge = cycle_;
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
    bool mailbox_ = false;
    std::array<uint64_t, 8> delivery_delay_{};
    std::array<uint64_t, 8> last_delivery_{};
    std::array<std::deque<std::pair<int, uint64_t>>, 8> mailbox_queue_;
    std::array<int, 8> delivered_ = {1, 2, 3, 4, 5, 6, 7, 8};
    std::array<int, 8> free_sent_{};
    std::array<bool, 8> free_running_{};
    std::array<bool, 8> accept_blocked_{};
    std::array<std::map<int, int>, 8> entry_of_;
    int tap_tuning_ = 0;
    int current_average_ = -1;
    std::vector<Average> averages_;
    std::vector<Judgement> judgements_;
    std::vector<Start> start_log_;
    std::vector<Accept> accept_log_;
    std::vector<uint64_t> running_falls_;
    std::vector<uint64_t> stop_pulses_;
    std::vector<std::pair<uint64_t, uint8_t>> request_changes_;
    bool last_running_ = false;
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

// registers: reset values, writes, refusals
void case_registers(Bench& bench, uint64_t) {
    const bool defaults = bench.read(REPEATS) == 3 && bench.read(THRESHOLD) == 528 && bench.read(WINDOW) == 32 &&
                          bench.read(GUARD) == 4 && bench.read(SEARCH_LOW) == 410 &&
                          bench.read(SEARCH_HIGH) == 3685 && bench.read(OVERLAP) == 1 &&
                          bench.read(AVERAGES) == 16 && bench.read(CANDIDATE_COUNT) == 0 &&
                          bench.read(SPUR_COUNT) == 0 && bench.read(PROGRESS) == 0 && bench.read(SEARCH_CONTROL) == 0 &&
                          !bench.access(kRegisters + 0x11, false).error && bench.read(0x11) == 0;
    expect(defaults, "registers read their reset values");

    bool refused = true;
    const std::pair<uint32_t, uint32_t> bad[] = {
        {REPEATS, 0}, {REPEATS, 9}, {WINDOW, 0}, {WINDOW, 33}, {GUARD, 16}, {AVERAGES, 0}, {AVERAGES, 1025},
        {CANDIDATE_COUNT, 1025}, {CANDIDATE_MODE, 7}, {CANDIDATE_INDEX, 1024}, {SPUR_CLEAR, 2},
        {CANDIDATE_COMMIT, 0}, {SPUR_COUNT, 1}, {PROGRESS, 0}, {SEARCH_CONTROL, 2}, {0x11, 0}, {0xFF, 0}};
    for (const auto& [reg, value] : bad) refused = refused && bench.access(kRegisters + reg, true, value).error;
    refused = refused && bench.access(kRegisters + 0x12, false).error && bench.access(kList + 5, true, 1).error &&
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
void case_commits(Bench& bench, uint64_t) {
    for (int i = 0; i < kEntries; ++i) bench.commit(i, offset_of(i, 0), decimation_of(i, 0), gain_of(i, 0));
    bool same = bench.write(CANDIDATE_COUNT, kEntries);
    for (int i = 0; i < kEntries && same; ++i) {
        same = bench.access(kList + 4 * i, false).data == offset_of(i, 0) &&
               bench.access(kList + 4 * i + 1, false).data == uint32_t(decimation_of(i, 0) | gain_of(i, 0) << 4) &&
               bench.access(kList + 4 * i + 2, false).data == 0 && bench.access(kList + 4 * i + 3, false).data == 0;
    }
    expect(same, "committed entries read back with their flags clear");
}

// eight channels over the list, K = 2, spurs on every third entry
void case_search(Bench& bench, uint64_t) {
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
    expect(done && taken.size() == std::size_t(kEntries) && bench.retunes().size() == std::size_t(kEntries),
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

    bool flags = bench.read(PROGRESS) == uint32_t(kEntries);
    for (int i = 0; i < kEntries; ++i) {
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
void case_restart(Bench& bench, uint64_t) {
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
    expect(done && once && bench.read(PROGRESS) == uint32_t(kEntries),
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
void case_commit_race(Bench& bench, uint64_t) {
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
    expect(visited && bench.read(PROGRESS) == uint32_t(kEntries), "the last commit of every entry is searched");
    expect(bench.deferred_commits() > 0, "commits met the scan at the entry they write");
}

// a list of one entry scanned every cycle still takes a commit
void case_one_entry(Bench& bench, uint64_t) {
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
void case_commit_at_take(Bench& bench, uint64_t) {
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
void case_full_list(Bench& bench, uint64_t) {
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
void case_room_boundary(Bench& bench, uint64_t) {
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
void case_reset(Bench& bench, uint64_t) {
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
void case_word2(Bench&, uint64_t seed) {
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
void case_stop(Bench&, uint64_t seed) {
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

// outcome of one run under the stop rules
struct Story {
    std::vector<int> finishes;
    std::vector<uint64_t> finished_at;
    std::vector<int> finished_tuning;
    std::vector<bool> found;
    std::vector<int> finishing_average;
    std::vector<uint64_t> stops;
    std::vector<std::string> faults;
    int late = 0;
};

constexpr uint64_t kNever = ~uint64_t(0);

// The release takes the cycle before judged_valid reads 1. A judgement whose
// judged_valid rises at the stop edge was therefore released before that edge.
bool released_before(uint64_t judged_edge, uint64_t stop_edge) { return judged_edge <= stop_edge; }

Story replay(const Bench& bench, int repeats, int entries) {
    Story story;
    story.finishes.assign(entries, 0);
    story.finished_at.assign(entries, kNever);
    story.finished_tuning.assign(entries, -1);
    story.found.assign(entries, false);
    story.finishing_average.assign(entries, -1);
    char text[240];

    // place the stop edge one edge after search_running (SEARCH_CONTROL bit 0) falls
    for (uint64_t fall : bench.running_falls()) {
        story.stops.push_back(fall + 1);
        if (std::find(bench.stop_pulses().begin(), bench.stop_pulses().end(), fall) == bench.stop_pulses().end()) {
            std::snprintf(text, sizeof text, "search_running fell at edge %llu without stop_request beside it",
                          static_cast<unsigned long long>(fall));
            story.faults.push_back(text);
        }
    }

    // order the events at one edge: a start, a judgement released in the cycle before, then the stop
    struct Event {
        uint64_t edge;
        int kind;
        std::size_t index;
    };
    std::vector<Event> events;
    for (std::size_t k = 0; k < bench.start_log().size(); ++k) events.push_back({bench.start_log()[k].edge, 0, k});
    for (std::size_t k = 0; k < bench.judgement_log().size(); ++k) events.push_back({bench.judgement_log()[k].edge, 1, k});
    for (std::size_t k = 0; k < story.stops.size(); ++k) events.push_back({story.stops[k], 2, k});
    std::stable_sort(events.begin(), events.end(),
                     [](const Event& a, const Event& b) { return a.edge != b.edge ? a.edge < b.edge : a.kind < b.kind; });

    struct Hold {
        bool open = false;
        int entry = 0;
        int tuning = 0;
        int count = 0;
    };
    std::array<Hold, 8> holds;
    struct Counted {
        uint64_t edge;
        int channel;
        int entry;
        int tuning;
        int count;
        bool found;
    };
    std::vector<Counted> counted;

    for (const Event& event : events) {
        if (event.kind == 2) {
            for (Hold& hold : holds) hold.open = false;
            continue;
        }
        if (event.kind == 0) {
            const Start& start = bench.start_log()[event.index];
            if (start.entry < entries && story.finishes[start.entry] > 0) {
                std::snprintf(text, sizeof text, "entry %d taken again by channel %d at edge %llu after its result",
                              start.entry, start.channel, static_cast<unsigned long long>(start.edge));
                story.faults.push_back(text);
            }
            for (const Start& earlier : bench.start_log()) {
                if (earlier.edge < start.edge && earlier.channel == start.channel && earlier.tuning == start.tuning) {
                    std::snprintf(text, sizeof text, "channel %d took entry %d at edge %llu without a new tuning number",
                                  start.channel, start.entry, static_cast<unsigned long long>(start.edge));
                    story.faults.push_back(text);
                    break;
                }
            }
            holds[start.channel] = Hold{true, start.entry, start.tuning, 0};
            continue;
        }
        const Judgement& judgement = bench.judgement_log()[event.index];
        const Average* average =
            judgement.average >= 0 ? &bench.average_log()[std::size_t(judgement.average)] : nullptr;
        if (average && !story.stops.empty() && average->first < story.stops.back() &&
            !released_before(judgement.edge, story.stops.back()))
            ++story.late;
        if (!judgement.complete) continue;
        Hold& hold = holds[judgement.channel];
        const unsigned long long edge = judgement.edge;
        if (!hold.open) {
            std::snprintf(text, sizeof text, "channel %d counted a judgement with judged_valid at edge %llu while it had no started candidate",
                          judgement.channel, edge);
            story.faults.push_back(text);
            continue;
        }
        if (!average) {
            std::snprintf(text, sizeof text, "channel %d counted a judgement at edge %llu that follows no average on the tap",
                          judgement.channel, edge);
            story.faults.push_back(text);
            continue;
        }
        if (average->tuning != hold.tuning) {
            std::snprintf(text, sizeof text,
                          "channel %d counted an average of tuning %d at edge %llu for entry %d, issued tuning %d",
                          judgement.channel, average->tuning, edge, hold.entry, hold.tuning);
            story.faults.push_back(text);
            continue;
        }
        ++hold.count;
        counted.push_back({judgement.edge, judgement.channel, hold.entry, hold.tuning, hold.count, judgement.found});
        if (hold.count == repeats && hold.entry < entries) {
            ++story.finishes[hold.entry];
            story.finished_at[hold.entry] = judgement.edge;
            story.finished_tuning[hold.entry] = hold.tuning;
            story.found[hold.entry] = judgement.found;
            story.finishing_average[hold.entry] = judgement.average;
            hold.open = false;
        }
    }

    // match each record to the last counted judgement of its channel
    for (const Record& record : bench.records()) {
        const Counted* source = nullptr;
        for (const Counted& c : counted) {
            if (c.channel == record.channel() && c.edge < record.edge && c.found) source = &c;
        }
        if (!source || source->entry != record.candidate() || source->tuning != record.tuning() ||
            source->count != record.average()) {
            std::snprintf(text, sizeof text,
                          "record of entry %d, tuning %d, average %d at edge %llu belongs to no counted judgement",
                          record.candidate(), record.tuning(), record.average(),
                          static_cast<unsigned long long>(record.edge));
            story.faults.push_back(text);
        }
    }

    // look for the records of the finishing tuning of every visited entry with a spur
    for (int e = 0; e < entries; ++e) {
        if (story.finishes[e] == 0 || !story.found[e]) continue;
        bool own = false;
        for (const Record& record : bench.records())
            own = own || (record.candidate() == e && record.tuning() == story.finished_tuning[e]);
        if (!own) {
            std::snprintf(text, sizeof text, "entry %d finished under tuning %d without a record of that tuning", e,
                          story.finished_tuning[e]);
            story.faults.push_back(text);
        }
    }
    return story;
}

void print_faults(const Story& story) {
    for (const std::string& fault : story.faults) std::printf("    %s\n", fault.c_str());
}

uint32_t word2(Bench& bench, int entry) {
    return static_cast<uint32_t>(bench.access(kList + 4 * entry + 2, false).data);
}

// present STOP at the scheduler from edge stop_edge - 2, so that its stop edge is stop_edge
uint64_t stop_at(Bench& run, uint64_t stop_edge) {
    if (run.cycle() + 3 > stop_edge) {
        std::printf("  stop edge %llu is already past\n", static_cast<unsigned long long>(stop_edge));
        return 0;
    }
    while (run.cycle() + 3 < stop_edge) run.tick();
    const uint64_t presented = run.cycle() + 1;
    run.write(SEARCH_CONTROL, 0);
    for (uint64_t fall : run.running_falls()) {
        if (fall >= presented) return fall + 1;
    }
    return 0;
}

// the stop edge in every cycle from 8 before to 8 after the release of a candidate's last judgement
void case_stop_sweep(Bench&, uint64_t seed) {
    const int target = 2;
    const int entries = 3;
    for (const int repeats : {1, 3}) {
        const auto start = [&](Bench& run) {
            run.use_mailbox();
            run.set_lines([](int index) { return index == target ? std::vector<int>{500} : std::vector<int>{}; });
            run.write(REPEATS, repeats);
            run.write(SEARCH_LOW, 410);
            run.write(SEARCH_HIGH, 600);
            for (int i = 0; i < entries; ++i) run.commit(i, offset_of(i, 90), decimation_of(i, 90), gain_of(i, 90));
            run.write(CANDIDATE_COUNT, entries);
            run.write(SEARCH_CONTROL, 1);
        };

        // find the release without a stop
        Bench first(seed);
        start(first);
        const bool ended = first.run_until_idle(1000000);
        const Story plain = replay(first, repeats, entries);
        const uint64_t release = plain.finished_at[target];
        std::printf("  K = %d without a stop: entry %d finished by the judgement whose judged_valid rises at edge %llu, %zu records\n", repeats,
                    target, static_cast<unsigned long long>(release), first.records().size());
        print_faults(plain);
        if (!ended || !plain.faults.empty() || release == kNever || !plain.found[target]) {
            expect(false, "K = " + std::to_string(repeats) + " stop sweep: the run without a stop finishes entry 2 with a spur");
            continue;
        }

        int wrong = 0;
        for (int offset = -8; offset <= 8; ++offset) {
            Bench run(seed);
            start(run);
            const uint64_t planned = release + offset;
            const uint64_t stop_edge = stop_at(run, planned);
            run.idle(3000);
            const Story story = replay(run, repeats, entries);

            // read the list, PROGRESS and the spur list
            std::vector<uint32_t> flags(entries);
            for (int e = 0; e < entries; ++e) flags[e] = word2(run, e);
            const uint32_t progress = run.read(PROGRESS);
            const uint32_t control = run.read(SEARCH_CONTROL);
            const bool listed = list_matches(run, run.records().size());
            int target_records = 0;
            for (const Record& record : run.records())
                target_records += record.candidate() == target && record.average() == repeats;

            const bool due = released_before(release, stop_edge);
            bool others = true;
            int others_visited = 0;
            for (int e = 0; e < entries; ++e) {
                if (e == target) continue;
                const bool visited = flags[e] & 1;
                others_visited += visited;
                others = others && visited == (plain.finished_at[e] != kNever && released_before(plain.finished_at[e], stop_edge)) &&
                         (flags[e] & 8) == 0;
            }
            const bool visited = flags[target] & 1;
            const bool counted = int(progress) - others_visited == 1;
            const bool agree = visited == counted && counted == (target_records > 0);
            const bool right = stop_edge == planned && visited == due && flags[target] == (due ? 0x03u : 0x00u) &&
                               others && agree && (control & 1) == 0 && listed && story.faults.empty() &&
                               int(progress) - others_visited == (visited ? 1 : 0);
            std::printf("  K = %d, stop edge at judged_valid %+d: word 2 %02x, PROGRESS %u, %d records of entry %d, "
                        "%s%s%s\n",
                        repeats, int(int64_t(stop_edge) - int64_t(release)), flags[target], progress, target_records,
                        target, due ? "counts" : "drops", agree ? "" : ", the three disagree", right ? "" : "  WRONG");
            if (!right) {
                ++wrong;
                print_faults(story);
                for (const Judgement& j : run.judgement_log()) {
                    if (j.channel == target && j.edge + 20 >= release && j.edge <= release + 20)
                        std::printf("    judged_valid of channel %d at %+d, complete %d, found %d\n",
                                    j.channel, int(int64_t(j.edge) - int64_t(release)), int(j.complete), int(j.found));
                }
                for (const Record& record : run.records()) {
                    if (record.candidate() == target)
                        std::printf("    record of entry %d entered the list at %+d\n", target,
                                    int(int64_t(record.edge) - int64_t(release)));
                }
            }
        }
        expect(wrong == 0, "K = " + std::to_string(repeats) +
                               ": entry, PROGRESS and spur list follow the stop edge from 8 before to 8 after the last release");
    }
}

// STOP then RUN at points across the pass of the average that would finish a candidate
void case_stop_then_run(Bench&, uint64_t seed) {
    const int target = 2;
    const int entries = 4;
    for (const int repeats : {1, 3}) {
        const auto start = [&](Bench& run) {
            run.use_mailbox();
            run.set_lines([](int) { return std::vector<int>{500}; });
            run.write(REPEATS, repeats);
            for (int i = 0; i < entries; ++i) run.commit(i, offset_of(i, 100), decimation_of(i, 100), gain_of(i, 100));
            run.write(CANDIDATE_COUNT, entries);
            run.write(SEARCH_CONTROL, 1);
        };

        // find the average that finishes the target without a stop
        Bench first(seed);
        start(first);
        const bool ended = first.run_until_idle(2000000);
        const Story plain = replay(first, repeats, entries);
        print_faults(plain);
        if (!ended || !plain.faults.empty() || plain.finishing_average[target] < 0) {
            expect(false, "K = " + std::to_string(repeats) + " stop then run: the run without a stop finishes entry 2");
            continue;
        }
        const Average& average = first.average_log()[std::size_t(plain.finishing_average[target])];
        const uint64_t tap = average.first;
        const uint64_t done = average.done;
        const uint64_t release = plain.finished_at[target];
        std::printf("  K = %d without a stop: the last average of entry %d starts its tap at edge %llu, ends it at %llu "
                    "and raises judged_valid at %llu\n",
                    repeats, target, static_cast<unsigned long long>(tap), static_cast<unsigned long long>(done),
                    static_cast<unsigned long long>(release));

        const std::vector<std::pair<const char*, uint64_t>> points = {
            {"first tap - 300", tap - 300}, {"first tap - 1", tap - 1}, {"first tap", tap},
            {"first tap + 1", tap + 1}, {"bin 1,024", tap + 1024}, {"bin 2,048", tap + 2048},
            {"bin 3,072", tap + 3072}, {"last tap", tap + 4095}, {"average done", done},
            {"sweep", (done + release) / 2}, {"judged_valid - 1", release - 1}, {"judged_valid", release},
            {"judged_valid + 1", release + 1}, {"judged_valid + 300", release + 300}};
        int wrong = 0;
        for (int run_number = 0; run_number < 2 * int(points.size()); ++run_number) {
            const auto& [name, planned] = points[std::size_t(run_number) % points.size()];
            const uint64_t gap = run_number < int(points.size()) ? 0 : 2000;
            Bench run(seed);
            start(run);
            const uint64_t stop_edge = stop_at(run, planned);
            run.idle(int(gap));
            const uint64_t rerun = run.cycle() + 1;
            run.write(SEARCH_CONTROL, 1);
            const bool finished = run.run_until_idle(2000000);
            const Story story = replay(run, repeats, entries);

            // check every entry is visited once, with the records of its own finishing tuning
            bool once = true;
            bool flags = true;
            for (int e = 0; e < entries; ++e) {
                once = once && story.finishes[e] == 1;
                flags = flags && word2(run, e) == 0x03;
            }
            bool own = true;
            for (const Record& record : run.records())
                own = own && record.candidate() < entries && record.tuning() == story.finished_tuning[record.candidate()];
            const uint32_t progress = run.read(PROGRESS);
            const bool listed = list_matches(run, run.records().size()) && run.records().size() == std::size_t(entries);
            const bool right = stop_edge == planned && finished && once && flags && own && listed &&
                               progress == uint32_t(entries) && story.faults.empty();
            std::printf("  K = %d, stop edge at %s (judged_valid %+lld), RUN at %+lld: %d averages begun before the stop "
                        "judged after it, PROGRESS %u, %zu records%s\n",
                        repeats, name, static_cast<long long>(int64_t(stop_edge) - int64_t(release)),
                        static_cast<long long>(int64_t(rerun) - int64_t(stop_edge)), story.late, progress,
                        run.records().size(), right ? "" : "  WRONG");
            if (!right) {
                ++wrong;
                print_faults(story);
                for (int e = 0; e < entries; ++e)
                    std::printf("    entry %d: finished %d times, last under tuning %d\n", e, story.finishes[e],
                                story.finished_tuning[e]);
            }
        }
        expect(wrong == 0, "K = " + std::to_string(repeats) +
                               ": STOP then RUN across a pass leaves every entry visited once under its own tuning");

        // write RUN again while the search runs, which is no stop
        int repeated_wrong = 0;
        for (const uint64_t planned : {tap + 1, release - 1, release}) {
            Bench run(seed);
            start(run);
            while (run.cycle() + 3 < planned) run.tick();
            run.write(SEARCH_CONTROL, 1);
            const bool finished = run.run_until_idle(2000000);
            const Story story = replay(run, repeats, entries);
            bool once = true;
            for (int e = 0; e < entries; ++e) once = once && story.finishes[e] == 1;
            const uint32_t progress = run.read(PROGRESS);
            const bool right = finished && run.running_falls().empty() && run.stop_pulses().empty() && once &&
                               progress == uint32_t(entries) && story.faults.empty();
            std::printf("  K = %d, RUN written again at judged_valid %+lld: %zu stop pulses, PROGRESS %u%s\n", repeats,
                        static_cast<long long>(int64_t(planned) - int64_t(release)), run.stop_pulses().size(), progress,
                        right ? "" : "  WRONG");
            if (!right) {
                ++repeated_wrong;
                print_faults(story);
            }
        }
        expect(repeated_wrong == 0, "K = " + std::to_string(repeats) + ": RUN written while the search runs stops nothing");
    }
}

// a stop while an accepted retune waits in the mailbox, then RUN
void case_stop_retune_waiting(Bench&, uint64_t seed) {
    const int channel = 0;
    struct Variant {
        const char* name;
        int repeats;
        bool hold_new_retune;
    };
    const Variant variants[] = {{"RUN before the delivery", 1, false},
                                {"RUN before the delivery", 3, false},
                                {"new retune held until the waiting tuning is judged", 1, true},
                                {"new retune held until the waiting tuning is judged", 3, true}};
    for (const Variant& variant : variants) {
        Bench run(seed);
        run.use_mailbox();
        run.set_delivery_delay(channel, 6000);
        run.set_free_running(channel, true);
        run.set_lines([](int) { return std::vector<int>{500}; });
        run.write(REPEATS, variant.repeats);
        run.write(SEARCH_LOW, 410);
        run.write(SEARCH_HIGH, 600);
        run.commit(0, offset_of(0, 110), decimation_of(0, 110), gain_of(0, 110));
        run.write(CANDIDATE_COUNT, 1);
        run.write(SEARCH_CONTROL, 1);

        // stop while the first retune is accepted and still in the mailbox
        uint64_t guard = 0;
        while (run.accept_log().empty() && guard++ < 10000) run.tick();
        const int waiting = run.accept_log().empty() ? -1 : run.accept_log().front().tuning;
        run.idle(300);
        const uint64_t planned = run.cycle() + 3;
        const uint64_t stop_edge = stop_at(run, planned);
        const bool in_mailbox = run.delivered(channel) != waiting;
        run.idle(500);
        if (variant.hold_new_retune) run.block_accept(channel, true);
        const uint64_t rerun = run.cycle() + 1;
        run.write(SEARCH_CONTROL, 1);

        // hold the new retune back until an average of the waiting tuning has been judged
        uint32_t held_word = 0;
        if (variant.hold_new_retune) {
            const auto judged_waiting = [&] {
                for (const Judgement& j : run.judgement_log()) {
                    if (j.average >= 0 && run.average_log()[std::size_t(j.average)].tuning == waiting) return true;
                }
                return false;
            };
            guard = 0;
            while (!judged_waiting() && guard++ < 100000) run.tick();
            held_word = word2(run, 0);
            run.block_accept(channel, false);
        }
        const bool finished = run.run_until_idle(2000000);
        const Story story = replay(run, variant.repeats, 1);

        // count the averages of the waiting tuning that were judged and counted
        int judged = 0;
        int counted = 0;
        for (const Judgement& j : run.judgement_log()) {
            if (j.average < 0 || run.average_log()[std::size_t(j.average)].tuning != waiting) continue;
            ++judged;
            counted += j.complete;
        }
        int later_tuning = -1;
        for (const Accept& accept : run.accept_log()) {
            if (accept.edge > stop_edge && accept.tuning == story.finished_tuning[0]) later_tuning = accept.tuning;
        }
        bool own = true;
        for (const Record& record : run.records()) own = own && record.tuning() != waiting;
        const uint32_t flags = word2(run, 0);
        const uint32_t progress = run.read(PROGRESS);
        char held_text[32] = "";
        if (variant.hold_new_retune) std::snprintf(held_text, sizeof held_text, ", word 2 %02x while held", held_word);
        const bool right = stop_edge == planned && waiting >= 0 && in_mailbox && finished && judged > 0 && counted == 0 && own &&
                           story.finishes[0] == 1 && later_tuning >= 0 && later_tuning != waiting && flags == 0x03 &&
                           progress == 1 && story.faults.empty() && (!variant.hold_new_retune || (held_word & 8) != 0);
        std::printf("  K = %d, %s: tuning %d waited at the stop edge %llu, RUN at %+lld, %d of its averages judged, %d "
                    "counted%s, finished under tuning %d, word 2 %02x, PROGRESS %u%s\n",
                    variant.repeats, variant.name, waiting, static_cast<unsigned long long>(stop_edge),
                    static_cast<long long>(int64_t(rerun) - int64_t(stop_edge)), judged, counted,
                    held_text,
                    story.finished_tuning[0], flags, progress, right ? "" : "  WRONG");
        print_faults(story);
        expect(right, "K = " + std::to_string(variant.repeats) + ", " + variant.name +
                          ": the waiting tuning is never counted and the entry finishes under a later one");
    }

    // check that a request not accepted by the stop edge is withdrawn
    {
        Bench run(seed);
        run.use_mailbox();
        run.set_lines([](int) { return std::vector<int>{500}; });
        run.write(REPEATS, 1);
        run.commit(0, offset_of(0, 120), decimation_of(0, 120), gain_of(0, 120));
        run.write(CANDIDATE_COUNT, 1);
        run.block_accept(channel, true);
        run.write(SEARCH_CONTROL, 1);
        uint64_t guard = 0;
        while (!(run.request_after(run.cycle()) & 1) && guard++ < 10000) run.tick();
        run.idle(200);
        const uint32_t held_word = word2(run, 0);
        const uint64_t planned = run.cycle() + 3;
        const uint64_t stop_edge = stop_at(run, planned);
        run.block_accept(channel, false);
        run.idle(2000);
        const bool before = run.request_after(stop_edge - 1) & 1;
        const bool after = run.request_after(stop_edge) & 1;
        const std::size_t accepted_while_stopped = run.accept_log().size();
        const uint32_t dropped = word2(run, 0);
        run.write(SEARCH_CONTROL, 1);
        const bool finished = run.run_until_idle(1000000);
        const Story story = replay(run, 1, 1);
        const bool right = stop_edge == planned && before && !after && accepted_while_stopped == 0 && (held_word & 8) && dropped == 0 &&
                           finished && story.finishes[0] == 1 && run.accept_log().size() == 1 &&
                           word2(run, 0) == 0x03 && run.read(PROGRESS) == 1 && story.faults.empty();
        std::printf("  request waiting at the stop edge %llu: raised before it %d, after it %d, %zu accepted while "
                    "stopped, word 2 %02x before and %02x after the stop%s\n",
                    static_cast<unsigned long long>(stop_edge), int(before), int(after), accepted_while_stopped,
                    held_word, dropped, right ? "" : "  WRONG");
        print_faults(story);
        expect(right, "a retune request not accepted by the stop edge is withdrawn and the entry is taken again");
    }
}

struct Case {
    const char* name;
    void (*run)(Bench&, uint64_t);
    std::vector<const char*> needs;
};

const std::vector<Case>& cases() {
    static const std::vector<Case> list = {
        {"registers", case_registers, {}},
        {"commits", case_commits, {}},
        {"search", case_search, {"registers", "commits"}},
        {"restart", case_restart, {"registers", "commits", "search"}},
        {"commit-race", case_commit_race, {"registers", "commits", "search"}},
        {"one-entry", case_one_entry, {}},
        {"commit-at-take", case_commit_at_take, {}},
        {"full-list", case_full_list, {}},
        {"room-boundary", case_room_boundary, {}},
        {"reset", case_reset, {}},
        {"word2", case_word2, {}},
        {"stop", case_stop, {}},
        {"stop-sweep", case_stop_sweep, {}},
        {"stop-then-run", case_stop_then_run, {}},
        {"stop-retune-waiting", case_stop_retune_waiting, {}},
    };
    return list;
}

int finish(int status) {
    std::printf("%d passed, %d failed\n", passed, failed);
    return status;
}

int refuse(const std::string& message) {
    std::printf("sched: %s\n", message.c_str());
    ++failed;
    return finish(1);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);

    // count assertion failures instead of stopping at the first
    Verilated::threadContextp()->errorLimit(1000000);

    // read the seed, --only and --list
    uint64_t seed = 5;
    bool list = false;
    std::set<std::string> only;
    for (int i = 1; i < argc; ++i) {
        const std::string argument = argv[i];
        if (argument == "--list") {
            list = true;
        } else if (argument == "--only" || argument.rfind("--only=", 0) == 0) {
            std::string names = argument == "--only" ? (i + 1 < argc ? argv[++i] : "") : argument.substr(7);
            if (names.empty()) return refuse("--only needs a case name");
            std::size_t from = 0;
            while (from <= names.size()) {
                const std::size_t comma = std::min(names.find(',', from), names.size());
                only.insert(names.substr(from, comma - from));
                from = comma + 1;
            }
        } else if (argument[0] == '+') {
            continue;
        } else if (!argument.empty() && argument.find_first_not_of("0123456789") == std::string::npos) {
            seed = std::stoull(argument);
        } else {
            return refuse("unknown argument " + argument);
        }
    }
    if (list) {
        for (const Case& c : cases()) std::printf("%s\n", c.name);
        return finish(0);
    }

    // add the cases that a selected case builds on
    std::set<std::string> wanted = only;
    for (const std::string& name : only) {
        const auto found = std::find_if(cases().begin(), cases().end(), [&](const Case& c) { return name == c.name; });
        if (found == cases().end()) return refuse("no case named '" + name + "' (--list prints the names)");
        for (const char* need : found->needs) wanted.insert(need);
    }

    std::printf("sched: seed %llu\n", static_cast<unsigned long long>(seed));
    Bench bench(seed);
    for (const Case& c : cases()) {
        if (!only.empty() && !wanted.count(c.name)) continue;
        setup = !only.empty() && !only.count(c.name);
        std::printf("sched: %s %s\n", setup ? "setting up with" : "case", c.name);
        std::fflush(stdout);
        c.run(bench, seed);
        if (setup && setup_failed > 0) {
            setup = false;
            expect(false, std::string("setup case ") + c.name);
            setup_failed = 0;
        }
    }
    setup = false;

    // assertions of the discrimination unit and the scheduler
    const uint64_t fired = Verilated::threadContextp()->errorCount();
    std::printf("sched: %llu assertion failures\n", static_cast<unsigned long long>(fired));
    expect(fired == 0, "no assertion fired");
    return finish(failed == 0 ? 0 : 1);
}
