#!/usr/bin/env bash
# The project's own checks of a database, beside the sign-off command
#   scripts/own_checks.sh [DATABASE.odb] [SPEF]
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
database=${1:-build/flow/results/asap7/l1d/base/6_final.odb}
spef=${2:-}
netlist=${L1D_NETLIST:-build/flow/results/asap7/l1d/base/1_2_yosys.v}
folder=${OWN_FOLDER:-build/own}
mkdir -p "$folder"
passed=0
failed=0
failures=()

# Run one check, keep its log, count it
check() {
    local name=$1
    shift
    echo "== $name"
    if "$@" >"$folder/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -n 2 "$folder/$name.log" | sed 's/^/   /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 6 "$folder/$name.log" | sed 's/^/   FAILED: /'
    fi
}

# Write the netlist of the database once
write_netlist() {
    {
        echo "read_db $database"
        echo "write_verilog $folder/final.v"
        echo "puts \"wrote $folder/final.v, [llength [[ord::get_db_block] getInsts]] instances\""
        echo "exit"
    } >"$folder/write.tcl"
    openroad -no_init -exit "$folder/write.tcl"
}

echo "database: $database"
echo "synthesized netlist: $netlist"
if [[ -n $spef ]]; then
    echo "parasitics: $spef"
else
    echo "parasitics: no SPEF given, so the bank note falls back to estimated parasitics from the placement"
fi
check netlist write_netlist
check xcheck_rtl bash scripts/xcheck.sh
check xcheck_netlist bash scripts/xcheck.sh "$folder/final.v"
check slvt_share python3 scripts/vt_share.py "$folder/final.v"
check floorplan openroad -python -exit -no_init scripts/check_floorplan.py --db "$database" --config flow/config.mk
check core_util openroad -python -exit -no_init scripts/core_util.py --db "$database" --netlist "$netlist" \
    --config flow/layout.mk
check scan_shift env SCAN_FOLDER="$folder/scan" bash scripts/scan_shift.sh "$database"
check bank_note env L1D_DB="$database" L1D_SPEF="$spef" L1D_NOTE="$folder/bank_note.rst" \
    openroad -exit -no_init scripts/bank_note.tcl

echo "failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
((failed == 0))
