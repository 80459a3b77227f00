// Top-level SRAM test cases

#include <array>
#include <chrono>
#include <set>
#include <tuple>
#include <unordered_map>

#include "bench.h"

namespace ssa::tb::top {

void search_phase(Bench& bench);

namespace {

using ssa::tb::SramFault;

constexpr uint32_t kSramTest = 0x000300;
enum TestRegister : uint32_t { kTestControl = 0x00, kFailAddress = 0x01, kExpectedLow = 0x02, kExpectedHigh = 0x03,
                               kReadLow = 0x04, kReadHigh = 0x05, kMaskLow = 0x06, kMaskHigh = 0x07,
                               kAddressMask = 0x08, kFailCount = 0x09, kTestProgress = 0x0A, kDiscarded = 0x0B };
constexpr uint32_t kStartFull = 1;
constexpr uint32_t kStartQuick = 3;
enum State : uint32_t { kIdle = 0, kRunning = 1, kPassed = 2, kFailed = 3 };

constexpr uint64_t kWordMask = (uint64_t(1) << 36) - 1;
constexpr uint32_t kWords = 1u << 20;
constexpr int kLocations = 21;
constexpr uint32_t kBlock = 32;

// Test lengths of the specification, from the edge that sets running to
// the edge that leaves it. The testbench measures from the start's answer
// at the engine, up to 3 edges late, to the first poll that sees the end,
// up to 14 edges late.
constexpr uint64_t kQuickCycles = 1190;
constexpr uint64_t kFullCycles = 4392170;
constexpr uint64_t kEarly = 3;
constexpr uint64_t kLate = 14;

// stage, decoder, a slave that answers in the next cycle, stage
constexpr uint64_t kAtOnce = 6;

constexpr uint32_t kPhyResetCycles = 900000;
constexpr uint32_t kPhyWaitCycles = 450000;
constexpr uint32_t kPhyLeft = 9000;

// A frame's first bin is the first bin_valid after this many idle cycles.
constexpr uint64_t kFrameGap = 400;

// Frame arrivals this close to a start or an end cannot be placed on either
// side of it, so a case that meets one fails.
constexpr uint64_t kEdgeMargin = 8;

constexpr double kCycle = 11111.1;   // ps

const ChannelSetup kChannel0{0, 1.2e6, 0, 10, true, 1};
const ChannelSetup kChannel1{1, 4.1e6, 0, 8, true, 2};

std::string text(const char* format, ...) __attribute__((format(printf, 1, 2)));

std::string text(const char* format, ...) {
    char buffer[600];
    va_list args;
    va_start(args, format);
    std::vsnprintf(buffer, sizeof buffer, format, args);
    va_end(args);
    return buffer;
}

// patterns of the specification
uint64_t location_word(int k) {
    const uint64_t group = uint64_t(k & 0x3F) | uint64_t(~k & 0x3F) << 6;
    return group | group << 12 | group << 24;
}

uint32_t location_address(int k) {
    return k == 0 ? 0 : 1u << (k - 1);
}

uint64_t march_word(uint32_t a) {
    return uint64_t(a) | uint64_t(a & 0xFFFF) << 20;
}

// what the registers hold after a test
struct Outcome {
    bool quick = true;
    bool failed = false;
    int last_step = 0;
    int fail_step = 0;
    uint32_t fail_address = 0;
    uint64_t expected = 0;
    uint64_t read = 0;
    uint64_t data_mask = 0;
    uint32_t address_mask = 0;
    uint64_t count = 0;
    uint32_t progress = 0;

    std::array<uint32_t, 11> registers() const {
        const uint32_t state = failed ? kFailed : kPassed;
        const uint32_t step = uint32_t(failed ? fail_step : last_step);
        return {state | uint32_t(quick) << 2 | step << 4,
                failed ? fail_address | uint32_t(fail_step) << 24 : 0,
                uint32_t(expected),
                uint32_t(expected >> 32),
                uint32_t(read),
                uint32_t(read >> 32),
                uint32_t(data_mask),
                uint32_t(data_mask >> 32),
                address_mask,
                uint32_t(std::min<uint64_t>(count, 0xFFFFFFFF)),
                progress};
    }
};

const char* const kRegisterNames[11] = {"SRAM_TEST", "FAIL_ADDRESS", "EXPECTED_LOW", "EXPECTED_HIGH",
                                        "READ_LOW", "READ_HIGH", "DATA_MASK_LOW", "DATA_MASK_HIGH",
                                        "ADDRESS_MASK", "FAIL_COUNT", "PROGRESS"};

// The steps of the specification on a memory with a board fault, starting
// from the words that the SRAM model holds.
class Reference {
public:
    Reference(const SramFault& fault, const ssa::tb::SramModel& sram) : fault_(fault), sram_(sram) {}

    Outcome run(bool quick) {
        outcome_ = Outcome();
        outcome_.quick = quick;

        // step 1: walking one, walking zero, byte writes
        for (int i = 0; i < 36; ++i) {
            write(0, uint64_t(1) << i);
            compare(1, 0, uint64_t(1) << i);
        }
        for (int i = 0; i < 36; ++i) {
            write(0, ~(uint64_t(1) << i) & kWordMask);
            compare(1, 0, ~(uint64_t(1) << i) & kWordMask);
        }
        for (int lane = 0; lane < 4; ++lane) {
            write(0, 0);
            write(0, kWordMask, uint8_t(0xF & ~(1u << lane)));
            compare(1, 0, uint64_t(0x1FF) << (9 * lane));
        }
        outcome_.last_step = 1;

        // step 2: address lines
        for (int k = 0; k < kLocations; ++k) write(location_address(k), location_word(k));
        for (int k = 0; k < kLocations; ++k) compare(2, location_address(k), location_word(k), k);
        outcome_.last_step = 2;
        if (quick) return outcome_;

        // step 3: march in periods of one block's reads and the next block's writes
        const uint32_t blocks = kWords / kBlock;
        for (uint32_t a = 0; a < kBlock; ++a) write(a, march_word(a));
        for (uint32_t b = 0; b < blocks; ++b) {
            const uint32_t base = b * kBlock;
            for (uint32_t a = base; a < base + kBlock; ++a) compare(3, a, march_word(a));
            for (uint32_t a = base; a < base + kBlock; ++a) write(a, ~march_word(a) & kWordMask);
            for (uint32_t a = base; a < base + kBlock; ++a) compare(3, a, ~march_word(a) & kWordMask);
            if (b + 1 < blocks) {
                for (uint32_t a = base + kBlock; a < base + 2 * kBlock; ++a) write(a, march_word(a));
            }
        }
        outcome_.last_step = 3;
        return outcome_;
    }

private:
    uint64_t word(uint32_t physical) const {
        auto found = memory_.find(physical);
        return found == memory_.end() ? sram_.word(physical) : found->second;
    }

    void write(uint32_t address, uint64_t data, uint8_t bw_n = 0) {
        const uint32_t physical = fault_.route(address);
        const uint64_t net = fault_.data(data);
        const uint8_t strobes = fault_.byte_writes(bw_n);
        uint64_t value = word(physical);
        for (int lane = 0; lane < 4; ++lane) {
            if ((strobes >> lane) & 1) continue;
            const uint64_t mask = uint64_t(0x1FF) << (9 * lane);
            value = (value & ~mask) | (net & mask);
        }
        memory_[physical] = fault_.store(physical, value);
    }

    void compare(int step, uint32_t address, uint64_t expected, int location = -1) {
        const uint64_t read = fault_.data(word(fault_.route(address)));
        outcome_.progress = address;
        if (read == expected) return;
        if (!outcome_.failed) {
            outcome_.failed = true;
            outcome_.fail_step = step;
            outcome_.fail_address = address;
            outcome_.expected = expected;
            outcome_.read = read;
        }
        outcome_.data_mask |= expected ^ read;
        ++outcome_.count;
        if (location >= 0) outcome_.address_mask |= 1u << location;
    }

    SramFault fault_;
    const ssa::tb::SramModel& sram_;
    std::unordered_map<uint32_t, uint64_t> memory_;
    Outcome outcome_;
};

// one access placed on the register bus by the testbench
struct Forced {
    uint32_t address = 0;
    bool write = false;
    uint32_t data = 0;
    bool poll = false;
    bool done = false;
    bool error = false;
    uint32_t value = 0;
    uint64_t placed = 0;
    uint64_t cycles = 0;
};

// a frame's first bin at the averaging unit, and the model frame it carries
struct Arrival {
    uint64_t edge = 0;
    double time = 0;
    int channel = -1;
    uint8_t tuning = 0;
    uint64_t first_index = 0;
};

// one test as the bus and the polls place it
struct Window {
    bool started = false;
    bool ended = false;
    bool by_reset = false;
    uint64_t start_edge = 0;
    double start_time = 0;
    uint64_t end_low = 0;
    uint64_t end_high = 0;
    double end_time = 0;
    uint32_t last_poll = 0;
    uint32_t polls = 0;
    std::vector<int> voids_expected;
};

struct Restart {
    bool pending = false;
    uint8_t tuning = 0;
    bool any = true;
    uint64_t after = 0;
};

// Called after every time slot. Places the testbench's own register
// accesses, shortens the PHY reset, follows frames into the averaging unit
// and finds the edges at which a test starts and ends.
class Monitor {
public:
    explicit Monitor(Bench& bench) : bench_(bench) {}

    void step();

    bool shorten_phy_wait = true;

    // accesses placed one after another while the host has nothing on the bus
    void force(uint32_t address, bool write, uint32_t data = 0) {
        Forced f;
        f.address = address;
        f.write = write;
        f.data = data;
        queue_.push_back(f);
    }
    bool forced_idle() const { return queue_.empty() && !active_; }
    std::vector<Forced> forced;

    // poll SRAM_TEST until the test leaves running
    bool polling = false;
    Window window;
    void new_window() { window = Window(); }

    std::vector<Arrival> arrivals;
    uint64_t edges = 0;

    // a read placed in the first clk_core cycle after a core reset
    bool reset_access_armed = false;
    uint32_t reset_access_address = 0;
    bool reset_access_done = false;
    bool reset_access_error = false;
    uint32_t reset_access_value = 0;
    uint64_t reset_access_cycles = 0;
    int core_resets = 0;

    // action taken once, in the first core cycle its condition holds
    std::function<bool()> trigger_when;
    std::function<void()> trigger_action;

    std::array<Restart, 8> restarts{};

    // Ethernet receive resets, and a host frame whose preamble is on the
    // pins at the first rgmii_rxc edge after one
    int rx_resets = 0;
    double rx_asserted = -1;
    double rx_released = -1;
    bool rx_frame_armed = false;
    bool rx_frame_sent = false;
    bool rx_frame_on_time = false;
    host::Bytes rx_frame;

    void arm_rx_frame(const host::Bytes& frame) {
        rx_frame = frame;
        rx_frame_armed = true;
        rx_frame_sent = false;
        rx_frame_on_time = false;
    }

private:
    void core_edge();
    void frames();
    void start_seen(double time);
    void end_seen(uint64_t low, uint64_t high);
    void place(Forced& f);
    void restart_step();

    Bench& bench_;
    std::deque<Forced> queue_;
    Forced current_;
    bool active_ = false;
    int cooldown_ = 0;
    uint64_t idle_run_ = kFrameGap;
    uint64_t last_running_placed_ = 0;
    double last_core_reset_ = -1;
    bool rst_core_ = true;
    bool phy_wait_said_[2] = {};
    bool rst_rx_ = true;
    bool rx_clock_ = false;
    bool rx_frame_next_edge_ = false;
    void rx_edge();
    std::set<std::tuple<int, uint8_t, uint64_t>> attributed_;
};

void Monitor::step() {
    auto* r = bench_.top().rootp;
    const bool rst_rx = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_rx;
    if (rst_rx && !rst_rx_) {
        ++rx_resets;
        rx_asserted = bench_.now();
        bench_.say("Ethernet receive reset asserted");
    }
    const bool rx = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__clk_eth_rx;
    if (rx != rx_clock_) {
        rx_clock_ = rx;
        if (rx) rx_edge();
    }
    rst_rx_ = rst_rx;
    if (bench_.core_cycles() != edges) {
        edges = bench_.core_cycles();
        core_edge();
    }
}

// The next rising half of the PHY model takes the first byte, so a frame
// sent at the release edge has its preamble on the pins at the next edge.
void Monitor::rx_edge() {
    auto* r = bench_.top().rootp;
    if (rx_frame_next_edge_) {
        rx_frame_next_edge_ = false;
        rx_frame_on_time = bench_.top().rgmii_rx_ctl && (bench_.top().rgmii_rxd & 0xF) == 5;
    }
    if (!rst_rx_ || r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_rx) return;
    rx_released = bench_.now();
    bench_.say("Ethernet receive reset released");
    if (!rx_frame_armed) return;
    rx_frame_armed = false;
    rx_frame_sent = true;
    rx_frame_next_edge_ = true;
    bench_.send_frame(rx_frame);
    bench_.say("host frame started in the first receive cycle after the reset");
}

void Monitor::place(Forced& f) {
    auto* r = bench_.top().rootp;
    f.placed = edges;
    r->ssa_top__DOT__bus_request = uint64_t(f.address) << 34 | uint64_t(f.data) << 2 | (f.write ? 2u : 1u);
    active_ = true;
    current_ = f;
}

void Monitor::core_edge() {
    auto* r = bench_.top().rootp;

    // move the PHY reset and the wait after it to their last 100 us
    const bool rst_core = r->ssa_top__DOT__rst_core;
    auto& mdio_phase = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__mdio__DOT__phase;
    auto& mdio_timer = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__mdio__DOT__timer;
    if (shorten_phy_wait && !rst_core && mdio_phase <= 1) {
        const uint32_t length = mdio_phase == 0 ? kPhyResetCycles : kPhyWaitCycles;
        if (mdio_timer < length - kPhyLeft) {
            mdio_timer = length - kPhyLeft;
            if (!phy_wait_said_[mdio_phase]) {
                bench_.say("%s moved to its last %u cycles", mdio_phase == 0 ? "PHY reset" : "wait after the PHY reset",
                           kPhyLeft);
            }
            phy_wait_said_[mdio_phase] = true;
        }
    }

    // a core reset ends the test and drops the access on the bus
    if (rst_core && !rst_core_) {
        ++core_resets;
        last_core_reset_ = bench_.now();
        phy_wait_said_[0] = phy_wait_said_[1] = false;
        bench_.mark_reset(bench_.now());
        bench_.say("rst_core asserted");
        active_ = false;
        queue_.clear();
        polling = false;
        if (window.started && !window.ended) {
            window.ended = true;
            window.by_reset = true;
            window.end_low = window.end_high = edges;
            window.end_time = bench_.now();
            bench_.scoreboard().set_sram_test(false);
        }
        for (Restart& restart : restarts) restart.pending = false;
    }
    if (rst_core_ && !rst_core && reset_access_armed) {
        reset_access_armed = false;
        Forced f;
        f.address = reset_access_address;
        place(f);
        bench_.say("register read of 0x%06x placed on the bus in the first cycle after rst_core", f.address);
    }
    rst_core_ = rst_core;
    if (rst_core) return;

    frames();

    // a start as the engine sees its answer
    const uint64_t request = r->ssa_top__DOT__bus_request;
    const uint64_t response = r->ssa_top__DOT__bus_response;
    const uint32_t address = uint32_t(request >> 34) & 0xFFFFFF;
    const uint32_t data = uint32_t(request >> 2);
    if ((response & 2) && (request & 2) && address == kSramTest + kTestControl &&
        (data == kStartFull || data == kStartQuick) && !(response & 1) && !window.started) {
        start_seen(bench_.now());
    }

    // the testbench's own accesses
    if (active_ && (response & 2)) {
        active_ = false;
        current_.done = true;
        current_.error = response & 1;
        current_.value = uint32_t(response >> 2);
        current_.cycles = edges - current_.placed;
        r->ssa_top__DOT__bus_request = 0;
        cooldown_ = 3;
        if (current_.poll) {
            ++window.polls;
            window.last_poll = current_.value;
            const bool running = !current_.error && (current_.value & 3) == kRunning;
            if (running) last_running_placed_ = current_.placed;
            if (!running && window.started && !window.ended) end_seen(last_running_placed_, edges);
        } else {
            forced.push_back(current_);
        }
    } else if (!active_ && cooldown_ > 0) {
        --cooldown_;
    } else if (!active_ && (request & 3) == 0) {
        if (!queue_.empty()) {
            Forced f = queue_.front();
            queue_.pop_front();
            place(f);
        } else if (polling) {
            Forced f;
            f.address = kSramTest + kTestControl;
            f.poll = true;
            place(f);
        }
    }

    restart_step();

    if (trigger_when && trigger_when()) {
        trigger_when = nullptr;
        trigger_action();
    }
}

// Take a first bin as the earliest model frame, of any channel, that
// completed within the last 1.5 ms and has not arrived yet. The cases keep
// the channels' frames apart by about half a frame period.
void Monitor::frames() {
    auto* r = bench_.top().rootp;
    const bool valid = r->ssa_top__DOT__bin_valid;
    if (!valid) {
        ++idle_run_;
        return;
    }
    const bool first = idle_run_ >= kFrameGap;
    idle_run_ = 0;
    if (!first) return;

    Arrival arrival;
    arrival.edge = edges;
    arrival.time = bench_.now();
    double best = 1e30;
    for (int c = 0; c < 8; ++c) {
        for (const auto& f : bench_.scoreboard().recent_frames(c)) {
            if (f.time >= arrival.time || f.time < arrival.time - 1.5 * kMs || f.time >= best) continue;
            if (attributed_.count({c, f.tag.tuning, f.tag.first_index})) continue;
            best = f.time;
            arrival.channel = c;
            arrival.tuning = f.tag.tuning;
            arrival.first_index = f.tag.first_index;
        }
    }
    if (arrival.channel >= 0) attributed_.insert({arrival.channel, arrival.tuning, arrival.first_index});
    arrivals.push_back(arrival);
    bench_.say("frame of channel %d, tuning %u, from index %llu at the averaging unit", arrival.channel,
               unsigned(arrival.tuning), (unsigned long long)arrival.first_index);
}

void Monitor::start_seen(double time) {
    window.started = true;
    window.start_edge = edges;
    window.start_time = time;
    bench_.scoreboard().set_sram_test(true);
    for (Restart& restart : restarts) restart.pending = false;

    // Find the channels with frames summed since their last average event.
    // The start's own voids are already in, because the engine sees the
    // answer edges after the unit, so the last few cycles are left out.
    for (int c = 0; c < 8; ++c) {
        double last_event = -1;
        for (const auto& e : bench_.average_events()) {
            if (e.channel == c && e.time < time - 10 * kCycle) last_event = e.time;
        }
        int summed = 0;
        for (const Arrival& a : arrivals) summed += a.channel == c && a.time > last_event && a.edge < edges;
        if (summed > 0) window.voids_expected.push_back(c);
    }
    std::string voids;
    for (int c : window.voids_expected) voids += " " + std::to_string(c);
    bench_.say("SRAM test started at edge %llu, averages in progress on channels:%s", (unsigned long long)edges,
               voids.empty() ? " none" : voids.c_str());
}

void Monitor::end_seen(uint64_t low, uint64_t high) {
    window.ended = true;
    window.end_low = std::max(low, window.start_edge);
    window.end_high = high;
    window.end_time = bench_.now();
    polling = false;
    bench_.scoreboard().set_sram_test(false);
    bench_.say("SRAM test left running between edges %llu and %llu (%llu cycles after its start)",
               (unsigned long long)window.end_low, (unsigned long long)window.end_high,
               (unsigned long long)(window.end_high - window.start_edge));

    // each channel starts again after the last frame that arrived by the end
    for (int c = 0; c < 8; ++c) {
        if (bench_.scoreboard().recent_frames(c).empty()) continue;
        Restart& restart = restarts[c];
        restart.pending = true;
        restart.tuning = bench_.scoreboard().tuning(c);
        restart.any = true;
        for (const Arrival& a : arrivals) {
            if (a.channel != c || a.tuning != restart.tuning || a.edge > high) continue;
            restart.any = false;
            restart.after = a.first_index;
        }
    }
}

void Monitor::restart_step() {
    for (int c = 0; c < 8; ++c) {
        Restart& restart = restarts[c];
        if (!restart.pending) continue;
        if (bench_.scoreboard().tuning(c) != restart.tuning) {
            restart.pending = false;
            continue;
        }
        // With no frame of the tuning seen, the restart is the first frame
        // made since shortly before the start.
        for (const auto& f : bench_.scoreboard().recent_frames(c)) {
            if (f.tag.tuning != restart.tuning || (!restart.any && f.tag.first_index <= restart.after)) continue;
            if (restart.any && f.time < window.start_time - 1.5 * kMs) continue;
            if (f.time < last_core_reset_) continue;
            restart.pending = false;
            bench_.scoreboard().restart_average(c, f.tag.first_index, window.start_time - 1.5 * kMs);
            break;
        }
    }
}

std::string hex(uint64_t value) {
    char buffer[24];
    std::snprintf(buffer, sizeof buffer, "0x%llx", (unsigned long long)value);
    return buffer;
}

// frames in a test's window: dropped, or too near an edge to place
struct FrameCount {
    int dropped = 0;
    int unplaced = 0;
    std::vector<Arrival> inside;
};

FrameCount count_frames(const Monitor& monitor) {
    FrameCount count;
    const Window& w = monitor.window;
    for (const Arrival& a : monitor.arrivals) {
        const bool near_start = a.edge + kEdgeMargin >= w.start_edge && a.edge <= w.start_edge + kEdgeMargin;
        const bool near_end = a.edge + kEdgeMargin > w.end_low && a.edge <= w.end_high + kEdgeMargin;
        if (near_start || near_end) {
            ++count.unplaced;
        } else if (a.edge > w.start_edge && a.edge <= w.end_low) {
            ++count.dropped;
            count.inside.push_back(a);
        }
    }
    return count;
}

uint32_t read_register(Bench& bench, uint32_t offset, uint32_t* status = nullptr) {
    return bench.read_one(kSramTest + offset, status);
}

// Compare the eleven result registers with the outcome.
bool compare_registers(Bench& bench, const std::string& name, const Outcome& want) {
    uint32_t status = 0;
    const auto got = bench.read(kSramTest, 11, &status);
    const auto expected = want.registers();
    std::string wrong;
    for (size_t k = 0; k < expected.size(); ++k) {
        const uint32_t value = k < got.size() ? got[k] : 0xDEADDEAD;
        if (value != expected[k]) wrong += text(" %s %s for %s", kRegisterNames[k], hex(value).c_str(),
                                               hex(expected[k]).c_str());
    }
    const std::string summary =
        want.failed ? text("failed at step %d, address %s, expected %s read %s, data mask %s, address mask %s, "
                           "%llu failing reads",
                           want.fail_step, hex(want.fail_address).c_str(), hex(want.expected).c_str(),
                           hex(want.read).c_str(), hex(want.data_mask).c_str(), hex(want.address_mask).c_str(),
                           (unsigned long long)want.count)
                    : "passed";
    const bool good = status == 0 && got.size() == 11 && wrong.empty();
    bench.check(good, name + ": " + summary + ", every register as specified" +
                          (status != 0 ? text(" (read status %u)", status) : std::string()) +
                          (wrong.empty() ? std::string() : " (differ:" + wrong + ")"));
    return good;
}

// Start a test from the host, poll it to its end from the testbench and
// compare its registers with the reference. The fault is on from the start
// to the end.
bool host_test(Bench& bench, Monitor& monitor, bool quick, const SramFault& fault, const std::string& name,
               Outcome* result = nullptr, uint64_t* cycles = nullptr) {
    bench.sram().set_fault(fault);
    const Outcome want = Reference(fault, bench.sram()).run(quick);
    if (result) *result = want;
    monitor.new_window();
    const uint32_t status = bench.write(kSramTest + kTestControl, {quick ? kStartQuick : kStartFull});
    if (status != 0 || !monitor.window.started) {
        bench.sram().set_fault(SramFault());
        bench.check(false, name + ": start taken (status " + std::to_string(status) + ")");
        return false;
    }
    monitor.polling = true;
    const bool ended = bench.run_until([&] { return monitor.window.ended; }, quick ? 200 * kUs : 60 * kMs,
                                       name + ": test ends");
    bench.sram().set_fault(SramFault());
    if (!ended) {
        monitor.polling = false;
        return false;
    }
    const uint64_t length = monitor.window.end_high - monitor.window.start_edge;
    if (cycles) *cycles = length;
    const FrameCount count = count_frames(monitor);
    if (count.unplaced > 0) bench.check(false, name + ": a frame arrived too near the start or the end to place");
    const uint64_t specified = quick ? kQuickCycles : kFullCycles;
    if (length + kEarly < specified || length > specified + kLate) {
        bench.check(false, text("%s: the test took %llu cycles against the %llu specified", name.c_str(),
                                (unsigned long long)length, (unsigned long long)specified));
    }
    return compare_registers(bench, name, want);
}

// hand-worked values for a few faults, beside the reference
void worked_values(Bench& bench, const std::string& name, const Outcome& want, uint32_t test, uint32_t fail_address,
                   uint64_t expected, uint64_t read, uint64_t data_mask, uint32_t address_mask, uint64_t count) {
    const auto r = want.registers();
    const bool same = r[kTestControl] == test && r[kFailAddress] == fail_address && want.expected == expected &&
                      want.read == read && want.data_mask == data_mask && want.address_mask == address_mask &&
                      want.count == count && want.progress == location_address(kLocations - 1);
    bench.check(same, name + ": the reference gives the hand-worked registers (SRAM_TEST " + hex(test) +
                          ", FAIL_ADDRESS " + hex(fail_address) + ", ADDRESS_MASK " + hex(address_mask) +
                          ", FAIL_COUNT " + std::to_string(count) + ")");
}

SramFault data_stuck(int line, bool level) {
    SramFault f;
    f.kind = SramFault::kDataStuck;
    f.line = line;
    f.level = level;
    return f;
}

SramFault address_stuck(int line, bool level) {
    SramFault f;
    f.kind = SramFault::kAddressStuck;
    f.line = line;
    f.level = level;
    return f;
}

SramFault byte_write_stuck(int lane, bool inactive) {
    SramFault f;
    f.kind = SramFault::kByteWriteStuck;
    f.line = lane;
    f.level = inactive;
    return f;
}

SramFault short_of(SramFault::Kind kind, int line, int other) {
    SramFault f;
    f.kind = kind;
    f.line = line;
    f.other = other;
    return f;
}

// a bit of a word that is neither address 0 nor a power of two, outside the
// averaging unit's layout (address bit 18 set)
SramFault bad_word() {
    SramFault f;
    f.kind = SramFault::kBadWord;
    f.address = 0x5A5A5;
    f.line = 13;
    f.level = false;
    return f;
}

// Wait for one more average of each tuned channel, equal to the model.
bool averages_again(Bench& bench, const std::string& when) {
    const int start0 = bench.scoreboard().matched(0);
    const int start1 = bench.scoreboard().matched(1);
    const bool good = bench.run_until(
        [&] { return bench.scoreboard().matched(0) > start0 && bench.scoreboard().matched(1) > start1; }, 14 * kMs,
        "an average of channels 0 and 1 equal to the model " + when);
    if (good) bench.check(true, "averages of channels 0 and 1 equal the model " + when);
    return good;
}

// clean memory, before any start and after one quick test
uint64_t clean_quick(Bench& bench, Monitor& monitor) {
    bench.say("case: registers before any start, then the quick test on a clean memory");
    uint32_t status = 0;
    const auto before = bench.read(kSramTest, 12, &status);
    bool zero = status == 0 && before.size() == 12;
    for (uint32_t word : before) zero &= word == 0;
    bench.check(zero, "SRAM_TEST to DISCARDED read zero before any start (state idle, step 0)");

    Outcome want;
    uint64_t cycles = 0;
    host_test(bench, monitor, true, SramFault(), "quick test, clean memory", &want, &cycles);
    bench.say("quick test: %llu cycles from the start's answer to the first poll that saw it end (%.2f us)",
              (unsigned long long)cycles, double(cycles) * kCycle * 1e-6);
    bench.check(cycles + kEarly >= kQuickCycles && cycles <= kQuickCycles + kLate,
                text("quick test takes %llu cycles as measured, %llu as specified (13.2 us at 90 MHz)",
                     (unsigned long long)cycles, (unsigned long long)kQuickCycles));
    worked_values(bench, "clean memory", want, 0x26, 0, 0, 0, 0, 0, 0);
    const uint32_t discarded = read_register(bench, kDiscarded, &status);
    bench.check(status == 0 && discarded == 0, "DISCARDED zero with no channel tuned");

    // refused values and offsets
    bench.check(bench.write(kSramTest + kTestControl, {2}) == 1, "SRAM_TEST write of 2 ends with a bus error");
    bench.check(bench.write(kSramTest + kTestControl, {0}) == 1, "SRAM_TEST write of 0 ends with a bus error");
    bench.check(bench.write(kSramTest + kFailCount, {1}) == 1, "write to FAIL_COUNT ends with a bus error");
    bench.read_one(kSramTest + 0x0C, &status);
    bench.check(status == 1, "read of offset 0x0C ends with a bus error");
    bench.read_one(kSramTest + 0xFF, &status);
    bench.check(status == 1, "read of offset 0xFF ends with a bus error");
    const uint32_t after = read_register(bench, kTestControl, &status);
    bench.check(status == 0 && after == 0x26, "SRAM_TEST still reads " + hex(after) + " (quick, passed, step 2)");
    return cycles;
}

// every board fault in quick mode
void fault_sweep(Bench& bench, Monitor& monitor) {
    bench.say("case: every board fault in quick mode");
    int found = 0;
    int tests = 0;
    auto one = [&](const SramFault& fault) {
        Outcome want;
        ++tests;
        found += host_test(bench, monitor, true, fault, fault.name(), &want) && want.failed;
        return want;
    };

    for (int line = 0; line < 36; ++line) {
        for (int level = 0; level < 2; ++level) {
            const Outcome want = one(data_stuck(line, level));
            if (line == 5 && level == 0) {
                worked_values(bench, "DQ5 stuck at 0", want, 0x17, 0x01000000, 0x20, 0, 0x20, 0, 37);
            }
            if (line == 35 && level == 1) {
                worked_values(bench, "DQ35 stuck at 1", want, 0x17, 0x01000000, 1, 0x800000001ull, 0x800000000ull, 0,
                              39);
            }
        }
    }
    for (int line = 0; line < 20; ++line) {
        for (int level = 0; level < 2; ++level) {
            const Outcome want = one(address_stuck(line, level));
            if (!want.failed || want.fail_step != 2 || want.fail_address != 0 ||
                want.read != location_word(line + 1) || want.address_mask != 1 || want.count != 1) {
                bench.check(false, text("A%d stuck at %d: the reference names location %d alone", line, level,
                                        line + 1));
            }
        }
    }
    for (int lane = 0; lane < 4; ++lane) {
        for (int inactive = 0; inactive < 2; ++inactive) {
            const Outcome want = one(byte_write_stuck(lane, inactive));
            if (lane == 1 && !inactive) {
                worked_values(bench, "BW1 stuck active", want, 0x17, 0x01000000, 0x1FF, 0x3FFFF, 0x3FE00, 0, 3);
            }
        }
    }
    const Outcome shorted = one(short_of(SramFault::kDataShort, 3, 22));
    worked_values(bench, "DQ3 and DQ22 shorted", shorted, 0x17, 0x01000000, 0x8, 0, 0x400008, 0xFF, 14);

    // review row R3: a bridge of A3 and A7 against A7 stuck at either level
    bench.say("case: A3 and A7 bridged, told apart from A7 stuck at 0 and at 1");
    const Outcome bridged = one(short_of(SramFault::kAddressShort, 3, 7));
    const Outcome low = one(address_stuck(7, false));
    const Outcome high = one(address_stuck(7, true));
    const uint64_t w0 = location_word(0);
    const uint64_t w8 = location_word(8);
    const uint64_t w4 = location_word(4);
    worked_values(bench, "A3 and A7 bridged", bridged, 0x27, 0x02000000, w0, w8, (w0 ^ w8) | (w4 ^ w8), 0x11, 2);
    worked_values(bench, "A7 stuck at 0", low, 0x27, 0x02000000, w0, w8, w0 ^ w8, 0x01, 1);
    worked_values(bench, "A7 stuck at 1", high, 0x27, 0x02000000, w0, w8, w0 ^ w8, 0x01, 1);
    bench.check(bridged.address_mask != low.address_mask && bridged.address_mask != high.address_mask,
                "ADDRESS_MASK tells the bridge (" + hex(bridged.address_mask) + ", A3 named by location 4) from A7 "
                "stuck (" + hex(low.address_mask) + ")");

    // the bad word is the march's alone
    Outcome want;
    host_test(bench, monitor, true, bad_word(), bad_word().name() + ", quick test", &want);
    bench.check(!want.failed, "a bad word away from address 0 and the powers of two passes the quick test");

    bench.check(found == tests, text("%d of %d faults found and located in quick mode", found, tests));
}

// an access to the averaging unit, the search or the test, placed during a
// test, with its answer
struct Probe {
    std::string name;
    uint32_t address;
    bool write;
    uint32_t data;
    bool error;
};

// Stop a search with no candidates before the refused start, so that the
// only effect of the write could be on the test.
void refused_while_searching(Bench& bench) {
    bench.say("case: a start refused while the search runs");
    uint32_t status = 0;
    const uint32_t before = read_register(bench, kTestControl, &status);
    const uint32_t held_before = bench.read_one(kAveragingBase + kControl, &status);
    const size_t events = bench.average_events().size();
    bench.check(bench.write(kSchedulerBase + kCandidateCount, {0}) == 0 &&
                    bench.write(kSchedulerBase + kSearchControl, {1}) == 0,
                "search started with no candidates");
    const uint32_t control = bench.read_one(kSchedulerBase + kSearchControl, &status);
    bench.check(status == 0 && (control & 1), "SEARCH_CONTROL bit 0 reads 1");
    bench.check(bench.write(kSramTest + kTestControl, {kStartQuick}) == 1,
                "quick start while the search runs ends with a bus error");
    bench.check(bench.write(kSramTest + kTestControl, {kStartFull}) == 1,
                "full start while the search runs ends with a bus error");
    const uint32_t after = read_register(bench, kTestControl, &status);
    const uint32_t held_after = bench.read_one(kAveragingBase + kControl, &status);
    int voids = 0;
    for (size_t k = events; k < bench.average_events().size(); ++k) voids += !bench.average_events()[k].done;
    bench.check(after == before && (held_after & 1) == (held_before & 1) && voids == 0,
                "the refused start changed nothing: SRAM_TEST " + hex(after) + ", hold kept, no average voided");
    bench.check(bench.write(kSchedulerBase + kSearchControl, {0}) == 0, "search stopped");
}

// Run until the averaging unit has had no frame for a while and none is
// due, so that a start lands between frames.
bool quiet(Bench& bench, Monitor& monitor, double limit) {
    return bench.run_until(
        [&] {
            if (monitor.arrivals.empty()) return true;
            const double since = bench.now() - monitor.arrivals.back().time;
            return since > 150 * kUs && since < 800 * kUs;
        },
        limit, "a quiet time between frames");
}

// Place a quick start from the testbench, then the probes one after another
// while it runs, and poll it to its end.
std::vector<Forced> probe_test(Bench& bench, Monitor& monitor, const std::vector<Probe>& probes) {
    monitor.new_window();
    monitor.forced.clear();
    monitor.force(kSramTest + kTestControl, true, kStartQuick);
    for (const Probe& p : probes) monitor.force(p.address, p.write, p.data);
    bench.run_until([&] { return monitor.forced_idle(); }, 50 * kUs, "the probes placed during the test");
    monitor.polling = true;
    bench.run_until([&] { return monitor.window.ended; }, 200 * kUs, "the test ends");
    return monitor.forced;
}

// Review row R1 on the bus: every access to the averaging unit ends at once
// with an error, the test's slave answers, RUN is refused. The start also
// ends the hold of channel 0.
void probes_during_test(Bench& bench, Monitor& monitor) {
    bench.say("case: a hold ended by a start, and accesses placed on the bus during a quick test");
    uint32_t status = 0;
    bench.check(bench.write(kAveragingBase + kControl, {1}) == 0, "channel 0 latest average held");
    const uint32_t held = bench.read_one(kAveragingBase + kControl, &status);
    bench.check(status == 0 && (held & 1), "channel 0 CONTROL shows a held average");
    const uint32_t counts_before = bench.read_one(kAveragingBase + 16 + kCounts, &status);

    // start between frames, with one frame of channel 1's average summed
    bench.run_until(
        [&] {
            double last_event = -1;
            for (const auto& e : bench.average_events()) {
                if (e.channel == 1) last_event = e.time;
            }
            double last_frame = -1;
            for (const Arrival& a : monitor.arrivals) {
                if (a.channel == 1) last_frame = a.time;
            }
            const double since = monitor.arrivals.empty() ? 0 : bench.now() - monitor.arrivals.back().time;
            return last_frame > last_event && since > 150 * kUs && since < 800 * kUs;
        },
        8 * kMs, "a quiet time with one frame of channel 1's average summed");
    const std::vector<Probe> probes = {
        {"SRAM_TEST poll", kSramTest + kTestControl, false, 0, false},
        {"channel 0 HELD_TAG (header read)", kAveragingBase + kHeldTag, false, 0, true},
        {"channel 0 CONTROL read", kAveragingBase + kControl, false, 0, true},
        {"READ_SPECTRUM word of channel 0", kSpectrumBase, false, 0, true},
        {"max-hold word of channel 0", kMaxHoldBase, false, 0, true},
        {"HOLD of channel 1", kAveragingBase + 16 + kControl, true, 1, true},
        {"SEARCH_CONTROL RUN", kSchedulerBase + kSearchControl, true, 1, true},
        {"second quick start", kSramTest + kTestControl, true, kStartQuick, true},
        {"SEARCH_CONTROL read", kSchedulerBase + kSearchControl, false, 0, false},
        {"SRAM_TEST poll", kSramTest + kTestControl, false, 0, false},
    };
    const auto answers = probe_test(bench, monitor, probes);
    bench.check(answers.size() == probes.size() + 1 && !answers[0].error && monitor.window.started,
                "quick start placed on the bus taken");
    for (size_t k = 0; k < probes.size() && k + 1 < answers.size(); ++k) {
        const Forced& a = answers[k + 1];
        std::string value;
        bool good = a.error == probes[k].error && a.cycles <= kAtOnce;
        if (probes[k].address == kSramTest + kTestControl && !probes[k].write) {
            good &= (a.value & 0x7) == (kRunning | 4) && ((a.value >> 4) & 7) >= 1 && ((a.value >> 4) & 7) <= 2;
            value = ", reads " + hex(a.value) + " (running, quick, step 1 or 2)";
        }
        if (probes[k].address == kSchedulerBase + kSearchControl && !probes[k].write) {
            good &= (a.value & 1) == 0;
            value = ", bit 0 reads 0";
        }
        bench.check(good, text("during the test, %s answered after %llu cycles %s", probes[k].name.c_str(),
                               (unsigned long long)a.cycles, a.error ? "with a bus error" : "without error") +
                              value);
    }
    bench.check(!monitor.window.by_reset && (monitor.window.last_poll & 3) == kPassed,
                "the quick test with the probes passed (SRAM_TEST " + hex(monitor.window.last_poll) + ")");
    const size_t events_end = bench.average_events().size();

    // the hold is gone, nothing is latest, RUN was not taken
    const uint32_t control = bench.read_one(kAveragingBase + kControl, &status);
    bench.check(status == 0 && (control & 3) == 0,
                "after the test channel 0 CONTROL reads " + hex(control) + ": no hold, no latest average");
    bench.read_spectrum(kSpectrumBase, 4, &status);
    bench.check(status == 1, "a spectrum read after the test ends with a bus error, nothing is held");
    bool no_average = true;
    for (size_t k = events_end; k < bench.average_events().size(); ++k) no_average &= !bench.average_events()[k].done;
    if (no_average) {
        bench.check(bench.write(kAveragingBase + kControl, {1}) == 1,
                    "a hold before the next average completes ends with a bus error");
    }
    const uint32_t search = bench.read_one(kSchedulerBase + kSearchControl, &status);
    bench.check(status == 0 && (search & 1) == 0, "the refused RUN left the search stopped");

    // channel 1 (N = 2) had its average voided if a frame of it was summed
    int voids = 0;
    for (const auto& e : bench.average_events()) {
        voids += !e.done && e.channel == 1 && e.time >= monitor.window.start_time - 100 * kCycle &&
                 e.time <= monitor.window.start_time + 200 * kCycle;
    }
    const bool in_progress = std::count(monitor.window.voids_expected.begin(), monitor.window.voids_expected.end(), 1);
    const uint32_t counts_after = bench.read_one(kAveragingBase + 16 + kCounts, &status);
    bench.check(in_progress && voids == 1 && (counts_after >> 16) == (counts_before >> 16) + 1,
                text("channel 1's average in progress (%s) voided at the start and counted in COUNTS (%u to %u)",
                     in_progress ? "one frame summed" : "none", counts_before >> 16, counts_after >> 16));
}

// Aim a quick start so that the next frame of a channel reaches the
// averaging unit while the test runs.
void aimed_test(Bench& bench, Monitor& monitor, int channel, uint64_t quick_cycles, uint32_t* discarded_total) {
    bench.say("case: quick test aimed at the next frame of channel %d", channel);
    const std::string name = "aimed test on channel " + std::to_string(channel);

    // the channel's latest arrival and the model frame it carried
    std::optional<Arrival> last;
    bench.run_until(
        [&] {
            last.reset();
            for (const Arrival& a : monitor.arrivals) {
                if (a.channel == channel) last = a;
            }
            if (!last || bench.now() - last->time < 200 * kUs) return false;
            const auto& frames = bench.scoreboard().recent_frames(channel);
            return frames.size() >= 2 && frames[0].tag.first_index < last->first_index;
        },
        8 * kMs, name + ": a second frame of the channel arriving");
    if (!last) return;
    const auto& frames = bench.scoreboard().recent_frames(channel);
    double model_time = -1;
    double period = 0;
    for (size_t k = 0; k < frames.size(); ++k) {
        if (frames[k].tag.first_index != last->first_index) continue;
        model_time = frames[k].time;
        if (k > 0) period = frames[k].time - frames[k - 1].time;
    }
    if (model_time < 0 || period <= 0) {
        bench.check(false, name + ": the arrival's model frame and the frame period are known");
        return;
    }
    const double latency = last->time - model_time;
    const double due = model_time + period + latency;
    const double lead = 0.5 * double(quick_cycles) * kCycle;
    bench.say("%s: frame period %.1f us, latency to the averaging unit %.1f us, next frame due at %.3f us",
              name.c_str(), period * 1e-6, latency * 1e-6, due * 1e-6);

    uint32_t status = 0;
    const uint32_t discarded_before = read_register(bench, kDiscarded, &status);
    monitor.new_window();
    monitor.forced.clear();
    bool placed = false;
    monitor.trigger_when = [&] { return bench.now() >= due - lead; };
    monitor.trigger_action = [&] {
        placed = true;
        monitor.force(kSramTest + kTestControl, true, kStartQuick);
    };
    bench.run_until([&] { return placed && monitor.forced_idle(); }, 4 * kMs, name + ": start placed");
    monitor.polling = true;
    bench.run_until([&] { return monitor.window.ended; }, 200 * kUs, name + ": test ends");
    const FrameCount count = count_frames(monitor);
    const bool aimed = count.inside.size() == 1 && count.inside[0].channel == channel;
    bench.check(count.unplaced == 0, name + ": no frame arrived within " + std::to_string(kEdgeMargin) +
                                         " cycles of the start or the end");
    bench.check(aimed, text("%s: the channel's frame arrived during the test (%d frames inside)", name.c_str(),
                            int(count.inside.size())));
    bench.check((monitor.window.last_poll & 3) == kPassed, name + ": test passed");
    const uint32_t discarded = read_register(bench, kDiscarded, &status);
    bench.check(status == 0 && discarded == discarded_before + uint32_t(count.dropped),
                text("%s: DISCARDED %u counts the %d frames that arrived while it ran", name.c_str(), discarded,
                     count.dropped));
    *discarded_total += uint32_t(count.dropped);
}

// Review row R4: a RESYNC, a lost front-end clock and no front-end clock at
// all leave the test running to its end.
void sample_side_cases(Bench& bench, Monitor& monitor) {
    const std::vector<std::string> names = {"RESYNC in mid-test", "front-end clock stop in mid-test"};
    for (size_t which = 0; which < names.size(); ++which) {
        bench.say("case: %s", names[which].c_str());
        quiet(bench, monitor, 4 * kMs);
        const uint8_t epoch = bench.epoch();
        monitor.new_window();
        monitor.forced.clear();
        bench.sram().set_fault(SramFault());
        monitor.force(kSramTest + kTestControl, true, kStartQuick);
        bench.run_until([&] { return monitor.window.started; }, 20 * kUs, names[which] + ": start");
        if (which == 0) {
            monitor.force(kReceiverBase + kResync, true, 1);
        } else {
            bench.front().stop(bench.now(), 30 * kUs);
        }
        bool reset_while_running = false;
        bench.run_until(
            [&] {
                if (bench.sample_in_reset() && !reset_while_running) {
                    reset_while_running = true;
                    monitor.polling = true;
                }
                return monitor.window.ended;
            },
            200 * kUs, names[which] + ": test ends");
        bench.check(reset_while_running && monitor.window.polls >= 2,
                    names[which] + ": the sample domain went into reset while the test ran");
        bench.check(!monitor.window.by_reset && (monitor.window.last_poll & 0x77) == 0x26,
                    names[which] + ": the test ran to its end and passed (SRAM_TEST " +
                        hex(monitor.window.last_poll) + ")");
        compare_registers(bench, names[which], Reference(SramFault(), bench.sram()).run(true));
        bench.run_until([&] { return !bench.sample_in_reset(); }, 500 * kUs, names[which] + ": sample domain back");
        bench.check(bench.epoch() == uint8_t(epoch + 1), names[which] + ": fault epoch raised by one");
    }

    bench.say("case: a quick test with no front-end clock");
    bench.front().stop(bench.now(), 150 * kUs);
    bench.run_until([&] { return bench.sample_in_reset(); }, 20 * kUs, "the sample domain in reset without a clock");
    host_test(bench, monitor, true, SramFault(), "quick test with no front-end clock");
    bench.check(bench.sample_in_reset() && bench.front().stopped(bench.now()),
                "the test ended while the front-end clock was still stopped");
    bench.run_until([&] { return !bench.sample_in_reset(); }, 1 * kMs, "sample domain back after the stop");
}

// A lost rgmii_rxc resets the Ethernet receive side alone while a quick test
// runs. The test runs on to the same result as on a clean memory, and the
// host's read whose preamble starts at the first receive edge after the
// reset is answered.
void ethernet_reset_case(Bench& bench, Monitor& monitor) {
    const std::string name = "Ethernet receive reset in mid-test";
    bench.say("case: %s", name.c_str());
    quiet(bench, monitor, 4 * kMs);
    const uint32_t session = bench.client().session();
    const uint8_t epoch = bench.epoch();
    const int core_resets = monitor.core_resets;
    const int rx_resets = monitor.rx_resets;
    monitor.new_window();
    monitor.forced.clear();
    bench.sram().set_fault(SramFault());
    monitor.force(kSramTest + kTestControl, true, kStartQuick);
    bench.run_until([&] { return monitor.window.started; }, 20 * kUs, name + ": start");

    // stop the receive clock 1 us into the test, for 1 us
    bench.run_for(1 * kUs);
    const double stopped = bench.now();
    bench.hold_rx_clock(true);
    bench.run_until([&] { return monitor.rx_resets > rx_resets; }, 2 * kUs, name + ": receive reset asserted");
    monitor.arm_rx_frame(bench.client().read(kSramTest + kTestControl, 1));
    bench.run_until([&] { return bench.now() >= stopped + 1 * kUs; }, 2 * kUs, name + ": 1 us without rgmii_rxc");
    bench.hold_rx_clock(false);
    const double restarted = bench.now();
    bench.run_until([&] { return monitor.rx_frame_sent; }, 30 * kUs, name + ": receive reset released");
    auto reply = bench.await_reply(300 * kUs);
    const auto words = reply ? host::reply_words(*reply) : std::vector<uint32_t>{};
    const uint32_t state = words.size() == 1 ? words[0] & 3 : 0;
    bench.say("%s: receive reset asserted %.2f us after the stop and released %.2f us after the clock returned, "
              "%.2f us after the start",
              name.c_str(), (monitor.rx_asserted - stopped) * 1e-6, (monitor.rx_released - restarted) * 1e-6,
              (monitor.rx_released - monitor.window.start_time) * 1e-6);
    bench.check(monitor.rx_resets == rx_resets + 1 && monitor.rx_asserted > monitor.window.start_time &&
                    monitor.rx_asserted < monitor.window.start_time + double(kQuickCycles) * kCycle,
                name + ": the receive side went into reset while the test ran");
    bench.check(monitor.rx_frame_on_time, name + ": preamble of a READ of SRAM_TEST on the pins at the first "
                                                 "rgmii_rxc edge after the receive reset");
    bench.check(reply && reply->status == 0 && (state == kRunning || state == kPassed),
                name + ": that READ is answered with the test " +
                    (state == kRunning ? "still running" : state == kPassed ? "passed" : "in no valid state"));

    // poll only now, because the testbench's accesses share the bus with the host's
    monitor.polling = true;

    bench.run_until([&] { return monitor.window.ended; }, 200 * kUs, name + ": test ends");
    bench.check(!monitor.window.by_reset && (monitor.window.last_poll & 0x77) == 0x26,
                name + ": the test ran to its end and passed (SRAM_TEST " + hex(monitor.window.last_poll) + ")");
    compare_registers(bench, name, Reference(SramFault(), bench.sram()).run(true));
    uint32_t status = 0;
    const uint32_t identifier = bench.read_one(0x000000, &status);
    bench.check(status == 0 && identifier == 0x53534131 && bench.client().session() == session &&
                    monitor.core_resets == core_resets && bench.epoch() == epoch,
                name + ": no core reset, no fault, the session kept");
}

// A core reset in mid-test leaves the test idle. The read placed in the
// first cycle after the reset goes to the test's slave or to the averaging
// unit.
void core_reset_case(Bench& bench, Monitor& monitor, uint32_t first_address, uint32_t nonce) {
    const std::string name = "core reset in mid-test, read of " + hex(first_address) + " in the first cycle";
    bench.say("case: %s", name.c_str());
    auto* r = bench.top().rootp;
    const int resets = monitor.core_resets;
    monitor.new_window();
    monitor.forced.clear();
    monitor.force(kSramTest + kTestControl, true, kStartQuick);
    bench.run_until([&] { return monitor.window.started; }, 20 * kUs, name + ": start");
    bench.run_for(100 * kCycle);
    monitor.reset_access_armed = true;
    monitor.reset_access_address = first_address;
    monitor.reset_access_done = false;
    r->ssa_top__DOT__u_clocks__DOT__core_pll__DOT__lock_loss = 1;
    bench.run_for(2 * kUs);
    r->ssa_top__DOT__u_clocks__DOT__core_pll__DOT__lock_loss = 0;
    bench.check(monitor.core_resets == resets + 1 && monitor.window.by_reset, name + ": rst_core ended the test");
    bench.run_until([&] { return !monitor.reset_access_armed && monitor.forced.size() >= 2; }, 50 * kUs,
                    name + ": the first-cycle read answered");
    const Forced* first = monitor.forced.empty() ? nullptr : &monitor.forced.back();
    bench.check(first && first->address == first_address && !first->error && first->value == 0 &&
                    first->cycles <= kAtOnce,
                name + text(": answered after %llu cycles, %s, value %s",
                            (unsigned long long)(first ? first->cycles : 0),
                            first && first->error ? "bus error" : "no error", hex(first ? first->value : 0).c_str()));

    // a new session after the shortened PHY reset
    bench.run_until([&] { return bench.top().phy_reset_n != 0; }, 2 * kMs, name + ": PHY out of reset");
    bench.run_for(20 * kUs);
    bench.check(bench.open_session(nonce), name + ": session opened again");
    uint32_t status = 0;
    const auto registers = bench.read(kSramTest, 12, &status);
    bool zero = status == 0 && registers.size() == 12;
    for (uint32_t word : registers) zero &= word == 0;
    bench.check(zero, name + ": SRAM_TEST reads idle and every result register and DISCARDED read zero");
    host_test(bench, monitor, true, SramFault(), name + ": quick test after the reset");
}

void tune(Bench& bench) {
    bench.say("phase: channel 0 (N = 1), then channel 1 (N = 2) half a frame later");
    configure(bench, kChannel0);
    bench.run_for(1300 * kUs);
    configure(bench, kChannel1);
    bench.run_until([&] { return bench.scoreboard().matched(0) >= 1; }, 12 * kMs, "first average of channel 0");
}

void wall_note(Bench& bench, const std::string& what, uint64_t cycles,
               std::chrono::steady_clock::time_point since) {
    const double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - since).count();
    bench.say("%s: %llu cycles, %.3f ms of simulated time at 90 MHz, %.0f s of wall time", what.c_str(),
              (unsigned long long)cycles, double(cycles) / 90e3, wall);
}

}  // namespace

// The fault cases alone are the planted-bug check. They still tune channel
// 0 for one average, which the checks over the whole run need.
void sram_cases(Bench& bench, bool faults_only) {
    Monitor monitor(bench);
    bench.watch([&] { monitor.step(); });
    if (!start(bench)) {
        bench.watch(nullptr);
        return;
    }

    const uint64_t quick_cycles = clean_quick(bench, monitor);
    fault_sweep(bench, monitor);

    tune(bench);
    if (faults_only) {
        bench.watch(nullptr);
        return;
    }
    refused_while_searching(bench);
    probes_during_test(bench, monitor);

    uint32_t discarded = 0;
    aimed_test(bench, monitor, 0, quick_cycles, &discarded);
    aimed_test(bench, monitor, 1, quick_cycles, &discarded);
    averages_again(bench, "after the aimed tests");
    bench.check(discarded >= 2, text("DISCARDED counted %u frames over the aimed tests", discarded));

    sample_side_cases(bench, monitor);
    ethernet_reset_case(bench, monitor);
    bench.say("phase: search after a test");
    search_phase(bench);

    core_reset_case(bench, monitor, kSramTest + kTestControl, 0x51A7C0DE);
    core_reset_case(bench, monitor, kAveragingBase + kControl, 0x52A7C0DE);
    bench.watch(nullptr);
}

void sram_full_cases(Bench& bench) {
    Monitor monitor(bench);
    bench.watch([&] { monitor.step(); });
    if (!start(bench)) {
        bench.watch(nullptr);
        return;
    }
    tune(bench);

    // Time a register read and a refused spectrum read (channel 2 holds
    // nothing), each answered at once.
    uint32_t status = 0;
    double asked = bench.now();
    bench.read_one(0x000000);
    const double plain = bench.now() - asked;
    asked = bench.now();
    bench.read_spectrum(kSpectrumBase + 0x2000, 16, &status);
    const double plain_spectrum = bench.now() - asked;
    bench.check(status == 1, "spectrum read of channel 2 with nothing held ends with a bus error");

    bench.say("case: full test on a clean memory, with host requests while it runs");
    bench.check(bench.write(kAveragingBase + kControl, {1}) == 0, "channel 0 latest average held");
    const uint32_t discarded_before = read_register(bench, kDiscarded, &status);
    const Outcome want = Reference(SramFault(), bench.sram()).run(false);
    monitor.new_window();
    auto wall = std::chrono::steady_clock::now();
    bench.check(bench.write(kSramTest + kTestControl, {kStartFull}) == 0 && monitor.window.started,
                "full test started from the host");

    // review row R1: each request answered at once, the test's slave too
    struct Request {
        std::string name;
        std::function<uint32_t()> send;
        uint32_t status;
        bool spectrum = false;
    };
    std::vector<uint32_t> polled;
    const std::vector<Request> requests = {
        {"SRAM_TEST poll", [&] { uint32_t s = 0; polled.push_back(read_register(bench, kTestControl, &s)); return s; },
         0},
        {"READ_SPECTRUM of 16 bins of channel 2",
         [&] { uint32_t s = 0; bench.read_spectrum(kSpectrumBase + 0x2000, 16, &s); return s; }, 1, true},
        {"max-hold READ_SPECTRUM of 16 bins of channel 0",
         [&] { uint32_t s = 0; bench.read_spectrum(kMaxHoldBase, 16, &s); return s; }, 1, true},
        {"header read of channel 0", [&] { uint32_t s = 0; bench.read(kAveragingBase + kHeldTag, 6, &s); return s; },
         1},
        {"HOLD of channel 1", [&] { return bench.write(kAveragingBase + 16 + kControl, {1}); }, 1},
        {"SEARCH_CONTROL RUN", [&] { return bench.write(kSchedulerBase + kSearchControl, {1}); }, 1},
        {"full start while the test runs", [&] { return bench.write(kSramTest + kTestControl, {kStartFull}); }, 1},
        {"SRAM_TEST poll again",
         [&] { uint32_t s = 0; polled.push_back(read_register(bench, kTestControl, &s)); return s; }, 0},
    };
    for (const Request& q : requests) {
        const size_t before = bench.accesses().size();
        const double sent = bench.now();
        const uint32_t got = q.send();
        const double reply = bench.now() - sent;
        uint64_t longest = 0;
        for (size_t k = before; k < bench.accesses().size(); ++k) longest = std::max(longest, bench.accesses()[k].cycles);
        const double baseline = q.spectrum ? plain_spectrum : plain;
        bench.check(got == q.status && longest <= kAtOnce && reply < baseline + 1 * kUs,
                    text("during the full test, %s: status %u, longest bus access %llu cycles, reply after %.2f us "
                         "(%.2f us before the test)",
                         q.name.c_str(), got, (unsigned long long)longest, reply * 1e-6, baseline * 1e-6));
    }
    bench.check(polled.size() == 2 && (polled[0] & 7) == kRunning && (polled[1] & 7) == kRunning &&
                    ((polled[1] >> 4) & 7) >= ((polled[0] >> 4) & 7),
                "polls during the full test read running, full mode, step " +
                    (polled.size() == 2 ? std::to_string((polled[1] >> 4) & 7) : std::string("?")));
    const uint32_t progress = read_register(bench, kTestProgress, &status);
    bench.say("PROGRESS during the test: %s", hex(progress).c_str());
    const uint32_t search = bench.read_one(kSchedulerBase + kSearchControl, &status);
    bench.check(status == 0 && (search & 1) == 0, "SEARCH_CONTROL bit 0 reads 0 during the test");

    monitor.polling = true;
    bench.run_until([&] { return monitor.window.ended; }, 60 * kMs, "the full test ends");
    const uint64_t cycles = monitor.window.end_high - monitor.window.start_edge;
    wall_note(bench, "full test, clean memory", cycles, wall);
    bench.check(cycles + kEarly >= kFullCycles && cycles <= kFullCycles + kLate,
                text("full test takes %llu cycles as measured, %llu as specified (48.80 ms at 90 MHz)",
                     (unsigned long long)cycles, (unsigned long long)kFullCycles));
    compare_registers(bench, "full test, clean memory", want);
    const FrameCount count = count_frames(monitor);
    const uint32_t discarded = read_register(bench, kDiscarded, &status);
    bench.check(count.unplaced == 0, "no frame arrived at the full test's start or end");
    bench.check(status == 0 && count.dropped > 10 && discarded == discarded_before + uint32_t(count.dropped),
                text("DISCARDED %u counts the %d frames that arrived during the full test", discarded, count.dropped));
    const uint32_t control = bench.read_one(kAveragingBase + kControl, &status);
    bench.check(status == 0 && (control & 1) == 0, "the start ended channel 0's hold");
    averages_again(bench, "after the full test");

    bench.say("case: full test with one bad word");
    wall = std::chrono::steady_clock::now();
    uint64_t bad_cycles = 0;
    Outcome bad;
    host_test(bench, monitor, false, bad_word(), "full test, " + bad_word().name(), &bad, &bad_cycles);
    wall_note(bench, "full test, bad word", bad_cycles, wall);
    bench.check(bad.failed && bad.fail_step == 3 && bad.fail_address == bad_word().address && bad.count == 1 &&
                    bad.data_mask == uint64_t(1) << bad_word().line && bad.address_mask == 0,
                "the bad word is found by the march alone, located at " + hex(bad_word().address) + " bit " +
                    std::to_string(bad_word().line));
    averages_again(bench, "after the full test with the bad word");
    bench.watch(nullptr);
}

}  // namespace ssa::tb::top
