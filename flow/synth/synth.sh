#!/bin/sh
# ===========================================================================
# synth.sh : synthesize one level and report its cells
# ===========================================================================
set -eu

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: flow/synth/synth.sh LEVEL [OUTDIR]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
outdir=${2:-$root/build/$level}

case $level in
  fbwc_ingress|fbwc_slice|fbwc_top) ;;
  *) echo "synth.sh: unknown level $level" >&2; exit 2 ;;
esac

mkdir -p "$outdir"
outdir=$(cd "$outdir" && pwd)

# One thread each for Yosys and ABC; ABC hangs on a long TMPDIR.
export TMPDIR=/tmp
export OMP_NUM_THREADS=1
export SYNTH_LEVEL=$level
export SYNTH_OUTDIR=$outdir

yosys -q -l "$outdir/$level.synth.log" -c "$root/flow/synth/synth.tcl"
python3 "$root/flow/synth/synth_report.py" "$level" "$outdir" | tee "$outdir/$level.synth.report.txt"
