#!/bin/bash
set -euo pipefail

streamed=$1
finished=$2
work=$3
kit_scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
mkdir -p "$work"

step() {
  local name=$1
  shift
  if ! /usr/bin/time -f "$name: %e s, %M kB peak" -o "$work/$name.time" "$@" > "$work/$name.log" 2>&1; then
    tail -20 "$work/$name.log"
    echo "$name failed, log in $work/$name.log"
    exit 1
  fi
  cat "$work/$name.time"
}

# seal ring on the die edge, in the top cell
read -r width height <<< "$($PYTHON_EXE flow/die_outline.py "$streamed")"
step seal_ring klayout -n sg13g2 -zz -r "$kit_scripts/sealring.py" -rd width="$width" -rd height="$height" \
  -rd input="$streamed" -rd output="$work/sealed.gds"

# Activ and GatPoly fill, before the metal fill so that its keep-out holds only the design's cells
step device_fill "$PYTHON_EXE" flow/fill_devices.py "$work/sealed.gds" "$work/device_filled.gds"
cat "$work/device_fill.log"

# the kit's fill of Metal1 to TopMetal2; its own Activ and GatPoly step is left out, because on a die of this
# size it runs for more than 25 minutes and needs about 14 GB
step metal_fill klayout -n sg13g2 -zz -r "$kit_scripts/filler.py" -rd no_activ -rd output_file="$work/metal_filled.gds" \
  "$work/device_filled.gds"

# Metal1 to Metal5 squares in the gaps that the kit's coarse pattern leaves, so that the routed framer column
# reaches the kit's 25 % in each 800 x 800 um window
step gap_fill "$PYTHON_EXE" flow/fill_metal_gaps.py "$work/metal_filled.gds" "$finished"
cat "$work/gap_fill.log"
