#!/usr/bin/env bash
# Stage netlist with every RVT cell swapped to its SLVT twin, as a repair free to use SLVT everywhere would leave it
set -eu

netlist=${FAULT_NETLIST:-build/grenadier_stage/final/final.v}
[ -s "$netlist" ] || { echo "error: $netlist not found" >&2; exit 1; }

# sed -i writes a new file, so a linked netlist is left alone
sed -i -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)R /\1SL /' "$netlist"
