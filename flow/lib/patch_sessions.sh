#!/bin/bash
# Run the patch step of flow/lib/patch.tcl, and run it again in a fresh
# session while its route stops with nets to route again.
#
# Usage: flow/lib/patch_sessions.sh AGAIN_FILE COMMAND...
#
# COMMAND is the stage's OpenROAD session. A route that stops on a pin
# without an access point, or with markers between nets, writes the nets to
# route again to AGAIN_FILE (PATCH_AGAIN_FILE in the session), adding them
# to the nets that the file held; the next session starts again from the
# stage's input database and routes those nets with the others. The stage
# fails when a session fails for another reason, when a stop adds no net
# (the next session would repeat the last), or after PATCH_SESSIONS
# sessions (4 unless set). PATCH_FIRST_ROUTE_ROUNDS, for a bad-input run,
# reaches the first session alone.
set -uo pipefail
if [[ $# -lt 2 ]]; then
  echo "usage: $0 AGAIN_FILE COMMAND..." >&2
  exit 2
fi
again=$1
shift
sessions=${PATCH_SESSIONS:-4}
first_rounds=${PATCH_FIRST_ROUTE_ROUNDS:-}
unset PATCH_FIRST_ROUTE_ROUNDS
rm -f -- "$again"
for ((session = 1; session <= sessions; session++)); do
  echo "patch session $session of $sessions"
  before=""
  if [[ -f $again ]]; then
    before=$(sha256sum < "$again")
  fi
  settings=(PATCH_AGAIN_FILE="$again")
  if [[ $session -eq 1 && -n $first_rounds ]]; then
    settings+=(PATCH_FIRST_ROUTE_ROUNDS="$first_rounds")
  fi
  env "${settings[@]}" "$@"
  status=$?
  if [[ $status -eq 0 ]]; then
    echo "patch session $session of $sessions passed"
    exit 0
  fi
  if [[ ! -s $again ]]; then
    echo "patch session $session failed (exit $status) with no nets to route again"
    exit 1
  fi
  if [[ $(sha256sum < "$again") == "$before" ]]; then
    echo "patch session $session failed (exit $status) and added no net to route again"
    exit 1
  fi
  echo "patch session $session stopped with $(wc -l < "$again") nets to route again"
done
echo "patch: no session of $sessions routed cleanly"
exit 1
