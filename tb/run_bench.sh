#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Local Verilator builds and runs of the testbenches
# ============================================================================

set -u
cd "$(dirname "$0")/.."

usage="usage: tb/run_bench.sh [--yosys] top|lane [RUN ...], a run being plusargs without plus signs (\"test=packets seed=3\")"

# The design as Yosys reads it, which mutants and synthesis see
yosys=0
if [ "${1:-}" = "--yosys" ]; then
  yosys=1
  shift
fi
bench=${1:?$usage}
shift

core_period_ns=1.1111
threads=4

# ============================================================================
# Sources
# ============================================================================
models="rtl/models/*.sv tests/models/icg_model.sv"
case $bench in
  top)
    top=jd_top_tb
    design=jd_top
    rtl="rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv"
    testbench="tb/jd_top_tb.sv tb/jd_decoder_standin.sv tb/jd_stream_check.sv"
    default_runs="test=workload test=mixed test=sf4_sf8 test=user_counts test=llr_flow test=fe_reset test=core_reset test=packets test=backpressure test=pairing test=extremes test=early_apriori"
    ;;
  lane)
    top=jd_lane_tb
    design=jd_lane
    rtl="rtl/common/*.sv rtl/lane/*.sv"
    testbench="tb/jd_lane_tb.sv tb/jd_stream_check.sv"
    default_runs="test=sf16 test=sf8 test=sf4 test=idle test=stalls test=extremes test=extremes8 test=coupled test=weak test=resets test=reset_read"
    ;;
  *)
    echo "$usage"
    exit 2
    ;;
esac

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  read -r -a runs <<< "$default_runs"
fi

# ============================================================================
# Build
# ============================================================================
work=build/tb/$bench
sources="$rtl $models $testbench"
if [ $yosys -eq 1 ]; then
  work=build/tb/${bench}_yosys
  mkdir -p "$work"
  # shellcheck disable=SC2086
  if ! yosys -q -p "read_slang --top $design $rtl $models; hierarchy -top $design; proc; opt_clean;
                    pmuxtree; bwmuxmap; write_verilog -noattr $work/$design.v" > "$work/yosys.log" 2>&1; then
    echo "BUILD FAIL: see $work/yosys.log"
    exit 1
  fi
  sources="$work/$design.v $testbench"
fi
mkdir -p "$work"

# shellcheck disable=SC2086
# Random initial values and -O1, as in sign-off
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-initial unique --x-assign unique \
       -j $threads -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
       --top-module $top -Mdir "$work/obj" $sources > "$work/build.log" 2>&1; then
  grep -m 5 "%Error" "$work/build.log"
  echo "BUILD FAIL: see $work/build.log"
  exit 1
fi

# ============================================================================
# Runs
# ============================================================================
status=0
total=0
printf "%-36s %-6s %8s  %s\n" "run" "result" "seconds" "first failure"
for run in "${runs[@]}"; do
  plusargs=""
  for word in $run; do
    plusargs="$plusargs +$word"
  done
  log="$work/$(echo "$run" | tr ' =' ',_').log"

  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$work/obj/V$top" +verilator+seed+1 $plusargs +period_ns=$core_period_ns > "$log" 2>&1
  code=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  total=$(awk -v total="$total" -v seconds="$seconds" 'BEGIN { print total + seconds }')

  last=$(grep -v "^- " "$log" | tail -n 1)
  failure=$(grep -m 1 "BENCH FAIL\|%Error\|Assertion failed" "$log")
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$failure" ]; then
    result=PASS
  else
    result=FAIL
    status=1
    [ -z "$failure" ] && failure="exit $code, last line: $last"
  fi
  printf "%-36s %-6s %8.2f  %s\n" "$run" "$result" "$seconds" "$failure"
  grep "^FIGURE" "$log"
done
printf "%-36s %-6s %8.2f\n" "total" "" "$total"

exit $status
