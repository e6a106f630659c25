#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$(cd "$here/../.." && pwd)/build/murphi}
mode=${1:-all}
case $mode in
  all | checked) ;;
  *) echo "usage: run.sh [all|checked]"; exit 2 ;;
esac
mkdir -p "$out"

# TOOLS

if ! command -v rumur > /dev/null; then
  apt-get update && apt-get install -y rumur || exit 1
fi

# ONE RUN

# verify NAME MODEL DEADLOCK EXPECT [SWITCH]
# EXPECT is "pass", or a pattern that the first error must match. SWITCH is a
# design rule constant of the model that is set false for this run.
failures=0
verify() {
  local name=$1 model=$2 deadlock=$3 expect=$4 switch=${5:-}
  local source=$out/$name.m log=$out/$name.log
  local rc states error verdict

  cp "$here/$model" "$source"
  if [ -n "$switch" ]; then
    sed -i "s/^  $switch: true;/  $switch: false;/" "$source"
    if ! grep -q "^  $switch: false;" "$source"; then
      echo "$name: no switch $switch in $model"
      failures=$((failures + 1))
      return
    fi
  fi

  if ! rumur --threads 4 --deadlock-detection "$deadlock" --output "$out/$name.c" "$source" \
       > "$out/$name.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "$name: build failed, see $out/$name.rumur.log and $out/$name.cc.log"
    failures=$((failures + 1))
    return
  fi

  timeout 300 "$out/$name" > "$log" 2>&1
  rc=$?
  states=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in" "$log" | tail -1 | sed 's/^[[:space:]]*//')
  error=$(grep -m1 -E "Assertion failed|invariant .* failed|^[[:space:]]+deadlock|liveness property .* violated|cover .* not hit" "$log" \
          | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //; s/:$//')

  if [ $rc -eq 124 ]; then
    verdict="FAIL (did not finish in 300 s)"
  elif [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q "No error found" "$log"; then
      verdict="pass"
    else
      verdict="FAIL (${error:-exit $rc})"
    fi
  elif [ -n "$error" ] && echo "$error" | grep -qE "$expect"; then
    verdict="found as expected: $error"
  else
    verdict="FAIL (expected /$expect/, got ${error:-no error})"
  fi

  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  printf '%-34s %-48s %s\n' "$name" "${states:-no summary}" "$verdict"
}

# CHECKED MODELS

verify messages ntb_messages.m stuck pass
verify pipeline ntb_pipeline.m off pass

# SEEDED FAULTS

# Each run sets one rule of the checked model back to the rule it replaced,
# so that every check is seen to fail.
if [ "$mode" = all ]; then
  verify messages_flush_class ntb_messages.m stuck "deadlock" FLUSH_CLASS
  verify messages_engine_answers_flush ntb_messages.m stuck "deadlock" ENGINE_ANSWERS_FLUSH
  verify messages_per_destination_retire ntb_messages.m stuck "retired write has landed" PER_DESTINATION_RETIRE
  verify messages_arrival_stamps ntb_messages.m stuck "passed an older write to its host" ARRIVAL_STAMPS
  verify messages_replay_hold ntb_messages.m stuck "passed a replayed write" REPLAY_HOLD
  verify messages_capture_keeps_tags ntb_messages.m stuck "tag that is not open|matched another read" CAPTURE_KEEPS_TAGS
  verify messages_flush_sc_when_down ntb_messages.m stuck "work completes" FLUSH_SC_WHEN_DOWN

  verify pipeline_log_on_last_beat ntb_pipeline.m off "unflushed write|never completed" LOG_ON_LAST_BEAT
  verify pipeline_flush_registers ntb_pipeline.m off "unflushed write" FLUSH_REGISTERS
  verify pipeline_cover_on_write ntb_pipeline.m off "unflushed write" COVER_ON_WRITE
  verify pipeline_gate_after_drain ntb_pipeline.m off "not replayed|before the last replayed write" GATE_AFTER_DRAIN
  verify pipeline_free_on_final ntb_pipeline.m off "tag that is not open|handed out" FREE_ON_FINAL
fi

if [ $failures -ne 0 ]; then
  echo "$failures run(s) failed, logs in $out"
  exit 1
fi
echo "all runs as expected, logs in $out"
