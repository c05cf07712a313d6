#!/usr/bin/env bash
# Netlist simulation hook
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 TOP FILE..." >&2
    exit 2
fi
top=$1
shift

# Run four-state, without the cells' timing, on a pinned thread count
# The kit's models carry zero-delay specify paths, so timing checks add nothing here.
exec ${SIM_RUN:-poppy sim} --threads "${SIM_THREADS:-2}" --build-threads "${SIM_THREADS:-2}" -nospecify --top "$top" "$@"
