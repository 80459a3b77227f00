// Clause 22 PHY on MDC and MDIO

#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace host {

// A PHY at one MDIO address, or none, on a line with a pull-up. It decodes
// every frame on the line, also those to other addresses, and logs them.
// Call edge() once per clk_core edge with the pins as they are after it.
class MdioPhy {
public:
    struct Frame {
        uint64_t cycle = 0;   // clk_core edge of the frame's last MDC rise
        bool write = false;
        int address = 0;
        int location = 0;
        uint16_t data = 0;    // written, or as the line carried it
        bool answered = false;
    };

    MdioPhy() {
        for (auto& value : defaults_) value = 0;
        defaults_[1] = 0x7949;
        defaults_[2] = 0x0022;
        defaults_[3] = 0x1622;
        reset();
    }

    // place the PHY at an address, or take it off the line
    void place(int address) { address_ = address; }
    void remove() { address_ = -1; }
    int address() const { return address_; }

    // register values after the PHY's own reset
    void set_default(int location, uint16_t value) {
        defaults_[location & 31] = value;
        registers_[location & 31] = value;
    }
    uint16_t reg(int location) const { return registers_[location & 31]; }
    uint32_t identifier() const { return uint32_t(defaults_[2]) << 16 | defaults_[3]; }

    void edge(uint64_t cycle, bool reset_n, bool mdc, bool master_drive, bool master_value) {
        if (!reset_n) {
            if (mdc) faults.push_back("MDC high while the PHY is in reset, cycle " + std::to_string(cycle));
            reset();
            last_mdc_ = mdc;
            return;
        }
        if (drive_ && master_drive) faults.push_back("MDIO driven by both ends at cycle " + std::to_string(cycle));

        // output changes land 8 cycles (89 ns) after the rising edge
        if (pending_ && --pending_ == 0) {
            drive_ = next_drive_;
            value_ = next_value_;
        }

        if (mdc && !last_mdc_) {
            if (last_rise_ != 0 && cycle - last_rise_ < 40) {
                faults.push_back("MDC period of " + std::to_string(cycle - last_rise_) + " cycles");
            }
            last_rise_ = cycle;
            rise(cycle, line(master_drive, master_value));
        }
        last_mdc_ = mdc;
    }

    // the level on the line, with the pull-up
    bool line(bool master_drive, bool master_value) const {
        if (master_drive) return master_value;
        return drive_ ? value_ : true;
    }

    std::vector<Frame> frames;
    std::vector<std::string> faults;

private:
    void reset() {
        for (int n = 0; n < 32; ++n) registers_[n] = defaults_[n];
        ones_ = 0;
        slot_ = -1;
        drive_ = false;
        value_ = true;
        pending_ = 0;
    }

    void later(bool drive, bool value) {
        next_drive_ = drive;
        next_value_ = value;
        pending_ = 8;
    }

    // Slots count MDC rises from the first preamble bit: 0 to 31 preamble,
    // 32 and 33 start, 34 and 35 opcode, 36 to 45 addresses, 46 and 47
    // turnaround, 48 to 63 data.
    void rise(uint64_t cycle, bool bit) {
        if (slot_ < 0) {
            if (bit) {
                ++ones_;
                return;
            }
            if (ones_ < 32) faults.push_back("frame after " + std::to_string(ones_) + " preamble bits");
            ones_ = 0;
            slot_ = 33;
            header_ = 0;
            return;
        }
        const int slot = slot_++;
        if (slot <= 45) {
            header_ = header_ << 1 | (bit ? 1u : 0u);
            if (slot == 45) {
                const unsigned opcode = (header_ >> 10) & 3;
                if (!((header_ >> 12) & 1) || opcode == 0 || opcode == 3) {
                    faults.push_back("bad start or opcode in an MDIO frame at cycle " + std::to_string(cycle));
                }
                current_ = Frame();
                current_.write = opcode == 1;
                current_.address = int((header_ >> 5) & 31);
                current_.location = int(header_ & 31);
                current_.answered = !current_.write && current_.address == address_;
            }
            return;
        }

        if (current_.write) {
            if (slot == 46 && !bit) faults.push_back("write turnaround not 1");
            if (slot == 47 && bit) faults.push_back("write turnaround not 0");
            if (slot >= 48) current_.data = uint16_t(current_.data << 1 | (bit ? 1 : 0));
            if (slot == 63) finish(cycle);
            return;
        }

        // read: the line as it came, and this PHY's bits when addressed
        if (slot == 47 && current_.answered && bit) faults.push_back("read turnaround not driven to 0");
        if (slot >= 48) current_.data = uint16_t(current_.data << 1 | (bit ? 1 : 0));
        if (current_.answered) {
            if (slot == 46) later(true, false);
            if (slot >= 47 && slot <= 62) later(true, (registers_[current_.location] >> (62 - slot)) & 1);
            if (slot == 63) later(false, true);
        }
        if (slot == 63) finish(cycle);
    }

    void finish(uint64_t cycle) {
        current_.cycle = cycle;
        if (current_.write && current_.address == address_) {
            registers_[current_.location] = current_.data;
            // autonegotiation restarted: the link comes up at once
            if (current_.location == 0 && (current_.data & 0x0200)) registers_[1] |= 0x0004;
        }
        frames.push_back(current_);
        slot_ = -1;
    }

    int address_ = -1;
    uint16_t defaults_[32];
    uint16_t registers_[32];
    int ones_ = 0;
    int slot_ = -1;
    uint32_t header_ = 0;
    Frame current_;
    bool last_mdc_ = false;
    uint64_t last_rise_ = 0;
    bool drive_ = false;
    bool value_ = true;
    bool next_drive_ = false;
    bool next_value_ = true;
    int pending_ = 0;
};

}  // namespace host
