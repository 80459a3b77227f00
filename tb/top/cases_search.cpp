// Top-level search cases

#include "bench.h"

namespace ssa::tb::top {

void search_cases(Bench& bench) {
    bench.check(false, "search cases written");
}

}  // namespace ssa::tb::top
