// Top-level testbench UDP bridge

#include <arpa/inet.h>
#include <netinet/in.h>
#include <sys/socket.h>
#include <unistd.h>

#include <chrono>
#include <fstream>
#include <map>
#include <sstream>

#include "bench.h"
#include "mdio_phy.h"

namespace ssa::tb::top {

namespace {

constexpr uint16_t kEnginePort = 50000;
constexpr uint32_t kPhyResetCycles = 900000;
constexpr uint32_t kPhyWaitCycles = 450000;
constexpr uint32_t kPhyLeft = 9000;

uint16_t get16(const host::Bytes& bytes, size_t at) { return uint16_t(bytes[at] << 8 | bytes[at + 1]); }
uint32_t get32(const host::Bytes& bytes, size_t at) { return uint32_t(get16(bytes, at)) << 16 | get16(bytes, at + 2); }

void put16(host::Bytes& bytes, size_t at, uint16_t value) {
    bytes[at] = uint8_t(value >> 8);
    bytes[at + 1] = uint8_t(value);
}

void put32(host::Bytes& bytes, size_t at, uint32_t value) {
    put16(bytes, at, uint16_t(value >> 16));
    put16(bytes, at + 2, uint16_t(value));
}

int open_socket(uint16_t port, uint16_t* bound) {
    const int fd = socket(AF_INET, SOCK_DGRAM, 0);
    if (fd < 0) return -1;
    sockaddr_in address{};
    address.sin_family = AF_INET;
    address.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
    address.sin_port = htons(port);
    if (bind(fd, reinterpret_cast<sockaddr*>(&address), sizeof address) != 0) {
        close(fd);
        return -1;
    }
    socklen_t length = sizeof address;
    getsockname(fd, reinterpret_cast<sockaddr*>(&address), &length);
    *bound = ntohs(address.sin_port);
    return fd;
}

std::string hex(uint64_t value, int digits) {
    char text[24];
    std::snprintf(text, sizeof text, "0x%0*llx", digits, (unsigned long long)value);
    return text;
}

class Bridge {
public:
    Bridge(Bench& bench, int phy_address) : bench_(bench) {
        if (phy_address >= 0) phy_.place(phy_address);
        else phy_.remove();
        for (auto& n : channel_averages_) n = 16;
    }

    ~Bridge() {
        if (data_ >= 0) close(data_);
        if (control_ >= 0) close(control_);
    }

    bool listen(uint16_t port);
    void step();
    void run();

private:
    void core_edge();
    void bus_done(uint32_t address, bool write, uint32_t data, uint32_t read_data);
    void update_averages();
    void poll_sockets();
    void forward_request(const host::Bytes& payload, const sockaddr_in& from);
    void forward_replies();
    std::string command(const std::string& line);
    std::string write_expected(int channel, int tuning, uint64_t index, const std::string& path);
    std::string write_spurs(const std::string& path);

    Bench& bench_;
    host::MdioPhy phy_;
    int data_ = -1;
    int control_ = -1;
    bool quit_ = false;
    std::chrono::steady_clock::time_point last_datagram_ = std::chrono::steady_clock::now();

    // Requests and replies to drop or send twice, each rule used once, on
    // the next datagram of its direction with its opcode and address.
    struct Rule {
        bool drop = false;
        bool request = false;
        int opcode = -1;
        int64_t address = -1;
    };
    std::vector<Rule> rules_;
    std::optional<Rule> take_rule(bool request, const host::Bytes& payload);
    uint64_t requests_ = 0;
    uint64_t replies_ = 0;
    uint64_t dropped_ = 0;
    uint64_t repeated_ = 0;
    std::map<uint16_t, sockaddr_in> clients_;

    // clk_core edges, register bus accesses per address
    bool core_clock_ = false;
    uint64_t edges_ = 0;
    bool access_open_ = false;
    uint32_t access_address_ = 0;
    bool access_write_ = false;
    uint32_t access_data_ = 0;
    std::map<uint32_t, std::pair<uint64_t, uint64_t>> counts_;
    bool wait_said_[2] = {};

    // settings the model needs, taken from the register writes
    int channel_averages_[8];
    int search_averages_ = 16;
    bool search_running_ = false;
    bool sram_test_ = false;
    model::DiscriminationSettings settings_;
};

bool Bridge::listen(uint16_t port) {
    uint16_t data_port = 0;
    uint16_t control_port = 0;
    data_ = open_socket(port, &data_port);
    control_ = open_socket(port ? uint16_t(port + 1) : 0, &control_port);
    if (data_ < 0 || control_ < 0) return false;
    bench_.say("bridge: requests on udp 127.0.0.1:%u, control on udp 127.0.0.1:%u", data_port, control_port);
    return true;
}

// called after every time slot
void Bridge::step() {
    auto* r = bench_.top().rootp;
    const bool core = r->ssa_top__DOT__clk_core;
    if (core != core_clock_) {
        core_clock_ = core;
        if (core) core_edge();
    }
}

void Bridge::core_edge() {
    auto* r = bench_.top().rootp;
    auto& top = bench_.top();
    ++edges_;

    // PHY model, with the pull-up on MDIO
    phy_.edge(edges_, top.phy_reset_n, top.phy_mdc, top.phy_mdio__en, top.phy_mdio__out);
    top.phy_mdio = phy_.line(top.phy_mdio__en, top.phy_mdio__out);

    // Move the PHY reset and the wait after it to their last 100 us, as the
    // bus group does, so that the client meets a found PHY 15 ms earlier.
    auto& phase = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__mdio__DOT__phase;
    auto& timer = r->ssa_top__DOT__u_eth__DOT__fabric__DOT__mdio__DOT__timer;
    if (!r->ssa_top__DOT__rst_core && phase <= 1) {
        const uint32_t length = phase == 0 ? kPhyResetCycles : kPhyWaitCycles;
        if (timer < length - kPhyLeft) {
            timer = length - kPhyLeft;
            if (!wait_said_[phase]) {
                bench_.say("bridge: %s moved to its last %u cycles", phase == 0 ? "PHY reset" : "wait after the PHY reset",
                           kPhyLeft);
            }
            wait_said_[phase] = true;
        }
    }

    // register bus accesses
    const uint64_t request = r->ssa_top__DOT__bus_request;
    const uint64_t response = r->ssa_top__DOT__bus_response;
    if ((request & 3) && !access_open_) {
        access_open_ = true;
        access_address_ = uint32_t(request >> 34) & 0xFFFFFF;
        access_write_ = (request & 2) != 0;
        access_data_ = uint32_t(request >> 2);
        auto& count = counts_[access_address_];
        (access_write_ ? count.second : count.first)++;
    }
    if (access_open_ && (response & 2)) {
        access_open_ = false;
        if (!(response & 1)) bus_done(access_address_, access_write_, access_data_, uint32_t(response >> 2));
    }
}

// Follow the writes that the model must know about: the averages of each
// channel, the discrimination settings, the search and the SRAM test.
void Bridge::bus_done(uint32_t address, bool write, uint32_t data, uint32_t read_data) {
    if (!write) {
        if (address == 0x000300 && sram_test_ && (read_data & 3) >= 2) {
            sram_test_ = false;
            bench_.scoreboard().set_sram_test(false);
            bench_.say("bridge: SRAM test seen ended, state %u", read_data & 3);
        }
        return;
    }
    if (address >= 0x000100 && address < 0x000200 && (address & 31) == 3) {
        channel_averages_[(address - 0x000100) / 32] = int(data & 0x7FF);
    } else if (address == 0x00080A) {
        search_averages_ = int(data & 0x7FF);
    } else if (address == 0x000803) {
        settings_.repeats = int(data & 0xF);
    } else if (address == 0x000804) {
        settings_.threshold = data & 0xFFFF;
    } else if (address == 0x000805) {
        settings_.window = int(data & 0x3F);
    } else if (address == 0x000806) {
        settings_.guard = int(data & 0xF);
    } else if (address == 0x000807) {
        settings_.search_low = int(data & 0xFFF);
    } else if (address == 0x000808) {
        settings_.search_high = int(data & 0xFFF);
    } else if (address == 0x000800) {
        search_running_ = data & 1;
        bench_.scoreboard().set_search(search_running_, settings_);
        bench_.say("bridge: search %s, K = %d, N = %d", search_running_ ? "started" : "stopped", settings_.repeats,
                   search_averages_);
    } else if (address == 0x000300 && (data == 1 || data == 3)) {
        sram_test_ = true;
        bench_.scoreboard().set_sram_test(true);
        bench_.say("bridge: SRAM test started, %s", data == 3 ? "quick" : "full");
    }
    update_averages();
}

void Bridge::update_averages() {
    for (int c = 0; c < 8; ++c) bench_.set_averages(c, search_running_ ? search_averages_ : channel_averages_[c]);
}

void Bridge::poll_sockets() {
    uint8_t buffer[2048];
    for (;;) {
        sockaddr_in from{};
        socklen_t length = sizeof from;
        const ssize_t size =
            recvfrom(data_, buffer, sizeof buffer, MSG_DONTWAIT, reinterpret_cast<sockaddr*>(&from), &length);
        if (size < 0) break;
        last_datagram_ = std::chrono::steady_clock::now();
        forward_request(host::Bytes(buffer, buffer + size), from);
    }
    for (;;) {
        sockaddr_in from{};
        socklen_t length = sizeof from;
        const ssize_t size =
            recvfrom(control_, buffer, sizeof buffer, MSG_DONTWAIT, reinterpret_cast<sockaddr*>(&from), &length);
        if (size < 0) break;
        last_datagram_ = std::chrono::steady_clock::now();
        std::string line(reinterpret_cast<char*>(buffer), size_t(size));
        while (!line.empty() && (line.back() == '\n' || line.back() == '\r')) line.pop_back();
        const std::string answer = command(line);
        bench_.say("bridge: control \"%s\": %s", line.c_str(), answer.c_str());
        sendto(control_, answer.data(), answer.size(), 0, reinterpret_cast<sockaddr*>(&from), length);
    }
}

// Wrap a datagram in Ethernet, IPv4 and UDP from the bench's host address,
// with the client's own port as the source port.
void Bridge::forward_request(const host::Bytes& payload, const sockaddr_in& from) {
    const host::Addresses a = addresses();
    const uint16_t port = ntohs(from.sin_port);
    clients_[port] = from;
    ++requests_;
    const uint32_t sequence = payload.size() >= 12 ? get32(payload, 8) : 0;
    const auto rule = take_rule(true, payload);
    if (rule && rule->drop) {
        ++dropped_;
        bench_.say("bridge: request %u from port %u dropped", sequence, port);
        return;
    }

    host::Bytes frame(42 + payload.size());
    std::copy(a.engine_mac.begin(), a.engine_mac.end(), frame.begin());
    std::copy(a.host_mac.begin(), a.host_mac.end(), frame.begin() + 6);
    put16(frame, 12, 0x0800);
    frame[14] = 0x45;
    put16(frame, 16, uint16_t(28 + payload.size()));
    put16(frame, 18, uint16_t(requests_));
    frame[22] = 64;
    frame[23] = 17;
    put32(frame, 26, a.host_ip);
    put32(frame, 30, a.engine_ip);
    put16(frame, 24, host::internet_checksum(&frame[14], 20));
    const uint16_t udp_length = uint16_t(8 + payload.size());
    put16(frame, 34, port);
    put16(frame, 36, kEnginePort);
    put16(frame, 38, udp_length);
    std::copy(payload.begin(), payload.end(), frame.begin() + 42);
    const uint32_t pseudo = (a.host_ip >> 16) + (a.host_ip & 0xFFFF) + (a.engine_ip >> 16) + (a.engine_ip & 0xFFFF) +
                            17 + udp_length;
    uint16_t checksum = host::internet_checksum(&frame[34], udp_length, pseudo);
    put16(frame, 40, checksum == 0 ? 0xFFFF : checksum);

    bench_.send_frame(frame);
    if (rule && !rule->drop) {
        ++repeated_;
        bench_.send_frame(frame);
        bench_.say("bridge: request %u from port %u sent twice", sequence, port);
    }
}

// Send the UDP payload of every reply back to the client whose port it names.
void Bridge::forward_replies() {
    const host::Addresses a = addresses();
    while (auto taken = bench_.take_frame()) {
        const host::Bytes& frame = *taken;
        std::string why;
        if (frame.size() < 42 || get16(frame, 12) != 0x0800 || frame[23] != 17) why = "not IPv4 UDP";
        else if (host::internet_checksum(&frame[14], 20) != 0) why = "IP header checksum";
        else if (get32(frame, 26) != a.engine_ip || get32(frame, 30) != a.host_ip) why = "IP addresses";
        else if (get16(frame, 34) != kEnginePort) why = "UDP source port";
        else if (get16(frame, 38) < 8 || 34u + get16(frame, 38) > frame.size()) why = "UDP length";
        const uint16_t port = why.empty() ? get16(frame, 36) : 0;
        if (why.empty() && !clients_.count(port)) why = "no client on port " + std::to_string(port);
        if (!why.empty()) {
            bench_.say("bridge: frame from the engine not forwarded (%s)", why.c_str());
            continue;
        }
        ++replies_;
        const host::Bytes payload(frame.begin() + 42, frame.begin() + 34 + get16(frame, 38));
        const uint32_t sequence = payload.size() >= 12 ? get32(payload, 8) : 0;
        const auto rule = take_rule(false, payload);
        if (rule && rule->drop) {
            ++dropped_;
            bench_.say("bridge: reply %u to port %u dropped", sequence, port);
            continue;
        }
        const sockaddr_in& to = clients_[port];
        const int copies = rule ? 2 : 1;
        if (copies == 2) {
            ++repeated_;
            bench_.say("bridge: reply %u to port %u sent twice", sequence, port);
        }
        for (int k = 0; k < copies; ++k) {
            sendto(data_, payload.data(), payload.size(), 0, reinterpret_cast<const sockaddr*>(&to), sizeof to);
        }
    }
}

std::optional<Bridge::Rule> Bridge::take_rule(bool request, const host::Bytes& payload) {
    if (payload.size() < 20) return std::nullopt;
    const int opcode = get16(payload, 12) & 0x7FFF;
    const uint32_t address = get32(payload, 16);
    for (auto rule = rules_.begin(); rule != rules_.end(); ++rule) {
        if (rule->request != request || (rule->opcode >= 0 && rule->opcode != opcode) ||
            (rule->address >= 0 && uint32_t(rule->address) != address)) {
            continue;
        }
        const Rule taken = *rule;
        rules_.erase(rule);
        return taken;
    }
    return std::nullopt;
}

std::string Bridge::command(const std::string& line) {
    std::istringstream words(line);
    std::string verb, what;
    words >> verb;
    if (verb == "drop" || verb == "repeat") {
        std::string opcode, address;
        words >> what >> opcode >> address;
        if (what != "request" && what != "reply") return "error: " + verb + " takes request or reply";
        Rule rule;
        rule.drop = verb == "drop";
        rule.request = what == "request";
        const std::map<std::string, int> opcodes = {{"open", 1}, {"read", 2}, {"write", 3}, {"spectrum", 4}};
        if (!opcode.empty() && opcode != "any") {
            if (!opcodes.count(opcode)) return "error: opcode " + opcode + " (open, read, write, spectrum or any)";
            rule.opcode = opcodes.at(opcode);
        }
        if (!address.empty()) {
            char* end = nullptr;
            rule.address = int64_t(std::strtoul(address.c_str(), &end, 0));
            if (*end) return "error: address " + address;
        }
        rules_.push_back(rule);
        return "ok " + verb + " the next " + what + (opcode.empty() ? "" : " " + opcode) +
               (address.empty() ? "" : " at " + address);
    }
    if (verb == "count") {
        std::string text;
        words >> text;
        char* end = nullptr;
        const unsigned long address = std::strtoul(text.c_str(), &end, 0);
        if (text.empty() || *end) return "error: count takes an address";
        const auto found = counts_.find(uint32_t(address));
        const auto count = found == counts_.end() ? std::make_pair(uint64_t(0), uint64_t(0)) : found->second;
        return "ok reads " + std::to_string(count.first) + " writes " + std::to_string(count.second);
    }
    if (verb == "stats") {
        return "ok time_us " + std::to_string(uint64_t(bench_.now_us())) + " requests " + std::to_string(requests_) +
               " replies " + std::to_string(replies_) + " dropped " + std::to_string(dropped_) + " repeated " +
               std::to_string(repeated_) + " averages " + std::to_string(bench_.scoreboard().averages_compared()) +
               " failed " + std::to_string(failed);
    }
    if (verb == "expect") {
        int channel = -1, tuning = -1;
        std::string index, path;
        words >> channel >> tuning >> index >> path;
        if (channel < 0 || channel > 7 || tuning < 0 || tuning > 255 || path.empty()) {
            return "error: expect takes a channel, a tuning, a first sample index and a file";
        }
        return write_expected(channel, tuning, std::strtoull(index.c_str(), nullptr, 0), path);
    }
    if (verb == "spurs") {
        std::string path;
        words >> path;
        if (path.empty()) return "error: spurs takes a file";
        return write_spurs(path);
    }
    if (verb == "fault") {
        using Kind = ssa::tb::SramFault::Kind;
        const std::map<std::string, Kind> kinds = {
            {"none", Kind::kNone}, {"data-stuck", Kind::kDataStuck}, {"data-short", Kind::kDataShort},
            {"byte-write-stuck", Kind::kByteWriteStuck}, {"address-stuck", Kind::kAddressStuck},
            {"address-short", Kind::kAddressShort}, {"bad-word", Kind::kBadWord}};
        words >> what;
        if (!kinds.count(what)) return "error: fault " + what + " (none, data-stuck LINE LEVEL, data-short LINE LINE, "
                                       "byte-write-stuck LANE LEVEL, address-stuck LINE LEVEL, address-short LINE "
                                       "LINE, bad-word ADDRESS BIT LEVEL)";
        ssa::tb::SramFault fault;
        fault.kind = kinds.at(what);
        std::string first, second, third;
        words >> first >> second >> third;
        const uint32_t a = uint32_t(std::strtoul(first.c_str(), nullptr, 0));
        const uint32_t b = uint32_t(std::strtoul(second.c_str(), nullptr, 0));
        if (fault.kind == Kind::kBadWord) {
            fault.address = a;
            fault.line = int(b);
            fault.level = std::strtoul(third.c_str(), nullptr, 0) != 0;
        } else if (fault.kind == Kind::kDataShort || fault.kind == Kind::kAddressShort) {
            fault.line = int(a);
            fault.other = int(b);
        } else {
            fault.line = int(a);
            fault.level = b != 0;
        }
        bench_.sram().set_fault(fault);
        return "ok SRAM model: " + fault.name();
    }
    if (verb == "quit") {
        quit_ = true;
        return "ok";
    }
    return "error: unknown command \"" + verb + "\"";
}

// the model's traces of one average, in the client's spectrum file layout
std::string Bridge::write_expected(int channel, int tuning, uint64_t index, const std::string& path) {
    const ExpectedAverage* expected = bench_.scoreboard().find(channel, uint8_t(tuning), index);
    if (!expected) return "error: the model has no average of channel " + std::to_string(channel) + " tuning " +
                          std::to_string(tuning) + " from index " + std::to_string(index);
    const model::Average& average = expected->average;
    std::ofstream file(path);
    file << "# model average of channel " << channel << "\n";
    file << "# tuning " << tuning << " epoch " << int(average.header.first.epoch) << " first_index " << index
         << " frames " << average.header.frames << " saturated " << average.header.saturated_frames << " overloaded "
         << int(average.header.overloaded) << "\n";
    file << "bin,average,max_hold\n";
    for (size_t b = 0; b < average.sums.size(); ++b) {
        file << b << "," << hex(average.sums[b], 9) << ","
             << hex(b < average.max_hold.size() ? average.max_hold[b] : 0, 9) << "\n";
    }
    file.close();
    if (!file) return "error: cannot write " + path;
    return "ok " + std::to_string(average.sums.size()) + " bins";
}

// the model's spur records, words 0 to 6 as the spur list holds them
std::string Bridge::write_spurs(const std::string& path) {
    std::ofstream file(path);
    file << "record,word0,word1,word2,word3,word4,word5,word6\n";
    int number = 0;
    for (const model::SpurRecord& m : bench_.scoreboard().records()) {
        const uint32_t words[7] = {
            uint32_t(m.channel) | uint32_t(m.decimation) << 4 | uint32_t(m.tuning) << 8 | uint32_t(m.bin) << 16,
            m.offset,
            uint32_t(m.peak),
            uint32_t(m.floor),
            uint32_t(m.peak >> 32) | uint32_t(m.floor >> 32) << 4 | uint32_t(m.average) << 16,
            uint32_t(m.first_index),
            uint32_t(m.first_index >> 32)};
        file << number++;
        for (uint32_t word : words) file << "," << hex(word, 8);
        file << "\n";
    }
    file.close();
    if (!file) return "error: cannot write " + path;
    return "ok " + std::to_string(number) + " records";
}

void Bridge::run() {
    const char* idle_text = std::getenv("BRIDGE_IDLE_S");
    const double idle_limit = idle_text ? std::atof(idle_text) : 600.0;
    while (!quit_) {
        bench_.run_for(0.5 * kUs);
        forward_replies();
        poll_sockets();
        const double idle = std::chrono::duration<double>(std::chrono::steady_clock::now() - last_datagram_).count();
        if (idle > idle_limit) {
            bench_.check(false, "a datagram from the client within " + std::to_string(int(idle_limit)) + " s");
            return;
        }
    }
    for (const auto& fault : phy_.faults) bench_.say("bridge: PHY model: %s", fault.c_str());
    bench_.check(phy_.faults.empty(), "PHY model: " + std::to_string(phy_.frames.size()) + " MDIO frames, no fault");
    bench_.say("bridge: %llu requests, %llu replies, %llu dropped, %llu repeated", (unsigned long long)requests_,
               (unsigned long long)replies_, (unsigned long long)dropped_, (unsigned long long)repeated_);
}

}  // namespace

// Run the engine against a client on a local UDP socket until it sends quit.
void bridge_run(Bench& bench, int port, int phy_address) {
    Bridge bridge(bench, phy_address);
    bench.watch([&] { bridge.step(); });
    if (!bridge.listen(uint16_t(port))) {
        bench.watch(nullptr);
        bench.check(false, "bridge sockets bound at port " + std::to_string(port));
        return;
    }

    // start the engine, then take requests
    bench.say("bridge: board reset, PLL lock, receiver training");
    const bool locked = bench.run_until([&] { return bench.sample_locked(); }, 2 * kMs, "receiver lock");
    bench.run_until([&] { return bench.top().phy_reset_n != 0; }, 20 * kMs, "PHY reset released");
    bench.run_for(20 * kUs);
    bench.say("bridge: ready, receiver %s, PHY %s", locked ? "locked" : "not locked",
              phy_address >= 0 ? ("at address " + std::to_string(phy_address)).c_str() : "absent");
    bridge.run();
    bench.watch(nullptr);
}

}  // namespace ssa::tb::top
