#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh   Proofs on the surviving mutants
# ----------------------------------------------------------------------------
# Usage: tests/mutants/run.sh [quick|all]. The buffer, decoder and unpacker
# proofs take longer than half an hour each and run only with "all".

set -u -o pipefail
cd "$(dirname "$0")"

BUILD=../../build/mutants
SET=${1:-quick}
passed=0
failed=0

mkdir -p "$BUILD"
python3 apply.py ../../rtl "$BUILD/src" || exit 1

# A proof passes, a strict task fails on its changed output. Task "-" is a
# file without tasks.
check() {
  local file=$1 task=$2 expected=$3
  local log="$BUILD/${file}_${task}.log"
  local name=()
  [ "$task" != - ] && name=("$task")
  sby -f "$file.sby" "${name[@]}" -d "$BUILD/${file}_${task}" > "$log" 2>&1
  local status
  status=$(grep -o 'DONE ([A-Z]*' "$log" | tail -n 1 | cut -d'(' -f2)
  if [ "$status" = "$expected" ]; then
    passed=$((passed + 1))
    echo "ok    $file $task: $status"
  else
    failed=$((failed + 1))
    echo "FAIL  $file $task: ${status:-no result}, expected $expected (see $log)"
  fi
}

check mutant04_deskew prove PASS
check mutant04_deskew strict FAIL
for k in 0 1 2 3 4 5 6 7; do
  check mutant30_lane "symbol$k" PASS
done
check mutant30_lane strict FAIL
check related_deskew prove PASS
check related_deskew strict FAIL

if [ "$SET" = all ]; then
  check related_buffer - PASS
  check mutant24_decoder - PASS
  check unpacker_inputs cut4 PASS
  check unpacker_inputs cut30 PASS
  check unpacker_inputs mutant4 PASS
  check unpacker_inputs mutant30 PASS
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
