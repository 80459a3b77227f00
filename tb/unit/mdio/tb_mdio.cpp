// MDIO master testbench

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_mdio.h"
#include "verilated.h"

namespace {

constexpr uint32_t kBusy = 1u << 16;
constexpr uint32_t kNoPhy = 1u << 12;
constexpr uint32_t kStatusBits = 0x131F;
constexpr uint64_t kBusyLimit = 5100;

int state_of(uint32_t status) { return int((status >> 8) & 3); }
int address_of(uint32_t status) { return int(status & 31); }

uint32_t read_command(int address, int location) { return uint32_t(address) << 21 | uint32_t(location) << 16; }

uint32_t write_command(int address, int location, uint16_t data) {
    return 1u << 28 | uint32_t(address) << 21 | uint32_t(location) << 16 | data;
}

std::string hex(uint64_t value) {
    char text[24];
    std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
    return text;
}

struct Frame {
    uint64_t start = 0;      // rise of the first preamble bit
    uint64_t end = 0;        // last rise of MDC in the frame
    bool write = false;
    int address = 0;
    int location = 0;
    uint16_t data = 0;       // written, or as the line carried it
    bool answered = false;
    uint32_t status = 0;     // outputs at the rise of the last register address bit
    uint32_t identifier = 0;
    bool link = false;
};

// Clause 22 PHYs at their own addresses on one line with a pull resistor.
// The monitor decodes every frame the master sends and checks its format.
class Line {
public:
    struct Phy {
        uint16_t defaults[32] = {};
        uint16_t registers[32] = {};
    };

    void add_phy(int address, uint32_t identifier) {
        Phy phy;
        phy.defaults[1] = 0x7949;
        phy.defaults[2] = uint16_t(identifier >> 16);
        phy.defaults[3] = uint16_t(identifier);
        for (int i = 0; i < 32; ++i) phy.registers[i] = phy.defaults[i];
        phys_[address] = phy;
    }
    void clear_phys() { phys_.clear(); }
    void set_pull(bool high) { pull_ = high; }
    void set_delay(int cycles) { delay_ = cycles; }
    uint16_t& reg(int address, int location) {
        auto found = phys_.find(address);
        if (found == phys_.end()) {
            faults.push_back("no PHY at address " + std::to_string(address));
            return scratch_;
        }
        return found->second.registers[location];
    }
    bool has_phy(int address) const { return phys_.count(address) != 0; }

    bool level(bool master_drive, bool master_out) const {
        if (master_drive) return master_out;
        if (drive_) return value_;
        return pull_;
    }

    // one clk_core edge, with the master's pins and outputs as they are after it
    void edge(uint64_t cycle, bool reset_n, bool mdc, bool master_drive, bool master_out, uint32_t status,
              uint32_t identifier, bool link) {
        if (!reset_n) {
            for (auto& [address, phy] : phys_) {
                for (int i = 0; i < 32; ++i) phy.registers[i] = phy.defaults[i];
            }
            drive_ = false;
            pending_ = 0;
            position_ = -1;
            ones_ = 0;
            last_mdc_ = mdc;
            return;
        }

        // apply the PHY's output change a few cycles after the rising edge
        if (pending_ > 0 && --pending_ == 0) {
            drive_ = next_drive_;
            value_ = next_value_;
        }
        if (drive_ && master_drive) fault(cycle, "MDIO driven by the master and the PHY");

        if (mdc && !last_mdc_) rise(cycle, level(master_drive, master_out), master_drive, status, identifier, link);
        last_mdc_ = mdc;
    }

    std::vector<Frame> frames;
    std::vector<std::string> faults;

private:
    void fault(uint64_t cycle, const std::string& text) {
        faults.push_back(text + " at cycle " + std::to_string(cycle));
    }

    void later(bool drive, bool value) {
        next_drive_ = drive;
        next_value_ = value;
        pending_ = delay_;
    }

    void rise(uint64_t cycle, bool bit, bool master_drive, uint32_t status, uint32_t identifier, bool link) {
        // count driven preamble bits until a driven zero starts a frame
        if (position_ < 0) {
            if (!master_drive) {
                ones_ = 0;
                return;
            }
            if (bit) {
                if (ones_++ == 0) preamble_start_ = cycle;
                return;
            }
            if (ones_ != 32) fault(cycle, "start bit after " + std::to_string(ones_) + " preamble bits");
            frame_ = Frame{};
            frame_.start = ones_ > 0 ? preamble_start_ : cycle;
            header_ = 0;
            position_ = 0;
            ones_ = 0;
        }

        const int position = position_++;

        // start, opcode, PHY address and register address, driven by the master
        if (position <= 13) {
            if (!master_drive) fault(cycle, "header bit " + std::to_string(position) + " not driven by the master");
            header_ = header_ << 1 | (bit ? 1u : 0u);
            if (position == 13) {
                const uint32_t start = (header_ >> 12) & 3;
                const uint32_t opcode = (header_ >> 10) & 3;
                if (start != 1) fault(cycle, "start field " + std::to_string(start));
                if (opcode != 1 && opcode != 2) fault(cycle, "opcode " + std::to_string(opcode));
                frame_.write = opcode == 1;
                frame_.address = int((header_ >> 5) & 31);
                frame_.location = int(header_ & 31);
                frame_.answered = phys_.count(frame_.address) != 0;
                frame_.status = status;
                frame_.identifier = identifier;
                frame_.link = link;
                if (frame_.answered) read_value_ = phys_[frame_.address].registers[frame_.location];
            }
            return;
        }

        // turnaround
        if (position <= 15) {
            if (frame_.write) {
                if (!master_drive || bit != (position == 14)) {
                    fault(cycle, "write turnaround bit " + std::to_string(position - 13) + " wrong or not driven");
                }
                return;
            }
            if (master_drive) fault(cycle, "master drives read turnaround bit " + std::to_string(position - 13));
            if (frame_.answered && position == 14) later(true, false);
            if (frame_.answered && position == 15) {
                if (bit) fault(cycle, "second turnaround bit of a read is not zero");
                later(true, (read_value_ >> 15) & 1);
            }
            return;
        }

        // data, most significant bit first
        frame_.data = uint16_t(frame_.data << 1 | (bit ? 1 : 0));
        if (frame_.write) {
            if (!master_drive) fault(cycle, "write data bit not driven by the master");
        } else {
            if (master_drive) fault(cycle, "master drives read data");
            if (frame_.answered) {
                if (position < 31) later(true, (read_value_ >> (30 - position)) & 1);
                else later(false, true);
            }
        }
        if (position == 31) {
            frame_.end = cycle;
            if (frame_.write && frame_.answered) phys_[frame_.address].registers[frame_.location] = frame_.data;
            frames.push_back(frame_);
            position_ = -1;
        }
    }

    std::map<int, Phy> phys_;
    uint16_t scratch_ = 0;
    bool pull_ = true;
    int delay_ = 4;
    bool drive_ = false;
    bool value_ = true;
    int pending_ = 0;
    bool next_drive_ = false;
    bool next_value_ = true;
    bool last_mdc_ = false;
    int position_ = -1;
    int ones_ = 0;
    uint64_t preamble_start_ = 0;
    uint32_t header_ = 0;
    uint16_t read_value_ = 0;
    Frame frame_;
};

struct Change {
    uint64_t cycle;
    uint32_t value;
};

class Bench {
public:
    Bench() : top_(new Vtb_mdio) {
        top_->rst = 1;
        top_->command_valid = 0;
        top_->command = 0;
        top_->clk = 0;
        top_->eval();
        reset_cycles = top_->reset_cycles;
        wait_cycles = top_->wait_cycles;
        divider = top_->divider;
        frame_cycles = 64 * divider;
    }

    ~Bench() { top_->final(); }

    void tick() {
        top_->mdio_line = line.level(top_->mdio_drive, top_->mdio_out);
        top_->clk = 0;
        top_->eval();
        top_->clk = 1;
        top_->eval();
        ++cycle_;
        observe();
    }

    void idle(uint64_t cycles) {
        for (uint64_t i = 0; i < cycles; ++i) tick();
    }

    bool run_until(const std::function<bool()>& done, uint64_t limit) {
        for (uint64_t i = 0; i < limit; ++i) {
            if (done()) return true;
            tick();
        }
        return done();
    }

    // Hold the core reset, then release it
    void reset(int cycles) {
        top_->rst = 1;
        top_->command_valid = 0;
        for (int i = 0; i < cycles; ++i) {
            tick();
            if (top_->phy_reset_n) faults.push_back("phy_reset_n high during the core reset");
            if (top_->mdc) faults.push_back("MDC high during the core reset");
        }
        top_->rst = 0;
        release_ = cycle_;
        phy_rise_ = 0;
        first_rise_ = 0;
        last_rise_ = 0;
        last_drive_ = 0;
        rises_ = 0;
        run_start_ = line.frames.size();
        status_changes.clear();
        identifier_changes.clear();
        busy_changes.clear();
        link_changes.clear();
        setup_rise_ = 0;
        answered_rise_ = 0;
        last_status_ = top_->phy_status;
        last_identifier_ = top_->phy_identifier;
        last_result_ = top_->result;
        last_link_ = top_->link_up;
    }

    // One-cycle pulse of command_valid
    void pulse(uint32_t command) {
        top_->command_valid = 1;
        top_->command = command;
        tick();
        top_->command_valid = 0;
        top_->command = 0;
    }

    uint64_t cycle() const { return cycle_; }
    uint32_t status() const { return top_->phy_status; }
    uint32_t identifier() const { return top_->phy_identifier; }
    uint32_t result() const { return top_->result; }
    bool busy() const { return (top_->result & kBusy) != 0; }
    bool link_up() const { return top_->link_up; }
    bool setup_done() const { return top_->setup_done; }
    bool phy_answered() const { return top_->phy_answered; }
    bool phy_reset_n() const { return top_->phy_reset_n; }
    bool mdc() const { return top_->mdc; }

    uint64_t release() const { return release_; }
    uint64_t phy_rise() const { return phy_rise_; }
    uint64_t first_rise() const { return first_rise_; }
    uint64_t last_drive() const { return last_drive_; }
    uint64_t rises() const { return rises_; }
    uint64_t setup_rise() const { return setup_rise_; }
    uint64_t answered_rise() const { return answered_rise_; }

    // frames of this run, from the last reset on
    std::vector<Frame> run_frames() const {
        return std::vector<Frame>(line.frames.begin() + long(run_start_), line.frames.end());
    }
    size_t frame_count() const { return line.frames.size(); }

    Line line;
    std::vector<std::string> faults;
    std::vector<Change> status_changes;
    std::vector<Change> identifier_changes;
    std::vector<Change> busy_changes;
    std::vector<Change> link_changes;
    uint64_t reset_cycles = 0;
    uint64_t wait_cycles = 0;
    uint64_t divider = 0;
    uint64_t frame_cycles = 0;

private:
    void observe() {
        const bool mdc = top_->mdc;
        const bool drive = top_->mdio_drive;
        const int master = drive ? int(top_->mdio_out) : 2;

        // PHY reset and the start of MDC
        if (!top_->rst && top_->phy_reset_n && phy_rise_ == 0) phy_rise_ = cycle_;
        const bool in_reset = top_->rst;
        if (mdc != last_mdc_ && !in_reset) {
            if (phy_rise_ == 0 || cycle_ < phy_rise_ + wait_cycles) {
                faults.push_back("MDC toggles before the end of the wait, cycle " + std::to_string(cycle_));
            }
        }

        // MDC period and high time
        if (mdc && !last_mdc_) {
            if (last_rise_ != 0 && cycle_ - last_rise_ != divider) {
                faults.push_back("MDC period of " + std::to_string(cycle_ - last_rise_) + " cycles at cycle " +
                                 std::to_string(cycle_));
            }
            if (first_rise_ == 0) first_rise_ = cycle_;
            last_rise_ = cycle_;
            ++rises_;
        }
        if (!mdc && last_mdc_ && !in_reset && cycle_ - last_rise_ != divider / 2) {
            faults.push_back("MDC high for " + std::to_string(cycle_ - last_rise_) + " cycles");
        }

        // the master changes MDIO only at the falling edge of MDC once MDC runs
        if (master != last_master_ && !(last_mdc_ && !mdc) && !in_reset && first_rise_ != 0) {
            faults.push_back("master changes MDIO away from a falling MDC edge, cycle " + std::to_string(cycle_));
        }
        if (drive) last_drive_ = cycle_;
        last_master_ = master;
        last_mdc_ = mdc;

        line.edge(cycle_, top_->phy_reset_n, mdc, drive, top_->mdio_out, top_->phy_status, top_->phy_identifier,
                  top_->link_up);

        // output changes
        if (top_->phy_status != last_status_) status_changes.push_back({cycle_, top_->phy_status});
        if (top_->phy_identifier != last_identifier_) identifier_changes.push_back({cycle_, top_->phy_identifier});
        if ((top_->result & kBusy) != (last_result_ & kBusy)) busy_changes.push_back({cycle_, top_->result});
        if (top_->link_up != last_link_) link_changes.push_back({cycle_, top_->link_up});
        if (top_->setup_done && setup_rise_ == 0) setup_rise_ = cycle_;
        if (top_->phy_answered && answered_rise_ == 0) answered_rise_ = cycle_;
        last_status_ = top_->phy_status;
        last_identifier_ = top_->phy_identifier;
        last_result_ = top_->result;
        last_link_ = top_->link_up;
    }

    std::unique_ptr<Vtb_mdio> top_;
    uint64_t cycle_ = 0;
    uint64_t release_ = 0;
    uint64_t phy_rise_ = 0;
    uint64_t first_rise_ = 0;
    uint64_t last_rise_ = 0;
    uint64_t last_drive_ = 0;
    uint64_t rises_ = 0;
    uint64_t setup_rise_ = 0;
    uint64_t answered_rise_ = 0;
    size_t run_start_ = 0;
    bool last_mdc_ = false;
    int last_master_ = 2;
    uint32_t last_status_ = 0;
    uint32_t last_identifier_ = 0;
    uint32_t last_result_ = 0;
    bool last_link_ = false;
};

class Tests {
public:
    explicit Tests(Bench& bench) : bench_(bench) {}

    void run_case(const std::string& name, const std::function<void()>& body) {
        std::printf("case %s\n", name.c_str());
        std::fflush(stdout);
        failures_ = 0;
        const size_t line_faults = bench_.line.faults.size();
        const size_t bench_faults = bench_.faults.size();
        body();
        for (size_t i = line_faults; i < bench_.line.faults.size(); ++i) fail("line: " + bench_.line.faults[i]);
        for (size_t i = bench_faults; i < bench_.faults.size(); ++i) fail("pins: " + bench_.faults[i]);
        if (failures_ == 0) {
            ++passed_;
            std::printf("  PASS %s\n", name.c_str());
        } else {
            ++failed_;
            std::printf("  FAIL %s\n", name.c_str());
        }
        std::fflush(stdout);
    }

    void check(bool condition, const std::string& text) {
        if (!condition) fail(text);
    }

    void fail(const std::string& text) {
        // keep a repeated failure to a few lines
        if (++failures_ <= 12) std::printf("  failed: %s\n", text.c_str());
    }

    int passed() const { return passed_; }
    int failed() const { return failed_; }

private:
    Bench& bench_;
    int passed_ = 0;
    int failed_ = 0;
    int failures_ = 0;
};

// the edge at which an output took a value, zero if it never did
uint64_t change_to(const std::vector<Change>& changes, const std::function<bool(uint32_t)>& match) {
    for (const Change& change : changes) {
        if (match(change.value)) return change.cycle;
    }
    return 0;
}

// A change that belongs to the end of a frame comes after its last rising
// edge of MDC and before the next one.
bool at_frame_end(uint64_t cycle, const Frame& frame, uint64_t divider) {
    return cycle >= frame.end && cycle < frame.end + divider;
}

// Reset timing, the scan up to the PHY at its address, the setup writes and the poll
void check_discovery(Tests& t, Bench& b, int address, uint32_t identifier, const std::vector<int>& others,
                     bool queued_first) {
    const auto frames = b.run_frames();
    const uint64_t period = b.frame_cycles;

    // PHY reset and the wait
    t.check(b.phy_rise() >= b.release() + b.reset_cycles - 1 && b.phy_rise() <= b.release() + b.reset_cycles + 2,
            "phy_reset_n rose " + std::to_string(int64_t(b.phy_rise() - b.release())) + " cycles after the reset, not " +
                std::to_string(b.reset_cycles));
    t.check(b.first_rise() >= b.phy_rise() + b.wait_cycles && b.first_rise() <= b.phy_rise() + b.wait_cycles + b.divider + 2,
            "first MDC rise " + std::to_string(int64_t(b.first_rise() - b.phy_rise())) + " cycles after phy_reset_n, wait is " +
                std::to_string(b.wait_cycles));

    const size_t skip = queued_first ? 1 : 0;
    const size_t scan = 2 * size_t(address + 1);
    t.check(frames.size() >= skip + scan + 3 + 2, "only " + std::to_string(frames.size()) + " frames");
    if (frames.size() < skip + scan + 3 + 2) return;
    t.check(frames[0].start == b.first_rise(), "first frame does not start at the first MDC rise");

    // frames follow each other without a gap
    bool spaced = true;
    for (size_t k = 0; k < frames.size(); ++k) {
        if (frames[k].end != frames[k].start + 63 * b.divider) spaced = false;
        if (k > 0 && frames[k].end != frames[k - 1].end + period) spaced = false;
    }
    t.check(spaced, "frames are not 64 MDC periods long and back to back");

    // the scan: registers 2 and 3 at addresses 0 up to the PHY
    for (size_t k = 0; k < scan; ++k) {
        const Frame& f = frames[skip + k];
        const int want_address = int(k / 2);
        const int want_location = 2 + int(k % 2);
        if (f.write || f.address != want_address || f.location != want_location) {
            t.fail("scan frame " + std::to_string(k) + " is " + (f.write ? "a write" : "a read") + " of register " +
                   std::to_string(f.location) + " at " + std::to_string(f.address) + ", expected register " +
                   std::to_string(want_location) + " at " + std::to_string(want_address));
            return;
        }
        t.check(state_of(f.status) == 1 && address_of(f.status) == want_address && (f.status & ~kStatusBits) == 0 &&
                    !(f.status & kNoPhy),
                "PHY_STATUS " + hex(f.status) + " during the scan of address " + std::to_string(want_address));
        t.check(f.identifier == 0, "PHY_ID " + hex(f.identifier) + " before the identifier is read");
        t.check(f.answered == (want_address == address), "frame to address " + std::to_string(f.address) +
                                                             (f.answered ? " answered" : " not answered"));
    }
    t.check(frames[skip + scan - 2].data == (identifier >> 16) && frames[skip + scan - 1].data == (identifier & 0xFFFF),
            "identifier on the line " + hex(frames[skip + scan - 2].data) + " " + hex(frames[skip + scan - 1].data));

    // identifier, answered and setting up at the end of the register 3 frame
    const Frame& last_scan = frames[skip + scan - 1];
    const uint64_t id_at = change_to(b.identifier_changes, [](uint32_t v) { return v != 0; });
    const uint64_t setting_at = change_to(b.status_changes, [](uint32_t v) { return state_of(v) == 2; });
    t.check(b.identifier() == identifier, "PHY_ID " + hex(b.identifier()) + ", expected " + hex(identifier));
    t.check(id_at != 0 && at_frame_end(id_at, last_scan, b.divider),
            "PHY_ID taken at cycle " + std::to_string(id_at) + ", frame ended at " + std::to_string(last_scan.end));
    t.check(setting_at == id_at && b.answered_rise() == id_at, "scan state 2 and the answered flag not at the PHY_ID edge");
    t.check(b.identifier_changes.size() == 1, std::to_string(b.identifier_changes.size()) + " PHY_ID changes");

    // the three setup writes at that address only
    const uint16_t values[3] = {0x0001, 0x0200, 0x1340};
    const int locations[3] = {4, 9, 0};
    for (int k = 0; k < 3; ++k) {
        const Frame& f = frames[skip + scan + size_t(k)];
        t.check(f.write && f.address == address && f.location == locations[k] && f.data == values[k],
                "setup frame " + std::to_string(k + 1) + ": " + (f.write ? "write " : "read ") + hex(f.data) +
                    " to register " + std::to_string(f.location) + " at " + std::to_string(f.address));
        t.check(state_of(f.status) == 2 && address_of(f.status) == address && f.identifier == identifier,
                "PHY_STATUS " + hex(f.status) + " during the setup");
        t.check(b.line.reg(address, locations[k]) == values[k],
                "register " + std::to_string(locations[k]) + " of the PHY holds " + hex(b.line.reg(address, locations[k])));
    }
    const Frame& last_setup = frames[skip + scan + 2];
    const uint64_t done_at = change_to(b.status_changes, [](uint32_t v) { return state_of(v) == 3; });
    t.check(done_at != 0 && at_frame_end(done_at, last_setup, b.divider) && b.setup_rise() == done_at,
            "scan state 3 at cycle " + std::to_string(done_at) + " and setup_done at " + std::to_string(b.setup_rise()) +
                ", third write ended at " + std::to_string(last_setup.end));

    // then the link poll, register 1 at that address
    for (size_t k = skip + scan + 3; k < frames.size(); ++k) {
        const Frame& f = frames[k];
        if (f.write || f.address != address || f.location != 1) {
            t.fail("frame " + std::to_string(k) + " after the setup is not a read of register 1 at " +
                   std::to_string(address));
            break;
        }
        t.check(b.status() == (3u << 8 | uint32_t(address)), "PHY_STATUS " + hex(b.status()) + " while polling");
    }

    // nothing ever reaches the other PHYs
    for (const Frame& f : frames) {
        for (int other : others) t.check(f.address != other, "a frame reached the PHY at " + std::to_string(other));
        t.check(!f.write || f.address == address, "a write went to address " + std::to_string(f.address));
    }
}

// link_up follows bit 2 of the last poll read
void check_link(Tests& t, Bench& b, int address) {
    int polls = 0;
    int ups = 0;
    for (int k = 0; k < 8; ++k) {
        // change the link between polls, then run two whole frames
        uint16_t& link = b.line.reg(address, 1);
        link = (k % 3 == 1) ? uint16_t(link | 4) : uint16_t(link & ~4);
        const size_t before = b.frame_count();
        b.run_until([&] { return b.frame_count() >= before + 2; }, 3 * b.frame_cycles);
        const auto frames = b.run_frames();
        if (frames.size() < 3) {
            t.fail("no poll frames");
            return;
        }
        const Frame& last = frames.back();
        const Frame& previous = frames[frames.size() - 2];
        t.check(!last.write && last.location == 1 && last.address == address, "not a poll frame");
        t.check(last.link == (((previous.data >> 2) & 1) != 0),
                "link_up " + std::to_string(last.link) + " after a poll read of " + hex(previous.data));
        b.idle(b.divider);
        t.check(b.link_up() == (((last.data >> 2) & 1) != 0), "link_up does not follow the last poll read");
        ++polls;
        if (b.link_up()) ++ups;
    }
    std::printf("  %d poll pairs, link up after %d\n", polls, ups);
    t.check(ups > 0 && ups < polls, "link_up never changed");
}

// post one access, wait for busy to clear and return the frame that carried it
struct Posted {
    bool ok = false;
    Frame frame;
    uint64_t busy_cycles = 0;
    uint32_t result = 0;
};

Posted post(Tests& t, Bench& b, uint32_t command, uint64_t limit) {
    Posted p;
    const size_t before = b.frame_count();
    b.pulse(command);
    const uint64_t pulsed = b.cycle();
    t.check(b.busy(), "busy not set in the cycle after the pulse");
    if (!b.run_until([&] { return !b.busy(); }, limit)) {
        t.fail("busy still set after " + std::to_string(limit) + " cycles");
        return p;
    }
    p.busy_cycles = b.cycle() - pulsed;
    p.result = b.result();
    const bool write = (command >> 28) & 1;
    const int address = int((command >> 21) & 31);
    const int location = int((command >> 16) & 31);
    for (size_t k = before; k < b.frame_count(); ++k) {
        const Frame& f = b.line.frames[k];
        if (f.write == write && f.address == address && f.location == location && (!write || f.data == (command & 0xFFFF))) {
            p.frame = f;
            p.ok = true;
        }
    }
    if (!p.ok) {
        t.fail("the access " + hex(command) + " never appeared on the line");
        return p;
    }
    t.check(b.cycle() >= p.frame.end && b.cycle() <= p.frame.end + 1,
            "busy cleared at cycle " + std::to_string(b.cycle()) + ", last MDC rise of the frame at " +
                std::to_string(p.frame.end));
    return p;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Bench b;
    Tests t(b);
    std::printf("mdio: RESET_CYCLES %llu, WAIT_CYCLES %llu, DIVIDER %llu\n",
                static_cast<unsigned long long>(b.reset_cycles), static_cast<unsigned long long>(b.wait_cycles),
                static_cast<unsigned long long>(b.divider));
    const uint64_t period = b.frame_cycles;
    const uint64_t bring_up = b.reset_cycles + b.wait_cycles + 4 * b.divider;
    const uint32_t first_id = 0x001CC915;
    const uint32_t second_id = 0x00221622;

    t.run_case("PHY at address 7: reset, scan, setup and link poll", [&] {
        b.line.clear_phys();
        b.line.set_pull(true);
        b.line.set_delay(4);
        b.line.add_phy(7, first_id);
        b.line.add_phy(12, second_id);
        b.reset(4);
        b.run_until([&] { return state_of(b.status()) == 3; }, bring_up + 22 * period);
        b.idle(3 * period);
        check_discovery(t, b, 7, first_id, {12}, false);
        check_link(t, b, 7);
    });

    t.run_case("bring-up read and write at address 7", [&] {
        b.line.reg(7, 17) = 0xBEEF;
        Posted read = post(t, b, read_command(7, 17), 2 * period);
        t.check(read.ok && (read.result & 0xFFFF) == 0xBEEF, "read returned " + hex(read.result & 0xFFFF));
        t.check(read.busy_cycles <= kBusyLimit, "busy for " + std::to_string(read.busy_cycles) + " cycles");
        Posted write = post(t, b, write_command(7, 22, 0x00A5), 2 * period);
        t.check(write.ok && b.line.reg(7, 22) == 0x00A5, "register 22 holds " + hex(b.line.reg(7, 22)));
        t.check((write.result & 0xFFFF) == 0xBEEF, "a write changed the read data to " + hex(write.result & 0xFFFF));
        std::printf("  read busy %llu cycles, write busy %llu cycles\n",
                    static_cast<unsigned long long>(read.busy_cycles), static_cast<unsigned long long>(write.busy_cycles));
        const size_t before = b.frame_count();
        b.run_until([&] { return b.frame_count() >= before + 2; }, 3 * period);
        const Frame& f = b.line.frames.back();
        t.check(!f.write && f.address == 7 && f.location == 1, "the poll does not go on after the accesses");
    });

    t.run_case("bring-up access queued during the link poll", [&] {
        const uint64_t offsets[] = {0,    1,    2,    3,    19,   20,   21,   22,   39,   40,   41,   640,
                                    1280, 1920, 2500, 2517, 2518, 2519, 2520, 2521, 2538, 2539, 2540, 2541,
                                    2555, 2557, 2558, 2559};
        uint64_t longest = 0;
        int ignored = 0;
        int k = 0;
        for (uint64_t offset : offsets) {
            const size_t before = b.frame_count();
            b.run_until([&] { return b.frame_count() > before; }, 2 * period);
            b.idle(offset);
            const bool write = k % 2 == 1;
            const int location = 16 + k % 8;
            const uint16_t value = uint16_t(0x1000 * (k % 16) + 0x11 * uint16_t(k));
            if (!write) b.line.reg(7, location) = value;
            const uint32_t command = write ? write_command(7, location, value) : read_command(7, location);
            const uint32_t data_before = b.result() & 0xFFFF;
            const size_t frames_before = b.frame_count();
            b.pulse(command);
            const uint64_t pulsed = b.cycle();
            t.check(b.busy(), "busy not set after the pulse at offset " + std::to_string(offset));

            // a second pulse while busy is ignored
            const bool second = k % 3 == 0;
            if (second) {
                b.idle(6);
                b.pulse(read_command(7, 30));
                ++ignored;
            }
            if (!b.run_until([&] { return !b.busy(); }, 3 * period)) {
                t.fail("busy never cleared at offset " + std::to_string(offset));
                ++k;
                continue;
            }
            const uint64_t busy = b.cycle() - pulsed;
            longest = std::max(longest, busy);
            t.check(busy <= kBusyLimit, "busy for " + std::to_string(busy) + " cycles at offset " + std::to_string(offset));

            // at most the poll frame in progress runs before the access
            int index = -1;
            for (size_t m = frames_before; m < b.frame_count(); ++m) {
                const Frame& f = b.line.frames[m];
                if (f.write == write && f.address == 7 && f.location == location) index = int(m);
            }
            if (index < 0) {
                t.fail("access at offset " + std::to_string(offset) + " not on the line");
                ++k;
                continue;
            }
            const Frame frame = b.line.frames[size_t(index)];
            t.check(size_t(index) - frames_before <= 1,
                    std::to_string(size_t(index) - frames_before) + " frames ran before the access at offset " +
                        std::to_string(offset));
            for (size_t m = frames_before; m < size_t(index); ++m) {
                const Frame& f = b.line.frames[m];
                t.check(!f.write && f.location == 1 && f.address == 7, "a frame other than the poll ran before the access");
            }
            t.check(b.cycle() >= frame.end && b.cycle() <= frame.end + 1,
                    "busy cleared " + std::to_string(int64_t(b.cycle() - frame.end)) + " cycles after the last MDC rise");
            if (write) {
                t.check(b.line.reg(7, location) == value, "write at offset " + std::to_string(offset) + " did not land");
                t.check((b.result() & 0xFFFF) == data_before, "a write changed the read data");
            } else {
                t.check((b.result() & 0xFFFF) == value, "read at offset " + std::to_string(offset) + " returned " +
                                                            hex(b.result() & 0xFFFF) + ", expected " + hex(value));
            }

            // the poll goes on and the ignored access never runs
            const size_t after = b.frame_count();
            b.run_until([&] { return b.frame_count() >= after + 2; }, 3 * period);
            for (size_t m = size_t(index) + 1; m < b.frame_count(); ++m) {
                const Frame& f = b.line.frames[m];
                t.check(!f.write && f.location == 1 && f.address == 7, "the poll does not go on after the access");
            }
            t.check(!b.busy(), "busy set again without a pulse");
            ++k;
        }
        std::printf("  %d offsets, longest busy %llu cycles, %d pulses while busy ignored\n", k,
                    static_cast<unsigned long long>(longest), ignored);
    });

    t.run_case("core reset clears a queued access, then an access queued during the PHY reset", [&] {
        b.line.reg(7, 18) = 0x7777;
        const size_t before = b.frame_count();
        b.run_until([&] { return b.frame_count() > before; }, 2 * period);
        b.idle(100);
        b.pulse(read_command(7, 18));
        t.check(b.busy(), "busy not set");
        b.idle(50);
        b.reset(4);
        t.check(b.result() == 0, "MDIO_RESULT " + hex(b.result()) + " after the core reset");
        t.check(!b.phy_reset_n() && !b.mdc(), "phy_reset_n or MDC high after the core reset");
        t.check(b.status() == 0 && b.identifier() == 0 && !b.setup_done() && !b.link_up() && !b.phy_answered(),
                "status not cleared by the core reset");

        // queue a write in the first cycle after the reset, while phy_reset_n is low
        b.pulse(write_command(7, 22, 0x5A5A));
        t.check(b.busy(), "busy not set during the PHY reset");
        b.run_until([&] { return state_of(b.status()) == 3; }, bring_up + 24 * period);
        b.idle(2 * period);
        const auto frames = b.run_frames();
        for (const Frame& f : frames) t.check(!(f.location == 18 && !f.write), "the access cleared by the reset ran");
        t.check(!frames.empty() && frames[0].write && frames[0].address == 7 && frames[0].location == 22 &&
                    frames[0].data == 0x5A5A,
                "the first frame after the wait is not the queued write");
        if (!frames.empty()) {
            t.check(state_of(frames[0].status) == 1, "PHY_STATUS " + hex(frames[0].status) + " during the queued write");
            const uint64_t cleared = change_to(b.busy_changes, [](uint32_t v) { return (v & kBusy) == 0; });
            t.check(cleared == frames[0].end || cleared == frames[0].end + 1, "busy not cleared at the end of the write");
        }
        t.check(frames.size() > 1 && !frames[1].write && frames[1].address == 0 && frames[1].location == 2,
                "the scan does not follow the queued write");
        t.check(b.line.reg(7, 22) == 0x5A5A, "the queued write did not reach the PHY");
        check_discovery(t, b, 7, first_id, {12}, true);
    });

    t.run_case("access queued during the wait runs before the scan", [&] {
        b.reset(4);
        b.run_until([&] { return b.phy_reset_n(); }, b.reset_cycles + 10);
        b.idle(b.wait_cycles / 2);
        b.pulse(read_command(7, 3));
        t.check(b.busy(), "busy not set during the wait");
        b.run_until([&] { return !b.busy(); }, b.wait_cycles + 2 * period);
        t.check((b.result() & 0xFFFF) == (first_id & 0xFFFF), "read during the wait returned " + hex(b.result() & 0xFFFF));
        b.run_until([&] { return state_of(b.status()) == 3; }, 24 * period);
        b.idle(2 * period);
        const auto frames = b.run_frames();
        t.check(!frames.empty() && !frames[0].write && frames[0].address == 7 && frames[0].location == 3,
                "the first frame is not the queued read");
        if (!frames.empty()) t.check(state_of(frames[0].status) == 1, "PHY_STATUS during the queued read");
        check_discovery(t, b, 7, first_id, {12}, true);
    });

    t.run_case("PHY at address 31 with a slow output", [&] {
        b.line.clear_phys();
        b.line.set_delay(int(b.divider / 2 - 4));
        b.line.add_phy(31, second_id);
        b.reset(4);
        b.run_until([&] { return state_of(b.status()) == 3; }, bring_up + 70 * period);
        b.idle(3 * period);
        check_discovery(t, b, 31, second_id, {}, false);
        const auto frames = b.run_frames();
        if (frames.size() > 64) {
            std::printf("  identifier taken %.1f us after the first MDC rise at 90 MHz\n",
                        double(change_to(b.identifier_changes, [](uint32_t v) { return v != 0; }) - b.first_rise()) / 90.0);
        }
        check_link(t, b, 31);
        b.line.reg(31, 20) = 0x0F1E;
        Posted read = post(t, b, read_command(31, 20), 2 * period);
        t.check(read.ok && (read.result & 0xFFFF) == 0x0F1E && read.busy_cycles <= kBusyLimit,
                "bring-up read at 31 returned " + hex(read.result & 0xFFFF));
    });

    t.run_case("identifier with a zero high half at address 3", [&] {
        b.line.clear_phys();
        b.line.set_pull(true);
        b.line.set_delay(4);
        b.line.add_phy(3, 0x00008201);
        b.line.add_phy(9, first_id);
        b.reset(4);
        b.run_until([&] { return state_of(b.status()) == 3; }, bring_up + 14 * period);
        b.idle(3 * period);
        check_discovery(t, b, 3, 0x00008201, {9}, false);
    });

    // A line with no PHY, held high by the pull-up or low
    const auto no_phy = [&](bool pull) {
        b.line.clear_phys();
        b.line.set_pull(pull);
        b.reset(4);
        b.run_until([&] { return state_of(b.status()) == 3; }, bring_up + 70 * period);
        const auto frames = b.run_frames();
        t.check(frames.size() == 64, std::to_string(frames.size()) + " frames in the scan, expected 64");
        bool order = true;
        for (size_t k = 0; k < frames.size(); ++k) {
            const Frame& f = frames[k];
            order = order && !f.write && f.address == int(k / 2) && f.location == 2 + int(k % 2) &&
                    f.data == (pull ? 0xFFFF : 0x0000) && state_of(f.status) == 1 && f.identifier == 0;
            if (k > 0) order = order && f.end == frames[k - 1].end + period;
        }
        t.check(order, "the scan is not 64 reads of registers 2 and 3 at addresses 0 to 31");
        t.check(b.status() == (3u << 8 | kNoPhy), "PHY_STATUS " + hex(b.status()) + ", expected " + hex(3u << 8 | kNoPhy));
        t.check(b.identifier() == 0 && b.identifier_changes.empty(), "PHY_ID not zero");
        t.check(!b.setup_done() && !b.phy_answered() && !b.link_up(), "setup done, answered or link flagged");
        t.check(change_to(b.status_changes, [](uint32_t v) { return state_of(v) == 2; }) == 0, "scan state 2 with no PHY");
        if (!frames.empty()) {
            const uint64_t done_at = change_to(b.status_changes, [](uint32_t v) { return state_of(v) == 3; });
            t.check(at_frame_end(done_at, frames.back(), b.divider), "no-PHY flag not at the end of the scan");
        }

        // nothing is sent after the scan, while MDC runs on
        const uint64_t from = b.cycle();
        const uint64_t rises = b.rises();
        const size_t count = b.frame_count();
        b.idle(10 * period);
        t.check(b.frame_count() == count && b.last_drive() < from, "the master sent after the scan");
        t.check(b.rises() - rises == 10 * 64, std::to_string(b.rises() - rises) + " MDC rises in ten frame periods");

        // a bring-up read still runs, in the next frame period
        Posted read = post(t, b, read_command(9, 2), 2 * period);
        if (read.ok && !frames.empty()) {
            t.check((read.result & 0xFFFF) == (pull ? 0xFFFF : 0x0000), "read with no PHY returned " + hex(read.result));
            t.check((read.frame.end - frames.back().end) % period == 0, "the access is off the frame grid");
            t.check(read.busy_cycles <= kBusyLimit, "busy for " + std::to_string(read.busy_cycles) + " cycles");
        }
        const uint64_t after = b.cycle();
        b.idle(4 * period);
        t.check(b.frame_count() == count + 1 && b.last_drive() <= after, "the master sent after the access");
        t.check(b.status() == (3u << 8 | kNoPhy), "PHY_STATUS changed by the access");
    };
    t.run_case("no PHY, MDIO held high by the pull-up", [&] { no_phy(true); });
    t.run_case("no PHY, MDIO reads all zeros", [&] { no_phy(false); });

    std::printf("mdio: %llu clk_core cycles, %zu frames decoded\n", static_cast<unsigned long long>(b.cycle()),
                b.line.frames.size());
    std::printf("%d passed, %d failed\n", t.passed(), t.failed());
    return t.failed() == 0 ? 0 : 1;
}
