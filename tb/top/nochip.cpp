// Build without smem_chip

#include "bench.h"

namespace tb {

std::unique_ptr<Device> make_chip_device(uint64_t, Log&, uint64_t) {
  throw smem::Error("this testbench was built without smem_chip (no rtl/files.f)");
}

bool chip_available() { return false; }

}  // namespace tb
