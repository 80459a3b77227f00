// Channel and retune mailbox testbench

#include <algorithm>
#include <climits>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <memory>
#include <optional>
#include <random>
#include <string>
#include <vector>

#include "Vtb_channel.h"
#include "frontend.h"
#include "verilated.h"

namespace {

using ssa::model::OutputSample;
using ssa::model::RetuneSettings;

constexpr uint64_t kSampleHalfPeriod = 5000;   // ps, 100 MHz
constexpr uint64_t kCoreHalfPeriod = 5556;     // ps, about 90 MHz
constexpr double kInputRate = 50e6;
constexpr int kSettle = 64;
constexpr uint64_t kOutputLatency = 173;   // clk_sample cycles from the completing input sample to its output

int64_t sign_extend(uint64_t value, int bits) {
    const uint64_t sign = uint64_t(1) << (bits - 1);
    value &= (sign << 1) - 1;
    return int64_t(value ^ sign) - int64_t(sign);
}

uint64_t pack(const RetuneSettings& s) {
    return (uint64_t(s.tuning) << 40) | (uint64_t(s.offset) << 8) | (uint64_t(s.decimation & 7) << 5) |
           (uint64_t(s.gain & 15) << 1) | uint64_t(s.overlap);
}

RetuneSettings unpack(uint64_t word) {
    RetuneSettings s;
    s.tuning = uint8_t(word >> 40);
    s.offset = uint32_t(word >> 8);
    s.decimation = int((word >> 5) & 7);
    s.gain = int((word >> 1) & 15);
    s.overlap = word & 1;
    return s;
}

struct Expected {
    OutputSample out;
    uint8_t tuning;
    bool overlap;
    uint64_t cycle;
};

class Bench {
public:
    explicit Bench(VerilatedContext* context) : top_(new Vtb_channel(context)), random_(12345) {}
    ~Bench() { top_->final(); }

    // results
    int passed = 0;
    int failed = 0;
    uint64_t retunes_with_sample = 0;
    uint64_t latency_low = ~uint64_t(0);
    uint64_t latency_high = 0;

    void check(bool condition, const char* what) {
        if (condition) {
            passed++;
        } else {
            failed++;
            if (failed <= 20) std::printf("FAIL at %.3f us: %s\n", time_ * 1e-6, what);
        }
    }

    // stream settings
    std::function<int32_t(uint64_t)> signal = [](uint64_t) { return 0; };
    double error_rate = 0.0;
    double gap_rate = 0.0;
    bool lock = true;
    bool error_on_last = false;   // flag only the sample that completes each output

    // clocks and resets
    void edge();
    void run_sample_cycles(uint64_t cycles) {
        const uint64_t end = sample_cycles_ + cycles;
        while (sample_cycles_ < end) edge();
    }
    void run_core_cycles(uint64_t cycles) {
        const uint64_t end = core_cycles_ + cycles;
        while (core_cycles_ < end) edge();
    }
    bool run_until(const std::function<bool()>& done, uint64_t limit, const char* what) {
        const uint64_t end = sample_cycles_ + limit;
        while (!done()) {
            if (sample_cycles_ >= end) {
                check(false, what);
                return false;
            }
            edge();
        }
        return true;
    }
    void hold_resets(bool core_half, bool sample) {
        core_reset_request_ = core_half;
        sample_reset_request_ = sample;
    }

    // retunes through the mailbox, sent in the first cycle the mailbox is ready
    void queue_send(const RetuneSettings& settings) { pending_.push_back(pack(settings)); }
    bool send_pending() const { return !pending_.empty(); }
    uint64_t sends_accepted() const { return accepted_count_; }
    uint64_t retunes_seen() const { return retunes_seen_; }
    bool ready() const { return top_->ready; }
    void force_bad_send() { bad_send_ = true; }

    uint64_t outputs_since_retune() const { return outputs_since_retune_; }
    int32_t largest_output() const { return largest_; }
    uint64_t saturated_outputs() const { return saturated_; }
    uint64_t error_outputs() const { return errors_; }
    uint64_t compared() const { return compared_; }

    // outputs around a retune
    int retune_phase() const { return retune_phase_; }
    uint64_t dropped_outputs() const { return dropped_outputs_; }
    uint64_t late_old_outputs() const { return late_old_outputs_; }
    uint64_t old_outputs_with_new_tuning() const { return old_outputs_with_new_tuning_; }

    // count filter outputs at the 32-bit limits while a probe is attached
    void probe(bool on) {
        probe_ = {};
        model_.set_probe(on ? &probe_ : nullptr);
    }
    uint64_t filter_clips() const {
        auto limits = [](const std::vector<int32_t>& values) {
            return uint64_t(std::count_if(values.begin(), values.end(), [](int32_t v) {
                return v == INT32_MAX || v == INT32_MIN;
            }));
        };
        return limits(probe_.fir_i) + limits(probe_.fir_q) + limits(probe_.halfband_i) +
               limits(probe_.halfband_q);
    }
    bool expected_empty() const { return expected_.empty(); }

private:
    void sample_rising();
    void core_rising();
    void drive_sample_inputs();

    std::unique_ptr<Vtb_channel> top_;
    std::mt19937_64 random_;
    uint64_t time_ = 0;
    uint64_t next_sample_ = kSampleHalfPeriod;
    uint64_t next_core_ = kCoreHalfPeriod;
    uint64_t sample_cycles_ = 0;
    uint64_t core_cycles_ = 0;

    bool core_reset_request_ = true;
    bool sample_reset_request_ = true;

    std::deque<uint64_t> pending_;
    std::deque<uint64_t> in_flight_;
    uint64_t accepted_count_ = 0;
    uint64_t retunes_seen_ = 0;
    bool bad_send_ = false;
    bool verbose_ = std::getenv("TB_VERBOSE") != nullptr;

    ssa::model::Channel model_;
    ssa::model::ChannelProbe probe_;
    bool active_ = false;
    RetuneSettings settings_;
    std::deque<Expected> expected_;
    uint64_t samples_since_retune_ = 0;
    uint64_t outputs_since_retune_ = 0;
    int retune_age_ = -1;
    bool settling_before_ = false;
    int32_t largest_ = 0;
    uint64_t saturated_ = 0;
    uint64_t errors_ = 0;
    uint64_t compared_ = 0;
    uint64_t settle_sample_cycle_ = 0;
    uint64_t first_kept_index_ = ~uint64_t(0);
    uint64_t last_output_cycle_ = 0;
    uint64_t last_sample_index_ = 0;
    int retune_phase_ = -1;
    uint64_t dropped_outputs_ = 0;

    // outputs of the previous tuning seen after the retune was taken
    bool old_open_ = false;
    uint64_t old_last_index_ = 0;
    uint8_t old_tuning_ = 0;
    uint64_t late_old_outputs_ = 0;
    uint64_t old_outputs_with_new_tuning_ = 0;

    bool gap_ = false;
    uint64_t gap_left_ = 0;
    uint64_t word_index_ = 0;
};

void Bench::edge() {
    if (next_sample_ <= next_core_) {
        time_ = next_sample_;
        next_sample_ += kSampleHalfPeriod;
        if (!top_->clk_sample) {
            sample_rising();
        } else {
            top_->clk_sample = 0;
            top_->eval();
        }
    } else {
        time_ = next_core_;
        next_core_ += kCoreHalfPeriod;
        if (!top_->clk_core) {
            core_rising();
        } else {
            top_->clk_core = 0;
            top_->eval();
        }
    }
}

void Bench::core_rising() {
    // a reset is asserted at once and released after a rising edge
    if (core_reset_request_ && !top_->rst_core_half) {
        top_->rst_core_half = 1;
        top_->eval();
        in_flight_.clear();
    }
    if (top_->send && top_->ready) {
        in_flight_.push_back(top_->send_data);
        accepted_count_++;
        if (verbose_) std::printf("  %.3f us: send tuning %u\n", time_ * 1e-6, unsigned(top_->send_data >> 40));
    }
    top_->clk_core = 1;
    top_->eval();
    core_cycles_++;
    if (!core_reset_request_) top_->rst_core_half = 0;

    // present the next send in the first cycle that ready is high
    top_->send = 0;
    if (bad_send_ && !top_->ready) {
        top_->send = 1;
        top_->send_data = 0;
        bad_send_ = false;
    } else if (!pending_.empty() && top_->ready && !top_->rst_core_half) {
        top_->send = 1;
        top_->send_data = pending_.front();
        pending_.pop_front();
    }
    top_->eval();
}

void Bench::sample_rising() {
    if (sample_reset_request_ && !top_->rst_sample) {
        top_->rst_sample = 1;
        top_->eval();
        in_flight_.clear();
    }
    if (top_->rst_sample) {
        active_ = false;
        expected_.clear();
        retune_age_ = -1;
        old_open_ = false;
    }

    // what the channel takes at this edge
    const bool in_reset = top_->rst_sample;
    const bool retune = top_->retune_valid && !in_reset;
    const uint64_t retune_word = top_->retune_data;
    const bool sample = top_->sample_strobe && top_->sample_locked && !in_reset;
    const int32_t phase = int32_t(sign_extend(top_->sample_phase, 24));
    const bool error = top_->sample_error;
    const uint64_t index = top_->sample_index;

    top_->clk_sample = 1;
    top_->eval();
    sample_cycles_++;

    // compare an output with the oldest expected one
    const bool settling = top_->settling;
    if (top_->out_valid) {
        last_output_cycle_ = sample_cycles_;

        // count an output of the previous tuning that comes after its retune
        if (old_open_ && top_->out_index <= old_last_index_) {
            late_old_outputs_ += settling;
            old_outputs_with_new_tuning_ += top_->out_tuning != old_tuning_;
            if (failed < 20) {
                std::printf("  output of tuning %u (index %llu) after the retune, settling %d, tuning tag %u\n",
                            unsigned(old_tuning_), (unsigned long long)top_->out_index, int(settling),
                            unsigned(top_->out_tuning));
            }
        }

        if (expected_.empty()) {
            check(false, "output with none expected");
        } else {
            const Expected e = expected_.front();
            expected_.pop_front();
            const int32_t i = int32_t(sign_extend(top_->out_i, 18));
            const int32_t q = int32_t(sign_extend(top_->out_q, 18));
            const bool same = i == e.out.i && q == e.out.q && bool(top_->out_saturated) == e.out.saturated &&
                              bool(top_->out_error) == e.out.error && top_->out_index == e.out.index &&
                              top_->out_tuning == e.tuning && bool(top_->out_overlap) == e.overlap;
            if (!same && failed < 20) {
                std::printf("  output %llu: rtl (%d, %d, sat %d, err %d, index %llu, tuning %u)"
                            " expected (%d, %d, sat %d, err %d, index %llu, tuning %u)\n",
                            (unsigned long long)outputs_since_retune_, i, q, top_->out_saturated,
                            top_->out_error, (unsigned long long)top_->out_index, top_->out_tuning, e.out.i,
                            e.out.q, e.out.saturated, e.out.error, (unsigned long long)e.out.index, e.tuning);
            }
            check(same, "output word differs");
            const uint64_t latency = sample_cycles_ - e.cycle;

            // the first kept output is completed by sample 65 D - 1
            if (outputs_since_retune_ == 0) {
                check(top_->out_index == first_kept_index_, "first output after a retune is output 64");
            }

            latency_low = std::min(latency_low, latency);
            latency_high = std::max(latency_high, latency);
            compared_++;
            outputs_since_retune_++;
            largest_ = std::max({largest_, std::abs(i), std::abs(q)});
            saturated_ += e.out.saturated;
            errors_ += e.out.error;
        }
        check(!settling, "output while settling");
    }

    // settling rises in the second cycle after retune_valid and falls in the
    // cycle in which the 64th output would have appeared
    if (retune_age_ >= 0 && ++retune_age_ == 2) check(settling, "settling high after a retune");
    if (settling_before_ && !settling && active_) {
        check(settle_sample_cycle_ != 0 && sample_cycles_ - settle_sample_cycle_ == kOutputLatency,
              "settling falls where the 64th output would appear");
    }
    settling_before_ = settling;

    // apply the retune, then the sample taken in the same cycle
    if (retune) {
        retunes_seen_++;
        if (verbose_) std::printf("  %.3f us: retune tuning %u\n", time_ * 1e-6, unsigned(retune_word >> 40));
        const bool expected = !in_flight_.empty() && in_flight_.front() == retune_word;
        check(expected, "retune delivered matches the send");
        if (!in_flight_.empty()) in_flight_.pop_front();

        // measure the retune from the old tuning's last output and count its outputs still in flight,
        // which the retune drops
        const uint64_t old_period = 2 * (uint64_t(64) << std::min(settings_.decimation, 6));
        retune_phase_ = active_ && outputs_since_retune_ > 0
                            ? int((sample_cycles_ - last_output_cycle_) % old_period)
                            : -1;
        dropped_outputs_ += expected_.size();
        old_open_ = active_ && samples_since_retune_ > 0;
        old_last_index_ = last_sample_index_;
        old_tuning_ = settings_.tuning;

        settings_ = unpack(retune_word);
        model_.retune(settings_);
        retunes_with_sample += sample;
        active_ = true;
        expected_.clear();
        samples_since_retune_ = 0;
        outputs_since_retune_ = 0;
        settle_sample_cycle_ = 0;
        first_kept_index_ = ~uint64_t(0);
        retune_age_ = 0;
        largest_ = 0;
    }
    if (sample && active_) {
        samples_since_retune_++;
        last_sample_index_ = index;
        if (auto out = model_.push(phase, error, index)) {
            expected_.push_back({*out, settings_.tuning, settings_.overlap, sample_cycles_});
        }
        const uint64_t period = uint64_t(64) << std::min(settings_.decimation, 6);
        if (samples_since_retune_ == kSettle * period) settle_sample_cycle_ = sample_cycles_;
        if (samples_since_retune_ == (kSettle + 1) * period) first_kept_index_ = index;
    }

    if (!sample_reset_request_ && top_->rst_sample) {
        top_->rst_sample = 0;
        word_index_ = 0;
    }
    drive_sample_inputs();
    top_->eval();
}

void Bench::drive_sample_inputs() {
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    const bool strobe = !top_->sample_strobe;
    top_->sample_strobe = strobe;
    if (!strobe) {
        // junk between samples, which the channel must ignore
        top_->sample_phase = uint32_t(random_()) & 0xffffff;
        top_->sample_error = random_() & 1;
        top_->sample_locked = random_() & 1;
        top_->sample_index = random_() & 0xffffffffffffULL;
        return;
    }
    if (gap_) {
        if (gap_left_-- == 0) gap_ = false;
    } else if (unit(random_) < gap_rate) {
        gap_ = true;
        gap_left_ = 1 + random_() % 20;
    }
    top_->sample_phase = uint32_t(signal(word_index_)) & 0xffffff;
    const uint64_t period = uint64_t(64) << std::min(settings_.decimation, 6);
    top_->sample_error = error_on_last ? active_ && (samples_since_retune_ + 1) % period == 0
                                       : unit(random_) < error_rate;
    top_->sample_locked = lock && !gap_;
    top_->sample_index = word_index_;
    word_index_++;
}

int32_t clamp24(double value) {
    const double limited = std::max(-8388608.0, std::min(8388607.0, std::round(value)));
    return int32_t(limited);
}

// offset word for a frequency in Hz
uint32_t offset_word(double hertz) { return uint32_t(int64_t(std::llround(hertz / kInputRate * 4294967296.0))); }

// retunes at every cycle of the output period at D = 64
// The send is aimed at a cycle of the period and the cycle that the retune
// reaches is measured, because the mailbox crossing moves it by a cycle or
// two. Each measurement corrects the aim for the next send.
void retune_sweep(Bench& bench, uint8_t& tuning) {
    constexpr int kPeriod = 128;
    constexpr int kSweepRetunes = 256;
    std::printf("retune sweep across the output period\n");
    bench.signal = [](uint64_t n) { return clamp24(6e6 * std::sin(2.0 * M_PI * 3.0e6 * double(n) / kInputRate)); };
    const uint64_t dropped = bench.dropped_outputs();
    std::vector<bool> covered(kPeriod, false);
    int covered_count = 0;
    int lead = 0;
    int target = 0;
    int retunes = 0;

    auto send_retune = [&](uint32_t offset) {
        const uint64_t before = bench.retunes_seen();
        bench.queue_send({tuning++, offset, 0, 0, true});
        return bench.run_until([&] { return bench.retunes_seen() > before; }, 200, "sweep retune delivered");
    };
    auto run_to_first_output = [&] {
        return bench.run_until([&] { return bench.outputs_since_retune() >= 1; }, 100 * 64 * 2,
                               "sweep outputs after the retune");
    };

    // start from a tuning with outputs flowing
    const bool started = send_retune(offset_word(3.1e6)) && run_to_first_output();

    // Failures are given to the retune before the one just delivered, because
    // that tuning's last output can appear in the cycle of the next retune.
    int failed_before = bench.failed;
    int previous_phase = -1;
    auto report_failures = [&] {
        if (bench.failed > failed_before && previous_phase >= 0) {
            std::printf("  checks failed after the retune at cycle %d of the output period\n", previous_phase);
        }
        failed_before = bench.failed;
    };
    while (started && covered_count < kPeriod && retunes < kSweepRetunes) {
        while (covered[target]) target = (target + 1) % kPeriod;

        // wait from the output just seen, then retune
        const int delay = (target - lead + kPeriod) % kPeriod;
        bench.run_sample_cycles(delay);
        if (!send_retune(offset_word(retunes % 2 ? 3.1e6 : 3.2e6))) break;
        retunes++;
        report_failures();

        // record the cycle reached, and leave a missed one for the next lap
        const int phase = bench.retune_phase();
        if (phase >= 0) {
            lead = (phase - delay + kPeriod) % kPeriod;
            if (!covered[phase]) covered_count++;
            covered[phase] = true;
        }
        previous_phase = phase;
        target = (target + 1) % kPeriod;

        if (!run_to_first_output()) break;
    }
    report_failures();

    std::printf("  %d retunes reached %d of %d cycles of the output period\n", retunes, covered_count, kPeriod);
    std::printf("  %llu old-tuning outputs dropped, %llu seen after settling rose, %llu with the new tuning\n",
                (unsigned long long)(bench.dropped_outputs() - dropped),
                (unsigned long long)bench.late_old_outputs(),
                (unsigned long long)bench.old_outputs_with_new_tuning());
    bench.check(covered_count == kPeriod, "retunes reach every cycle of the output period");
    bench.check(bench.late_old_outputs() == 0, "no old-tuning output after settling rose");
    bench.check(bench.old_outputs_with_new_tuning() == 0, "no old-tuning output carries the new tuning");
}

// stop the input, let the last outputs drain and give the result line
int finish(Bench& bench) {
    bench.lock = false;
    bench.run_sample_cycles(1000);
    bench.check(bench.expected_empty(), "every expected output arrived");
    std::printf("compared %llu output words, latency %llu to %llu clk_sample cycles\n",
                (unsigned long long)bench.compared(), (unsigned long long)bench.latency_low,
                (unsigned long long)bench.latency_high);
    bench.check(bench.latency_low == kOutputLatency && bench.latency_high == kOutputLatency,
                "every output 173 cycles after its completing sample");
    std::printf("%llu of %llu retunes arrived with a sample in the same cycle\n",
                (unsigned long long)bench.retunes_with_sample, (unsigned long long)bench.retunes_seen());
    bench.check(bench.retunes_with_sample > 0 && bench.retunes_with_sample < bench.retunes_seen(),
                "retunes both with and without a sample in the same cycle");
    std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
    return bench.failed == 0 ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    const std::string selected = argc > 1 ? argv[1] : "";
    if (!selected.empty() && selected != "bad-send" && selected != "retune-sweep") {
        std::printf("unknown case %s, expected bad-send or retune-sweep\n", selected.c_str());
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    const bool bad_send = selected == "bad-send";
    Bench bench(context.get());
    std::printf("comparing with the bit-exact model\n");

    // start with both halves in reset and samples flowing
    std::printf("reset and release\n");
    bench.signal = [](uint64_t n) { return clamp24(4e6 * std::sin(0.01 * double(n))); };
    bench.run_core_cycles(10);
    bench.check(!bench.ready(), "mailbox not ready in reset");
    bench.hold_resets(false, false);
    bench.run_core_cycles(8);
    bench.check(bench.ready(), "mailbox ready after both halves leave reset");
    if (bad_send) {
        std::printf("sending while the mailbox is busy, the assertion must fire\n");
        bench.queue_send({1, 0, 0, 0, true});
        bench.run_until([&] { return bench.sends_accepted() == 1; }, 100, "send accepted");
        bench.force_bad_send();
        bench.run_core_cycles(4);
    }
    bench.run_sample_cycles(3000);
    bench.check(bench.compared() == 0, "no output before the first retune");

    uint8_t tuning = 1;
    if (selected == "retune-sweep") {
        retune_sweep(bench, tuning);
        return finish(bench);
    }

    auto run_outputs = [&](uint64_t outputs, uint64_t limit_cycles, const char* what) {
        bench.run_until([&] { return bench.outputs_since_retune() >= outputs; }, limit_cycles, what);
    };

    // tones at every decimation, the second retune lands in mid-stream
    for (int code = 0; code <= 6; code++) {
        const int decimation = 64 << code;
        const double output_rate = kInputRate / decimation;
        const double candidate = 3.1e6 + 1e5 * code;
        const uint64_t limit = uint64_t(200) * decimation * 2;
        for (int small = 0; small <= 1; small++) {
            const double tone = candidate + (small ? -0.23 : 0.17) * output_rate;
            const double amplitude = small ? 1024.0 : 8388607.0;
            const int gain = small ? 8 : 0;
            std::printf("D = %d, %s tone at %+.1f Hz from the candidate, gain %d\n", decimation,
                        small ? "small" : "full-scale", tone - candidate, gain);
            const uint64_t before = bench.retunes_seen();
            bench.queue_send({tuning++, offset_word(candidate), code, gain, bool(small)});
            bench.run_until([&] { return bench.retunes_seen() > before; }, 200, "retune delivered");
            bench.signal = [=](uint64_t n) {
                return clamp24(amplitude * std::sin(2.0 * M_PI * tone * double(n) / kInputRate + 0.3));
            };
            run_outputs(small ? 24 : 32, limit, "tone outputs arrive");
            std::printf("  largest output %d\n", bench.largest_output());
            bench.check(bench.largest_output() > (small ? 1024 : 32768), "tone reaches the output");
        }
    }

    // noise at full scale and the largest gain, with word errors and lock gaps
    std::printf("noise with gain 15, word errors and lock gaps\n");
    {
        const uint64_t saturated = bench.saturated_outputs();
        const uint64_t errors = bench.error_outputs();
        std::mt19937_64 noise(99);
        bench.signal = [&noise](uint64_t) { return int32_t(noise() % 16777216) - 8388608; };
        bench.error_rate = 0.002;
        bench.gap_rate = 0.001;
        const uint64_t before = bench.retunes_seen();
        bench.queue_send({tuning++, offset_word(-7.3e6), 0, 15, true});
        bench.run_until([&] { return bench.retunes_seen() > before; }, 200, "retune delivered");
        run_outputs(150, 150 * 64 * 4 + 20000, "noise outputs arrive");
        std::printf("  saturated outputs %llu, outputs with errors %llu\n",
                    (unsigned long long)(bench.saturated_outputs() - saturated),
                    (unsigned long long)(bench.error_outputs() - errors));
        bench.check(bench.saturated_outputs() > saturated, "noise saturates the output");
        bench.check(bench.error_outputs() > errors, "word errors reach the output");
        bench.error_rate = 0.0;
        bench.gap_rate = 0.0;

        std::printf("  word errors on the last sample of each output period\n");
        bench.run_sample_cycles(600);
        const uint64_t outputs = bench.compared();
        const uint64_t flagged = bench.error_outputs();
        bench.error_on_last = true;
        bench.run_sample_cycles(20 * 128);
        bench.error_on_last = false;
        bench.run_sample_cycles(600);
        std::printf("  %llu of %llu outputs flagged\n", (unsigned long long)(bench.error_outputs() - flagged),
                    (unsigned long long)(bench.compared() - outputs));
        bench.check(bench.error_outputs() - flagged >= 15, "an error on the completing sample is flagged");
    }

    // full-scale square wave, which drives the filter sums past 32 bits
    std::printf("full-scale square wave at zero offset\n");
    {
        bench.probe(true);
        bench.signal = [](uint64_t n) { return (n / 640) % 2 ? -8388608 : 8388607; };
        const uint64_t before = bench.retunes_seen();
        bench.queue_send({tuning++, 0, 0, 0, true});
        bench.run_until([&] { return bench.retunes_seen() > before; }, 200, "retune delivered");
        run_outputs(100, 100 * 64 * 2 + 20000, "square outputs arrive");
        std::printf("  filter outputs at the 32-bit limits %llu\n", (unsigned long long)bench.filter_clips());
        bench.check(bench.filter_clips() > 0, "square wave reaches a filter clip");
        bench.probe(false);
    }

    // sample reset with the core half, as the sequencer does, in mid-transfer
    std::printf("mailbox: both halves reset while a retune is in flight\n");
    bench.signal = [](uint64_t n) { return clamp24(6e6 * std::sin(2.0 * M_PI * 3.0e6 * double(n) / kInputRate)); };
    {
        const uint64_t accepted = bench.sends_accepted();
        const uint64_t seen = bench.retunes_seen();
        bench.queue_send({200, offset_word(9e6), 0, 0, true});
        bench.run_until([&] { return bench.sends_accepted() > accepted; }, 100, "send accepted");
        bench.run_core_cycles(1);
        bench.hold_resets(true, true);
        bench.run_core_cycles(30);
        bench.check(!bench.ready(), "mailbox not ready in reset");
        bench.check(bench.retunes_seen() == seen, "no retune delivered while in reset");
        bench.queue_send({201, offset_word(3e6), 0, 0, false});
        bench.hold_resets(false, false);
        bench.run_until([&] { return bench.retunes_seen() > seen; }, 200, "retune after reset");
        bench.check(!bench.send_pending(), "send went out at the first ready cycle");
        run_outputs(24, 200 * 64 * 2, "outputs after reset");
    }

    // sample reset alone while a retune is in flight
    // sample reset alone while a retune is in flight, twice with an extra retune
    // between, so that the cut request toggle is seen in both directions
    for (int pass = 0; pass < 2; pass++) {
        std::printf("mailbox: sample half reset alone while a retune is in flight, pass %d\n", pass + 1);
        if (pass == 1) {
            const uint64_t before = bench.retunes_seen();
            bench.queue_send({220, offset_word(1e6), 0, 0, true});
            bench.run_until([&] { return bench.retunes_seen() > before; }, 200, "retune delivered");
        }
        const uint64_t accepted = bench.sends_accepted();
        const uint64_t seen = bench.retunes_seen();
        bench.queue_send({uint8_t(210 + 2 * pass), offset_word(9e6), 1, 0, true});
        bench.run_until([&] { return bench.sends_accepted() > accepted; }, 100, "send accepted");
        bench.hold_resets(false, true);
        bench.run_core_cycles(40);
        bench.check(!bench.ready(), "mailbox not ready while the sample half is in reset");
        bench.queue_send({uint8_t(211 + 2 * pass), offset_word(2.5e6), 1, 3, false});
        bench.hold_resets(false, false);
        bench.run_until([&] { return bench.retunes_seen() > seen; }, 200, "retune after reset");
        bench.run_sample_cycles(100);
        bench.check(bench.retunes_seen() == seen + 1, "the cut transfer is not delivered");
        run_outputs(24, 200 * 128 * 2, "outputs after reset");
    }

    retune_sweep(bench, tuning);
    return finish(bench);
}
