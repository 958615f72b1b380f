#!/usr/bin/env bash
# ==========================================================================
# selftest.sh : reset_x must fail on a short reset and a cut reset
# ==========================================================================
# selftest.sh --out DIR [--top V --ingress V --slice V]
# Exits with 0 when both faulty runs fail on the expected signal.

set -u -o pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
repository=$(cd "$here/../.." && pwd)

out=""
top_netlist=$repository/build/fbwc_top/6_final.v
ingress_netlist=$repository/build/fbwc_ingress/6_final.v
slice_netlist=$repository/build/fbwc_slice/6_final.v

while [ $# -gt 0 ]; do
  case $1 in
    --out)     out=$2; shift ;;
    --top)     top_netlist=$2; shift ;;
    --ingress) ingress_netlist=$2; shift ;;
    --slice)   slice_netlist=$2; shift ;;
    *)         echo "reset_x-selftest: ERROR: unknown option $1"; exit 2 ;;
  esac
  shift
done
[ -n "$out" ] || { echo "reset_x-selftest: ERROR: --out is required"; exit 2; }
mkdir -p "$out"
failures=0

# A faulty run passes the self-test only when run.sh exits with 1 and the
# expected control signal is among the failures.
expect_failure() {
  local name=$1 signal=$2 status=$3 log=$4
  grep -E '^reset_x: (FAIL|ERROR|RESULT)' "$log" | sed "s/^/  /"
  if [ "$status" -eq 1 ] && grep -qE "^reset_x: FAIL control $signal " "$log"; then
    echo "reset_x-selftest: ok   $name fails on $signal"
  else
    echo "reset_x-selftest: FAIL $name: exit $status, no X reported on $signal"
    failures=$((failures + 1))
  fi
}

# --------------------------------------------------------------------------
# Ring reset of one ring_clk cycle instead of four
# --------------------------------------------------------------------------

"$here"/run.sh --out "$out"/short_reset --ring-reset 10 \
  --top "$top_netlist" --ingress "$ingress_netlist" --slice "$slice_netlist" > "$out"/short_reset.log 2>&1
expect_failure "ring reset of 10 ns" ring_out_valid $? "$out"/short_reset.log

# --------------------------------------------------------------------------
# Flop behind quad0_ready without reset
# --------------------------------------------------------------------------

mkdir -p "$out"/cut_reset
python3 "$here"/netlist_tools.py mutate --netlist "$ingress_netlist" \
  --cells "$out"/short_reset/liberty_cells.v "$out"/short_reset/extra_cells.v \
  --port quad0_ready --output "$out"/cut_reset/fbwc_ingress.v
if [ $? -ne 0 ]; then
  echo "reset_x-selftest: ERROR: mutation of $ingress_netlist failed"
  exit 2
fi
"$here"/run.sh --out "$out"/cut_reset --ingress "$out"/cut_reset/fbwc_ingress.v \
  --top "$top_netlist" --slice "$slice_netlist" > "$out"/cut_reset.log 2>&1
expect_failure "quad0_ready flop without reset" quad0_ready $? "$out"/cut_reset.log

if [ $failures -eq 0 ]; then
  echo "reset_x-selftest: RESULT PASS"
  exit 0
fi
echo "reset_x-selftest: RESULT FAIL"
exit 1
