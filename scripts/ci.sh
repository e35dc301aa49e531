#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
LOG=build/ci
mkdir -p $LOG
passed=0
failed=0
failures=()

# Run one step, keep its log, count it
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > $LOG/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $(( $(date +%s) - start )) s"
    tail -n 25 $LOG/$name.log | sed 's/^/        /'
  fi
}

# ---------------------------------------------------------------- function
# The three levels' bench and mutant runs go side by side, four cores each
CHECKS=${SIGNOFF_CI_CHECKS:-lock,design,bench,mutants,coverage}
for level in scu_bank scu_dist spondee_scu; do
  signoff run signoff/$level.toml --only $CHECKS -j 4 --out $LOG/signoff-function-$level \
    > $LOG/signoff-function-$level.log 2>&1 &
  eval "function_$level=$!"
done
for level in scu_bank scu_dist spondee_scu; do
  eval "pid=\$function_$level"
  step function-$level wait $pid
  grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF)|^ +(fail|error)" $LOG/signoff-function-$level.log | sed 's/^/        /'
done

# Stepping B's bench on stepping B's RTL
step function-spondee_scu_b1 signoff run signoff/spondee_scu_b1.toml --only lock,design,bench -j 4 \
  --out $LOG/signoff-function-spondee_scu_b1
grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF)|^ +(fail|error)" $LOG/function-spondee_scu_b1.log \
  | sed 's/^/        /'

# The split-memory derivative's bench on its own RTL, its wrapper against the
# released one, and the released netlists byte for byte
step function-scu_bank_rf64 signoff run signoff/scu_bank_rf64.toml --only lock,design,bench -j 4 \
  --out $LOG/signoff-function-scu_bank_rf64
grep -E "^(PASS|FAIL|ERROR|OPEN|SIGNOFF)|^ +(fail|error)" $LOG/function-scu_bank_rf64.log \
  | sed 's/^/        /'
step rf64-wrapper make check-rf64-wrapper check-rf64-wrapper-bad check-rf64-shift-clocks check-rf64-shift-clocks-bad
step rf64-netlists make check-rf64-netlists THREADS=$THREADS

# ---------------------------------------------------------------- flow through placement
step place make place-scu_bank place-scu_dist THREADS=$THREADS
step equiv-scu_bank make equiv-layout-scu_bank THREADS=$THREADS
step check-floorplan make check-floorplan THREADS=$THREADS
step check-floorplan-bad make check-floorplan-bad THREADS=$THREADS

# The compact derivative's partitions, placed with its own settings
step compact-place make compact-place THREADS=$THREADS
step compact-check-floorplan make compact-check-floorplan-scu_bank compact-check-floorplan-scu_dist THREADS=$THREADS

# The split-memory derivative's bank, placed with its own settings
step rf64-place make rf64-place-scu_bank THREADS=$THREADS
step rf64-check-floorplan make rf64-check-floorplan-scu_bank THREADS=$THREADS

# ---------------------------------------------------------------- constraints before routing
step early-scu_bank signoff run signoff/scu_bank.toml --early build/scu_bank/4_place.def --out $LOG/early-scu_bank
step early-scu_dist signoff run signoff/scu_dist.toml --early build/scu_dist/4_place.def --out $LOG/early-scu_dist
step early-scu_bank_rf64 signoff run signoff/scu_bank_rf64.toml --early build/rf64/scu_bank/4_place.def \
  --out $LOG/early-scu_bank_rf64
step synth-spondee_scu make synth-spondee_scu THREADS=$THREADS
step early-spondee_scu signoff run signoff/spondee_scu.toml --early build/spondee_scu/synth/synth.v --out $LOG/early-spondee_scu

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ] || { echo "failed: ${failures[*]}"; exit 1; }
