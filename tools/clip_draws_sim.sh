#!/bin/sh
# One run of the testbench for the clip draw study (tests/lanes/clip_draws.py) in the simulator:
# clip_draws_sim.sh CACHE LOG DEFINES FILES -- PLUSARGS...
# DEFINES is a comma-separated list or '-', FILES a file that lists the sources. The kit has no
# model of its clock gate and tie cells under their LVT names, so they are taken from its RVT
# models into CACHE.
set -eu
cache=$1; log=$2; defines=$3; files=$4
shift 4
[ "$1" = "--" ] && shift
mkdir -p "$cache"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
if [ ! -s "$cache/tie_lvt.v" ]; then
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$cache/seq_lvt.v.tmp"
  awk '/^module TIE(HI|LO)x1_ASAP7_75t_R/ { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' \
    "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > "$cache/tie_lvt.v.tmp"
  grep -q "module ICGx1_ASAP7_75t_L" "$cache/seq_lvt.v.tmp" && grep -q "module TIELOx1_ASAP7_75t_L" "$cache/tie_lvt.v.tmp" \
    || { echo "clip_draws_sim.sh: no clock gate or tie cell models in $stdcell" > "$log"; exit 1; }
  mv "$cache/seq_lvt.v.tmp" "$cache/seq_lvt.v"
  mv "$cache/tie_lvt.v.tmp" "$cache/tie_lvt.v"
fi
define_options=""
if [ "$defines" != "-" ]; then
  for define in $(echo "$defines" | tr ',' ' '); do define_options="$define_options -D$define"; done
fi
# shellcheck disable=SC2046,SC2086
exec poppy sim --threads 1 --build-threads 1 --cache "$cache/sim" --timescale 1ns/1ps $define_options \
  "$cache/seq_lvt.v" "$cache/tie_lvt.v" $(cat "$files") --top pac_tb "$@" > "$log" 2>&1
