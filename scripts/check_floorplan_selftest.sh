#!/bin/bash
# Floorplan check on a turned macro
set -euo pipefail
level=$1
design=$2
folder=$3
mkdir -p "$folder"

# Write the design as DEF
echo "Writing $folder/placed.def from $design"
printf 'read_db %s\nwrite_def %s\n' "$design" "$folder/placed.def" > "$folder/write_def.tcl"
openroad -exit -no_init "$folder/write_def.tcl" > "$folder/write_def.log" 2>&1

# Turn the first macro of the COMPONENTS section by 90 degrees
awk '
  /^COMPONENTS/ { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && !done && /\+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \) F?N ;/ && $3 ~ /^(fake|pag_bank)/ {
    sub(/\) F?N ;/, ") W ;"); done = 1; print "turned " $2 > "/dev/stderr"
  }
  { print }
' "$folder/placed.def" > "$folder/turned.def"
cmp -s "$folder/placed.def" "$folder/turned.def" && { echo "FAIL: no macro was turned"; exit 1; }

# Run the check on both copies
run_check() {
  LEVEL=$level DESIGN=$1 openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > "$2" 2>&1 || true
}
run_check "$folder/placed.def" "$folder/placed.log"
run_check "$folder/turned.def" "$folder/turned.log"
grep -E "macro_orientation|CHECK" "$folder/placed.log" "$folder/turned.log"

# Expect the orientation to pass as written and fail when turned
if grep -q "^PASS  macro_orientation" "$folder/placed.log" \
  && grep -q "^FAIL  macro_orientation .*R90" "$folder/turned.log" \
  && grep -q "^FLOORPLAN CHECK FAILED" "$folder/turned.log"; then
  echo "SELFTEST PASS: the check caught the turned macro"
else
  echo "SELFTEST FAIL: the check did not catch the turned macro"
  exit 1
fi
