#!/bin/bash
# Stands in for ORFS in the test of the ECO stage's make rules
# (make check-eco-fallback): every call succeeds and does nothing, except
# the ECO's two runs, which write a log as the real ones would. The ECO's
# route stops with the message in $FAKE_ROUTE_ERROR.
log=$FAKE_LOGS
mkdir -p "$log"
for argument in "$@"; do
    case $argument in RUN_LOG_NAME_STEM=*) stem=${argument#*=};; esac
done
case $stem in
    7_eco)
        echo "eco: after repair, setup 5.0 ps (slow), hold 10.0 ps (fast), before routing" > "$log/7_eco.log";;
    7_eco_route)
        printf '%s\n' "[ERROR DRT-1231] Pin u_x/SE does not have access point" \
            "Error: eco_route.tcl, 62 eco: $FAKE_ROUTE_ERROR" > "$log/7_eco_route.log"
        exit 1;;
esac
exit 0
