#!/bin/sh
# Back end unit tests
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/back/unit
rtl=${RTL_DIR:-$root/rtl}
tests=$root/tests/unit/back
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
simple=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
mkdir -p "$build"

# Give the kit's clock gate model the LVT cell names
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells" > "$build/seq_lvt.v"

# Take the tie cells of the metal revision bits from the kit's models, under their LVT names
awk '/^module TIE(HI|LO)x1_ASAP7_75t_R/ { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' "$simple" \
  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > "$build/tie_lvt.v"
grep -q "module TIELOx1_ASAP7_75t_L" "$build/tie_lvt.v" || { echo "no tie cell models in $simple"; exit 1; }

run_test() {
  name=$1
  shift
  echo "== $name: building"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module "$name" --Mdir "$build/$name" -o "$name" \
    "$tests/$name.sv" "$@" > "$build/$name.build.log" 2>&1 || {
      cat "$build/$name.build.log"
      echo "== $name: BUILD FAILED"
      exit 1
    }
  for seed in ${SEEDS:-1 2 3}; do
    echo "== $name: running, seed $seed"
    "$build/$name/$name" +verilator+seed+$seed +verilator+rand+reset+2 | tee "$build/$name.$seed.log"
    grep -q "$name: PASS" "$build/$name.$seed.log" || {
      echo "== $name: FAILED with seed $seed"
      exit 1
    }
  done
}

pkg=$rtl/pac_pkg.sv
sram=$rtl/pac_sram_128x64.sv
model=$rtl/macro_models/fakeregfile_128x64.sv

if [ $# -eq 0 ]; then
  set -- sram clock_gate attr_pipe reorder back_chain ring_node regs top_smoke
fi

for unit in "$@"; do
  case $unit in
    sram) run_test tb_sram "$sram" "$model" ;;
    clock_gate) run_test tb_clock_gate "$rtl/pac_clock_gate.sv" "$build/seq_lvt.v" ;;
    attr_pipe) run_test tb_attr_pipe "$pkg" "$rtl/pac_attr_pipe.sv" ;;
    reorder) run_test tb_reorder "$rtl/pac_reorder.sv" "$sram" "$model" ;;
    back_chain) run_test tb_back_chain "$pkg" "$rtl/pac_reorder.sv" "$rtl/pac_output.sv" "$rtl/pac_setup_port.sv" "$sram" "$model" ;;
    ring_node) run_test tb_ring_node "$pkg" "$rtl/pac_ring_node.sv" ;;
    regs) run_test tb_regs "$pkg" "$rtl/pac_ring_node.sv" "$rtl/pac_regs.sv" "$rtl/pac_sync.sv" "$rtl/pac_metal_bit.sv" "$rtl/pac_clock_gate.sv" "$build/seq_lvt.v" "$build/tie_lvt.v" ;;
    top_smoke) run_test tb_top_smoke $(sed "s|^rtl/|$rtl/|" "$rtl/files.f") "$rtl"/macro_models/*.sv "$build/seq_lvt.v" "$build/tie_lvt.v" ;;
    *) echo "unknown test $unit"; exit 1 ;;
  esac
done
echo "== all requested back end unit tests passed"
