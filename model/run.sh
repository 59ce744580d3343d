#!/bin/bash
# usage: model/run.sh [run name ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=300
mkdir -p "$out" || exit 1

for tool in rumur gcc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur)"
    exit 1
  fi
done

# name, model, constant overrides, liveness kept (1/0), expected result
runs=(
  "messages|amu_messages|-|1|pass"
  "messages_any_order|amu_messages|MISS_FIFO=false,HOLD_RULE=2|1|pass"
  "pipeline|amu_pipeline|-|0|pass"
  "pipeline_live|amu_pipeline|BUDGET=3|1|pass"
  "pipeline_pin_in_i1|amu_pipeline|PIN_MODE=1|0|pass"
  "messages_no_hold|amu_messages|HOLD_RULE=0|1|write-back accepted while a read of its line is outstanding"
  "messages_any_order_hold_buffer_only|amu_messages|MISS_FIFO=false|1|fill older than the last accepted write"
  "messages_generation_wrap|amu_messages|RESETS=2|1|mrd beat in a state that expects none"
  "pipeline_no_bypass|amu_pipeline|BYPASS=false|0|second entry for one line"
  "pipeline_repeat_dirty_only|amu_pipeline|REPEAT_CLEAN=false|0|hit on a way that holds another line"
  "pipeline_no_pin|amu_pipeline|PIN_MODE=0|0|beat appended to an entry that was freed"
  "pipeline_no_forward|amu_pipeline|FORWARD=false|0|operation did not see its predecessor"
  "pipeline_no_hold|amu_pipeline|HOLD_WRITEBACK=false|0|write-back accepted while a read of its line is outstanding"
  "flush|amu_flush|-|1|pass"
  "flush_registers|amu_flush|BEATS=1,WRITES=2,REGISTER_RESETS=1|1|pass"
  "flush_core_reset|amu_flush|BEATS=1,WRITES=2,CORE_RESETS=1,REGISTER_RESETS=1|0|pass"
  "flush_drain_one_cycle|amu_flush|QUIET_CYCLES=1|0|flush reads a set before every earlier beat is answered"
  "flush_ready_after_command|amu_flush|HOLD_ON_COMMAND=false|0|beat accepted during a flush"
  "flush_finish_on_queue|amu_flush|FINISH_WAITS_BUFFER=false|0|dirty line not in DRAM at the end of a flush"
  "flush_keep_valid|amu_flush|CLEAR_VALID=false|0|line still valid after a flush"
  "flush_answer_reset|amu_flush|BEATS=1,WRITES=2,CORE_RESETS=1,RESET_ANSWER=true|0|invariant \"flush only on a FLUSH write\" failed"
)

failed=0
for run in "${runs[@]}"; do
  IFS='|' read -r name model overrides live expect <<< "$run"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then continue; fi

  source_file=$out/$name.m
  cp "$root/model/$model.m" "$source_file"
  if [ "$overrides" != "-" ]; then
    for setting in ${overrides//,/ }; do
      key=${setting%%=*}
      value=${setting#*=}
      if ! grep -q "^  $key: " "$source_file"; then
        echo "FAIL $name: no constant $key in $model.m"
        failed=1
        continue 2
      fi
      sed -i "s/^  $key: .*;/  $key: $value;/" "$source_file"
    done
  fi

  # liveness is an AG EF search over the whole graph and takes most of the time, so the long runs drop it
  if [ "$live" = 0 ]; then
    sed -i '/^liveness /,/;$/d' "$source_file"
  fi

  if ! rumur --threads $threads --deadlock-detection off --colour off \
       --output "$out/$name.c" "$source_file" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model (see $out/$name.rumur.log)"
    failed=1
    continue
  fi
  if ! gcc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.gcc.log" 2>&1; then
    echo "FAIL $name: gcc failed (see $out/$name.gcc.log)"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$out/$name.log" | tail -1 | tr -dc 0-9)
  verdict=$(grep -A2 'error trace for the error' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')

  if [ $status = 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=1
  elif [ "$expect" = pass ]; then
    if [ $status = 0 ] && grep -q 'No error found' "$out/$name.log"; then
      echo "PASS $name: ${states:-?} states in $seconds s"
    else
      echo "FAIL $name: ${verdict:-exit status $status} (see $out/$name.log)"
      failed=1
    fi
  elif [ $status != 0 ] && [ "$verdict" = "$expect" ]; then
    echo "PASS $name: fails as expected with \"$verdict\" in $seconds s"
  else
    echo "FAIL $name: expected \"$expect\", got \"${verdict:-exit status $status}\" (see $out/$name.log)"
    failed=1
  fi
done

exit $failed
