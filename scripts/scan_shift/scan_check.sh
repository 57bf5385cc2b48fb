#!/bin/bash
# usage: scripts/scan_shift/scan_check.sh WORK_DIR ilkn_lane|ilkn_rx NETLIST...
set -uo pipefail

cd "$(dirname "$0")/../.."
work=$1
top=$2
shift 2
netlists=("$@")
window=128
case $top in
    ilkn_lane) bench=scan_shift_lane_tb ;;
    ilkn_rx) bench=scan_shift_top_tb ;;
    *) echo "FAIL scan shift: unknown level $top"; exit 1 ;;
esac

# tools and inputs
for tool in yosys verilator python3; do
    if ! command -v $tool >/dev/null; then
        echo "FAIL scan shift: $tool not found"
        exit 1
    fi
done
sources=(scripts/scan_shift/scan_shift_driver.v scripts/scan_shift/$bench.v
    scripts/scan_shift/clock_gate_cells.v tb/models/*.v "${netlists[@]}")
for file in "${sources[@]}"; do
    if [ ! -s "$file" ]; then
        echo "FAIL scan shift: missing $file"
        exit 1
    fi
done
mkdir -p "$work/cells"
rm -f "$work/chains.json" "$work"/shift_*.log

# cell models from the kit's Liberty, all three flavours, as the netlists name them
libraries=()
for vt in R L SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        found=$(ls ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_* 2>/dev/null | sort | head -n 1)
        if [ -z "$found" ]; then
            echo "FAIL scan shift: no Liberty of $group ${vt}VT in the kit"
            exit 1
        fi
        library=$work/cells/$(basename "${found%.gz}")
        if [[ $found == *.gz ]]; then
            zcat "$found" >"$library"
        else
            cp "$found" "$library"
        fi
        libraries+=("$library")
    done
done
if ! yosys -q -l "$work/cells/yosys.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells/cells.v" >/dev/null 2>&1; then
    echo "FAIL scan shift: cell models not written, see $work/cells/yosys.log"
    exit 1
fi
models=("$work/cells/cells.v" scripts/scan_shift/clock_gate_cells.v tb/models/*.v)

# expected length and inversion of each chain
python3 scripts/scan_shift/scan_trace.py --netlist "${netlists[@]}" --library "${models[@]}" \
    --top $top --json "$work/chains.json" >"$work/trace.log" 2>&1
trace_status=$?
grep -vE "^(off chain|fault) " "$work/trace.log"
if [ ! -s "$work/chains.json" ]; then
    echo "FAIL scan shift: the trace wrote no chains, see $work/trace.log"
    exit 1
fi
cycles=$(python3 -c "import json, sys; t = json.load(open(sys.argv[1])); print(max([c['length'] or 0 for c in t['chains']] + [0]) or t['flop_count'])" "$work/chains.json")
cycles=$((cycles + window + 256))

# verilate
# the dataflow optimizer is left out and the C++ compiled without optimization, since a run takes
# seconds and the build minutes
rm -rf "$work/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -fno-dfg --x-initial unique \
        -j 2 --top-module $bench --Mdir "$work/obj" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "${sources[@]:0:2}" "${models[@]}" "${netlists[@]}" >"$work/verilate.log" 2>&1; then
    grep -E "%Error" "$work/verilate.log" | head -n 20
    echo "FAIL scan shift: verilation failed, see $work/verilate.log"
    exit 1
fi

# shift from two random initial states; an output that differs between them is unknown
logs=()
for seed in 1 2; do
    if ! timeout 600 "$work/obj/V$bench" +verilator+rand+reset+2 +verilator+seed+$seed +cycles=$cycles +window=$window \
            +log="$work/shift_$seed.log" >"$work/run_$seed.log" 2>&1; then
        tail -n 5 "$work/run_$seed.log"
        echo "FAIL scan shift: simulation with seed $seed did not finish, see $work/run_$seed.log"
        exit 1
    fi
    logs+=("$work/shift_$seed.log")
done

python3 scripts/scan_shift/scan_compare.py "$work/chains.json" $window "${logs[@]}"
compare_status=$?
if [ $trace_status -ne 0 ] || [ $compare_status -ne 0 ]; then
    echo "scan shift $top: FAIL"
    exit 1
fi
echo "scan shift $top: PASS, every chain shifted $cycles cycles as traced"
