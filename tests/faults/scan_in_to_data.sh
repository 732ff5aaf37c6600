#!/usr/bin/env bash
# Two-stage top netlist with one flop's D input moved onto scan_in[3], as a stitch that took a functional input for
# a scan input would leave it: the scan input then reaches a pin that scan_en does not deselect
set -eu

netlist=${FAULT_NETLIST:-build/grenadier_two_stage/final/final.v}
[ -s "$netlist" ] || { echo "error: $netlist not found" >&2; exit 1; }

# sed -i writes a new file, so a linked netlist is left alone
sed -i -E '0,/\.D\(_[0-9]+_\)/s//.D(scan_in[3])/' "$netlist"
grep -q '\.D(scan_in\[3\])' "$netlist" || { echo "error: no D input moved" >&2; exit 1; }
