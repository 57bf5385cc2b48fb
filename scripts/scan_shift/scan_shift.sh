#!/bin/bash
# usage: scripts/scan_shift/scan_shift.sh lane|top; SCAN_LANE_ODB and SCAN_TOP_ODB name other databases
set -uo pipefail

cd "$(dirname "$0")/../.."
level=${1:-}
lane_odb=${SCAN_LANE_ODB:-build/ilkn_lane/6_final.odb}
top_odb=${SCAN_TOP_ODB:-build/ilkn_rx/6_final.odb}
work=build/scan_shift/$level
case $level in
    lane) databases=("ilkn_lane:$lane_odb") ; top=ilkn_lane ;;
    top) databases=("ilkn_lane:$lane_odb" "ilkn_rx:$top_odb") ; top=ilkn_rx ;;
    *) echo "FAIL scan shift: level must be lane or top"; exit 1 ;;
esac
if ! command -v openroad >/dev/null; then
    echo "FAIL scan shift: openroad not found"
    exit 1
fi
mkdir -p "$work"

# netlists from copies of the databases, which the flow may rewrite meanwhile
netlists=()
for entry in "${databases[@]}"; do
    module=${entry%%:*}
    odb=${entry#*:}
    if [ ! -s "$odb" ]; then
        echo "FAIL scan shift: missing database $odb"
        exit 1
    fi
    cp "$odb" "$work/$module.odb"
    rm -f "$work/$module.v"
    SCAN_ODB=$work/$module.odb SCAN_NETLIST=$work/$module.v \
        openroad -exit -no_init -threads 1 -log "$work/$module.netlist.log" scripts/scan_shift/write_netlist.tcl >/dev/null 2>&1
    if [ ! -s "$work/$module.v" ] || grep -q "^\[ERROR" "$work/$module.netlist.log"; then
        echo "FAIL scan shift: no netlist from $odb, see $work/$module.netlist.log"
        exit 1
    fi
    echo "netlist $module from $odb"
    netlists+=("$work/$module.v")
done

scripts/scan_shift/scan_check.sh "$work" $top "${netlists[@]}"
