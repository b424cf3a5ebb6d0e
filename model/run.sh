#!/usr/bin/env bash
# ============================================================================
# run.sh    Model-check the Breccia-IBR protocol models with Rumur
# ============================================================================
#
# Usage: model/run.sh [model.m ...]   (default: both models in model/)
# Exits non-zero unless every model finishes with no error inside its limit.

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=$ROOT/build/model
THREADS=4
LIMIT=${MODEL_TIME_LIMIT:-300}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

if ! command -v rumur >/dev/null 2>&1; then
  echo "run.sh: rumur not found, installing the Debian package"
  if ! { apt-get update -qq && apt-get install -y -qq rumur; } >/dev/null 2>&1; then
    echo "run.sh: FAIL: rumur cannot be installed" >&2
    exit 2
  fi
fi
command -v rumur >/dev/null 2>&1 || { echo "run.sh: FAIL: no rumur" >&2; exit 2; }
command -v gcc   >/dev/null 2>&1 || { echo "run.sh: FAIL: no gcc" >&2; exit 2; }

if [ $# -eq 0 ]; then
  set -- "$ROOT/model/ibr_messages.m" "$ROOT/model/ibr_lookup.m"
fi

mkdir -p "$OUT" || { echo "run.sh: FAIL: cannot create $OUT" >&2; exit 2; }

# ----------------------------------------------------------------------------
# One model
# ----------------------------------------------------------------------------

check() {
  local model=$1
  local name log
  name=$(basename "$model" .m)
  log=$OUT/$name.log

  if [ ! -f "$model" ]; then
    echo "$name: FAIL: no such model $model"
    return 1
  fi

  if ! rumur --quiet --threads $THREADS --deadlock-detection stuck \
         --output "$OUT/$name.c" "$model" > "$OUT/$name.rumur.log" 2>&1; then
    cat "$OUT/$name.rumur.log"
    echo "$name: FAIL: rumur could not translate the model"
    return 1
  fi

  if ! gcc -O2 -mcx16 -std=gnu11 -o "$OUT/$name" "$OUT/$name.c" -lpthread \
         > "$OUT/$name.gcc.log" 2>&1; then
    cat "$OUT/$name.gcc.log"
    echo "$name: FAIL: the verifier did not compile"
    return 1
  fi

  local start end status
  start=$(date +%s)
  timeout $LIMIT "$OUT/$name" > "$log" 2>&1
  status=$?
  end=$(date +%s)

  # Print the trace of a failing run, without the progress lines.
  if [ $status -eq 124 ]; then
    echo "$name: FAIL: no result within $LIMIT s"
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q 'No error found\.' "$log"; then
    grep -v 'states explored in' "$log" | grep -v ':Undefined$' | tail -60
    grep -A2 'error trace for the error' "$log" | tail -1
    echo "$name: FAIL: verifier exit status $status"
    return 1
  fi

  local summary
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$log" | tail -1)
  summary=${summary#"${summary%%[![:space:]]*}"}
  if [ -z "$summary" ]; then
    echo "$name: FAIL: no completion line in $log"
    return 1
  fi

  echo "$name: PASS: $summary (wall $((end - start)) s)"
  return 0
}

# ----------------------------------------------------------------------------
# All models
# ----------------------------------------------------------------------------

passed=0
failed=0
for model in "$@"; do
  if check "$model"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
