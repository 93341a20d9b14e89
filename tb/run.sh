#!/usr/bin/env bash
# Build and run the top-level testbench
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build/models"
tests=(workload latency_hr latency_lr latency_rep_hr latency_rep_lr clock_switch resets preamble tones apb backpressure
  single_tone single_tone_long readout_stall readout_stall_hold dmrs_wrap_12 dmrs_wrap_6 dmrs_wrap_f2 preamble_tie
  preamble_tie_pair)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# Collect the RTL named in design.json, taking a unit from $build/stubs/ while its file is missing
# or while BENCH_STUBS names it (for example BENCH_STUBS="ulrx_fft ulrx_demod").
# BENCH_HYPOTHESES=N (1 to 4) builds the bench on a copy of rtl/ulrx.sv in $build/ whose
# PRACH_HYPOTHESES default is N, since the bench itself sets no parameter of the block.
sources=$(BENCH_STUBS="${BENCH_STUBS:-}" STUB_DIR="$build/stubs" BUILD_DIR="$build" \
  HYPOTHESES="${BENCH_HYPOTHESES:-}" python3 - <<'EOF'
import json, os, re
design = json.load(open("design.json"))
forced = os.environ["BENCH_STUBS"].split()
hypotheses = os.environ["HYPOTHESES"]
if hypotheses and hypotheses not in ("1", "2", "3", "4"):
    raise SystemExit(f"BENCH_HYPOTHESES must be 1 to 4, not {hypotheses}")
for path in design["files"]:
    name = os.path.basename(path)
    stub = os.path.join(os.environ["STUB_DIR"], name)
    if hypotheses and name == "ulrx.sv":
        text, count = re.subn(r"parameter int PRACH_HYPOTHESES = \d+\b", f"parameter int PRACH_HYPOTHESES = {hypotheses}",
                              open(path).read())
        if count != 1:
            raise SystemExit(f"{path}: expected one PRACH_HYPOTHESES default, found {count}")
        copy = os.path.join(os.environ["BUILD_DIR"], f"ulrx_h{hypotheses}.sv")
        open(copy, "w").write(text)
        print(copy)
    elif os.path.exists(path) and name[:-3] not in forced:
        print(path)
    elif os.path.exists(stub):
        print(stub)
    else:
        raise SystemExit(f"neither {path} nor {stub} exists")
EOF
)
echo "sources:" $sources

# Take the delay-free SRAM models, which match the kit's cycle behaviour and simulate faster
cp tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v "$build/models/"

# Write functional models of the kit cells that the RTL instantiates
python3 - $sources > "$build/models/cells.v" <<'EOF'
import re, sys
names = set()
for path in sys.argv[1:]:
    names |= set(re.findall(r"\b(sky130_fd_sc_hd__\w+)", open(path).read()))
for name in sorted(names):
    kind = name.split("__")[1].rsplit("_", 1)[0]
    if kind == "dlclkp":
        print(f"module {name} (output GCLK, input GATE, input CLK);\n"
              "  reg latched;\n  always @(CLK or GATE) if (!CLK) latched = GATE;\n"
              "  assign GCLK = CLK & latched;\nendmodule")
    elif kind in ("or2", "and2", "nor2", "nand2", "xor2"):
        op = {"or2": "A | B", "and2": "A & B", "nor2": "~(A | B)", "nand2": "~(A & B)", "xor2": "A ^ B"}[kind]
        out = "Y" if kind in ("nor2", "nand2") else "X"
        print(f"module {name} (output {out}, input A, input B);\n  assign {out} = {op};\nendmodule")
    elif kind in ("mux2", "mux2i"):
        out, op = ("X", "S ? A1 : A0") if kind == "mux2" else ("Y", "~(S ? A1 : A0)")
        print(f"module {name} (output {out}, input A0, input A1, input S);\n  assign {out} = {op};\nendmodule")
    elif kind in ("buf", "clkbuf", "clkdlybuf4s50", "dlygate4sd3"):
        print(f"module {name} (output X, input A);\n  assign X = A;\nendmodule")
    elif kind in ("inv", "clkinv"):
        print(f"module {name} (output Y, input A);\n  assign Y = ~A;\nendmodule")
    else:
        sys.exit(f"no bench model for {name}")
EOF

# Build once
echo "building the bench"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module ulrx_tb -Itb -y rtl -Mdir "$build/obj" -o ulrx_tb \
  "$build"/models/*.v $sources tb/ulrx_tb.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

# Run each test from the project root, as the sign-off does
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
status=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  if ! "$build/obj/ulrx_tb" "+test=$test" "+period_ns=$period" > "$build/$test.log" 2>&1; then
    echo "$test: simulator exited with an error"
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$build/$test.log" | tail -n 1)
  figures=$(grep '^FIGURE' "$build/$test.log" | cut -d' ' -f2- | tr '\n' ' ' || true)
  printf '%-14s %6.1f s  %s  %s\n' "$test" "$seconds" "$last" "$figures"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/$test.log"; then
    status=1
  fi
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
