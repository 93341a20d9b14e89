#!/bin/bash
# Clock and reset unit test, Icarus with the PDK's functional cell models
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/input/clkrst}
cells=${PDK_ROOT:?PDK_ROOT is not set}/${PDK:-sky130A}/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

echo "compiling clkrst bench into $build"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s tb_clkrst -o "$build/tb_clkrst.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$root/rtl/ulrx_pkg.sv" "$root/rtl/ulrx_sync.sv" "$root/rtl/ulrx_clkgate.sv" \
  "$root/rtl/ulrx_clkor.sv" "$root/rtl/ulrx_clkmux.sv" "$root/rtl/ulrx_clkrst.sv" \
  "$root/tests/unit/clkrst/tb_clkrst.sv"

echo "running clkrst bench"
vvp -n "$build/tb_clkrst.vvp" "$@" | grep -v '\$finish called' | tee "$build/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"
