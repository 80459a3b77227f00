// Back end at the pins

#include <algorithm>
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
#include "front_end.h"
#include "generator.h"
#include "host_model.h"
#include "sram_model.h"
#include "ssa_model.h"
#include "verilated.h"
#ifdef BACKEND_RTL
#include "Vssa_top___024root.h"
#endif

namespace {

namespace model = ssa::model;

constexpr double kUs = 1e6;   // ps
constexpr double kMs = 1e9;
constexpr double kPhyRelease = 7 * kUs;

constexpr uint32_t kSchedulerBase = 0x000800;
constexpr uint32_t kAveragingBase = 0x000200;
constexpr uint32_t kReceiverBase = 0x004000;
constexpr uint32_t kCandidateList = 0x001000;
constexpr uint32_t kSpurList = 0x002000;
constexpr uint32_t kSpectrumBase = 0x100000;
constexpr uint32_t kMaxHoldBase = 0x108000;
constexpr uint32_t kAbandoned = 0x000811;

// the search: two candidates at D = 64, K = 1, N = 2
struct Candidate {
    double frequency;
    int gain;
};
const Candidate kCandidates[2] = {{4.1e6, 8}, {1.2e6, 10}};
constexpr int kAverages = 2;
constexpr uint32_t kThreshold = 2000;

int passed = 0;
int failed = 0;

struct Options {
    int start_mode = 0;
    uint64_t seed = 1;
    std::string start = "gsr";
    std::string out = ".";
    std::string plant;
};

model::PhaseSettings phase_settings() {
    model::PhaseSettings p;
    p.noise.floor = 4e-4;
    p.noise.corner = 2e6;
    p.noise.knee = 1e3;
    p.seed = 7;
    p.spurs.push_back({1.2e6 + 121e3, 3.0, 0.4});
    p.spurs.push_back({2.3e6 - 61e3, 8400.0, 1.1});
    p.spurs.push_back({5.0e6 + 37e3, 5.0, 2.0});
    p.spurs.push_back({4.1e6 + 50e3, 10.0, 0.7});
    return p;
}

host::Addresses addresses() {
    host::Addresses a;
    a.host_mac = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};
    a.host_ip = 0xC0A80A01;
    a.host_port = 40000;
    a.engine_mac = {0x02, 0x00, 0x5e, 0x53, 0x53, 0x41};
    a.engine_ip = 0xC0A80A02;
    return a;
}

class Bench {
public:
    explicit Bench(const Options& options);
    ~Bench();

    void step();
    void run_for(double ps);
    bool run_until(const std::function<bool()>& done, double limit_ps, const std::string& what);
    double now() const { return double(now_); }

    void say(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void check(bool good, const std::string& what);

    std::optional<host::Reply> transact(const host::Bytes& request, double limit_ps = 2 * kMs);
    std::vector<uint32_t> read(uint32_t address, uint16_t count, uint32_t* status);
    uint32_t read_one(uint32_t address, uint32_t* status);
    uint32_t write(uint32_t address, const std::vector<uint32_t>& words);
    std::vector<uint64_t> read_spectrum(uint32_t address, uint16_t count, uint32_t* status);
    bool open_session(uint32_t nonce);
    void release_phy_reset();

    Vssa_top& top() { return *top_; }
    ssa::tb::FrontEnd& front() { return *front_; }
    ssa::tb::SramModel& sram() { return *sram_; }
    uint64_t core_edges() const { return core_edges_; }

private:
    void observe();
    void rx_event();
    ssa::tb::SramPins sram_pins() const;

    const Options options_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vssa_top> top_;
    std::unique_ptr<ssa::tb::FrontEnd> front_;
    std::unique_ptr<ssa::tb::SramModel> sram_;
    FILE* replies_ = nullptr;
    FILE* writes_ = nullptr;

    uint64_t now_ = 0;
    uint64_t next_osc_ = 20000;
    bool osc_ = false;
    uint64_t reset_release_ = 2 * uint64_t(kUs);

    // SRAM clock pin, which follows clk_core
    bool sram_clock_ = false;
    uint64_t core_edges_ = 0;
    uint64_t last_rise_ = 0;

    // RGMII from the PHY at 125 MHz less 25 ppm, and back to the host
    double rx_time_ = 3000.0;
    uint64_t next_rx_ = 3000;
    bool rx_clock_ = false;
    bool rx_data_due_ = true;
    bool txc_level_ = false;
    host::RgmiiTransmitter host_tx_;
    host::RgmiiReceiver host_rx_;
    host::Client client_;
    std::deque<host::Bytes> received_;
};

Bench::Bench(const Options& options) : options_(options), client_(addresses()) {
    context_ = std::make_unique<VerilatedContext>();
    const std::string mode = "+start_mode=" + std::to_string(options.start_mode);
    const std::string seed = "+start_seed=" + std::to_string(options.seed);
    const std::string release = "+phy_release_ns=" + std::to_string(int(kPhyRelease / 1000));
    const char* arguments[] = {"backend", mode.c_str(), seed.c_str(), release.c_str()};
    context_->commandArgs(4, arguments);
    top_ = std::make_unique<Vssa_top>(context_.get());
    front_ = std::make_unique<ssa::tb::FrontEnd>(phase_settings(), ssa::tb::FrontEndSettings{});
    sram_ = std::make_unique<ssa::tb::SramModel>();
    replies_ = std::fopen((options.out + "/replies.txt").c_str(), "w");
    writes_ = std::fopen((options.out + "/sram_writes.txt").c_str(), "w");
    if (!replies_ || !writes_) {
        std::printf("backend: cannot write the logs in %s\n", options.out.c_str());
        std::exit(2);
    }
    sram_->on_write = [this](uint32_t address, uint64_t data) {
        std::fprintf(writes_, "%05x %09llx\n", address, (unsigned long long)data);
    };

    top_->board_reset_n = 0;
    top_->clk_osc25 = 0;
    top_->phy_int_n = 1;
    top_->phy_mdio = 1;
    top_->rgmii_rxc = 0;
    top_->rgmii_rx_ctl = 0;
    top_->rgmii_rxd = 0;
    top_->lvds_clk = 0;
    top_->lvds_frame = 0;
    top_->lvds_data = 0;
    top_->sram_dq = 0;
    sram_->forgive_until(~0ull);
    top_->eval();
}

Bench::~Bench() {
    top_->final();
    std::fclose(replies_);
    std::fclose(writes_);
}

void Bench::say(const char* format, ...) {
    char text[600];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("%10.3f us  %s\n", now() * 1e-6, text);
    std::fflush(stdout);
}

void Bench::check(bool good, const std::string& what) {
    if (good) {
        ++passed;
        say("pass: %s", what.c_str());
    } else {
        ++failed;
        say("FAIL: %s", what.c_str());
    }
}

// apply the inputs due in the next time slot, then evaluate the design
void Bench::step() {
    uint64_t next = std::min({next_osc_, front_->next_time(), next_rx_});
    if (reset_release_ > now_) next = std::min(next, reset_release_);
    if (top_->eventsPending()) next = std::min(next, top_->nextTimeSlot());
    now_ = next;
    context_->time(now_);
    if (now_ == next_osc_) {
        osc_ = !osc_;
        top_->clk_osc25 = osc_;
        next_osc_ += 20000;
    }
    if (now_ == reset_release_) top_->board_reset_n = 1;
    if (front_->next_time() == now_) front_->apply(now_, top_->lvds_clk, top_->lvds_frame, top_->lvds_data);
    if (now_ == next_rx_) rx_event();
    top_->eval();
    observe();
}

void Bench::run_for(double ps) {
    const double end = now() + ps;
    while (now() < end) step();
}

bool Bench::run_until(const std::function<bool()>& done, double limit_ps, const std::string& what) {
    const double end = now() + limit_ps;
    while (!done()) {
        if (now() > end) {
            check(false, what + " within " + std::to_string(int(limit_ps / kUs)) + " us");
            return false;
        }
        step();
    }
    return true;
}

// The PHY changes the data 2 ns before each receive clock edge.
void Bench::rx_event() {
    const double half = 4000.0 * (1.0 - 25e-6);
    if (rx_data_due_) {
        uint8_t data = 0;
        bool control = false;
        host_tx_.half(!rx_clock_, &data, &control);
        top_->rgmii_rxd = data;
        top_->rgmii_rx_ctl = control;
    } else {
        rx_clock_ = !rx_clock_;
        top_->rgmii_rxc = rx_clock_;
    }
    rx_data_due_ = !rx_data_due_;
    rx_time_ += half / 2;
    next_rx_ = uint64_t(std::llround(rx_time_));
}

ssa::tb::SramPins Bench::sram_pins() const {
    ssa::tb::SramPins p;
    p.clock = top_->sram_clk;
    p.address = top_->sram_addr;
    p.ce_n = top_->sram_ce_n;
    p.we_n = top_->sram_we_n;
    p.adv_ld = top_->sram_adv_ld;
    p.oe_n = top_->sram_oe_n;
    p.bw_n = top_->sram_bw_n;
    p.dq = top_->sram_dq__out;
    p.dq_enable = top_->sram_dq__en;
    return p;
}

// Follow the SRAM clock and the RGMII transmit clock at the pins. The
// SRAM clock pin is clk_core through an ODDRX1F, so its edges mark the
// halves of the clk_core cycle.
void Bench::observe() {
    const bool clock = top_->sram_clk;
    if (clock != sram_clock_) {
        sram_clock_ = clock;
        if (clock) {
            last_rise_ = core_edges_++;
            sram_->half(2 * last_rise_, sram_pins());

            // The pins do not show the end of the core reset, so timing
            // errors count from edge 512 (5.7 us), well after it. Writes
            // are logged from the first edge.
            if (core_edges_ == 512) sram_->forgive_until(2 * last_rise_);
        } else {
            sram_->half(2 * last_rise_ + 1, sram_pins());
            top_->sram_dq = sram_->capture(last_rise_ + 1);
        }
    }
    const bool txc = top_->rgmii_txc;
    if (txc != txc_level_) {
        txc_level_ = txc;
        host_rx_.half(txc, top_->rgmii_txd, top_->rgmii_tx_ctl);
        while (host_rx_.has_frame()) {
            host::RgmiiReceiver::Frame frame = host_rx_.pop();
            if (!frame.good) {
                check(false, "frame from the engine: " + frame.problem);
                continue;
            }
            received_.push_back(frame.bytes);
        }
    }
}

// Set the register behind phy_reset_n just after a clk_core edge from 7 us
// on, as the smoke test does, so the host need not wait out the 10 ms PHY
// reset. The netlist does this itself from +phy_release_ns. The register is
// set again after each edge until it holds, because its reset may still be
// asserted at the first try.
void Bench::release_phy_reset() {
    run_until([&] { return now() >= kPhyRelease; }, 20 * kUs, "the time of the PHY reset release");
#ifdef BACKEND_RTL
    for (int attempt = 0; attempt < 2000 && !top_->phy_reset_n; ++attempt) {
        const uint64_t edges = core_edges_;
        run_until([&] { return core_edges_ > edges; }, 1 * kUs, "a clk_core edge at the SRAM clock pin");
        run_for(1000);
        top_->rootp->ssa_top__DOT__u_eth__DOT__fabric__DOT__mdio__DOT__phy_reset_n = 1;
        const uint64_t next = core_edges_;
        run_until([&] { return core_edges_ > next; }, 1 * kUs, "a clk_core edge at the SRAM clock pin");
        run_for(1000);
    }
#endif
    run_until([&] { return top_->phy_reset_n != 0; }, 20 * kUs, "phy_reset_n high after the early release");

    // go on at one time in every run, so that the host's requests line up
    run_until([&] { return now() >= kPhyRelease + 5 * kUs; }, 20 * kUs, "the end of the PHY release");
}

std::optional<host::Reply> Bench::transact(const host::Bytes& request, double limit_ps) {
    host_tx_.send(request);
    const double end = now() + limit_ps;
    while (now() < end) {
        step();
        while (!received_.empty()) {
            const host::Bytes frame = received_.front();
            received_.pop_front();
            std::string why;
            auto reply = host::parse_reply(client_.addresses(), frame, &why);
            if (reply && client_.matches(*reply)) {
                for (uint8_t byte : reply->payload) std::fprintf(replies_, "%02x", byte);
                std::fputc('\n', replies_);
                return reply;
            }
            say("host: frame ignored (%s)", reply ? "reply to another request" : why.c_str());
        }
    }
    check(false, "reply to request " + std::to_string(client_.last_header().sequence));
    return std::nullopt;
}

bool Bench::open_session(uint32_t nonce) {
    auto reply = transact(client_.open(nonce, 1));
    return reply && client_.accept_open(*reply, nonce);
}

std::vector<uint32_t> Bench::read(uint32_t address, uint16_t count, uint32_t* status) {
    auto reply = transact(client_.read(address, count));
    *status = reply ? reply->status : 0xFFFFFFFF;
    return reply ? host::reply_words(*reply) : std::vector<uint32_t>{};
}

uint32_t Bench::read_one(uint32_t address, uint32_t* status) {
    const auto words = read(address, 1, status);
    return words.empty() ? 0 : words[0];
}

uint32_t Bench::write(uint32_t address, const std::vector<uint32_t>& words) {
    auto reply = transact(client_.write(address, words));
    return reply ? reply->status : 0xFFFFFFFF;
}

std::vector<uint64_t> Bench::read_spectrum(uint32_t address, uint16_t count, uint32_t* status) {
    auto reply = transact(client_.read_spectrum(address, count));
    *status = reply ? reply->status : 0xFFFFFFFF;
    return reply ? host::reply_bins(*reply) : std::vector<uint64_t>{};
}

// what the host read of one channel's held average, and the channel's SRAM
// buffers at the hold
struct Held {
    std::vector<uint32_t> header;
    std::vector<uint64_t> sums;
    std::vector<uint64_t> peaks;
    std::vector<uint64_t> buffers[4];
};

// the words sent by the front end, regenerated from its settings
class Words {
public:
    Words() : stream_(phase_settings(), model::StreamSettings{}) {}
    uint32_t at(uint64_t slot) {
        while (words_.size() <= slot) words_.push_back(stream_.next().word);
        return words_[slot];
    }

private:
    model::WordStream stream_;
    std::vector<uint32_t> words_;
};

// The model's first average of a channel started at input index start,
// with index + offset the word slot of each sample.
std::optional<model::Average> model_average(Words& words, int64_t offset, uint64_t start, const model::RetuneSettings& s,
                                            int channel, uint8_t epoch) {
    model::Channel path;
    path.retune(s);
    model::Framer framer;
    framer.reset(channel, s.tuning, s.overlap, epoch);
    model::Averager averager;
    averager.reset(kAverages);
    const size_t count = size_t(65 + 4096 + 2048 * (kAverages - 1)) * (64u << s.decimation) + 64;
    std::vector<int32_t> phases(count);
    for (size_t k = 0; k < count; ++k) phases[k] = model::word_phase(words.at(uint64_t(int64_t(start) + offset) + k));
    std::vector<model::OutputSample> out;
    path.push_block(phases.data(), nullptr, count, start, out);
    for (const auto& sample : out) {
        auto frame = framer.push(sample);
        if (!frame) continue;
        auto average = averager.push(frame->tag, model::spectrum(*frame));
        if (average) return average;
    }
    return std::nullopt;
}

int run(const Options& options) {
    Bench bench(options);
    Words words;
    uint32_t status = 0;

    // power-up
    bench.say("backend: start state %s, board reset, PLL lock", options.start.c_str());
    if (!bench.run_until([&] { return (bench.top().led & 1) != 0; }, 200 * kUs, "PLLs locked (led[0])")) return 1;
    bench.say("PLLs locked");
    bench.release_phy_reset();
    bench.check(bench.top().phy_reset_n != 0, "phy_reset_n high after the early release");
    const bool open = bench.open_session(0x1234ABCD);
    bench.check(open, "session opened");
    if (!open) return 1;
    const auto global = bench.read(0x000000, 4, &status);
    bench.check(status == 0 && global.size() == 4 && global[0] == 0x53534131, "ID reads 0x53534131");
    if (global.size() == 4) bench.say("VERSION 0x%08x STATUS 0x%x EPOCH %u", global[1], global[2], global[3]);

    bench.say("phase: receiver lock");
    bench.run_until(
        [&] {
            bench.run_for(20 * kUs);
            return (bench.read_one(kReceiverBase, &status) & 0xF) == 0xB;
        },
        2 * kMs, "receiver locked and tracking");

    // the search: K = 1, N = 2, two candidates on channels 0 and 1
    bench.say("phase: search over two candidates, K = 1, N = 2, THRESHOLD %u", kThreshold);
    bool good = bench.write(kSchedulerBase + 0x03, {1}) == 0;
    good &= bench.write(kSchedulerBase + 0x04, {kThreshold}) == 0;
    good &= bench.write(kSchedulerBase + 0x09, {1}) == 0;
    good &= bench.write(kSchedulerBase + 0x0A, {uint32_t(kAverages)}) == 0;
    for (uint32_t k = 0; k < 2; ++k) {
        good &= bench.write(kSchedulerBase + 0x0C, {k, model::offset_word(kCandidates[k].frequency),
                                                    uint32_t(kCandidates[k].gain) << 4, 1}) == 0;
    }
    good &= bench.write(kSchedulerBase + 0x0B, {2}) == 0;
    bench.check(good, "REPEATS, THRESHOLD, OVERLAP, AVERAGES and two candidates written");

    // The retunes land between the request and a little after its reply.
    // The slots sent meanwhile bound the slot of each channel's first sample.
    const uint64_t slot_low = bench.front().slots_sent() > 400 ? bench.front().slots_sent() - 400 : 0;
    bench.check(bench.write(kSchedulerBase + 0x00, {1}) == 0, "search started");
    bench.run_for(20 * kUs);
    const uint64_t slot_high = bench.front().slots_sent();

    bench.say("phase: waiting for both candidates");
    bench.run_until(
        [&] {
            bench.run_for(250 * kUs);
            const uint32_t progress = bench.read_one(kSchedulerBase + 0x10, &status);
            const uint32_t control = bench.read_one(kSchedulerBase + 0x00, &status);
            bench.say("PROGRESS %u, SEARCH_CONTROL 0x%x", progress, control);
            return progress == 2 && !(control & 2);
        },
        14 * kMs, "both candidates visited");

    // Hold both channels and read both headers. The host reads both traces
    // of channel 0, and channel 1's traces are taken from the SRAM at the
    // pins, which keeps the run 4 ms of simulated time shorter.
    Held held[2];
    for (int c = 0; c < 2; ++c) {
        bench.check(bench.write(kAveragingBase + 16 * uint32_t(c), {1}) == 0,
                    "channel " + std::to_string(c) + " hold of the latest average");
    }
    for (int c = 0; c < 2; ++c) {
        Held& h = held[c];
        h.header = bench.read(kAveragingBase + 16 * uint32_t(c), 8, &status);
        bench.check(status == 0 && h.header.size() == 8 && (h.header[0] & 1),
                    "channel " + std::to_string(c) + " header read, held valid");
        for (int buffer = 0; buffer < 4; ++buffer) {
            for (uint32_t word = 0; word < 8192; ++word) {
                const uint32_t address = uint32_t(c) << 15 | uint32_t(buffer) << 13 | word;
                h.buffers[buffer].push_back(bench.sram().written(address) ? bench.sram().word(address) : ~0ull);
            }
        }
    }
    for (uint32_t base : {kSpectrumBase, kMaxHoldBase}) {
        std::vector<uint64_t>& trace = base == kSpectrumBase ? held[0].sums : held[0].peaks;
        bool all = true;
        for (int block = 0; block < 16; ++block) {
            const auto part = bench.read_spectrum(base + 256 * uint32_t(block), 256, &status);
            all &= status == 0 && part.size() == 256;
            trace.insert(trace.end(), part.begin(), part.end());
        }
        bench.check(all && trace.size() == 4096, std::string("channel 0 ") +
                                                     (base == kSpectrumBase ? "average" : "max-hold") +
                                                     " trace read, 16 READ_SPECTRUM of 256 bins");
    }

    // the spur list and the candidate flags
    const uint32_t count = bench.read_one(kSchedulerBase + 0x01, &status);
    bench.check(status == 0 && count > 0 && count <= 16, "SPUR_COUNT " + std::to_string(count));
    std::vector<std::vector<uint32_t>> records;
    for (uint32_t r = 0; r < count && r < 16; ++r) records.push_back(bench.read(kSpurList + 8 * r, 8, &status));
    uint32_t flags[2] = {0, 0};
    for (uint32_t k = 0; k < 2; ++k) flags[k] = bench.read_one(kCandidateList + 4 * k + 2, &status);

    for (int c = 0; c < 2; ++c) {
        bench.check(bench.write(kAveragingBase + 16 * uint32_t(c), {2}) == 0,
                    "channel " + std::to_string(c) + " release");
    }

    // Every average the discrimination unit began was judged.
    const uint32_t abandoned = bench.read_one(options.plant == "abandoned" ? kAbandoned + 1 : kAbandoned, &status);
    bench.check(status == 0 && abandoned == 0, "ABANDONED reads 0 without a bus error (status " +
                                                   std::to_string(status) + ", value " + std::to_string(abandoned) +
                                                   ")");
    bench.say("phase: run ends, %llu clk_core edges seen at the SRAM clock pin",
              (unsigned long long)bench.core_edges());
    bench.run_for(2 * kUs);
    bench.check(bench.sram().errors() == 0, "SRAM model: " + std::to_string(bench.sram().reads()) + " reads, " +
                                                std::to_string(bench.sram().writes()) +
                                                " writes, no timing or contention error");
    for (const auto& m : bench.sram().messages()) bench.say("sram: %s", m.c_str());

    // regenerated words equal the words the front end sent
    int differ = 0;
    for (const auto& sent : bench.front().history()) differ += words.at(sent.slot) != sent.word;
    bench.check(differ == 0 && !bench.front().history().empty(),
                std::to_string(bench.front().history().size()) + " words sent equal the regenerated stream");

    // place the sample index against the word slots with channel 0
    bench.say("phase: model");
    if (held[0].header.size() != 8 || held[1].header.size() != 8 || held[0].sums.size() != 4096 ||
        held[0].peaks.size() != 4096) {
        bench.check(false, "both held averages read whole, so the model can be run");
        return 1;
    }
    model::RetuneSettings settings[2];
    uint64_t start[2] = {0, 0};
    uint8_t epoch[2] = {0, 0};
    for (int c = 0; c < 2; ++c) {
        const auto& header = held[c].header;
        settings[c].tuning = uint8_t(header[1]);
        settings[c].offset = model::offset_word(kCandidates[c].frequency);
        settings[c].decimation = 0;
        settings[c].gain = kCandidates[c].gain;
        settings[c].overlap = true;
        epoch[c] = uint8_t(header[1] >> 8);
        const uint64_t first = uint64_t(header[4]) | uint64_t(header[5] & 0xFFFF) << 32;
        start[c] = first + 1 - 65 * 64;
        bench.say("channel %d held: tuning %u epoch %u, first index %llu, so the channel began at index %llu", c,
                  unsigned(settings[c].tuning), unsigned(epoch[c]), (unsigned long long)first,
                  (unsigned long long)start[c]);
    }
    std::vector<int64_t> offsets;
    std::optional<model::Average> expected[2];
    for (uint64_t slot = slot_low; slot <= slot_high; ++slot) {
        const int64_t offset = int64_t(slot) - int64_t(start[0]);
        auto average = model_average(words, offset, start[0], settings[0], 0, epoch[0]);
        if (average && average->sums == held[0].sums) {
            offsets.push_back(offset);
            expected[0] = average;
        }
    }
    bench.check(offsets.size() == 1, "channel 0's average equals the model's for exactly one word slot of its first "
                                     "sample among slots " + std::to_string(slot_low) + " to " +
                                     std::to_string(slot_high) + " (" + std::to_string(offsets.size()) + " found)");
    if (offsets.size() != 1) return 1;
    bench.say("index 0 is word slot %lld", (long long)offsets[0]);
    expected[1] = model_average(words, offsets[0], start[1], settings[1], 1, epoch[1]);

    if (expected[1] && options.plant == "expected") expected[1]->sums[700] ^= 1;

    // the header of each held average, both traces of channel 0 as the host
    // read them, and both traces of each in one SRAM buffer
    for (int c = 0; c < 2; ++c) {
        const std::string name = "channel " + std::to_string(c);
        if (!expected[c]) {
            bench.check(false, name + " model average");
            continue;
        }
        const model::Average& x = *expected[c];
        const auto& header = held[c].header;
        const uint32_t tag = uint32_t(settings[c].tuning) | uint32_t(x.header.first.epoch) << 8 | 0u << 16 |
                             uint32_t(settings[c].gain) << 20 | 1u << 24 | 1u << 28 |
                             uint32_t(x.header.overloaded) << 29;
        bench.check(header[1] == tag && header[2] == settings[c].offset &&
                        (header[3] & 0x7FF) == uint32_t(x.header.frames) &&
                        ((header[3] >> 16) & 0x7FF) == uint32_t(kAverages) &&
                        header[6] == uint32_t(x.header.saturated_frames),
                    name + " HELD_TAG, HELD_OFFSET, HELD_FRAMES and HELD_SATURATED equal the model's");
        if (c == 0) {
            int sums_differ = 0;
            int peaks_differ = 0;
            for (int bin = 0; bin < 4096; ++bin) {
                sums_differ += held[c].sums[bin] != x.sums[bin];
                peaks_differ += held[c].peaks[bin] != x.max_hold[bin];
            }
            bench.check(sums_differ == 0, name + " 4096 average bins read by the host equal the model (" +
                                              std::to_string(sums_differ) + " differ)");
            bench.check(peaks_differ == 0, name + " 4096 max-hold bins read by the host equal the model (" +
                                               std::to_string(peaks_differ) + " differ)");
        }
        int buffer = -1;
        for (int b = 0; b < 4 && buffer < 0; ++b) {
            const auto& words = held[c].buffers[b];
            if (std::equal(x.sums.begin(), x.sums.end(), words.begin()) &&
                std::equal(x.max_hold.begin(), x.max_hold.end(), words.begin() + 4096)) {
                buffer = b;
            }
        }
        bench.check(buffer >= 0, name + " both traces of the held average are in one SRAM buffer, equal to the "
                                        "model (buffer " + std::to_string(buffer) + ")");
    }

    // the spur records, in any order across the channels
    std::vector<std::vector<uint32_t>> wanted;
    bool found[2] = {false, false};
    for (int c = 0; c < 2; ++c) {
        if (!expected[c]) continue;
        model::DiscriminationSettings d;
        d.repeats = 1;
        d.threshold = kThreshold;
        model::Discriminator discriminator;
        discriminator.reset(d, settings[c], c);
        for (const model::SpurRecord& m : discriminator.push(*expected[c])) {
            found[c] = true;
            wanted.push_back({uint32_t(m.channel) | uint32_t(m.decimation) << 4 | uint32_t(m.tuning) << 8 |
                                  uint32_t(m.bin) << 16,
                              m.offset, uint32_t(m.peak), uint32_t(m.floor),
                              uint32_t(m.peak >> 32) | uint32_t(m.floor >> 32) << 4 | uint32_t(m.average) << 16,
                              uint32_t(m.first_index), uint32_t(m.first_index >> 32), uint32_t(c)});
            bench.say("model: channel %d spur at bin %d", c, m.bin);
        }
    }
    int unmatched = 0;
    for (const auto& record : records) {
        auto it = std::find(wanted.begin(), wanted.end(), record);
        if (it == wanted.end()) {
            ++unmatched;
            continue;
        }
        wanted.erase(it);
    }
    bench.check(!records.empty() && unmatched == 0 && wanted.empty(),
                std::to_string(records.size()) + " spur records equal the model's word for word (" +
                    std::to_string(unmatched) + " unmatched, " + std::to_string(wanted.size()) + " missing)");
    for (int k = 0; k < 2; ++k) {
        bench.check((flags[k] & 0xF) == (1u | uint32_t(found[k]) << 1),
                    "candidate " + std::to_string(k) + " flags: visited, spur found as the model");
    }
    return 0;
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int k = 1; k < argc; ++k) {
        const std::string argument = argv[k];
        const std::string value = k + 1 < argc ? argv[k + 1] : "";
        if (argument == "--start") {
            options.start = value;
            if (value == "gsr") options.start_mode = 0;
            else if (value == "zeros") options.start_mode = 1;
            else if (value == "ones") options.start_mode = 2;
            else if (value.rfind("random:", 0) == 0 && value.size() > 7) {
                options.start_mode = 3;
                options.seed = std::strtoull(value.c_str() + 7, nullptr, 10);
            } else {
                std::printf("backend: unknown start state '%s', use gsr, zeros, ones or random:SEED\n", value.c_str());
                return 2;
            }
            ++k;
        } else if (argument == "--out") {
            options.out = value;
            ++k;
        } else if (argument == "--plant") {
            options.plant = value;
            if (value != "expected" && value != "abandoned") {
                std::printf("backend: unknown plant '%s', use expected or abandoned\n", value.c_str());
                return 2;
            }
            ++k;
        } else {
            std::printf("backend: unknown option '%s'\n", argument.c_str());
            return 2;
        }
    }
    std::printf("backend: start %s\n", options.start.c_str());
    run(options);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
