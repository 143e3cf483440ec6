#!/usr/bin/env bash
# Place and route of the whole design: pnr.sh NETLIST OUTDIR SEED [extra nextpnr options]
# FLOORPLAN=none places without the fixed block RAM and multiplier sites of
# scripts/floorplan.py, and PLACER and ROUTER replace the static placer and router1.
# Placement and routing are not timing-driven, and router1 routes: on the
# whole image the timing-driven static placer spends about a tenth more wire,
# and router2 turns back up at about 3,000 overused wires after 17
# iterations, or crawls below 1,000 after 150 with its alternative weights,
# while router1 finishes in about 25 minutes (runs/2026-12-21-full-pnr-11).
# TMDRIV=1 turns timing-driven mode back on.
set -euo pipefail
netlist=$1; out=$2; seed=$3; shift 3
mkdir -p "$out"

floorplan=(--pre-place scripts/floorplan.py)
if [ "${FLOORPLAN:-}" = none ]; then floorplan=(); fi
tmdriv=(--no-tmdriv)
if [ "${TMDRIV:-}" = 1 ]; then tmdriv=(); fi

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --lpf constraints/pins.lpf --lpf constraints/clocks.lpf \
  --json "$netlist" --placer "${PLACER:-static}" --seed "$seed" \
  --router "${ROUTER:-router1}" --threads "${PNR_THREADS:-2}" \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/strip_trigger.config" --write "$out/routed.json" \
  "${floorplan[@]}" "${tmdriv[@]}" -l "$out/pnr.log" --quiet "$@"
