#!/usr/bin/env bash
# Landing tests
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log, count it
step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
    fi
}

# Function checks on the RTL
step function signoff run signoff/l1d.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# Flow through global placement
step place make place

# Constraints and taps of the placed design
step early make early

# Floorplan and scan targets of the placed design
step floorplan make check-floorplan

# The ECO's proof that only masters changed, on good and bad changes
step eco-proof make check-eco-proof

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
((failed == 0))
