#!/bin/bash
# usage: scripts/unit_bench.sh NAME; builds tb/unit/NAME_tb.sv against the RTL and passes on its PASS line
set -euo pipefail
cd "$(dirname "$0")/.."
name=$1
out=build/unit/$name
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
    --top-module "${name}_tb" -Mdir "$out" rtl/common/*.v rtl/lane/*.v rtl/top/*.v tb/models/*.v \
    "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "tb/unit/${name}_tb.sv" > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; exit 1; }
"$out/V${name}_tb" | tee "$out/run.log"
grep -q "^PASS$" "$out/run.log"
