#!/usr/bin/env bash
set -euo pipefail
if [[ $# -lt 2 ]]; then
  echo "usage: $0 NETLIST FOLDER [STAGES], with TOP, RTL_FILES and THREADS set" >&2
  exit 2
fi

netlist=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
stages=${3:+$(realpath "$3")}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
)
rtl=()
for file in $RTL_FILES; do
  rtl+=("$(realpath "$file")")
done

# eqcheck refuses inputs in its working folder and paths through links
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
cd "$work"
cp "$netlist" in/net.v
if [[ -n "$stages" ]]; then
  cp -r "$stages" in/stages
fi

# A placed netlist has its scan chains stitched, so its pads are plain wires in both
# designs: as library boxes their outputs are free, and scan_en held at its pin would
# not reach the scan enables behind its pad. Supply pads carry no signal and are left
# out. A synthesized netlist has no scan yet, and keeps the pads as library boxes so
# that the synthesis stages, which name them, can serve as hints.
pad_lib="$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
cat > in/pads.v <<'EOF'
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule
EOF
for pad in sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss; do
  printf 'module %s ();\nendmodule\n' "$pad"
done > in/supply_pads.v

# The held scan_en reaches the scan muxes through the pad wires, so the scan outputs
# compare as functional data and stay in. The reference writer only takes whole ports off.
if [[ -n "$stages" ]]; then
  libs+=("$pad_lib")
  pad_models=()
  candidate="'in/net.v', 'in/ref.v.boxes'"
else
  pad_models=(in/pads.v in/supply_pads.v)
  candidate="'in/net.v', 'in/pads.v', 'in/ref.v.boxes'"
fi
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$TOP" "${lib_flags[@]}" -o in/ref.v --findings in/ref.findings \
  "${rtl[@]}" "${pad_models[@]}" > out/ref.log 2>&1

# where the RTL leaves a value open (a read past an array's end), the netlist may take any
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
  golden_x=dont_care
else
  golden_x=free
fi

quoted_libs=$(printf "'%s', " "${libs[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - [$candidate]"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [${quoted_libs%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'link_clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  if [[ -n "$stages" ]]; then
    echo "hints: ['in/stages']"
  else
    echo "ignored_cells: ['sg13g2_IOPadVdd', 'sg13g2_IOPadVss', 'sg13g2_IOPadIOVdd', 'sg13g2_IOPadIOVss']"
  fi
  echo "threads: $THREADS"
  echo "budget_wall_s: 3000"
  echo "report_json: 'out/report.json'"
  echo "log_file: 'out/eqcheck.log'"
} > job.yaml

eqcheck --config job.yaml > out/verdict.txt 2>&1 && status=0 || status=$?
grep -h "Verdict" out/verdict.txt || tail -n 5 out/verdict.txt
exit $status
