#!/bin/sh
set -eu
reports=${LAYOUT_DIR:-build/layout}/reports
stage=${STAGE_REPORT:-final.txt}
drc=${DRC_REPORT:-route_drc.rpt}

# hold: -3 ps at the fast corner; marker: one short from the router
case "${1:-}" in
hold)
    sed -i 's/^hold_wns_fast_ps .*/hold_wns_fast_ps -3.0/' $reports/$stage
    grep -q '^hold_wns_fast_ps -3.0$' $reports/$stage
    echo "flow_report: hold_wns_fast_ps set to -3.0 in $reports/$stage"
    ;;
marker)
    cat >> $reports/$drc <<'REPORT'
violation type: Short
	srcs: net:clknet_leaf_0_clk_core net:clknet_leaf_1_clk_core
	bbox = ( 100.008, 80.064 ) - ( 100.032, 80.136 ) on Layer M3
REPORT
    echo "flow_report: one marker added to $reports/$drc"
    ;;
*)
    echo "flow_report: give hold or marker" >&2
    exit 2
    ;;
esac
