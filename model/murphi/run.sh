#!/bin/bash
# Check the protocol models with rumur, then check that each rule, when taken out, gives its counterexample
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/model}
mkdir -p "$out"
threads=${MODEL_THREADS:-4}
limit=300
failures=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the error the run must stop on
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  if [ -n "${MODEL_ONLY:-}" ] && [[ ! $name =~ $MODEL_ONLY ]]; then
    return
  fi
  local source=$out/$name.m
  cp "$here/$model" "$source"
  for setting in "$@"; do
    local key=${setting%%=*}
    local value=${setting#*=}
    if ! grep -q "^  $key: " "$source"; then
      echo "FAIL $name: no constant $key in $model"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $key: [a-z0-9]*;/  $key: $value;/" "$source"
  done

  if ! rumur --deadlock-detection off --threads "$threads" --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | head -1)
  local message
  message=$(grep -A2 'error trace for the error' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
  if [ -z "$message" ]; then
    message=$(grep -m1 'liveness property .* violated' "$out/$name.log" | sed 's/^[[:space:]]*//')
  fi

  if [ $status -eq 124 ]; then
    echo "FAIL $name: over $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      echo "PASS $name: $states in $took s"
    else
      echo "FAIL $name: ${message:-exit status $status} (see $out/$name.log)"
      failures=$((failures + 1))
    fi
  elif [ $status -ne 0 ] && [[ "$message" == *"$expect"* ]]; then
    echo "PASS $name: stops on \"$expect\" after $states"
  else
    echo "FAIL $name: expected \"$expect\", got ${message:-no error} (status $status)"
    failures=$((failures + 1))
  fi
}

# message level, design as specified
check messages bridge_messages.m pass

# message level, one rule taken out at a time
check messages_copy_at_set bridge_messages.m "mix of two decoder settings" COPY_WHEN_IDLE=false
check messages_request_abandoned bridge_messages.m "mix of two decoder settings" HOLD_REQUEST_UNTIL_ACK=false
check messages_no_settle bridge_messages.m "COMMITTED means the setting is loaded" FABRIC_SETTLE=false
check messages_drain_kept bridge_messages.m "loaded a decoder after the request fell" ABANDON_DRAIN=false
check messages_short_reset bridge_messages.m "mix of two decoder settings" RESET_SEEN_BY_CORE=false
check messages_early_credits bridge_messages.m "decode miss after a core reset" CREDITS_AFTER_LOAD=false

# pipeline, design as specified, line C in bank 0 (bank conflicts) and in bank 1 (parallel banks),
# six requests with response room always high, then four requests with parking
check pipeline_one_bank tracker_pipeline.m pass C_BANK=0 RESPONSE_ROOM=0 REQUESTS=6
check pipeline_two_banks tracker_pipeline.m pass C_BANK=1 RESPONSE_ROOM=0 REQUESTS=6
check pipeline_parking_one_bank tracker_pipeline.m pass C_BANK=0
check pipeline_parking_two_banks tracker_pipeline.m pass C_BANK=1
check pipeline_withheld_one_bank tracker_pipeline.m pass C_BANK=0 RESPONSE_ROOM=2
check pipeline_withheld_two_banks tracker_pipeline.m pass C_BANK=1 RESPONSE_ROOM=2

# pipeline, one rule taken out at a time
six="RESPONSE_ROOM=0 REQUESTS=6"
check pipeline_replay_alone tracker_pipeline.m "port order" REPLAY_WITH_T0=false $six
check pipeline_wakeup_no_slot tracker_pipeline.m "more than two issue queue pushes" WAKE_TAKES_PORT_SLOT=false C_BANK=1 $six
check pipeline_pair_no_block tracker_pipeline.m "two payload writes in one cycle" PAIR_BLOCKS_BANK=false C_BANK=0 $six
check pipeline_free_at_completion tracker_pipeline.m "payload row overwritten" FREE_AT_PAYLOAD_READ=false $six
check pipeline_no_bypass tracker_pipeline.m "one owner per line" T1_BYPASS=false $six
check pipeline_no_reservation tracker_pipeline.m "overtaken too often" SET_RESERVATION=false $six
check pipeline_no_parking tracker_pipeline.m "tracker drains" PARKING=false RESPONSE_ROOM=2
check pipeline_park_with_room tracker_pipeline.m "parked and granted in one cycle" PARK_ONLY_WITHOUT_ROOM=false RESPONSE_ROOM=2
check pipeline_parked_compared tracker_pipeline.m "waiter is woken" PARK_OUT_OF_COMPARE=false
check pipeline_park_no_wake tracker_pipeline.m "waiter is woken" WAKE_AT_PARK=false
check pipeline_park_no_block tracker_pipeline.m "two payload writes in one cycle" PARK_BLOCKS_BANK=false
check pipeline_park_write_no_block tracker_pipeline.m "waiter is woken" PARK_WRITE_BLOCKS_BANK=false

if [ $failures -ne 0 ]; then
  echo "$failures model check(s) failed"
  exit 1
fi
echo "all model checks passed"
