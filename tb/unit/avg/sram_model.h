// Pipelined ZBT SRAM, 1M x 36, at its pins
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <unordered_map>
#include <unordered_set>
#include <vector>

namespace ssa::tb {

// Nanoseconds. The defaults are the SRAM terms of the I/O timing budget:
// Trellis figures for the FPGA (minimum delays derated by half), assumed
// figures for the board and for a -200 grade part. Change a copy to study
// another part or layout.
struct SramTiming {
    double period = 11.111;

    // ODDRX1F and LVCMOS33 output, the same path for the clock and the data
    double output_min = 1.279;
    double output_max = 2.936;
    double output_skew = 0.3;
    double bank_skew = 0.2;
    double duty_error = 0.15;
    double trace_min = 0.4;
    double trace_max = 0.6;
    double trace_mismatch = 0.1;

    // output enable from a clk_core register, through the tristate buffer
    double enable_min = 1.438;
    double enable_max = 3.305;
    double enable_route = 2.0;

    // LVCMOS33 input and IDDRX1F
    double input_min = 0.461;
    double input_max = 0.970;
    double capture_setup = 0.305;
    double capture_hold = 0.197;

    // SRAM
    double clock_to_output = 3.2;
    double output_hold = 1.5;
    double clock_to_low_z = 1.3;
    double clock_to_high_z = 3.0;
    double setup = 1.4;
    double hold = 0.4;
};

// pin values at the FPGA's I/O logic during one half of a clk_core cycle
struct SramPins {
    bool clock = false;
    uint32_t address = 0;
    bool ce_n = true;
    bool we_n = true;
    bool adv_ld = false;
    bool oe_n = true;
    uint8_t bw_n = 0xF;
    uint64_t dq = 0;
    uint64_t dq_enable = 0;
};

// A board fault on the SRAM's nets or in its array, none by default. Data
// and address faults act on the nets, so the FPGA and the SRAM see the same
// level. Two shorted lines are a wired AND in both cases: the net reads low
// unless both drivers are high.
struct SramFault {
    enum Kind { kNone, kDataStuck, kDataShort, kByteWriteStuck, kAddressStuck, kAddressShort, kBadWord };
    Kind kind = kNone;
    int line = 0;           // data or address line, byte write lane, or bit of the bad word
    int other = 0;          // second line of a short
    bool level = false;     // level of a stuck line (a byte write stuck at 1 is inactive), or the bad bit's level
    uint32_t address = 0;   // word holding the bad bit

    uint64_t data(uint64_t word) const;
    uint32_t route(uint32_t address) const;
    uint8_t byte_writes(uint8_t bw_n) const;
    uint64_t store(uint32_t address, uint64_t word) const;
    std::string name() const;
};

class SramModel {
public:
    explicit SramModel(const SramTiming& timing = SramTiming());

    // board fault from now on, or none
    void set_fault(const SramFault& fault) { fault_ = fault; }
    const SramFault& fault() const { return fault_; }

    // half h of clk_core: h = 2n is the high half after rising edge n
    void half(uint64_t h, const SramPins& pins);

    // the word that the IDDRX1F takes at rising edge n
    uint64_t capture(uint64_t n);

    // errors up to half h are notes only, for the edges around a reset
    void forgive_until(uint64_t h) { forgive_until_ = h; }

    // every completed write, in order
    std::function<void(uint32_t address, uint64_t data)> on_write;

    bool written(uint32_t address) const { return memory_.count(address) != 0; }
    uint64_t word(uint32_t address) const;

    uint64_t errors() const { return errors_; }
    uint64_t notes() const { return notes_; }
    const std::vector<std::string>& messages() const { return messages_; }
    uint64_t reads() const { return reads_; }
    uint64_t writes() const { return writes_; }
    double worst_setup() const { return worst_setup_; }
    double worst_hold() const { return worst_hold_; }
    double worst_gap() const { return worst_gap_; }

private:
    struct Interval {
        double start;
        double end;
    };
    struct ReadData {
        double valid_from;
        double valid_to;
        uint64_t data;
    };
    struct PendingWrite {
        uint64_t data_edge;
        uint32_t address;
        uint8_t bw_n;
    };

    double at(uint64_t boundary) const { return double(boundary) * t_.period / 2; }
    const SramPins& pins_at(uint64_t h) const;
    void edge(uint64_t boundary);
    bool stable(uint64_t boundary, uint64_t (*group)(const SramPins&), bool bank1, const char* name);
    void contend(const Interval& fpga, const Interval& sram);
    void error(uint64_t h, const std::string& text);

    SramTiming t_;
    SramFault fault_;
    std::deque<std::pair<uint64_t, SramPins>> history_;
    std::unordered_map<uint32_t, uint64_t> memory_;
    std::unordered_set<uint32_t> poisoned_;
    std::deque<PendingWrite> pending_;
    std::deque<Interval> sram_drive_;
    std::deque<Interval> fpga_drive_;
    std::deque<ReadData> read_data_;
    bool driving_ = false;
    double drive_start_ = 0;
    uint64_t forgive_until_ = 0;
    uint64_t current_half_ = 0;
    uint64_t poison_ = 0x9e3779b97f4a7c15ULL;
    uint64_t errors_ = 0;
    uint64_t notes_ = 0;
    uint64_t reads_ = 0;
    uint64_t writes_ = 0;
    bool clock_reported_ = false;
    double worst_setup_ = 1e9;
    double worst_hold_ = 1e9;
    double worst_gap_ = 1e9;
    std::vector<std::string> messages_;
};

}  // namespace ssa::tb
