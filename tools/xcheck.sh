#!/bin/bash
# ------------------------------------------------------------------
# xcheck.sh
# Four-state reset check of the top in poppy
# ------------------------------------------------------------------

# xcheck.sh rtl WORK_DIR [RTL_DIR]
# xcheck.sh netlist WORK_DIR TOP_NETLIST ENGINE_NETLIST
set -euo pipefail

mode=${1:?rtl or netlist}
work=${2:?work folder}
threads=${XCHECK_THREADS:-1}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
bench=tests/xprop/me_xprop_tb.sv

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

cells=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)

case "$mode" in
  rtl)
    rtl_dir=${3:-rtl}
    design=()
    for name in $(python3 scripts/design_files.py designs/me_top.json files); do
      design+=("$rtl_dir/${name#rtl/}")
    done
    ;;
  netlist)
    design=("${3:?top netlist}" "${4:?engine netlist}")
    ;;
  *)
    echo "xcheck: unknown mode $mode" >&2
    exit 1
    ;;
esac

mkdir -p "$work"
list=$work/files.f
log=$work/xcheck.log
echo "-DFUNCTIONAL" > "$list"
for file in "${cells[@]}" "${design[@]}" "$bench"; do
  test -f "$file" || { echo "xcheck: missing $file" >&2; exit 1; }
  echo "$file" >> "$list"
done

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

# Every flop and memory starts unknown. The cell models run without their
# timing, and the kit's functional forms are taken.
status=0
SIM_THREADS=$threads SIM_PASS_LINE='^XCHECK PASS$' \
    "$(dirname "$0")/simulate.sh" "$list" me_xprop_tb "$log" || status=$?

grep -E '^xcheck:|Error|XCHECK' "$log" | head -25 || true
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
  echo "xcheck: $mode FAILED (exit $status), see $log"
  exit 1
fi
echo "xcheck: $mode passed"
