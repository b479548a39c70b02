#!/bin/sh
# Run the floating-point unit tests: run.sh [seed] [count]
set -e
seed=${1:-1}
count=${2:-20000}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${FP_TEST_DIR:-$root/build/unit/fp}
mkdir -p "$work"

echo "fp: writing vectors (seed $seed, $count a unit)"
python3 "$here/gen_vectors.py" "$seed" "$count" "$work"

echo "fp: building testbench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --top-module tb_fp -Mdir "$work/obj" \
  "$rtl/pac_pkg.sv" "$rtl/pac_fp_decode.sv" "$rtl/pac_fp_encode.sv" \
  "$rtl/pac_fp_add.sv" "$rtl/pac_fp_mul.sv" "$rtl/pac_fp_recip.sv" \
  "$here/tb_fp.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "FP UNIT TEST FAIL"; exit 1; }

echo "fp: running"
cd "$work"
./obj/Vtb_fp | tee run.log
grep -q "FP UNIT TEST PASS" run.log
