// Register bus testbench

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <set>
#include <string>
#include <vector>

#include "Vtb_bus.h"
#include "host_model.h"
#include "verilated.h"

namespace {

using host::Bytes;

constexpr uint64_t kCoreHalf = 5556;    // ps, 90 MHz
constexpr uint64_t kSampleHalf = 5000;  // ps, 100 MHz
constexpr uint64_t kSampleStart = 1300;
constexpr uint64_t kNever = ~uint64_t(0);
constexpr uint64_t kHeldData = 0xbadbadbadull;
constexpr uint32_t kClockStatus = 0x0fa00072;

constexpr host::Mac kEngineMac = {0x02, 0x00, 0x5e, 0x53, 0x53, 0x41};
constexpr uint32_t kEngineIp = 0xc0a80a02;
constexpr host::Mac kHostMac = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};
constexpr uint32_t kHostIp = 0xc0a80a01;
constexpr uint16_t kHostPort = 40000;

enum Slave { kAvg, kSched, kBridge, kRxCore, kSlaves };
const char* const kSlaveNames[kSlaves] = {"averaging unit", "scheduler", "sample bridge", "receiver core registers"};

std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
    return text;
}

std::string number(int64_t value) { return std::to_string(value); }

// Register slave on clk_core, with held answers for silent addresses
class SlaveModel {
public:
    explicit SlaveModel(uint64_t salt) : salt_(salt) {}

    uint64_t value(uint32_t address) const {
        auto found = memory.find(address);
        if (found != memory.end()) return found->second;
        return ((uint64_t(address) * 0x9e3779b97ull) ^ salt_) & 0xfffffffffull;
    }

    // one edge: inputs of the cycle before, outputs for the cycle after
    void edge(uint64_t cycle, bool reset, bool select, uint32_t address, uint32_t write_data, bool write, bool read) {
        const bool answered = ready;
        ready = false;
        error = false;
        read_data = 0;
        if (reset) {
            busy_ = false;
            holding_ = false;
            return;
        }

        // raise a held answer in its cycle, whatever the bus shows then
        if (holding_ && cycle == fire_at) {
            holding_ = false;
            busy_ = false;
            ready = true;
            read_data = kHeldData;
            fired.push_back(cycle);
            return;
        }
        if (busy_ && !holding_) {
            if (--left_ == 0) finish();
            return;
        }
        if (busy_ || answered || !select || !(read || write)) return;

        starts++;
        busy_ = true;
        address_ = address;
        write_ = write;
        data_ = write_data;
        log.push_back({cycle - 1, address, write, write_data});
        if (write) {
            memory[address] = write_data;
            writes[address]++;
        }
        if (silent.count(address)) {
            holding_ = true;
            return;
        }
        left_ = latency - 1;
        if (left_ == 0) finish();
    }

    bool holding() const { return holding_; }

    struct Access {
        uint64_t cycle;    // cycle in which the select was seen
        uint32_t address;
        bool write;
        uint32_t data;
    };

    // test controls
    int latency = 2;
    std::set<uint32_t> silent;
    uint64_t fire_at = kNever;

    // outputs
    bool ready = false;
    bool error = false;
    uint64_t read_data = 0;

    // record
    std::map<uint32_t, uint64_t> memory;
    std::map<uint32_t, int> writes;
    std::vector<Access> log;
    std::vector<uint64_t> fired;
    uint64_t starts = 0;

private:
    void finish() {
        busy_ = false;
        ready = true;
        if (!write_) read_data = value(address_);
    }

    uint64_t salt_;
    bool busy_ = false;
    bool holding_ = false;
    int left_ = 0;
    uint32_t address_ = 0;
    bool write_ = false;
    uint32_t data_ = 0;
};

// Sample side of the bridge
class SampleModel {
public:
    uint32_t value(uint32_t address) const {
        auto found = memory.find(address);
        if (found != memory.end()) return found->second;
        return uint32_t(address * 0x2545f491u) ^ 0x5a3c0000u;
    }

    void edge(bool reset, bool request, bool write, uint32_t address, uint32_t write_data) {
        ready = false;
        if (reset) {
            left_ = 0;
            return;
        }
        if (left_ > 0 && --left_ == 0) {
            ready = true;
            read_data = write_ ? 0 : value(address_);
        }
        if (request) {
            requests++;
            address_ = address;
            write_ = write;
            if (write) {
                memory[address] = write_data;
                writes[address]++;
            }
            left_ = 2;
        }
    }

    bool ready = false;
    uint32_t read_data = 0;
    std::map<uint32_t, uint32_t> memory;
    std::map<uint32_t, int> writes;
    uint64_t requests = 0;

private:
    int left_ = 0;
    uint32_t address_ = 0;
    bool write_ = false;
};

// Bus side of the engine, for accesses the engine cannot place in time
class MasterModel {
public:
    struct Result {
        uint64_t raised;   // first cycle with read or write
        uint64_t ended;    // first cycle without
        bool ready;
        bool error;
        uint64_t data;
        uint32_t address;
    };

    void start(uint32_t address, bool write, uint32_t data) {
        pending_ = true;
        next_address_ = address;
        next_write_ = write;
        next_data_ = data;
    }

    // edge at the start of cycle, with the response seen in the cycle before
    void edge(uint64_t cycle, bool reset, bool ready, bool error, uint64_t data) {
        if (reset) {
            active = false;
            pending_ = false;
            quiet_ = 0;
            return;
        }
        if (active) {
            waited_++;
            if (misbehave && waited_ == 2) address++;
            if (ready) {
                active = false;
                results.back().ended = cycle;
                results.back().ready = true;
                results.back().error = error;
                results.back().data = data;
            } else if (timeout != 0 && waited_ >= timeout) {
                active = false;
                results.back().ended = cycle;
                quiet_ = 4;
            }
            return;
        }
        if (quiet_ > 0) {
            quiet_--;
            if (quiet_ > 0) return;
        }
        if (pending_) {
            pending_ = false;
            active = true;
            waited_ = 0;
            address = next_address_;
            write = next_write_;
            write_data = next_data_;
            results.push_back({cycle, 0, false, false, 0, address});
        }
    }

    bool busy() const { return active || pending_ || quiet_ > 0; }

    uint64_t timeout = 0;
    bool misbehave = false;
    bool active = false;
    uint32_t address = 0;
    bool write = false;
    uint32_t write_data = 0;
    std::vector<Result> results;

private:
    bool pending_ = false;
    uint32_t next_address_ = 0;
    bool next_write_ = false;
    uint32_t next_data_ = 0;
    uint64_t waited_ = 0;
    int quiet_ = 0;
};

// Values of one clk_core cycle, read before the edge that ends it
struct CycleView {
    bool reset;
    uint32_t engine_address;
    uint32_t engine_write_data;
    bool engine_read;
    bool engine_write;
    bool engine_ready;
    bool engine_error;
    uint64_t engine_read_data;
    uint32_t decoder_address;
    uint32_t decoder_write_data;
    bool decoder_read;
    bool decoder_write;
    bool decoder_ready;
    bool decoder_error;
    std::array<bool, kSlaves> select;
    std::array<bool, kSlaves> slave_ready;
    bool rst_core_half;
};

// Both sides of the stage and every select
class Monitor {
public:
    struct Access {
        uint64_t index;
        uint64_t start;     // first cycle with read or write
        uint64_t end = 0;   // first cycle without, 0 while it lasts
        uint32_t address;
        bool write;
        uint32_t write_data;
        bool taken = false; // a ready ended it
        bool error = false;
        uint64_t data = 0;
        uint64_t taken_cycle = 0;
    };

    struct Selection {
        uint64_t cycle;
        int slave;
        uint64_t index;     // decoder side access, 0 when none was on
        uint32_t address;
    };

    struct Response {
        uint64_t cycle;
        uint64_t index;     // decoder side access the response came during or after
        bool during;        // the access was still on at the decoder
    };

    void observe(uint64_t cycle, const CycleView& v) {
        if (v.reset) {
            engine_on_ = false;
            decoder_on_ = false;
            previous_ = v;
            previous_valid_ = false;
            return;
        }
        const bool engine_on = v.engine_read || v.engine_write;
        const bool decoder_on = v.decoder_read || v.decoder_write;

        // engine side accesses and the readies it takes
        if (engine_on && !engine_on_) {
            engine.push_back({++engine_count_, cycle, 0, v.engine_address, v.engine_write, v.engine_write_data});
            if (v.engine_read && v.engine_write) fault(cycle, "read and write together at the engine");
        } else if (engine_on) {
            const Access& a = engine.back();
            if (v.engine_address != a.address || v.engine_write != a.write ||
                (a.write && v.engine_write_data != a.write_data)) {
                fault(cycle, "engine request changed before its ready");
            }
        } else if (engine_on_) {
            engine.back().end = cycle;
        }
        if (v.engine_ready) {
            // the stage passes on the decoder's response of the cycle before
            const bool from_decoder = previous_valid_ && previous_.decoder_ready;
            if (!from_decoder) fault(cycle, "ready at the engine without a decoder response one cycle earlier");
            const uint64_t tag = from_decoder ? decoder_response_tag_ : 0;
            if (engine_on) {
                Access& a = engine.back();
                a.taken = true;
                a.error = v.engine_error;
                a.data = v.engine_read_data;
                a.taken_cycle = cycle;
                if (tag != a.index) {
                    fault(cycle, "engine access " + number(int64_t(a.index)) + " at " + hex(a.address) +
                                     " ended by the response to access " + number(int64_t(tag)));
                }
            } else {
                ignored.push_back({cycle, tag, false});
            }
        }

        // decoder side accesses
        if (decoder_on && !decoder_on_) {
            decoder.push_back({++decoder_count_, cycle, 0, v.decoder_address, v.decoder_write, v.decoder_write_data});
            decoder_position_[decoder_count_] = decoder.size() - 1;
        } else if (decoder_on) {
            const Access& a = decoder.back();
            if (v.decoder_address != a.address || v.decoder_write != a.write ||
                (a.write && v.decoder_write_data != a.write_data)) {
                fault(cycle, "decoder request changed before its ready");
            }
        } else if (decoder_on_) {
            decoder.back().end = cycle;
        }
        const uint64_t index = decoder.empty() || decoder.back().index <= reset_floor_ ? 0 : decoder.back().index;
        if (v.decoder_ready) {
            decoder_response_tag_ = index;
            responses.push_back({cycle, index, decoder_on});
        }

        // A select counts when it rises, or stays high after the slave's own
        // ready, because the slave then takes it as a new access.
        for (int s = 0; s < kSlaves; s++) {
            if (!v.select[s]) continue;
            const bool fresh = !previous_valid_ || !previous_.select[s] || previous_.slave_ready[s];
            if (!fresh) continue;
            selections.push_back({cycle, s, decoder_on ? index : 0, v.decoder_address});
            if (!decoder_on) {
                fault(cycle, std::string(kSlaveNames[s]) + " selected with no request at the decoder");
                continue;
            }
            int& count = per_access_[index];
            count++;
            if (count > 1) {
                double_selects++;
                fault(cycle, "access " + number(int64_t(index)) + " at " + hex(v.decoder_address) + " selected " +
                                 std::string(kSlaveNames[s]) + ", its selection number " + number(count));
            }
        }
        int high = 0;
        for (int s = 0; s < kSlaves; s++) high += v.select[s];
        if (high > 1) fault(cycle, "more than one slave selected");

        engine_on_ = engine_on;
        decoder_on_ = decoder_on;
        previous_ = v;
        previous_valid_ = true;
    }

    int selections_of(uint64_t index) const {
        auto found = per_access_.find(index);
        return found == per_access_.end() ? 0 : found->second;
    }

    int selections_of(uint64_t index, int slave) const {
        int count = 0;
        for (const auto& s : selections) count += s.index == index && s.slave == slave;
        return count;
    }

    // the decoder side access that carried an engine access
    const Access* decoder_access(uint64_t index) const {
        auto found = decoder_position_.find(index);
        return found == decoder_position_.end() ? nullptr : &decoder[found->second];
    }

    void fault(uint64_t cycle, const std::string& text) {
        faults.push_back("cycle " + number(int64_t(cycle)) + ": " + text);
    }

    // An access that a core reset cuts inside the stage never reaches the
    // decoder, so both counts go on from the larger one.
    void restart_indices() {
        engine_count_ = decoder_count_ = std::max(engine_count_, decoder_count_);
        reset_floor_ = engine_count_;
    }

    std::vector<Access> engine;
    std::vector<Access> decoder;
    std::vector<Selection> selections;
    std::vector<Response> responses;
    std::vector<Response> ignored;
    std::vector<std::string> faults;
    uint64_t double_selects = 0;

private:
    bool engine_on_ = false;
    bool decoder_on_ = false;
    bool previous_valid_ = false;
    CycleView previous_{};
    uint64_t decoder_response_tag_ = 0;
    std::map<uint64_t, int> per_access_;
    uint64_t engine_count_ = 0;
    uint64_t decoder_count_ = 0;
    uint64_t reset_floor_ = 0;
    std::map<uint64_t, size_t> decoder_position_;
};

class Bench {
public:
    explicit Bench(VerilatedContext* context)
        : top_(std::make_unique<Vtb_bus>(context)),
          avg(0x5a5a5a5a5ull),
          sched(0x3c3c3c3c3ull),
          addresses_{kHostMac, kHostIp, kHostPort, kEngineMac, kEngineIp},
          client(addresses_) {
        top_->clk_core = 0;
        top_->clk_sample = 0;
        top_->rst_core = 1;
        top_->clock_good = 1;
        top_->clock_status = kClockStatus;
        top_->eval();
    }

    ~Bench() { top_->final(); }

    Vtb_bus& top() { return *top_; }
    uint64_t cycle() const { return cycle_; }
    uint64_t bus_timeout() const { return top_->bus_timeout; }
    const host::Addresses& addresses() const { return addresses_; }

    // Advance to the next rising edge of clk_core and through it
    void tick() {
        for (;;) {
            if (next_sample_ < next_core_) {
                now_ = next_sample_;
                next_sample_ += kSampleHalf;
                sample_edge();
                continue;
            }
            now_ = next_core_;
            next_core_ += kCoreHalf;
            if (top_->clk_core) {
                top_->clk_core = 0;
                top_->eval();
                continue;
            }
            core_edge();
            return;
        }
    }

    void run(uint64_t cycles) {
        for (uint64_t i = 0; i < cycles; i++) tick();
    }

    bool run_until(const std::function<bool()>& done, uint64_t cycles) {
        for (uint64_t i = 0; i < cycles; i++) {
            if (done()) return true;
            tick();
        }
        return done();
    }

    // Hold the core reset for some cycles and release it after an edge, so
    // the cycle after the return is the first one out of reset
    void core_reset(uint64_t cycles) {
        top_->rst_core = 1;
        top_->eval();
        resets_ = true;
        run(cycles);
        top_->rst_core = 0;
        top_->eval();
        resets_ = false;
        released_ = cycle_;
        monitor.restart_indices();
        rx_queue_.clear();
        rx_position_ = 0;
        tx_bytes_.clear();
    }

    uint64_t released() const { return released_; }

    void send(const Bytes& frame) {
        Bytes padded = frame;
        if (padded.size() < 60) padded.resize(60, 0);
        rx_queue_.push_back(padded);
    }

    std::optional<Bytes> wait_frame(uint64_t cycles) {
        if (!run_until([&] { return !tx_frames_.empty(); }, cycles)) return std::nullopt;
        Bytes frame = tx_frames_.front();
        tx_frames_.pop_front();
        return frame;
    }

    size_t rollbacks() const { return rollbacks_; }

    // called after every clk_core edge, before the slave models drive the cycle
    std::function<void(uint64_t)> hook;

    SlaveModel avg;
    SlaveModel sched;
    SampleModel sample;
    MasterModel master;
    Monitor monitor;
    bool bridge_hold = false;

private:
    CycleView view() const {
        CycleView v{};
        v.reset = top_->rst_core;
        v.engine_address = top_->engine_address;
        v.engine_write_data = top_->engine_write_data;
        v.engine_read = top_->engine_read;
        v.engine_write = top_->engine_write;
        v.engine_ready = top_->engine_ready;
        v.engine_error = top_->engine_error;
        v.engine_read_data = top_->engine_read_data;
        v.decoder_address = top_->decoder_address;
        v.decoder_write_data = top_->decoder_write_data;
        v.decoder_read = top_->decoder_read;
        v.decoder_write = top_->decoder_write;
        v.decoder_ready = top_->decoder_ready;
        v.decoder_error = top_->decoder_error;
        v.select = {bool(top_->avg_select), bool(top_->sched_select), bool(top_->bridge_select),
                    bool(top_->rx_core_select)};
        v.slave_ready = {bool(top_->avg_ready), bool(top_->sched_ready), bool(top_->bridge_ready),
                         bool(top_->rx_core_ready)};
        v.rst_core_half = top_->rst_core_half;
        return v;
    }

    void core_edge() {
        const CycleView v = view();
        const bool tx_write = top_->tx_write;
        const uint16_t tx_data = top_->tx_data;
        const bool tx_commit = top_->tx_commit;
        const bool tx_rollback = top_->tx_rollback;

        top_->clk_core = 1;
        top_->eval();
        cycle_++;

        monitor.observe(cycle_ - 1, v);

        // collect reply frames as the transmit FIFO would take them
        if (tx_write) tx_bytes_.push_back(uint8_t(tx_data & 0xff));
        if (tx_rollback) {
            tx_bytes_.clear();
            rollbacks_++;
        } else if (tx_commit) {
            tx_frames_.push_back(tx_bytes_);
            tx_bytes_.clear();
        }

        if (hook) hook(cycle_);

        const bool reset = v.reset || top_->rst_core;
        avg.edge(cycle_, reset, v.select[kAvg], v.decoder_address, v.decoder_write_data, v.decoder_write,
                 v.decoder_read);
        sched.edge(cycle_, reset, v.select[kSched], v.decoder_address, v.decoder_write_data, v.decoder_write,
                   v.decoder_read);
        master.edge(cycle_, reset, v.engine_ready, v.engine_error, v.engine_read_data);

        // write request frames into the receive FIFO, one byte a cycle
        top_->rx_write = 0;
        top_->rx_commit = 0;
        if (!reset && !rx_queue_.empty() && (rx_position_ > 0 || top_->rx_ready_for_frame)) {
            const Bytes& frame = rx_queue_.front();
            const bool last = rx_position_ + 1 == frame.size();
            top_->rx_write = 1;
            top_->rx_write_data = frame[rx_position_] | (last ? 0x100 : 0);
            top_->rx_commit = last;
            rx_position_++;
            if (last) {
                rx_queue_.pop_front();
                rx_position_ = 0;
            }
        }

        drive();
    }

    void drive() {
        top_->avg_ready = avg.ready;
        top_->avg_error = avg.error;
        top_->avg_read_data = avg.read_data;
        top_->sched_ready = sched.ready;
        top_->sched_error = sched.error;
        top_->sched_read_data = sched.read_data;
        top_->use_master = use_master;
        top_->master_address = master.address;
        top_->master_write_data = master.write_data;
        top_->master_read = master.active && !master.write;
        top_->master_write = master.active && (master.write || master.misbehave);
        top_->bridge_hold = bridge_hold;
        top_->rst_core = resets_;
        top_->eval();
    }

    void sample_edge() {
        if (top_->clk_sample) {
            top_->clk_sample = 0;
            top_->eval();
            return;
        }
        const bool reset = top_->rst_sample;
        const bool request = top_->register_request;
        const bool write = top_->register_write;
        const uint32_t address = top_->register_address;
        const uint32_t data = top_->register_write_data;
        top_->clk_sample = 1;
        top_->eval();
        sample.edge(reset || top_->rst_sample, request, write, address, data);
        top_->register_ready = sample.ready;
        top_->register_error = 0;
        top_->register_read_data = sample.read_data;
        top_->eval();
    }

    std::unique_ptr<Vtb_bus> top_;
    uint64_t now_ = 0;
    uint64_t cycle_ = 0;
    uint64_t next_core_ = kCoreHalf;
    uint64_t next_sample_ = kSampleStart;
    bool resets_ = true;
    uint64_t released_ = 0;
    std::deque<Bytes> rx_queue_;
    size_t rx_position_ = 0;
    Bytes tx_bytes_;
    std::deque<Bytes> tx_frames_;
    size_t rollbacks_ = 0;
    host::Addresses addresses_;

public:
    host::Client client;
    bool use_master = false;
};

// Checks and the case list
class Tests {
public:
    Tests(Bench& bench, VerilatedContext* context) : bench_(bench), context_(context) {}

    // +only=TEXT runs the setup and the cases whose names contain TEXT
    std::string only;

    void run_case(const std::string& name, const std::function<void()>& body) {
        if (!only.empty() && name.find(only) == std::string::npos && name.rfind("setup", 0) != 0) return;
        std::printf("case %s\n", name.c_str());
        std::fflush(stdout);
        failures_ = 0;
        const size_t faults = bench_.monitor.faults.size();
        const int errors = context_->errorCount();
        body();
        bench_.hook = nullptr;
        for (size_t i = faults; i < bench_.monitor.faults.size(); i++) fail("monitor: " + bench_.monitor.faults[i]);
        if (context_->errorCount() != errors) {
            fail("RTL assertions fired: " + number(context_->errorCount() - errors));
        }
        if (failures_ == 0) {
            passed_++;
            std::printf("  PASS %s\n", name.c_str());
        } else {
            failed_++;
            std::printf("  FAIL %s\n", name.c_str());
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

    void note(const std::string& text) { std::printf("  %s\n", text.c_str()); }

    int passed() const { return passed_; }
    int failed() const { return failed_; }

    std::optional<host::Reply> exchange(const Bytes& frame, const std::string& what, uint64_t cycles = 200000) {
        bench_.send(frame);
        auto received = bench_.wait_frame(cycles);
        if (!received) {
            fail(what + ": no reply within " + number(int64_t(cycles)) + " cycles");
            return std::nullopt;
        }
        std::string why;
        auto reply = host::parse_reply(bench_.addresses(), *received, &why);
        if (!reply) {
            fail(what + ": reply does not parse: " + why);
            return std::nullopt;
        }
        check(bench_.client.matches(*reply), what + ": reply does not match the request");
        return reply;
    }

private:
    Bench& bench_;
    VerilatedContext* context_;
    int passed_ = 0;
    int failed_ = 0;
    int failures_ = 0;
};

// Engine accesses made since a mark
struct Window {
    size_t first;
    size_t end;
};

Window since(const Bench& b, size_t mark) { return {mark, b.monitor.engine.size()}; }

void open_session(Tests& t, Bench& b, uint32_t nonce) {
    const Bytes frame = b.client.open(nonce, b.client.next_sequence() + 1);
    auto reply = t.exchange(frame, "OPEN");
    t.check(reply && b.client.accept_open(*reply, nonce), "OPEN not accepted");
}

// Check status, data, and one access and one selection per word
void check_request(Tests& t, Bench& b, const std::optional<host::Reply>& reply, size_t mark, uint16_t opcode,
                   uint32_t address, uint16_t count, int slave, const std::vector<uint64_t>& expected,
                   size_t good_words, const std::string& what, bool failing_selected = true) {
    const bool stops = good_words < count;
    if (!reply) return;
    t.check(reply->status == (stops ? host::kBusError : host::kSuccess),
            what + ": status " + number(reply->status) + ", expected " + number(stops ? 1 : 0));
    if (opcode == host::kRead) {
        const auto words = host::reply_words(*reply);
        t.check(words.size() == count, what + ": " + number(int64_t(words.size())) + " words returned");
        for (size_t i = 0; i < words.size() && i < count; i++) {
            const uint32_t want = i < good_words ? uint32_t(expected[i]) : 0;
            if (words[i] != want) {
                t.fail(what + ": word " + number(int64_t(i)) + " is " + hex(words[i]) + ", expected " + hex(want));
                break;
            }
        }
    } else if (opcode == host::kReadSpectrum) {
        const auto bins = host::reply_bins(*reply);
        t.check(bins.size() == count, what + ": " + number(int64_t(bins.size())) + " bins returned");
        for (size_t i = 0; i < bins.size() && i < count; i++) {
            const uint64_t want = i < good_words ? expected[i] : 0;
            if (bins[i] != want) {
                t.fail(what + ": bin " + number(int64_t(i)) + " is " + hex(bins[i]) + ", expected " + hex(want));
                break;
            }
        }
    }

    // one access per word up to the first error, each selecting its slave once
    const Window w = since(b, mark);
    const size_t accesses = w.end - w.first;
    t.note(what + ": status " + number(reply->status) + ", " + number(int64_t(accesses)) + " accesses");
    const size_t want_accesses = stops ? good_words + 1 : count;
    t.check(accesses == want_accesses,
            what + ": " + number(int64_t(accesses)) + " bus accesses, expected " + number(int64_t(want_accesses)));
    for (size_t i = w.first; i < w.end; i++) {
        const auto& a = b.monitor.engine[i];
        const size_t word = i - w.first;
        if (a.address != address + word) {
            t.fail(what + ": access " + number(int64_t(word)) + " at " + hex(a.address));
            break;
        }
        const int selected = slave < 0 ? b.monitor.selections_of(a.index) : b.monitor.selections_of(a.index, slave);
        const int want = slave < 0 || (word == good_words && !failing_selected) ? 0 : 1;
        if (selected != want || b.monitor.selections_of(a.index) != want) {
            t.fail(what + ": word " + number(int64_t(word)) + " selected its slave " + number(selected) +
                   " times, expected " + number(want));
            break;
        }
        if (!a.taken && word < good_words) {
            t.fail(what + ": word " + number(int64_t(word)) + " ended without ready");
            break;
        }
    }
}

std::vector<uint64_t> model_values(const SlaveModel& model, uint32_t address, uint16_t count, bool spectrum) {
    std::vector<uint64_t> values;
    for (uint32_t i = 0; i < count; i++) {
        const uint64_t value = model.value(address + i);
        values.push_back(spectrum ? value : value & 0xffffffffull);
    }
    return values;
}

// Place a held ready against the cycle in which the decoder sees the fall
struct FallWatch {
    uint32_t address = 0;
    int offset = 0;
    bool never = false;
    SlaveModel* slave = nullptr;
    bool was_on = false;
    uint32_t last_address = 0;
    uint64_t engine_fall = 0;

    void operator()(Bench& b, uint64_t cycle) {
        const bool on = b.top().engine_read || b.top().engine_write;
        if (was_on && !on && last_address == address && engine_fall == 0) {
            engine_fall = cycle;
            if (!never) slave->fire_at = uint64_t(int64_t(cycle) + 1 + offset);
        }
        was_on = on;
        last_address = b.top().engine_address;
    }
};

std::string offset_name(int offset) {
    if (offset == 0) return "in the cycle the decoder sees the fall";
    if (offset < 0) return number(-offset) + " cycle before the decoder sees the fall";
    return number(offset) + " cycles after the decoder sees the fall";
}

// Timed-out access, its quiet cycles and where its ready went
struct TimeoutFacts {
    std::optional<Monitor::Access> access;
    uint64_t decoder_fall = 0;
    uint64_t ready_cycle = 0;
    bool passed_on = false;
};

TimeoutFacts check_timeout(Tests& t, Bench& b, size_t mark, uint32_t address, const FallWatch& watch,
                           SlaveModel& slave, size_t fired_before, bool fires) {
    TimeoutFacts facts;
    const Window w = since(b, mark);
    for (size_t i = w.first; i < w.end; i++) {
        if (b.monitor.engine[i].address == address) {
            facts.access = b.monitor.engine[i];
            break;
        }
    }
    t.check(facts.access.has_value(), "no access to " + hex(address));
    if (!facts.access) return facts;
    const auto& a = *facts.access;
    const uint64_t held = a.end - a.start;
    t.check(!a.taken && held == b.bus_timeout(),
            "access at " + hex(address) + " held " + number(int64_t(held)) + " cycles, taken " + number(a.taken) +
                ", expected a timeout after exactly " + number(int64_t(b.bus_timeout())));
    const auto* d = b.monitor.decoder_access(a.index);
    t.check(d && d->end == a.end + 1, "the decoder does not see the fall one cycle after the engine");
    facts.decoder_fall = d ? d->end : 0;

    // check four quiet cycles at the engine
    if (w.end > 0) {
        for (size_t i = w.first; i < w.end; i++) {
            const auto& next = b.monitor.engine[i];
            if (next.start > a.start && next.start < a.end + 4) {
                t.fail("next access raised " + number(int64_t(next.start - a.end)) +
                       " cycles after the timeout, before four quiet cycles");
            }
        }
    }

    t.check(slave.fired.size() == fired_before + (fires ? 1 : 0), "held ready not raised as planned");
    if (fires && slave.fired.size() > fired_before) facts.ready_cycle = slave.fired.back();

    // find a decoder response to this access
    for (const auto& r : b.monitor.responses) {
        if (r.index == a.index && r.cycle >= a.start) facts.passed_on = true;
    }
    return facts;
}

// Late ready of an OPEN release write, whose next write follows the quiet cycles
void late_ready_in_open(Tests& t, Bench& b, int offset, bool never) {
    const std::string name = never ? "late ready never comes, OPEN release writes to the averaging unit"
                                   : "late ready " + offset_name(offset) + ", OPEN release writes to the averaging unit";
    t.run_case(name, [&] {
        const uint32_t late = 0x000230;
        b.avg.silent = {late};
        b.avg.fire_at = kNever;
        b.avg.latency = 2;
        FallWatch watch;
        watch.address = late;
        watch.offset = offset;
        watch.never = never;
        watch.slave = &b.avg;
        b.hook = [&](uint64_t cycle) { watch(b, cycle); };
        const size_t mark = b.monitor.engine.size();
        const size_t fired = b.avg.fired.size();
        const uint32_t nonce = 0x51000000u + uint32_t(offset + 100) * 0x1011u + (never ? 7 : 0);

        open_session(t, b, nonce);
        b.hook = nullptr;
        const Window w = since(b, mark);
        t.check(w.end - w.first == 8, "OPEN made " + number(int64_t(w.end - w.first)) + " accesses, not 8");
        TimeoutFacts f = check_timeout(t, b, mark, late, watch, b.avg, fired, !never);
        if (!f.access) return;
        const int64_t at = never ? 0 : int64_t(f.ready_cycle) - int64_t(f.decoder_fall);
        if (!never) {
            t.note("release write at " + hex(late) + " timed out, decoder saw the fall in cycle " +
                   number(int64_t(f.decoder_fall)) + ", ready came " + number(at) + " cycles from it");
            t.check(at == offset, "ready placed " + number(at) + " cycles from the fall, not " + number(offset));
        } else {
            t.note("release write at " + hex(late) + " timed out, the slave keeps its ready");
        }

        // before the fall: taken and passed on to the engine, which ignores it
        t.note(f.passed_on ? "the decoder passed the ready on" : "the decoder passed no ready on");
        if (!never && offset < 0) {
            t.check(f.passed_on, "ready before the fall not passed on by the decoder");
        } else {
            t.check(!f.passed_on, "ready at or after the fall passed on by the decoder");
        }

        // each later release write: its own answer, or refused while remembered
        uint64_t cleared = never ? kNever : f.ready_cycle;
        for (size_t i = w.first; i < w.end; i++) {
            const auto& a = b.monitor.engine[i];
            if (a.index <= f.access->index) continue;
            const auto* d = b.monitor.decoder_access(a.index);
            if (!d) {
                t.fail("release write at " + hex(a.address) + " never reached the decoder");
                continue;
            }
            const bool remembered = (never || offset > 0) && cleared > d->start;
            const bool edge = !never && offset > 0 && cleared == d->start;
            const int selected = b.monitor.selections_of(a.index, kAvg);
            if (edge) {
                t.note("write at " + hex(a.address) + " decoded in the cycle of the late ready: " +
                       (selected ? "selected" : "refused") + ", either is accepted");
                continue;
            }
            if (remembered) {
                t.check(selected == 0, "write at " + hex(a.address) + " selected a remembered slave");
                t.check(a.taken && a.error, "write at " + hex(a.address) + " to a remembered slave did not end with an error");
                bool next_cycle = false;
                for (const auto& r : b.monitor.responses) next_cycle |= r.index == a.index && r.cycle == d->start + 1;
                t.check(next_cycle, "error for the remembered slave not given in the cycle after the decode");
            } else {
                t.check(selected == 1, "write at " + hex(a.address) + " selected the averaging unit " + number(selected) + " times");
                t.check(a.taken && !a.error, "write at " + hex(a.address) + " did not get its own answer");
            }
        }
        int refused = 0;
        for (size_t i = w.first; i < w.end; i++) {
            const auto& a = b.monitor.engine[i];
            if (a.index > f.access->index && b.monitor.selections_of(a.index, kAvg) == 0) refused++;
        }
        t.note("release writes after the timeout refused as remembered: " + number(refused));

        // a normal access to the same slave and to another one
        if (never) {
            const size_t before = b.monitor.engine.size();
            auto reply = t.exchange(b.client.read(0x000248, 2), "READ of the remembered averaging unit");
            check_request(t, b, reply, before, host::kRead, 0x000248, 2, kAvg, {}, 0,
                          "READ of the remembered averaging unit", false);
            b.avg.fire_at = b.cycle() + 5;
            b.run(20);
            t.check(b.avg.fired.size() == fired + 1, "held ready not raised");
            if (b.avg.fired.size() == fired + 1) {
                t.note("held ready raised in cycle " + number(int64_t(b.avg.fired.back())) + " with the bus idle");
                for (const auto& r : b.monitor.responses) {
                    if (r.cycle >= b.avg.fired.back()) t.fail("absorbed ready passed on by the decoder");
                }
            }
        }
        b.avg.silent.clear();
        const size_t same = b.monitor.engine.size();
        auto reply = t.exchange(b.client.read(0x000248, 2), "READ of the averaging unit");
        check_request(t, b, reply, same, host::kRead, 0x000248, 2, kAvg, model_values(b.avg, 0x000248, 2, false), 2,
                      "READ of the same slave");
        const size_t other = b.monitor.engine.size();
        reply = t.exchange(b.client.read(0x000810, 2), "READ of the scheduler");
        check_request(t, b, reply, other, host::kRead, 0x000810, 2, kSched, model_values(b.sched, 0x000810, 2, false),
                      2, "READ of another slave");
    });
}

// Late ready of a READ of the scheduler
void late_ready_in_read(Tests& t, Bench& b, int offset) {
    t.run_case("late ready " + offset_name(offset) + ", READ of the scheduler", [&] {
        const uint32_t late = 0x000805;
        b.sched.silent = {late};
        b.sched.fire_at = kNever;
        FallWatch watch;
        watch.address = late;
        watch.offset = offset;
        watch.slave = &b.sched;
        b.hook = [&](uint64_t cycle) { watch(b, cycle); };
        const size_t mark = b.monitor.engine.size();
        const size_t fired = b.sched.fired.size();
        auto reply = t.exchange(b.client.read(late, 1), "READ of the silent address");
        b.hook = nullptr;
        check_request(t, b, reply, mark, host::kRead, late, 1, kSched, {}, 0, "READ that times out");
        TimeoutFacts f = check_timeout(t, b, mark, late, watch, b.sched, fired, true);
        if (!f.access) return;
        const int64_t at = int64_t(f.ready_cycle) - int64_t(f.decoder_fall);
        t.note("READ at " + hex(late) + " timed out, ready came " + number(at) + " cycles from the decoder's fall");
        t.check(at == offset, "ready placed " + number(at) + " cycles from the fall, not " + number(offset));
        t.note(f.passed_on ? "the decoder passed the ready on" : "the decoder passed no ready on");
        if (offset < 0) {
            t.check(f.passed_on, "ready before the fall not passed on by the decoder");
        } else {
            t.check(!f.passed_on, "ready at or after the fall passed on by the decoder");
        }

        b.sched.silent.clear();
        const size_t same = b.monitor.engine.size();
        reply = t.exchange(b.client.read(0x001010, 2), "READ of the scheduler");
        check_request(t, b, reply, same, host::kRead, 0x001010, 2, kSched, model_values(b.sched, 0x001010, 2, false),
                      2, "READ of the same slave");
        const size_t other = b.monitor.engine.size();
        reply = t.exchange(b.client.read(0x000250, 2), "READ of the averaging unit");
        check_request(t, b, reply, other, host::kRead, 0x000250, 2, kAvg, model_values(b.avg, 0x000250, 2, false), 2,
                      "READ of another slave");
    });
}

// Remembered slave
void remembered_slave(Tests& t, Bench& b) {
    t.run_case("remembered scheduler refused at once, late ready absorbed during another access", [&] {
        const uint32_t late = 0x000806;
        b.sched.silent = {late};
        b.sched.fire_at = kNever;
        const size_t fired = b.sched.fired.size();
        size_t mark = b.monitor.engine.size();
        auto reply = t.exchange(b.client.read(late, 1), "READ of the silent address");
        check_request(t, b, reply, mark, host::kRead, late, 1, kSched, {}, 0, "READ that times out");

        // refused: no select, error in the cycle after the decode
        for (int round = 0; round < 2; round++) {
            mark = b.monitor.engine.size();
            if (round == 0) {
                reply = t.exchange(b.client.read(0x001020, 2), "READ of the remembered scheduler");
                check_request(t, b, reply, mark, host::kRead, 0x001020, 2, kSched, {}, 0, "READ of the remembered scheduler",
                              false);
            } else {
                reply = t.exchange(b.client.write(0x000807, {0x12345678}), "WRITE of the remembered scheduler");
                check_request(t, b, reply, mark, host::kWrite, 0x000807, 1, kSched, {}, 0,
                              "WRITE of the remembered scheduler", false);
            }
            const Window w = since(b, mark);
            if (w.end > w.first) {
                const auto& a = b.monitor.engine[w.first];
                const auto* d = b.monitor.decoder_access(a.index);
                bool next_cycle = false;
                for (const auto& r : b.monitor.responses) next_cycle |= d && r.index == a.index && r.cycle == d->start + 1;
                t.check(next_cycle, "bus error not given in the cycle after the decode");
                t.check(a.taken && a.error, "access not ended with an error");
                t.note(std::string(round ? "WRITE" : "READ") + " of the remembered scheduler ended after " +
                       number(int64_t(a.end - a.start)) + " cycles at the engine, not selected");
            }
        }

        // the held ready comes during a slow access to the averaging unit
        b.avg.latency = 40;
        bool fired_now = false;
        b.hook = [&](uint64_t cycle) {
            if (!fired_now && b.top().avg_select) {
                b.sched.fire_at = cycle + 10;
                fired_now = true;
            }
        };
        mark = b.monitor.engine.size();
        reply = t.exchange(b.client.read(0x000258, 1), "READ of the averaging unit");
        b.hook = nullptr;
        b.avg.latency = 2;
        check_request(t, b, reply, mark, host::kRead, 0x000258, 1, kAvg, model_values(b.avg, 0x000258, 1, false), 1,
                      "slow READ of the averaging unit");
        t.check(b.sched.fired.size() == fired + 1, "held ready of the scheduler not raised");
        if (b.sched.fired.size() == fired + 1 && since(b, mark).end > mark) {
            const auto& a = b.monitor.engine[mark];
            t.note("scheduler's ready in cycle " + number(int64_t(b.sched.fired.back())) +
                   ", averaging unit's access " + number(int64_t(a.start)) + " to " + number(int64_t(a.end)));
            t.check(b.sched.fired.back() > a.start && b.sched.fired.back() < a.taken_cycle,
                    "the scheduler's ready did not come during the other access");
            t.check(a.taken_cycle >= a.start + 40, "the slow access ended after " +
                                                     number(int64_t(a.taken_cycle - a.start)) + " cycles, too soon");
        }

        // the mark is cleared: the next access works
        b.sched.silent.clear();
        mark = b.monitor.engine.size();
        reply = t.exchange(b.client.read(0x001030, 2), "READ of the scheduler");
        check_request(t, b, reply, mark, host::kRead, 0x001030, 2, kSched, model_values(b.sched, 0x001030, 2, false), 2,
                      "READ of the scheduler after its late ready");
    });
}

// RESYNC with the bridge remembered
void resync_case(Tests& t, Bench& b) {
    t.run_case("RESYNC while the sample bridge is remembered", [&] {
        t.check(b.run_until([&] { return !b.top().rst_core_half; }, 2000), "sample core halves not released");
        b.bridge_hold = true;
        size_t mark = b.monitor.engine.size();
        auto reply = t.exchange(b.client.read(0x004001, 1), "READ through the failed bridge");
        check_request(t, b, reply, mark, host::kRead, 0x004001, 1, kBridge, {}, 0, "READ through the failed bridge");
        if (since(b, mark).end > mark) {
            const auto& a = b.monitor.engine[mark];
            t.check(!a.taken && a.end - a.start == b.bus_timeout(), "bridge access did not time out at the engine");
        }

        mark = b.monitor.engine.size();
        reply = t.exchange(b.client.read(0x004002, 1), "READ of the remembered bridge");
        check_request(t, b, reply, mark, host::kRead, 0x004002, 1, kBridge, {}, 0, "READ of the remembered bridge",
                      false);
        t.check(b.monitor.selections_of(b.monitor.engine[mark].index) == 0, "remembered bridge selected");

        mark = b.monitor.engine.size();
        const uint32_t faults = b.top().fault_counts;
        reply = t.exchange(b.client.read(0x004802, 1), "READ of FAULTS");
        check_request(t, b, reply, mark, host::kRead, 0x004802, 1, kRxCore, {faults}, 1, "READ of FAULTS");

        // RESYNC is taken by the core registers and resets the core halves
        bool rose = false;
        uint64_t rise = 0;
        uint64_t fall = 0;
        b.hook = [&](uint64_t cycle) {
            if (!rose && b.top().rst_core_half) {
                rose = true;
                rise = cycle;
                b.bridge_hold = false;
            }
            if (rose && fall == 0 && !b.top().rst_core_half) fall = cycle;
        };
        mark = b.monitor.engine.size();
        reply = t.exchange(b.client.write(0x004803, {1}), "RESYNC");
        check_request(t, b, reply, mark, host::kWrite, 0x004803, 1, kRxCore, {}, 1, "RESYNC write");
        t.check(b.run_until([&] { return fall != 0; }, 5000), "core halves not released after RESYNC");
        b.hook = nullptr;
        t.check(rose, "RESYNC did not reset the core halves");
        t.check((b.top().fault_counts >> 16) == (faults >> 16) + 1, "lock loss and resync count not raised by one");
        t.note("core halves in reset from cycle " + number(int64_t(rise)) + " to " + number(int64_t(fall)));

        mark = b.monitor.engine.size();
        const uint64_t requests = b.sample.requests;
        std::vector<uint64_t> expected = {b.sample.value(0x001), b.sample.value(0x002)};
        reply = t.exchange(b.client.read(0x004001, 2), "READ through the bridge after the reset");
        check_request(t, b, reply, mark, host::kRead, 0x004001, 2, kBridge, expected, 2,
                      "READ through the bridge after the reset");
        t.check(b.sample.requests == requests + 2, "sample side saw " + number(int64_t(b.sample.requests - requests)) +
                                                       " requests, not 2");
    });

    t.run_case("bridge access in the first cycle after the core halves are released", [&] {
        b.use_master = true;
        b.master.timeout = b.bus_timeout();
        uint64_t latency = 0;
        bool first_cycle_seen = false;
        for (int trial = 0; trial < 8; trial++) {
            // RESYNC from the master
            t.check(b.run_until([&] { return !b.top().rst_core_half && !b.master.busy(); }, 5000), "not idle");
            b.run(5);
            b.master.start(0x004803, true, 1);
            b.run_until([&] { return !b.master.results.empty() && b.master.results.back().ended != 0 &&
                                     b.master.results.back().address == 0x004803; }, 100);
            const uint64_t written = b.master.results.back().raised;
            t.check(b.master.results.back().ready && !b.master.results.back().error, "RESYNC write not answered");

            // raise a READ around the release
            const int64_t offset = trial - 5;
            const uint32_t address = 0x004010 + uint32_t(trial);
            uint64_t fall = 0;
            bool raised = false;
            bool rose = false;
            b.hook = [&](uint64_t cycle) {
                if (b.top().rst_core_half) rose = true;
                if (rose && fall == 0 && !b.top().rst_core_half) fall = cycle;
                if (!raised && latency != 0 && int64_t(cycle) == int64_t(written + latency) + offset) {
                    b.master.start(address, false, 0);
                    raised = true;
                }
            };
            t.check(b.run_until([&] { return fall != 0; }, 5000), "core halves not released");
            if (latency == 0) {
                latency = fall - written;
                b.hook = nullptr;
                t.note("release " + number(int64_t(latency)) + " cycles after the RESYNC write");
                continue;
            }
            b.run_until([&] { return raised; }, 10);
            if (!raised) b.master.start(address, false, 0);
            b.run_until([&] { return !b.master.busy() && b.master.results.back().address == address; }, 3000);
            b.hook = nullptr;
            const auto& result = b.master.results.back();
            uint64_t selected = 0;
            for (const auto& s : b.monitor.selections) {
                if (s.slave == kBridge && s.address == address && s.cycle >= result.raised) selected = s.cycle;
            }
            const int64_t from_release = int64_t(selected) - int64_t(fall);
            std::string outcome = !result.ready ? "no answer" : result.error ? "bus error" : "data";
            t.note("READ raised " + number(int64_t(result.raised) - int64_t(fall)) + " cycles from the release, " +
                   (selected ? "bridge selected " + number(from_release) + " cycles from it" : "bridge not selected") +
                   ", " + outcome);
            if (selected == 0) {
                t.fail("bridge never selected");
                continue;
            }
            if (from_release < 0) {
                t.check(result.ready && result.error, "access selected in reset did not end with a bus error");
            } else {
                t.check(result.ready && !result.error && uint32_t(result.data) == b.sample.value(address & 0xfff),
                        "access after the release did not return its data");
                if (from_release == 0) first_cycle_seen = true;
            }
        }
        t.check(first_cycle_seen, "no trial selected the bridge in the first cycle after the release");
        b.master.timeout = 0;
        b.use_master = false;
    });
}

// Multi-word requests to every slave
void multi_word_cases(Tests& t, Bench& b) {
    const std::vector<uint16_t> counts = {1, 2, 17, 256};

    struct Target {
        std::string name;
        int slave;
        uint32_t base;
        uint32_t spectrum_base;
    };
    const std::vector<Target> targets = {
        {"averaging unit", kAvg, 0x000200, 0x101000},
        {"scheduler", kSched, 0x001100, 0x002000},
        {"sample bridge", kBridge, 0x004100, 0x004200},
    };

    for (const auto& target : targets) {
        t.run_case("multi-word requests to the " + target.name, [&] {
            uint32_t seed = 0x1234567u * uint32_t(target.slave + 1);
            for (uint16_t count : counts) {
                // WRITE, then READ back, then READ_SPECTRUM
                std::vector<uint32_t> words;
                for (uint16_t i = 0; i < count; i++) {
                    seed = seed * 1664525u + 1013904223u;
                    words.push_back(seed);
                }
                std::map<uint32_t, int> writes_before;
                const uint64_t sample_before = b.sample.requests;
                for (uint16_t i = 0; i < count; i++) {
                    const uint32_t a = target.base + i;
                    writes_before[a] = target.slave == kAvg ? b.avg.writes[a]
                                     : target.slave == kSched ? b.sched.writes[a]
                                     : b.sample.writes[a & 0xfff];
                }
                size_t mark = b.monitor.engine.size();
                const std::string what = "WRITE of " + number(count) + " at " + hex(target.base);
                auto reply = t.exchange(b.client.write(target.base, words), what);
                check_request(t, b, reply, mark, host::kWrite, target.base, count, target.slave, {}, count, what);
                int wrong = 0;
                for (uint16_t i = 0; i < count; i++) {
                    const uint32_t a = target.base + i;
                    const int now = target.slave == kAvg ? b.avg.writes[a]
                                  : target.slave == kSched ? b.sched.writes[a]
                                  : b.sample.writes[a & 0xfff];
                    if (now - writes_before[a] != 1) wrong++;
                }
                t.check(wrong == 0, what + ": " + number(wrong) + " words not written exactly once");
                if (target.slave == kBridge) {
                    t.check(b.sample.requests - sample_before == count, what + ": sample side saw " +
                                                                            number(int64_t(b.sample.requests - sample_before)) + " requests");
                }

                std::vector<uint64_t> expected(words.begin(), words.end());
                mark = b.monitor.engine.size();
                const std::string read_what = "READ of " + number(count) + " at " + hex(target.base);
                reply = t.exchange(b.client.read(target.base, count), read_what);
                check_request(t, b, reply, mark, host::kRead, target.base, count, target.slave, expected, count,
                              read_what);

                std::vector<uint64_t> bins;
                for (uint16_t i = 0; i < count; i++) {
                    const uint32_t a = target.spectrum_base + i;
                    bins.push_back(target.slave == kAvg ? b.avg.value(a)
                                   : target.slave == kSched ? b.sched.value(a)
                                   : b.sample.value(a & 0xfff));
                }
                mark = b.monitor.engine.size();
                const std::string spectrum_what = "READ_SPECTRUM of " + number(count) + " at " + hex(target.spectrum_base);
                reply = t.exchange(b.client.read_spectrum(target.spectrum_base, count), spectrum_what);
                check_request(t, b, reply, mark, host::kReadSpectrum, target.spectrum_base, count, target.slave, bins,
                              count, spectrum_what);
                t.note("WRITE, READ and READ_SPECTRUM of " + number(count) + " words checked");
            }
        });
    }

    t.run_case("multi-word requests to the receiver core registers", [&] {
        const auto registers = [&] {
            return std::vector<uint64_t>{kClockStatus, b.top().sequencer_status, b.top().fault_counts, 0};
        };
        for (uint16_t count : {1, 2, 4, 17}) {
            const size_t good = std::min<size_t>(count, 4);
            size_t mark = b.monitor.engine.size();
            const std::string what = "READ of " + number(count) + " at 0x4800";
            auto reply = t.exchange(b.client.read(0x004800, count), what);
            check_request(t, b, reply, mark, host::kRead, 0x004800, count, kRxCore, registers(), good, what);
            mark = b.monitor.engine.size();
            const std::string spectrum_what = "READ_SPECTRUM of " + number(count) + " at 0x4800";
            reply = t.exchange(b.client.read_spectrum(0x004800, count), spectrum_what);
            check_request(t, b, reply, mark, host::kReadSpectrum, 0x004800, count, kRxCore, registers(), good,
                          spectrum_what);
        }
        t.note("reads of 1, 2, 4 and 17 words, the 17-word ones stop at the unmapped offset 0x804");
        const uint32_t faults = b.top().fault_counts;
        const size_t mark = b.monitor.engine.size();
        auto reply = t.exchange(b.client.write(0x004803, {0}), "RESYNC write of 0");
        check_request(t, b, reply, mark, host::kWrite, 0x004803, 1, kRxCore, {}, 1, "RESYNC write of 0");
        b.run(200);
        t.check(b.top().fault_counts == faults && !b.top().rst_core_half, "RESYNC of 0 reset the sample domain");
    });

    t.run_case("multi-word requests to the decoder's own registers", [&] {
        std::vector<uint64_t> ids = {0x53534131};
        size_t mark = b.monitor.engine.size();
        auto reply = t.exchange(b.client.read(0x000000, 1), "READ of ID");
        check_request(t, b, reply, mark, host::kRead, 0x000000, 1, -1, ids, 1, "READ of ID");
        mark = b.monitor.engine.size();
        reply = t.exchange(b.client.read_spectrum(0x000000, 1), "READ_SPECTRUM of ID");
        check_request(t, b, reply, mark, host::kReadSpectrum, 0x000000, 1, -1, ids, 1, "READ_SPECTRUM of ID");

        // 0x000004 is unmapped, so a 17-word READ from ID stops there
        mark = b.monitor.engine.size();
        reply = t.exchange(b.client.read(0x000000, 17), "READ of 17 from ID");
        if (reply) {
            const auto words = host::reply_words(*reply);
            t.check(reply->status == host::kBusError && words.size() == 17 && words[0] == 0x53534131,
                    "READ of 17 from ID did not stop with a bus error");
        }
        t.check(since(b, mark).end - mark == 5, "READ of 17 from ID made " + number(int64_t(since(b, mark).end - mark)) +
                                                     " accesses, not 5");
        for (size_t i = mark; i < b.monitor.engine.size(); i++) {
            t.check(b.monitor.selections_of(b.monitor.engine[i].index) == 0, "own register access selected a slave");
        }

        // staged settings of channel 5
        mark = b.monitor.engine.size();
        reply = t.exchange(b.client.write(0x0001A1, {0x01234567, 0x00000154}), "WRITE of OFFSET and MODE");
        check_request(t, b, reply, mark, host::kWrite, 0x0001A1, 2, -1, {}, 2, "WRITE of OFFSET and MODE");
        mark = b.monitor.engine.size();
        reply = t.exchange(b.client.read(0x0001A1, 2), "READ of OFFSET and MODE");
        check_request(t, b, reply, mark, host::kRead, 0x0001A1, 2, -1, {0x01234567, 0x00000154}, 2,
                      "READ of OFFSET and MODE");

        // each RETUNE write raises the tuning number by exactly one
        for (int channel = 0; channel < 8; channel++) {
            const uint32_t address = 0x000100 + 32 * uint32_t(channel);
            for (int round = 0; round < 2; round++) {
                const uint8_t before = uint8_t(b.top().current_tuning >> (8 * channel));
                mark = b.monitor.engine.size();
                const std::vector<uint32_t> words = round == 0 ? std::vector<uint32_t>{1}
                                                               : std::vector<uint32_t>{1, 0x0badcafe};
                reply = t.exchange(b.client.write(address, words), "RETUNE");
                check_request(t, b, reply, mark, host::kWrite, address, uint16_t(words.size()), -1, {}, words.size(),
                              "RETUNE of channel " + number(channel));
                const uint8_t after = uint8_t(b.top().current_tuning >> (8 * channel));
                t.check(uint8_t(after - before) == 1, "RETUNE of channel " + number(channel) + " raised the tuning by " +
                                                          number(uint8_t(after - before)));
            }
        }
        t.note("ID, 17 words stopping at 0x000004, OFFSET and MODE, RETUNE of every channel alone and with OFFSET");
    });
}

// Channel registers as the interface describes them
constexpr uint32_t kChannelBase = 0x000100;
constexpr int kRetune = 0;
constexpr int kOffset = 1;
constexpr int kMode = 2;
constexpr int kAverages = 3;
constexpr int kState = 4;
constexpr int kCurrentOffset = 5;
constexpr int kCurrentMode = 6;
constexpr int kCandidate = 7;
constexpr int kLocalCycles = 6;
const char* const kChannelRegisterNames[8] = {"RETUNE", "OFFSET", "MODE", "AVERAGES",
                                              "STATE", "CURRENT_OFFSET", "CURRENT_MODE", "CANDIDATE"};

uint32_t channel_address(int channel, int offset) { return kChannelBase + 32 * uint32_t(channel) + uint32_t(offset); }

std::string register_name(uint32_t address) {
    return std::string(kChannelRegisterNames[address & 7]) + " of channel " + number((address >> 5) & 7);
}

// settings, candidate and flags that tb_bus.sv gives each channel
uint32_t scheduler_offset(int channel) { return 0xA05C300Fu + uint32_t(channel) * 0x01010101u; }
uint32_t scheduler_mode(int channel) {
    return uint32_t(channel & 1) << 8 | uint32_t(channel + 5) << 4 | uint32_t(6 - channel % 7);
}
uint32_t scheduler_candidate(int channel) { return 37 + 101 * uint32_t(channel); }

// Per-channel words, distinct between channels in both halves
uint32_t staged_offset_for(int channel, uint32_t salt) {
    const uint32_t high = 0x1357u + 0x0F11u * uint32_t(channel) + salt;
    const uint32_t low = 0x8642u + 0x0E13u * uint32_t(channel) + salt;
    return high << 16 | (low & 0xffff);
}
uint32_t staged_mode_for(int channel, uint32_t salt) {
    return ((uint32_t(channel) + salt) & 1) << 8 | ((3 * uint32_t(channel) + salt) & 15) << 4 |
           (uint32_t(channel) + salt) % 7;
}
uint32_t staged_averages_for(int channel, uint32_t salt) {
    return channel == int(salt % 8) ? 1024 : 1 + (97 * uint32_t(channel) + 13 * salt) % 1023;
}

// Reference of the channel registers, updated in the order of the accesses
class ChannelModel {
public:
    struct Channel {
        uint32_t staged_offset = 0;
        uint32_t staged_mode = 0;
        uint32_t staged_averages = 0;
        uint32_t offset = 0;
        uint32_t mode = 0;
        uint8_t tuning = 0;
        bool manual = true;
        uint32_t flags = 0;
    };

    uint32_t read(int channel, int offset) const {
        const Channel& c = channels[channel];
        switch (offset) {
            case kOffset: return c.staged_offset;
            case kMode: return c.staged_mode;
            case kAverages: return c.staged_averages;
            case kState: return c.flags << 8 | c.tuning;
            case kCurrentOffset: return c.offset;
            case kCurrentMode: return c.mode;
            case kCandidate: return c.manual ? 0x3ff : scheduler_candidate(channel);
            default: return 0;
        }
    }

    // MODE and AVERAGES keep only their fields, so unused bits read as zero
    void write(int channel, int offset, uint32_t data) {
        Channel& c = channels[channel];
        switch (offset) {
            case kRetune:
                if (data == 1) retune_by_hand(channel);
                break;
            case kOffset: c.staged_offset = data; break;
            case kMode: c.staged_mode = data & 0x1f7; break;
            case kAverages: c.staged_averages = data & 0x7ff; break;
            default: break;
        }
    }

    void retune_by_hand(int channel) {
        Channel& c = channels[channel];
        c.offset = c.staged_offset;
        c.mode = c.staged_mode;
        c.tuning++;
        c.manual = true;
    }

    void retune_by_scheduler(int channel) {
        Channel& c = channels[channel];
        c.offset = scheduler_offset(channel);
        c.mode = scheduler_mode(channel);
        c.tuning++;
        c.manual = false;
    }

    std::array<Channel, 8> channels;
};

struct BusAccess {
    uint32_t address;
    bool write;
    uint32_t data;
};

BusAccess read_of(int channel, int offset) { return {channel_address(channel, offset), false, 0}; }
BusAccess write_of(int channel, int offset, uint32_t data) { return {channel_address(channel, offset), true, data}; }

void set_flags(Bench& b, ChannelModel& model, uint32_t salt) {
    uint32_t flags = 0;
    for (int c = 0; c < 8; c++) {
        model.channels[c].flags = (uint32_t(c) * 9 + 5 + salt) & 15;
        flags |= model.channels[c].flags << (4 * c);
    }
    b.top().channel_flags = flags;
}

uint8_t tuning_port(Bench& b, int channel) { return uint8_t(b.top().current_tuning >> (8 * channel)); }

// Run the accesses from the bus master, each raised in the cycle after the
// one before it ended, and check every read against the model
void run_back_to_back(Tests& t, Bench& b, ChannelModel& model, const std::vector<BusAccess>& accesses,
                      const std::string& what) {
    b.use_master = true;
    b.master.timeout = b.bus_timeout();
    t.check(b.run_until([&] { return !b.master.busy(); }, 2000), what + ": master not idle");
    const size_t first = b.master.results.size();
    size_t issued = 0;
    uint64_t cycles = 0;
    for (;;) {
        if (issued < accesses.size() && b.master.results.size() == first + issued) {
            const BusAccess& a = accesses[issued];
            b.master.start(a.address, a.write, a.data);
            issued++;
        }
        if (issued == accesses.size() && !b.master.busy()) break;
        if (++cycles > 100 * (accesses.size() + 1)) {
            t.fail(what + ": accesses still running after " + number(int64_t(cycles)) + " cycles");
            break;
        }
        b.tick();
    }

    int wrong = 0;
    int slow = 0;
    int gaps = 0;
    for (size_t i = 0; i < accesses.size() && first + i < b.master.results.size(); i++) {
        const BusAccess& a = accesses[i];
        const auto& r = b.master.results[first + i];
        const int channel = int((a.address >> 5) & 7);
        const int offset = int(a.address & 31);
        const std::string name = std::string(a.write ? "write of " : "read of ") + register_name(a.address);
        if (!r.ready || r.error) {
            if (wrong++ < 4) t.fail(what + ": " + name + " ended " + (r.ready ? "with an error" : "without ready"));
            continue;
        }
        if (r.ended - r.raised != kLocalCycles && slow++ < 4) {
            t.fail(what + ": " + name + " took " + number(int64_t(r.ended - r.raised)) + " cycles at the master, not " +
                   number(kLocalCycles));
        }
        if (i > 0 && r.raised != b.master.results[first + i - 1].ended + 1) gaps++;
        if (a.write) {
            model.write(channel, offset, a.data);
        } else {
            const uint64_t want = model.read(channel, offset);
            if (r.data != want && wrong++ < 4) {
                t.fail(what + ": " + name + " (access " + number(int64_t(i)) + ") returned " + hex(r.data) +
                       ", expected " + hex(want));
            }
        }
    }
    t.check(gaps == 0, what + ": " + number(gaps) + " accesses not raised in the cycle after the one before ended");
    t.check(b.master.results.size() == first + accesses.size(),
            what + ": " + number(int64_t(b.master.results.size() - first)) + " of " + number(int64_t(accesses.size())) +
                " accesses made");
    t.check(wrong == 0, what + ": " + number(wrong) + " accesses wrong");
    b.master.timeout = 0;
    b.use_master = false;
}

// A one-cycle retune request from the scheduler, with the bus idle
void retune_from_scheduler(Tests& t, Bench& b, ChannelModel& model, int channel) {
    const uint8_t before = tuning_port(b, channel);
    b.top().scheduler_retune = uint8_t(1u << channel);
    b.tick();
    b.top().scheduler_retune = 0;
    b.run(2);
    model.retune_by_scheduler(channel);
    t.check(tuning_port(b, channel) == uint8_t(before + 1), "scheduler retune of channel " + number(channel) +
                                                                 " not taken");
}

// Put every channel in a known state: staged words, one RETUNE by hand
void settle_channels(Tests& t, Bench& b, ChannelModel& model, uint32_t salt) {
    set_flags(b, model, salt);
    for (int c = 0; c < 8; c++) model.channels[c].tuning = tuning_port(b, c);
    std::vector<BusAccess> accesses;
    for (int c = 0; c < 8; c++) {
        accesses.push_back(write_of(c, kOffset, staged_offset_for(c, salt)));
        accesses.push_back(write_of(c, kMode, staged_mode_for(c, salt)));
        accesses.push_back(write_of(c, kAverages, staged_averages_for(c, salt)));
        accesses.push_back(write_of(c, kRetune, 1));
    }
    run_back_to_back(t, b, model, accesses, "setting every channel");
    for (int c = 0; c < 8; c++) {
        t.check(tuning_port(b, c) == model.channels[c].tuning, "channel " + number(c) + " has tuning " +
                                                                   number(tuning_port(b, c)) + ", expected " +
                                                                   number(model.channels[c].tuning));
    }
}

std::vector<uint64_t> channel_block(const ChannelModel& model, int channel) {
    std::vector<uint64_t> words;
    for (int offset = 0; offset < 8; offset++) words.push_back(model.read(channel, offset));
    return words;
}

// Every channel register of every channel, with distinct words per channel
void channel_register_cases(Tests& t, Bench& b) {
    ChannelModel model;

    t.run_case("every channel register of every channel, written and read back", [&] {
        set_flags(b, model, 0);

        // write the staged words and retune by hand
        for (int c = 0; c < 8; c++) model.channels[c].tuning = tuning_port(b, c);
        for (int c = 0; c < 8; c++) {
            const std::vector<uint32_t> words = {staged_offset_for(c, 1), staged_mode_for(c, 1) | 0xfffffe08u,
                                                 staged_averages_for(c, 1) | 0x00010000u};
            size_t mark = b.monitor.engine.size();
            const std::string what = "WRITE of OFFSET, MODE and AVERAGES of channel " + number(c);
            auto reply = t.exchange(b.client.write(channel_address(c, kOffset), words), what);
            check_request(t, b, reply, mark, host::kWrite, channel_address(c, kOffset), 3, -1, {}, 3, what);
            for (int i = 0; i < 3; i++) model.write(c, kOffset + i, words[i]);

            mark = b.monitor.engine.size();
            reply = t.exchange(b.client.write(channel_address(c, kRetune), {1}), "RETUNE");
            check_request(t, b, reply, mark, host::kWrite, channel_address(c, kRetune), 1, -1, {}, 1,
                          "RETUNE of channel " + number(c));
            model.write(c, kRetune, 1);
        }

        // new staged words, so staged and current differ on every channel
        for (int c = 0; c < 8; c++) {
            const std::vector<uint32_t> words = {staged_offset_for(c, 2), staged_mode_for(c, 2),
                                                 staged_averages_for(c, 2)};
            const size_t mark = b.monitor.engine.size();
            const std::string what = "second WRITE of the staged words of channel " + number(c);
            auto reply = t.exchange(b.client.write(channel_address(c, kOffset), words), what);
            check_request(t, b, reply, mark, host::kWrite, channel_address(c, kOffset), 3, -1, {}, 3, what);
            for (int i = 0; i < 3; i++) model.write(c, kOffset + i, words[i]);
        }

        // read every block, with the scheduler's retunes between the rounds
        for (int round = 0; round < 2; round++) {
            for (int c = 0; c < 8; c++) {
                const size_t mark = b.monitor.engine.size();
                const std::string what = (round ? "READ_SPECTRUM of channel " : "READ of channel ") + number(c);
                const uint32_t address = channel_address(c, 0);
                auto reply = t.exchange(round ? b.client.read_spectrum(address, 8) : b.client.read(address, 8), what);
                check_request(t, b, reply, mark, round ? host::kReadSpectrum : host::kRead, address, 8, -1,
                              channel_block(model, c), 8, what);
            }
            if (round == 0) {
                for (int c : {1, 2, 5, 6}) retune_from_scheduler(t, b, model, c);
            }
        }

        // RETUNE of 0, and of 1 while the search runs, leave the channel as it is
        for (int c : {3, 4}) {
            size_t mark = b.monitor.engine.size();
            auto reply = t.exchange(b.client.write(channel_address(c, kRetune), {0}), "RETUNE of 0");
            check_request(t, b, reply, mark, host::kWrite, channel_address(c, kRetune), 1, -1, {}, 1,
                          "RETUNE of 0 to channel " + number(c));
            b.top().search_running = 1;
            mark = b.monitor.engine.size();
            reply = t.exchange(b.client.write(channel_address(c, kRetune), {1}), "RETUNE while searching");
            b.top().search_running = 0;
            check_request(t, b, reply, mark, host::kWrite, channel_address(c, kRetune), 1, -1, {}, 0,
                          "RETUNE of channel " + number(c) + " while the search runs");
            t.check(tuning_port(b, c) == model.channels[c].tuning, "refused RETUNE changed the tuning of channel " +
                                                                       number(c));
        }
        for (int c = 0; c < 8; c++) {
            const size_t mark = b.monitor.engine.size();
            const std::string what = "last READ of channel " + number(c);
            auto reply = t.exchange(b.client.read(channel_address(c, 0), 8), what);
            check_request(t, b, reply, mark, host::kRead, channel_address(c, 0), 8, -1, channel_block(model, c), 8,
                          what);
        }
        t.note("8 channels: staged words, RETUNE by hand, scheduler retunes of channels 1, 2, 5 and 6, RETUNE of 0 "
               "and RETUNE while the search runs on channels 3 and 4");
    });

    t.run_case("channel register requests stopped at the end of a channel's block", [&] {
        settle_channels(t, b, model, 3);
        for (int c = 0; c < 8; c++) {
            // from RETUNE over the unmapped offsets 8 to 31 into the next block
            size_t mark = b.monitor.engine.size();
            std::string what = "READ of 33 from channel " + number(c);
            auto reply = t.exchange(b.client.read(channel_address(c, 0), 33), what);
            check_request(t, b, reply, mark, host::kRead, channel_address(c, 0), 33, -1, channel_block(model, c), 8,
                          what);

            mark = b.monitor.engine.size();
            what = "READ of 2 from CANDIDATE of channel " + number(c);
            reply = t.exchange(b.client.read(channel_address(c, kCandidate), 2), what);
            check_request(t, b, reply, mark, host::kRead, channel_address(c, kCandidate), 2, -1,
                          {model.read(c, kCandidate)}, 1, what);

            // a WRITE from offset 31 stops before the next channel's RETUNE
            const int next = (c + 1) % 8;
            const uint8_t before = tuning_port(b, next);
            mark = b.monitor.engine.size();
            what = "WRITE of 2 from offset 31 of channel " + number(c);
            reply = t.exchange(b.client.write(channel_address(c, 31), {1, 1}), what);
            check_request(t, b, reply, mark, host::kWrite, channel_address(c, 31), 2, -1, {}, 0, what);
            if (c < 7) t.check(tuning_port(b, next) == before, what + " retuned channel " + number(next));
        }
        t.note("every block read to its end and stopped at offset 8, no word after offset 31 accessed");
    });

    t.run_case("back-to-back channel register accesses alternating between channels", [&] {
        settle_channels(t, b, model, 4);
        for (int c : {0, 3, 7}) retune_from_scheduler(t, b, model, c);

        // every register of every channel, the channel changing at each read
        std::vector<BusAccess> accesses;
        for (int offset = 0; offset < 8; offset++) {
            for (int k = 0; k < 8; k++) accesses.push_back(read_of((5 * k + offset) % 8, offset));
        }
        run_back_to_back(t, b, model, accesses, "64 reads");

        // writes to one channel between reads of another
        accesses.clear();
        for (int i = 0; i < 24; i++) {
            const int c = i % 8;
            const int offset = kOffset + i % 3;
            const uint32_t word = offset == kOffset ? staged_offset_for(c, 5 + i)
                                : offset == kMode  ? staged_mode_for(c, 5 + i)
                                                   : staged_averages_for(c, 5 + i);
            accesses.push_back(write_of(c, offset, word));
            accesses.push_back(read_of((c + 3) % 8, offset));
            accesses.push_back(read_of(c, offset));
        }
        for (int c = 0; c < 8; c++) {
            accesses.push_back(write_of(c, kRetune, 1));
            for (int offset = kState; offset <= kCandidate; offset++) accesses.push_back(read_of((c + 5) % 8, offset));
        }
        run_back_to_back(t, b, model, accesses, "writes between reads");
        t.note("64 reads, then 24 writes and 8 RETUNEs each followed by reads of other channels, every access " +
               number(kLocalCycles) + " cycles at the master");
    });

    t.run_case("write followed at once by a read of the same channel register", [&] {
        settle_channels(t, b, model, 6);
        for (int c = 0; c < 8; c++) {
            retune_from_scheduler(t, b, model, c);
            std::vector<BusAccess> accesses = {write_of(c, kRetune, 1), read_of(c, kCandidate)};
            for (int offset = kOffset; offset <= kAverages; offset++) {
                const uint32_t word = offset == kOffset ? staged_offset_for(c, 7)
                                    : offset == kMode  ? staged_mode_for(c, 7)
                                                       : staged_averages_for(c, 7);
                accesses.push_back(write_of(c, offset, word));
                accesses.push_back(read_of(c, offset));
            }
            accesses.push_back(write_of(c, kRetune, 1));
            accesses.push_back(read_of(c, kState));
            accesses.push_back(write_of(c, kOffset, staged_offset_for(c, 8)));
            accesses.push_back(write_of(c, kRetune, 1));
            accesses.push_back(read_of(c, kCurrentOffset));
            accesses.push_back(write_of(c, kMode, staged_mode_for(c, 8)));
            accesses.push_back(write_of(c, kRetune, 1));
            accesses.push_back(read_of(c, kCurrentMode));
            run_back_to_back(t, b, model, accesses, "channel " + number(c));
        }
        t.note("OFFSET, MODE and AVERAGES read after their writes, STATE, CURRENT_OFFSET, CURRENT_MODE and "
               "CANDIDATE after a RETUNE, on every channel");
    });

    t.run_case("scheduler retune shown from two cycles before to two after a read's mux cycle", [&] {
        settle_channels(t, b, model, 9);
        int trials = 0;
        for (int c : {2, 5}) {
            for (int offset = kState; offset <= kCandidate; offset++) {
                for (int shift = -2; shift <= 2; shift++) {
                    // a RETUNE by hand first, so the scheduler's retune changes every field
                    run_back_to_back(t, b, model, {write_of(c, kOffset, staged_offset_for(c, 10 + trials)),
                                                   write_of(c, kMode, staged_mode_for(c, 10 + trials)),
                                                   write_of(c, kRetune, 1)}, "RETUNE by hand");
                    const uint64_t old_word = model.read(c, offset);
                    ChannelModel after = model;
                    after.retune_by_scheduler(c);
                    const uint64_t new_word = after.read(c, offset);

                    // Raise the read at cycle start. The decoder takes it at start + 1 and its
                    // mux cycle is start + 2, so the retune is requested at start + shift + 1.
                    b.use_master = true;
                    b.master.timeout = b.bus_timeout();
                    const uint64_t start = b.cycle() + 3;
                    const uint8_t before = tuning_port(b, c);
                    const size_t results = b.master.results.size();
                    uint64_t changed = 0;
                    b.hook = [&](uint64_t cycle) {
                        if (cycle == start) b.master.start(channel_address(c, offset), false, 0);
                        b.top().scheduler_retune = int64_t(cycle) == int64_t(start) + shift + 1 ? uint8_t(1u << c) : 0;
                        if (changed == 0 && tuning_port(b, c) != before) changed = cycle;
                    };
                    b.run_until([&] { return b.master.results.size() > results && !b.master.busy(); }, 100);
                    b.run(3);
                    b.hook = nullptr;
                    b.top().scheduler_retune = 0;
                    b.master.timeout = 0;
                    b.use_master = false;
                    model = after;
                    trials++;

                    const std::string what = register_name(channel_address(c, offset)) +
                                             ", retune shown at the mux cycle " + (shift < 0 ? "" : "+") +
                                             number(shift);
                    if (b.master.results.size() == results) {
                        t.fail(what + ": read never raised");
                        continue;
                    }
                    const auto& r = b.master.results.back();
                    const auto* d = b.monitor.decoder.empty() ? nullptr : &b.monitor.decoder.back();
                    t.check(r.raised == start && d && d->address == r.address && d->start == r.raised + 1,
                            what + ": harness did not place the read as planned");
                    t.check(changed == uint64_t(int64_t(start) + shift + 2), what + ": tuning changed in cycle " +
                                                                                number(int64_t(changed)) + ", not " +
                                                                                number(int64_t(start) + shift + 2));
                    if (!d || !r.ready || r.error) {
                        t.fail(what + ": read did not end with data");
                        continue;
                    }

                    // the read returns what the register holds in the cycle after the decode
                    const uint64_t mux_cycle = d->start + 1;
                    const bool newer = changed <= mux_cycle;
                    const uint64_t want = newer ? new_word : old_word;
                    t.check(r.data == want, what + ": returned " + hex(r.data) + ", expected the " +
                                                (newer ? "new " : "old ") + hex(want));
                }
            }
        }
        t.note(number(trials) + " reads of STATE, CURRENT_OFFSET, CURRENT_MODE and CANDIDATE of channels 2 and 5, "
               "the new value expected when the retune shows in the mux cycle or before");
    });
}

// First access after a core reset
void reset_cases(Tests& t, Bench& b) {
    struct Variant {
        std::string name;
        int when;            // 0: slave busy, 1: request only in the stage, 2: slave remembered
        uint32_t before;
        uint32_t after;
    };
    const std::vector<Variant> variants = {
        {"core reset while the averaging unit works on a READ, first access to the scheduler", 0, 0x000260, 0x000811},
        {"core reset with a READ only in the stage, first access to the same slave", 1, 0x000261, 0x000262},
        {"core reset with the scheduler remembered, first access to it", 2, 0x000812, 0x000813},
    };
    for (const auto& v : variants) {
        t.run_case(v.name, [&] {
            b.use_master = true;
            b.master.timeout = b.bus_timeout();
            SlaveModel& first = v.before < 0x000800 ? b.avg : b.sched;
            SlaveModel& second = v.after < 0x000800 ? b.avg : b.sched;
            first.latency = 30;
            if (v.when == 2) first.silent = {v.before};
            const size_t starts = first.log.size();
            b.master.start(v.before, false, 0);
            if (v.when == 0) {
                t.check(b.run_until([&] { return first.log.size() > starts; }, 100), "first access never started");
                b.run(5);
            } else if (v.when == 1) {
                b.run_until([&] { return b.top().engine_read; }, 10);
                b.tick();
            } else {
                b.run_until([&] { return !b.master.busy(); }, 3000);
                b.master.start(v.before, false, 0);
                b.run_until([&] { return !b.master.busy(); }, 100);
                const auto& refused = b.master.results.back();
                t.check(refused.ready && refused.error, "access to the remembered scheduler not refused");
                b.run(3);
            }
            t.note("access to " + hex(v.before) + " cut by the reset in cycle " + number(int64_t(b.cycle())));
            first.latency = 2;
            first.silent.clear();
            b.core_reset(4);
            const uint64_t first_cycle = b.released() + 1;

            // raise the next access in the first cycle out of reset
            const size_t selections = b.monitor.selections.size();
            b.master.start(v.after, false, 0);
            t.check(b.run_until([&] { return !b.master.busy(); }, 200), "access after the reset never ended");
            const auto& result = b.master.results.back();
            if (result.raised != first_cycle) t.note("harness: access not raised in the first cycle out of reset");
            const auto& d = b.monitor.decoder.back();
            t.check(d.address == v.after && d.start == result.raised + 1,
                    "the decoder saw the access in cycle " + number(int64_t(d.start)) + ", not one cycle after it was raised");
            t.check(result.ready && !result.error && result.data == (second.value(v.after) & 0xfffffffffull),
                    "first access after the reset did not return its own data");
            int after = 0;
            for (size_t i = selections; i < b.monitor.selections.size(); i++) {
                const auto& s = b.monitor.selections[i];
                if (s.address != v.after) t.fail("after the reset a slave was selected for " + hex(s.address));
                after++;
            }
            t.check(after == 1, "slave selected " + number(after) + " times for the first access");
            t.note("raised in cycle " + number(int64_t(result.raised)) + ", at the decoder in " +
                   number(int64_t(d.start)) + ", answered after " + number(int64_t(result.ended - result.raised)) +
                   " cycles");
            b.master.timeout = 0;
            b.use_master = false;
        });
    }

    t.run_case("engine after the core resets", [&] {
        t.check(b.run_until([&] { return !b.top().rst_core_half; }, 2000), "sample core halves not released");
        open_session(t, b, 0x6e6e0001);
        const size_t mark = b.monitor.engine.size();
        auto reply = t.exchange(b.client.read(0x004030, 2), "READ through the bridge");
        check_request(t, b, reply, mark, host::kRead, 0x004030, 2, kBridge,
                      {b.sample.value(0x030), b.sample.value(0x031)}, 2, "READ through the bridge");
    });
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    // RTL assertions are counted per case instead of ending the run
    context->fatalOnError(false);
    Bench b(context.get());
    Tests t(b, context.get());
    if (const char* only = context->commandArgsPlusMatch("only=")) {
        if (only[0]) t.only = std::string(only).substr(6);
    }

    b.run(8);
    b.core_reset(0);

    t.run_case("setup: sample core halves released and a session opened", [&] {
        t.check(b.bus_timeout() == 1024, "BUS_TIMEOUT is " + number(int64_t(b.bus_timeout())));
        t.check(b.run_until([&] { return !b.top().rst_core_half; }, 2000), "sample core halves not released");
        open_session(t, b, 0x0a0b0c0d);
    });

    // bad input for the monitor itself, run only on request
    if (context->commandArgsPlusMatch("bad_master")[0]) {
        t.run_case("bad input: a master that changes its request before ready", [&] {
            b.use_master = true;
            b.master.misbehave = true;
            b.avg.latency = 10;
            b.master.start(0x000270, false, 0);
            b.run_until([&] { return !b.master.busy(); }, 100);
            b.master.misbehave = false;
            b.use_master = false;
        });
        std::printf("%d passed, %d failed\n", t.passed(), t.failed());
        return t.failed() == 0 ? 0 : 1;
    }

    for (int offset = -1; offset <= 3; offset++) late_ready_in_open(t, b, offset, false);
    for (int offset : {4, 5, 6, 8, 12}) late_ready_in_open(t, b, offset, false);
    late_ready_in_open(t, b, 0, true);
    for (int offset = -1; offset <= 3; offset++) late_ready_in_read(t, b, offset);
    remembered_slave(t, b);
    resync_case(t, b);
    multi_word_cases(t, b);
    channel_register_cases(t, b);
    reset_cases(t, b);

    t.run_case("every slave selected at most once per access, whole run", [&] {
        const auto& m = b.monitor;
        t.note(number(int64_t(m.engine.size())) + " accesses at the engine, " + number(int64_t(m.decoder.size())) +
               " at the decoder, " + number(int64_t(m.selections.size())) + " selections");
        t.check(m.double_selects == 0, number(int64_t(m.double_selects)) + " repeated selections in the run");
        t.check(!m.engine.empty() && m.selections.size() > 1000, "too few accesses to judge");
    });

    std::printf("simulated %llu clk_core cycles\n", static_cast<unsigned long long>(b.cycle()));
    std::printf("%d passed, %d failed\n", t.passed(), t.failed());
    return t.failed() == 0 ? 0 : 1;
}
