// Top-level testbench bench

#pragma once

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <optional>
#include <string>
#include <vector>

#include "Vssa_top.h"
#include "Vssa_top___024root.h"
#include "front_end.h"
#include "host_model.h"
#include "scoreboard.h"
#include "sram_model.h"
#include "verilated.h"

#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace ssa::tb::top {


using ssa::tb::FrontEnd;
using ssa::tb::Scoreboard;
namespace model = ssa::model;

constexpr double kUs = 1e6;   // ps
constexpr double kMs = 1e9;

// channel and averaging registers
constexpr uint32_t kChannelBase = 0x000100;
constexpr uint32_t kAveragingBase = 0x000200;
constexpr uint32_t kSpectrumBase = 0x100000;
constexpr uint32_t kMaxHoldBase = 0x108000;
constexpr uint32_t kReceiverBase = 0x004000;
constexpr uint32_t kSchedulerBase = 0x000800;
constexpr uint32_t kCandidateList = 0x001000;
constexpr uint32_t kSpurList = 0x002000;

enum SchedulerRegister : uint32_t { kSearchControl = 0x00, kSpurCount = 0x01, kSpurClear = 0x02, kRepeats = 0x03,
                                    kAveragesAll = 0x0A, kCandidateCount = 0x0B, kCandidateIndex = 0x0C,
                                    kCandidateOffset = 0x0D, kCandidateMode = 0x0E, kCandidateCommit = 0x0F,
                                    kProgress = 0x10 };

enum ReceiverRegister : uint32_t { kReceiverStatus = 0x000, kAlignment = 0x003, kCapture = 0x010,
                                   kCaptureData = 0x400, kClock = 0x800, kSequencer = 0x801, kFaults = 0x802,
                                   kResync = 0x803 };

enum ChannelRegister : uint32_t { kRetune = 0, kOffset = 1, kMode = 2, kAverages = 3, kState = 4,
                                  kCurrentOffset = 5, kCurrentMode = 6, kCandidate = 7 };
enum AveragingRegister : uint32_t { kControl = 0, kHeldTag = 1, kHeldOffset = 2, kHeldFrames = 3,
                                    kHeldIndexLow = 4, kHeldIndexHigh = 5, kHeldSaturated = 6, kCounts = 7 };


extern int passed;
extern int failed;

bool planted(const char* name);

struct Options {
    std::string mode = "short";
    bool long_run = false;
    double long_ms = 40.0;
    uint64_t seed = 7;
    int bridge_port = 0;
    int phy_address = 3;
};

struct ChannelSetup {
    int channel = 0;
    double frequency = 0;
    int decimation = 0;
    int gain = 0;
    bool overlap = true;
    int averages = 1;
};

struct BusAccess {
    uint32_t address = 0;
    bool write = false;
    uint64_t start = 0;
    uint64_t cycles = 0;
    bool error = false;
    double time = 0;
};

struct AverageEvent {
    double time = 0;
    int channel = 0;
    bool done = false;
};

class Bench {
public:
    explicit Bench(const Options& options);
    ~Bench();

    // simulation
    void step();
    void run_for(double ps);
    bool run_until(const std::function<bool()>& done, double limit_ps, const std::string& what);
    double now() const { return double(now_); }
    double now_us() const { return double(now_) * 1e-6; }

    // reporting
    void say(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void check(bool good, const std::string& what);

    // host
    std::optional<host::Reply> transact(const host::Bytes& request, double limit_ps = 3 * kMs, int tries = 3);
    bool open_session(uint32_t nonce);
    std::vector<uint32_t> read(uint32_t address, uint16_t count, uint32_t* status);
    uint32_t read_one(uint32_t address, uint32_t* status = nullptr);
    uint32_t write(uint32_t address, const std::vector<uint32_t>& words);
    std::vector<uint64_t> read_spectrum(uint32_t address, uint16_t count, uint32_t* status);
    bool arp_and_ping();
    host::Client& client() { return client_; }

    // parts
    FrontEnd& front() { return *front_; }
    Scoreboard& scoreboard() { return *scoreboard_; }
    ssa::tb::SramModel& sram() { return *sram_; }
    Vssa_top& top() { return *top_; }

    // probes
    uint8_t epoch() const { return top_->rootp->ssa_top__DOT__fault_epoch; }
    bool sample_locked() const { return top_->rootp->ssa_top__DOT__sample_locked; }
    bool sample_in_reset() const { return top_->rootp->ssa_top__DOT__rst_sample; }
    bool core_half_in_reset() const { return top_->rootp->ssa_top__DOT__rst_core_half; }
    const std::vector<double>& faults() const { return faults_; }
    const std::vector<AverageEvent>& average_events() const { return average_events_; }
    const std::vector<BusAccess>& accesses() const { return accesses_; }
    uint64_t overrun_pulses() const { return overrun_pulses_; }
    uint64_t ready_in_reset() const { return ready_in_reset_; }
    uint64_t bins_taken() const { return bins_taken_; }
    uint8_t fft_reading() const { return reading_; }
    uint8_t fft_reading_at_stop() const { return reading_at_stop_; }
    uint64_t core_cycles() const { return core_edges_; }
    void set_averages(int channel, int averages) { averages_[channel] = averages; }

    // a monitor called after every time slot, or none
    void watch(std::function<void()> watcher) { watcher_ = std::move(watcher); }

    // a monitor called with every write that lands in the SRAM, or none
    void watch_writes(std::function<void(uint32_t address, uint64_t data)> watcher) {
        write_watcher_ = std::move(watcher);
    }

    // an access placed on the register bus now, from a monitor, while the
    // host has no request in flight
    void force_access(uint32_t address, bool write, uint32_t data);
    bool forced_done() const { return forced_done_; }
    bool forced_error() const { return forced_error_; }
    uint64_t forced_edge() const { return forced_edge_; }

    // resets from outside: the board reset pin, a stopped PHY receive clock,
    // and a reset that voids averages without a fault pulse
    void board_reset(double duration_ps) {
        top_->board_reset_n = 0;
        reset_release_ = now_ + uint64_t(duration_ps);
    }
    void hold_rx_clock(bool held) { rx_clock_held_ = held; }
    void mark_reset(double time) { faults_.push_back(time); }

    // a request sent now without waiting, and the wait for its reply
    void send_frame(const host::Bytes& frame) { host_tx_.send(frame); }
    std::optional<host::Reply> await_reply(double limit_ps);

    // the oldest good frame from the engine that no request has taken
    std::optional<host::Bytes> take_frame() {
        if (received_.empty()) return std::nullopt;
        host::Bytes frame = std::move(received_.front());
        received_.pop_front();
        return frame;
    }

    // an access forced onto the register bus in the first cycle the
    // sample-domain crossing is open again
    void arm_first_cycle_access(uint32_t address) {
        poke_armed_ = true;
        poke_address_ = address;
        poke_done_ = false;
    }
    bool first_cycle_access_done() const { return poke_done_; }
    bool first_cycle_access_error() const { return poke_error_; }
    bool first_cycle_access_on_time() const { return poke_on_time_; }

    const Options options;

private:
    void observe();
    void core_rise();
    void core_fall();
    void sample_rise();
    void rx_event();
    void transmit_edge(bool rising);
    void plant_reply(host::Reply& reply) const;
    ssa::tb::SramPins sram_pins() const;
    ssa::tb::TapTag tap_tag() const;
    void poke_step();
    void force_step();

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vssa_top> top_;
    std::unique_ptr<FrontEnd> front_;
    std::unique_ptr<ssa::tb::SramModel> sram_;
    std::unique_ptr<Scoreboard> scoreboard_;

    uint64_t now_ = 0;
    uint64_t next_osc_ = 20000;
    bool osc_ = false;
    uint64_t reset_release_ = 2 * uint64_t(kUs);

    // clocks seen
    bool core_level_ = false;
    bool sample_level_ = false;
    bool rst_sample_level_ = true;
    bool rst_core_level_ = true;
    bool txc_level_ = false;
    uint64_t core_edges_ = 0;
    uint64_t last_rise_ = 0;

    // RGMII from the PHY, 125 MHz with its own offset
    double rx_time_ = 3000.0;
    uint64_t next_rx_ = 3000;
    bool rx_clock_ = false;
    bool rx_data_due_ = true;
    host::RgmiiTransmitter host_tx_;
    host::RgmiiReceiver host_rx_;
    host::Client client_;
    std::deque<host::Bytes> received_;
    int bad_frames_ = 0;

    // core-side monitors
    std::vector<double> faults_;
    std::vector<AverageEvent> average_events_;
    std::vector<BusAccess> accesses_;
    bool access_open_ = false;
    BusAccess access_;
    uint64_t overrun_pulses_ = 0;
    uint64_t ready_in_reset_ = 0;
    uint64_t bins_taken_ = 0;
    uint8_t reading_ = 0;
    uint8_t reading_at_stop_ = 0;
    bool stop_seen_ = false;
    int averages_[8] = {1, 1, 1, 1, 1, 1, 1, 1};
    std::function<void()> watcher_;
    std::function<void(uint32_t, uint64_t)> write_watcher_;
    bool forced_active_ = false;
    bool forced_done_ = false;
    bool forced_error_ = false;
    uint64_t forced_edge_ = 0;
    bool rx_clock_held_ = false;

    bool poke_armed_ = false;
    bool poke_active_ = false;
    bool poke_done_ = false;
    bool poke_error_ = false;
    bool poke_on_time_ = false;
    uint32_t poke_address_ = 0;
    uint64_t half_fall_edge_ = ~0ull - 1;
    bool half_level_ = true;
};

host::Addresses addresses();
model::PhaseSettings phase_settings(uint64_t seed);
uint32_t mode_word(const ChannelSetup& c);
void configure(Bench& bench, const ChannelSetup& c);
void read_held(Bench& bench, const ChannelSetup& c, bool during_pass);
void wait_completions(Bench& bench, int channel, int matched, double limit, const std::string& what);
bool start(Bench& bench);
void short_run(Bench& bench);
void long_run(Bench& bench);
void reset_cases(Bench& bench);
void stop_cases(Bench& bench);
void trace_cases(Bench& bench);
void bus_cases(Bench& bench);
void search_cases(Bench& bench);
void capture_check(Bench& bench);

}  // namespace ssa::tb::top
