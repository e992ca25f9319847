#!/bin/bash
# ==============================================================================
# ci.sh
# Landing and sign-off suites, one line of result each
# ==============================================================================
set -u
cd "$(dirname "$0")/.."
suite=${1:-ci}
mkdir -p "build/$suite"

passed=0
failed=0
failures=""

# Once the flow has failed, every later step of the sign-off suite needs its
# final database, and make would start the flow again for each of them. They
# are then counted as failed without running.
flow_failed=0

pass_step() {
  passed=$((passed + 1))
  echo "pass: $1"
}

fail_step() {
  failed=$((failed + 1))
  failures="$failures $1"
  echo "FAIL: $1 ($2)"
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if [ "$flow_failed" -eq 1 ]; then
    fail_step "$name" "not run: the flow failed"
    return
  fi
  if "$@" > "build/$suite/$name.log" 2>&1; then
    pass_step "$name"
  else
    fail_step "$name" "build/$suite/$name.log"
  fi
  tail -n 25 "build/$suite/$name.log"
}

# A step in the background, collected later by its name. The own checks
# that read only the final build run beside sign-off instead of after it.
background_pid=""
start_step() {
  local name=$1
  shift
  echo "=== $name: $* (in the background)"
  background_pid=""
  if [ "$flow_failed" -eq 0 ]; then
    "$@" > "build/$suite/$name.log" 2>&1 &
    background_pid=$!
  fi
}

finish_step() {
  local name=$1
  echo "=== $name: collected"
  if [ -z "$background_pid" ]; then
    fail_step "$name" "not run: the flow failed"
    return
  fi
  if wait "$background_pid"; then
    pass_step "$name"
  else
    fail_step "$name" "build/$suite/$name.log"
  fi
  tail -n 25 "build/$suite/$name.log"
}

# The command exits 0 on an open verdict too, and only a pass signs off.
full_signoff() {
  rm -rf build/signoff/full
  signoff run signoff/balloch_mls.toml -j 12 --record --out build/signoff/full || return 1
  grep -q '^SIGNOFF PASS' "build/$suite/signoff.log"
}

case "$suite" in
  ci)
    step bench           make bench
    step flow            make ci-flow
    step early           make early
    step floorplan       make check-floorplan
    step floorplan_case  make check-floorplan-case
    ;;
  signoff)
    step flow            make final
    case " $failures " in *" flow "*) flow_failed=1 ;; esac
    start_step signoff   full_signoff
    step scan_shift      make scan-shift
    step scan_shift_case make scan-shift-case
    step check_final     make check-final
    step four_state      make four-state
    step four_state_case make four-state-case
    finish_step signoff
    # The clock report reads sign-off's extraction.
    step clocks          make clocks
    ;;
  *)
    echo "unknown suite $suite"
    exit 2
    ;;
esac

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
