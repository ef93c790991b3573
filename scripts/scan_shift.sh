#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation of a gate netlist
# ============================================================================

set -u

# Paths are taken from the caller's folder, the run from the repository
level=${1:-}
netlist=${2:+$(realpath -m "$2")}
lane_netlist=${3:+$(realpath -m "$3")}
[ -n "${OUT:-}" ] && OUT=$(realpath -m "$OUT")
cd "$(dirname "$0")/.."
out=${OUT:-build/checks/scan/$level}

# Verilator build jobs, never more than the four threads of this check
jobs=${NUM_THREADS:-4}
[ "$jobs" -gt 4 ] && jobs=4

fail() { echo "FAIL scan shift $level: $*"; exit 1; }

case $level in
  jd_lane) chains=2;  netlists=("$netlist") ;;
  jd_top)  chains=12; netlists=("$netlist" "$lane_netlist") ;;
  *)       fail "usage: scan_shift.sh jd_lane LANE_NETLIST | jd_top TOP_NETLIST LANE_NETLIST" ;;
esac

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------
for file in "${netlists[@]}"; do
  [ -n "$file" ] && [ -f "$file" ] || fail "netlist '${file}' not found"
done
for tool in python3 yosys verilator; do
  command -v $tool > /dev/null || fail "$tool not found"
done
srams=(rtl/models/fakeram_256x64.sv rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x128.sv)
for file in "${srams[@]}"; do
  [ -f "$file" ] || fail "SRAM model $file not found"
done

# The run folder is emptied, so it must lie under build/checks
case $(realpath -m "$out") in
  */build/checks/?*) ;;
  *) fail "run folder $out is not under build/checks" ;;
esac
rm -rf "$out"
mkdir -p "$out"
for file in "${netlists[@]}"; do
  echo "netlist $file  $(sha256sum < "$file" | cut -c1-16)"
done

netlist_options=()
for file in "${netlists[@]}"; do netlist_options+=(--netlist "$file"); done

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
python3 scripts/gate_netlist.py models "${netlist_options[@]}" \
    --given tests/scan/asap7_sequential.v $(printf -- '--given %s ' "${srams[@]}") \
    --output "$out/cells.v" > "$out/models.log" 2>&1 \
  || { cat "$out/models.log"; fail "cell models not written"; }

# ----------------------------------------------------------------------------
# Chains traced from the netlist
# ----------------------------------------------------------------------------
python3 scripts/gate_netlist.py chains "${netlist_options[@]}" --top "$level" --chains $chains \
    --models "$out/cells.v" --models tests/scan/asap7_sequential.v $(printf -- '--models %s ' "${srams[@]}") \
    --report "$out/chains.rpt" --include "$out/chains.svh" > "$out/trace.log" 2>&1
trace_status=$?
cat "$out/trace.log"
[ $trace_status -eq 0 ] || fail "chain trace failed, simulation not run"

# ----------------------------------------------------------------------------
# Build and shift
# ----------------------------------------------------------------------------
# Warnings are not fatal because the generated cell models trip lint rules.
# The C++ is built without optimization: a shift run takes about a second,
# and -Os would add minutes of build time on the top.
timeout 1200 verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps \
    --top-module ${level}_scan_tb -Mdir "$out/obj" -I"$out" \
    tests/scan/${level}_scan_tb.sv tests/scan/scan_driver.sv tests/scan/asap7_sequential.v \
    "$out/cells.v" "${netlists[@]}" "${srams[@]}" > "$out/verilator.log" 2>&1 \
  || { grep -m 10 "%Error" "$out/verilator.log"; fail "Verilator build failed, see $out/verilator.log"; }

timeout 600 "$out/obj/V${level}_scan_tb" > "$out/sim.log" 2>&1
sim_status=$?
grep -E "^(chain|PASS|FAIL)" "$out/sim.log"
[ $sim_status -eq 0 ] || fail "simulation ended with status $sim_status"
grep -q "^FAIL" "$out/sim.log" && fail "mismatch at scan_out"
[ "$(grep -c "^chain .* PASS$" "$out/sim.log")" -eq $chains ] || fail "not every chain reported PASS"
grep -q "^PASS scan shift" "$out/sim.log" || fail "no result line in $out/sim.log"
echo "PASS scan shift $level"
