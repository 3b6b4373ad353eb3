#!/bin/bash
# Runs the top-level testbench once: tools/run_bench.sh verilator|poppy TEST[,TEST...] [SEED] [PLUSARG...]
# The tests of a list are played in its order, in one simulation. Passes when the bench's last line is BENCH PASS.
# Run from the project's root. BENCH_SOURCE names another copy of the bench, such as one with a fault put in, which
# needs a BENCH_BUILD of its own.
set -u
simulator=${1:?simulator: verilator or poppy}
test=${2:?test name}
seed=${3:-1}
shift $(( $# < 3 ? $# : 3 ))

kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
build=${BENCH_BUILD:-build/bench}
bench=${BENCH_SOURCE:-tb/delta_prefetcher_tb.sv}
period_ns=${PERIOD_NS:-1.052}

# Sources: packages first, then the RTL, the macro models and the bench. The kit's ICG model is read where it
# lies; its latch primitive is in the INVBUF file.
sources=$(ls rtl/*_pkg.sv 2>/dev/null; ls rtl/*.sv | grep -v '_pkg\.sv$'; ls tb/models/*.sv; echo "$bench")
sources="$sources $kit_cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit_cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
mkdir -p "$build"
log=$build/$simulator.$test.$seed.log

case $simulator in
  verilator)
    binary=$build/verilator/delta_prefetcher_tb
    if [ ! -x "$binary" ] || [ -n "$(find $sources -newer "$binary" 2>/dev/null)" ]; then
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
        --top-module delta_prefetcher_tb --Mdir "$build/verilator" -o delta_prefetcher_tb $sources \
        >"$build/verilator.build.log" 2>&1 || { grep -A4 '%Error' "$build/verilator.build.log" | head -40; exit 1; }
    fi
    "$binary" +test="$test" +verilator+seed+"$seed" "$@" +period_ns=$period_ns >"$log" 2>&1
    ;;
  poppy)
    poppy sim $sources --top delta_prefetcher_tb --seed "$seed" --timescale 1ns/1ps --threads 1 \
      +test="$test" "$@" +period_ns=$period_ns >"$log" 2>&1
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 2
    ;;
esac
status=$?

# The simulator may add its own lines after the verdict.
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
grep -E '^(test |FIGURE|BENCH|clk reset|cfg reset|four-state)' "$log"
[ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ] && ! grep -q 'BENCH FAIL' "$log"
