#!/bin/bash
# Reset X-propagation check
set -uo pipefail

usage() {
  echo "usage: $0 rtl [OUT_DIR]"
  echo "       $0 netlist TOP_NETLIST BANK_NETLIST [OUT_DIR]"
  echo "RESET X FAIL: wrong arguments"
  exit 2
}

fail() {
  echo "RESET X FAIL: $*"
  exit 1
}

kind=${1:-}
case "$kind" in
  rtl)
    out=${2:-build/own_checks/reset_x_rtl}
    ;;
  netlist)
    [ $# -ge 3 ] || usage
    top_netlist=$2
    bank_netlist=$3
    out=${4:-build/own_checks/reset_x_netlist}
    ;;
  *)
    usage
    ;;
esac
rtl_dir=${RTL_DIR:-rtl}
macro_dir=${MACRO_DIR:-macros}
cycles=${CYCLES:-10000}
time_limit=${TIME_LIMIT:-3600}
bench=${BENCH:-tests/reset_x_tb.sv}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
macros="$macro_dir/fakeregfile_32x46.sv $macro_dir/fakeregfile_128x64.sv $macro_dir/fakeram7_64x256.sv"

# Check tools and inputs
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_files="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"
for file in $bench $macros $kit_files; do
  [ -f "$file" ] || fail "$file not found"
done
rm -rf "$out"
mkdir -p "$out"
echo "reset_x: $kind simulation in $out, $cycles cycles"

if [ "$kind" = rtl ]; then
  command -v yosys > /dev/null || fail "yosys not found"
  rtl_files="$rtl_dir/pag_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/pag_pkg\.sv$' | tr '\n' ' ')"
  for file in $rtl_files; do
    [ -f "$file" ] || fail "$file not found"
  done

  # Elaborate the RTL into plain Verilog, macros and the clock gate left out
  # Icarus cannot elaborate a variable index into a two-dimensional packed
  # array (pag_bank_set, pag_hub_collect), so Yosys elaborates the RTL and
  # Icarus simulates the result, with four-state values and no optimization.
  echo "reset_x: elaborating $(echo $rtl_files | wc -w) RTL files with Yosys"
  export TMPDIR=${TMPDIR:-/tmp}
  cat > "$out/elaborate.ys" <<EOF
read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_slang --ignore-assertions --top pag --blackboxed-module fakeregfile_32x46 --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram7_64x256 $rtl_files $macros
hierarchy -check -top pag
write_verilog -noattr $out/pag_rtl.v
EOF
  if ! yosys -q -l "$out/yosys.log" -s "$out/elaborate.ys" > /dev/null 2>&1; then
    tail -n 20 "$out/yosys.log"
    fail "Yosys could not elaborate the RTL, see $out/yosys.log"
  fi
  design="$out/pag_rtl.v"
else
  for file in "$top_netlist" "$bank_netlist"; do
    [ -f "$file" ] || fail "not built: $file does not exist"
  done

  # Write LVT and SLVT twins of the kit's RVT cell models
  # A flop's output waits 10 ps, so that in a zero-delay simulation no flop
  # behind a clock buffer or gate takes its neighbour's new value.
  awk -f "$(dirname "$0")/cell_twins.awk" $kit_files > "$out/cell_twins.body" || fail "could not write the cell twins"
  { echo '`timescale 1ns / 1ps'; cat "$out/cell_twins.body"; } > "$out/cell_twins.v"
  rm "$out/cell_twins.body"
  twins=$(grep -c '^module' "$out/cell_twins.v")
  [ "$twins" -gt 300 ] || fail "only $twins cell twins written"
  echo "reset_x: wrote $twins LVT and SLVT cell twins"
  design="$top_netlist $bank_netlist $out/cell_twins.v"
fi

# Compile the bench, the design, the macro models and the kit's cells
library=""
for file in $kit_files; do
  library="$library -l $file"
done
echo "reset_x: compiling with Icarus Verilog"
iverilog -g2012 -o "$out/sim.vvp" -s reset_x_tb $bench $design $macros $library > "$out/compile.log" 2>&1
status=$?
grep -v -e 'ifnone with an edge-sensitive path' -e 'constant selects in always_\* processes' "$out/compile.log" | head -n 20
[ $status -eq 0 ] || fail "Icarus could not compile the design, see $out/compile.log"

# Run with a time limit
echo "reset_x: running, at most $time_limit s"
start=$(date +%s)
timeout "$time_limit" vvp -n "$out/sim.vvp" +cycles=$cycles > "$out/sim.log" 2>&1
status=$?
grep '^reset_x:' "$out/sim.log"
echo "reset_x: simulation took $(( $(date +%s) - start )) s"
[ $status -ne 124 ] || fail "time-out after $time_limit s"
if [ $status -ne 0 ] || ! grep -q '^RESET X PASS' "$out/sim.log"; then
  grep -v '^reset_x:' "$out/sim.log" | tail -n 5
  fail "$kind, see $out/sim.log"
fi
echo "$(grep '^RESET X PASS' "$out/sim.log") ($kind)"
