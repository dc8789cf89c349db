#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/clock_restart}
cell_model=${CELL_MODEL:-$here/slgcp_latch.sv}
threads=4

variants=(
  "plain:"
  "low_after_release:LOW_AFTER_RELEASE"
  "posedge_wait:POSEDGE_WAIT"
  "negedge_wait:NEGEDGE_WAIT"
  "edge_counter:EDGE_COUNTER"
  "enable_driven:ENABLE_DRIVEN"
  "enable_driven_low_after_release:ENABLE_DRIVEN LOW_AFTER_RELEASE"
  "enable_flop:ENABLE_FLOP"
  "enable_flop_low_after_release:ENABLE_FLOP LOW_AFTER_RELEASE"
)

mkdir -p "$out"
printf '%s\n' "$cell_model" "$root/rtl/clock_gate.sv" "$here/restart_tb.sv" > "$out/files.f"
verilator --version
poppy --version 2>&1 | head -1
failed=0

# Options of the bench check's Verilator build
verilator_options=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
                   -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique
                   --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -j "$threads"
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=")

for entry in "${variants[@]}"; do
  name=${entry%%:*}
  defines=()
  for define in ${entry#*:}; do
    defines+=("-D$define")
  done

  # VERILATOR
  dir=$out/verilator_$name
  rm -rf "$dir"
  if verilator "${verilator_options[@]}" "${defines[@]}" --Mdir "$dir" --top-module restart_tb -o bench \
       -f "$out/files.f" > "$out/verilator_$name.build.log" 2>&1 \
     && "$dir/bench" +verilator+seed+1 > "$out/verilator_$name.log" 2>&1 \
     && grep -q "^after release" "$out/verilator_$name.log"; then
    grep "^before stop\|^after release\|^counter" "$out/verilator_$name.log" | sed "s/^/verilator $name: /"
  else
    echo "verilator $name: FAILED, see $out/verilator_$name*.log"
    failed=1
  fi

  # POPPY
  if poppy sim -f "$out/files.f" --top restart_tb --seed 1 --timescale 1ns/1ps "${defines[@]}" \
       --threads "$threads" --build-threads "$threads" > "$out/poppy_$name.log" 2>&1 \
     && grep -q "^after release" "$out/poppy_$name.log"; then
    grep "^before stop\|^after release\|^counter" "$out/poppy_$name.log" | sed "s/^/poppy $name: /"
  else
    echo "poppy $name: FAILED, see $out/poppy_$name.log"
    failed=1
  fi
done

exit $failed
