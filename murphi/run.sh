#!/usr/bin/env bash
# Model checks of bislig_sce
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/murphi}
only=${2:-}
limit=300
failures=0
models=()

if ! command -v rumur > /dev/null; then
  echo "FAIL: rumur is not installed (apt-get install rumur)"
  exit 1
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Check one configuration: name, model, threads, the expected failure (words joined by _) or pass, and NAME=VALUE constants.
# MODEL_THREADS replaces every configuration's thread count. With one thread the search is the same in every run, so a
# model with several faults always reports the same one first.
check() {
  local name=$1 model=$2 threads=${MODEL_THREADS:-$3} expect=$4
  shift 4
  local source=$build/$name.m
  local log=$build/$name.log
  cp "$root/murphi/$model.m" "$source"

  # set the constants
  local pair key value
  for pair in "$@"; do
    key=${pair%%=*}
    value=${pair#*=}
    if ! grep -q "^  $key: " "$source"; then
      echo "FAIL $name: no constant $key in $model.m"
      return 1
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
  done

  # generate and compile the checker
  echo "$name: compiling ($*)"
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck --colour off \
      --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not read the model (see $build/$name.rumur.log)"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: the checker did not compile (see $build/$name.cc.log)"
    return 1
  fi

  # run it, with a progress line every 15 seconds
  echo "$name: checking"
  local start=$SECONDS ticks=0 line
  timeout "$limit" "$build/$name" > "$log" 2>&1 &
  local pid=$!
  while kill -0 "$pid" 2> /dev/null; do
    sleep 1
    ticks=$((ticks + 1))
    if [ $((ticks % 15)) -eq 0 ]; then
      line=$(grep -E 'queue\.$|remaining$' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
      [ -n "$line" ] && echo "  $name: $((SECONDS - start)) s, $line"
    fi
  done
  wait "$pid"
  local code=$?
  local seconds=$((SECONDS - start))

  # judge the result
  local states error
  states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$log" | tail -n 1 | awk '{print $1}')
  error=$(grep -m 1 -E 'Assertion failed|invariant .* failed|liveness property .* violated|cover .* not hit|deadlock' "$log" |
    sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: /assertion /')
  if [ "$code" -eq 124 ]; then
    echo "FAIL $name: over $limit s, cut the model down"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$code" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: ${states:-?} states in ${seconds} s"
      return 0
    fi
    echo "FAIL $name: ${error:-exit code $code} (trace in $log)"
    return 1
  fi
  if [ "$code" -ne 0 ] && [[ "$error" == *"${expect//_/ }"* ]]; then
    echo "PASS $name: fails as it should, $error, after ${states:-?} states in ${seconds} s (trace in $log)"
    return 0
  fi
  echo "FAIL $name: expected \"${expect//_/ }\", got ${error:-no error} (see $log)"
  return 1
}

# Run the configurations of one model and print its verdict.
model() {
  local model=$1
  shift
  local failed=0 ran=0 config
  for config in "$@"; do
    # skip configurations that the second argument leaves out
    if [ -n "$only" ] && [[ ",$only," != *",${config%% *},"* ]]; then
      continue
    fi
    ran=$((ran + 1))
    # shellcheck disable=SC2086
    check $config || failed=1
  done
  [ "$ran" -eq 0 ] && return
  models+=("$model")
  if [ "$failed" -eq 0 ]; then
    echo "MODEL PASS $model"
  else
    echo "MODEL FAIL $model"
    failures=$((failures + 1))
  fi
}

# Check the accumulate loop at each pair rate, with and without a weight wait, and its two faulty forms
model accumulate_loop \
  "loop_p2 accumulate_loop 2 pass P=2 ROW_READ=8 EXPECT_BYPASS=true" \
  "loop_p3 accumulate_loop 2 pass P=3 ROW_READ=8 EXPECT_BYPASS=true" \
  "loop_p4 accumulate_loop 2 pass P=4 ROW_READ=10 EXPECT_BYPASS=false" \
  "loop_p2_wait accumulate_loop 2 pass P=2 ROW_READ=8 WEIGHT_GAP=P+4 EXPECT_BYPASS=false" \
  "loop_p3_wait accumulate_loop 2 pass P=3 ROW_READ=8 WEIGHT_GAP=P+4 EXPECT_BYPASS=false" \
  "loop_p4_wait accumulate_loop 2 pass P=4 ROW_READ=10 WEIGHT_GAP=P+4 EXPECT_BYPASS=false" \
  "loop_early_read accumulate_loop 1 update_lost P=2 ROW_READ=2 WEIGHT_GAP=P+4 LINE_TILE=true VOXELS=2 BANKS=2 OFFSETS=3 PAIRS=4" \
  "loop_p3_read_9 accumulate_loop 1 read_and_write P=3 ROW_READ=9 LINE_TILE=true VOXELS=3 OFFSETS=3 PAIRS=7"

# Check the tile protocol, with requests dropped in a reset of one pin, and the faults that it must catch
model tile_protocol \
  "tile tile_protocol 2 pass" \
  "tile_drop tile_protocol 2 pass DROP_REQUEST=true PULSE_RST_N=false" \
  "tile_drop_core_reset tile_protocol 2 pass DROP_REQUEST=true PULSE_REG_RST_N=false" \
  "tile_reg_reset_clears tile_protocol 1 request_taken_twice REG_RESET_CLEARS=true" \
  "tile_r3_fault tile_protocol 1 request_taken_twice R3_FAULT=true" \
  "tile_r3_core_reset tile_protocol 1 handshake_in_step_after_every_reset R3_FAULT=true PULSE_REG_RST_N=false" \
  "tile_r4_fault tile_protocol 1 header_where R4_FAULT=true" \
  "tile_reset_return_data tile_protocol 1 read_returned_the_wrong_data RESET_RETURN_DATA=true" \
  "tile_start_with_header tile_protocol 1 data_beat_taken_outside_the_load_phase HEADER_KEEPS_READY=true"

if [ "${#models[@]}" -eq 0 ]; then
  echo "FAIL: no configuration named $only"
  exit 1
fi
if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures of ${#models[@]} models"
  exit 1
fi
echo "PASS: ${models[*]}"
