// Top-level reset cases

#include "bench.h"

namespace ssa::tb::top {

void reset_cases(Bench& bench) {
    bench.check(false, "reset_cases written");
}

}  // namespace ssa::tb::top
