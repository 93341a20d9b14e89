#!/bin/bash
# Synthesis repeat test

root=$1
make_command=${MAKE:-make}

# Start two syntheses in empty folders, without the stage cache
rm -rf "$root/a" "$root/b"
mkdir -p "$root/a" "$root/b"
for run in a b; do
  echo "synth-repeat: synthesizing in $root/$run"
  $make_command --no-print-directory synth CACHE_DIR= FLOW="$root/$run" > "$root/$run.log" 2>&1 &
  eval "pid_$run=$!"
done

# Wait for both runs
failed=0
for run in a b; do
  eval "pid=\$pid_$run"
  if wait "$pid"; then
    echo "synth-repeat: run $run done"
  else
    echo "synth-repeat: run $run FAILED, see $root/$run.log"
    failed=1
  fi
done

# Compare the netlists
for run in a b; do
  netlist=$root/$run/synth/ulrx.v
  if [ -s "$netlist" ]; then
    eval "hash_$run=$(sha256sum "$netlist" | cut -c1-64)"
  else
    eval "hash_$run=missing"
    failed=1
  fi
  eval "echo \"synth-repeat: $netlist \$hash_$run\""
done
if [ $failed -eq 0 ] && [ "$hash_a" = "$hash_b" ]; then
  echo "synth-repeat: PASS, both netlists are the same"
  exit 0
fi
echo "synth-repeat: FAIL, the netlists differ or one is missing"
exit 1
