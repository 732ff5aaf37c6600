#!/bin/sh
# Unit tests of the top-level control units (Icarus Verilog).
# Usage: tests/unit/run_top_units.sh [RTL_DIR], from the repository root.
set -eu

rtl=${1:-rtl}
work=build/rtl_top/unit
mkdir -p "$work"

for tool in iverilog vvp; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "run_top_units: $tool not found" >&2
        exit 1
    fi
done

status=0

run() {
    name=$1
    shift
    if ! iverilog -g2005 -Wall -Wno-timescale -o "$work/$name.vvp" "$@" >"$work/$name.build.log" 2>&1; then
        cat "$work/$name.build.log"
        echo "$name: BUILD FAIL"
        status=1
        return
    fi
    if ! timeout 300 vvp -n "$work/$name.vvp" >"$work/$name.log" 2>&1; then
        echo "$name: RUN FAIL (exit or time-out)"
        status=1
    fi
    grep -E "^ERROR" "$work/$name.log" | head -n 10 || true
    last=$(grep -E "^$name (PASS|FAIL)" "$work/$name.log" | tail -n 1 || true)
    if [ "$last" = "$name PASS" ]; then
        echo "$name: PASS"
    else
        echo "$name: FAIL ${last:-no verdict}"
        status=1
    fi
}

run axil_regs_tb tests/unit/axil_regs_tb.v "$rtl/axil_regs.v" "$rtl/reset_sync.v"
run core_status_tb tests/unit/core_status_tb.v "$rtl/core_status.v"
run stream_tb tests/unit/stream_tb.v "$rtl/output_stream.v" "$rtl/chain_control.v" \
    "$rtl/clock_gate.v" "$rtl/reset_sync.v" sim/asap7_cells.v

exit $status
