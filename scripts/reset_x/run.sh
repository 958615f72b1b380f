#!/usr/bin/env bash
# ==========================================================================
# run.sh : reset X check of fbwc_top in Icarus
# ==========================================================================
# run.sh --out DIR [--rtl] [--top V --ingress V --slice V]
#        [--core-reset NS] [--ring-reset NS] [--window NS] [--resolutions FILE]
# Exits with 0 when every control signal is known, 1 when one is X, and 2
# when the check cannot run.

set -u -o pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
repository=$(cd "$here/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7

mode=gate
out=""
top_netlist=$repository/build/fbwc_top/6_final.v
ingress_netlist=$repository/build/fbwc_ingress/6_final.v
slice_netlist=$repository/build/fbwc_slice/6_final.v
core_reset=40
ring_reset=40
window=100
resolutions=$here/resolutions.txt

fail() {
  echo "reset_x: ERROR: $*"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --out)         out=$2; shift ;;
    --rtl)         mode=rtl ;;
    --top)         top_netlist=$2; shift ;;
    --ingress)     ingress_netlist=$2; shift ;;
    --slice)       slice_netlist=$2; shift ;;
    --core-reset)  core_reset=$2; shift ;;
    --ring-reset)  ring_reset=$2; shift ;;
    --window)      window=$2; shift ;;
    --resolutions) resolutions=$2; shift ;;
    *)             fail "unknown option $1" ;;
  esac
  shift
done
[ -n "$out" ] || fail "--out is required"

start=$SECONDS
elapsed() {
  echo "reset_x: $1 done after $((SECONDS - start)) s"
}

# --------------------------------------------------------------------------
# Tools and inputs
# --------------------------------------------------------------------------

for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

macros=("$repository"/rtl/macros/fakeregfile_64x64.v "$repository"/rtl/macros/fakeregfile_128x64.v)
if [ $mode = rtl ]; then
  design=("$repository"/rtl/*.v "${macros[@]}")
else
  design=("$top_netlist" "$ingress_netlist" "$slice_netlist" "${macros[@]}")
  liberty=()
  for group in SEQ INVBUF AO OA SIMPLE; do
    for flavour in RVT LVT SLVT; do
      liberty+=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*)
    done
  done
  lefs=("$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
  [ ${#liberty[@]} -eq 15 ] || fail "expected 15 Liberty files in $platform/lib/NLDM, found ${#liberty[@]}"
  for file in "${liberty[@]}" "${lefs[@]}" "$resolutions"; do
    [ -f "$file" ] || fail "missing $file"
  done
fi
for file in "${design[@]}" "$here"/reset_x_tb.v; do
  [ -s "$file" ] || fail "missing or empty $file"
done

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/reset_x.vvp "$out"/reset_x.log
echo "reset_x: $mode run in $out"
for file in "${design[@]}"; do
  echo "reset_x: design $file"
done

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

models=()
roots=(-s reset_x_tb)
if [ $mode = gate ]; then
  script=""
  for file in "${liberty[@]}"; do
    script+="read_liberty -ignore_miss_func $file; "
  done
  script+="opt_clean -purge; techmap -map $here/reset_x_map.v; opt_clean -purge; "
  script+="write_verilog -noattr $out/liberty_cells.v"
  yosys -q -l "$out"/liberty_cells.log -p "$script" > /dev/null \
    || fail "cell models from Liberty failed, see $out/liberty_cells.log"
  python3 "$here"/netlist_tools.py models --liberty "${liberty[@]}" --lef "${lefs[@]}" \
    --output "$out"/extra_cells.v || fail "clock gate and physical cell models failed"
  models=("$here"/reset_x_cells.v "$out"/liberty_cells.v "$out"/extra_cells.v)

  iverilog -g2012 -o "$out"/model_check.vvp -s model_check_tb "$here"/model_check_tb.v "${models[@]}" \
    > "$out"/model_check.log 2>&1 || fail "model check does not compile, see $out/model_check.log"
  vvp -n "$out"/model_check.vvp >> "$out"/model_check.log 2>&1
  grep -q '^model_check: RESULT PASS' "$out"/model_check.log \
    || { grep '^model_check: FAIL' "$out"/model_check.log; fail "cell models fail the X check"; }
  grep '^model_check: [0-9]' "$out"/model_check.log
  elapsed "cell models"
fi

# Every flop and latch must start at X, so no model or netlist may carry an
# initial block or a declaration with a value.
initialized=$(grep -nE '\binitial\b|^\s*reg\b[^;]*=' "${design[@]}" "${models[@]}" | head -5)
[ -z "$initialized" ] || fail "initial values in the design or models: $initialized"

# --------------------------------------------------------------------------
# Proven X pessimism
# --------------------------------------------------------------------------

resolve=()
if [ $mode = gate ]; then
  python3 "$here"/netlist_tools.py resolve --list "$resolutions" \
    --netlist fbwc_top="$top_netlist" fbwc_ingress="$ingress_netlist" fbwc_slice="$slice_netlist" \
    --cells "$out"/liberty_cells.v "$out"/extra_cells.v --liberty "${liberty[@]}" \
    --work "$out"/resolve --output "$out"/resolve.v || fail "resolution of X pessimism failed"
  resolve=("$out"/resolve.v)
  roots+=(-s reset_x_resolve)
  elapsed "resolution"
fi

# --------------------------------------------------------------------------
# Compile and run
# --------------------------------------------------------------------------

iverilog -g2012 -o "$out"/reset_x.vvp "${roots[@]}" "$here"/reset_x_tb.v "${models[@]}" "${resolve[@]}" \
  "${design[@]}" > "$out"/compile.log 2>&1 || { tail -20 "$out"/compile.log; fail "compile failed, see $out/compile.log"; }
elapsed "compile"

vvp -n "$out"/reset_x.vvp +core_reset_ns=$core_reset +ring_reset_ns=$ring_reset +window_ns=$window \
  > "$out"/reset_x.log 2>&1
status=$?
grep '^reset_x:' "$out"/reset_x.log
elapsed "simulation"
[ $status -eq 0 ] || fail "simulation exited with $status, see $out/reset_x.log"
if grep -qiE '^(error|.*: error)' "$out"/reset_x.log; then
  fail "simulation reported errors, see $out/reset_x.log"
fi
grep -q '^reset_x: RESULT PASS$' "$out"/reset_x.log && exit 0
grep -q '^reset_x: RESULT FAIL$' "$out"/reset_x.log && exit 1
fail "no result in $out/reset_x.log"
