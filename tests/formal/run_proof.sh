#!/bin/sh
# One mutant proof of tests/formal, run from the repository root

name=$1
log_dir=build/formal
log=$log_dir/$name${MUTANT_MODE:+.$MUTANT_MODE}.log
mkdir -p $log_dir

# An undecided or timed-out proof fails like a disproved one.
timeout 3600 yosys -c tests/formal/$name.tcl > $log 2>&1
status=$?
verdict=$(grep -o -m 1 -e 'Induction step proven: SUCCESS!' -e 'Property proved\.' $log)

if [ $status -eq 0 ] && [ -n "$verdict" ]; then
    echo "PROVED $name ($verdict)"
    exit 0
fi
echo "NOT PROVED $name${MUTANT_MODE:+ with $MUTANT_MODE} (exit $status, see $log)"
grep -m 3 -E '^ERROR|FAIL!|asserted in frame' $log
exit 1
