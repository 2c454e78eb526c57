#!/bin/bash
# The remap table's equivalence proof against release 1.5 (tests/equiv/remap_table_1_5.tcl) and its control
# (make remap-equivalence, mk/equivalence.mk).
#
#   bash tests/equiv/remap_equivalence.sh
#
# 1. Release 1.5's rtl/sce_remap_table.sv is taken from the repository (git show REMAP_BASE:..., 19c990a) into
#    build/equiv/, and the proof runs on it and rtl/sce_remap_table.sv; it must end with every pair proven.
# 2. The control: a scratch copy of rtl/sce_remap_table.sv under build/equiv/control/ with one line changed
#    (same_count_less = same_count - 4'd2, a count two less instead of one when an acknowledge of the same map
#    frees an entry); the same proof must fail on it with unproven pairs, which shows that the proof reads the
#    changed lines and can fail.
# Each proof has REMAP_EQUIV_SECONDS (300); one that does not end in time fails the check, and so does one that
# stops for any other reason than unproven pairs. The logs are build/equiv/proof.log and
# build/equiv/control/proof.log.

set -u
cd "$(dirname "$0")/../.." || exit 2

BASE=${REMAP_BASE:-19c990a}
SECONDS_LIMIT=${REMAP_EQUIV_SECONDS:-300}
YOSYS=${REMAP_YOSYS:-yosys}
OUT=build/equiv
GOLD=$OUT/sce_remap_table_1_5.sv
CONTROL=$OUT/control/sce_remap_table.sv

rm -rf "$OUT"
mkdir -p "$OUT/control"
command -v timeout > /dev/null || { echo "remap-equivalence: timeout is not on PATH"; exit 2; }
git show "$BASE:rtl/sce_remap_table.sv" > "$GOLD" 2> "$OUT/git.err" \
  || { echo "remap-equivalence: FAIL: release 1.5's file could not be taken: $(cat "$OUT/git.err")"; exit 1; }

# prove GATE LOG: runs the proof; prints its exit status (124 when it did not end in time)
prove() {
  REMAP_GOLD=$GOLD REMAP_GATE=$1 timeout "$SECONDS_LIMIT" $YOSYS -q -l "$2" -c tests/equiv/remap_table_1_5.tcl \
    > "$2.out" 2>&1
  echo $?
}

# pairs LOG: "P of N pairs proven, U unproven" from equiv_status
pairs() {
  local total
  total=$(grep -m 1 '^Found [0-9]* \$equiv cells' "$1" | awk '{print $2}')
  grep -m 1 'Of those cells' "$1" | awk -v total="$total" '{print $4 " of " total " pairs proven, " $8 " unproven"}'
}

status=$(prove rtl/sce_remap_table.sv "$OUT/proof.log")
if [ "$status" -eq 124 ]; then
  echo "remap-equivalence: FAIL: the proof did not end within $SECONDS_LIMIT s"; exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q 'Equivalence successfully proven!' "$OUT/proof.log"; then
  echo "remap-equivalence: FAIL: rtl/sce_remap_table.sv against $BASE (exit status $status): $(pairs "$OUT/proof.log")"
  grep -m 5 -e 'Unproven \$equiv' -e 'ERROR' "$OUT/proof.log" "$OUT/proof.log.out"
  exit 1
fi
echo "remap-equivalence: rtl/sce_remap_table.sv equals $BASE's: $(pairs "$OUT/proof.log")"

sed 's/^  assign same_count_less = same_count - 4.d1;$/  assign same_count_less = same_count - 4'"'"'d2;/' \
  rtl/sce_remap_table.sv > "$CONTROL"
if cmp -s rtl/sce_remap_table.sv "$CONTROL"; then
  echo "remap-equivalence: FAIL: the control's edit does not apply to rtl/sce_remap_table.sv"; exit 1
fi
status=$(prove "$CONTROL" "$OUT/control/proof.log")
if [ "$status" -eq 124 ]; then
  echo "remap-equivalence: FAIL: the control's proof did not end within $SECONDS_LIMIT s"; exit 1
fi
if [ "$status" -eq 0 ] || ! grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$OUT/control/proof.log"; then
  echo "remap-equivalence: FAIL: the control (same_count - 4'd2) did not fail on unproven pairs (exit status $status)"
  grep -m 5 'ERROR' "$OUT/control/proof.log" "$OUT/control/proof.log.out"
  exit 1
fi
echo "remap-equivalence: the control (same_count - 4'd2) fails as it must: $(pairs "$OUT/control/proof.log"):" \
  "$(grep 'Unproven \$equiv' "$OUT/control/proof.log" | sed 's/.*: \\\([^ ]*\)_gold \[\([0-9]*\)\].*/\1[\2]/' | sort -u | tr '\n' ' ' | sed 's/ $//')"
echo "remap-equivalence: PASS"
