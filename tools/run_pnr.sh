#!/bin/sh
# Layout check run in the router
# Usage: tools/run_pnr.sh SCRIPT.tcl
set -e
exec laypnr -no_init -no_splash -threads 4 -exit "$@"
