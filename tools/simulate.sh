#!/usr/bin/env bash
# Four-state simulation
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: simulate.sh TOP ARGUMENT_FILE [OPTIONS]" >&2
  exit 2
fi
top=$1
arguments=$2
shift 2
simulator=${POPPY:-poppy}
if ! command -v "$simulator" > /dev/null; then
  echo "simulate: $simulator not found" >&2
  exit 2
fi

# The kit's cell models run from X only with their specify blocks off
exec "$simulator" sim -f "$arguments" --top "$top" --timescale 1ns/1ps -nospecify \
  --seed "${SIM_SEED:-1}" --threads "${THREADS:-3}" --build-threads "${THREADS:-3}" "$@"
