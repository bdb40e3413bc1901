#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# OPTIONS
# --source=DIR takes the RTL and the bench from a patched copy (build/eco_rtl/ab for the ECO revision). Each option
# adds to the name of the output folder, so that the runs of one sequence keep their own logs.
out=build/fourstate
source=.
defines=()
# The default is the lane count of the laid-out build (flow/config.mk), so that the check covers the logic that
# exists only at that count; --lanes=N runs another.
lanes=$(sed -n 's/^LANES ?= *\([0-9][0-9]*\) *$/\1/p' flow/config.mk)
if [ -z "$lanes" ]; then
  echo "fourstate: no 'LANES ?= N' line in flow/config.mk" >&2
  exit 1
fi
for option in "$@"; do
  case "$option" in
    --source=*)
      source=${option#--source=}
      out=$out-$(basename "$source")
      ;;
    --lanes=*)
      lanes=${option#--lanes=}
      out=$out-lanes$lanes
      ;;
    --skip-reset)
      # Deliberately broken case: the resets are never asserted, so the check must fail.
      defines+=(-DFOURSTATE_SKIP_RESET)
      out=$out-skip-reset
      ;;
    *)
      echo "fourstate: unknown option $option" >&2
      exit 2
      ;;
  esac
done

# TOOLS AND KIT
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "fourstate: $tool not found" >&2
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "fourstate: PDK_ROOT is not set" >&2
  exit 1
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$source/rtl/tre.sv" \
  "$source/rtl/tre_pkg.sv" "$source/tests/fourstate/tre_fourstate_tb.sv"; do
  if [ ! -f "$file" ]; then
    echo "fourstate: $file is missing" >&2
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
# Icarus rejects the timing paths of many cells in the kit's model file, so only the cells that the RTL names are
# taken from it.
cell_models=$out/kit_cells.v
echo '`timescale 1ns/10ps' > "$cell_models"
for cell in $(grep -ohw 'sg13g2_[a-z0-9_]*' "$source"/rtl/*.sv | sort -u); do
  awk -v name="$cell" '$1 == "module" && $2 == name { keep = 1 } keep { print } keep && /^endmodule/ { exit }' \
    "$cells/sg13g2_stdcell.v" > "$out/cell.v"
  if [ ! -s "$out/cell.v" ]; then
    echo "fourstate: no model of $cell in the kit" >&2
    exit 1
  fi
  cat "$out/cell.v" >> "$cell_models"
done
rm -f "$out/cell.v"

# BUILD
sources=("$source/rtl/tre_pkg.sv")
for file in "$source"/rtl/*.sv; do
  if [ "$file" != "$source/rtl/tre_pkg.sv" ]; then
    sources+=("$file")
  fi
done
iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -Ptre_fourstate_tb.LANES="$lanes" -s tre_fourstate_tb -o "$out/fourstate.vvp" \
  "$source/tests/fourstate/tre_fourstate_tb.sv" "${sources[@]}" "$cell_models" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" > "$out/build.log" 2>&1 || {
  cat "$out/build.log" >&2
  echo "fourstate: the simulation could not be built" >&2
  exit 1
}

# RUN
status=0
timeout 900 vvp -n "$out/fourstate.vvp" > "$out/fourstate.log" 2>&1 || status=$?
cat "$out/fourstate.log"
if [ "$status" -ne 0 ]; then
  echo "fourstate: the simulation stopped with status $status" >&2
  exit 1
fi
if ! grep -v '\$finish called' "$out/fourstate.log" | tail -n 1 | grep -qx 'FOURSTATE PASS'; then
  echo "fourstate: unknown outputs or no verdict" >&2
  exit 1
fi
