#!/bin/bash
# Protocol model checks

set -u

cd "$(dirname "$0")/.." || exit 1

out=${MODEL_OUT:-build/model}
threads=4
limit_seconds=300
failures=0

mkdir -p "$out" || exit 1

for tool in rumur cc; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# Run one variant of a model. The expectation is "pass" or a pattern that
# the reported error must match.
run_variant() {
  local model=$1
  local name=${model}_$2
  local expect=$3
  shift 3
  local source=$out/$name.m
  local setting key value

  echo "== $name ($*)"

  # set the variant's constants
  cp "model/$model.m" "$source" || { failures=$((failures + 1)); return; }
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i -E "s/^(  $key: ).*;/\1$value;/" "$source"
    if ! grep -q "^  $key: $value;$" "$source"; then
      echo "FAIL $name: no constant $key in $model"
      failures=$((failures + 1))
      return
    fi
  done

  # generate and compile the checker
  if ! rumur --threads "$threads" --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur rejected the model (see $out/$name.rumur.log)"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: checker did not compile (see $out/$name.cc.log)"
    failures=$((failures + 1))
    return
  fi

  # run the checker
  local start=$SECONDS
  "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -m1 -oE '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log")
  echo "   $states, $seconds s"

  if [ "$seconds" -gt "$limit_seconds" ]; then
    echo "FAIL $name: ran $seconds s, over the $limit_seconds s limit"
    failures=$((failures + 1))
  fi

  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "   PASS"
    else
      echo "FAIL $name: expected no error"
      grep -E 'failed|violated|not hit|error' "$out/$name.log" | sed 's/^/   /'
      failures=$((failures + 1))
    fi
    return
  fi

  # a counterexample variant must fail with the expected property
  local reported
  reported=$(grep -E '(invariant|liveness property) ".*" (failed|violated)|Assertion failed' "$out/$name.log" | head -1)
  if [ "$status" -ne 0 ] && echo "$reported" | grep -qE "$expect"; then
    echo "   counterexample as expected:$reported"
    grep -E '^Rule ' "$out/$name.log" | sed -E 's/^Rule "([^"]*)"(.*) fired\./     \1\2/'
  elif [ "$status" -eq 0 ]; then
    echo "FAIL $name: passed, but a counterexample was expected ($expect)"
    failures=$((failures + 1))
  else
    echo "FAIL $name: failed otherwise than expected:$reported"
    failures=$((failures + 1))
  fi
}

# message model
run_variant dcoh_messages base pass
run_variant dcoh_messages snoop_after_go_presented 'never two owners|host tracks the agent copy' \
  SNOOP_ORDER=ORDER_PRESENTED CHECK_ORDER=false
run_variant dcoh_messages tag_misses_same_cycle_go 'never two owners|host tracks the agent copy' \
  TAG_SAME_CYCLE=false
run_variant dcoh_messages no_orphans 'response matched to the wrong request' \
  ORPHAN_RULE=false
run_variant dcoh_messages reset_loses_held_snoop 'every snoop the host waits on is in flight' \
  RESET_OPEN_SNOOP=SNOOP_QUEUED_ONLY
run_variant dcoh_messages reset_drops_snoop_line 'every snoop the host waits on is in flight' \
  RESET_OPEN_SNOOP=SNOOP_NO_POISON
run_variant dcoh_messages reset_hit_i_after_line 'host cache data is the latest written|unexpected snoop data' \
  RESET_OPEN_SNOOP=SNOOP_HIT_I_AFTER_LINE
run_variant dcoh_messages reset_loses_write_pull 'every write pull the host waits on is in flight' \
  RESET_OPEN_PULL=PULL_LOST
run_variant dcoh_messages write_pull_takeover 'every write pull the host waits on is in flight' \
  PULL_CQID_REUSE=true
run_variant dcoh_messages reset_flushes_d2h 'the host waits on is in flight' \
  FLUSH_D2H_AT_RESET=true
run_variant dcoh_messages disable_with_lines 'never two owners|host tracks the agent copy' \
  AGENT_DISABLE=DISABLE_WHEN_QUIET

# tracker pipeline model
run_variant dcoh_tracker base pass
run_variant dcoh_tracker no_orphans 'stale (response|data) matched to a live entry' \
  ORPHAN_RULE=false INJECT_ERRORS=false
run_variant dcoh_tracker grant_in_reset_cycle 'a live entry belongs to an outstanding request|allocation of a live entry' \
  GRANT_IN_RESET_CYCLE=true
run_variant dcoh_tracker free_per_lookup_path 'an entry that expects nothing is free' \
  FREE_FROM_MERGED_UPDATE=false INJECT_ERRORS=false
run_variant dcoh_tracker drop_keeps_credit 'credits match messages in flight' \
  DROP_RETURNS_CREDIT=false
run_variant dcoh_tracker write_lines pass \
  WRITE_LINES=true
run_variant dcoh_tracker poison_before_beats_settle 'two lines for one write pull' \
  WRITE_LINES=true INJECT_ERRORS=false DECIDE_AT_SAMPLE=true

if [ "$failures" -ne 0 ]; then
  echo "MODEL CHECKS FAILED: $failures"
  exit 1
fi
echo "MODEL CHECKS PASSED"
