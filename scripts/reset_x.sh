#!/usr/bin/env bash
# ============================================================================
# reset_x.sh  Four-state reset simulation of a gate netlist
# ============================================================================

set -u

# Paths are taken from the caller's folder, the run from the repository
level=${1:-}
netlist=${2:+$(realpath -m "$2")}
lane_netlist=${3:+$(realpath -m "$3")}
[ -n "${OUT:-}" ] && OUT=$(realpath -m "$OUT")
cd "$(dirname "$0")/.."
out=${OUT:-build/checks/reset_x/$level}

fail() { echo "FAIL reset X $level: $*"; exit 1; }

case $level in
  jd_lane) netlists=("$netlist") ;;
  jd_top)  netlists=("$netlist" "$lane_netlist") ;;
  *)       fail "usage: reset_x.sh jd_lane LANE_NETLIST | jd_top TOP_NETLIST LANE_NETLIST" ;;
esac

# ----------------------------------------------------------------------------
# Inputs and tools
# ----------------------------------------------------------------------------
for file in "${netlists[@]}"; do
  [ -n "$file" ] && [ -f "$file" ] || fail "netlist '${file}' not found"
done
for tool in python3 yosys iverilog vvp; do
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
# Build and run
# ----------------------------------------------------------------------------
timeout 900 iverilog -g2012 -o "$out/sim.vvp" -s ${level}_reset_tb -I tests/reset_x \
    tests/reset_x/${level}_reset_tb.sv tests/scan/asap7_sequential.v "$out/cells.v" \
    "${netlists[@]}" "${srams[@]}" > "$out/iverilog.log" 2>&1 \
  || { grep -m 10 -i "error" "$out/iverilog.log"; fail "Icarus build failed, see $out/iverilog.log"; }

timeout 1200 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
sim_status=$?
grep -E "^(output|data|PASS|FAIL)" "$out/sim.log"
[ $sim_status -eq 0 ] || fail "simulation ended with status $sim_status"
grep -q "^output .* FAIL$" "$out/sim.log" && fail "a control output is unknown after reset"
grep -q "^PASS reset X" "$out/sim.log" || fail "no result line in $out/sim.log"
echo "PASS reset X $level"
