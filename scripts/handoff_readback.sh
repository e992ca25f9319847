#!/usr/bin/env bash
# ==============================================================================
# handoff_readback.sh
# Read-back of the hand-off views in a chip wrapper
# ==============================================================================
#
# Usage: scripts/handoff_readback.sh [-d DAMAGE] VIEWS WORKDIR
#
# VIEWS is the folder that make handoff writes. DAMAGE is a sed script
# applied to copies of the Liberty views (tests/cases/handoff_liberty_*.sed)
# or of the abstract (tests/cases/handoff_lef_*.sed), and it must change
# at least one of them. Exit status 0 is a pass, 1 a view that disagrees
# with the block and 2 a run that could not be made or read.

set -uo pipefail

damage=""
if [[ ${1:-} == -d && $# -ge 2 ]]; then
  damage=$2
  shift 2
fi
if [[ $# -ne 2 ]]; then
  echo "usage: $0 [-d DAMAGE] VIEWS WORKDIR" >&2
  exit 2
fi

die() {
  echo "handoff read-back: $*" >&2
  exit 2
}

for tool in openroad sta sed awk; do
  command -v "$tool" > /dev/null || die "missing tool $tool"
done

root=$(cd "$(dirname "$0")/.." && pwd)
views=$(realpath "$1")
work=$2
design=balloch_mls
corners="SS TT FF"
modes="func shift capture mbist"
kit=$(realpath "${KIT_LIBS:-build/kit}")
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}

# The chip's SDC drives each pin of the model with the port driver of the
# budgets, which then sees the pin's lumped capacitance instead of the
# block's extracted net. On run r26's database that made the clock-to-output
# times of aclk up to 6.4 ps later on the wrapper than in the block at SS.
export READBACK_MARGIN_PS=8

# ------------------------------------------------------------------------------
# Views under test
# ------------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work/views"
for corner in $corners; do
  [[ -s "$views/lib/$design.$corner.lib" ]] || die "no Liberty view $views/lib/$design.$corner.lib"
  cp "$views/lib/$design.$corner.lib" "$work/views/"
done
[[ -s "$views/lef/$design.lef" ]] || die "no abstract $views/lef/$design.lef"
cp "$views/lef/$design.lef" "$work/views/"

if [[ -n "$damage" ]]; then
  [[ -f "$damage" ]] || die "no damage file $damage"
  case $(basename "$damage") in
    handoff_liberty_*) targets=$(ls "$work"/views/*.lib) ;;
    handoff_lef_*)     targets="$work/views/$design.lef" ;;
    *)                 die "damage file $damage names no view" ;;
  esac
  changed=0
  for target in $targets; do
    cp "$target" "$target.intact"
    sed -i -f "$damage" "$target" || die "sed failed on $target"
    cmp -s "$target" "$target.intact" || changed=1
    rm -f "$target.intact"
  done
  [[ $changed -eq 1 ]] || die "$damage changed no view"
fi

# Worst status of the checks: 2 above 1 above 0.
worst=0
record() {
  local status=$1
  (( status > 2 )) && status=2
  (( status > worst )) && worst=$status
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

READBACK_LEF="$work/views/$design.lef" READBACK_PINS="$views/lef/$design.pins.tsv" \
READBACK_WRAPPER="$root/tests/handoff/balloch_chip.v" \
  openroad -no_init -no_splash -exit -threads 1 "$root/scripts/handoff_lef_check.tcl" \
  > "$work/lef.log" 2>&1
status=$?
record $status
echo "abstract: $(tail -1 "$work/lef.log") (status $status)"

# ------------------------------------------------------------------------------
# Liberty and SDC
# ------------------------------------------------------------------------------

for corner in $corners; do
  driver=$(ls "$kit"/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib 2> /dev/null | head -1)
  [[ -n "$driver" ]] || die "no port driver library for $corner in $kit"
  for mode in $modes; do
    READBACK_LIB="$work/views/$design.$corner.lib" READBACK_DRIVER_LIB="$driver" \
    READBACK_SDC="$views/sdc/$design.$mode.$corner.sdc" \
    READBACK_BLOCK="$views/readback/block.$mode.$corner.tsv" \
    READBACK_WRAPPER="$root/tests/handoff/balloch_chip.v" \
    READBACK_TABLE="$work/$mode.$corner.tsv" READBACK_MODE=$mode \
      sta -no_splash -exit "$root/scripts/handoff_timing.tcl" > "$work/$mode.$corner.log" 2>&1
    status=$?
    record $status
    echo "$mode $corner: $(grep -m1 '^compared' "$work/$mode.$corner.log") $(tail -1 "$work/$mode.$corner.log") (status $status)"
  done
done

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Largest difference (wrapper minus block, ps) of each check at each
# corner in functional mode, and the most optimistic and most pessimistic
# in the other three modes, each with its share of the allowance.
for corner in $corners; do
  for file in "$work"/*."$corner".tsv; do
    mode=$(basename "$file" ".$corner.tsv")
    awk -F'\t' -v corner="$corner" -v mode="$mode" '$1 != "port" { print corner, (mode == "func" ? "func" : "other"), $2, $5, $6 }' "$file"
  done
done | awk '
  {
    key = $1 " " $2 " " $3
    size = $4 < 0 ? -$4 : $4
    if ($2 == "func" && (!(key in big) || size > big[key])) { big[key] = size; text[key] = sprintf("%9.3f ps %5.2f", $4, $4 / $5) }
    if ($2 == "other" && (!((key, "+") in text) || $4 > high[key])) { high[key] = $4; text[key, "+"] = sprintf("%9.3f ps %5.2f", $4, $4 / $5) }
    if ($2 == "other" && (!((key, "-") in text) || $4 < low[key])) { low[key] = $4; text[key, "-"] = sprintf("%9.3f ps %5.2f", $4, $4 / $5) }
  }
  END {
    for (key in big) printf "%-24s %s\n", key, text[key]
    for (key in high) printf "%-24s most optimistic %s, most pessimistic %s\n", key, text[key, "+"], text[key, "-"]
  }' | sort | tee "$work/summary.txt"

case $worst in
  0) echo "handoff read-back: PASS" ;;
  1) echo "handoff read-back: FAIL" ;;
  *) echo "handoff read-back: could not run every check" ;;
esac
exit $worst
