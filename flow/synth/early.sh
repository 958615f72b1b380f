#!/bin/sh
# ===========================================================================
# early.sh : early sign-off of one level's constraints
# ===========================================================================
set -eu

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: flow/synth/early.sh LEVEL [NETLIST_OR_DATABASE]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
design=${2:-build/$level/$level.synth.v}

cd "$root"
exec signoff run "signoff/$level.toml" --early "$design" -j 2
