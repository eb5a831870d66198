#!/usr/bin/env bash
# Kit cell models for Icarus in every threshold-voltage flavour
#   scripts/kit_cells.sh OUTPUT.v [CLOCK_TO_OUTPUT_NS]
set -euo pipefail

output=$1
clock_to_output=${2:-}
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

# Delay the output of every flop and latch when asked. The kit's models have
# no delays, so without one a flop's new output races the clock edge of a
# flop that sits a few buffers deeper in the clock tree.
delay=()
if [[ -n $clock_to_output ]]; then
    delay=(-e "s/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #($clock_to_output) (\2, \3);/")
fi

# Rename the kit's RVT models, and its empty taps and fill, for each flavour,
# and keep one copy of the primitives
: >"$output"
for flavour in R L SL; do
    for file in "$kit"/asap7sc7p5t_{SEQ,SIMPLE,INVBUF,AO,OA}_RVT_*.v "$kit"/empty.v; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e "/^primitive/,/^endprimitive/d" "${delay[@]}" "$file"
    done >>"$output"
done
awk '/^primitive/,/^endprimitive/' "$kit"/asap7sc7p5t_INVBUF_RVT_*.v >>"$output"
