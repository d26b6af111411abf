#!/usr/bin/env bash
# Place and route for the LFE5U-85F in CABGA554
set -euo pipefail

BUILD=${BUILD:-build/flow}
TOP=${TOP:-smem_top_fpga}
LPF=${LPF:-constraints/smem.lpf}
SEED=${SEED:-1}
RUN=$BUILD/seed$SEED
mkdir -p "$RUN"

# Remove the last run's results, so that a run stopped early is never judged on them
rm -f "$RUN/pnr.log" "$RUN/report.json" "$RUN/$TOP.sdf" "$RUN/routed.json" "$RUN/timing.txt" "$RUN/timing.json" "$RUN/crossings.txt" "$RUN/$TOP.config"

# Check the pins again, as pnr can run without pack
python3 flow/pinplan.py check --netlist "$BUILD/$TOP.json" --top "$TOP" --lpf "$LPF"

# Place and route. Clock targets come from the LPF FREQUENCY constraints,
# and nextpnr derives the PLL outputs from the oscillator's.
echo "pnr: nextpnr-ecp5 seed $SEED"
nextpnr_status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$BUILD/$TOP.json" --lpf "$LPF" \
  --placer static --seed "$SEED" --threads 1 \
  --report "$RUN/report.json" --detailed-timing-report \
  --sdf "$RUN/$TOP.sdf" --write "$RUN/routed.json" \
  --textcfg "$RUN/$TOP.config" --log "$RUN/pnr.log" --quiet \
  || nextpnr_status=$?

# A missed clock makes nextpnr exit with an error after it has written its
# report, so the timing and the crossings are still checked before failing.
failed=()
[ $nextpnr_status -eq 0 ] || failed+=("nextpnr exit status $nextpnr_status")

# Report every clock's Fmax and worst hold slack
echo "pnr: timing"
python3 flow/timing.py seed --seed "$SEED" --log "$RUN/pnr.log" --report "$RUN/report.json" \
  --json "$RUN/timing.json" | tee "$RUN/timing.txt" || failed+=("timing")

# Check the clock crossings in the routed delays
echo "pnr: clock crossings"
if [ -f "$RUN/report.json" ]; then
  python3 flow/crossings.py "$RUN/report.json" "$BUILD/$TOP.json" | tee "$RUN/crossings.txt" || failed+=("crossings")
else
  echo "pnr: no report, crossings not checked" | tee "$RUN/crossings.txt"
  failed+=("crossings not checked")
fi

if [ ${#failed[@]} -gt 0 ]; then
  grep -E "^ERROR" "$RUN/pnr.log" | tail -20 || true
  printf -v reasons '%s, ' "${failed[@]}"
  echo "pnr: FAILED, seed $SEED: ${reasons%, }. See $RUN/pnr.log"
  exit 1
fi
echo "pnr: passed, seed $SEED"
