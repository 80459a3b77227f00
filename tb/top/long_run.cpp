// Top-level long run

#include "bench.h"

namespace ssa::tb::top {

void long_run(Bench& bench) {
    if (!start(bench)) return;
    std::vector<ChannelSetup> channels;
    for (int c = 0; c < 8; ++c) channels.push_back({c, 0.8e6 + 0.45e6 * c, 0, 10, true, 1});
    bench.say("phase: eight channels at D = 64, 50%% overlap, N = 1");
    for (const auto& c : channels) configure(bench, c);
    const double first_half = bench.options.long_ms * kMs / 2;
    bench.run_for(first_half);
    bench.say("phase: clock stop, all channels restart together");
    bench.front().stop(bench.now(), 20 * kUs);
    const double stop = bench.now();
    bench.run_for(first_half);
    uint32_t status = 0;
    const uint32_t overruns = bench.read_one(0x000005, &status);
    bench.check(status == 0 && overruns == 0 && bench.overrun_pulses() == 0, "no frame ring overrun");

    // frames taken after the restart, once every channel delivers
    const double from = stop + 6 * kMs;
    const double to = bench.now() - 1 * kMs;
    int taken = 0;
    for (const auto& e : bench.average_events()) taken += e.done && e.time >= from && e.time < to;
    const double rate = taken / ((to - from) * 1e-12) * (planted("rate") ? 1.5 : 1.0);
    bench.say("%d frames averaged in %.1f ms, %.0f frames/s against 8 x 381.5 = 3,052 from the input", taken,
              (to - from) * 1e-9, rate);
    // each channel may gain or lose one frame at the ends of the window
    bench.check(std::fabs(rate - 3052.0) < 8.5 / ((to - from) * 1e-12),
                "the engine keeps up with eight channels at D = 64 and 50% overlap");
    bench.say("longest delay from a frame's last sample to its average: %.0f us",
              bench.scoreboard().longest_delay() * 1e-6);
}

}  // namespace ssa::tb::top
