#!/bin/sh
# writes tb/cfr_tb.f, the simulator's file list of the top-level bench, from the sources present
set -e
cd "$(dirname "$0")/.."
{
  for file in rtl/*.sv tb/macros/*.sv tb/cells/*.sv tb/cfr_tb*.sv; do
    if [ -f "$file" ]; then
      echo "$file"
    fi
  done
} > tb/cfr_tb.f
