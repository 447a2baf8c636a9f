#!/bin/bash
# Show that the hand-off check fails on bad input. A copy of a hand-off
# folder, made of hard links, gets two pins of its pin order swapped, one
# Liberty file removed and a path outside the folder named in one SDC
# file; the check must then end in HANDOFF CHECK FAIL with a FAIL line on
# the pin order, on that Liberty file, on the paths and on the manifest.
# The hand-off folder itself is not changed.
#
# Usage: scripts/check_handoff_selftest.sh HANDOFF_DIR SCRATCH_DIR
set -uo pipefail
if (($# != 2)); then
  echo "usage: $0 HANDOFF_DIR SCRATCH_DIR" >&2
  exit 2
fi
source_dir=$(realpath -m -s -- "$1")
bad=$(realpath -m -s -- "$2")/bad_handoff
here=$(dirname "$(realpath -- "$0")")
if [[ ! -f "$source_dir/MANIFEST.txt" ]]; then
  echo "SELFTEST FAIL: no hand-off folder at $source_dir"
  exit 1
fi

rm -rf "$bad" "${bad}_check_logs"
mkdir -p "$(dirname "$bad")"
cp -al "$source_dir" "$bad" || cp -a "$source_dir" "$bad" || exit 1

# Swap the pins at places 2 and 3 of the south edge. The file is written
# anew, so that the hard link to the hand-off's copy is broken.
csv=$bad/pag/pin_order.csv
awk -F, 'BEGIN { OFS = "," }
  $1 == "south" && $2 == 2 { first = NR }
  { line[NR] = $0; edge[NR] = $1; order[NR] = $2; pin[NR] = $3; layer[NR] = $4 }
  END {
    if (!first || edge[first + 1] != "south" || order[first + 1] != 3) exit 1
    for (i = 1; i <= NR; i++) {
      if (i == first) print edge[i], order[i], pin[i + 1], layer[i]
      else if (i == first + 1) print edge[i], order[i], pin[i - 1], layer[i]
      else print line[i]
    }
  }' "$csv" > "$csv.new" || { echo "SELFTEST FAIL: cannot swap pins in $csv"; exit 1; }
mv "$csv.new" "$csv"
echo "selftest: swapped in $csv:"
diff <(grep '^south,[23],' "$source_dir/pag/pin_order.csv") <(grep '^south,[23],' "$csv")
rm "$bad/pag_bank/pag_bank_tt.lib"
echo "selftest: removed $bad/pag_bank/pag_bank_tt.lib"

# Name the signoff tool's sdc.tcl in a comment, written anew as above
sdc=$bad/pag/pag_func_ss.sdc
{ cat "$sdc" && echo "# Budgets as in /opt/signoff/sdc.tcl"; } > "$sdc.new" || { echo "SELFTEST FAIL: cannot write $sdc"; exit 1; }
mv "$sdc.new" "$sdc"
echo "selftest: named /opt/signoff/sdc.tcl in $sdc"

log=$(dirname "$bad")/bad_handoff_check.log
"$here/check_handoff.sh" "$bad" | tee "$log"
status=${PIPESTATUS[0]}

missing=()
for pattern in '^FAIL  pin_order/pag ' '^FAIL  liberty/pag_bank_tt.lib ' '^FAIL  paths ' '^FAIL  manifest ' \
    '^HANDOFF CHECK FAIL'; do
  grep -q "$pattern" "$log" || missing+=("$pattern")
done
if ((status == 0 || ${#missing[@]})); then
  echo "SELFTEST FAIL: the check exited with $status; lines not found: ${missing[*]:-none}"
  exit 1
fi
echo "SELFTEST PASS: the check failed on the swapped pins, the missing Liberty file, the outside path and the manifest"
