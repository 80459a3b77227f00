// Top-level bus cases

#include "bench.h"

namespace ssa::tb::top {

void bus_cases(Bench& bench) {
    bench.check(false, "bus cases written");
}

}  // namespace ssa::tb::top
