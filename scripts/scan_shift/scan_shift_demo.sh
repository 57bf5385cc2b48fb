#!/bin/bash
# usage: scripts/scan_shift/scan_shift_demo.sh; passes only when the check, which shifts chain 2 of the
# partition whole, fails on that chain alone once the SI of its middle flop is tied to 0
set -uo pipefail

cd "$(dirname "$0")/../.."
chain=2
good=build/scan_shift/lane
work=build/scan_shift/demo
rm -rf "$work"
mkdir -p "$work"

# the partition's netlist and chains as written
scripts/scan_shift/scan_shift.sh lane >"$work/good.out" 2>&1
if [ ! -s "$good/ilkn_lane.v" ] || [ ! -s "$good/chains.json" ]; then
    tail -n 5 "$work/good.out"
    echo "FAIL scan shift demo: no netlist or trace of the partition, see $work/good.out"
    exit 1
fi
if grep -q "^FAIL chain $chain shift:" "$work/good.out"; then
    grep "^FAIL chain $chain shift:" "$work/good.out"
    echo "FAIL scan shift demo: chain $chain does not shift in the netlist as written"
    exit 1
fi

# the edited copy
flop=$(python3 -c "import json, sys; chains = json.load(open(sys.argv[1]))['chains']; flops = [c for c in chains if c['chain'] == $chain][0]['flops']; print(flops[len(flops) // 2])" "$good/chains.json")
if ! python3 scripts/scan_shift/break_chain.py "$good/ilkn_lane.v" "$work/ilkn_lane.v" "$flop"; then
    echo "FAIL scan shift demo: the edit failed"
    exit 1
fi

scripts/scan_shift/scan_check.sh "$work" ilkn_lane "$work/ilkn_lane.v" >"$work/check.out" 2>&1
result=$?
grep -E "^(PASS|FAIL) chain" "$work/check.out"
if [ $result -eq 0 ]; then
    echo "FAIL scan shift demo: the check passed on the broken chain, see $work/check.out"
    exit 1
fi
if ! grep -q "^FAIL chain $chain shift:" "$work/check.out"; then
    echo "FAIL scan shift demo: the check failed, but did not find chain $chain broken in the shift"
    exit 1
fi
if ! diff <(grep -E "^(PASS|FAIL) chain" "$work/good.out" | grep -vE "^(PASS|FAIL) chain $chain[ :]") \
        <(grep -E "^(PASS|FAIL) chain" "$work/check.out" | grep -vE "^(PASS|FAIL) chain $chain[ :]"); then
    echo "FAIL scan shift demo: the edit changed the results of other chains too"
    exit 1
fi
echo "PASS scan shift demo: the check failed on chain $chain, as expected"
