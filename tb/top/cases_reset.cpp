// Top-level reset cases

#include "bench.h"

namespace ssa::tb::top {

namespace {

using ssa::tb::ExpectedAverage;

constexpr uint32_t kIdentifier = 0x53534131;
constexpr uint32_t kStatus = 0x000002;
constexpr uint32_t kEpoch = 0x000003;
constexpr uint32_t kReceiverControl = 0x011;
constexpr uint32_t kPhyResetCycles = 900000;
constexpr uint32_t kPhyResetLeft = 9000;

const ChannelSetup kChannel0{0, 1.2e6, 0, 10, true, 1};
const ChannelSetup kChannel1{1, 4.1e6, 0, 8, true, 1};

// Reset edges, first-cycle accesses and the ports that must refuse a
// transfer while the logic behind them is in reset. Called after every time
// slot, so it sees each clock edge with the values that follow it.
class Monitor {
public:
    explicit Monitor(Bench& bench) : bench_(bench) {}

    void step();

    // counts of transfers taken by a port in reset
    uint64_t rx_write_in_reset = 0;
    uint64_t rx_read_in_reset = 0;
    uint64_t tx_write_in_reset = 0;
    uint64_t tx_read_in_reset = 0;
    uint64_t mailbox_in_reset = 0;
    uint64_t drained_in_reset = 0;

    // reset edges
    int core_resets = 0;
    int eth_tx_resets = 0;
    int rx_resets = 0;
    int half_resets = 0;
    int fault_pulses = 0;
    double core_asserted = -1;
    double eth_tx_released = -1;
    double rx_asserted = -1;
    double rx_released = -1;
    int sample_releases = 0;
    double sample_released = -1;
    double half_released = -1;

    // receiver retrain pulses and the slot tick of the cycle each fell in
    int retrain_pulses = 0;
    bool retrain_in_tick = false;
    double retrain_time = -1;

    // register read placed in the first clk_core cycle after rst_core, of ID
    // unless a case names another address
    bool core_access_armed = false;
    uint32_t core_access_address = 0;
    bool core_access_done = false;
    uint64_t core_access_edges = 0;
    uint32_t core_access_data = 0;
    bool core_access_error = false;

    // host frame whose first symbol is on the pins at the first rgmii_rxc
    // edge after the receive reset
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
    void arm_core_access(uint32_t address = 0) {
        core_access_armed = true;
        core_access_done = false;
        core_access_address = address;
    }

    // Cut the PHY reset after the next core reset to its last 100 us. The
    // full 10 ms wait is run once at the start.
    bool shorten_phy_reset = false;

    // action taken once, in the first time slot its condition holds
    std::function<bool()> trigger_when;
    std::function<void()> trigger_action;

private:
    void core_edge();
    void rx_edge();
    void tx_edge();

    Bench& bench_;
    bool core_clock_ = false;
    bool rx_clock_ = false;
    bool tx_clock_ = false;
    bool rst_core_ = true;
    bool rst_eth_tx_ = true;
    bool rst_rx_ = true;
    bool rst_half_ = true;
    bool rst_sample_ = true;
    bool retrain_ = false;
    bool core_access_active_ = false;
    bool rx_frame_next_edge_ = false;
    bool rx_frame_late_ = false;
    uint64_t core_edges_ = 0;
    uint64_t release_edge_ = 0;
};

void Monitor::step() {
    auto* r = bench_.top().rootp;

    // asynchronous assertions, synchronous releases
    const bool rst_core = r->ssa_top__DOT__rst_core;
    if (rst_core && !rst_core_) {
        ++core_resets;
        core_asserted = bench_.now();
        bench_.mark_reset(bench_.now());
        bench_.say("rst_core asserted");
    }
    const bool rst_eth_tx = r->ssa_top__DOT__rst_eth_tx;
    if (rst_eth_tx != rst_eth_tx_) {
        if (rst_eth_tx) ++eth_tx_resets;
        else eth_tx_released = bench_.now();
        bench_.say("rst_eth_tx %s", rst_eth_tx ? "asserted" : "released");
    }
    rst_eth_tx_ = rst_eth_tx;
    const bool rst_sample = r->ssa_top__DOT__rst_sample;
    if (rst_sample_ && !rst_sample) {
        ++sample_releases;
        sample_released = bench_.now();
    }
    rst_sample_ = rst_sample;
    const bool retrain = r->ssa_top__DOT__u_receiver__DOT__receiver__DOT__retrain;
    if (retrain && !retrain_) {
        ++retrain_pulses;
        retrain_in_tick = r->ssa_top__DOT__u_receiver__DOT__receiver__DOT__tick;
        retrain_time = bench_.now();
    }
    retrain_ = retrain;
    const bool rst_rx = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_rx;
    if (rst_rx && !rst_rx_) {
        ++rx_resets;
        rx_asserted = bench_.now();
        bench_.say("Ethernet receive reset asserted");
    }

    const bool core = r->ssa_top__DOT__clk_core;
    if (core != core_clock_) {
        core_clock_ = core;
        if (core) core_edge();
    }
    rst_core_ = rst_core;
    const bool rx = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__clk_eth_rx;
    if (rx != rx_clock_) {
        rx_clock_ = rx;
        if (rx) rx_edge();
    }
    rst_rx_ = rst_rx;
    const bool tx = r->ssa_top__DOT__clk_eth_tx;
    if (tx != tx_clock_) {
        tx_clock_ = tx;
        if (tx) tx_edge();
    }

    if (trigger_when && trigger_when()) {
        trigger_when = nullptr;
        trigger_action();
    }
}

void Monitor::core_edge() {
    auto* r = bench_.top().rootp;
    ++core_edges_;
    if (r->ssa_top__DOT__fault) ++fault_pulses;

    // place the read in the cycle after the release edge
    const bool rst_core = r->ssa_top__DOT__rst_core;
    if (rst_core_ && !rst_core) {
        release_edge_ = core_edges_;
        bench_.say("rst_core released");
        if (core_access_armed && !planted("reset_poke_late")) {
            core_access_armed = false;
            core_access_active_ = true;
            r->ssa_top__DOT__bus_request = uint64_t(core_access_address) << 34 | 1;
            bench_.say("register read of 0x%06x placed on the bus in the first cycle after rst_core",
                       core_access_address);
        }
    } else if (core_access_armed && !rst_core && core_edges_ == release_edge_ + 1) {
        core_access_armed = false;
        core_access_active_ = true;
        r->ssa_top__DOT__bus_request = uint64_t(core_access_address) << 34 | 1;
        bench_.say("register read of 0x%06x placed on the bus one cycle late", core_access_address);
    } else if (core_access_active_ && (r->ssa_top__DOT__bus_response & 2)) {
        core_access_active_ = false;
        core_access_done = true;
        core_access_edges = core_edges_ - release_edge_;
        core_access_error = r->ssa_top__DOT__bus_response & 1;
        core_access_data = uint32_t(r->ssa_top__DOT__bus_response >> 2);
        r->ssa_top__DOT__bus_request = 0;
    }

    if (shorten_phy_reset && !rst_core && r->ssa_top__DOT__u_eth__DOT__fabric__DOT__mdio__DOT__phase == 0) {
        shorten_phy_reset = false;
        r->ssa_top__DOT__u_eth__DOT__fabric__DOT__mdio__DOT__timer = kPhyResetCycles - kPhyResetLeft;
        bench_.say("PHY reset wait preloaded to its last %u cycles", kPhyResetLeft);
    }

    // transmit FIFO write side and receive FIFO read side
    const bool tx_half = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_tx_core_half;
    const bool rst_tx = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_tx;
    if (r->ssa_top__DOT__u_eth__DOT__fabric__DOT__tx_fifo__DOT__accept && (tx_half || rst_tx)) ++tx_write_in_reset;
    const bool rx_half = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_rx_core_half;
    if (r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rx_fifo__DOT__take) {
        if (rx_half) ++rx_read_in_reset;
        else if (r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_rx) ++drained_in_reset;
    }

    // retune mailboxes
    const bool half = r->ssa_top__DOT__rst_core_half;
    if (half && (r->ssa_top__DOT__mailbox_ready & r->ssa_top__DOT__mailbox_send)) ++mailbox_in_reset;
    if (half && !rst_half_) ++half_resets;
    if (!half && rst_half_) half_released = bench_.now();
    rst_half_ = half;
}

void Monitor::rx_edge() {
    auto* r = bench_.top().rootp;
    const bool rst_rx = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_rx;
    if (r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rx_fifo__DOT__accept &&
        (rst_rx || r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_rx_core_half))
        ++rx_write_in_reset;

    if (rx_frame_next_edge_) {
        rx_frame_next_edge_ = false;
        rx_frame_on_time = bench_.top().rgmii_rx_ctl && (bench_.top().rgmii_rxd & 0xF) == 5;
    }

    // The next rising half of the PHY model takes the first byte, so the
    // preamble is on the pins at the next rising edge.
    if (rst_rx_ && !rst_rx) {
        rx_released = bench_.now();
        bench_.say("Ethernet receive reset released");
        if (rx_frame_armed) {
            rx_frame_armed = false;
            rx_frame_next_edge_ = true;
            rx_frame_late_ = planted("reset_frame_late");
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

void Monitor::tx_edge() {
    auto* r = bench_.top().rootp;
    if (r->ssa_top__DOT__u_eth__DOT__fabric__DOT__tx_fifo__DOT__take &&
        r->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_tx)
        ++tx_read_in_reset;
}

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

// The host's long request: 256 words of the candidate list, which keeps the
// engine on the bus for several microseconds.
constexpr uint32_t kLongRead = kCandidateList;

bool long_read_on_bus(Bench& bench) {
    const uint64_t request = bench.top().rootp->ssa_top__DOT__bus_request;
    const uint32_t address = uint32_t(request >> 34) & 0xFFFFFF;
    return (request & 1) && address >= kLongRead && address < kLongRead + 256;
}

void tune(Bench& bench) {
    configure(bench, kChannel0);
    configure(bench, kChannel1);
}

// Wait for one more matched average on each channel.
bool averages_again(Bench& bench, const std::string& when) {
    const int start0 = bench.scoreboard().matched(0);
    const int start1 = bench.scoreboard().matched(1);
    bool good = bench.run_until(
        [&] { return bench.scoreboard().matched(0) > start0 && bench.scoreboard().matched(1) > start1; }, 12 * kMs,
        "an average of each channel equal to the model " + when);
    if (good) bench.check(true, "averages flow again and match the model " + when);
    return good;
}

uint32_t read_word(Bench& bench, uint32_t address, bool* good) {
    uint32_t status = 0;
    const uint32_t value = bench.read_one(address, &status);
    *good &= status == 0;
    return value;
}

// A reset of one Ethernet domain alone: the engine, the sample domain and
// the session keep running, and no average is lost.
void expect_rest_running(Bench& bench, const Monitor& monitor, const std::string& name, int core_resets,
                         int faults, uint8_t epoch, uint32_t session) {
    bench.check(monitor.core_resets == core_resets, name + ": rst_core never asserted");
    bench.check(monitor.fault_pulses == faults && bench.epoch() == epoch,
                name + ": no fault, epoch stays " + std::to_string(epoch));
    uint32_t status = 0;
    const uint32_t identifier = bench.read_one(0x000000, &status);
    bench.check(status == 0 && identifier == kIdentifier && bench.client().session() == session,
                name + ": session kept, a request of it is answered");
}

// Recovery after any reset of the core: the link comes back after the PHY
// reset, the first frame after the receive reset opens a session, and the
// channels are retuned by hand.
void recover_core(Bench& bench, Monitor& monitor, const std::string& name, uint32_t old_session,
                  const host::RequestHeader& old_request, uint32_t nonce) {
    bench.run_until([&] { return monitor.core_access_done; }, 50 * kUs, name + ": rst_core released");
    // An access to the decoder's own registers takes one cycle for its read
    // mux, so ID comes back 5 edges after the release.
    bench.check(monitor.core_access_done && monitor.core_access_edges == 5,
                name + ": register read placed in the first cycle after rst_core is taken at once (answered " +
                    std::to_string(monitor.core_access_edges) + " edges after the release)");
    bench.check(monitor.core_access_done && !monitor.core_access_error && monitor.core_access_data == kIdentifier,
                name + ": that read returns ID without error");

    bench.run_until([&] { return bench.first_cycle_access_done(); }, 200 * kUs, name + ": sample domain released");
    bench.check(bench.first_cycle_access_on_time(),
                name + ": register access taken by the bridge in the first cycle after the sample reset");
    bench.check(!bench.first_cycle_access_error(), name + ": that access completes without error");

    bench.run_until([&] { return monitor.rx_frame_sent; }, 20 * kMs, name + ": Ethernet receive reset released");
    bench.say("%s: receive side released %.3f ms after rst_core", name.c_str(),
              (monitor.rx_released - monitor.core_asserted) * 1e-9);
    auto reply = bench.await_reply(300 * kUs);
    bench.check(monitor.rx_frame_on_time, name + ": preamble of an OPEN on the pins at the first rgmii_rxc edge after "
                                                 "the receive reset");
    bench.check(reply.has_value(), name + ": that OPEN is answered");
    if (!reply) reply = bench.transact(bench.client().last(), 300 * kUs, 3);
    const bool open = reply && bench.client().accept_open(*reply, nonce);
    bench.check(open && bench.client().session() != old_session,
                name + ": a new session is opened (identifier " + hex(bench.client().session()) + ")");

    // the request of the old session is dropped
    const uint32_t next = bench.client().next_sequence();
    auto answer = bench.transact(bench.client().raw(old_request, {}), 100 * kUs, 1);
    bench.check(!answer, name + ": a request of the session before the reset gets no reply");
    host::RequestHeader resume;
    resume.session = bench.client().session();
    resume.sequence = next;
    resume.opcode = host::kRead;
    resume.count = 2;
    resume.address = kStatus;
    auto words = bench.transact(bench.client().raw(resume, {}));
    const auto status = words ? host::reply_words(*words) : std::vector<uint32_t>{};
    uint32_t faults = 0;
    bool good = words && words->status == 0 && status.size() == 2;
    faults = read_word(bench, kReceiverBase + kFaults, &good);
    const uint32_t counts = read_word(bench, kAveragingBase + kCounts, &good);
    const uint32_t state = read_word(bench, kChannelBase + kState, &good);
    if (status.size() == 2) {
        bench.say("%s: STATUS 0x%x EPOCH %u FAULTS 0x%08x COUNTS 0x%08x channel 0 STATE 0x%x", name.c_str(),
                  status[0], status[1], faults, counts, state);
    }
    bench.check(good && status.size() == 2 && (status[0] & 0xF) == 0xF && status[1] == 0 && faults == 0 &&
                    counts == 0 && (state & 0xFF) == 0,
                name + ": everything cleared (STATUS up, EPOCH 0, FAULTS 0, COUNTS 0, channel 0 untuned)");

    tune(bench);
    averages_again(bench, "after " + name);
}

// Reset the core and the sample domain from outside, with a long read of
// the host on the bus.
void core_reset_case(Bench& bench, Monitor& monitor, const std::string& name,
                     const std::function<void()>& assert_reset, const std::function<void()>& release_reset,
                     double hold, uint32_t nonce) {
    bench.say("case: %s in mid-traffic", name.c_str());
    const uint32_t old_session = bench.client().session();
    const int resets = monitor.core_resets;

    bench.send_frame(bench.client().read(kLongRead, 256));
    const host::RequestHeader in_flight = bench.client().last_header();
    bool asserted = false;
    monitor.trigger_when = [&] { return long_read_on_bus(bench); };
    monitor.trigger_action = [&] {
        asserted = true;
        bench.say("%s while the host's read is on the register bus", name.c_str());
        assert_reset();
    };
    bench.run_until([&] { return asserted; }, 200 * kUs, name + ": host read reaching the bus");
    monitor.trigger_when = nullptr;
    monitor.arm_core_access();
    monitor.arm_rx_frame(bench.client().open(nonce, 1));
    monitor.shorten_phy_reset = true;
    bench.arm_first_cycle_access(kReceiverBase + kReceiverStatus);

    bench.run_for(hold / 2);
    bench.check(monitor.core_resets == resets + 1, name + ": rst_core asserted");
    bench.check(bench.sample_in_reset() && bench.core_half_in_reset(), name + ": sample domain in reset");
    bench.check(bench.top().phy_reset_n == 0 && (bench.top().led & 0xE) == 0,
                name + ": PHY held in reset, LEDs other than PLL lock dark");
    bench.run_for(hold / 2);
    release_reset();
    recover_core(bench, monitor, name, old_session, in_flight, nonce);
}

// Stop the PHY receive clock while a request is on the wire.
void receive_clock_case(Bench& bench, Monitor& monitor) {
    bench.say("case: rgmii_rxc stopped for 20 us in mid-traffic");
    const uint32_t session = bench.client().session();
    const uint8_t epoch = bench.epoch();
    const int faults = monitor.fault_pulses;
    const int resets = monitor.core_resets;
    const int rx_resets = monitor.rx_resets;
    const size_t events = bench.average_events().size();

    bench.send_frame(bench.client().read(0x000000, 4));
    bench.run_for(0.3 * kUs);
    bench.hold_rx_clock(true);
    const double stopped = bench.now();
    bench.say("receive clock stopped with the request on the wire");
    bench.run_until([&] { return monitor.rx_resets > rx_resets; }, 5 * kUs, "receive reset after the clock stops");
    bench.check(monitor.rx_resets == rx_resets + 1 && monitor.rx_asserted - stopped < 1 * kUs,
                "receive clock watchdog resets the receive side " + us(monitor.rx_asserted - stopped) +
                    " after the stop");
    bench.run_for(20 * kUs - (bench.now() - stopped));
    bench.check(bench.top().rootp->ssa_top__DOT__u_eth__DOT__fabric__DOT__rst_rx_core_half,
                "receive FIFO read side in reset while the clock is stopped");

    // the retry goes out in the first receive cycle after the reset
    monitor.arm_rx_frame(bench.client().last());
    bench.hold_rx_clock(false);
    bench.say("receive clock restarted");
    bench.run_until([&] { return monitor.rx_frame_sent; }, 50 * kUs, "receive reset released");
    bench.say("receive reset released %s after the restart", us(monitor.rx_released - stopped - 20 * kUs).c_str());
    auto reply = bench.await_reply(300 * kUs);
    const auto words = reply ? host::reply_words(*reply) : std::vector<uint32_t>{};
    bench.check(monitor.rx_frame_on_time, "preamble of the retry on the pins at the first rgmii_rxc edge after the "
                                          "receive reset");
    bench.check(reply && reply->status == 0 && words.size() == 4 && words[0] == kIdentifier,
                "that retry is executed and answered");

    expect_rest_running(bench, monitor, "receive clock stop", resets, faults, epoch, session);
    int voids = 0;
    for (size_t k = events; k < bench.average_events().size(); ++k) voids += !bench.average_events()[k].done;
    bench.check(voids == 0, "receive clock stop: no average voided");
    uint32_t status = 0;
    const uint32_t eth = bench.read_one(0x000006, &status);
    bench.check(status == 0 && (eth & 0x4), "ETH_STATUS shows the receive clock present again");
    averages_again(bench, "after the receive clock stop");
}

// Lose the transmit PLL's lock for 60 us from the start of the host's long
// read, which takes about 50 us, so that its reply falls into the reset.
void transmit_lock_case(Bench& bench, Monitor& monitor) {
    const std::string name = "transmit PLL lock loss";
    bench.say("case: %s in mid-traffic", name.c_str());
    auto* r = bench.top().rootp;
    const uint32_t session = bench.client().session();
    const uint8_t epoch = bench.epoch();
    const int faults = monitor.fault_pulses;
    const int resets = monitor.core_resets;
    const int tx_resets = monitor.eth_tx_resets;
    const int matched0 = bench.scoreboard().matched(0);
    const size_t events = bench.average_events().size();

    bench.send_frame(bench.client().read(kLongRead, 256));
    const host::RequestHeader in_flight = bench.client().last_header();
    bool asserted = false;
    monitor.trigger_when = [&] { return long_read_on_bus(bench); };
    monitor.trigger_action = [&] {
        asserted = true;
        r->ssa_top__DOT__u_clocks__DOT__eth_pll__DOT__lock_loss = 1;
        bench.say("transmit PLL loses lock while the host's read is on the register bus");
    };
    bench.run_until([&] { return asserted; }, 200 * kUs, name + ": host read reaching the bus");
    monitor.trigger_when = nullptr;
    const double lost = bench.now();

    // in case the engine goes down with it
    monitor.arm_core_access();
    monitor.arm_rx_frame(bench.client().open(0x5A17C0DE, 1));
    monitor.shorten_phy_reset = true;
    bench.arm_first_cycle_access(kReceiverBase + kReceiverStatus);

    bench.run_for(60 * kUs);
    r->ssa_top__DOT__u_clocks__DOT__eth_pll__DOT__lock_loss = 0;
    bench.check(monitor.eth_tx_resets == tx_resets + 1, name + ": rst_eth_tx asserted");
    bench.check(monitor.core_resets == resets && !bench.sample_in_reset(),
                name + ": rst_core and the sample reset stay low" +
                    (monitor.core_resets == resets ? std::string()
                                                   : " (rst_core asserted " + us(monitor.core_asserted - lost) +
                                                         " after the lock loss)"));
    bench.run_until([&] { return !r->ssa_top__DOT__rst_eth_tx; }, 10 * kUs, name + ": lock again");
    bench.say("%s: transmit reset lasted %s", name.c_str(), us(monitor.eth_tx_released - lost).c_str());

    if (monitor.core_resets == resets) {
        // the reply was dropped, the retry gets the cached one
        monitor.core_access_armed = false;
        monitor.rx_frame_armed = false;
        monitor.shorten_phy_reset = false;
        const double retry = bench.now();
        auto reply = bench.transact(bench.client().raw(in_flight, {}), 300 * kUs, 3);
        int read_again = 0;
        for (const auto& a : bench.accesses()) {
            read_again += a.time > retry && a.address >= kLongRead && a.address < kLongRead + 256;
        }
        bench.check(reply && reply->status == 0 && reply->header.count == 256 && read_again == 0,
                    name + ": the host's read is answered on retry from the cache, without a second execution");
        expect_rest_running(bench, monitor, name, resets, faults, epoch, session);
        int voids = 0;
        for (size_t k = events; k < bench.average_events().size(); ++k) voids += !bench.average_events()[k].done;
        bench.check(voids == 0, name + ": no average voided");
        averages_again(bench, "after the " + name);
        bench.check(bench.scoreboard().matched(0) > matched0, name + ": channel 0 averages continue");
        return;
    }

    bench.say("%s: the whole engine was reset, recovery as after a board reset", name.c_str());
    recover_core(bench, monitor, name, session, in_flight, 0x5A17C0DE);
}

// Stop the front-end clock, or corrupt four words so that the receiver
// loses lock, while the host's read executes.
void sample_case(Bench& bench, Monitor& monitor, bool clock_stop) {
    const std::string name = clock_stop ? "front-end clock stop" : "receiver lock loss";
    bench.say("case: %s in mid-traffic", name.c_str());
    const uint8_t epoch = bench.epoch();
    const uint32_t session = bench.client().session();
    const int faults = monitor.fault_pulses;
    const int resets = monitor.core_resets;
    const uint8_t tuning0 = bench.scoreboard().tuning(0);
    const uint8_t tuning1 = bench.scoreboard().tuning(1);
    uint32_t status = 0;
    const uint32_t faults_before = bench.read_one(kReceiverBase + kFaults, &status);

    const int half_resets = monitor.half_resets;
    const uint16_t count = clock_stop ? 256 : 8;
    bench.send_frame(bench.client().read(kLongRead, count));
    double event = -1;
    uint64_t last_bad = 0;
    // The crossing reopens 2.5 to 5 us after a lock loss, once the monitor has
    // judged two windows, so a short request is caught on the wire there and
    // has left the bus before the forced access.
    monitor.trigger_when = [&] { return clock_stop ? long_read_on_bus(bench) : bool(bench.top().rgmii_rx_ctl); };
    monitor.trigger_action = [&] {
        event = bench.now();
        bench.arm_first_cycle_access(kReceiverBase + kReceiverStatus);
        if (clock_stop) {
            bench.front().stop(bench.now(), 80 * kUs);
            bench.say("front-end clock stopped for 80 us while the host's read is on the bus");
            return;
        }
        const uint64_t first = bench.front().slots_sent() + 2;
        for (uint64_t slot = first; slot < first + 4; ++slot) bench.front().corrupt(slot);
        last_bad = first + 3;
        bench.say("four bad words from slot %llu while the host's read is on the wire", (unsigned long long)first);
    };
    bench.run_until([&] { return event >= 0; }, 200 * kUs, name + ": host read reaching the bus");
    monitor.trigger_when = nullptr;

    // detection and the reset
    bench.run_until([&] { return monitor.fault_pulses > faults; }, 20 * kUs, name + ": fault");
    double start = clock_stop ? bench.front().stop_time() : -1;
    if (!clock_stop) {
        const ssa::tb::SentWord* word = bench.front().word(last_bad);
        start = word ? word->start_ps : event;
    }
    const double detected = bench.faults().empty() ? 0 : bench.faults().back();
    bench.check(monitor.fault_pulses == faults + 1 && detected > start &&
                    detected - start < (clock_stop ? 10 : 1.28) * kUs,
                name + ": fault raised " + us(detected - start) + " after the " +
                    (clock_stop ? "stop (limit 10 us)" : "fourth bad word (within the next 64 words)"));
    bench.run_for(0.1 * kUs);
    bench.check(bench.epoch() == uint8_t(epoch + 1), name + ": epoch raised by one");
    bench.check((bench.top().led & 8) != 0, name + ": fault LED lit");
    bench.check(monitor.half_resets == half_resets + 1 && (bench.sample_in_reset() || !clock_stop),
                name + ": sample domain and core halves reset");
    auto reply = bench.await_reply(300 * kUs);
    bench.check(reply && reply->status == 0 && reply->header.count == count,
                name + ": the host's read in flight completes");
    if (clock_stop) {
        bench.read_one(kReceiverBase + kReceiverStatus, &status);
        bench.check(status == 1 && bench.sample_in_reset(),
                    name + ": sample-domain read during the reset ends with a bus error");
    }

    bench.run_until([&] { return bench.first_cycle_access_done(); }, 200 * kUs, name + ": recovery");
    bench.check(bench.first_cycle_access_on_time(),
                name + ": register access taken by the bridge in the first cycle after the sample reset");
    bench.check(!bench.first_cycle_access_error(), name + ": that access completes without error");

    bench.run_until(
        [&] {
            return bench.scoreboard().tuning(0) == uint8_t(tuning0 + 1) &&
                   bench.scoreboard().tuning(1) == uint8_t(tuning1 + 1);
        },
        1 * kMs, name + ": both channels restarted with a new tuning");
    const uint32_t faults_after = bench.read_one(kReceiverBase + kFaults, &status);
    const uint32_t want = faults_before + (clock_stop ? 1u : 0x10000u);
    bench.check(status == 0 && faults_after == want,
                name + ": receiver FAULTS counts it as a " + (clock_stop ? "clock loss" : "lock loss"));
    bench.check(monitor.core_resets == resets && bench.client().session() == session,
                name + ": rst_core never asserted, session kept");
    averages_again(bench, "after the " + name);
}

// Recovery bounds from the return of the input clock. The sample domain must
// stay in reset for four good windows, and clock_good comes at most five
// windows after the return, followed by the clock steps (32 cycles) and the
// reset-done handshake (about 7 cycles).
constexpr double kWindow = 2.5 * kUs;
constexpr double kCoreCycle = 1e6 / 90.0;
constexpr double kEarliestRelease = 4 * kWindow;
constexpr double kLatestRelease = 5 * kWindow + 39 * kCoreCycle;

uint8_t window_timer(Bench& bench) {
    return bench.top().rootp->ssa_top__DOT__u_receiver__DOT__monitor__DOT__window_timer;
}

struct LossStart {
    uint8_t epoch = 0;
    uint32_t faults = 0;
    uint8_t tuning0 = 0;
    uint8_t tuning1 = 0;
    int fault_pulses = 0;
    int sample_releases = 0;
    int core_resets = 0;
    double time = 0;
};

// Read the host's view of a locked receiver before a clock fault.
LossStart loss_start(Bench& bench, Monitor& monitor, const std::string& name) {
    LossStart start;
    bool good = true;
    const uint32_t status = read_word(bench, kStatus, &good);
    start.epoch = uint8_t(read_word(bench, kEpoch, &good));
    start.faults = read_word(bench, kReceiverBase + kFaults, &good);
    bench.check(good && (status & 0xF) == 0xF,
                name + ": receiver locked before it, STATUS " + hex(status) + ", EPOCH " +
                    std::to_string(start.epoch) + ", FAULTS " + hex(start.faults));
    start.tuning0 = bench.scoreboard().tuning(0);
    start.tuning1 = bench.scoreboard().tuning(1);
    start.fault_pulses = monitor.fault_pulses;
    start.sample_releases = monitor.sample_releases;
    start.core_resets = monitor.core_resets;
    start.time = bench.now();
    return start;
}

// Poll STATUS from the return of the clock until bit 3 reads 1. Each poll
// is timed by its read on the register bus, not by its reply.
void poll_sample_running(Bench& bench, const std::string& name, double back) {
    int early = 0;
    int early_high = 0;
    double last_low = -1;
    double first_high = -1;
    while (first_high < 0 && bench.now() < back + 30 * kUs) {
        const double sent = bench.now();
        uint32_t status = 0;
        const uint32_t value = bench.read_one(kStatus, &status);
        double executed = -1;
        for (auto a = bench.accesses().rbegin(); a != bench.accesses().rend() && a->time >= sent; ++a) {
            if (a->address == kStatus && !a->write) executed = a->time;
        }
        if (status != 0 || executed < 0) {
            bench.check(false, name + ": STATUS poll answered without error");
            return;
        }
        const bool running = (value & 8) != 0;
        bench.say("%s: STATUS %s read %s after the return", name.c_str(), hex(value).c_str(),
                  us(executed - back).c_str());
        if (executed < back + kEarliestRelease) {
            ++early;
            early_high += running;
        }
        if (running) first_high = executed;
        else last_low = executed;
    }
    bench.check(early > 0 && early_high == 0,
                name + ": STATUS bit 3 low in all " + std::to_string(early) + " polls within four windows (" +
                    us(kEarliestRelease) + ") of the return");
    const std::string low = last_low < 0 ? std::string("no poll") : "the poll at " + us(last_low - back);
    const std::string high = first_high < 0 ? std::string("no poll") : "the poll at " + us(first_high - back);
    bench.check(first_high >= 0 && last_low < back + kLatestRelease,
                name + ": STATUS bit 3 rises between " + low + " and " + high + ", limit " + us(kLatestRelease));
}

// One loss for the whole fault: EPOCH and FAULTS each up by one, a single
// release of the sample reset inside the recovery bounds, and every tuned
// channel restarted once.
void expect_one_loss(Bench& bench, Monitor& monitor, const std::string& name, const LossStart& start,
                     double back) {
    bool good = true;
    const uint8_t epoch = uint8_t(read_word(bench, kEpoch, &good));
    const uint32_t faults = read_word(bench, kReceiverBase + kFaults, &good);
    bench.check(good && epoch == uint8_t(start.epoch + 1),
                name + ": EPOCH " + std::to_string(epoch) + ", one more than before");
    bench.check(good && faults == start.faults + 1,
                name + ": FAULTS " + hex(faults) + ", one clock loss more than before");
    bench.check(monitor.fault_pulses == start.fault_pulses + 1,
                name + ": " + std::to_string(monitor.fault_pulses - start.fault_pulses) + " fault pulses, one wanted");

    const int releases = monitor.sample_releases - start.sample_releases;
    bench.check(releases == 1, name + ": sample reset released " + std::to_string(releases) + " times since the loss");
    auto after_return = [&](double time) {
        return time > start.time ? us(time - back) + " after the return" : std::string("never since the loss");
    };
    const double release = monitor.sample_released - back;
    bench.check(monitor.sample_released > start.time && release >= kEarliestRelease && release <= kLatestRelease,
                name + ": sample reset released " + after_return(monitor.sample_released) + ", bounds " +
                    us(kEarliestRelease) + " to " + us(kLatestRelease));
    const double running = monitor.half_released - back;
    bench.check(monitor.half_released > start.time && running >= kEarliestRelease && running <= kLatestRelease,
                name + ": core halves released " + after_return(monitor.half_released));

    bench.run_until(
        [&] {
            return bench.sample_locked() && bench.scoreboard().tuning(0) != start.tuning0 &&
                   bench.scoreboard().tuning(1) != start.tuning1;
        },
        1 * kMs, name + ": receiver locked and both channels restarted");
    bench.run_for(0.1 * kUs);
    const uint32_t status = read_word(bench, kStatus, &good);
    bench.check(good && (status & 0xF) == 0xF, name + ": STATUS " + hex(status) + " once the receiver is locked");
    bench.check(bench.scoreboard().tuning(0) == uint8_t(start.tuning0 + 1) &&
                    bench.scoreboard().tuning(1) == uint8_t(start.tuning1 + 1),
                name + ": both channels restarted once with a new tuning");
    bench.check(monitor.core_resets == start.core_resets, name + ": rst_core never asserted");
}

// Run lvds_clk at a tenth of its rate for 12 us. Every gap of the divided
// toggle is then longer than the 1 us silence.
void slow_clock_case(Bench& bench, Monitor& monitor) {
    const std::string name = "front-end clock at a tenth of its rate";
    bench.say("case: %s for 12 us", name.c_str());
    const LossStart start = loss_start(bench, monitor, name);

    // Start just after a window boundary, so that the monitor sees the slow
    // toggle as a silence before it judges a window at the slow rate. A window
    // verdict first would hide the stale count of good windows.
    bench.run_until([&] { return window_timer(bench) == 10; }, 5 * kUs, name + ": monitor window placed");
    const double requested = bench.now();
    bench.front().stretch(requested, requested + 12 * kUs, 10.0);
    bench.say("lvds_clk at 20 MHz for 12 us");
    bench.run_until([&] { return monitor.fault_pulses > start.fault_pulses; }, 3 * kUs, name + ": loss");
    const unsigned silence = bench.top().rootp->ssa_top__DOT__u_receiver__DOT__monitor__DOT__silence;
    const double detected = bench.faults().empty() ? 0 : bench.faults().back() - bench.front().stretch_start();
    bench.check(silence == 90 && detected > 0 && detected < 2 * kUs,
                name + ": loss seen as a silence " + us(detected) +
                    " after the slowdown, before a window at the slow rate is judged");

    bench.run_until([&] { return bench.front().stretch_end() >= 0 && bench.now() >= bench.front().stretch_end(); },
                    13 * kUs, name + ": clock back at its rate");
    const double back = bench.front().stretch_end();
    bench.say("%s: lvds_clk at 200 MHz again, %s slow, window timer %u, %d fault pulses, sample reset released "
              "%d times",
              name.c_str(), us(back - bench.front().stretch_start()).c_str(), unsigned(window_timer(bench)),
              monitor.fault_pulses - start.fault_pulses, monitor.sample_releases - start.sample_releases);

    poll_sample_running(bench, name, back);
    expect_one_loss(bench, monitor, name, start, back);
}

// Stop lvds_clk for 1.3 us, longer than the silence and inside one monitor
// window, then run it at its rate again.
void short_stop_case(Bench& bench, Monitor& monitor) {
    const std::string name = "front-end clock stop inside one window";
    bench.say("case: %s", name.c_str());
    const LossStart start = loss_start(bench, monitor, name);

    // Start just after a window boundary, so the 117-cycle stop ends about
    // 100 cycles before the next one.
    bench.run_until([&] { return window_timer(bench) == 10; }, 5 * kUs, name + ": monitor window placed");
    const double requested = bench.now();
    const double previous = bench.front().stop_time();
    bench.front().stop(requested, 1.3 * kUs);
    bench.run_until([&] { return bench.front().stop_time() != previous && bench.now() >= bench.front().stop_time(); },
                    1 * kUs, name + ": clock stopped");
    const unsigned timer_stopped = window_timer(bench);
    bench.say("lvds_clk stopped for 1.3 us at window timer %u", timer_stopped);
    const double back = bench.front().restart_time();
    bench.run_until([&] { return bench.now() >= back; }, 2 * kUs, name + ": clock restarted");
    const unsigned timer_back = window_timer(bench);
    bench.check(timer_back > timer_stopped, name + ": no window boundary inside the stop (window timer " +
                                                 std::to_string(timer_stopped) + " to " +
                                                 std::to_string(timer_back) + ")");
    const bool lost = monitor.fault_pulses > start.fault_pulses;
    const std::string detected = lost ? us(bench.faults().back() - bench.front().stop_time()) + " after the stop"
                                      : std::string("none seen");
    bench.check(monitor.fault_pulses == start.fault_pulses + 1, name + ": one loss raised, " + detected);

    poll_sample_running(bench, name, back);
    expect_one_loss(bench, monitor, name, start, back);
}

// A train-again write is a lock loss: EPOCH and FAULTS bits 31:16 up by one,
// bits 15:0 kept, one fault, one release of the sample reset, the receiver
// tracking again and every tuned channel restarted once.
void expect_train_again(Bench& bench, Monitor& monitor, const std::string& name, const LossStart& start) {
    // wait for the loss, the release and the relock
    const bool lost = bench.run_until([&] { return monitor.fault_pulses > start.fault_pulses; }, 20 * kUs,
                                      name + ": fault after the write");
    if (lost) {
        bench.run_until([&] { return monitor.sample_releases > start.sample_releases; }, 20 * kUs,
                        name + ": sample reset released");
        bench.say("%s: sample reset released %s after the fault", name.c_str(),
                  us(monitor.sample_released - bench.faults().back()).c_str());
        bench.run_until(
            [&] {
                return bench.sample_locked() && bench.scoreboard().tuning(0) != start.tuning0 &&
                       bench.scoreboard().tuning(1) != start.tuning1;
            },
            500 * kUs, name + ": receiver locked and both channels restarted");
        bench.run_for(0.1 * kUs);
    }

    // read the host's view
    bool good = true;
    const uint8_t epoch = uint8_t(read_word(bench, kEpoch, &good));
    const uint32_t faults = read_word(bench, kReceiverBase + kFaults, &good);
    const uint32_t receiver = read_word(bench, kReceiverBase + kReceiverStatus, &good);
    const uint32_t status = read_word(bench, kStatus, &good);
    bench.check(good && epoch == uint8_t(start.epoch + 1),
                name + ": EPOCH " + std::to_string(epoch) + ", one more than before");
    bench.check(good && faults >> 16 == (start.faults >> 16) + 1 && (faults & 0xFFFF) == (start.faults & 0xFFFF),
                name + ": FAULTS " + hex(faults) + ", one lock loss more in bits 31:16, bits 15:0 unchanged");
    bench.check(monitor.fault_pulses == start.fault_pulses + 1,
                name + ": " + std::to_string(monitor.fault_pulses - start.fault_pulses) + " fault pulses, one wanted");
    const int releases = monitor.sample_releases - start.sample_releases;
    bench.check(releases == 1, name + ": sample reset released " + std::to_string(releases) + " times, once wanted");

    // Receiver STATUS reads 0xB in its low bits when locked in step 5.
    bench.check(good && (receiver & 0xF) == 0xB,
                name + ": receiver STATUS " + hex(receiver) + ", locked and tracking");
    bench.check(good && (status & 0xF) == 0xF, name + ": STATUS " + hex(status) + " with the receiver locked");
    bench.check(bench.scoreboard().tuning(0) == uint8_t(start.tuning0 + 1) &&
                    bench.scoreboard().tuning(1) == uint8_t(start.tuning1 + 1),
                name + ": both channels restarted once with a new tuning");
    bench.check(monitor.core_resets == start.core_resets, name + ": rst_core never asserted");
}

// Write 1 to the receiver's CONTROL from the host until one retrain pulse
// has fallen in a cycle with tick high and one in a cycle with tick low.
constexpr int kTrainAgainWrites = 6;

void train_again_case(Bench& bench, Monitor& monitor) {
    bench.say("case: train-again writes to CONTROL, with the retrain pulse in and between tick cycles");
    auto* r = bench.top().rootp;
    auto sample_edge = [&](bool tick_high) {
        bench.run_until([&] { return !r->ssa_top__DOT__clk_sample; }, 1 * kUs, "clk_sample low");
        bench.run_until(
            [&] {
                return r->ssa_top__DOT__clk_sample &&
                       (!tick_high || r->ssa_top__DOT__u_receiver__DOT__receiver__DOT__tick);
            },
            1 * kUs, "clk_sample edge");
    };

    // The host path to the sample domain has no fixed length in clk_sample
    // cycles, so a write that lands in a phase already covered moves the
    // next one a cycle later instead of counting on the same send time.
    bool covered[2] = {false, false};
    int shift = 0;
    int writes = 0;
    while ((!covered[0] || !covered[1]) && writes < kTrainAgainWrites) {
        ++writes;
        const std::string name = "train again, write " + std::to_string(writes);
        const LossStart start = loss_start(bench, monitor, name);
        const int pulses = monitor.retrain_pulses;

        // send the write a set number of cycles after a tick cycle
        sample_edge(true);
        for (int cycle = 0; cycle < shift; ++cycle) sample_edge(false);
        const double sent = bench.now();
        const uint32_t status = bench.write(kReceiverBase + kReceiverControl, {1});
        bench.check(status == 0, name + ": CONTROL write answered with status " + std::to_string(status));
        if (monitor.retrain_pulses != pulses + 1) {
            bench.check(false, name + ": one retrain pulse, " + std::to_string(monitor.retrain_pulses - pulses) +
                                   " seen");
            return;
        }

        const bool in_tick = monitor.retrain_in_tick;
        bench.say("%s: sent %d clk_sample cycles after a tick cycle, retrain pulse %s later with tick %s", name.c_str(),
                  shift, us(monitor.retrain_time - sent).c_str(), in_tick ? "high" : "low");
        if (covered[in_tick]) ++shift;
        covered[in_tick] = true;
        expect_train_again(bench, monitor, name + (in_tick ? " (tick high)" : " (tick low)"), start);
    }
    bench.check(covered[0] && covered[1], "train again: retrain pulses with tick high and with tick low in " +
                                              std::to_string(writes) + " writes, limit " +
                                              std::to_string(kTrainAgainWrites));
}

// Hold channel 0's latest average, lose the core PLL's lock and read
// HELD_TAG in the first cycle after rst_core. The header memory is not
// cleared by the reset, so only the dropped hold keeps the old header out of
// that answer.
void first_header_read_case(Bench& bench, Monitor& monitor) {
    const std::string name = "header read after a core reset";
    bench.say("case: HELD_TAG read in the first cycle after a core PLL lock loss, with an average held before it");
    auto* r = bench.top().rootp;
    const int resets = monitor.core_resets;

    // hold an average and read its header
    uint32_t status = 0;
    const uint32_t hold_status = bench.write(kAveragingBase + kControl, {1});
    const auto header = bench.read(kAveragingBase + kHeldTag, 6, &status);
    const ExpectedAverage* expected = nullptr;
    if (hold_status == 0 && status == 0 && header.size() == 6) {
        const uint64_t first = uint64_t(header[3]) | uint64_t(header[4] & 0xFFFF) << 32;
        expected = bench.scoreboard().find(0, uint8_t(header[0]), first);
    }
    const uint32_t old_tag = header.empty() ? 0 : header[0];
    bench.check(expected && expected->average.header.first.tuning == uint8_t(old_tag) && (old_tag >> 28 & 1),
                name + ": channel 0's latest average held before the reset, HELD_TAG " + hex(old_tag) +
                    " of an average the model completed");

    // lose the lock with the hold in place
    monitor.arm_core_access(kAveragingBase + kHeldTag);
    r->ssa_top__DOT__u_clocks__DOT__core_pll__DOT__lock_loss = 1;
    bench.say("%s: core PLL loses lock with channel 0's average held", name.c_str());
    bench.run_for(2 * kUs);
    r->ssa_top__DOT__u_clocks__DOT__core_pll__DOT__lock_loss = 0;
    bench.run_until([&] { return monitor.core_access_done; }, 50 * kUs, name + ": rst_core released");
    bench.check(monitor.core_resets == resets + 1, name + ": rst_core asserted once");

    // The read passes the stage, the decoder and the unit's decode and comes
    // back through the stage, which takes 6 edges against 5 for ID.
    bench.check(monitor.core_access_done && monitor.core_access_edges == 6,
                name + ": HELD_TAG read placed in the first cycle after rst_core is taken at once (answered " +
                    std::to_string(monitor.core_access_edges) + " edges after the release)");
    const uint32_t reset_value = planted("reset_header_value") ? old_tag : 0;
    bench.check(monitor.core_access_done && !monitor.core_access_error && monitor.core_access_data == reset_value,
                name + ": that read ends without error and gives " + hex(monitor.core_access_data) + " for " +
                    hex(reset_value) + ", as with nothing held, not the old HELD_TAG " + hex(old_tag));
}

}  // namespace

void reset_cases(Bench& bench) {
    Monitor monitor(bench);
    bench.watch([&] { monitor.step(); });
    if (!start(bench)) {
        bench.watch(nullptr);
        return;
    }

    bench.say("phase: channels 0 and 1 at D = 64, N = 1, 50%% overlap");
    tune(bench);
    averages_again(bench, "before the resets");

    receive_clock_case(bench, monitor);
    sample_case(bench, monitor, true);
    slow_clock_case(bench, monitor);
    short_stop_case(bench, monitor);
    train_again_case(bench, monitor);
    sample_case(bench, monitor, false);
    transmit_lock_case(bench, monitor);

    auto* r = bench.top().rootp;
    core_reset_case(
        bench, monitor, "core PLL lock loss",
        [&] { r->ssa_top__DOT__u_clocks__DOT__core_pll__DOT__lock_loss = 1; },
        [&] { r->ssa_top__DOT__u_clocks__DOT__core_pll__DOT__lock_loss = 0; }, 2 * kUs, 0x6C0C4E55);
    core_reset_case(
        bench, monitor, "board reset", [&] { bench.board_reset(2 * kUs); }, [] {}, 2 * kUs, 0x7B0A4D21);
    first_header_read_case(bench, monitor);

    bench.say("phase: ports over the whole run");
    bench.check(monitor.rx_write_in_reset == 0 && monitor.rx_read_in_reset == 0,
                "receive FIFO took no byte while either half was in reset");
    bench.say("receive FIFO bytes drained by the engine while the write side was in reset: %llu",
              (unsigned long long)monitor.drained_in_reset);
    bench.check(monitor.tx_write_in_reset == 0 && monitor.tx_read_in_reset == 0,
                "transmit FIFO took no byte while its halves were in reset");
    bench.check(monitor.mailbox_in_reset == 0, "no retune mailbox accepted a retune while its core half was in reset");
    bench.watch(nullptr);
}

}  // namespace ssa::tb::top
