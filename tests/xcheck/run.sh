#!/usr/bin/env bash
# Four-state reset check of the top: tests/xcheck/run.sh [NETLIST ...]
# Without netlists it simulates the RTL in XCHECK_RTL (default rtl/) with
# STAGES = XCHECK_STAGES (default 1). With netlists (the top's and its
# blocks') it simulates them on the kit's cell models, with every copy of the
# stage block that the top's netlist holds.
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
rm -f "$work/xcheck.vvp" "$work/simulation.log" "$work/xcheck_stages.vh"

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
    copies=(u_stage1)
    if [ "$stages" = 2 ]; then
        copies+=(g_stage2.u_stage2)
    fi
    echo "RTL of $rtl, STAGES = $stages"
else
    "$repository/tests/scan/cell_models.sh" "$work/cells.v" || fail "cell models not built"
    for netlist in "$@"; do
        [ -s "$netlist" ] || fail "netlist $netlist not readable"
        sources+=("$netlist")
    done
    sources+=("$work/cells.v" "$repository"/tests/scan/models/*.v)
    defines=(-DXCHECK_NETLIST)
    mapfile -t copies < <(grep -hE '^\s*grenadier_stage\s+\S+' "$@" | awk '{print $2}' | sed 's/(.*//' | sort)
    [ ${#copies[@]} -gt 0 ] || fail "no instance of grenadier_stage in $*"
    echo "netlists $*"
fi

# out_valid and out_start of each stage copy
# An escaped instance name (\g_stage2.u_stage2) ends at a space.
{
    echo "localparam integer STAGE_CONTROLS = $((2 * ${#copies[@]}));"
    echo "wire [STAGE_CONTROLS-1:0] stage_control = {"
    separator=,
    for index in "${!copies[@]}"; do
        [ "$index" -eq $((${#copies[@]} - 1)) ] && separator=
        copy=${copies[$index]}
        [ "${copy:0:1}" = "\\" ] && copy="$copy "
        echo "    dut.$copy.out_valid, dut.$copy.out_start$separator"
    done
    echo "};"
    echo "reg [8*24-1:0] stage_control_name [0:STAGE_CONTROLS-1];"
    echo "initial begin"
    bit=$((2 * ${#copies[@]} - 1))
    for copy in "${copies[@]}"; do
        label=${copy##*.}
        echo "    stage_control_name[$bit] = \"$label out_valid\";"
        echo "    stage_control_name[$((bit - 1))] = \"$label out_start\";"
        bit=$((bit - 2))
    done
    echo "end"
} >"$work/xcheck_stages.vh" || fail "cannot write $work/xcheck_stages.vh"
echo "stage copies: ${copies[*]}"

timeout "$time_limit" iverilog -g2005 "${defines[@]}" -I "$work" -o "$work/xcheck.vvp" -s xcheck_tb "${sources[@]}" \
    >"$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "testbench not compiled"; }
timeout "$time_limit" vvp -n "$work/xcheck.vvp" >"$work/simulation.log" 2>&1
status=$?
cat "$work/simulation.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
grep -q "^XCHECK PASS" "$work/simulation.log" || fail "control outputs unknown after reset"
echo "PASS xcheck"
