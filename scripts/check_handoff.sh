#!/bin/bash
# Open each view of a hand-off folder once, as a user of the hand-off would:
# OpenROAD and OpenSTA read the LEFs, the Liberty files, the routed
# netlists with their SPEF and SDC files; KLayout reads both GDS files; the
# pin order, the budgets and the manifest are checked against the LEFs and
# the files; every text file is searched for paths outside the folder and
# the kit. One PASS or FAIL line an item, then HANDOFF CHECK PASS or FAIL.
#
# Usage: scripts/check_handoff.sh [HANDOFF_DIR]   (default build/handoff)
# PYTHON names a Python with KLayout's module (default $PYTHON_EXE),
# HANDOFF_THREADS the threads of each session (default 4), and
# HANDOFF_LOGS the folder for the sessions' logs (default HANDOFF_DIR
# with _check_logs added).
set -uo pipefail
folder=${1:-build/handoff}
python=${PYTHON:-${PYTHON_EXE:-python3}}
# Name the folder from where the check was started, then run in the repository
folder=$(realpath -m -s -- "$folder")
logs=()
if [[ -n "${HANDOFF_LOGS:-}" ]]; then
  logs=(--logs "$(realpath -m -s -- "$HANDOFF_LOGS")")
fi
cd "$(dirname "$0")/.." || exit 1
if [[ -z "${FLOW_HOME:-}" || ! -d "$FLOW_HOME/platforms/asap7" ]]; then
  echo "FAIL  kit                            no ASAP7 platform under FLOW_HOME='${FLOW_HOME:-}'"
  echo "HANDOFF CHECK FAIL: 1 of 1 items: kit"
  exit 1
fi
if ! "$python" -c 'import pya' 2>/dev/null; then
  echo "FAIL  klayout                        $python has no KLayout module"
  echo "HANDOFF CHECK FAIL: 1 of 1 items: klayout"
  exit 1
fi
exec "$python" scripts/check_handoff.py --threads "${HANDOFF_THREADS:-4}" "${logs[@]}" "$folder"
