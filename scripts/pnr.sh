#!/usr/bin/env bash
# Place and route of the whole design: pnr.sh NETLIST OUTDIR SEED [extra nextpnr options]
#
# Two nextpnr runs. The first places with the HeAP placer, timing-driven, and
# writes OUTDIR/placed.json; its log is OUTDIR/place.log. The second reads that
# netlist back and routes it timing-driven with router1, with the clock
# constraints of constraints/clocks_routing.lpf; its log is OUTDIR/pnr.log,
# which scripts/timing_check.py judges. nextpnr exits with an error when a
# clock misses its target, so a routed run that ends normally counts as done
# and the timing check decides. Timing-driven HeAP placement keeps the
# lane sides next to their pins and met both word clocks where the static
# placer without timing did not (runs/2026-12-21-full-pnr-13,
# runs/2026-12-22-full-pnr-14). router2 does not converge on the whole image
# (runs/2026-12-21-full-pnr-11).
#
# FLOORPLAN=none places without the fixed block RAM and multiplier sites of
# scripts/floorplan.py, PLACE_TMDRIV=0 places without timing, ROUTE_TMDRIV=0
# routes without timing, and PLACER and ROUTER replace HeAP and router1. Extra
# options go to both runs.
set -euo pipefail
netlist=$1; out=$2; seed=$3; shift 3
mkdir -p "$out"

# outputs of an earlier netlist must not outlive a failed run
rm -f "$out"/{placed.json,placed_route.json,place.log,pnr.log,report.json,routed.json} \
  "$out"/{strip_trigger.config,strip_trigger.bit,placement.png}

floorplan=(--pre-place scripts/floorplan.py)
if [ "${FLOORPLAN:-}" = none ]; then floorplan=(); fi
place_tmdriv=()
if [ "${PLACE_TMDRIV:-1}" = 0 ]; then place_tmdriv=(--no-tmdriv); fi
device=(--85k --package CABGA554 --speed 8)

nextpnr-ecp5 "${device[@]}" --lpf constraints/pins.lpf --lpf constraints/clocks.lpf \
  --json "$netlist" --placer "${PLACER:-heap}" --seed "$seed" --threads "${PNR_THREADS:-2}" \
  "${place_tmdriv[@]}" --no-route --write "$out/placed.json" \
  "${floorplan[@]}" -l "$out/place.log" --quiet "$@"

python3 scripts/pnr_settings.py "$out/placed.json" "$out/placed_route.json" \
  router="${ROUTER:-router1}" timing_driven="${ROUTE_TMDRIV:-1}"

nextpnr-ecp5 "${device[@]}" --lpf constraints/pins.lpf --lpf constraints/clocks_routing.lpf \
  --json "$out/placed_route.json" --no-pack --no-place --threads "${PNR_THREADS:-2}" \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/strip_trigger.config" --write "$out/routed.json" \
  -l "$out/pnr.log" --quiet "$@" \
  || grep -q "Program finished normally" "$out/pnr.log"
rm -f "$out/placed_route.json"
