#!/usr/bin/env bash
# Whole-design synthesis: synth.sh FILELIST TOP OUTDIR
set -euo pipefail
filelist=$1; top=$2; out=$3
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/synth.log" -p "
  read_slang --empty-blackboxes -v $(yosys-config --datdir)/ecp5/cells_bb.v -f $filelist --top $top
  hierarchy -top $top
  synth_ecp5 -top $top -nowidelut -run begin:map_gates
  techmap -map scripts/carry_map.v
  synth_ecp5 -top $top -nowidelut -run map_gates: -json $out/${top}_mapped.json
  tee -q -o $out/stat.txt stat
  tee -q -o $out/check.txt check -assert
"
python3 scripts/carry_trim.py "$out/${top}_mapped.json" "$out/$top.json" "$top"
grep -E "^\s+[0-9]+ +(LUT4|TRELLIS_FF|MULT18X18D|DP16KD|TRELLIS_DPR16X4|CCU2C|EHXPLLL|IDDRX71B|ODDRX71B|DELAYF)\b" "$out/stat.txt" || true
