// Ethernet unit testbench

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <string>
#include <vector>

#include "Vtb_eth.h"
#include "host_model.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

namespace {

using host::Bytes;

constexpr uint64_t kCoreHalf = 5556;    // ps, 90 MHz
constexpr uint64_t kTxHalf = 4000;      // ps, 125 MHz
constexpr uint64_t kRxHalf = 4004;      // ps, the PHY's clock, 0.1% slow
constexpr uint64_t kPhyDelay = 2000;    // ps, RGMII-ID clock delay
constexpr uint64_t kMicrosecond = 1000000;
constexpr int kPhyResetCycles = 2000;
constexpr int kPhyWaitCycles = 1000;
constexpr int kChannels = 8;

constexpr host::Mac kEngineMac = {0x02, 0x00, 0x5e, 0x53, 0x53, 0x41};
constexpr uint32_t kEngineIp = 0xc0a80a02;
constexpr host::Mac kHostMac = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};
constexpr uint32_t kHostIp = 0xc0a80a01;
constexpr uint16_t kHostPort = 40000;

uint64_t mac_value(const host::Mac& mac) {
    uint64_t value = 0;
    for (uint8_t byte : mac) value = value << 8 | byte;
    return value;
}

// Register bus slave: memory with error, slow, silent and late addresses
class BusSlave {
public:
    struct Access {
        uint64_t cycle;
        uint32_t address;
        bool write;
        uint64_t data;
        bool error;
        uint64_t start;
    };

    // an access that the master dropped before ready
    struct Dropped {
        uint64_t start;
        uint64_t end;
        uint32_t address;
        bool write;
        uint64_t data;
    };

    static constexpr uint64_t kLateData = 0x0bad1a7eull;

    static bool is_silent(uint32_t address) { return address >= 0x600 && address < 0x700; }

    // answered only after the master gave up, late_delay cycles after the drop
    static bool is_late(uint32_t address) { return address >= 0x700 && address < 0x710; }

    static bool is_error(uint32_t address) {
        return (address >= 0x300 && address < 0x310) || (address >= 0xf000 && address < 0x10000);
    }

    static int latency(uint32_t address) {
        if (address >= 0x400 && address < 0x500) return 50;
        if (address >= 0x800 && address < 0x900) return 0;
        return 1 + int(address & 1);
    }

    static uint64_t pattern(uint32_t address) {
        if (address >= 0x100000 && address < 0x108000) {
            return (uint64_t(address) * 0x9e3779b97ull ^ 0x5a5a5a5a5ull) & 0xfffffffffull;
        }
        // bits 35:32 are set on purpose, a READ must drop them
        return 0xa00000000ull | ((address * 0x9e3779b1u) ^ 0x13572468u);
    }

    uint64_t value(uint32_t address) const {
        auto found = memory.find(address);
        return found == memory.end() ? pattern(address) : found->second;
    }

    // One clk_core rising edge. The request is the one seen before the edge,
    // the response is what the slave's registers hold after it.
    void edge(uint64_t cycle, bool reset, uint32_t address, uint64_t write_data, bool write, bool read,
              uint64_t* read_data, bool* ready, bool* error) {
        serve(cycle, reset, address, write_data, write, read, &answer_data_, &answer_ready_, &answer_error_);
        *read_data = answer_data_;
        *ready = answer_ready_;
        *error = answer_error_;

        // Raise the late ready for one cycle, whatever the master shows then
        if (reset) late_pending_ = false;
        if (late_pending_ && cycle >= late_at_) {
            late_pending_ = false;
            late_answers.push_back({cycle, late_address_});
            if (!*ready) {
                *ready = true;
                *error = false;
                *read_data = kLateData;
            }
        }
    }

    // true while an access to the silent or late addresses is on the bus
    bool waiting_unanswered() const { return busy_ && (is_silent(address_) || is_late(address_)); }

    struct LateAnswer {
        uint64_t cycle;
        uint32_t address;
    };

    std::map<uint32_t, uint64_t> memory;
    std::vector<Access> log;
    std::vector<Dropped> dropped;
    std::vector<LateAnswer> late_answers;
    std::vector<std::string> faults;
    uint64_t late_delay = 1;

private:
    void serve(uint64_t cycle, bool reset, uint32_t address, uint64_t write_data, bool write, bool read,
               uint64_t* read_data, bool* ready, bool* error) {
        const bool requested = read || write;
        if (reset) {
            if (requested) fault(cycle, "request while rst_core is asserted");
            busy_ = false;
            ready_ = false;
            *read_data = 0;
            *ready = false;
            *error = false;
            return;
        }
        if (ready_) {
            // the master still shows the finished access in this cycle
            ready_ = false;
            *ready = false;
            *error = false;
            return;
        }
        if (busy_ && !requested && (is_silent(address_) || is_late(address_))) {
            busy_ = false;
            dropped.push_back({start_, cycle, address_, write_, data_});
            if (is_late(address_)) {
                late_pending_ = true;
                late_at_ = cycle + late_delay;
                late_address_ = address_;
            }
            return;
        }
        if (busy_) {
            if (!requested || address != address_ || write != write_ || (write && write_data != data_)) {
                fault(cycle, "request changed before ready");
            }
            if (is_silent(address_) || is_late(address_) || --left_ > 0) return;
            complete(cycle, read_data, ready, error);
            return;
        }
        if (!requested) return;
        if (read && write) fault(cycle, "read and write together");
        busy_ = true;
        start_ = cycle;
        address_ = address;
        write_ = write;
        data_ = write_data;
        left_ = latency(address);
        if (left_ == 0) complete(cycle, read_data, ready, error);
    }

    void complete(uint64_t cycle, uint64_t* read_data, bool* ready, bool* error) {
        busy_ = false;
        ready_ = true;
        *ready = true;
        *error = is_error(address_);
        *read_data = 0;
        if (!*error) {
            if (write_) memory[address_] = data_;
            else *read_data = value(address_);
        }
        log.push_back({cycle, address_, write_, write_ ? data_ : *read_data, *error, start_});
    }

    void fault(uint64_t cycle, const std::string& text) {
        faults.push_back("cycle " + std::to_string(cycle) + ": " + text);
    }

    bool busy_ = false;
    bool ready_ = false;
    uint64_t start_ = 0;
    uint64_t answer_data_ = 0;
    bool answer_ready_ = false;
    bool answer_error_ = false;
    bool late_pending_ = false;
    uint64_t late_at_ = 0;
    uint32_t late_address_ = 0;
    uint32_t address_ = 0;
    bool write_ = false;
    uint64_t data_ = 0;
    int left_ = 0;
};

// Clause 22 PHY on MDC and MDIO
class MdioPhy {
public:
    struct Operation {
        bool write;
        int phy;
        int location;
        uint16_t data;
    };

    MdioPhy() { reset(); }

    void reset() {
        for (auto& value : registers_) value = 0;
        registers_[1] = 0x7949;
        registers_[2] = 0x0022;
        registers_[3] = 0x1622;
        preamble_ = 0;
        slot_ = -1;
        drive_ = false;
        value_ = true;
        pending_ = 0;
    }

    // one clk_core edge
    void edge(uint64_t cycle, bool reset_n, bool mdc, bool line, bool master_drive) {
        if (!reset_n) {
            if (mdc) faults.push_back("MDC high while the PHY is in reset");
            reset();
            last_mdc_ = mdc;
            reset_release_ = cycle + 1;
            return;
        }
        if (drive_ && master_drive) faults.push_back("MDIO driven by both ends at cycle " + std::to_string(cycle));

        // drive changes land a few cycles after the rising edge, well inside 300 ns
        if (pending_ && --pending_ == 0) {
            drive_ = next_drive_;
            value_ = next_value_;
        }

        if (mdc && !last_mdc_) {
            if (last_rise_ != 0 && cycle - last_rise_ != 40) {
                faults.push_back("MDC period of " + std::to_string(cycle - last_rise_) + " cycles");
            }
            if (first_rise_ == 0) first_rise_ = cycle;
            last_rise_ = cycle;
            rise(line);
        }
        if (!mdc && last_mdc_ && cycle - last_rise_ != 20) {
            faults.push_back("MDC high for " + std::to_string(cycle - last_rise_) + " cycles");
        }
        last_mdc_ = mdc;
    }

    bool drive() const { return drive_; }
    bool value() const { return value_; }
    uint64_t first_rise() const { return first_rise_; }
    uint64_t reset_release() const { return reset_release_; }
    void restart_timing() { first_rise_ = 0; last_rise_ = 0; }

    std::vector<Operation> operations;
    std::vector<std::string> faults;

private:
    void later(bool drive, bool value) {
        next_drive_ = drive;
        next_value_ = value;
        pending_ = 8;
    }

    void rise(bool bit) {
        if (slot_ < 0) {
            if (bit) {
                preamble_++;
            } else {
                if (preamble_ < 32) faults.push_back("frame after " + std::to_string(preamble_) + " preamble bits");
                slot_ = 33;
                header_ = 0;
                preamble_ = 0;
            }
            return;
        }
        const int slot = slot_++;
        if (slot <= 45) {
            header_ = header_ << 1 | (bit ? 1u : 0u);
            if (slot == 45) {
                start_ = (header_ >> 12) & 1;
                write_ = ((header_ >> 10) & 3) == 1;
                phy_ = int((header_ >> 5) & 31);
                location_ = int(header_ & 31);
                if (!start_ || ((header_ >> 10) & 3) == 0 || ((header_ >> 10) & 3) == 3) {
                    faults.push_back("bad start or opcode in MDIO frame");
                }
                data_ = 0;
            }
            return;
        }
        if (write_) {
            if (slot == 46 && !bit) faults.push_back("write turnaround not 1");
            if (slot == 47 && bit) faults.push_back("write turnaround not 0");
            if (slot >= 48) data_ = uint16_t(data_ << 1 | (bit ? 1 : 0));
            if (slot == 63) {
                operations.push_back({true, phy_, location_, data_});
                registers_[location_] = data_;
                if (location_ == 0 && (data_ & 0x0200)) registers_[1] |= 0x0004;
                slot_ = -1;
            }
            return;
        }
        // read: turnaround zero after edge 46, data after edges 47 to 62
        if (slot == 46) later(true, false);
        if (slot >= 47 && slot <= 62) later(true, (registers_[location_] >> (62 - slot)) & 1);
        if (slot == 63) {
            later(false, true);
            operations.push_back({false, phy_, location_, registers_[location_]});
            slot_ = -1;
        }
    }

    uint16_t registers_[32];
    int preamble_ = 0;
    int slot_ = -1;
    uint32_t header_ = 0;
    bool start_ = false;
    bool write_ = false;
    int phy_ = 0;
    int location_ = 0;
    uint16_t data_ = 0;
    bool drive_ = false;
    bool value_ = true;
    int pending_ = 0;
    bool next_drive_ = false;
    bool next_value_ = true;
    bool last_mdc_ = false;
    uint64_t last_rise_ = 0;
    uint64_t first_rise_ = 0;
    uint64_t reset_release_ = 0;
};

class Bench {
public:
    explicit Bench(VerilatedContext* context)
        : client(host::Addresses{kHostMac, kHostIp, kHostPort, kEngineMac, kEngineIp}),
          top_(new Vtb_eth(context)),
          addresses_{kHostMac, kHostIp, kHostPort, kEngineMac, kEngineIp} {
        top_->mac_address = mac_value(kEngineMac);
        top_->ip_address = kEngineIp;
        top_->phy_int_n = 1;
        top_->rst_core = 1;
        top_->rst_eth_tx = 1;
        top_->eval();
#if VM_TRACE
        // a waveform of a time window when built with --trace
        context->traceEverOn(true);
        trace_ = std::make_unique<VerilatedVcdC>();
        top_->trace(trace_.get(), 99);
        trace_->open("tb_eth.vcd");
#endif
    }

    ~Bench() {
        top_->final();
#if VM_TRACE
        trace_->close();
#endif
    }

    // Time
    void step() {
        uint64_t next = next_core_;
        if (next_tx_ < next) next = next_tx_;
        if (sample_pending_ && next_sample_ < next) next = next_sample_;
        if (rx_running && next_rx_data_ < next) next = next_rx_data_;
        if (rx_running && next_rx_edge_ < next) next = next_rx_edge_;
        now_ = next;

        if (now_ == next_core_) core_edge();
        else if (now_ == next_tx_) tx_edge();
        else if (sample_pending_ && now_ == next_sample_) tx_sample();
        else if (rx_running && now_ == next_rx_data_) rx_data();
        else rx_edge();
    }

    void run(uint64_t duration) {
        const uint64_t end = now_ + duration;
        while (now_ < end) step();
    }

    bool run_until(const std::function<bool()>& done, uint64_t timeout) {
        const uint64_t end = now_ + timeout;
        while (now_ < end) {
            if (done()) return true;
            step();
        }
        return done();
    }

    void run_cycles(uint64_t cycles) {
        const uint64_t end = cycle_ + cycles;
        while (cycle_ < end) step();
    }

    uint64_t now() const { return now_; }
    uint64_t cycle() const { return cycle_; }

    // Resets change at falling edges, half a period from the sampling edge
    void set_core_reset(bool level) { core_reset_ = level; }
    void set_tx_reset(bool level) { tx_reset_ = level; }
    bool core_reset_pin() const { return top_->rst_core; }

    void stop_rx_clock() {
        rx_running = false;
    }

    void start_rx_clock() {
        rx_running = true;
        next_rx_data_ = now_ + 1000;
        next_rx_edge_ = next_rx_data_ + kPhyDelay;
    }

    void set_mac(const host::Mac& mac) { top_->mac_address = mac_value(mac); }

    uint32_t status() const { return top_->eth_status; }
    uint64_t bus_timeout() const { return top_->bus_timeout; }
    bool phy_reset_n() const { return top_->phy_reset_n; }
    bool tx_enable_pin() const { return top_->rgmii_tx_ctl; }

    // Host side
    void send(const Bytes& frame, bool corrupt_fcs = false) { line_out.send(frame, corrupt_fcs); }

    std::optional<host::RgmiiReceiver::Frame> wait_frame(uint64_t timeout) {
        if (!run_until([&] { return line_in.has_frame(); }, timeout)) return std::nullopt;
        return line_in.pop();
    }

    void drain_frames() {
        while (line_in.has_frame()) line_in.pop();
    }

    host::RgmiiTransmitter line_out;
    host::RgmiiReceiver line_in;
    BusSlave slave;
    MdioPhy phy;
    host::Client client;
    bool rx_running = true;
    bool check_tx_quiet = false;
    std::vector<std::string> line_faults;

    const host::Addresses& addresses() const { return addresses_; }

private:
    void core_edge() {
        next_core_ += kCoreHalf;
        if (!top_->clk_core) {
            const uint32_t address = top_->bus_address;
            const uint64_t write_data = top_->bus_write_data;
            const bool write = top_->bus_write;
            const bool read = top_->bus_read;
            const bool mdc = top_->phy_mdc;
            const bool line = top_->mdio_level;
            const bool master_drive = top_->mdio_master_drive;
            const bool reset_n = top_->phy_reset_n;
            const bool in_reset = top_->rst_core;

            top_->clk_core = 1;
            eval();

            uint64_t read_data = top_->bus_read_data;
            bool ready = top_->bus_ready;
            bool error = top_->bus_error;
            slave.edge(cycle_, in_reset, address, write_data, write, read, &read_data, &ready, &error);
            top_->bus_read_data = read_data;
            top_->bus_ready = ready;
            top_->bus_error = error;

            phy.edge(cycle_, reset_n, mdc, line, master_drive);
            top_->mdio_phy_drive = phy.drive();
            top_->mdio_phy_value = phy.value();
            eval();
            cycle_++;
        } else {
            top_->clk_core = 0;
            top_->rst_core = core_reset_;
            eval();
        }
    }

    void tx_edge() {
        next_tx_ += kTxHalf;
        top_->clk_eth_tx = !top_->clk_eth_tx;
        if (!top_->clk_eth_tx) top_->rst_eth_tx = tx_reset_;
        eval();
        sample_pending_ = true;
        sample_rising_ = top_->clk_eth_tx;
        next_sample_ = now_ + kPhyDelay;
    }

    // the PHY takes the transmit pins after its internal clock delay
    void tx_sample() {
        sample_pending_ = false;
        if (top_->rgmii_tx_ctl && !tx_enable_seen_) {
            reply_start_ = now_;
            reply_start_cycle_ = cycle_;
        }
        tx_enable_seen_ = top_->rgmii_tx_ctl;
        if (check_tx_quiet && top_->rgmii_tx_ctl) line_faults.push_back("TX_CTL high during the transmit reset");
        // the PHY samples only on edges of rgmii_txc, which stops in reset
        const bool txc = top_->rgmii_txc;
        if (txc == txc_seen_ || txc != sample_rising_) return;
        txc_seen_ = txc;
        line_in.half(sample_rising_, top_->rgmii_txd, top_->rgmii_tx_ctl);
    }

    // data leads each receive clock edge by the PHY's delay
    void rx_data() {
        next_rx_data_ += kRxHalf;
        uint8_t rxd = 0;
        bool ctl = false;
        const bool was_valid = top_->rgmii_rx_ctl;
        line_out.half(!top_->rgmii_rxc, &rxd, &ctl);
        if (was_valid && !ctl) request_end_ = now_;
        top_->rgmii_rxd = rxd;
        top_->rgmii_rx_ctl = ctl;
        eval();
    }

    void rx_edge() {
        next_rx_edge_ += kRxHalf;
        top_->rgmii_rxc = !top_->rgmii_rxc;
        eval();
    }

    void eval() {
        top_->eval();
#if VM_TRACE
        if (now_ >= trace_from_ && now_ < trace_to_) trace_->dump(now_);
#endif
    }

    std::unique_ptr<Vtb_eth> top_;
#if VM_TRACE
    std::unique_ptr<VerilatedVcdC> trace_;
    uint64_t trace_from_ = std::getenv("TRACE_FROM_US") ? std::strtoull(std::getenv("TRACE_FROM_US"), nullptr, 10) * 1000000 : 0;
    uint64_t trace_to_ = std::getenv("TRACE_TO_US") ? std::strtoull(std::getenv("TRACE_TO_US"), nullptr, 10) * 1000000 : 0;
#endif
    host::Addresses addresses_;
    uint64_t now_ = 0;
    uint64_t cycle_ = 0;
    uint64_t next_core_ = kCoreHalf;
    uint64_t next_tx_ = kTxHalf + 700;
    uint64_t next_sample_ = 0;
    bool sample_pending_ = false;
    bool sample_rising_ = false;
    uint64_t next_rx_data_ = 1500;
    uint64_t next_rx_edge_ = 1500 + kPhyDelay;
    bool core_reset_ = true;
    bool tx_reset_ = true;
    bool tx_enable_seen_ = false;
    bool txc_seen_ = false;
    uint64_t reply_start_ = 0;
    uint64_t reply_start_cycle_ = 0;
    uint64_t request_end_ = 0;

public:
    // from the end of the last frame sent to the start of the last reply
    double turnaround() const { return (double(reply_start_) - double(request_end_)) / 1e3; }

    // clk_core cycle in which the last reply started on the transmit pins
    uint64_t reply_start_cycle() const { return reply_start_cycle_; }
};

// Checks and the case list
class Tests {
public:
    explicit Tests(Bench& bench) : bench_(bench) {}

    void run_case(const char* name, const std::function<void()>& body) {
        std::printf("case %s\n", name);
        std::fflush(stdout);
        failures_ = 0;
        const size_t slave_faults = bench_.slave.faults.size();
        const size_t phy_faults = bench_.phy.faults.size();
        const size_t line_faults = bench_.line_faults.size();
        body();
        for (size_t i = slave_faults; i < bench_.slave.faults.size(); i++) fail("bus: " + bench_.slave.faults[i]);
        for (size_t i = phy_faults; i < bench_.phy.faults.size(); i++) fail("MDIO: " + bench_.phy.faults[i]);
        for (size_t i = line_faults; i < bench_.line_faults.size(); i++) fail("line: " + bench_.line_faults[i]);
        if (bench_.line_in.gap_violations() != gaps_) fail("inter-frame gap shorter than 12 bytes");
        gaps_ = bench_.line_in.gap_violations();
        if (failures_ == 0) {
            passed_++;
            std::printf("  PASS %s\n", name);
        } else {
            failed_++;
            std::printf("  FAIL %s\n", name);
        }
        std::fflush(stdout);
    }

    void check(bool condition, const std::string& text) {
        if (!condition) fail(text);
    }

    void fail(const std::string& text) {
        failures_++;
        std::printf("  failed: %s\n", text.c_str());
    }

    int passed() const { return passed_; }
    int failed() const { return failed_; }

    // Send a request and wait for one frame back
    std::optional<host::Reply> exchange(const Bytes& frame, uint64_t timeout = 200 * kMicrosecond) {
        bench_.drain_frames();
        bench_.send(frame);
        auto received = bench_.wait_frame(timeout);
        if (!received) return std::nullopt;
        if (!received->good) {
            fail("bad frame from the engine: " + received->problem);
            return std::nullopt;
        }
        std::string why;
        auto reply = host::parse_reply(bench_.addresses(), received->bytes, &why);
        if (!reply) fail("reply does not parse: " + why);
        return reply;
    }

    // Resend until the reply of the client's last request arrives
    std::optional<host::Reply> exchange_retrying(int tries, uint64_t timeout) {
        for (int attempt = 0; attempt < tries; attempt++) {
            bench_.drain_frames();
            bench_.send(bench_.client.last());
            auto received = bench_.wait_frame(timeout);
            if (!received || !received->good) continue;
            auto reply = host::parse_reply(bench_.addresses(), received->bytes, nullptr);
            if (reply && bench_.client.matches(*reply)) {
                std::printf("  answered after %d sends\n", attempt + 1);
                return reply;
            }
        }
        return std::nullopt;
    }

    // Send a frame that must get no answer
    void expect_silence(const Bytes& frame, const std::string& what, bool corrupt_fcs = false) {
        bench_.drain_frames();
        const size_t accesses = bench_.slave.log.size();
        bench_.send(frame, corrupt_fcs);
        auto received = bench_.wait_frame(30 * kMicrosecond);
        check(!received, what + " got a reply");
        check(bench_.slave.log.size() == accesses, what + " reached the bus");
    }

    std::optional<host::Reply> expect_reply(const Bytes& frame, const std::string& what,
                                            uint64_t timeout = 200 * kMicrosecond) {
        auto reply = exchange(frame, timeout);
        check(reply.has_value(), what + ": no reply");
        if (reply) {
            check(bench_.client.matches(*reply), what + ": reply does not match the request");
        }
        return reply;
    }

    size_t accesses() const { return bench_.slave.log.size(); }

private:
    Bench& bench_;
    int passed_ = 0;
    int failed_ = 0;
    int failures_ = 0;
    size_t gaps_ = 0;
};

std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
    return text;
}

// The parsers of the host model must reject what the engine must never send
void host_model_cases(Tests& t) {
    t.run_case("host model rejects bad frames", [&] {
        const host::Addresses engine_side{kEngineMac, kEngineIp, host::kEnginePort, kHostMac, kHostIp};
        host::RequestHeader header{7, 9, host::kRead | 0x8000, 1, 0x10};
        // a reply is a request sent the other way round
        Bytes reply = host::build_request(engine_side, header, {0, 0x12345678});
        const host::Addresses a{kHostMac, kHostIp, host::kEnginePort, kEngineMac, kEngineIp};
        std::string why;
        auto good = host::parse_reply(a, reply, &why);
        t.check(good.has_value(), "a well-formed reply is rejected: " + why);
        if (good) t.check(host::reply_words(*good).size() == 1, "reply words");

        struct Damage {
            size_t offset;
            const char* what;
        };
        const Damage damages[] = {{14, "IP version"}, {24, "IP checksum"}, {40, "UDP checksum"},
                                  {42, "magic"},      {36, "port"},        {0, "destination MAC"}};
        for (const Damage& damage : damages) {
            Bytes bad = reply;
            bad[damage.offset] ^= 0x01;
            t.check(!host::parse_reply(a, bad, nullptr), std::string("damaged ") + damage.what + " accepted");
        }
        Bytes truncated(reply.begin(), reply.begin() + 50);
        t.check(!host::parse_reply(a, truncated, nullptr), "truncated reply accepted");

        // a corrupted FCS is seen on the line
        host::RgmiiTransmitter out;
        host::RgmiiReceiver in;
        out.send(reply, true);
        while (out.busy()) {
            uint8_t nibble = 0;
            bool ctl = false;
            out.half(true, &nibble, &ctl);
            in.half(true, nibble, ctl);
            out.half(false, &nibble, &ctl);
            in.half(false, nibble, ctl);
        }
        t.check(in.has_frame() && !in.pop().good, "bad FCS not seen by the receiver");
    });
}

void protocol_cases(Tests& t, Bench& b) {
    host::Client& client = b.client;
    const host::Addresses& a = b.addresses();

    t.run_case("reset, PHY reset and MDIO setup", [&] {
        b.run_cycles(20);
        b.set_core_reset(false);
        b.set_tx_reset(false);
        const bool done = b.run_until([&] { return (b.status() & 0x18) == 0x18; }, 2000 * kMicrosecond);
        t.check(done, "PHY setup not done");
        t.check(b.phy.reset_release() >= uint64_t(kPhyResetCycles), "phy_reset_n released after " +
                                                                       std::to_string(b.phy.reset_release()));
        t.check(b.phy.first_rise() >= b.phy.reset_release() + kPhyWaitCycles, "MDC started too early");
        const auto& ops = b.phy.operations;
        t.check(ops.size() >= 5, "fewer than five MDIO operations");
        if (ops.size() >= 5) {
            t.check(!ops[0].write && ops[0].location == 2, "first operation is not a read of register 2");
            t.check(!ops[1].write && ops[1].location == 3, "second operation is not a read of register 3");
            t.check(ops[2].write && ops[2].location == 4 && ops[2].data == 0x0001, "advertisement write");
            t.check(ops[3].write && ops[3].location == 9 && ops[3].data == 0x0200, "1000BASE-T control write");
            t.check(ops[4].write && ops[4].location == 0 && ops[4].data == 0x1340, "restart autonegotiation");
            for (const auto& op : ops) t.check(op.phy == 0, "PHY address");
        }
        b.run_until([&] { return (b.status() & 0x1) != 0; }, 200 * kMicrosecond);
        t.check((b.status() & 0x1) != 0, "link not reported up");
        t.check((b.status() & 0x4) != 0, "receive clock not reported present");
        t.check((b.status() & 0x60) == 0x60, "FIFO crossings not open");
        t.check(b.slave.log.empty(), "bus accesses before any request");
    });

    t.run_case("ARP request and reply", [&] {
        b.drain_frames();
        b.send(host::build_arp_request(a, kEngineIp));
        auto frame = b.wait_frame(50 * kMicrosecond);
        t.check(frame.has_value(), "no ARP reply");
        if (frame) {
            t.check(frame->good, "ARP reply frame bad: " + frame->problem);
            t.check(frame->bytes.size() == 60, "ARP reply not padded to 60 bytes");
            std::string why;
            auto reply = host::parse_arp_reply(a, frame->bytes, &why);
            t.check(reply.has_value(), "ARP reply does not parse: " + why);
            if (reply) {
                t.check(reply->sender_mac == kEngineMac && reply->sender_ip == kEngineIp, "ARP sender");
                t.check(reply->target_mac == kHostMac && reply->target_ip == kHostIp, "ARP target");
            }
        }
        t.expect_silence(host::build_arp_request(a, kEngineIp + 1), "ARP for another address");
        // broadcast is taken for ARP only
        host::Addresses broadcast = a;
        broadcast.engine_mac = host::kBroadcast;
        t.expect_silence(host::build_request(broadcast, {0, 1, host::kOpen, 0, 0}, {5}), "broadcast request");
    });

    t.run_case("ping", [&] {
        for (size_t size : {56u, 57u, 1472u}) {
            Bytes data(size);
            for (size_t i = 0; i < size; i++) data[i] = uint8_t(i * 7 + size);
            b.drain_frames();
            b.send(host::build_echo_request(a, 0x4242, uint16_t(size), data));
            auto frame = b.wait_frame(100 * kMicrosecond);
            std::printf("  echo of %zu bytes: %.0f ns from the end of the request to the start of the reply\n", size,
                        b.turnaround());
            t.check(frame.has_value(), "no echo reply for " + std::to_string(size) + " bytes");
            if (!frame) continue;
            t.check(frame->good, "echo reply frame bad: " + frame->problem);
            std::string why;
            auto reply = host::parse_echo_reply(a, frame->bytes, &why);
            t.check(reply.has_value(), "echo reply does not parse: " + why);
            if (reply) {
                t.check(reply->identifier == 0x4242 && reply->sequence == size, "echo identifier or sequence");
                t.check(reply->data == data, "echo data differs");
            }
        }
        t.check(t.accesses() == 0, "ping reached the bus");
    });

    t.run_case("OPEN", [&] {
        auto reply = t.expect_reply(client.open(0xa1a1a1a1, 38), "OPEN");
        if (reply) {
            t.check(client.accept_open(*reply, 0xa1a1a1a1), "OPEN reply carries no nonce");
            t.check(reply->header.session == 0x01a1a1a1, "first session identifier " + hex(reply->header.session));
            t.check(reply->header.count == 1, "OPEN reply count");
        }
        // the held buffers of every channel are released
        t.check(t.accesses() == kChannels, "release writes: " + std::to_string(t.accesses()));
        for (size_t i = 0; i < b.slave.log.size() && i < size_t(kChannels); i++) {
            const auto& access = b.slave.log[i];
            t.check(access.write && access.address == 0x200 + 16 * i && access.data == 2,
                    "release write " + std::to_string(i));
        }
        t.check((b.status() & 0x80) != 0, "session not reported open");
    });

    t.run_case("WRITE then READ", [&] {
        const std::vector<uint32_t> words = {0x11111111, 0x22222222, 0x33333333, 0x44444444};
        const size_t before = t.accesses();
        auto written = t.expect_reply(client.write(0x10, words), "WRITE");
        if (written) {
            t.check(written->status == host::kSuccess, "WRITE status " + std::to_string(written->status));
            t.check(written->header.count == 0 && written->data.empty(), "WRITE reply carries data");
        }
        auto single = t.expect_reply(client.read(0x11, 1), "READ of one word");
        std::printf("  READ of one word: %.0f ns from the end of the request to the start of the reply\n",
                    b.turnaround());
        t.check(single && single->status == host::kSuccess, "READ of one word");
        auto read = t.expect_reply(client.read(0x10, 4), "READ");
        if (read) {
            t.check(read->status == host::kSuccess, "READ status");
            t.check(host::reply_words(*read) == words, "READ data differs from what was written");
            t.check(read->header.count == 4, "READ reply count");
        }
        t.check(t.accesses() == before + 9, "bus accesses: " + std::to_string(t.accesses() - before));
        const uint32_t expected[9] = {0x10, 0x11, 0x12, 0x13, 0x11, 0x10, 0x11, 0x12, 0x13};
        for (size_t i = 0; i < 9 && before + i < b.slave.log.size(); i++) {
            const auto& access = b.slave.log[before + i];
            t.check(access.address == expected[i] && access.write == (i < 4), "access " + std::to_string(i));
        }
    });

    t.run_case("READ_SPECTRUM", [&] {
        for (uint32_t start : {0x100000u, 0x107f00u}) {
            const size_t before = t.accesses();
            auto reply = t.expect_reply(client.read_spectrum(start, 256), "READ_SPECTRUM");
            if (!reply) continue;
            t.check(reply->status == host::kSuccess, "READ_SPECTRUM status");
            t.check(reply->payload.size() == 24 + 256 * 5, "READ_SPECTRUM payload size");
            const auto bins = host::reply_bins(*reply);
            bool same = bins.size() == 256;
            for (size_t i = 0; same && i < bins.size(); i++) same = bins[i] == BusSlave::pattern(start + uint32_t(i));
            t.check(same, "READ_SPECTRUM bins differ");
            t.check(t.accesses() == before + 256, "READ_SPECTRUM accesses");
        }
        // a full READ drops bits 35:32
        auto reply = t.expect_reply(client.read(0x1000, 256), "READ 256");
        if (reply) {
            const auto words = host::reply_words(*reply);
            bool same = words.size() == 256;
            for (size_t i = 0; same && i < words.size(); i++) {
                same = words[i] == uint32_t(BusSlave::pattern(0x1000 + uint32_t(i)));
            }
            t.check(same, "READ 256 words differ");
        }
    });

    t.run_case("bad FCS dropped", [&] {
        const uint32_t errors = (b.status() >> 16) & 0xff;
        const Bytes frame = client.write(0x30, {0xbad0bad0});
        t.expect_silence(frame, "frame with a bad FCS", true);
        t.check(((b.status() >> 16) & 0xff) == ((errors + 1) & 0xff), "FCS error not counted");
        auto reply = t.expect_reply(frame, "same frame with a good FCS");
        t.check(reply && reply->status == host::kSuccess, "good copy not executed");
        t.check(b.slave.value(0x30) == 0xbad0bad0, "write not done");
    });

    t.run_case("wrong session dropped", [&] {
        const uint32_t dropped = b.status() >> 24;
        host::RequestHeader header{client.session() + 1, client.next_sequence(), host::kWrite, 1, 0x31};
        t.expect_silence(host::build_request(a, header, {0xdeadbeef}), "request of another session");
        header.session = 0;
        t.expect_silence(host::build_request(a, header, {0xdeadbeef}), "request of session 0");
        t.check((b.status() >> 24) == ((dropped + 2) & 0xff), "dropped requests not counted");
        t.check(b.slave.value(0x31) != 0xdeadbeef, "dropped request written");
    });

    t.run_case("repeat answered from the cache", [&] {
        auto first = t.expect_reply(client.read(0x40, 3), "READ");
        const size_t before = t.accesses();
        b.slave.memory[0x40] = 0x0c0ffee0;
        auto again = t.expect_reply(client.last(), "repeated READ");
        t.check(t.accesses() == before, "repeat reached the bus");
        t.check(first && again && first->payload == again->payload, "repeat reply differs from the first");
        // a repeat of a WRITE does not write again
        t.expect_reply(client.write(0x41, {0x41414141}), "WRITE");
        b.slave.memory[0x41] = 0;
        t.expect_reply(client.last(), "repeated WRITE");
        t.check(b.slave.value(0x41) == 0, "repeated WRITE written again");
    });

    t.run_case("delayed duplicate of an older request dropped (L1)", [&] {
        auto open = t.expect_reply(client.open(0xb2b2b2b2, 40), "OPEN at 40");
        t.check(open && client.accept_open(*open, 0xb2b2b2b2), "OPEN");
        const Bytes request_41 = client.write(0x20, {1});
        t.check(client.last_header().sequence == 41, "sequence 41");
        t.expect_reply(request_41, "request 41");
        t.expect_reply(client.write(0x20, {2}), "request 42");
        const size_t before = t.accesses();
        t.expect_silence(request_41, "late copy of request 41");
        t.check(t.accesses() == before, "late copy executed");
        auto read = t.expect_reply(client.read(0x20, 1), "request 43");
        t.check(read && host::reply_words(*read) == std::vector<uint32_t>{2}, "value is not the one of request 42");
    });

    t.run_case("bus error status", [&] {
        size_t before = t.accesses();
        auto reply = t.expect_reply(client.read(0x2fe, 4), "READ across an error");
        if (reply) {
            t.check(reply->status == host::kBusError, "status " + std::to_string(reply->status));
            const auto words = host::reply_words(*reply);
            t.check(words.size() == 4, "READ error reply size");
            if (words.size() == 4) {
                t.check(words[0] == uint32_t(BusSlave::pattern(0x2fe)) && words[1] == uint32_t(BusSlave::pattern(0x2ff)),
                        "words before the error");
                t.check(words[2] == 0 && words[3] == 0, "words from the error on are not zero");
            }
        }
        t.check(t.accesses() == before + 3, "accesses after the error: " + std::to_string(t.accesses() - before));
        before = t.accesses();
        reply = t.expect_reply(client.write(0x2ff, {5, 6, 7}), "WRITE across an error");
        t.check(reply && reply->status == host::kBusError, "WRITE error status");
        t.check(t.accesses() == before + 2, "WRITE went on after the error");
        t.check(b.slave.value(0x2ff) == 5 && !b.slave.memory.count(0x301), "WRITE data around the error");
    });

    t.run_case("count 0 and 257 and other bad requests get status 2", [&] {
        const size_t before = t.accesses();
        struct Bad {
            uint16_t opcode;
            uint16_t count;
            uint32_t address;
            size_t words;
            const char* what;
        };
        const Bad bads[] = {{host::kRead, 0, 0x10, 0, "count 0"},
                            {host::kRead, 257, 0x10, 0, "count 257"},
                            {host::kWrite, 0, 0x10, 0, "WRITE count 0"},
                            {host::kWrite, 257, 0x10, 257, "WRITE count 257"},
                            {host::kReadSpectrum, 257, 0x100000, 0, "READ_SPECTRUM count 257"},
                            {0x0009, 1, 0x10, 0, "unknown opcode"},
                            {host::kRead, 4, 0xfffffe, 0, "range past the top"},
                            {host::kRead, 1, 0x01000000, 0, "address above 24 bits"},
                            {host::kWrite, 4, 0x10, 2, "WRITE short of data"}};
        for (const Bad& bad : bads) {
            host::RequestHeader header{client.session(), client.next_sequence(), bad.opcode, bad.count, bad.address};
            auto reply = t.expect_reply(client.raw(header, std::vector<uint32_t>(bad.words, 0x5555aaaa)), bad.what);
            if (reply) {
                t.check(reply->status == host::kBadRequest, std::string(bad.what) + ": status " +
                                                                std::to_string(reply->status));
                t.check(reply->header.count == 0 && reply->data.empty(), std::string(bad.what) + ": data returned");
            }
        }
        t.check(t.accesses() == before, "a bad request reached the bus");
    });

    t.run_case("host restart opens a new session", [&] {
        const uint32_t old_session = client.session();
        const Bytes old_request = client.write(0x50, {0x01d01d00});
        auto open = t.expect_reply(client.open(0xc3c3c3c3, 1000), "OPEN by a restarted host");
        t.check(open && client.accept_open(*open, 0xc3c3c3c3), "new OPEN");
        const uint32_t expected = ((old_session >> 24) + 1) << 24 | 0xc3c3c3;
        t.check(client.session() == expected, "new session identifier " + hex(client.session()));
        t.expect_silence(old_request, "request of the old session");
        const size_t before = t.accesses();
        auto repeat = t.expect_reply(client.open(0xc3c3c3c3, 1000), "repeated OPEN");
        t.check(repeat && open && repeat->payload == open->payload, "repeated OPEN reply differs");
        t.check(t.accesses() == before, "repeated OPEN released buffers again");
        auto write = t.expect_reply(client.write(0x50, {0x0e0e0e0e}), "request of the new session");
        t.check(write && write->status == host::kSuccess, "new session request");

        // sequence numbers wrap in serial arithmetic
        open = t.expect_reply(client.open(0xd4d4d4d4, 0xfffffffe), "OPEN near the wrap");
        t.check(open && client.accept_open(*open, 0xd4d4d4d4), "OPEN near the wrap");
        const Bytes before_wrap = client.write(0x51, {0xffffffff});
        t.expect_reply(before_wrap, "request 0xffffffff");
        t.expect_reply(client.write(0x51, {0x00000000}), "request 0x00000000");
        t.expect_silence(before_wrap, "late copy of 0xffffffff");
        auto read = t.expect_reply(client.read(0x51, 1), "request 1");
        t.check(read && host::reply_words(*read) == std::vector<uint32_t>{0}, "value after the wrap");
    });

    t.run_case("headers: zero UDP checksum, fragment, wrong address", [&] {
        host::RequestHeader header{client.session(), client.next_sequence(), host::kRead, 1, 0x51};
        const Bytes plain = host::build_request(a, header, {}, false);
        client.raw(header, {});
        auto reply = t.expect_reply(plain, "request with a zero UDP checksum");
        t.check(reply && reply->status == host::kSuccess, "zero UDP checksum rejected");

        Bytes fragment = client.read(0x52, 1);
        fragment[20] |= 0x20;   // more fragments
        fragment[24] = fragment[25] = 0;
        const uint16_t checksum = host::internet_checksum(&fragment[14], 20);
        fragment[24] = uint8_t(checksum >> 8);
        fragment[25] = uint8_t(checksum);
        t.expect_silence(fragment, "fragment");

        Bytes bad_udp = client.last();
        bad_udp[bad_udp.size() - 1] ^= 0x80;
        t.expect_silence(bad_udp, "bad UDP checksum");

        host::Addresses other = a;
        other.engine_ip = kEngineIp + 5;
        t.expect_silence(host::build_request(other, client.last_header(), {}), "other IP address");
        other = a;
        other.engine_mac = {0x02, 0, 0, 0, 0, 0x99};
        t.expect_silence(host::build_request(other, client.last_header(), {}), "other MAC address");
        auto answer = t.expect_reply(client.last(), "the same request, well formed");
        t.check(answer && answer->status == host::kSuccess, "well-formed request");
    });

    t.run_case("destination differing in one byte", [&] {
        const auto good_frames = [&] { return (b.status() >> 8) & 0xff; };
        const Bytes broadcast = host::build_arp_request(a, kEngineIp);
        Bytes own = broadcast;
        std::copy(kEngineMac.begin(), kEngineMac.end(), own.begin());
        const std::vector<std::pair<std::string, Bytes>> destinations = {{"broadcast", broadcast},
                                                                          {"own address", own}};
        for (const auto& [kind, base] : destinations) {
            // Change each destination byte alone
            for (int i = 0; i < 6; i++) {
                Bytes frame = base;
                frame[i] ^= 0x01;
                const uint32_t before = good_frames();
                const std::string what = kind + " with byte " + std::to_string(i) + " changed";
                t.expect_silence(frame, what);
                t.check(good_frames() == before, what + " counted as a good frame");
            }

            // Send the exact address
            const uint32_t before = good_frames();
            b.drain_frames();
            b.send(base);
            auto reply = b.wait_frame(50 * kMicrosecond);
            t.check(reply.has_value(), kind + ": no ARP reply");
            t.check(good_frames() == before + 1, kind + ": not counted as a good frame");
        }
    });

    t.run_case("MAC address setting", [&] {
        const host::Mac changed = {0x02, 0x00, 0x5e, 0x53, 0x53, 0x77};
        b.set_mac(changed);
        b.run(2 * kMicrosecond);
        t.expect_silence(client.read(0x10, 1), "request to the old MAC address");
        host::Addresses moved = a;
        moved.engine_mac = changed;
        b.drain_frames();
        b.send(host::build_arp_request(moved, kEngineIp));
        auto frame = b.wait_frame(50 * kMicrosecond);
        auto arp = frame ? host::parse_arp_reply(moved, frame->bytes, nullptr) : std::nullopt;
        t.check(arp && arp->sender_mac == changed, "ARP reply with the new MAC address");
        b.set_mac(kEngineMac);
        b.run(2 * kMicrosecond);
        auto reply = t.expect_reply(client.last(), "request to the restored MAC address");
        t.check(reply.has_value(), "restored MAC address");
    });
}

// Frames that wait in the receive FIFO together
void fifo_cases(Tests& t, Bench& b) {
    host::Client& client = b.client;
    const host::Addresses& a = b.addresses();
    const auto good_frames = [&] { return (b.status() >> 8) & 0xff; };
    const auto dropped = [&] { return b.status() >> 24; };

    t.run_case("two largest frames at the minimum gap", [&] {
        const uint32_t good_before = good_frames();
        const uint32_t dropped_before = dropped();
        std::vector<Bytes> data(2, Bytes(1472));
        for (size_t i = 0; i < 1472; i++) {
            data[0][i] = uint8_t(i * 13 + 1);
            data[1][i] = uint8_t(i * 29 + 2);
        }

        // Queue both at once, so the line carries 12 idle bytes and the
        // preamble between them
        b.drain_frames();
        b.send(host::build_echo_request(a, 0x5151, 1, data[0]));
        b.send(host::build_echo_request(a, 0x5151, 2, data[1]));
        for (uint16_t sequence = 1; sequence <= 2; sequence++) {
            auto frame = b.wait_frame(150 * kMicrosecond);
            t.check(frame && frame->good, "no good echo reply " + std::to_string(sequence));
            if (!frame || !frame->good) continue;
            std::string why;
            auto reply = host::parse_echo_reply(a, frame->bytes, &why);
            t.check(reply.has_value(), "echo reply does not parse: " + why);
            if (!reply) continue;
            t.check(reply->sequence == sequence, "echo reply " + std::to_string(reply->sequence) + " out of order");
            t.check(reply->data == data[sequence - 1], "echo data differs in reply " + std::to_string(sequence));
        }
        std::printf("  second reply started %.1f us after the second request ended\n", b.turnaround() / 1e3);

        b.run(2 * kMicrosecond);
        const uint32_t kept = (good_frames() - good_before) & 0xff;
        const uint32_t lost = (dropped() - dropped_before) & 0xff;
        std::printf("  frames kept %u, dropped %u\n", kept, lost);
        t.check(kept == 2 && lost == 0, "frames kept " + std::to_string(kept) + ", dropped " + std::to_string(lost));
    });

    t.run_case("ARP, echo and commands behind a stalled request", [&] {
        const uint32_t good_before = good_frames();
        const uint32_t dropped_before = dropped();
        std::vector<uint32_t> slow_words(256);
        std::vector<uint32_t> fast_words(256);
        for (uint32_t i = 0; i < 256; i++) {
            slow_words[i] = 0x5a000000 | i * 0x0301;
            fast_words[i] = 0xa5000000 | i * 0x10203;
        }
        Bytes echo_data(1472);
        for (size_t i = 0; i < echo_data.size(); i++) echo_data[i] = uint8_t(i * 11 + 5);

        // The first WRITE goes to the 50-cycle addresses, so the engine is
        // stalled on it while the rest of the burst arrives.
        const Bytes slow = client.write(0x400, slow_words);
        const host::RequestHeader slow_header = client.last_header();
        const Bytes arp = host::build_arp_request(a, kEngineIp);
        const Bytes echo = host::build_echo_request(a, 0x6262, 7, echo_data);
        const Bytes fast = client.write(0x1000, fast_words);
        const host::RequestHeader fast_header = client.last_header();
        const size_t burst = slow.size() + std::max<size_t>(arp.size(), 60) + echo.size() + fast.size();
        std::printf("  burst of %zu bytes without FCS\n", burst);

        // Send the burst back to back
        const size_t before = t.accesses();
        b.drain_frames();
        b.send(slow);
        b.send(arp);
        b.send(echo);
        b.send(fast);
        const uint64_t start = b.now();
        b.run_until([&] { return !b.line_out.busy(); }, 100 * kMicrosecond);
        const size_t slow_done = t.accesses() - before;
        std::printf("  burst on the line for %.1f us, %zu of 256 slow writes done by its end\n",
                    (b.now() - start) / 1e6, slow_done);
        t.check(slow_done < 256, "the slow WRITE ended before the burst did, so nothing waited");

        // Collect the replies, which come in the order of the requests
        std::vector<host::RgmiiReceiver::Frame> frames;
        while (frames.size() < 4) {
            auto frame = b.wait_frame(400 * kMicrosecond);
            if (!frame) break;
            t.check(frame->good, "bad frame from the engine: " + frame->problem);
            frames.push_back(*frame);
        }
        std::printf("  %zu replies, the last %.1f us after the burst began\n", frames.size(),
                    (b.now() - start) / 1e6);
        t.check(frames.size() == 4, "replies: " + std::to_string(frames.size()) + " of 4");

        const auto check_write = [&](size_t index, const host::RequestHeader& header, const char* what) {
            if (index >= frames.size()) return;
            std::string why;
            auto reply = host::parse_reply(a, frames[index].bytes, &why);
            t.check(reply.has_value(), std::string(what) + " reply does not parse: " + why);
            if (!reply) return;
            t.check(reply->header.sequence == header.sequence && reply->header.opcode == (header.opcode | 0x8000),
                    std::string(what) + " reply out of order");
            t.check(reply->status == host::kSuccess, std::string(what) + " status " + std::to_string(reply->status));
        };
        check_write(0, slow_header, "first WRITE");
        if (frames.size() > 1) {
            std::string why;
            auto reply = host::parse_arp_reply(a, frames[1].bytes, &why);
            t.check(reply && reply->sender_mac == kEngineMac, "second reply is not the ARP reply: " + why);
        }
        if (frames.size() > 2) {
            std::string why;
            auto reply = host::parse_echo_reply(a, frames[2].bytes, &why);
            t.check(reply && reply->sequence == 7 && reply->data == echo_data,
                    "third reply is not the echo reply: " + why);
        }
        check_write(3, fast_header, "second WRITE");

        // Check the registers and the counters
        t.check(t.accesses() == before + 512, "bus accesses: " + std::to_string(t.accesses() - before));
        bool same = true;
        for (uint32_t i = 0; i < 256; i++) {
            same = same && b.slave.value(0x400 + i) == slow_words[i] && b.slave.value(0x1000 + i) == fast_words[i];
        }
        t.check(same, "written words differ");
        const uint32_t kept = (good_frames() - good_before) & 0xff;
        const uint32_t lost = (dropped() - dropped_before) & 0xff;
        std::printf("  frames kept %u, dropped %u\n", kept, lost);
        t.check(kept == 4 && lost == 0, "frames kept " + std::to_string(kept) + ", dropped " + std::to_string(lost));
    });
}

void reset_cases(Tests& t, Bench& b) {
    host::Client& client = b.client;

    t.run_case("receive clock stopped in mid-frame (L2)", [&] {
        // one slow request in execution, two more committed behind it
        const size_t before = t.accesses();
        const Bytes slow = client.read(0x400, 16);
        const Bytes queued_1 = client.write(0x60, {0x66666666});
        const Bytes queued_2 = client.write(0x61, {0x77777777});
        const Bytes cut = client.write(0x62, {0x88888888});
        b.drain_frames();
        b.send(slow);
        b.send(queued_1);
        b.send(queued_2);
        b.send(cut);
        b.run_until([&] { return b.line_out.bytes_left() < 60; }, 100 * kMicrosecond);
        b.stop_rx_clock();
        const uint64_t stopped = b.now();
        b.run_until([&] { return (b.status() & 0x4) == 0; }, 5 * kMicrosecond);
        std::printf("  receive clock stopped, loss reported after %.2f us\n", (b.now() - stopped) / 1e6);
        t.check((b.status() & 0x4) == 0, "lost receive clock not reported");
        b.run(10 * kMicrosecond);
        auto slow_reply = b.wait_frame(200 * kMicrosecond);
        t.check(slow_reply && slow_reply->good, "slow request not answered");
        b.run(2 * kMicrosecond);
        t.check((b.status() & 0x20) == 0, "receive crossing still open with the clock stopped");
        b.start_rx_clock();
        const uint64_t restarted = b.now();

        // the first request after the restart, sent at once and retried
        b.drain_frames();
        b.send(client.read(0x60, 3));
        b.run_until([&] { return (b.status() & 0x20) != 0; }, 20 * kMicrosecond);
        std::printf("  receive side open again %.2f us after the restart\n", (b.now() - restarted) / 1e6);
        auto first = b.wait_frame(20 * kMicrosecond);
        std::optional<host::Reply> reply;
        if (first && first->good) reply = host::parse_reply(b.addresses(), first->bytes, nullptr);
        if (reply) std::printf("  answered at the first send\n");
        else reply = t.exchange_retrying(20, 20 * kMicrosecond);
        t.check(reply.has_value() && client.matches(*reply), "request after the restart not answered");
        if (reply) {
            const auto words = host::reply_words(*reply);
            t.check(words.size() == 3 && words[0] == uint32_t(BusSlave::pattern(0x60)) &&
                        words[1] == uint32_t(BusSlave::pattern(0x61)) && words[2] == uint32_t(BusSlave::pattern(0x62)),
                    "stale write reached the registers");
        }
        size_t slow_reads = 0;
        size_t after_reads = 0;
        for (size_t i = before; i < b.slave.log.size(); i++) {
            const auto& access = b.slave.log[i];
            if (!access.write && access.address >= 0x400 && access.address < 0x410) slow_reads++;
            else if (!access.write && access.address >= 0x60 && access.address < 0x63) after_reads++;
            else t.fail("unexpected access at " + hex(access.address));
        }
        t.check(slow_reads == 16, "slow reads: " + std::to_string(slow_reads));
        t.check(after_reads == 3, "reads after the restart: " + std::to_string(after_reads));
        t.check((b.status() & 0x24) == 0x24, "receive side not open again");
    });

    t.run_case("receive clock stopped while a WRITE is executed", [&] {
        // Send a WRITE to the 50-cycle addresses
        std::vector<uint32_t> words(16);
        for (uint32_t i = 0; i < 16; i++) words[i] = 0x3c000000 | i * 0x00010101;
        const size_t before = t.accesses();
        const Bytes write = client.write(0x400, words);
        b.drain_frames();
        b.send(write);

        // Stop the clock after two of its accesses
        b.run_until([&] { return !b.line_out.busy() && t.accesses() >= before + 2; }, 50 * kMicrosecond);
        b.stop_rx_clock();
        const uint64_t stopped = b.now();
        const size_t at_stop = t.accesses() - before;
        std::printf("  accesses done when the clock stops: %zu of 16\n", at_stop);
        t.check(at_stop >= 2 && at_stop < 16, "the WRITE was not in execution when the clock stopped");
        b.run_until([&] { return (b.status() & 0x4) == 0; }, 5 * kMicrosecond);
        std::printf("  loss reported after %.2f us\n", (b.now() - stopped) / 1e6);
        t.check((b.status() & 0x4) == 0, "lost receive clock not reported");

        // Expect the WRITE to finish and be answered
        auto received = b.wait_frame(60 * kMicrosecond);
        std::printf("  %zu accesses, WRITE answered %.2f us after the stop\n", t.accesses() - before,
                    (b.now() - stopped) / 1e6);
        t.check(received && received->good, "WRITE not answered with the clock stopped");
        if (received && received->good) {
            std::string why;
            auto reply = host::parse_reply(b.addresses(), received->bytes, &why);
            t.check(reply && client.matches(*reply) && reply->status == host::kSuccess,
                    "WRITE reply wrong: " + why);
        }
        b.run_until([&] { return (b.status() & 0x20) == 0; }, 5 * kMicrosecond);
        t.check((b.status() & 0x20) == 0, "receive FIFO not closed after the WRITE");
        b.run(10 * kMicrosecond);
        t.check((b.status() & 0x24) == 0, "receive side open with the clock stopped");

        // Check that every word is written exactly once
        std::vector<int> writes(16, 0);
        for (size_t i = before; i < b.slave.log.size(); i++) {
            const auto& access = b.slave.log[i];
            if (access.write && access.address >= 0x400 && access.address < 0x410 &&
                access.data == words[access.address - 0x400]) {
                writes[access.address - 0x400]++;
            } else {
                t.fail("unexpected access at " + hex(access.address));
            }
        }
        t.check(std::all_of(writes.begin(), writes.end(), [](int n) { return n == 1; }),
                "a word of the WRITE was not written exactly once");

        // Send a READ as soon as the receive side is released
        b.start_rx_clock();
        const uint64_t restarted = b.now();
        b.run_until([&] { return (b.status() & 0x4) != 0; }, 20 * kMicrosecond);
        std::printf("  receive side released %.2f us after the restart\n", (b.now() - restarted) / 1e6);
        t.check((b.status() & 0x4) != 0, "receive side not released after the restart");
        const size_t reads_before = t.accesses();
        auto reply = t.exchange(client.read(0x400, 16), 50 * kMicrosecond);
        t.check(reply && client.matches(*reply) && reply->status == host::kSuccess,
                "READ after the restart not answered at the first send");
        if (reply) t.check(host::reply_words(*reply) == words, "READ after the restart returns other data");
        t.check(t.accesses() == reads_before + 16, "reads after the restart: " +
                                                        std::to_string(t.accesses() - reads_before));
        t.check((b.status() & 0x24) == 0x24, "receive side not open again");
    });

    t.run_case("receive clock stopped in mid-frame", [&] {
        const auto good_frames = [&] { return (b.status() >> 8) & 0xff; };
        std::vector<uint32_t> words(64);
        for (uint32_t i = 0; i < 64; i++) words[i] = 0xc3000000 | i * 0x00020202;
        const size_t before = t.accesses();
        const uint32_t good_before = good_frames();
        const Bytes write = client.write(0x500, words);
        const host::RequestHeader write_header = client.last_header();

        // Stop the clock halfway through the frame
        b.drain_frames();
        b.send(write);
        b.run_until([&] { return b.line_out.bytes_left() < write.size() / 2; }, 20 * kMicrosecond);
        b.stop_rx_clock();
        std::printf("  clock stopped with %zu bytes of the frame left on the line\n", b.line_out.bytes_left());
        b.run_until([&] { return (b.status() & 0x24) == 0; }, 5 * kMicrosecond);
        t.check((b.status() & 0x24) == 0, "receive side not closed after the stop");
        auto lost = b.wait_frame(20 * kMicrosecond);
        t.check(!lost, "the cut frame got a reply");
        t.check(t.accesses() == before, "the cut frame reached the bus");

        // Restart the clock, which sends the rest of the cut frame
        b.start_rx_clock();
        const uint64_t restarted = b.now();
        b.run_until([&] { return (b.status() & 0x24) == 0x24; }, 20 * kMicrosecond);
        std::printf("  receive side open again %.2f us after the restart\n", (b.now() - restarted) / 1e6);
        t.check((b.status() & 0x24) == 0x24, "receive side not open again");
        t.check(good_frames() == good_before, "the cut frame was kept");

        // Retry the WRITE with its sequence number, with a READ behind it
        const Bytes read = client.read(0x500, 64);
        b.drain_frames();
        b.send(write);
        b.send(read);
        std::vector<host::Reply> replies;
        while (replies.size() < 2) {
            auto frame = b.wait_frame(100 * kMicrosecond);
            if (!frame) break;
            auto reply = frame->good ? host::parse_reply(b.addresses(), frame->bytes, nullptr) : std::nullopt;
            t.check(reply.has_value(), "bad reply after the restart");
            if (reply) replies.push_back(*reply);
        }
        t.check(replies.size() == 2, "replies after the restart: " + std::to_string(replies.size()) + " of 2");
        if (replies.size() >= 1) {
            t.check(replies[0].header.sequence == write_header.sequence && replies[0].status == host::kSuccess,
                    "retried WRITE not answered first with success");
        }
        if (replies.size() >= 2) {
            t.check(client.matches(replies[1]) && host::reply_words(replies[1]) == words,
                    "READ behind the retry returns other data");
        }
        t.check(t.accesses() == before + 128, "accesses after the restart: " + std::to_string(t.accesses() - before));
        t.check(good_frames() == ((good_before + 2) & 0xff), "frames kept after the restart: " +
                                                                  std::to_string((good_frames() - good_before) & 0xff));
    });

    t.run_case("transmit side reset alone", [&] {
        // reset in the middle of a reply on the wire
        const size_t before = t.accesses();
        b.drain_frames();
        b.send(client.read(0x1000, 256));
        b.run_until([&] { return b.tx_enable_pin(); }, 200 * kMicrosecond);
        b.run(2 * kMicrosecond);
        b.set_tx_reset(true);
        b.run(100000);
        b.check_tx_quiet = true;
        b.run(400000);
        b.check_tx_quiet = false;
        t.check((b.status() & 0x40) == 0, "transmit crossing open during the reset");
        b.set_tx_reset(false);
        b.run(kMicrosecond);
        const size_t executed = t.accesses();
        t.check(executed == before + 256, "reads of the first execution: " + std::to_string(executed - before));
        b.drain_frames();
        auto reply = t.exchange_retrying(5, 50 * kMicrosecond);
        t.check(reply && reply->status == host::kSuccess && host::reply_words(*reply).size() == 256,
                "retry after the transmit reset not answered");
        t.check(t.accesses() == executed, "retry executed again instead of answered from the cache");

        // reset while the reply is built, released before it is sent
        const size_t second = t.accesses();
        b.drain_frames();
        b.send(client.read(0x400, 4));
        b.run_until([&] { return t.accesses() > second; }, 50 * kMicrosecond);
        b.set_tx_reset(true);
        b.run(3 * kMicrosecond);
        b.set_tx_reset(false);
        auto lost = b.wait_frame(20 * kMicrosecond);
        reply = t.exchange_retrying(5, 50 * kMicrosecond);
        t.check(reply && reply->status == host::kSuccess, "request of the second transmit reset not answered");
        t.check(t.accesses() == second + 4, "second transmit reset: accesses " + std::to_string(t.accesses() - second));
        t.check(!lost || lost->good, "bad frame after the second transmit reset");
    });

    t.run_case("core reset in mid-traffic", [&] {
        b.drain_frames();
        b.send(client.read(0x400, 32));
        const size_t before = t.accesses();
        b.run_until([&] { return t.accesses() >= before + 5; }, 100 * kMicrosecond);
        b.set_core_reset(true);
        b.run_until([&] { return b.core_reset_pin(); }, kMicrosecond);
        const size_t frozen = t.accesses();
        b.phy.restart_timing();
        b.run_cycles(40);
        t.check(t.accesses() == frozen, "accesses during the core reset");
        t.check(!b.phy_reset_n(), "phy_reset_n not low during the core reset");

        // The OPEN's first byte is on the pins in the first cycle after the
        // reset. The PHY is still held in reset, so it must not get through.
        // The host keeps retrying it every 5 us until the PHY comes out of reset.
        b.set_core_reset(false);
        b.run_until([&] { return !b.core_reset_pin(); }, kMicrosecond);
        b.drain_frames();
        const Bytes open = client.open(0xe5e5e5e5, 7);
        int sends = 0;
        while (!b.phy_reset_n() && sends < 100) {
            b.send(open);
            sends++;
            b.run_until([&] { return b.phy_reset_n(); }, 5 * kMicrosecond);
        }
        std::printf("  OPEN sent %d times before phy_reset_n was released at %.1f us\n", sends, b.now() / 1e6);
        t.check(!b.line_in.has_frame() && t.accesses() == frozen, "a frame got through while the PHY was in reset");

        auto reply = t.exchange_retrying(30, 20 * kMicrosecond);
        t.check(reply && client.accept_open(*reply, 0xe5e5e5e5), "OPEN after the core reset not answered");
        t.check(reply && reply->header.session == 0x01e5e5e5, "session counter not cleared by the reset");
        size_t releases = 0;
        for (size_t i = frozen; i < b.slave.log.size(); i++) {
            const auto& access = b.slave.log[i];
            if (access.write && access.data == 2 && (access.address & 0xf0f) == 0x200) releases++;
            else t.fail("unexpected access after the reset at " + hex(access.address));
        }
        t.check(releases == kChannels, "OPEN after the reset released " + std::to_string(releases));
        auto written = t.expect_reply(client.write(0x70, {0x70707070}), "WRITE after the core reset");
        t.check(written && written->status == host::kSuccess, "WRITE after the core reset");
        b.run_until([&] { return (b.status() & 0x18) == 0x18; }, 500 * kMicrosecond);
        t.check((b.status() & 0x18) == 0x18, "PHY not set up again after the core reset");
    });

    t.run_case("retry across a board reset dropped", [&] {
        // the session before the reset has the counter value of the one after it
        const uint32_t old_session = client.session();
        b.set_core_reset(true);
        b.run_cycles(20);
        b.phy.restart_timing();
        b.set_core_reset(false);
        b.run_until([&] { return (b.status() & 0x20) != 0; }, 200 * kMicrosecond);
        auto open = t.expect_reply(client.open(0xf6f6f6f6, 7), "OPEN after the second reset");
        t.check(open && client.accept_open(*open, 0xf6f6f6f6), "OPEN after the second reset");
        t.check((client.session() >> 24) == (old_session >> 24), "sessions do not share the counter value");
        t.check(client.session() != old_session, "session identifier repeated across the reset");
        host::RequestHeader retry{old_session, 9, host::kWrite, 1, 0x71};
        t.expect_silence(host::build_request(b.addresses(), retry, {0x71717171}), "retry of the old session");
        t.check(b.slave.value(0x71) != 0x71717171, "retry of the old session executed");
    });
}

// Register accesses that the slave never answers, or answers too late
void timeout_cases(Tests& t, Bench& b) {
    host::Client& client = b.client;
    const uint64_t timeout = b.bus_timeout();
    const uint64_t reply_wait = timeout * 2 * kCoreHalf + 200 * kMicrosecond;
    const auto zeros = [](const std::vector<uint32_t>& words) {
        return std::all_of(words.begin(), words.end(), [](uint32_t word) { return word == 0; });
    };

    // A dropped access must have been held for BUS_TIMEOUT cycles, or at most
    // 4 more. Counted from the drop, its reply may start at most 8 cycles later
    // than the reply of a bus error counted from its ready.
    constexpr uint64_t kTimeoutSlack = 4;
    constexpr uint64_t kReplySlack = 8;

    // Check the one access dropped since dropped_before and time its reply
    const auto check_dropped = [&](size_t dropped_before, uint32_t address, bool write, uint64_t error_delay,
                                   bool timed) -> std::optional<BusSlave::Dropped> {
        const auto& dropped = b.slave.dropped;
        t.check(dropped.size() == dropped_before + 1,
                "accesses dropped by the engine: " + std::to_string(dropped.size() - dropped_before) + " of 1");
        if (dropped.size() != dropped_before + 1) return std::nullopt;
        const BusSlave::Dropped access = dropped.back();
        t.check(access.address == address && access.write == write,
                "dropped access at " + hex(access.address) + (access.write ? ", a write" : ", a read"));
        const uint64_t held = access.end - access.start;
        std::printf("  access at %s held for %llu cycles before it was dropped\n", hex(access.address).c_str(),
                    static_cast<unsigned long long>(held));
        t.check(held >= timeout && held <= timeout + kTimeoutSlack,
                "access held for " + std::to_string(held) + " cycles, not " + std::to_string(timeout) + " to " +
                    std::to_string(timeout + kTimeoutSlack));
        if (timed) {
            const uint64_t reply = b.reply_start_cycle();
            const int64_t after_drop = int64_t(reply) - int64_t(access.end);
            std::printf("  reply started %lld cycles after the access began, %lld after the drop (bus error: %llu)\n",
                        static_cast<long long>(reply - access.start), static_cast<long long>(after_drop),
                        static_cast<unsigned long long>(error_delay));
            t.check(reply >= access.start + timeout, "reply started before BUS_TIMEOUT had passed");
            t.check(after_drop > 0 && uint64_t(after_drop) <= error_delay + kReplySlack,
                    "reply started " + std::to_string(after_drop) + " cycles after the drop, more than " +
                        std::to_string(error_delay + kReplySlack));
        }
        return access;
    };

    t.run_case("READ from a slave that never answers", [&] {
        std::printf("  BUS_TIMEOUT is %llu cycles\n", static_cast<unsigned long long>(timeout));
        t.check(timeout > 50, "BUS_TIMEOUT is not above the latency of the 50-cycle addresses");

        // Time the reply of a READ that ends with a bus error at once
        size_t before = t.accesses();
        auto reference = t.expect_reply(client.read(0x300, 4), "READ of an error address");
        t.check(reference && reference->status == host::kBusError && t.accesses() == before + 1,
                "READ of an error address did not end at its first word");
        uint64_t error_delay = 0;
        if (t.accesses() == before + 1) error_delay = b.reply_start_cycle() - b.slave.log[before].cycle;

        // Read four words from the silent addresses
        before = t.accesses();
        const size_t dropped_before = b.slave.dropped.size();
        auto reply = t.expect_reply(client.read(0x600, 4), "READ of a silent address", reply_wait);
        if (reply) {
            t.check(reply->status == host::kBusError, "status " + std::to_string(reply->status));
            t.check(reply->header.count == 4, "reply count " + std::to_string(reply->header.count));
            const auto words = host::reply_words(*reply);
            t.check(words.size() == 4 && zeros(words), "reply data not four zero words");
        }
        check_dropped(dropped_before, 0x600, false, error_delay, reply.has_value());
        t.check(t.accesses() == before, "words after the timeout reached the bus: " +
                                            std::to_string(t.accesses() - before));
    });

    t.run_case("WRITE to a slave that never answers", [&] {
        const std::vector<uint32_t> words = {0x61000001, 0x61000002, 0x61000003, 0x61000004};

        // Time the reply of a WRITE that ends with a bus error at its third word
        size_t before = t.accesses();
        auto reference = t.expect_reply(client.write(0x2fe, words), "WRITE across an error address");
        t.check(reference && reference->status == host::kBusError && t.accesses() == before + 3,
                "WRITE across an error address did not end at its third word");
        uint64_t error_delay = 0;
        if (t.accesses() == before + 3) error_delay = b.reply_start_cycle() - b.slave.log[before + 2].cycle;

        // Write two words below the silent addresses and two into them
        before = t.accesses();
        const size_t dropped_before = b.slave.dropped.size();
        auto reply = t.expect_reply(client.write(0x5fe, words), "WRITE into the silent addresses", reply_wait);
        if (reply) {
            t.check(reply->status == host::kBusError, "status " + std::to_string(reply->status));
            t.check(reply->header.count == 0 && reply->data.empty(), "WRITE reply carries data");
        }
        auto dropped = check_dropped(dropped_before, 0x600, true, error_delay, reply.has_value());
        if (dropped) t.check(dropped->data == words[2], "dropped write carried " + hex(dropped->data));
        t.check(t.accesses() == before + 2, "completed writes: " + std::to_string(t.accesses() - before) + " of 2");
        for (size_t i = before; i < b.slave.log.size(); i++) {
            const auto& access = b.slave.log[i];
            const uint32_t offset = access.address - 0x5fe;
            t.check(access.write && offset < 2 && access.data == words[offset],
                    "unexpected access at " + hex(access.address));
        }
        t.check(!b.slave.memory.count(0x600) && !b.slave.memory.count(0x601), "a silent address was written");
    });

    t.run_case("READ and WRITE after the timeouts", [&] {
        const std::vector<uint32_t> words = {0x0a0a0001, 0x0a0a0002, 0x0a0a0003, 0x0a0a0004};
        const size_t before = t.accesses();
        const size_t dropped_before = b.slave.dropped.size();
        auto written = t.expect_reply(client.write(0xa0, words), "WRITE");
        t.check(written && written->status == host::kSuccess, "WRITE after the timeouts failed");
        auto read = t.expect_reply(client.read(0xa0, 4), "READ");
        t.check(read && read->status == host::kSuccess && host::reply_words(*read) == words,
                "READ after the timeouts returns other data");
        auto slow = t.expect_reply(client.read(0x400, 2), "READ of the 50-cycle addresses");
        t.check(slow && slow->status == host::kSuccess &&
                    host::reply_words(*slow) ==
                        std::vector<uint32_t>{uint32_t(b.slave.value(0x400)), uint32_t(b.slave.value(0x401))},
                "READ of the 50-cycle addresses returns other data");
        t.check(t.accesses() == before + 10, "bus accesses: " + std::to_string(t.accesses() - before) + " of 10");
        t.check(b.slave.dropped.size() == dropped_before, "a normal access was dropped");
    });

    t.run_case("receive clock stopped while an access waits for its timeout", [&] {
        const size_t before = t.accesses();
        const size_t dropped_before = b.slave.dropped.size();

        // Stop the clock while the READ waits on the bus
        b.drain_frames();
        b.send(client.read(0x610, 4));
        b.run_until([&] { return b.slave.waiting_unanswered(); }, 50 * kMicrosecond);
        t.check(b.slave.waiting_unanswered(), "READ of a silent address not on the bus");
        b.stop_rx_clock();
        const uint64_t stopped = b.now();
        b.run_until([&] { return (b.status() & 0x4) == 0; }, 5 * kMicrosecond);
        std::printf("  loss reported after %.2f us\n", (b.now() - stopped) / 1e6);
        t.check((b.status() & 0x4) == 0, "lost receive clock not reported");

        // Expect the timeout to end the READ and the drain behind it
        auto received = b.wait_frame(reply_wait);
        if (received) std::printf("  READ answered %.2f us after the stop\n", (b.now() - stopped) / 1e6);
        t.check(received && received->good, "READ not answered with the clock stopped");
        if (received && received->good) {
            std::string why;
            auto reply = host::parse_reply(b.addresses(), received->bytes, &why);
            t.check(reply && client.matches(*reply), "reply does not match the READ: " + why);
            if (reply) {
                const auto words = host::reply_words(*reply);
                t.check(reply->status == host::kBusError && words.size() == 4 && zeros(words),
                        "reply not a bus error with four zero words");
            }
        }
        check_dropped(dropped_before, 0x610, false, 0, false);
        b.run_until([&] { return (b.status() & 0x20) == 0; }, 5 * kMicrosecond);
        t.check((b.status() & 0x20) == 0, "receive FIFO not closed after the timeout");
        b.run(5 * kMicrosecond);
        t.check((b.status() & 0x24) == 0, "receive side open with the clock stopped");

        // Send a READ once the receive side is open again
        b.start_rx_clock();
        const uint64_t restarted = b.now();
        b.run_until([&] { return (b.status() & 0x24) == 0x24; }, 20 * kMicrosecond);
        if ((b.status() & 0x24) == 0x24) {
            std::printf("  receive side open again %.2f us after the restart\n", (b.now() - restarted) / 1e6);
        }
        t.check((b.status() & 0x24) == 0x24, "receive side not open again");
        auto reply = t.expect_reply(client.read(0x1000, 4), "READ after the restart");
        std::vector<uint32_t> expected;
        for (uint32_t i = 0; i < 4; i++) expected.push_back(uint32_t(b.slave.value(0x1000 + i)));
        t.check(reply && reply->status == host::kSuccess && host::reply_words(*reply) == expected,
                "READ after the restart returns other data");
        t.check(t.accesses() == before + 4, "bus accesses: " + std::to_string(t.accesses() - before) + " of 4");
    });

    t.run_case("late ready after a timeout", [&] {
        // Queue a READ of a late address and a READ of normal addresses behind it
        const auto run = [&](uint32_t late, uint32_t next, uint64_t delay) -> int64_t {
            b.slave.late_delay = delay;
            const size_t before = t.accesses();
            const size_t dropped_before = b.slave.dropped.size();
            const size_t answers_before = b.slave.late_answers.size();
            const Bytes late_read = client.read(late, 2);
            const host::RequestHeader late_header = client.last_header();
            const Bytes next_read = client.read(next, 4);
            const host::RequestHeader next_header = client.last_header();
            b.drain_frames();
            b.send(late_read);
            b.send(next_read);

            std::vector<host::Reply> replies;
            while (replies.size() < 2) {
                auto frame = b.wait_frame(reply_wait);
                if (!frame) break;
                auto reply = frame->good ? host::parse_reply(b.addresses(), frame->bytes, nullptr) : std::nullopt;
                t.check(reply.has_value(), "bad reply");
                if (reply) replies.push_back(*reply);
            }
            t.check(replies.size() == 2, "replies: " + std::to_string(replies.size()) + " of 2");
            if (replies.size() >= 1) {
                const auto words = host::reply_words(replies[0]);
                t.check(replies[0].header.sequence == late_header.sequence && replies[0].status == host::kBusError &&
                            words.size() == 2 && zeros(words),
                        "READ of the late address not answered first with a bus error and zero data");
            }
            std::vector<uint32_t> expected;
            for (uint32_t i = 0; i < 4; i++) expected.push_back(uint32_t(b.slave.value(next + i)));
            if (replies.size() >= 2) {
                t.check(replies[1].header.sequence == next_header.sequence &&
                            replies[1].status == host::kSuccess && host::reply_words(replies[1]) == expected,
                        "READ behind the late address does not get its own data");
            }

            // Place the late ready against the drop and the next access
            check_dropped(dropped_before, late, false, 0, false);
            t.check(b.slave.late_answers.size() == answers_before + 1, "late ready not raised");
            t.check(t.accesses() == before + 4, "bus accesses: " + std::to_string(t.accesses() - before) + " of 4");
            if (b.slave.late_answers.size() != answers_before + 1 || t.accesses() != before + 4 ||
                b.slave.dropped.size() != dropped_before + 1) {
                return -1;
            }
            const uint64_t drop = b.slave.dropped.back().end;
            const uint64_t answer = b.slave.late_answers.back().cycle;
            const uint64_t start = b.slave.log[before].start;
            std::printf("  late ready %llu cycles after the drop, %lld cycles before the next access\n",
                        static_cast<unsigned long long>(answer - drop),
                        static_cast<long long>(int64_t(start) - int64_t(answer)));
            t.check(start >= answer + 2, "late ready raised while the next access was on the bus");
            return int64_t(start) - int64_t(drop);
        };

        std::printf("  late ready right after the drop\n");
        const int64_t gap = run(0x700, 0x1000, 1);
        if (gap >= 0 && gap <= 4) t.fail("next access " + std::to_string(gap) + " cycles after the drop, too soon");
        if (gap > 4) {
            std::printf("  late ready just before the next access\n");
            run(0x708, 0x800, uint64_t(gap) - 4);
        }
    });
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    Bench bench(context.get());
    Tests tests(bench);

    host_model_cases(tests);
    protocol_cases(tests, bench);
    fifo_cases(tests, bench);
    reset_cases(tests, bench);
    timeout_cases(tests, bench);

    std::printf("simulated %.1f us, %llu clk_core cycles\n", bench.now() / 1e6,
                static_cast<unsigned long long>(bench.cycle()));
    std::printf("%d passed, %d failed\n", tests.passed(), tests.failed());
    return tests.failed() == 0 ? 0 : 1;
}
