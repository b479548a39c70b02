#!/bin/sh
# Run the front-end unit tests: run.sh [seed] [scenario ...]
set -e
seed=${1:-1}
[ $# -gt 0 ] && shift
scenarios=${*:-"latency strip_rate list_rate reuse stall random commit"}
here=$(cd "$(dirname "$0")" && pwd)
root=${PAC_ROOT:-$(cd "$here/../../.." && pwd)}
export PAC_MODEL_DIR=$root/model
rtl=${RTL_DIR:-$root/rtl}
work=${FRONT_TEST_DIR:-$root/build/unit/front}
mkdir -p "$work"

# The kit has no simulation model of its clock-gate cell
models="$here/icg_model.sv"

echo "front: building testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --top-module tb_front -Mdir "$work/obj" \
  "$rtl/pac_pkg.sv" "$rtl/pac_fp_decode.sv" "$rtl/pac_fp_add.sv" "$rtl/pac_fp_mul.sv" \
  "$rtl/pac_clock_gate.sv" $models "$rtl/macro_models/fakeregfile_128x64.sv" "$rtl/pac_sram_128x64.sv" \
  "$rtl/pac_vtx_port.sv" "$rtl/pac_slot_port.sv" "$rtl/pac_intake.sv" "$rtl/pac_vertex_cache.sv" \
  "$rtl/pac_assembler.sv" "$rtl/pac_classifier.sv" \
  "$here/tb_front.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "FRONT UNIT TEST FAIL"; exit 1; }

failed=""
for scenario in $scenarios; do
  echo "front: scenario $scenario, seed $seed"
  case_dir="$work/$scenario"
  python3 "$here/front_case.py" generate "$scenario" "$seed" "$case_dir"
  settings=$(python3 "$here/front_case.py" settings "$scenario")
  "$work/obj/Vtb_front" +dir="$case_dir" +seed="$seed" $settings > "$case_dir/sim.log" 2>&1 || true
  tail -1 "$case_dir/sim.log"
  python3 "$here/front_case.py" check "$scenario" "$case_dir" || failed="$failed $scenario"
done

if [ -n "$failed" ]; then
  echo "FRONT UNIT TEST FAIL:$failed"
  exit 1
fi
echo "FRONT UNIT TEST PASS"
