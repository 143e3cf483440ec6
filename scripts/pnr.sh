#!/usr/bin/env bash
# Place and route of the whole design: pnr.sh NETLIST OUTDIR SEED [extra nextpnr options]
# FLOORPLAN=none places without the fixed block RAM and multiplier sites of
# scripts/floorplan.py, and PLACER and ROUTER replace the static placer and router2.
set -euo pipefail
netlist=$1; out=$2; seed=$3; shift 3
mkdir -p "$out"

floorplan=(--pre-place scripts/floorplan.py)
if [ "${FLOORPLAN:-}" = none ]; then floorplan=(); fi

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --lpf constraints/pins.lpf --lpf constraints/clocks.lpf \
  --json "$netlist" --placer "${PLACER:-static}" --seed "$seed" \
  --router "${ROUTER:-router2}" --threads "${PNR_THREADS:-2}" \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/strip_trigger.config" --write "$out/routed.json" \
  "${floorplan[@]}" -l "$out/pnr.log" --quiet "$@"
