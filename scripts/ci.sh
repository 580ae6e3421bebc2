#!/bin/bash
# the landing checks, one line each; every step runs, and any failure fails the whole
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/        /'
  fi
}

# a step in the background, judged by collect once it has ended
background() {
  local name=$1
  shift
  rm -f "$out/$name.status"
  ( start=$SECONDS; "$@" > "$out/$name.log" 2>&1; echo "$? $((SECONDS - start))" > "$out/$name.status" ) &
}

collect() {
  local name=$1
  local status=1 seconds=0
  wait
  [ -s "$out/$name.status" ] && read -r status seconds < "$out/$name.status"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s, in the background)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($seconds s, in the background), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/        /'
  fi
}

# a signoff verdict of FAIL or ERROR exits non-zero; PARTIAL and OPEN pass here
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@"
}

# steps one after another in the background, each judged by collect:
# chain NAME COMMAND [NAME COMMAND ...]
chain() {
  for ((i = 1; i <= $#; i += 2)); do
    rm -f "$out/${!i}.status"
  done
  (
    while [ $# -gt 0 ]; do
      local name=$1 command=$2 start=$SECONDS
      shift 2
      bash -c "$command" > "$out/$name.log" 2>&1
      echo "$? $((SECONDS - start))" > "$out/$name.status"
    done
  ) &
}

# The kit's files first, since every make below reads them. The long
# function checks of both levels, the 133 MHz grade and two chains of bench
# checks then run in the background, each in folders of its own, while the
# rest and the layout steps run here.
step model-selftest python3 tests/model/test_model.py
step kit make kit
background function-lane signoff run signoff/rsmp_lane.toml --only lock,design,bench,coverage,mutants --out "$out/function-lane"
background function-top signoff run signoff/rsmp_top.toml --only lock,design,bench,coverage,mutants --out "$out/function-top"
background grade-133 make -k -j4 GRADE=133 CHECKS=build/checks/grade_133_checks SIM_THREADS=1 \
  check-reset-crossings check-requests-meet check-sync-jitter check-lock check-register-writes \
  check-marker-record check-resync-cycle check-slip-latency check-bench-periods check-xcheck check-advance-parity \
  check-num-lags check-grade-133
chain \
  reset-crossings "make -j4 check-reset-crossings SIM_THREADS=1" \
  sync-jitter "make check-sync-jitter" \
  sync-jitter-faults "make check-sync-jitter-faults" \
  requests-meet "make check-requests-meet" \
  requests-meet-faults "make -j4 check-requests-meet-faults SIM_THREADS=1" \
  marker-record "make check-marker-record" \
  marker-record-faults "make check-marker-record-faults" \
  resync-cycle "make check-resync-cycle check-resync-cycle-faults SIM_THREADS=1" \
  advance-parity "make check-advance-parity check-advance-parity-faults SIM_THREADS=1" \
  num-lags "make check-num-lags check-num-lags-faults SIM_THREADS=1"
chain \
  lock-checks "make check-lock SIM_THREADS=1" \
  lock-faults "make check-lock-faults SIM_THREADS=1" \
  register-writes "make check-register-writes SIM_THREADS=1" \
  register-writes-faults "make check-register-writes-faults SIM_THREADS=1" \
  bench-periods-faults "make check-bench-periods-faults SIM_THREADS=1" \
  grade-133-faults "make check-grade-133-faults SIM_THREADS=1" \
  signoff-133-faults "make check-signoff-133-faults"
step floorplan-check-faults make -C tests/cases/floorplan check
step verdict-faults make signoff-verdict-faults
step power-recovery-faults make check-power-recovery-faults
step antenna-faults make check-antenna-strict-faults
step flow-lane make ci-flow
step floorplan-lane make check-floorplan-lane
step spare-cells-lane make check-spare-cells-lane SPARE_LANE_DEF=build/rsmp_lane/results/3_place.def
step equivalence-lane make equivalence-lane
signoff_step early-lane signoff/rsmp_lane.toml --early build/rsmp_lane/results/3_place.def --out "$out/early-lane"
step synth-top make synth-top
step constraints-table make check-constraints-table check-constraints-table-faults
signoff_step early-top signoff/rsmp_top.toml --early build/rsmp_top/results/1_synth.v --out "$out/early-top"
for name in function-lane function-top grade-133 reset-crossings sync-jitter sync-jitter-faults requests-meet \
  requests-meet-faults marker-record marker-record-faults resync-cycle advance-parity num-lags lock-checks lock-faults \
  register-writes register-writes-faults bench-periods-faults grade-133-faults signoff-133-faults; do
  collect "$name"
done

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
