#!/usr/bin/env bash
# ==============================================================================
# model.sh
# Murphi model check of the ring protocol
# ==============================================================================
#
# Usage: scripts/model.sh [-d DAMAGE] WORKDIR [MODEL...]
#
# MODEL names a file model/murphi/MODEL.m, and both models run without one.
# Each is read after model/murphi/ring_check.m, which holds the sizes and the
# output check. DAMAGE is a sed script applied to the joined sources, and it
# must change at least one of them. Exit status 0 is a pass, 1 a failed check and 2 a run
# that could not be made or read.

set -uo pipefail

damage=""
while getopts "d:" option; do
  case "$option" in
    d) damage=$OPTARG ;;
    *) echo "usage: $0 [-d DAMAGE] WORKDIR [MODEL...]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

if [[ $# -lt 1 ]]; then
  echo "usage: $0 [-d DAMAGE] WORKDIR [MODEL...]" >&2
  exit 2
fi

die() {
  echo "model: $*" >&2
  exit 2
}

for tool in rumur cc timeout sed awk; do
  command -v "$tool" > /dev/null || die "missing tool $tool"
done

root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
shift
models=("$@")
if [[ ${#models[@]} -eq 0 ]]; then
  models=(ring_messages ring_pipeline)
fi
if [[ -n "$damage" ]]; then
  [[ -f "$damage" ]] || die "no damage file $damage"
  damage=$(realpath "$damage")
fi

# A run past this many seconds is cut off and counts as not made
limit=300
threads=2

rm -rf "$work"
mkdir -p "$work"
cd "$work" || die "cannot enter $work"
echo "model: $(rumur --version)"

# ------------------------------------------------------------------------------
# Model sources
# ------------------------------------------------------------------------------

changed=0
for model in "${models[@]}"; do
  source="$root/model/murphi/$model.m"
  [[ -f "$source" ]] || die "no model $source"
  cat "$root/model/murphi/ring_check.m" "$source" > "$model.m" || die "cannot read $source"
  if [[ -n "$damage" ]]; then
    sed -f "$damage" "$model.m" > "$model.damaged" || die "damage script failed on $model.m"
    if ! cmp -s "$model.m" "$model.damaged"; then
      echo "damage: $model.m changed"
      diff "$model.m" "$model.damaged" | sed 's/^/damage: /'
      changed=$((changed + 1))
    fi
    mv "$model.damaged" "$model.m"
  fi
done
if [[ -n "$damage" && $changed -eq 0 ]]; then
  die "damage script changed no model"
fi

# ------------------------------------------------------------------------------
# Generate, compile and run
# ------------------------------------------------------------------------------

# The verifier prints "No error found." or "N error(s) found." after its
# Status heading, then one line of states, rules and seconds. Any other
# ending fails the run as not made.
failed=0
for model in "${models[@]}"; do
  rumur --threads $threads --output "$model.c" "$model.m" > "$model.rumur.log" 2>&1 \
    || die "$model: rumur failed ($model.rumur.log)"
  cc -std=c11 -O2 -mcx16 -pthread -o "$model" "$model.c" -lpthread > "$model.cc.log" 2>&1 \
    || die "$model: compile failed ($model.cc.log)"

  start=$(date +%s.%N)
  timeout $limit "./$model" > "$model.log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  [[ $status -ne 124 ]] || die "$model: no result within $limit s ($model.log)"

  result=$(awk '
    /^Status:/ { status = 1; next }
    status && /No error found\./ { verdict = "pass"; next }
    status && /[0-9]+ error\(s\) found\./ { verdict = "fail"; next }
    /^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$/ { states = $1; rules = $3 }
    /error trace for the error:/ { trace = 1; next }
    trace && NF > 0 && message == "" { sub(/^[[:space:]]+/, ""); message = $0 }
    END {
      if (verdict == "" || states == "") exit 2
      printf "%s %s %s %s\n", verdict, states, rules, message
    }' "$model.log")
  [[ $? -eq 0 ]] || die "$model: no readable result in $model.log (verifier status $status)"

  read -r verdict states rules message <<< "$result"
  case "$verdict:$status" in
    pass:0)
      echo "model $model: no error, $states states, $rules rules fired, $seconds s"
      ;;
    fail:1)
      echo "model $model: FAILED, $message ($states states, $seconds s, trace in $model.log)"
      failed=$((failed + 1))
      ;;
    *)
      die "$model: verdict $verdict with verifier status $status ($model.log)"
      ;;
  esac
done

if [[ $failed -gt 0 ]]; then
  echo "model: $failed of ${#models[@]} models failed"
  exit 1
fi
echo "model: every model passed"
