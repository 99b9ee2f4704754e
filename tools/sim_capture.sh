#!/bin/sh
# Capture testbench run in the simulator

# Run gate netlists without specify blocks, so that cell delays are zero
# and every flop starts unknown. Both the build and the run are held to
# four threads, since layout runs share the machine.
set -e
top=$1
filelist=$2
shift 2
exec poppy sim -f "$filelist" --top "$top" -nospecify --threads 4 --build-threads 4 --seed 1 "$@"
