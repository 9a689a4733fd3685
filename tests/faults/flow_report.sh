#!/bin/sh
set -eu
reports=build/layout/reports

# hold: -3 ps at the fast corner; marker: one short from the router
case "${1:-}" in
hold)
    sed -i 's/^hold_wns_fast_ps .*/hold_wns_fast_ps -3.0/' $reports/final.txt
    grep -q '^hold_wns_fast_ps -3.0$' $reports/final.txt
    echo "flow_report: hold_wns_fast_ps set to -3.0 in $reports/final.txt"
    ;;
marker)
    cat >> $reports/route_drc.rpt <<'REPORT'
violation type: Short
	srcs: net:clknet_leaf_0_clk_core net:clknet_leaf_1_clk_core
	bbox = ( 100.008, 80.064 ) - ( 100.032, 80.136 ) on Layer M3
REPORT
    echo "flow_report: one marker added to $reports/route_drc.rpt"
    ;;
*)
    echo "flow_report: give hold or marker" >&2
    exit 2
    ;;
esac
