// CIC integrator start state
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <random>
#include <string>
#include <vector>

#include "check.h"
#include "frontend.h"
#include "tables_gen.h"

using namespace ssa::model;

namespace {

using Wide = unsigned __int128;

constexpr int kOutputs = 160;

// last output of a decimate-by-2 filter that still sees an input up to last_input
template <std::size_t Taps>
int last_reached(const int32_t (&taps)[Taps], int last_input) {
    int highest = 0;
    for (std::size_t t = 0; t < Taps; ++t) {
        if (taps[t] != 0) highest = static_cast<int>(t);
    }
    return (last_input + highest - 1) / 2;
}

// The combs cancel the start state from CIC output 7 on, and the outermost
// half-band taps are zero, so the reach ends at half-band output 38.
const int kLastCicReached = kCicStages - 1;
const int kLastFirReached = last_reached(ssa::tables::comp_fir, kLastCicReached);
const int kLastHalfbandReached = last_reached(ssa::tables::halfband, kLastFirReached);

Wide random_state(std::mt19937_64& random) {
    const Wide value = (Wide{random()} << 64) | random();
    return value & ((Wide{1} << 94) - 1);
}

struct Stream {
    std::vector<int32_t> phase;
    std::vector<uint8_t> error;
};

// full-scale noise with a tone on top and a few word errors
Stream make_stream(std::size_t count, uint64_t seed) {
    std::mt19937_64 random(seed);
    std::uniform_int_distribution<int32_t> noise(-4000000, 4000000);
    Stream stream;
    for (std::size_t n = 0; n < count; ++n) {
        const int32_t tone = static_cast<int32_t>(4000000.0 * std::sin(0.0123 * static_cast<double>(n)));
        stream.phase.push_back(tone + noise(random));
        stream.error.push_back(random() % 997 == 0 ? 1 : 0);
    }
    return stream;
}

struct Run {
    std::vector<OutputSample> out;
    ChannelProbe probe;
};

// Retune, then load the integrators as the RTL finds them, and run the stream.
void run(Channel& channel, const RetuneSettings& settings, const std::vector<Wide>& start, const Stream& stream,
         uint64_t first_index, Run& result) {
    channel.retune(settings);
    if (!start.empty()) {
        for (int s = 0; s < kCicStages; ++s) {
            channel.set_integrator(s, false, start[2 * s]);
            channel.set_integrator(s, true, start[2 * s + 1]);
        }
    }
    channel.set_probe(&result.probe);
    channel.push_block(stream.phase.data(), stream.error.data(), stream.phase.size(), first_index, result.out);
    channel.set_probe(nullptr);
}

std::vector<Wide> saved_state(const Channel& channel) {
    std::vector<Wide> state;
    for (int s = 0; s < kCicStages; ++s) {
        state.push_back(channel.integrator(s, false));
        state.push_back(channel.integrator(s, true));
    }
    return state;
}

// index of the last differing pair, -1 when none differ
int last_difference(const std::vector<int32_t>& a_i, const std::vector<int32_t>& a_q,
                    const std::vector<int32_t>& b_i, const std::vector<int32_t>& b_q) {
    int last = -1;
    const std::size_t count = std::min(a_i.size(), b_i.size());
    for (std::size_t n = 0; n < count; ++n) {
        if (a_i[n] != b_i[n] || a_q[n] != b_q[n]) last = static_cast<int>(n);
    }
    return last;
}

bool same_outputs(const std::vector<OutputSample>& a, const std::vector<OutputSample>& b) {
    if (a.size() != b.size()) return false;
    for (std::size_t n = 0; n < a.size(); ++n) {
        if (a[n].i != b[n].i || a[n].q != b[n].q || a[n].saturated != b[n].saturated ||
            a[n].error != b[n].error || a[n].index != b[n].index) {
            return false;
        }
    }
    return true;
}

// Compare a channel retuned from cleared integrators with two channels that
// start from other states: two random ones, or the state that a run at the
// previous decimation left behind.
void test_start_state(int before, int after, uint64_t seed) {
    const std::string name = "D " + std::to_string(64 << before) + " to " + std::to_string(64 << after);
    std::printf("-- start state, %s\n", name.c_str());
    std::mt19937_64 random(seed);

    RetuneSettings first;
    first.tuning = 1;
    first.offset = static_cast<uint32_t>(random());
    first.decimation = before;
    first.gain = 6;
    RetuneSettings second;
    second.tuning = 2;
    second.offset = static_cast<uint32_t>(random());
    second.decimation = after;
    second.gain = 6;

    const std::size_t samples = static_cast<std::size_t>(64 + kOutputs) << (6 + after);
    const Stream stream = make_stream(samples, seed + 1);

    // two random start states
    std::vector<Wide> state_a;
    std::vector<Wide> state_b;
    for (int n = 0; n < 2 * kCicStages; ++n) state_a.push_back(random_state(random));
    for (int n = 0; n < 2 * kCicStages; ++n) state_b.push_back(random_state(random));

    // the state after a partial run at the first decimation, ending inside an output period
    Channel previous;
    {
        const Stream lead = make_stream((std::size_t{300} << (6 + before)) + 37, seed + 2);
        Run discard;
        run(previous, first, {}, lead, 0, discard);
    }
    const std::vector<Wide> state_left = saved_state(previous);

    Channel cleared;
    Channel channel_a;
    Channel channel_b;
    Channel channel_left;
    Run reference;
    Run run_a;
    Run run_b;
    Run run_left;
    run(cleared, second, {}, stream, 5000, reference);
    run(channel_a, second, state_a, stream, 5000, run_a);
    run(channel_b, second, state_b, stream, 5000, run_b);
    run(channel_left, second, state_left, stream, 5000, run_left);
    std::printf("   %zu outputs after the discard, %zu CIC outputs\n", reference.out.size(),
                reference.probe.cic_i.size());

    check::expect(reference.out.size() >= static_cast<std::size_t>(kOutputs) - 1,
                  name + ": outputs arrive after the discard");
    check::expect(same_outputs(reference.out, run_a.out), name + ": random state 1 gives the same outputs");
    check::expect(same_outputs(reference.out, run_b.out), name + ": random state 2 gives the same outputs");
    check::expect(same_outputs(run_a.out, run_b.out), name + ": the two random states agree");
    check::expect(same_outputs(reference.out, run_left.out),
                  name + ": the state left by the previous tuning gives the same outputs");

    // the start state reaches exactly as far as the argument says
    for (const Run* other : {&run_a, &run_b, &run_left}) {
        const int cic = last_difference(reference.probe.cic_i, reference.probe.cic_q, other->probe.cic_i,
                                        other->probe.cic_q);
        const int fir = last_difference(reference.probe.fir_i, reference.probe.fir_q, other->probe.fir_i,
                                        other->probe.fir_q);
        const int band = last_difference(reference.probe.halfband_i, reference.probe.halfband_q,
                                         other->probe.halfband_i, other->probe.halfband_q);
        std::printf("   last output that differs: CIC %d, FIR %d, half-band %d\n", cic, fir, band);
        check::expect(cic == kLastCicReached, name + ": the start state reaches CIC outputs 0 to 6 only");
        check::expect(fir == kLastFirReached, name + ": and FIR outputs 0 to 14 only");
        check::expect(band == kLastHalfbandReached && band < kSettleSamples,
                      name + ": and half-band outputs 0 to 38 only, inside the discard");
    }
}

}  // namespace

int main() {
    test_start_state(0, 0, 11);
    test_start_state(4, 4, 12);
    test_start_state(2, 5, 13);
    test_start_state(6, 0, 14);
    return check::finish();
}
