#!/bin/bash
# Four-state reset check
set -euo pipefail
cd "$(dirname "$0")/.."

# Icarus 13 rejects some of the RTL's variable selects, array copies and enum
# assignments, so Yosys elaborates it first (processes only, no optimisation)
# and Icarus runs the result. Case statements become mux trees, so an unknown
# select gives an unknown result. A netlist as the second argument stands in
# for rdr_head.
rtl=$(realpath "${1:-rtl}")
head_netlist=${2:-}
work=${FOURSTATE_WORK:-build/fourstate}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=("$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_256x16_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v)
mkdir -p "$work"

# List the RTL, leaving out the partition when its netlist stands in
sources=("$rtl"/rdr_gf_pkg.sv)
for file in "$rtl"/*.sv; do
  name=$(basename "$file" .sv)
  if [ "$name" = rdr_gf_pkg ] || { [ -n "$head_netlist" ] && [ "$name" = rdr_head ]; }; then
    continue
  fi
  sources+=("$file")
done

# Elaborate the RTL with the cells, macros and partition as black boxes
echo "fourstate: elaborating ${#sources[@]} files from $rtl"
{
  echo "read_verilog -sv -lib tb/models/kit_cells.sv"
  echo "read_verilog -lib -DFUNCTIONAL ${macros[*]}"
  if [ -n "$head_netlist" ]; then
    echo "read_verilog -lib $head_netlist"
  fi
  # Assertions are left out, as in synthesis: the benches check them, and
  # this Yosys's read_slang stops at an assertion with $past.
  echo "read_slang --ignore-assertions --top rdr_top ${sources[*]}"
  echo "hierarchy -top rdr_top"
  echo "proc"
  echo "pmuxtree"
  echo "bwmuxmap"
  echo "opt_clean"
  echo "write_verilog -noattr $work/rdr_top_elab.v"
} >"$work/elab.ys"
yosys -q -l "$work/elab.log" "$work/elab.ys" >/dev/null

# Compile the bench, with the kit's own models under a netlist
models=(tb/models/kit_cells.sv)
if [ -n "$head_netlist" ]; then
  echo "fourstate: rdr_head from $head_netlist"
  models=("$cells"/sg13g2_udp.v "$cells"/sg13g2_stdcell.v "$head_netlist")
fi
echo "fourstate: compiling with Icarus"
iverilog -g2012 -DFUNCTIONAL -o "$work/fourstate.vvp" -s fourstate_tb \
  "${models[@]}" \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "${macros[@]}" \
  "$work/rdr_top_elab.v" tb/fourstate_tb.sv >"$work/compile.log" 2>&1 || {
  tail -n 20 "$work/compile.log"
  echo "fourstate: compile failed"
  exit 1
}

# Run it and judge the last line
echo "fourstate: simulating"
vvp -n "$work/fourstate.vvp" | tee "$work/fourstate.log"
grep -qx "FOURSTATE PASS" "$work/fourstate.log"
