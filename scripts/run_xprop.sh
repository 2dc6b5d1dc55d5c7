#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/xprop
mkdir -p "$out"
export TMPDIR=/tmp
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram_v=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json; d = json.load(open('designs/iona_spmv.json')); print(' '.join(d['files']))")

# Elaborate the RTL into plain Verilog, since Icarus reads only part of SystemVerilog
echo "xprop: elaborating the RTL with Yosys"
yosys -q -p "read_liberty -lib $sram_lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib $sram_lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
  read_slang --ignore-assertions $files --top iona_spmv; hierarchy -top iona_spmv; proc; bwmuxmap; opt_clean; \
  write_verilog -noattr $out/iona_spmv_elab.v"

# Compile with the kit's SRAM models
echo "xprop: compiling with Icarus"
chains=$(python3 -c "import re; t = open('rtl/iona_pkg.sv').read(); v = lambda n: int(re.search(r'localparam int ' + n + r'\s*=\s*(\d+);', t).group(1)); print(v('TOP_CHAINS') + v('LANES') * v('LANE_CHAINS'))")
iverilog -g2012 -o "$out/xprop.vvp" -s iona_xprop_tb -Piona_xprop_tb.CHAINS=$chains tests/xprop/iona_xprop_tb.sv "$out/iona_spmv_elab.v" \
  "$sram_v/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$sram_v/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram_v/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram_v/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram_v/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" 2> "$out/iverilog.log" || { cat "$out/iverilog.log"; exit 1; }

# Run, and pass only on the pass line
echo "xprop: simulating $*"
vvp -n "$out/xprop.vvp" "$@" | tee "$out/xprop.log"
grep -q "^XPROP PASS" "$out/xprop.log"
