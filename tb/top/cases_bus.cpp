// Top-level bus cases

#include <array>

#include "bench.h"
#include "mdio_phy.h"

namespace ssa::tb::top {

namespace {

using Root = Vssa_top___024root;
using ssa::tb::BufferRecord;

constexpr uint32_t kIdentifier = 0x53534131;
constexpr uint32_t kVersion = 0x00060000;
constexpr uint32_t kEthStatus = 0x000006;
constexpr uint32_t kMacHigh = 0x000008;
constexpr uint32_t kPhyStatus = 0x00000B;
constexpr uint32_t kPhyIdentifier = 0x00000C;
constexpr uint32_t kMdioCommand = 0x00000D;
constexpr uint32_t kMdioResult = 0x00000E;

constexpr int kPhyAddress = 5;
constexpr uint16_t kVendorValue = 0xA5C3;
constexpr uint32_t kPhyResetCycles = 900000;
constexpr uint32_t kPhyWaitCycles = 450000;
constexpr uint32_t kPhyLeft = 9000;
constexpr uint64_t kBusTimeout = 1024;

const ChannelSetup kChannel0{0, 1.2e6, 0, 10, true, 1};
const ChannelSetup kChannel1{1, 4.1e6, 0, 8, true, 1};

// Channel 1 on the strong tone near 2.24 MHz at the largest gain shift, so
// that every frame saturates and HELD_SATURATED is not zero like
// HELD_INDEX_HIGH beside it. The header words 1 to 6 then all differ.
const ChannelSetup kOverloaded{1, 2.3e6 - 61e3, 0, 15, true, 1};

enum Slave { kLocal, kAveraging, kScheduler, kBridge, kReceiverCore, kSlaves };
const char* const kSlaveNames[kSlaves] = {"control block", "averaging unit", "scheduler", "sample bridge",
                                          "receiver core registers"};

Slave slave_of(uint32_t address) {
    if ((address >= 0x000200 && address <= 0x0002FF) || (address >= 0x100000 && address <= 0x10FFFF)) return kAveraging;
    if ((address >= 0x000800 && address <= 0x0008FF) || (address >= 0x001000 && address <= 0x002FFF)) return kScheduler;
    if (address >= 0x004000 && address <= 0x0047FF) return kBridge;
    if (address >= 0x004800 && address <= 0x004FFF) return kReceiverCore;
    return kLocal;
}

uint32_t address_of(uint64_t request) { return uint32_t(request >> 34) & 0xFFFFFF; }
bool active(uint64_t request) { return (request & 3) != 0; }
bool ready_of(uint64_t response) { return (response >> 1) & 1; }

// Expected values and bounds, spoiled on request to show that the checks fail
uint32_t want(uint32_t value) { return planted("bus_expected") ? value ^ 1 : value; }
double bound(double value) { return planted("bus_expected") ? value / 64 : value; }

std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", value);
    return text;
}

std::string us(double ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.2f us", ps * 1e-6);
    return text;
}

// one access as the engine saw it
struct Access {
    uint32_t address = 0;
    bool write = false;
    uint64_t start = 0;     // clk_core edge after which the request is first high
    uint64_t end = 0;       // edge after which it is low again
    bool answered = false;  // ended by a ready, not by the timeout
    bool error = false;
    double time = 0;
    double end_time = 0;
};

// Runs after every time slot: the MDIO PHY, the PHY reset wait, the bus on
// both sides of the stage, a slave held late and the first accesses after
// resets.
class Monitor {
public:
    explicit Monitor(Bench& bench) : bench_(bench) {}

    void step();

    host::MdioPhy phy;
    bool shorten_phy_wait = true;

    // engine side
    std::vector<Access> accesses;
    uint64_t stray_readies = 0;
    uint64_t edges = 0;

    // decoder side: accesses per slave and rises of each select
    std::array<uint64_t, kSlaves> decoded{};
    std::array<uint64_t, kSlaves> selects{};
    void clear_counts() {
        decoded.fill(0);
        selects.fill(0);
    }

    // a slave's ready held from the decoder: the averaging unit's, or the
    // sample bridge's until the next reset of the core halves
    Slave late_slave = kAveraging;
    bool late_armed = false;
    bool late_held = false;
    uint64_t late_held_edge = 0;
    uint64_t late_held_data = 0;
    bool late_released = false;
    bool late_staged_at_release = false;
    bool late_staged_before_release = false;
    uint64_t late_repeats = 0;
    std::function<bool()> late_release_when;
    void hold_ready(Slave slave) {
        late_slave = slave;
        late_armed = true;
        late_held = false;
        late_released = false;
        late_release_when = nullptr;
    }

    // a read of ID forced onto the engine side in the first cycle after rst_core
    bool core_access_armed = false;
    bool core_access_done = false;
    bool core_access_error = false;
    uint32_t core_access_data = 0;
    uint64_t core_access_edges = 0;
    uint64_t staged_at_release = ~0ull;
    uint64_t staged_after_release = 0;

    // a host frame whose preamble is on the pins at the first rgmii_rxc
    // edge after the receive reset
    bool rx_frame_armed = false;
    bool rx_frame_sent = false;
    bool rx_frame_on_time = false;
    host::Bytes rx_frame;

    // action taken once, at the first clk_core edge its condition holds
    std::function<bool()> trigger_when;
    std::function<void()> trigger_action;

    // reset edges
    int core_resets = 0;
    int rx_resets = 0;
    double rx_asserted = -1;
    double rx_released = -1;
    double rx_half_asserted = -1;

private:
    void core_edge();
    void rx_edge();
    void late_step(Root* r);

    Bench& bench_;
    bool core_clock_ = false;
    bool rx_clock_ = false;
    bool rst_core_ = true;
    bool rst_rx_ = true;
    bool rst_rx_half_ = true;
    bool rst_core_half_ = true;
    bool engine_open_ = false;
    bool engine_ready_seen_ = false;
    Access open_;
    uint64_t staged_last_ = 0;
    uint8_t select_last_[kSlaves] = {};
    uint64_t release_edge_ = 0;
    bool core_access_active_ = false;
    bool rx_frame_next_edge_ = false;
    bool rx_frame_late_ = false;
    bool late_pulse_ = false;
    uint64_t staged_previous_ = 0;
    bool phy_wait_said_[2] = {};
};

void Monitor::step() {
    auto* r = bench_.top().rootp;
    const bool core = r->ssa_top__DOT__clk_core;
    if (core != core_clock_) {
        core_clock_ = core;
        if (core) core_edge();
    }
    const bool rx = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__clk_eth_rx;
    if (rx != rx_clock_) {
        rx_clock_ = rx;
        if (rx) rx_edge();
    }

    // asynchronous receive resets
    const bool rst_rx = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_rx;
    if (rst_rx && !rst_rx_) {
        ++rx_resets;
        rx_asserted = bench_.now();
        bench_.say("Ethernet receive reset asserted");
    }
    rst_rx_ = rst_rx;
    const bool rx_half = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_rx_core_half;
    if (rx_half && !rst_rx_half_) {
        rx_half_asserted = bench_.now();
        bench_.say("receive FIFO read side reset");
    }
    rst_rx_half_ = rx_half;
}

void Monitor::core_edge() {
    auto* r = bench_.top().rootp;
    auto& top = bench_.top();
    ++edges;

    // core reset edges
    const bool rst_core = r->ssa_top__DOT__rst_core;
    if (rst_core && !rst_core_) {
        ++core_resets;
        bench_.mark_reset(bench_.now());
        bench_.say("rst_core asserted");
        late_armed = false;
    }
    if (!rst_core && rst_core_) {
        release_edge_ = edges;
        staged_at_release = r->ssa_top__DOT__staged_request;
        bench_.say("rst_core released");
        if (core_access_armed) {
            core_access_armed = false;
            core_access_active_ = true;
            r->ssa_top__DOT__bus_request = 1;
            bench_.say("read of ID placed on the engine side of the stage in the first cycle after rst_core");
        }
    } else if (core_access_active_) {
        if (edges == release_edge_ + 1) staged_after_release = r->ssa_top__DOT__staged_request;
        if (ready_of(r->ssa_top__DOT__bus_response)) {
            core_access_active_ = false;
            core_access_done = true;
            core_access_edges = edges - release_edge_;
            core_access_error = r->ssa_top__DOT__bus_response & 1;
            core_access_data = uint32_t(r->ssa_top__DOT__bus_response >> 2);
            r->ssa_top__DOT__bus_request = 0;
        }
    }
    rst_core_ = rst_core;

    // PHY model, with the pull-up on MDIO
    phy.edge(edges, top.phy_reset_n, top.phy_mdc, top.phy_mdio__en, top.phy_mdio__out);
    top.phy_mdio = phy.line(top.phy_mdio__en, top.phy_mdio__out);

    // Move the PHY reset and the wait after it to their last 100 us. The
    // other groups run the 10 ms reset once, which this group cannot spare.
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
    if (mdio_phase > 1) phy_wait_said_[0] = phy_wait_said_[1] = false;

    // engine side of the stage
    const uint64_t request = r->ssa_top__DOT__bus_request;
    const uint64_t response = r->ssa_top__DOT__bus_response;
    // A forced access is cleared in the slot that shows its ready, so the
    // ready is taken before the request is seen low.
    const bool stray = ready_of(response) && !engine_open_;
    if (ready_of(response) && engine_open_ && !engine_ready_seen_) {
        engine_ready_seen_ = true;
        open_.error = response & 1;
    }
    if (engine_open_ && !active(request)) {
        open_.end = edges;
        open_.end_time = bench_.now();
        open_.answered = engine_ready_seen_;
        accesses.push_back(open_);
        engine_open_ = false;
    }
    if (active(request) && !engine_open_) {
        engine_open_ = true;
        engine_ready_seen_ = false;
        open_ = Access();
        open_.address = address_of(request);
        open_.write = request & 2;
        open_.start = edges;
        open_.time = bench_.now();
    }
    if (stray) {
        ++stray_readies;
        bench_.say("ready on the engine side with no access asserted");
    }

    // decoder side: accesses and select rises
    const uint64_t staged = r->ssa_top__DOT__staged_request;
    if (active(staged) && !active(staged_last_)) ++decoded[slave_of(address_of(staged))];
    staged_previous_ = staged_last_;
    staged_last_ = staged;
    const uint8_t select[kSlaves] = {0, r->ssa_top__DOT__avg_select, r->ssa_top__DOT__sched_select,
                                     r->ssa_top__DOT__bridge_select, r->ssa_top__DOT__rx_core_select};
    for (int s = 1; s < kSlaves; ++s) {
        if (select[s] && !select_last_[s]) ++selects[s];
        select_last_[s] = select[s];
    }

    // a reset of the bridge's domain ends the hold on its ready
    const bool half = r->ssa_top__DOT__rst_core_half;
    if (half && !rst_core_half_ && late_armed && late_slave == kBridge) {
        late_armed = false;
        bench_.say("hold on the bridge's ready ended by the reset of the core halves");
    }
    rst_core_half_ = half;

    late_step(r);

    if (trigger_when && trigger_when()) {
        trigger_when = nullptr;
        trigger_action();
    }
}

// Hold a slave's ready pulse from the decoder, and let it through when the
// case says so, with the data it carried.
void Monitor::late_step(Root* r) {
    auto& response = late_slave == kBridge ? r->ssa_top__DOT__u_receiver__DOT__bridge__DOT__response
                                            : r->ssa_top__DOT__u_avg__DOT__bus_response;
    if (late_pulse_) {
        late_pulse_ = false;
        if (ready_of(response)) response &= ~uint64_t(2);
    }
    if (!late_armed) return;
    if (ready_of(response) && !late_held) {
        late_held = true;
        late_repeats = 0;
        late_held_edge = edges;
        late_held_data = response;
        response &= ~uint64_t(2);
        bench_.say("%s's ready held from the decoder", kSlaveNames[late_slave]);
        if (planted("bus_late_none")) {
            response = late_held_data;
            late_armed = false;
            late_held = false;
        }
        return;
    }
    // The slave answers again while it stays selected, and those readies are
    // held as well.
    if (ready_of(response)) {
        response &= ~uint64_t(2);
        ++late_repeats;
    }
    if (late_held && late_release_when && late_release_when()) {
        late_armed = false;
        late_released = true;
        late_staged_at_release = active(staged_last_);
        late_staged_before_release = active(staged_previous_);
        response = late_held_data | 2;
        late_pulse_ = true;
        bench_.say("%s's held ready let through, %llu cycles late, %llu repeated readies held", kSlaveNames[late_slave],
                   (unsigned long long)(edges - late_held_edge), (unsigned long long)late_repeats);
    }
}

void Monitor::rx_edge() {
    auto* r = bench_.top().rootp;
    if (rx_frame_next_edge_) {
        rx_frame_next_edge_ = false;
        rx_frame_on_time = bench_.top().rgmii_rx_ctl && (bench_.top().rgmii_rxd & 0xF) == 5;
    }
    // The PHY model's next rising half takes the first byte, so the preamble
    // is on the pins at the next rising edge.
    const bool rst_rx = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_rx;
    if (rst_rx_ && !rst_rx) {
        rx_released = bench_.now();
        bench_.say("Ethernet receive reset released");
        if (rx_frame_armed) {
            rx_frame_armed = false;
            rx_frame_next_edge_ = true;
            rx_frame_late_ = planted("bus_frame_late");
            if (!rx_frame_late_) {
                rx_frame_sent = true;
                bench_.send_frame(rx_frame);
                bench_.say("host frame started in the first receive cycle after the reset");
            }
        }
    } else if (rx_frame_late_) {
        rx_frame_late_ = false;
        rx_frame_sent = true;
        bench_.send_frame(rx_frame);
        bench_.say("host frame started one receive cycle late");
    }
}

// accesses of the engine since an index
std::vector<Access> since(const Monitor& monitor, size_t from) {
    return std::vector<Access>(monitor.accesses.begin() + long(std::min(from, monitor.accesses.size())),
                               monitor.accesses.end());
}

const Access* first_to(const std::vector<Access>& list, uint32_t low, uint32_t high) {
    for (const auto& a : list) {
        if (a.address >= low && a.address <= high) return &a;
    }
    return nullptr;
}

int count_to(const std::vector<Access>& list, uint32_t low, uint32_t high) {
    int count = 0;
    for (const auto& a : list) count += a.address >= low && a.address <= high;
    return count;
}

// frames of the PHY model from an index on
std::vector<host::MdioPhy::Frame> frames_since(const Monitor& monitor, size_t from) {
    const auto& all = monitor.phy.frames;
    return std::vector<host::MdioPhy::Frame>(all.begin() + long(std::min(from, all.size())), all.end());
}

uint32_t read_value(Bench& bench, uint32_t address, bool* good) {
    uint32_t status = 0;
    const uint32_t value = bench.read_one(address, &status);
    *good &= status == 0;
    return value;
}

// Poll PHY_STATUS until the scan state reads done.
uint32_t wait_phy_done(Bench& bench, double limit, const std::string& what) {
    uint32_t value = 0;
    bench.run_until(
        [&] {
            bench.run_for(50 * kUs);
            uint32_t status = 0;
            value = bench.read_one(kPhyStatus, &status);
            return status == 0 && ((value >> 8) & 3) == 3;
        },
        limit, what);
    return value;
}

// Check the identifier scan in a list of frames: reads of registers 2 and 3
// at addresses 0, 1, 2 and on in turn, up to and including the last address.
bool scan_in_turn(const std::vector<host::MdioPhy::Frame>& scan, int last, std::string* why) {
    if (scan.size() < size_t(2 * (last + 1))) {
        *why = std::to_string(scan.size()) + " scan frames";
        return false;
    }
    for (size_t k = 0; k < scan.size(); ++k) {
        const auto& f = scan[k];
        if (f.write || f.address != int(k / 2) || f.location != 2 + int(k % 2)) {
            *why = "frame " + std::to_string(k) + " is a " + (f.write ? "write" : "read") + " of register " +
                   std::to_string(f.location) + " at address " + std::to_string(f.address);
            return false;
        }
    }
    return true;
}

// The PHY at address 5 is found, set up and polled, and the host reaches its
// registers with posted MDIO accesses.
void phy_present(Bench& bench, Monitor& monitor) {
    bench.say("case: PHY discovery with the PHY model at address %d", kPhyAddress);
    const int expected = planted("bus_phy_address") ? kPhyAddress + 1 : kPhyAddress;
    const uint32_t phy_status = wait_phy_done(bench, 3 * kMs, "PHY scan and setup done");
    uint32_t status = 0;
    const auto words = bench.read(kPhyStatus, 2, &status);
    const uint32_t identifier = words.size() == 2 ? words[1] : 0;
    bench.say("PHY_STATUS %s PHY_ID %s", hex(phy_status).c_str(), hex(identifier).c_str());
    bench.check(status == 0 && (phy_status & 0x1F) == uint32_t(expected) && ((phy_status >> 8) & 3) == 3 &&
                    !(phy_status & 0x1000),
                "PHY_STATUS shows address " + std::to_string(expected) + ", scan state done, no-PHY flag clear");
    bench.check(identifier == want(monitor.phy.identifier()),
                "PHY_ID reads the model's identifier " + hex(monitor.phy.identifier()));

    // let the link poll run a few frames
    bench.run_for(120 * kUs);
    const auto frames = monitor.phy.frames;
    size_t first_write = frames.size();
    for (size_t k = 0; k < frames.size(); ++k) {
        if (frames[k].write) {
            first_write = k;
            break;
        }
    }
    std::string why;
    const std::vector<host::MdioPhy::Frame> scan(frames.begin(), frames.begin() + long(first_write));
    const bool in_turn = scan_in_turn(scan, expected, &why);
    bench.say("PHY model: %zu frames, %zu of them before the first write", frames.size(), scan.size());
    bench.check(in_turn, "identifier scan reads registers 2 and 3 at addresses 0 to " + std::to_string(expected) +
                             " in turn" + (in_turn ? "" : " (" + why + ")"));

    struct Write {
        int location;
        uint16_t data;
    };
    const Write setup[3] = {{4, 0x0001}, {9, 0x0200}, {0, 0x1340}};
    std::vector<host::MdioPhy::Frame> writes;
    int polls = 0;
    int stray = 0;
    for (size_t k = first_write; k < frames.size(); ++k) {
        const auto& f = frames[k];
        if (f.write) writes.push_back(f);
        else if (f.address == expected && f.location == 1 && writes.size() == 3) ++polls;
        else ++stray;
    }
    bool setup_good = writes.size() == 3;
    for (size_t k = 0; k < writes.size() && k < 3; ++k) {
        setup_good &= writes[k].address == expected && writes[k].location == setup[k].location &&
                      writes[k].data == setup[k].data;
    }
    bench.check(setup_good, "the three setup writes arrive at address " + std::to_string(expected) + " only (" +
                                std::to_string(writes.size()) + " writes)");
    bench.check(polls >= 3 && stray == 0, "the link status poll reads register 1 at address " +
                                              std::to_string(expected) + " and nowhere else (" +
                                              std::to_string(polls) + " polls, " + std::to_string(stray) +
                                              " other frames)");
    bool good = true;
    const uint32_t eth = read_value(bench, kEthStatus, &good);
    bench.check(good && (eth & 0x19) == want(0x19), "ETH_STATUS " + hex(eth) + ": link up, setup done, PHY answered");

    // posted bring-up read of a vendor register while the poll runs
    bench.say("case: posted MDIO read while the link poll runs");
    const uint32_t read_command = uint32_t(expected) << 21 | 0x1Fu << 16;
    const uint32_t refused_command = uint32_t(expected) << 21 | 0x1Du << 16;
    const size_t frames_before = monitor.phy.frames.size();
    const size_t accesses_before = monitor.accesses.size();
    bench.check(bench.write(kMdioCommand, {read_command}) == want(0), "MDIO_COMMAND read of register 0x1F written");
    const auto queued = since(monitor, accesses_before);
    const Access* command = first_to(queued, kMdioCommand, kMdioCommand);
    const auto echo = bench.read(kMdioCommand, 2, &status);
    bench.check(status == 0 && echo.size() == 2 && echo[0] == want(read_command) && (echo[1] & 0x10000),
                "MDIO_COMMAND reads the command back and MDIO_RESULT shows busy");
    bench.check(bench.write(kMdioCommand, {refused_command}) == 1,
                "a second MDIO_COMMAND write while busy ends with a bus error");
    uint32_t result = 0;
    bench.run_until(
        [&] {
            bench.run_for(5 * kUs);
            uint32_t s = 0;
            result = bench.read_one(kMdioResult, &s);
            return s == 0 && !(result & 0x10000);
        },
        200 * kUs, "MDIO_RESULT busy clear");
    bench.check((result & 0xFFFF) == want(kVendorValue) && !(result & 0x10000),
                "MDIO_RESULT returns the model's register value " + hex(kVendorValue) + " (" + hex(result) + ")");

    bench.run_for(80 * kUs);
    const auto after = frames_since(monitor, frames_before);
    const host::MdioPhy::Frame* bring_up = nullptr;
    bool refused_seen = false;
    int polls_after = 0;
    for (const auto& f : after) {
        if (!f.write && f.location == 0x1F && !bring_up) bring_up = &f;
        else if (f.location == 0x1D) refused_seen = true;
        else if (bring_up && !f.write && f.location == 1 && f.address == expected) ++polls_after;
    }
    bench.check(bring_up && bring_up->address == expected && bring_up->answered,
                "the bring-up read reached the PHY at address " + std::to_string(expected));
    bench.check(refused_seen == (want(0) != 0), "the refused command was never sent");
    bench.check(polls_after >= 1, "the link poll goes on after the bring-up read (" + std::to_string(polls_after) +
                                      " polls)");
    if (bring_up && command) {
        int between = 0;
        for (const auto* f = after.data(); f < bring_up; ++f) between += f->cycle > command->end;
        bench.check(between <= int(bound(1)), "the bring-up read ran next after the frame in progress at the write (" +
                                      std::to_string(between) + " frames ended between them)");
        const uint64_t busy_cycles = bring_up->cycle - command->end;
        bench.say("bring-up frame ended %llu cycles after the MDIO_COMMAND write",
                  (unsigned long long)busy_cycles);
        bench.check(busy_cycles <= bound(5120), "the bring-up read ended within two frames of the write (" +
                                             std::to_string(busy_cycles) + " of 5,120 cycles)");
    } else {
        bench.check(false, "the MDIO_COMMAND write and its frame were seen");
    }

    // posted write, then read back through MDIO
    const uint32_t write_command = 1u << 28 | uint32_t(expected) << 21 | 0x1Eu << 16 | 0x5A5A;
    const size_t frames_write = monitor.phy.frames.size();
    bench.check(bench.write(kMdioCommand, {write_command}) == want(0), "MDIO_COMMAND write of 0x5A5A to register 0x1E");
    bench.run_until(
        [&] {
            bench.run_for(5 * kUs);
            uint32_t s = 0;
            return !(bench.read_one(kMdioResult, &s) & 0x10000) && s == 0;
        },
        200 * kUs, "MDIO_RESULT busy clear after the write");
    bool written = false;
    for (const auto& f : frames_since(monitor, frames_write)) {
        written |= f.write && f.address == expected && f.location == 0x1E && f.data == 0x5A5A;
    }
    bench.check(written && monitor.phy.reg(0x1E) == want(0x5A5A), "the PHY model took the bring-up write");
    bench.check(bench.write(kMdioCommand, {uint32_t(expected) << 21 | 0x1Eu << 16}) == want(0),
                "MDIO_COMMAND read of 0x1E");
    bench.run_until(
        [&] {
            bench.run_for(5 * kUs);
            uint32_t s = 0;
            result = bench.read_one(kMdioResult, &s);
            return s == 0 && !(result & 0x10000);
        },
        200 * kUs, "MDIO_RESULT busy clear after the read");
    bench.check((result & 0xFFFF) == want(0x5A5A), "MDIO_RESULT returns the value written (" + hex(result) + ")");
}

// READ_SPECTRUM of a whole trace in blocks of several sizes
std::vector<uint64_t> read_trace(Bench& bench, uint32_t base, bool* good) {
    static const uint16_t sizes[] = {1, 2, 5, 24, 100, 124};
    std::vector<uint64_t> bins;
    uint32_t next = 0;
    for (uint16_t size : sizes) {
        uint32_t status = 0;
        const auto part = bench.read_spectrum(base + next, size, &status);
        *good &= status == 0 && part.size() == size;
        bins.insert(bins.end(), part.begin(), part.end());
        next += size;
    }
    while (next < 4096) {
        uint32_t status = 0;
        const auto part = bench.read_spectrum(base + next, 256, &status);
        *good &= status == 0 && part.size() == 256;
        bins.insert(bins.end(), part.begin(), part.end());
        next += 256;
    }
    return bins;
}

// Write the staged settings of a channel with one request, then RETUNE and
// the same settings with another, and check the tuning number.
void retune_channel(Bench& bench, const ChannelSetup& c) {
    const uint32_t base = kChannelBase + 32 * uint32_t(c.channel);
    const std::string name = "channel " + std::to_string(c.channel);
    const uint32_t offset = model::offset_word(c.frequency);
    const uint32_t mode = mode_word(c);
    bench.set_averages(c.channel, c.averages);
    uint32_t status = bench.write(base + kOffset, {offset, mode, uint32_t(c.averages)});
    uint32_t read_status = 0;
    const auto staged = bench.read(base + kOffset, 7, &read_status);
    const uint8_t before = staged.size() == 7 ? uint8_t(staged[3]) : 0;
    bench.check(status == 0 && read_status == 0 && staged.size() == 7 && staged[0] == want(offset) &&
                    staged[1] == mode && staged[2] == uint32_t(c.averages),
                name + ": three staged settings written in one WRITE and read back with six more words");
    status = bench.write(base + kRetune, {1, offset, mode, uint32_t(c.averages)});
    const auto state = bench.read(base + kState, 4, &read_status);
    const uint8_t after = state.size() == 4 ? uint8_t(state[0]) : 0;
    bench.check(status == 0 && read_status == 0 && state.size() == 4 && after == uint8_t(before + want(1)) &&
                    state[1] == offset && state[2] == mode && state[3] == 0x3FF,
                name + ": a WRITE of RETUNE and three settings raises the tuning number by exactly one (" +
                    std::to_string(before) + " to " + std::to_string(after) + ")");
}

// Every slave through the stage with multi-word requests.
std::vector<uint32_t> bus_accesses(Bench& bench, Monitor& monitor) {
    bench.say("case: multi-word requests to every slave through the bus stage");
    monitor.clear_counts();
    const size_t accesses_before = monitor.accesses.size();
    uint32_t status = 0;

    // control block
    const auto global = bench.read(0x000000, 4, &status);
    bench.check(status == 0 && global.size() == 4 && global[0] == kIdentifier && global[1] == want(kVersion) &&
                    (global[2] & 0xF) == 0xF && global[3] == bench.epoch(),
                "READ of 4 global registers: ID, VERSION " + hex(kVersion) + ", STATUS, EPOCH");
    const auto stopped = bench.read(0x000000, 8, &status);
    bool zeros = stopped.size() == 8;
    for (size_t k = 4; k < stopped.size(); ++k) zeros &= stopped[k] == 0;
    bench.check(status == 1 && stopped.size() == 8 && stopped[0] == want(kIdentifier) && stopped[1] == kVersion &&
                    zeros,
                "READ of 8 words from ID stops at the unmapped word 4 with status 1 and zeros from there");
    const auto settings = bench.read(kMacHigh, 7, &status);
    bench.check(status == 0 && settings.size() == 7 && settings[0] == want(0x0200) && settings[1] == 0x5E535341 &&
                    settings[2] == 0xC0A80A02,
                "READ of 7 words from MAC_HIGH to MDIO_RESULT");
    bench.check(bench.write(kMacHigh, {0x0200, 0x5E535341, 0xC0A80A02}) == want(0),
                "WRITE of MAC_HIGH, MAC_LOW and IP_ADDRESS in one request");
    const auto again = bench.read(kMacHigh, 3, &status);
    bench.check(status == 0 && again == std::vector<uint32_t>({want(0x0200), 0x5E535341, 0xC0A80A02}),
                "the engine's addresses read back unchanged");

    // channel registers and retunes
    retune_channel(bench, kChannel0);
    retune_channel(bench, kChannel1);
    const uint32_t state1 = kChannelBase + 32 + kState;
    const uint8_t tuning1 = uint8_t(bench.read_one(state1, &status));
    const uint32_t retune_status = bench.write(kChannelBase + 32 + kRetune, {1});
    const uint8_t tuning1_after = uint8_t(bench.read_one(state1, &status));
    bench.run_until([&] { return bench.scoreboard().tuning(1) == tuning1_after; }, 200 * kUs,
                    "channel 1 retune reaching the channel");
    bench.check(retune_status == 0 && tuning1_after == uint8_t(tuning1 + want(1)) &&
                    bench.scoreboard().tuning(1) == tuning1_after,
                "channel 1: a single RETUNE word raises the tuning number by one again (" + std::to_string(tuning1) +
                    " to " + std::to_string(tuning1_after) + "), and the channel runs that tuning");

    // retune channel 1 for the held header case, which runs after this one
    const ChannelSetup overloaded = planted("bus_header_alike") ? kChannel1 : kOverloaded;
    configure(bench, overloaded);
    for (int c = 2; c < 8; ++c) {
        const uint32_t base = kChannelBase + 32 * uint32_t(c);
        const uint32_t words[3] = {0x01000000u * uint32_t(c), uint32_t(c % 7) | 0x90u, uint32_t(c * 3)};
        status = bench.write(base + kOffset, {words[0], words[1], words[2]});
        uint32_t read_status = 0;
        const auto back = bench.read(base + kOffset, 7, &read_status);
        bench.check(status == 0 && read_status == 0 && back.size() == 7 && back[0] == want(words[0]) &&
                        back[1] == words[1] && back[2] == words[2] && (back[3] & 0xFF) == 0,
                    "channel " + std::to_string(c) + ": staged settings without a retune, untuned");
    }

    // scheduler registers, candidate list and spur list
    // CANDIDATE_INDEX, CANDIDATE_OFFSET and CANDIDATE_MODE have no stated reset value
    const uint32_t resets[17] = {0, 0, 0, 3, 528, 32, 4, 410, 3685, 1, 16, 0, 0, 0, 0, 0, 0};
    const auto scheduler = bench.read(kSchedulerBase, 17, &status);
    int wrong = scheduler.size() == 17 ? 0 : 1;
    for (size_t k = 0; k < scheduler.size() && k < 17; ++k) wrong += (k < 12 || k > 14) && scheduler[k] != resets[k];
    bench.check(status == 0 && wrong == int(want(0)),
                "READ of all 17 scheduler registers gives the stated reset values");
    const std::vector<uint32_t> next = {2, 600, 16, 3, 500, 3500, 0, 4};
    const uint32_t written = bench.write(kSchedulerBase + kRepeats, next);
    const auto next_back = bench.read(kSchedulerBase + kRepeats, 8, &status);
    bench.check(written == want(0) && status == 0 && next_back == next, "WRITE of REPEATS to AVERAGES read back");

    constexpr int kEntries = 32;
    auto entry_offset = [](int k) { return 0x00C00000u + uint32_t(k) * 0x00012345u; };
    auto entry_mode = [](int k) { return uint32_t(k % 7) | uint32_t(k % 16) << 4; };
    int commits = 0;
    for (int k = 0; k < kEntries; ++k) {
        commits += bench.write(kSchedulerBase + kCandidateIndex, {uint32_t(k), entry_offset(k), entry_mode(k), 1}) == 0;
    }
    commits += bench.write(kSchedulerBase + kCandidateCount, {kEntries}) == 0;
    bench.check(commits == int(want(kEntries + 1)), "32 candidates committed with WRITEs of four staging words");
    const auto list = bench.read(kCandidateList, 4 * kEntries, &status);
    int differ = list.size() == 4 * kEntries ? 0 : 1;
    for (int k = 0; k < kEntries && list.size() == 4 * kEntries; ++k) {
        const uint32_t want[4] = {entry_offset(k), entry_mode(k), 0, 0};
        differ += !std::equal(want, want + 4, list.begin() + 4 * k);
    }
    bench.check(status == 0 && differ == int(want(0)),
                "READ of 128 list words: offset, mode, unvisited and free for every entry");
    const auto part = bench.read(kCandidateList + 4 * 7 + 1, 3, &status);
    bench.check(status == 0 && part == std::vector<uint32_t>({want(entry_mode(7)), 0, 0}),
                "READ of 3 list words from entry 7");
    const auto empty = bench.read(kCandidateList + 4 * kEntries, 256, &status);
    bench.check(status == 0 && empty.size() == 256 && std::all_of(empty.begin(), empty.end(), [](uint32_t w) {
                    return w == want(0);
                }),
                "READ of 256 words of entries never committed gives zeros");
    const uint32_t spur_count = bench.read_one(kSchedulerBase + kSpurCount, &status);
    const auto spurs = bench.read(kSpurList, 256, &status);
    const auto spurs_end = bench.read(kSpurList + 0xF00, 255, &status);
    bench.check(spur_count == want(0) && spurs.size() == 256 && spurs_end.size() == 255 && status == 0 &&
                    std::all_of(spurs.begin(), spurs.end(), [](uint32_t w) { return w == 0; }) &&
                    std::all_of(spurs_end.begin(), spurs_end.end(), [](uint32_t w) { return w == 0; }),
                "SPUR_COUNT 0 and READs of 256 and 255 spur list words give zeros");

    // sample-domain receiver registers through the bridge
    const auto receiver = bench.read(kReceiverBase, 9, &status);
    bool good = status == 0 && receiver.size() == 9;
    const uint32_t locks = read_value(bench, kReceiverBase + 1, &good);
    const uint32_t alignment = read_value(bench, kReceiverBase + kAlignment, &good);
    bench.check(good && (receiver[0] & 0xF) == want(0xB) && receiver[1] == locks && receiver[3] == alignment,
                "READ of 9 receiver registers through the bridge: locked and tracking, LOCKS and ALIGNMENT as read "
                "one by one");
    bench.check(bench.write(kReceiverBase + kCapture, {1}) == want(0), "raw capture started");
    bench.run_for(25 * kUs);
    const uint32_t capture = bench.read_one(kReceiverBase + kCapture, &status);
    bench.check(status == 0 && (capture & 3) == 2 && ((capture >> 16) & 0x7FF) == want(1024), "raw capture done");
    std::vector<uint32_t> captured;
    static const uint16_t capture_sizes[] = {1, 255, 256, 256, 256};
    for (uint16_t size : capture_sizes) {
        const auto words = bench.read(kReceiverBase + kCaptureData + uint32_t(captured.size()), size, &status);
        if (status != 0 || words.size() != size) break;
        captured.insert(captured.end(), words.begin(), words.end());
    }
    if (planted("bus_expected") && captured.size() > 100) captured[100] ^= 1;
    bool found = false;
    const auto& history = bench.front().history();
    for (size_t start = 0; captured.size() == 1024 && start + 1024 <= history.size() && !found; ++start) {
        if (history[start].word != captured[0]) continue;
        found = true;
        for (size_t k = 1; k < 1024 && found; ++k) found = history[start + k].word == captured[k];
    }
    bench.check(found, "1,024 captured words read in READs of 1, 255 and 256 words are 1,024 words sent in a row");

    // receiver core registers
    const auto core = bench.read(kReceiverBase + kClock, 3, &status);
    bench.check(status == 0 && core.size() == 3 && (core[0] & 3) == 2 && ((core[1] >> 16) & 0xFF) == bench.epoch() &&
                    !(core[1] & 0x20) && core[2] == want(0),
                "READ of CLOCK, SEQUENCER and FAULTS: clock good, epoch " + std::to_string(bench.epoch()) +
                    ", core halves out of reset, no fault");

    // averaging unit: a held buffer against the model
    wait_completions(bench, 0, 1, 12 * kMs, "channel 0 first average");
    const uint32_t base = kAveragingBase;
    const uint32_t hold_status = bench.write(base + kControl, {1, 0});
    auto header = bench.read(base + kControl, 8, &status);
    bench.check(hold_status == want(1) && header.size() == 8 && (header[0] & 1),
                "WRITE of 1 to CONTROL and 0 to the read-only HELD_TAG holds the latest average and ends with "
                "status 1");
    const uint32_t held_status = status;
    bench.check(held_status == want(0), "READ of the 8 header words of the held buffer");
    if (header.size() == 8) {
        const uint8_t tuning = uint8_t(header[kHeldTag]);
        const uint64_t first = uint64_t(header[kHeldIndexLow]) | uint64_t(header[kHeldIndexHigh] & 0xFFFF) << 32;
        const auto* expected = bench.scoreboard().find(0, tuning, first + (planted("bus_held_index") ? 1 : 0));
        bench.check(expected != nullptr, "held average is one the model completed (tuning " + std::to_string(tuning) +
                                             ", index " + std::to_string(first) + ")");
        if (expected) {
            const auto& h = expected->average.header;
            const uint32_t tag = uint32_t(tuning) | uint32_t(h.first.epoch) << 8 |
                                 uint32_t(kChannel0.decimation) << 16 | uint32_t(kChannel0.gain) << 20 |
                                 uint32_t(kChannel0.overlap) << 24 | 1u << 28 | uint32_t(h.overloaded) << 29;
            bench.check(header[kHeldTag] == want(tag) &&
                            header[kHeldOffset] == model::offset_word(kChannel0.frequency) &&
                            (header[kHeldFrames] & 0x7FF) == uint32_t(h.frames) &&
                            ((header[kHeldFrames] >> 16) & 0x7FF) == uint32_t(kChannel0.averages) &&
                            header[kHeldSaturated] == uint32_t(h.saturated_frames) &&
                            (header[kCounts] & 0xFFFF) == uint32_t(bench.scoreboard().completed(0)),
                        "held header as the model: HELD_TAG, HELD_OFFSET, HELD_FRAMES, HELD_SATURATED, COUNTS");
            bool trace_good = true;
            auto sums = read_trace(bench, kSpectrumBase, &trace_good);
            if (planted("bus_held_bin") && sums.size() > 77) sums[77] ^= 1;
            int sums_differ = 0;
            for (size_t b = 0; b < sums.size() && b < expected->average.sums.size(); ++b) {
                sums_differ += sums[b] != expected->average.sums[b];
            }
            bench.check(trace_good && sums.size() == 4096 && sums_differ == 0,
                        "4096 held bins in READ_SPECTRUMs of 1 to 256 bins equal the model (" +
                            std::to_string(sums_differ) + " differ)");
            auto peaks = read_trace(bench, kMaxHoldBase, &trace_good);
            if (planted("bus_held_bin") && peaks.size() > 3000) peaks[3000] ^= 1ull << 35;
            int peaks_differ = 0;
            for (size_t b = 0; b < peaks.size() && b < expected->average.max_hold.size(); ++b) {
                peaks_differ += peaks[b] != expected->average.max_hold[b];
            }
            bench.check(trace_good && peaks.size() == 4096 && peaks_differ == 0,
                        "4096 held max-hold bins in READ_SPECTRUMs of 1 to 256 bins equal the model (" +
                            std::to_string(peaks_differ) + " differ)");
        }
    }
    bench.check(bench.write(base + kControl, {2}) == want(0), "release of the held buffer");
    bench.read_spectrum(kSpectrumBase, 3, &status);
    bench.check(status == want(1), "READ_SPECTRUM after the release ends with a bus error");

    // one select per access, and no access near the timeout
    const auto list_accesses = since(monitor, accesses_before);
    std::array<uint64_t, kSlaves> engine{};
    uint64_t longest = 0;
    int timed_out = 0;
    for (const auto& a : list_accesses) {
        ++engine[slave_of(a.address)];
        longest = std::max(longest, a.end - a.start);
        timed_out += !a.answered;
    }
    bool one_each = true;
    std::string counts;
    for (int s = 1; s < kSlaves; ++s) {
        one_each &= engine[s] > 0 && monitor.decoded[s] == engine[s] && monitor.selects[s] == engine[s];
        counts += std::string(s > 1 ? ", " : "") + kSlaveNames[s] + " " + std::to_string(engine[s]) + "/" +
                  std::to_string(monitor.decoded[s]) + "/" + std::to_string(monitor.selects[s]);
    }
    bench.say("accesses at the engine, at the decoder and selects: %s", counts.c_str());
    bench.check(one_each, "every slave was selected exactly once per access (" +
                              std::to_string(list_accesses.size()) + " accesses)");
    bench.check(timed_out == 0 && longest <= bound(518),
                "no access timed out, the longest took " + std::to_string(longest) + " cycles at the engine");
    return captured;
}

// HELD_TAG to HELD_SATURATED of a buffer as the model gives them, index 0 unused
std::array<uint32_t, 7> model_header(const model::Average& average, const ChannelSetup& c) {
    const auto& h = average.header;
    std::array<uint32_t, 7> words{};
    words[kHeldTag] = uint32_t(h.first.tuning) | uint32_t(h.first.epoch) << 8 | uint32_t(c.decimation) << 16 |
                      uint32_t(c.gain) << 20 | uint32_t(c.overlap) << 24 | 1u << 28 | uint32_t(h.overloaded) << 29;
    words[kHeldOffset] = model::offset_word(c.frequency);
    words[kHeldFrames] = uint32_t(h.frames) | uint32_t(c.averages) << 16;
    words[kHeldIndexLow] = uint32_t(h.first.first_index);
    words[kHeldIndexHigh] = uint32_t(h.first.first_index >> 32) & 0xFFFF;
    words[kHeldSaturated] = uint32_t(h.saturated_frames);
    return words;
}

// the newest average of a channel that the RTL completed, or none
const BufferRecord* newest_done(Bench& bench, int channel) {
    const auto& records = bench.scoreboard().buffer_records();
    for (auto k = records.rbegin(); k != records.rend(); ++k) {
        if (k->channel == channel && k->done) return &*k;
    }
    return nullptr;
}

// Compare header words read from the RTL with the model's, and name each
// word that holds the model's value of another header word instead.
int header_differences(const std::vector<uint32_t>& read, const std::vector<uint32_t>& order,
                       const std::array<uint32_t, 7>& expected, std::string* detail) {
    int differ = read.size() == order.size() ? 0 : 1;
    for (size_t k = 0; k < read.size() && k < order.size(); ++k) {
        const uint32_t word = order[k];
        if (read[k] == want(expected[word])) continue;
        ++differ;
        *detail += " word " + std::to_string(word) + " reads " + hex(read[k]) + " for " + hex(expected[word]);
        for (uint32_t other = kHeldTag; other <= kHeldSaturated; ++other) {
            if (other != word && read[k] == expected[other]) *detail += " (word " + std::to_string(other) + ")";
        }
    }
    return differ;
}

// Words 1 to 6 of a held header, each unlike its neighbours, in one READ of
// six words and then in six READs of one word from word 6 down. A header read
// that is answered for the address of the access before it returns the word
// on the other side.
void held_header_words(Bench& bench, Monitor& monitor) {
    bench.say("case: header words 1 to 6 of a held average read back to back");
    const ChannelSetup& c = planted("bus_header_alike") ? kChannel1 : kOverloaded;
    const uint32_t base = kAveragingBase + 16 * uint32_t(c.channel);
    const std::string name = "held header words";

    // Hold just after a completion, so that the held average is the one recorded.
    const BufferRecord* newest = newest_done(bench, c.channel);
    const double last = newest ? newest->time : 0;
    bench.run_until(
        [&] {
            newest = newest_done(bench, c.channel);
            return newest && newest->time > last && newest->tuning == bench.scoreboard().tuning(c.channel);
        },
        12 * kMs, name + ": an average of channel 1 at its new tuning");
    const uint8_t tuning = newest ? newest->tuning : 0;
    const uint64_t first = newest ? newest->first_index : 0;
    bench.check(bench.write(base + kControl, {1}) == want(0),
                name + ": channel 1 average of tuning " + std::to_string(tuning) + " from index " +
                    std::to_string(first) + " held");
    const auto* expected = bench.scoreboard().find(c.channel, tuning, first);
    bench.check(expected != nullptr, name + ": the model completed that average");
    if (!expected) return;

    // the model's words, all different
    const auto words = model_header(expected->average, c);
    int alike = 0;
    std::string listed;
    for (uint32_t word = kHeldTag; word <= kHeldSaturated; ++word) {
        listed += (word > kHeldTag ? " " : "") + hex(words[word]);
        for (uint32_t other = word + 1; other <= kHeldSaturated; ++other) alike += words[word] == words[other];
    }
    bench.say("%s: model words 1 to 6: %s", name.c_str(), listed.c_str());
    bench.check(alike == 0, name + ": the six words of the model's header all differ (" + std::to_string(alike) +
                                " pairs alike)");

    // words 1 to 6 in one READ
    const size_t before = monitor.accesses.size();
    uint32_t status = 0;
    const auto together = bench.read(base + kHeldTag, 6, &status);
    const auto list = since(monitor, before);
    bool in_order = list.size() == 6;
    std::string gaps;
    for (size_t k = 0; k < list.size() && in_order; ++k) {
        in_order = list[k].address == base + kHeldTag + k && !list[k].write && list[k].answered && !list[k].error;
        if (k > 0) gaps += (k > 1 ? ", " : "") + std::to_string(list[k].start - list[k - 1].end);
    }
    bench.say("%s: cycles between the six accesses of the READ: %s", name.c_str(), gaps.c_str());
    bench.check(status == 0 && in_order,
                name + ": the READ of six words ran as six accesses to words 1 to 6 in turn, each answered");
    std::string detail;
    const int differ = header_differences(together, {1, 2, 3, 4, 5, 6}, words, &detail);
    bench.check(differ == 0, name + ": words 1 to 6 read in one READ equal the model (" + std::to_string(differ) +
                                 " differ)" + detail);

    // words 6 down to 1 in READs of one word
    std::vector<uint32_t> single;
    int failed_reads = 0;
    for (uint32_t word = kHeldSaturated; word >= kHeldTag; --word) {
        single.push_back(bench.read_one(base + word, &status));
        failed_reads += status != 0;
    }
    detail.clear();
    const int single_differ = header_differences(single, {6, 5, 4, 3, 2, 1}, words, &detail);
    bench.check(failed_reads == 0 && single_differ == 0,
                name + ": words 6 down to 1 read one by one equal the model (" + std::to_string(single_differ) +
                    " differ)" + detail);

    bench.check(bench.write(base + kControl, {2}) == want(0), name + ": release of the held buffer");
}

// Read the averaging unit's CONTROL to COUNTS and check CONTROL and COUNTS.
bool averaging_header_good(Bench& bench, uint32_t* status) {
    const auto header = bench.read(kAveragingBase + kControl, 8, status);
    return *status == 0 && header.size() == 8 && !(header[0] & 1) &&
           (header[kCounts] & 0xFFFF) == want(uint32_t(bench.scoreboard().completed(0))) &&
           (header[kCounts] >> 16) == uint32_t(bench.scoreboard().voided(0));
}

// A READ of the averaging unit's header that times out, because the unit's
// ready is held past the engine's 1,024 cycles.
void timed_out_read(Bench& bench, Monitor& monitor, const std::string& name) {
    const size_t before = monitor.accesses.size();
    uint32_t status = 0;
    const auto words = bench.read(kAveragingBase + kControl, 8, &status);
    const auto list = since(monitor, before);
    const Access* access = first_to(list, kAveragingBase, kAveragingBase + 0xFF);
    bench.check(status == 1 && words.size() == 8 &&
                    std::all_of(words.begin(), words.end(), [](uint32_t w) { return w == 0; }),
                name + ": the host gets status 1 and zeros for the timed-out READ");
    bench.check(access && !access->answered && access->end - access->start >= kBusTimeout &&
                    access->end - access->start <= kBusTimeout + 4 && count_to(list, 0, 0xFFFFFF) == 1,
                name + ": the engine dropped the access after " +
                    std::to_string(access ? access->end - access->start : 0) + " cycles and made no other");
    bench.check(monitor.late_held, name + ": the unit answered and its ready was held");
}

// The averaging unit answers after the engine's timeout, around the cycle in
// which the decoder sees the request fall and later.
void late_slave(Bench& bench, Monitor& monitor) {
    uint32_t status = 0;
    const auto receiver = bench.read(kReceiverBase, 4, &status);

    // one cycle before the decoder sees the fall
    bench.say("case: late ready one cycle before the decoder sees the request fall");
    std::string name = "late ready before the fall";
    monitor.hold_ready(kAveraging);
    uint64_t drop = 0;
    monitor.late_release_when = [&] {
        if (!monitor.accesses.empty() && !monitor.accesses.back().answered &&
            monitor.accesses.back().address == kAveragingBase) {
            drop = monitor.accesses.back().end;
        }
        return drop != 0 && monitor.edges == drop;
    };
    uint64_t strays = monitor.stray_readies;
    timed_out_read(bench, monitor, name);
    bench.check(monitor.late_released && monitor.late_staged_at_release,
                name + ": the ready came while the decoder still saw the request");
    bench.check(monitor.stray_readies == strays + 1, name + ": the decoder passed it on and the engine ignored it");
    bench.check(averaging_header_good(bench, &status), name + ": the next READ of the unit gets its own answer");

    // in the cycle in which the decoder sees the fall
    bench.say("case: late ready in the cycle in which the decoder sees the request fall");
    name = "late ready in the cycle of the fall";
    monitor.hold_ready(kAveraging);
    drop = 0;
    monitor.late_release_when = [&] {
        if (!monitor.accesses.empty() && !monitor.accesses.back().answered &&
            monitor.accesses.back().address == kAveragingBase) {
            drop = monitor.accesses.back().end;
        }
        return drop != 0 && monitor.edges == drop + 1;
    };
    strays = monitor.stray_readies;
    timed_out_read(bench, monitor, name);
    bench.check(monitor.late_released && !monitor.late_staged_at_release && monitor.late_staged_before_release,
                name + ": the ready came in the first cycle without the request at the decoder");
    bench.check(monitor.stray_readies == strays + want(0), name + ": the decoder absorbed it");
    bench.check(averaging_header_good(bench, &status), name + ": the next READ of the unit gets its own answer");

    // later, with accesses waiting
    bench.say("case: late ready long after the timeout, with later accesses waiting");
    name = "late ready after the fall";
    monitor.hold_ready(kAveraging);
    monitor.late_release_when = nullptr;
    strays = monitor.stray_readies;
    timed_out_read(bench, monitor, name);
    bench.run_for(10 * kUs);

    const size_t before = monitor.accesses.size();
    const uint64_t selects = monitor.selects[kAveraging];
    const auto refused = bench.read(kAveragingBase + kHeldTag, 4, &status);
    const auto list = since(monitor, before);
    const Access* access = first_to(list, kAveragingBase, kAveragingBase + 0xFF);
    bench.check(status == 1 && access && access->answered && access->error && access->end - access->start <= 4 &&
                    monitor.selects[kAveraging] == selects,
                name + ": a READ of the remembered unit ends with a bus error after " +
                    std::to_string(access ? access->end - access->start : 0) + " cycles, the unit not selected");
    const uint32_t held_status = status;
    bench.read_spectrum(kMaxHoldBase, 2, &status);
    bench.check(held_status == 1 && status == 1 && monitor.selects[kAveraging] == selects,
                name + ": so does a READ_SPECTRUM of its window");

    bool good = true;
    const uint32_t identifier = read_value(bench, 0x000000, &good);
    const uint32_t repeats = read_value(bench, kSchedulerBase + kRepeats, &good);
    const auto clock = bench.read(kReceiverBase + kClock, 3, &status);
    bench.check(good && status == 0 && identifier == want(kIdentifier) && repeats == 2 && clock.size() == 3 &&
                    (clock[0] & 2),
                name + ": the control block, the scheduler and the receiver core registers answer meanwhile");

    // the ready comes while a bridge access waits for the sample domain
    monitor.late_release_when = [&] { return bench.top().rootp->ssa_top__DOT__bridge_select != 0; };
    const auto bridge = bench.read(kReceiverBase, 4, &status);
    bench.check(monitor.late_released, name + ": the held ready came while a bridge access was selected");
    bench.check(status == 0 && bridge == receiver && monitor.stray_readies == strays + want(0),
                name + ": that bridge READ gets its own data, the late ready was absorbed");
    bench.check(averaging_header_good(bench, &status), name + ": the unit answers again with the right CONTROL and "
                                                           "COUNTS");
    monitor.late_armed = false;
    monitor.late_release_when = nullptr;
}

// rgmii_rxc stops while the engine executes a long READ with another request
// queued behind it.
void lost_receive_clock(Bench& bench, Monitor& monitor, const std::vector<uint32_t>& captured) {
    bench.say("case: rgmii_rxc lost while the engine executes a READ of 256 captured words");
    const uint32_t session = bench.client().session();
    const uint8_t epoch = bench.epoch();
    const int core_resets = monitor.core_resets;
    const int rx_resets = monitor.rx_resets;
    const size_t events = bench.average_events().size();

    host::Client& client = bench.client();
    const host::Bytes long_read = client.read(kReceiverBase + kCaptureData, 256);
    const host::RequestHeader long_header = client.last_header();
    const host::Bytes queued = client.read(0x000000, 4);
    const host::RequestHeader queued_header = client.last_header();
    client.raw(long_header, {});
    const size_t before = monitor.accesses.size();
    bench.send_frame(long_read);
    bench.send_frame(queued);

    // stop once a quarter of the words are read
    bench.run_until(
        [&] {
            const uint32_t first = kReceiverBase + kCaptureData;
            return count_to(since(monitor, before), first, first + 255) >= 64;
        },
        200 * kUs, "the long READ executing");
    bench.hold_rx_clock(true);
    const double stopped = bench.now();
    bench.say("receive clock stopped after 64 of the 256 words");

    // the frame being read runs to its end and is answered
    auto reply = bench.await_reply(100 * kUs);
    const auto words = reply ? host::reply_words(*reply) : std::vector<uint32_t>{};
    const auto during = since(monitor, before);
    double last_word = 0;
    for (const auto& a : during) {
        if (a.address >= kReceiverBase + kCaptureData && a.address < kReceiverBase + kCaptureData + 256) {
            last_word = a.end_time;
        }
    }
    bench.check(monitor.rx_resets == rx_resets + 1 && monitor.rx_asserted - stopped < bound(1 * kUs),
                "receive reset " + us(monitor.rx_asserted - stopped) + " after the stop");
    bench.check(reply && reply->header.sequence == long_header.sequence && reply->status == 0 && words.size() == 256 &&
                    captured.size() >= 256 && std::equal(words.begin(), words.end(), captured.begin()),
                "the READ being executed ran to its end and was answered with the 256 captured words");
    bench.run_for(20 * kUs - (bench.now() - stopped));
    bench.check(count_to(during, kReceiverBase + kCaptureData, kReceiverBase + kCaptureData + 255) == int(want(256)) &&
                    monitor.rx_half_asserted > stopped && monitor.rx_half_asserted > last_word,
                "FIFO read side reset " + us(monitor.rx_half_asserted - last_word) + " after the READ's last word");

    // the queued request and its retry before the release are lost
    const size_t retry_from = monitor.accesses.size();
    bench.send_frame(client.raw(queued_header, {}));
    monitor.rx_frame = client.raw(long_header, {});
    monitor.rx_frame_armed = true;
    monitor.rx_frame_sent = false;
    bench.hold_rx_clock(false);
    const double restarted = bench.now();
    bench.say("receive clock restarted after %s with the queued request's retry on the wire",
              us(restarted - stopped).c_str());
    bench.run_until([&] { return monitor.rx_frame_sent; }, 50 * kUs, "receive reset released");
    bench.say("receive reset released %s after the restart", us(monitor.rx_released - restarted).c_str());
    bench.check(count_to(since(monitor, before), 0x000000, 0x000003) == int(want(0)),
                "the queued request and its retry before the release were never executed");

    // the first frame after the release: a repeat, answered from the cache
    auto cached = bench.await_reply(100 * kUs);
    bench.check(monitor.rx_frame_on_time, "preamble of the repeat on the pins at the first rgmii_rxc edge after the "
                                          "receive reset");
    bench.check(cached && reply && cached->header.sequence == long_header.sequence &&
                    cached->payload == reply->payload &&
                    count_to(since(monitor, retry_from), kReceiverBase + kCaptureData,
                             kReceiverBase + kCaptureData + 255) == int(want(0)),
                "the repeated READ is answered from the cache, without a bus access");

    // the lost request now runs once
    auto answer = bench.transact(client.raw(queued_header, {}), 100 * kUs, 3);
    const auto id = answer ? host::reply_words(*answer) : std::vector<uint32_t>{};
    bench.check(answer && answer->status == 0 && id.size() == 4 && id[0] == want(kIdentifier) && id[1] == kVersion &&
                    count_to(since(monitor, retry_from), 0x000000, 0x000003) == 4,
                "the lost request sent again is executed once and answered");

    // stop again in the cycle in which the engine takes the first byte of a frame
    bench.say("case: rgmii_rxc lost as the engine starts to read a READ frame");
    const uint32_t first_list = kCandidateList + 4 * 3;
    const host::Bytes short_read = client.read(first_list, 12);
    const host::RequestHeader short_header = client.last_header();
    const size_t short_from = monitor.accesses.size();
    double short_stop = -1;
    monitor.trigger_when = [&] {
        return bench.top().rootp->ssa_top__DOT__u_eth__DOT__fabric__DOT__rx_fifo__DOT__take != 0;
    };
    monitor.trigger_action = [&] {
        bench.hold_rx_clock(true);
        short_stop = bench.now();
        bench.say("receive clock stopped as the engine takes the frame's first byte");
    };
    bench.send_frame(short_read);
    auto short_reply = bench.await_reply(100 * kUs);
    const auto list = short_reply ? host::reply_words(*short_reply) : std::vector<uint32_t>{};
    bench.check(short_stop > 0 && monitor.rx_resets == rx_resets + int(want(2)) && monitor.rx_asserted > short_stop,
                "receive reset after the stop at the frame's first byte");
    double short_last = bench.now();
    for (const auto& a : since(monitor, short_from)) {
        if (a.address >= first_list && a.address < first_list + 12) short_last = a.end_time;
    }
    bench.check(short_reply && short_reply->status == 0 && list.size() == want(12) &&
                    count_to(since(monitor, short_from), first_list, first_list + 11) == 12 &&
                    monitor.rx_half_asserted > short_last,
                "the READ the engine had started to read ran to its end and was answered before the FIFO read side "
                "was reset");
    bench.run_for(10 * kUs);
    bench.hold_rx_clock(false);
    bench.run_until([&] { return !bench.top().rootp->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_rx; }, 50 * kUs,
                    "receive reset released");
    auto again_reply = bench.transact(client.raw(short_header, {}), 100 * kUs, 3);
    bench.check(again_reply && short_reply && again_reply->payload == short_reply->payload &&
                    count_to(since(monitor, short_from), first_list, first_list + 11) == int(want(12)),
                "its repeat after the release gets the cached reply");

    int voids = 0;
    for (size_t k = events; k < bench.average_events().size(); ++k) voids += !bench.average_events()[k].done;
    bench.check(monitor.core_resets == core_resets && bench.epoch() == epoch && client.session() == session &&
                    voids == int(want(0)),
                "no core reset, no fault, session kept, no average voided");
}

// The sample bridge fails and is remembered, RESYNC still reaches the
// receiver core registers, and the sample reset clears the mark, so an access
// through the stage reaches the bridge in the first cycle after the core
// halves are released.
void resync_first_access(Bench& bench, Monitor& monitor) {
    bench.say("case: RESYNC while the sample bridge is remembered, a bridge access in the first cycle after it");
    const std::string name = "RESYNC after a bridge timeout";
    const uint8_t epoch = bench.epoch();
    uint32_t status = 0;
    const uint32_t faults = bench.read_one(kReceiverBase + kFaults, &status);

    monitor.hold_ready(kBridge);
    const size_t before = monitor.accesses.size();
    bench.read_one(kReceiverBase + kReceiverStatus, &status);
    const auto list = since(monitor, before);
    const Access* timed = first_to(list, kReceiverBase, kReceiverBase + 0x7FF);
    bench.check(status == 1 && monitor.late_held && timed && !timed->answered,
                name + ": the bridge answered, its ready was held and the host's READ timed out after " +
                    std::to_string(timed ? timed->end - timed->start : 0) + " cycles");
    const uint64_t selects = monitor.selects[kBridge];
    bench.read_one(kReceiverBase + kAlignment, &status);
    bench.check(status == 1 && monitor.selects[kBridge] == selects,
                name + ": the next bridge READ ends with a bus error, the bridge not selected");

    bench.arm_first_cycle_access(kReceiverBase + kReceiverStatus);
    bench.check(bench.write(kReceiverBase + kResync, {1}) == want(0),
                name + ": RESYNC taken by the receiver core registers");
    bench.run_until([&] { return bench.first_cycle_access_done(); }, 100 * kUs, name + ": recovery from the resync");
    bench.check(!monitor.late_armed && monitor.late_released == (want(0) != 0),
                name + ": the held ready was never let through");
    bench.check(bench.first_cycle_access_on_time(),
                name + ": an access through the stage is taken by the bridge in the first cycle after the resync");
    bench.check(!bench.first_cycle_access_error(), name + ": that access completes without error");
    const uint32_t after = bench.read_one(kReceiverBase + kFaults, &status);
    bench.check(bench.epoch() == uint8_t(epoch + 1) && status == 0 && after == want(faults + 0x10000),
                name + ": epoch raised by one and the resync counted in FAULTS");
    bench.run_until([&] { return bench.sample_locked(); }, 1 * kMs, name + ": receiver lock after the resync");
    bench.run_for(2 * kUs);
    const uint32_t receiver = bench.read_one(kReceiverBase + kReceiverStatus, &status);
    bench.check(status == 0 && (receiver & 0xF) == want(0xB),
                name + ": the receiver's STATUS read through the bridge shows it locked and tracking again");
}

// A board reset with no PHY on the line, and a read of ID through the stage
// in the first cycle after rst_core.
void board_reset_without_phy(Bench& bench, Monitor& monitor) {
    bench.say("case: board reset with no PHY answering on MDIO");
    monitor.phy.remove();
    const int resets = monitor.core_resets;

    // leave the averaging unit remembered, which only the core reset clears
    monitor.hold_ready(kAveraging);
    uint32_t status = 0;
    bench.read_one(kAveragingBase + kCounts, &status);
    const uint32_t timed_status = status;
    bench.read_one(kAveragingBase + kCounts, &status);
    bench.check(timed_status == 1 && status == 1 && monitor.late_held,
                "averaging unit timed out and remembered before the reset");

    bench.send_frame(bench.client().read(kCandidateList, 256));
    bool asserted = false;
    // reset with the READ in the stage, so that a stage kept through the reset would show
    bench.run_until(
        [&] {
            const uint64_t staged = bench.top().rootp->ssa_top__DOT__staged_request;
            if ((staged & 1) && address_of(staged) >= kCandidateList) {
                asserted = true;
                bench.board_reset(2 * kUs);
                bench.say("board reset while the host's READ is in the bus stage");
            }
            return asserted;
        },
        200 * kUs, "the host's READ in the bus stage");
    monitor.core_access_armed = true;
    monitor.core_access_done = false;
    bench.arm_first_cycle_access(kReceiverBase + kReceiverStatus);

    bench.run_until([&] { return monitor.core_access_done; }, 50 * kUs, "rst_core released");
    const size_t frames_before = monitor.phy.frames.size();
    const uint64_t staged = monitor.staged_after_release;
    bench.check(monitor.core_resets == resets + int(want(1)), "rst_core asserted once");
    bench.check(!active(monitor.staged_at_release), "the stage carries no request out of the reset");
    bench.check(active(staged) && !(staged & 2) && address_of(staged) == want(0),
                "the read of ID reaches the decoder one cycle after it was raised");
    bench.check(monitor.core_access_done && !monitor.core_access_error && monitor.core_access_data == want(kIdentifier),
                "that read completes normally with ID, " + std::to_string(monitor.core_access_edges) +
                    " edges after the release");
    bench.run_until([&] { return bench.first_cycle_access_done(); }, 300 * kUs, "sample domain released");
    bench.check(bench.first_cycle_access_on_time(),
                "access through the stage taken by the bridge in the first cycle after the sample reset");
    bench.check(bench.first_cycle_access_error() == (want(0) != 0), "that access completes without error");

    // a new session once the receive side is open
    bench.run_until([&] { return bench.top().phy_reset_n != 0; }, 2 * kMs, "PHY reset released");
    bench.run_for(10 * kUs);
    bench.check(bench.open_session(0x2B05C0DE) == (want(0) == 0), "a new session opened after the reset");
    const auto waiting = bench.read(kPhyStatus, 2, &status);
    bench.check(status == 0 && waiting.size() == 2 && ((waiting[0] >> 8) & 3) == 0 && waiting[1] == want(0),
                "PHY_STATUS shows the wait after the PHY reset, PHY_ID zero (" +
                    hex(waiting.empty() ? 0 : waiting[0]) + ")");
    std::vector<uint32_t> scanning;
    bench.run_until(
        [&] {
            bench.run_for(20 * kUs);
            scanning = bench.read(kPhyStatus, 2, &status);
            return status != 0 || scanning.size() != 2 || ((scanning[0] >> 8) & 3) != 0;
        },
        500 * kUs, "PHY scan started");
    bench.check(status == 0 && scanning.size() == 2 && ((scanning[0] >> 8) & 3) == 1 && !(scanning[0] & 0x1000) &&
                    scanning[1] == want(0),
                "PHY_STATUS then shows the scan running, PHY_ID zero before the scan ends (" +
                    hex(scanning.empty() ? 0 : scanning[0]) + ")");

    const auto header = bench.read(kAveragingBase + kControl, 8, &status);
    bench.check(status == 0 && header.size() == 8 && header[0] == 0 && header[kCounts] == want(0),
                "the core reset cleared the mark: the averaging unit answers, nothing held or counted");

    // the scan of all 32 addresses finds nothing
    const uint32_t phy_status = wait_phy_done(bench, 4 * kMs, "PHY scan done with no PHY");
    const uint32_t identifier = bench.read_one(kPhyIdentifier, &status);
    bench.say("PHY_STATUS %s PHY_ID %s", hex(phy_status).c_str(), hex(identifier).c_str());
    bench.check((phy_status & 0x1000) && ((phy_status >> 8) & 3) == want(3),
                "PHY_STATUS shows no PHY and the scan done");
    bench.check(status == 0 && identifier == want(0), "PHY_ID reads zero");
    const size_t frames_scan = monitor.phy.frames.size();
    bench.run_for(150 * kUs);
    const auto scan = frames_since(monitor, frames_before);
    std::string why;
    const bool in_turn = scan_in_turn(scan, 31, &why);
    bench.check(in_turn && scan.size() == want(64), "64 identifier reads at addresses 0 to 31 in turn" +
                                                  (in_turn ? std::string() : " (" + why + ")"));
    int spaced = 0;
    for (size_t k = 1; k < scan.size(); ++k) spaced += scan[k].cycle - scan[k - 1].cycle == 2560;
    const double scan_time = scan.size() > 1 ? double(scan.back().cycle - scan.front().cycle) * 1e6 / 90.0 : 0;
    bench.check(scan.size() > 1 && spaced == int(scan.size()) - int(want(1)),
                "the scan frames follow each other every 2,560 cycles (" + us(scan_time) +
                    " from the first frame's end to the last)");
    int writes = 0;
    for (const auto& f : scan) writes += f.write;
    bench.check(writes == int(want(0)), "setup skipped, no MDIO write");
    bench.check(monitor.phy.frames.size() == frames_scan + want(0),
                "no frame in the 150 us after the scan, nothing polled");
    const uint32_t eth = bench.read_one(kEthStatus, &status);
    bench.check(status == 0 && (eth & 0x10) == want(0), "ETH_STATUS " + hex(eth) + ": PHY not answered");
}

}  // namespace

void bus_cases(Bench& bench) {
    Monitor monitor(bench);
    monitor.phy.place(kPhyAddress);
    monitor.phy.set_default(0x1F, kVendorValue);
    bench.watch([&] { monitor.step(); });
    if (!start(bench)) {
        bench.watch(nullptr);
        return;
    }

    phy_present(bench, monitor);
    const auto captured = bus_accesses(bench, monitor);
    held_header_words(bench, monitor);
    late_slave(bench, monitor);
    lost_receive_clock(bench, monitor, captured);
    resync_first_access(bench, monitor);
    board_reset_without_phy(bench, monitor);

    bench.check(monitor.phy.faults.size() == want(0), "PHY model: " + std::to_string(monitor.phy.frames.size()) +
                                                " MDIO frames, no timing or line fault");
    for (const auto& fault : monitor.phy.faults) bench.say("MDIO: %s", fault.c_str());
    bench.watch(nullptr);
}

}  // namespace ssa::tb::top
