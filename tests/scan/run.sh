#!/usr/bin/env bash
# Scan shift simulation of a stitched level: tests/scan/run.sh [LEVEL [DESIGN [BLOCK ...]]]
# DESIGN and BLOCK are stitched databases (.odb) or netlists (.v); blocks are
# the hardened levels that LEVEL instantiates, each read once however many
# copies the top holds. Without them the flow's stitch databases of LEVEL
# (default grenadier_stage) and its stage block are used.
set -u

fail() {
    echo "error: $*" >&2
    echo "FAIL scan shift"
    exit 1
}

repository=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-grenadier_stage}
if [ $# -ge 2 ]; then
    shift
    designs=("$@")
else
    designs=("$repository/build/$level/scan_place/scan_place.odb")
    case "$level" in
        grenadier) designs+=("$repository/build/grenadier_stage/scan_place/scan_place.odb") ;;
        grenadier_two_stage) designs+=("$repository/build/grenadier_stage_square/scan_place/scan_place.odb") ;;
    esac
fi
work=${SCAN_WORK:-$repository/build/scan/sim/$level}
time_limit=${SCAN_TIME_LIMIT:-20m}

for tool in python3 iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# A derivative level names its top module in its design file
top=$level
description=$repository/designs/$level.json
if [ -r "$description" ]; then
    top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$description") ||
        fail "no top module in $description"
fi
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/netlist_*.v "$work"/cells.v "$work"/chains.vh "$work"/scan.vvp

# Cell models
"$repository/tests/scan/cell_models.sh" "$work/cells.v" || fail "cell models not built"

# Netlists, written from the databases
netlists=()
reports=()
index=0
for design in "${designs[@]}"; do
    [ -r "$design" ] || fail "$design not readable"
    case "$design" in
        *.odb)
            command -v openroad >/dev/null || fail "openroad not found"
            netlist=$work/netlist_$index.v
            echo "read_db {$design}" >"$work/write_$index.tcl"
            echo "write_verilog {$netlist}" >>"$work/write_$index.tcl"
            timeout "$time_limit" openroad -no_init -no_splash -threads 4 -exit "$work/write_$index.tcl" \
                >"$work/write_$index.log" 2>&1 || fail "netlist not written from $design (see $work/write_$index.log)"
            report=$(dirname "$(dirname "$design")")/reports/scan_chains.txt
            if [ $index -eq 0 ] && [ -r "$report" ]; then
                reports=(--report "$report")
            fi
            ;;
        *.v)
            netlist=$design
            ;;
        *)
            fail "$design is neither a database nor a netlist"
            ;;
    esac
    [ -s "$netlist" ] || fail "netlist $netlist empty"
    netlists+=("$netlist")
    index=$((index + 1))
done

# Chains traced from the netlist, checked against the level's own report
timeout "$time_limit" python3 "$repository/tests/scan/scan_chains.py" --top "$top" \
    --include "$work/chains.vh" "${reports[@]}" "${netlists[@]}" || fail "chains not traced"

# Simulation
timeout "$time_limit" iverilog -g2005 -o "$work/scan.vvp" -I "$work" -s scan_tb \
    "$repository/tests/scan/scan_tb.v" "$work/cells.v" "$repository"/tests/scan/models/*.v \
    "$repository"/tb/models/*.v "${netlists[@]}" \
    >"$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "testbench not compiled"; }
timeout "$time_limit" vvp -n "$work/scan.vvp" >"$work/simulation.log" 2>&1
status=$?
cat "$work/simulation.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
grep -q "^SCAN SHIFT PASS" "$work/simulation.log" || fail "shift pattern not intact"
echo "PASS scan shift"
