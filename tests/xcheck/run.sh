#!/usr/bin/env bash
# Four-state reset check of the top: tests/xcheck/run.sh [NETLIST ...]
# Without netlists it simulates the RTL in XCHECK_RTL (default rtl/) with
# STAGES = XCHECK_STAGES (default 1). With netlists (the top's and its
# blocks') it simulates them on the kit's cell models.
set -u

fail() {
    echo "error: $*" >&2
    echo "FAIL xcheck"
    exit 1
}

repository=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${XCHECK_RTL:-$repository/rtl}
stages=${XCHECK_STAGES:-1}
work=${XCHECK_WORK:-$repository/build/scan/xcheck}
time_limit=${XCHECK_TIME_LIMIT:-10m}

for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/xcheck.vvp" "$work/simulation.log"

sources=("$repository/tests/xcheck/xcheck_tb.v")
for model in "$repository"/tb/models/*.v; do
    sources+=("$model")
done
if [ $# -eq 0 ]; then
    [ -r "$rtl/grenadier.v" ] || fail "no RTL top in $rtl"
    case "$stages" in
        1 | 2) ;;
        *) fail "XCHECK_STAGES must be 1 or 2" ;;
    esac
    sources+=("$rtl"/*.v "$repository"/sim/*.v)
    defines=(-DXCHECK_STAGES="$stages")
    echo "RTL of $rtl, STAGES = $stages"
else
    "$repository/tests/scan/cell_models.sh" "$work/cells.v" || fail "cell models not built"
    for netlist in "$@"; do
        [ -s "$netlist" ] || fail "netlist $netlist not readable"
        sources+=("$netlist")
    done
    sources+=("$work/cells.v" "$repository"/tests/scan/models/*.v)
    defines=(-DXCHECK_NETLIST)
    echo "netlists $*"
fi

timeout "$time_limit" iverilog -g2005 "${defines[@]}" -o "$work/xcheck.vvp" -s xcheck_tb "${sources[@]}" \
    >"$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "testbench not compiled"; }
timeout "$time_limit" vvp -n "$work/xcheck.vvp" >"$work/simulation.log" 2>&1
status=$?
cat "$work/simulation.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
grep -q "^XCHECK PASS" "$work/simulation.log" || fail "control outputs unknown after reset"
echo "PASS xcheck"
