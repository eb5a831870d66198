#!/usr/bin/env bash
# Scan shift simulation through every chain
#   scripts/scan_shift.sh DATABASE.odb [DAMAGE.tcl]
set -euo pipefail
cd "$(dirname "$0")/.."

database=$1
damage=${2:-}
folder=${SCAN_FOLDER:-build/scan}
mkdir -p "$folder"

# Write the netlist, after an optional edit of the database
echo "writing the netlist of $database"
{
    echo "read_db $database"
    [[ -n $damage ]] && echo "source $damage"
    echo "write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L} $folder/netlist.v"
    echo "exit"
} >"$folder/write.tcl"
openroad -no_init -exit "$folder/write.tcl" >"$folder/write.log" 2>&1 || { tail "$folder/write.log"; echo "SCAN FAIL: netlist not written"; exit 1; }

# Count the flops, and fail on any that has no scan input
scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]_ASAP7_75t_[A-Z]+ ' "$folder/netlist.v" || true)
plain_flops=$(grep -cE '^\s*DFF\w*_ASAP7_75t_[A-Z]+ ' "$folder/netlist.v" || true)
echo "scan flops $scan_flops, flops without scan $plain_flops"
if ((plain_flops > 0 || scan_flops == 0)); then
    echo "SCAN FAIL: $plain_flops flops are not scan flops"
    exit 1
fi

# List the lockup latches for the testbench to watch, and fail on any other
# latch, which no chain would test
grep -oE '^\s*D[HL]Lx[0-9]_ASAP7_75t_[A-Z]+ scan_lockup_\w+' "$folder/netlist.v" |
    awk '{ printf "    always @(dut.%s.Q) lockup_change(%d, \"%s\", dut.%s.CLK);\n", $2, NR - 1, $2, $2 }' \
    >"$folder/l1d_scan_lockups.svh" || true
lockup_latches=$(wc -l <"$folder/l1d_scan_lockups.svh")
latches=$(grep -cE '^\s*D[HL]Lx[0-9]_ASAP7_75t_[A-Z]+ ' "$folder/netlist.v" || true)
echo "lockup latches $lockup_latches, other latches $((latches - lockup_latches))"
if ((latches != lockup_latches)); then
    echo "SCAN FAIL: $((latches - lockup_latches)) latches are not lockup latches"
    exit 1
fi

# Shift the longest balanced chain, a quarter more for an unbalanced one, and
# 128 bits to compare
chain_flops=$(((scan_flops + 15) / 16))
cycles=$((chain_flops + chain_flops / 4 + 128))

# Give flops and latches 50 ps from clock to output, so that the zero-delay
# clock tree cannot let a pattern run through two stages in one edge. The
# latches keep the kit's latch primitive.
echo "writing the kit's cell models with 50 ps from clock to output"
bash scripts/kit_cells.sh "$folder/cells.v" 0.05

echo "compiling the netlist in Icarus"
iverilog -g2012 -I "$folder" -o "$folder/scan.vvp" -s l1d_scan_tb \
    sim/fakeram_256x64.sv sim/fakeram7_64x256.sv "$folder/cells.v" "$folder/netlist.v" tests/scan/l1d_scan_tb.sv \
    >"$folder/compile.log" 2>&1 || { grep -v sorry "$folder/compile.log" | head; echo "SCAN FAIL: does not compile"; exit 1; }

echo "simulating $cycles shift cycles"
vvp -n "$folder/scan.vvp" +cycles=$cycles +flops=$scan_flops +lockups=$lockup_latches | tee "$folder/run.log"
grep -q "^SCAN PASS" "$folder/run.log"
