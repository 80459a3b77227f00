// Top-level clock stop cases

#include "bench.h"

namespace ssa::tb::top {

void stop_cases(Bench& bench) {
    bench.check(false, "stop_cases written");
}

}  // namespace ssa::tb::top
