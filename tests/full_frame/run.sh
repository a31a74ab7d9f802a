#!/bin/bash
# samples to alert over whole TMCC frames: stimulus, build and run
set -e
cd "$(dirname "$0")/../.."
OUT=build/full_frame
PYTHON=${PYTHON:-python3}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p $OUT
$PYTHON model/full_frame.py $OUT

RTL=$($PYTHON -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module full_frame_tb -Itb \
  --Mdir $OUT/obj -o full_frame_tb $RTL tests/full_frame/kit_cells.v \
  $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tests/full_frame/full_frame_tb.sv > $OUT/build.log 2>&1 || { grep -i error $OUT/build.log | head -20; exit 1; }

start=$(date +%s.%N)
$OUT/obj/full_frame_tb +stimulus=$OUT | tee $OUT/run.log
end=$(date +%s.%N)
awk -v start=$start -v end=$end 'BEGIN { printf "full frame: run time %.1f s\n", end - start }'
grep -q "^FULL FRAME PASS" $OUT/run.log
