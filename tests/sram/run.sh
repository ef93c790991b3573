#!/usr/bin/env bash
# ============================================================================
# run.sh  Write-over-write tests of the SRAM wrappers
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

# A model given with --model stands in for the project's model of its name
replacement=""
if [ "${1:-}" = "--model" ]; then
  replacement="${2:?--model needs a file}"
  [ -f "$replacement" ] || { echo "FAIL model $replacement not found"; exit 1; }
fi

work=build/tb/sram
mkdir -p "$work"
command -v verilator >/dev/null || { echo "FAIL verilator not found"; exit 1; }

# Wrapper geometry and macro
tests="256x128:fakeram_256x128 256x64:fakeram_256x64 64x256:fakeram7_64x256"

status=0
for test in $tests; do
  geometry=${test%%:*}
  macro=${test##*:}
  name=jd_sram_${geometry}

  wrapper=$(ls rtl/common/$name.sv rtl/lane/$name.sv rtl/top/$name.sv 2>/dev/null | head -n 1)
  model=$(ls rtl/models/$macro.sv rtl/models/$macro.v 2>/dev/null | head -n 1)
  if [ -n "$replacement" ] && [ "$(basename "${replacement%.*}")" = "$macro" ]; then
    model=$replacement
  fi
  if [ -z "$wrapper" ] || [ -z "$model" ]; then
    echo "FAIL $name: wrapper or model of $macro missing"
    status=1
    continue
  fi

  log=$work/$name.log
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
         --top-module ${name}_test -Mdir $work/$name tests/sram/${name}_test.sv "$wrapper" "$model" \
         rtl/common/jd_clock_gate.sv tests/models/icg_model.sv > "$log" 2>&1; then
    echo "FAIL $name: compile error, see $log"
    status=1
    continue
  fi
  timeout 60 $work/$name/V${name}_test >> "$log" 2>&1
  if grep -q "^PASS $name\$" "$log"; then
    echo "PASS $name with $model"
  else
    grep "^FAIL" "$log" | head -n 5
    echo "FAIL $name with $model"
    status=1
  fi
done

exit $status
