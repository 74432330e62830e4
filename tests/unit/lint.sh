#!/bin/bash
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../rtl" && pwd)
build=$1
kit=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

for path in "$kit/verilog/sg13g2_stdcell.v" "$kit/verilog/sg13g2_io.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$path" ]; then
    echo "missing kit file $path"
    echo "lint: 0 passed, 1 failed"
    exit 1
  fi
done

liberty="read_liberty -lib $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib; read_liberty -lib $kit/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
models=(-v "$kit/verilog/sg13g2_stdcell.v" -v "$kit/verilog/sg13g2_io.v" -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for size in 2048x64 512x64 256x48; do
  liberty="$liberty; read_liberty -lib $kit/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib"
  models+=(-v "$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done

# MODULES AND THEIR SUBMODULES
# Each is linted with Verilator -Wall and synthesised alone with Yosys against the kit's views
declare -A parts
parts[clock_gate]=""
parts[sync_2ff]=""
parts[reset_sync]=""
parts[keep_buffer]=""
parts[mbist_collar]=""
parts[sram_port]="mbist_collar"
parts[mbist_ctrl]="sync_2ff clock_gate"
parts[jtag_tap]="sync_2ff"
parts[bsr_input_cell]=""
parts[bsr_output_cell]=""
parts[phdp_chip]="jtag_tap sync_2ff bsr_input_cell bsr_output_cell"
parts[sram_2048x64]="sram_port mbist_collar"
parts[sram_512x64]="sram_port mbist_collar"
parts[sram_256x48]="sram_port mbist_collar"

passed=0
failed=0
for module in $(printf '%s\n' "${!parts[@]}" | sort); do
  files=("$rtl/$module.v")
  for part in ${parts[$module]}; do
    files+=("$rtl/$part.v")
  done

  # The chip is linted around the core's stand-in, which synthesis keeps as a black box
  lint_models=("${models[@]}")
  stand_in=""
  if [ "$module" = phdp_chip ]; then
    lint_models=("$here/stub/phdp_core.v" "$here/lint_pads.v")
    stand_in="read_verilog -sv $here/stub/phdp_core.v; blackbox phdp_core;"
  fi

  if ! verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL "$here/lint_waivers.vlt" \
       "${files[@]}" "${lint_models[@]}" --top-module "$module" >"$build/$module.verilator.log" 2>&1; then
    echo "verilator $module failed:"
    grep -E '^%' "$build/$module.verilator.log" | head -n 20
    failed=$((failed + 1))
    continue
  fi

  if ! yosys -q -l "$build/$module.yosys.log" -p "$liberty; $stand_in read_verilog -sv ${files[*]}; synth -top $module; check -assert" \
       >/dev/null 2>&1; then
    echo "yosys $module failed:"
    grep -i -E 'error|warning' "$build/$module.yosys.log" | head -n 20
    failed=$((failed + 1))
    continue
  fi

  passed=$((passed + 1))
done

echo "lint: $passed passed, $failed failed"
[ $failed -eq 0 ]
