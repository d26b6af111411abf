#!/usr/bin/env bash
# Bitstream
set -euo pipefail

BUILD=${BUILD:-build/flow}
TOP=${TOP:-smem_top_fpga}
SEED=${SEED:-1}
RUN=$BUILD/seed$SEED

# Pack the routed configuration into a bitstream
echo "bit: ecppack $RUN/$TOP.config"
ecppack --compress "$RUN/$TOP.config" "$RUN/$TOP.bit"
ls -l "$RUN/$TOP.bit"
