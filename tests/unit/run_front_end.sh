#!/bin/sh
# Builds and runs the front end unit testbench for a few seeds (Icarus Verilog).
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_front/unit}
seeds=${SEEDS:-"1 2 3 4"}

command -v iverilog >/dev/null || { echo "iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "vvp not found"; exit 1; }
mkdir -p "$build"

iverilog -g2012 -Wall -Wno-timescale -o "$build/front_end_tb.vvp" -s front_end_tb \
    "$root/tests/unit/front_end_tb.v" \
    "$root/rtl/front_end.v" \
    "$root/rtl/lane_receiver.v" \
    "$root/rtl/lane_fifo.v" \
    "$root/rtl/lane_aligner.v" \
    "$root/rtl/replay_buffer.v" \
    "$root/rtl/replay_writer.v" \
    "$root/rtl/replay_reader.v" \
    "$root/rtl/replay_start_queue.v" \
    "$root/rtl/ram_sp256x64.v" \
    "$root/rtl/cdc_sync.v" \
    "$root/rtl/reset_sync.v" \
    "$root/rtl/clock_gate.v" \
    "$root/sim/asap7_cells.v" \
    "$root/tb/models/fakeram_256x64.v"

status=0
for seed in $seeds; do
    log="$build/seed$seed.log"
    if ! timeout 600 vvp -n "$build/front_end_tb.vvp" "+seed=$seed" >"$log" 2>&1; then
        echo "seed $seed: simulator failed or timed out"
        status=1
    fi
    if grep -q '^BENCH PASS$' "$log" && ! grep -q -E '^(ERROR|BENCH FAIL)' "$log"; then
        echo "seed $seed: pass"
    else
        echo "seed $seed: FAIL (see $log)"
        grep -m 20 -E "ERROR|FAIL" "$log" || tail -n 5 "$log"
        status=1
    fi
done
exit $status
