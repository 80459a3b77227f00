// Top-level testbench bench

#include "bench.h"

namespace ssa::tb::top {

int passed = 0;
int failed = 0;

// Faults planted in the testbench on request, to show that the checks fail.
bool planted(const char* name) {
    const char* list = std::getenv("TOP_PLANT");
    return list && std::strstr(list, name);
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

model::PhaseSettings phase_settings(uint64_t seed) {
    model::PhaseSettings p;
    p.noise.floor = 4e-4;
    p.noise.corner = 2e6;
    p.noise.knee = 1e3;
    p.seed = seed;
    p.spurs.push_back({1.2e6 + 121e3, 3.0, 0.4});
    p.spurs.push_back({2.3e6 - 61e3, 8400.0, 1.1});
    p.spurs.push_back({5.0e6 + 37e3, 5.0, 2.0});
    p.spurs.push_back({4.1e6 + 50e3, 10.0, 0.7});
    return p;
}

Bench::Bench(const Options& o) : options(o), client_(addresses()) {
    context_ = std::make_unique<VerilatedContext>();
    // Copy the start state of the registers without a reset from the default
    // context, because main hands the plusargs to that one and not to this.
    context_->randReset(Verilated::defaultContextp()->randReset());
    context_->randSeed(Verilated::defaultContextp()->randSeed());
    top_ = std::make_unique<Vssa_top>(context_.get());
    front_ = std::make_unique<FrontEnd>(phase_settings(o.seed), ssa::tb::FrontEndSettings{});
    ssa::tb::SramTiming timing;
    if (planted("sram_setup")) timing.setup = 6.0;
    sram_ = std::make_unique<ssa::tb::SramModel>(timing);
    scoreboard_ = std::make_unique<Scoreboard>(
        *front_, [this](bool good, const std::string& what) { check(good, what); },
        [this](const std::string& what) { say("%s", what.c_str()); });
    scoreboard_->set_sram(sram_.get());
    sram_->on_write = [this](uint32_t address, uint64_t data) {
        scoreboard_->sram_write(address, data, now());
        if (write_watcher_) write_watcher_(address, data);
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
#if VM_COVERAGE
    const char* file = std::getenv("COVERAGE_FILE");
    context_->coveragep()->write(file ? file : "coverage.dat");
#endif
}

void Bench::say(const char* format, ...) {
    char text[600];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("%10.3f us  %s\n", now_us(), text);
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

// one time slot: inputs due now, then the design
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
    if (watcher_) watcher_();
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

// The PHY sends the receive clock centred in the data, 2 ns after each change.
void Bench::rx_event() {
    const double half = 4000.0 * (1.0 - 25e-6);
    if (rx_clock_held_) {
        rx_time_ += half / 2;
        next_rx_ = uint64_t(std::llround(rx_time_));
        return;
    }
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

void Bench::transmit_edge(bool rising) {
    host_rx_.half(rising, top_->rgmii_txd, top_->rgmii_tx_ctl);
    while (host_rx_.has_frame()) {
        host::RgmiiReceiver::Frame frame = host_rx_.pop();
        if (!frame.good) {
            ++bad_frames_;
            check(false, "frame from the engine: " + frame.problem);
            continue;
        }
        received_.push_back(frame.bytes);
    }
}

void Bench::observe() {
    auto* r = top_->rootp;
    const bool rst_sample = r->ssa_top__DOT__rst_sample;
    if (rst_sample != rst_sample_level_) {
        rst_sample_level_ = rst_sample;
        if (rst_sample) scoreboard_->sample_reset();
        else scoreboard_->sample_released();
    }
    const bool core = r->ssa_top__DOT__clk_core;
    if (core != core_level_) {
        core_level_ = core;
        if (core) core_rise();
        else core_fall();
    }
    const bool sample = r->ssa_top__DOT__clk_sample;
    if (sample != sample_level_) {
        sample_level_ = sample;
        if (sample) sample_rise();
    }
    const bool txc = top_->rgmii_txc;
    if (txc != txc_level_) {
        txc_level_ = txc;
        transmit_edge(txc);
    }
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

ssa::tb::TapTag Bench::tap_tag() const {
    const auto& w = top_->rootp->ssa_top__DOT__tap_tag;
    auto bits = [&](int low, int width) {
        uint64_t v = 0;
        for (int b = 0; b < width; ++b) {
            const int n = low + b;
            v |= uint64_t((w[n / 32] >> (n % 32)) & 1) << b;
        }
        return v;
    };
    ssa::tb::TapTag t;
    t.errors = uint32_t(bits(0, 13));
    t.saturated = uint32_t(bits(13, 13));
    t.first_index = bits(26, 48);
    t.tuning = uint8_t(bits(74, 8));
    t.channel = int(bits(82, 3));
    t.epoch = uint8_t(bits(85, 8));
    return t;
}

void Bench::core_rise() {
    auto* r = top_->rootp;
    last_rise_ = core_edges_++;
    sram_->half(2 * last_rise_, sram_pins());

    const bool rst_core = r->ssa_top__DOT__rst_core;
    if (rst_core != rst_core_level_) {
        rst_core_level_ = rst_core;
        if (!rst_core) sram_->forgive_until(2 * last_rise_ + 16);
    }

    // averaging unit: the tap, then the events of this cycle
    if (r->ssa_top__DOT__bin_valid && r->ssa_top__DOT__bin_ready) ++bins_taken_;
    if (r->ssa_top__DOT__tap_valid) {
        scoreboard_->tap(r->ssa_top__DOT__tap_bin, r->ssa_top__DOT__tap_sum, r->ssa_top__DOT__tap_first,
                         r->ssa_top__DOT__tap_last, tap_tag());
    }
    if (r->ssa_top__DOT__average_done || r->ssa_top__DOT__average_void) {
        const int channel = r->ssa_top__DOT__average_channel;
        const bool done = r->ssa_top__DOT__average_done;
        average_events_.push_back({now(), channel, done});
        if (done) scoreboard_->average_done(channel, now());
        else scoreboard_->average_void(channel, now());
    }
    if (r->ssa_top__DOT__fault) {
        faults_.push_back(now());
        say("fault: epoch %u", unsigned(r->ssa_top__DOT__fault_epoch));
    }
    scoreboard_->set_epoch(r->ssa_top__DOT__fault_epoch);

    // rings: channels being read, no frame offered while the core half is
    // in reset, no overrun
    if (r->ssa_top__DOT__ring_read_enable) reading_ = r->ssa_top__DOT__ring_read_enable;
    if (r->ssa_top__DOT__ring_release) reading_ = 0;
    const bool stopped = front_->stopped(now());
    if (stopped && !stop_seen_) reading_at_stop_ = reading_;
    stop_seen_ = stopped;
    const uint8_t ready = r->ssa_top__DOT__ring_ready;
    if (ready && r->ssa_top__DOT__rst_core_half) ++ready_in_reset_;
    if (r->ssa_top__DOT__ring_overrun) {
        overrun_pulses_ += __builtin_popcount(r->ssa_top__DOT__ring_overrun);
        say("ring overrun, channels 0x%02x", unsigned(r->ssa_top__DOT__ring_overrun));
    }

    // frame flow through the reader and into the averaging unit
    FrameFlow flow;
    flow.sends = r->ssa_top__DOT__mailbox_send;
    flow.ready = r->ssa_top__DOT__mailbox_ready;
    flow.reads = r->ssa_top__DOT__ring_read_enable;
    flow.releases = r->ssa_top__DOT__ring_release;
    flow.bin_taken = r->ssa_top__DOT__bin_valid && r->ssa_top__DOT__bin_ready;
    flow.fault = r->ssa_top__DOT__fault;
    flow.reset = rst_core;
    scoreboard_->frame_flow(flow);

    // register bus accesses and their length
    const uint64_t request = r->ssa_top__DOT__bus_request;
    const uint64_t response = r->ssa_top__DOT__bus_response;
    const bool access = (request & 3) != 0;
    if (access && !access_open_) {
        access_open_ = true;
        access_ = BusAccess();
        access_.address = uint32_t(request >> 34) & 0xFFFFFF;
        access_.write = (request & 2) != 0;
        access_.start = last_rise_;
        access_.time = now();
    }
    if (access_open_ && (response & 2)) {
        access_open_ = false;
        access_.cycles = last_rise_ - access_.start;
        access_.error = response & 1;
        accesses_.push_back(access_);
        if (accesses_.size() > 20000) accesses_.erase(accesses_.begin(), accesses_.begin() + 10000);
    }
    poke_step();
    force_step();
}

void Bench::force_access(uint32_t address, bool write, uint32_t data) {
    forced_active_ = true;
    forced_done_ = false;
    forced_error_ = false;
    forced_edge_ = last_rise_;
    top_->rootp->ssa_top__DOT__bus_request =
        uint64_t(address) << 34 | uint64_t(data) << 2 | (write ? 2u : 1u);
}

// take the response of a forced access and clear the request
void Bench::force_step() {
    auto* r = top_->rootp;
    if (!forced_active_ || last_rise_ <= forced_edge_ || !(r->ssa_top__DOT__bus_response & 2)) return;
    forced_active_ = false;
    forced_done_ = true;
    forced_error_ = r->ssa_top__DOT__bus_response & 1;
    r->ssa_top__DOT__bus_request = 0;
}

// The request is placed one cycle before the reset-done flag reaches
// clk_core, so that after the bus stage the decoder selects the bridge in the
// cycle in which rst_core_half is first low. The register is cleared again
// when the response comes.
void Bench::poke_step() {
    auto* r = top_->rootp;
    const bool half = r->ssa_top__DOT__rst_core_half;
    if (half_level_ && !half) half_fall_edge_ = last_rise_;
    half_level_ = half;
    const bool late = planted("first_cycle");
    if (poke_armed_ && r->ssa_top__DOT__rst_core_half != late &&
        (late || (r->ssa_top__DOT__u_receiver__DOT__sequencer__DOT__done_sync__DOT__stage[0] &&
                  !r->ssa_top__DOT__u_receiver__DOT__sequencer__DOT__done_core &&
                  r->ssa_top__DOT__u_receiver__DOT__sequencer__DOT__state == 5))) {
        poke_armed_ = false;
        poke_active_ = true;
        r->ssa_top__DOT__bus_request = (uint64_t(poke_address_) << 34) | 1;
        say("first-cycle access placed on the register bus, address 0x%06x", poke_address_);
        return;
    }
    if (!poke_active_) return;
    if (last_rise_ == half_fall_edge_ + 1) {
        // the bridge took the access at the edge after rst_core_half fell
        poke_on_time_ = r->ssa_top__DOT__u_receiver__DOT__bridge__DOT__state == 1;
    }
    if (r->ssa_top__DOT__bus_response & 2) {
        poke_active_ = false;
        poke_done_ = true;
        poke_error_ = r->ssa_top__DOT__bus_response & 1;
        r->ssa_top__DOT__bus_request = 0;
    }
}

void Bench::core_fall() {
    sram_->half(2 * last_rise_ + 1, sram_pins());
    uint64_t word = sram_->capture(last_rise_ + 1);
    if (planted("sram_read") && sram_->reads() >= 3000 && sram_->reads() < 3016) word ^= 1ull << 20;
    top_->sram_dq = word;
}

void Bench::sample_rise() {
    auto* r = top_->rootp;
    if (r->ssa_top__DOT__rst_sample) return;
    if (r->ssa_top__DOT__u_receiver__DOT__receiver__DOT__retrain) scoreboard_->train_again();

    // retunes arriving in this cycle apply to the sample of this cycle
    const uint64_t retunes[8] = {
        r->ssa_top__DOT__g_channel__BRA__0__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__0__KET____DOT__retune : ~0ull,
        r->ssa_top__DOT__g_channel__BRA__1__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__1__KET____DOT__retune : ~0ull,
        r->ssa_top__DOT__g_channel__BRA__2__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__2__KET____DOT__retune : ~0ull,
        r->ssa_top__DOT__g_channel__BRA__3__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__3__KET____DOT__retune : ~0ull,
        r->ssa_top__DOT__g_channel__BRA__4__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__4__KET____DOT__retune : ~0ull,
        r->ssa_top__DOT__g_channel__BRA__5__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__5__KET____DOT__retune : ~0ull,
        r->ssa_top__DOT__g_channel__BRA__6__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__6__KET____DOT__retune : ~0ull,
        r->ssa_top__DOT__g_channel__BRA__7__KET____DOT__retune_valid ? r->ssa_top__DOT__g_channel__BRA__7__KET____DOT__retune : ~0ull,
    };
    for (int c = 0; c < 8; ++c) {
        if (retunes[c] == ~0ull) continue;
        // retune_t: tuning 47:40, offset 39:8, decimation 7:5, gain 4:1, overlap 0
        model::RetuneSettings s;
        s.tuning = uint8_t(retunes[c] >> 40);
        s.offset = uint32_t(retunes[c] >> 8);
        s.decimation = int(retunes[c] >> 5) & 7;
        s.gain = int(retunes[c] >> 1) & 15;
        s.overlap = retunes[c] & 1;
        scoreboard_->retune(c, s, r->ssa_top__DOT__fault_epoch, averages_[c], now());
    }

    if (r->ssa_top__DOT__sample_strobe) {
        ssa::tb::RtlSample s;
        s.index = r->ssa_top__DOT__sample_index;
        s.phase = int32_t(r->ssa_top__DOT__sample_phase << 8) >> 8;
        s.error = r->ssa_top__DOT__sample_error;
        s.locked = r->ssa_top__DOT__sample_locked;
        scoreboard_->rtl_sample(s, now());
    }

    // frames completed in the rings
    const uint8_t complete[8] = {
        r->ssa_top__DOT__g_channel__BRA__0__KET____DOT__u_ring__DOT__complete_count,
        r->ssa_top__DOT__g_channel__BRA__1__KET____DOT__u_ring__DOT__complete_count,
        r->ssa_top__DOT__g_channel__BRA__2__KET____DOT__u_ring__DOT__complete_count,
        r->ssa_top__DOT__g_channel__BRA__3__KET____DOT__u_ring__DOT__complete_count,
        r->ssa_top__DOT__g_channel__BRA__4__KET____DOT__u_ring__DOT__complete_count,
        r->ssa_top__DOT__g_channel__BRA__5__KET____DOT__u_ring__DOT__complete_count,
        r->ssa_top__DOT__g_channel__BRA__6__KET____DOT__u_ring__DOT__complete_count,
        r->ssa_top__DOT__g_channel__BRA__7__KET____DOT__u_ring__DOT__complete_count,
    };
    scoreboard_->ring_counts(complete, now());
}

// host requests, retried with the same sequence number when no reply comes
std::optional<host::Reply> Bench::transact(const host::Bytes& request, double limit_ps, int tries) {
    if (!top_->phy_reset_n) run_until([&] { return top_->phy_reset_n != 0; }, 20 * kMs, "PHY out of reset");
    for (int attempt = 0; attempt < tries; ++attempt) {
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
                    plant_reply(*reply);
                    return reply;
                }
                say("host: frame ignored (%s)", reply ? "reply to another request" : why.c_str());
            }
        }
        if (attempt + 1 < tries) say("host: no reply, sending request %u again", client_.last_header().sequence);
    }
    if (tries > 1) check(false, "reply to request " + std::to_string(client_.last_header().sequence));
    return std::nullopt;
}

std::optional<host::Reply> Bench::await_reply(double limit_ps) {
    const double end = now() + limit_ps;
    while (now() < end) {
        step();
        while (!received_.empty()) {
            const host::Bytes frame = received_.front();
            received_.pop_front();
            std::string why;
            auto reply = host::parse_reply(client_.addresses(), frame, &why);
            if (reply && client_.matches(*reply)) {
                plant_reply(*reply);
                return reply;
            }
            say("host: frame ignored (%s)", reply ? "reply to another request" : why.c_str());
        }
    }
    return std::nullopt;
}

// corrupt the status or bits 0 and 4 of the data of a reply on request
void Bench::plant_reply(host::Reply& reply) const {
    if (reply.header.opcode == (host::kOpen | 0x8000)) return;
    if (planted("reply_status")) reply.status ^= 1;
    if (planted("reply_data")) {
        const size_t size = reply.header.opcode == (host::kReadSpectrum | 0x8000) ? 5 : 4;
        for (size_t k = size - 1; k < reply.data.size(); k += size) reply.data[k] ^= 0x11;
    }
}

bool Bench::open_session(uint32_t nonce) {
    auto reply = transact(client_.open(nonce, 1));
    return reply && client_.accept_open(*reply, planted("nonce") ? nonce + 1 : nonce);
}

std::vector<uint32_t> Bench::read(uint32_t address, uint16_t count, uint32_t* status) {
    auto reply = transact(client_.read(address, count));
    if (!reply) {
        *status = 0xFFFFFFFF;
        return {};
    }
    *status = reply->status;
    return host::reply_words(*reply);
}

uint32_t Bench::read_one(uint32_t address, uint32_t* status) {
    uint32_t local = 0;
    const auto words = read(address, 1, &local);
    if (status) *status = local;
    return words.empty() ? 0 : words[0];
}

uint32_t Bench::write(uint32_t address, const std::vector<uint32_t>& words) {
    auto reply = transact(client_.write(address, words));
    return reply ? reply->status : 0xFFFFFFFF;
}

std::vector<uint64_t> Bench::read_spectrum(uint32_t address, uint16_t count, uint32_t* status) {
    auto reply = transact(client_.read_spectrum(address, count));
    if (!reply) {
        *status = 0xFFFFFFFF;
        return {};
    }
    *status = reply->status;
    return host::reply_bins(*reply);
}

bool Bench::arp_and_ping() {
    const uint32_t target = client_.addresses().engine_ip + (planted("arp") ? 1 : 0);
    host::Bytes arp = host::build_arp_request(client_.addresses(), target);
    host::Bytes ping = host::build_echo_request(client_.addresses(), 0x5353, 1, {1, 2, 3, 4, 5, 6, 7, 8});
    bool arp_good = false;
    bool ping_good = false;
    host_tx_.send(arp);
    host_tx_.send(ping);
    run_until(
        [&] {
            while (!received_.empty()) {
                const host::Bytes frame = received_.front();
                received_.pop_front();
                std::string why;
                if (auto a = host::parse_arp_reply(client_.addresses(), frame, &why)) {
                    arp_good = a->sender_ip == client_.addresses().engine_ip &&
                               a->sender_mac == client_.addresses().engine_mac;
                } else if (auto e = host::parse_echo_reply(client_.addresses(), frame, &why)) {
                    ping_good = e->identifier == 0x5353 && e->sequence == 1 && e->data.size() == 8;
                }
            }
            return arp_good && ping_good;
        },
        500 * kUs, "ARP and echo replies");
    return arp_good && ping_good;
}

uint32_t mode_word(const ChannelSetup& c) {
    return uint32_t(c.decimation) | uint32_t(c.gain) << 4 | uint32_t(c.overlap) << 8;
}

// Write the staged settings of a channel and retune it by hand.
void configure(Bench& bench, const ChannelSetup& c) {
    const uint32_t base = kChannelBase + 32 * uint32_t(c.channel);
    bench.set_averages(c.channel, c.averages);
    const uint32_t offset = model::offset_word(c.frequency);
    const uint32_t status = bench.write(base + kOffset, {offset, mode_word(c), uint32_t(c.averages)});
    uint32_t read_status = 0;
    const auto back = bench.read(base + kOffset, 3, &read_status);
    bench.check(status == 0 && read_status == 0 && back.size() == 3 && back[0] == offset &&
                    back[1] == mode_word(c) && back[2] == uint32_t(c.averages),
                "channel " + std::to_string(c.channel) + " settings written and read back");
    bench.check(bench.write(base + kRetune, {1}) == 0, "channel " + std::to_string(c.channel) + " RETUNE");
}

// Hold the latest average of a channel, read its header and spectrum through
// the host, compare both with the model and release it.
void read_held(Bench& bench, const ChannelSetup& c, bool during_pass) {
    const uint32_t base = kAveragingBase + 16 * uint32_t(c.channel);
    const std::string name = "channel " + std::to_string(c.channel);
    bench.check(bench.write(base + kControl, {1}) == 0, name + " hold of the latest average");
    uint32_t status = 0;
    auto header = bench.read(base + kControl, 8, &status);
    bench.check(status == 0 && header.size() == 8 && (header[0] & 1), name + " header read, held valid");
    if (header.size() != 8) return;
    if (planted("held_header")) {
        for (uint32_t word : {kHeldTag, kHeldSaturated}) header[word] ^= 1u << 31;
        header[kHeldOffset] ^= 1;
        header[kHeldFrames] ^= 1;
    }
    const uint8_t tuning = uint8_t(header[kHeldTag]);
    const uint8_t epoch = uint8_t(header[kHeldTag] >> 8);
    const uint64_t first = uint64_t(header[kHeldIndexLow]) | uint64_t(header[kHeldIndexHigh] & 0xFFFF) << 32;
    const auto* expected = bench.scoreboard().find(c.channel, tuning, first);
    bench.check(expected != nullptr, name + " held average (tuning " + std::to_string(tuning) + ", index " +
                                         std::to_string(first) + ") is one the model completed");
    if (!expected) return;
    const auto& h = expected->average.header;
    const uint32_t tag_want = uint32_t(tuning) | uint32_t(h.first.epoch) << 8 | uint32_t(c.decimation) << 16 |
                              uint32_t(c.gain) << 20 | uint32_t(c.overlap) << 24 | 1u << 28 |
                              uint32_t(h.overloaded) << 29;
    bench.check(header[kHeldTag] == tag_want && epoch == h.first.epoch,
                name + " HELD_TAG " + std::to_string(header[kHeldTag]) + " (tuning, epoch, mode, complete, "
                       "overloaded as the model)");
    bench.check(header[kHeldOffset] == model::offset_word(c.frequency), name + " HELD_OFFSET");
    bench.check((header[kHeldFrames] & 0x7FF) == uint32_t(h.frames) &&
                    ((header[kHeldFrames] >> 16) & 0x7FF) == uint32_t(c.averages),
                name + " HELD_FRAMES " + std::to_string(h.frames) + " of N = " + std::to_string(c.averages));
    bench.check(header[kHeldSaturated] == uint32_t(h.saturated_frames),
                name + " HELD_SATURATED " + std::to_string(h.saturated_frames));

    // wait for an averaging pass, then read while it runs
    if (during_pass) {
        const uint64_t taken = bench.bins_taken();
        bench.run_until([&] { return bench.bins_taken() > taken; }, 8 * kMs, "an averaging pass to start");
    }
    const uint64_t taken_before = bench.bins_taken();
    const size_t accesses_before = bench.accesses().size();
    std::vector<uint64_t> bins;
    bool all_good = true;
    for (int block = 0; block < 16; ++block) {
        const auto part = bench.read_spectrum(kSpectrumBase + 4096 * uint32_t(c.channel) + 256 * uint32_t(block), 256,
                                              &status);
        all_good &= status == 0 && part.size() == 256;
        bins.insert(bins.end(), part.begin(), part.end());
        if (planted("held_bin") && block == 5 && !bins.empty()) bins.back() ^= 1ull << 35;
    }
    // A read that waits more than 40 cycles makes the pass leave it a slot,
    // so longer reads show the pass taking the bus.
    uint64_t longest = 0;
    int waited = 0;
    for (size_t k = accesses_before; k < bench.accesses().size(); ++k) {
        const auto& a = bench.accesses()[k];
        if (a.address < kSpectrumBase) continue;
        longest = std::max(longest, a.cycles);
        waited += a.cycles > 40;
    }
    bench.say("%s spectrum read: %llu bins taken by the averaging unit meanwhile, longest bus access %llu cycles, "
              "%d longer than 40",
              name.c_str(), (unsigned long long)(bench.bins_taken() - taken_before), (unsigned long long)longest,
              waited);
    int differ = 0;
    for (size_t b = 0; b < bins.size() && b < 4096; ++b) differ += bins[b] != expected->average.sums[b];
    bench.check(all_good && bins.size() == 4096 && differ == 0,
                name + " 4096 held bins read with READ_SPECTRUM equal the model (" + std::to_string(differ) +
                    " differ)");

    // the max-hold trace of the same buffer through its own window
    std::vector<uint64_t> peaks;
    bool peaks_good = true;
    for (int block = 0; block < 16; ++block) {
        const auto part = bench.read_spectrum(kMaxHoldBase + 4096 * uint32_t(c.channel) + 256 * uint32_t(block),
                                              256, &status);
        peaks_good &= status == 0 && part.size() == 256;
        peaks.insert(peaks.end(), part.begin(), part.end());
    }
    int peaks_differ = 0;
    const auto& max_hold = expected->average.max_hold;
    for (size_t b = 0; b < peaks.size() && b < max_hold.size(); ++b) peaks_differ += peaks[b] != max_hold[b];
    bench.check(peaks_good && peaks.size() == 4096 && max_hold.size() == 4096 && peaks_differ == 0,
                name + " 4096 held max-hold bins read with READ_SPECTRUM equal the model (" +
                    std::to_string(peaks_differ) + " differ)");
    if (during_pass) {
        bench.check(bench.bins_taken() > taken_before && waited > 0,
                    name + " spectrum read competed with an averaging pass for the SRAM");
    }
    bench.check(bench.write(base + kControl, {2}) == 0, name + " release");
    bench.read_spectrum(kSpectrumBase + 4096 * uint32_t(c.channel), 1, &status);
    bench.check(status == 1, name + " spectrum read with nothing held ends with a bus error");
    bench.read_spectrum(kMaxHoldBase + 4096 * uint32_t(c.channel), 1, &status);
    bench.check(status == 1, name + " max-hold read with nothing held ends with a bus error");
}

void wait_completions(Bench& bench, int channel, int matched, double limit, const std::string& what) {
    bench.run_until([&] { return bench.scoreboard().matched(channel) >= matched; }, limit, what);
}

// Bring the engine up and open a session. Only a missing lock or session
// ends the run here.
bool start(Bench& bench) {
    bench.say("start: board reset, PLL lock, receiver training");
    if (!bench.run_until([&] { return bench.sample_locked(); }, 2 * kMs, "receiver lock")) return false;
    bench.say("receiver locked");
    bench.run_for(1 * kUs);
    bench.check((bench.top().led & 0xB) == 0x3, "LEDs: PLLs locked, receiver locked, no fault");
    bench.run_until([&] { return bench.top().phy_reset_n != 0; }, 20 * kMs, "PHY reset released");
    bench.run_for(20 * kUs);
    bench.say("PHY out of reset, host starts");
    bench.check(bench.arp_and_ping(), "ARP reply and echo reply from the engine");
    const bool open = bench.open_session(0x1234ABCD);
    bench.check(open, "session opened");
    if (!open) return false;

    uint32_t status = 0;
    const auto global = bench.read(0x000000, 4, &status);
    bench.check(status == 0 && global.size() == 4 && global[0] == 0x53534131, "ID reads 0x53534131");
    const uint32_t overruns = bench.read_one(0x000005, &status);
    if (global.size() == 4) {
        bench.say("VERSION 0x%08x STATUS 0x%x EPOCH %u OVERRUNS %u", global[1], global[2], global[3], overruns);
        bench.check(global[1] == 0x00060000, "VERSION reads 0x00060000");
        bench.check((global[2] & 0xF) == 0xF, "STATUS: PLLs locked, receiver locked, clock good, sample domain up");
        bench.check(global[3] == 0 && overruns == 0, "no fault, no overrun after start");
    }
    const uint32_t receiver = bench.read_one(kReceiverBase + kReceiverStatus, &status);
    bench.check(status == 0 && (receiver & 0xF) == 0xB,
                "receiver STATUS through the sample-domain bridge: locked, tracking");
    const uint32_t faults = bench.read_one(kReceiverBase + kFaults, &status);
    bench.check(status == 0 && faults == 0, "receiver FAULTS zero");
    bench.read_one(0x0003FF, &status);
    bench.check(status == 1, "read of an unmapped address ends with a bus error");
    capture_check(bench);
    return true;
}

}  // namespace ssa::tb::top
