#!/bin/bash
# Tracker protocol and pipeline models (Rumur); "run.sh variants" also checks that each rule is needed
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
threads=3
mkdir -p "$build"

# check NAME SOURCE EXPECT [SED-EXPRESSION...]
# EXPECT is "pass" or a pattern (grep -E) that the failing run must print. Every
# sed expression must change the source, or the variant would be the model.
check() {
  local name=$1 source=$2 expect=$3
  shift 3
  cp "$root/model/$source" "$build/$name.m"
  for edit in "$@"; do
    sed -i "$edit" "$build/$name.m"
  done
  if [ $# -gt 0 ] && cmp -s "$root/model/$source" "$build/$name.m"; then
    echo "FAIL $name: edit did not apply"
    return 1
  fi

  rumur --quiet --threads $threads "$build/$name.m" --output "$build/$name.c"
  gcc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  local start=$SECONDS status=0
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -oE '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//' || true)

  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
      echo "PASS $name: $states, $seconds s"
      return 0
    fi
  elif [ $status -ne 0 ] && [ $status -ne 124 ] && grep -qE "$expect" "$build/$name.log"; then
    echo "PASS $name: fails as expected ($expect), $states, $seconds s"
    return 0
  fi
  echo "FAIL $name: exit $status after $seconds s, see $build/$name.log"
  return 1
}

failures=0

# models as written; the protocol model also runs without reset, since a
# reset can always empty the block and would make the liveness check vacuous
check tracker_protocol tracker_protocol.m pass || failures=$((failures + 1))
check tracker_protocol_no_reset tracker_protocol.m pass \
  's/^  RESET_ENABLED: true;/  RESET_ENABLED: false;/' || failures=$((failures + 1))
check tracker_pipeline tracker_pipeline.m pass || failures=$((failures + 1))

if [ "${1:-}" = variants ]; then
  no_reset='s/^  RESET_ENABLED: true;/  RESET_ENABLED: false;/'

  # each rule of the plan's fixes, cleared alone
  check protocol_no_entry_drain tracker_protocol.m "count below zero|count equals the invokes naming the entry" \
    "$no_reset" 's/^  NO_ENTRY_DRAINS_ON_SLOT: true;/  NO_ENTRY_DRAINS_ON_SLOT: false;/' || failures=$((failures + 1))
  check pipeline_state_at_use tracker_pipeline.m "allocation of an entry in use" \
    's/^  CHECK_STATE_AT_USE: true;/  CHECK_STATE_AT_USE: false;/' || failures=$((failures + 1))
  check pipeline_hits_at_use tracker_pipeline.m "allocation of an entry hit in the same cycle" \
    's/^  CHECK_HITS_AT_USE: true;/  CHECK_HITS_AT_USE: false;/' || failures=$((failures + 1))
  # candidates assigned by position only livelock with the plan's chooser,
  # which leaves out the current candidates
  check pipeline_fixed_candidate tracker_pipeline.m 'liveness property "every invoke launches" violated' \
    's/^  ANY_SURVIVING_CANDIDATE: true;/  ANY_SURVIVING_CANDIDATE: false;/' \
    's/^  KEEP_UNUSED_CANDIDATES: true;/  KEEP_UNUSED_CANDIDATES: false;/' || failures=$((failures + 1))
  check pipeline_lane1_alone tracker_pipeline.m "launch out of wave order" \
    's/^  LANE1_WAITS_WITH_LANE0: true;/  LANE1_WAITS_WITH_LANE0: false;/' || failures=$((failures + 1))
  check pipeline_room_before_write tracker_pipeline.m "park path held below one invoke a cycle" \
    's/^  ROOM_AFTER_WRITE: true;/  ROOM_AFTER_WRITE: false;/' || failures=$((failures + 1))
  check pipeline_no_entry_drain tracker_pipeline.m "count below zero|count equals the invokes naming the entry" \
    's/^  NO_ENTRY_DRAINS_ON_SLOT: true;/  NO_ENTRY_DRAINS_ON_SLOT: false;/' || failures=$((failures + 1))
  check pipeline_flush_waits tracker_pipeline.m "flush held off by lookups" \
    's/^  FLUSH_HOLDS_LOOKUP: true;/  FLUSH_HOLDS_LOOKUP: false;/' || failures=$((failures + 1))

  # faults that the properties must catch
  check protocol_flush_keeps_match tracker_protocol.m "launch with fields from before a flush" \
    "$no_reset" 's/^    entries\[e\].matchable := false;$/    entries[e].matchable := entries[e].matchable;/' || failures=$((failures + 1))
  check protocol_miss_ignores_hit tracker_protocol.m 'invariant "one matchable entry per record" failed' \
    "$no_reset" '/^  rule "lookup miss"/,/==>/s/^    & !(exists f: entry_t do .* end)$/    \& true/' || failures=$((failures + 1))
  check protocol_flush_frees_pending tracker_protocol.m 'invariant "one read for each pending entry" failed' \
    "$no_reset" 's/^    if entries\[e\].state = HELD & entries\[e\].count = 0 then$/    if entries[e].state = PENDING | (entries[e].state = HELD \& entries[e].count = 0) then/' || failures=$((failures + 1))
  check protocol_drops_flushed_return tracker_protocol.m 'liveness property "every invoke launches" violated' \
    "$no_reset" 's/^    returns\[e\].valid ==>$/    returns[e].valid \& entries[e].matchable ==>/' || failures=$((failures + 1))
  check pipeline_parks_only_for_wave tracker_pipeline.m "launch from an entry that is not held" \
    's/^        pending\[0\] := entries\[hit_entry\[0\]\].state = PENDING;$/        pending[0] := false;/' || failures=$((failures + 1))
  check pipeline_coalesce_any_key tracker_pipeline.m "launch with another record's fields" \
    's/^        elsif goes\[0\] & allocate\[0\] & lookup\[0\].key = lookup\[1\].key then$/        elsif goes[0] \& allocate[0] then/' || failures=$((failures + 1))
  check pipeline_lost_park_count tracker_pipeline.m 'invariant "parked count equals the parked invokes of the wave" failed' \
    's/^        parked\[inv.wave\] := parked\[inv.wave\] + 1;$/        parked[inv.wave] := parked[inv.wave] + (k = 0 ? 1 : 0);/' || failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "MODEL FAIL: $failures run(s) failed"
  exit 1
fi
echo "MODEL PASS"
