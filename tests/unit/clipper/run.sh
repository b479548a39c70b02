#!/bin/sh
# Run the clipper unit tests: run.sh [seed] [count]
set -e
seed=${1:-1}
count=${2:-400}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
lanes=${LANES:-$(sed -n 's/.*parameter int LANES = \([0-9]*\);.*/\1/p' "$rtl/pac_pkg.sv")}
banks=${BANKS:-1}
if [ "$banks" = 1 ]; then suffix=""; else suffix="_banks$banks"; fi
work=${CLIPPER_TEST_DIR:-$root/build/unit/clipper_lanes$lanes$suffix}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Build with the requested lane count
echo "clipper: building testbench with LANES $lanes and $banks buffer bank(s)"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-MULTIDRIVEN --top-module tb_clipper -Mdir "$work/obj" \
  +define+PAC_LANES=$lanes +define+PAC_BANKS=$banks "$rtl/pac_pkg.sv" "$rtl"/pac_fp_*.sv "$rtl"/pac_clip_*.sv "$rtl/pac_clipper.sv" \
  "$rtl/pac_sram_64x64.sv" "$rtl/pac_sram_32x46.sv" "$rtl/pac_clock_gate.sv" \
  "$rtl/macro_models/fakeregfile_64x64.sv" "$rtl/macro_models/fakeregfile_32x46.sv" \
  "$here/icg_model.sv" "$here/tb_clipper.sv" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "CLIPPER UNIT TEST FAIL"; exit 1; }

status=0
run_case() {
  name=$1; mix=$2; config=$3; stall=$4; case_seed=$5; options=${6:-}
  echo "clipper: case $name ($mix, $config, stall $stall%, seed $case_seed)"
  mkdir -p "$work/$name"
  cd "$work/$name"
  python3 "$here/clip_cases.py" write . "$case_seed" "$count" "$mix" "$config"
  "$work/obj/Vtb_clipper" +stall=$stall $options > sim.log 2>&1 || true
  grep "tb_clipper" sim.log | tail -9
  python3 "$here/clip_cases.py" check . "$case_seed" "$count" "$mix" "$config" | tee check.log
  if grep -q "CLIPPER UNIT TEST PASS" check.log && ! grep -q "ERROR" sim.log; then
    echo "clipper: case $name passed at LANES $lanes, $banks bank(s)"
  else
    echo "clipper: case $name FAILED at LANES $lanes, $banks bank(s)"
    status=1
  fi
}

run_case random_default random default 30 "$seed"
run_case random_user random user 30 "$((seed + 1))"
run_case workload workload default 0 "$((seed + 2))"
run_case long_clip longclip user 0 "$((seed + 3))"
run_case buffer_stall stall default 0 "$((seed + 4))" "+group=8 +gap=200"
run_case largest_polygon largest wide 30 "$((seed + 5))"

if [ $status -eq 0 ]; then echo "CLIPPER UNIT TESTS PASS"; else echo "CLIPPER UNIT TESTS FAIL"; fi
exit $status
