#!/bin/bash
# occupancy of the FIFOs and alignment buffers on the locked top bench
# usage: run.sh BUILD_DIR RTL_DIR "PLUSARGS" PERIOD...
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
rtl=$2
plusargs=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
if [ ! -x "$build/obj/bench" ] || [ -n "$(find "$rtl" "$root/tb" "$root/tests/occupancy" -newer "$build/obj/bench" -name '*.*v' | head -1)" ]; then
  verilator --binary --timing --timescale 1ns/1ps -j 4 -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTITOP -Wno-UNOPTFLAT --x-initial unique --x-assign unique --top-module sicuani_demod_tb \
    -Mdir "$build/obj" -o bench \
    "$root"/tests/models/*.v "$kit"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$kit"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    "$kit"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$kit"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$rtl"/lib/*.v "$rtl"/branch/*.v "$rtl"/top/*.v "$root/tb/sicuani_demod_tb.sv" \
    "$root/tests/occupancy/occupancy_probe.sv" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
fi
for period in "$@"; do
  log=$build/run_${period}.log
  (cd "$root" && "$build/obj/bench" $plusargs +period_ns=$period +verilator+rand+reset+2 > "$log" 2>&1) || true
  python3 "$root/scripts/occupancy.py" "$log" --period-ns "$period" | tee "$build/summary_${period}.txt"
done
