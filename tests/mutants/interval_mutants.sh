#!/bin/bash
# Hand-made mutants of the RTL, run against the bench: the copy interval logic of release 1.3 (make
# interval-mutants, the defaults below) and the urgent exempt change of release 1.4, folded into rtl/ in release
# 1.5 (make exempt-mutants, on rtl/ with design.json and +test=exempt first); the lists' edits name lines of rtl/.
#
#   bash tests/mutants/interval_mutants.sh [NAME ...]    (make interval-mutants, make exempt-mutants)
#
# Each mutant of the list is made in a scratch copy of the RTL folder (MUTANT_RTL) under the output folder (the
# RTL folder itself is never edited): every edit must change its file, or the script stops before any build,
# since a mutant that changes nothing is no kill. The unmutated copy and each mutant are built as the sign-off
# command builds the bench (Verilator, --binary --timing, warnings stopping nothing), with the bench files, the
# macro models and the design files of the design description (MUTANT_DESIGN), whose design files must all lie
# in the RTL folder, and run from the project's root with +period_ns of the first clock. The unmutated copy
# runs every run; a mutant runs them in turn until one fails. The runs are the run aimed at the logic
# (MUTANT_FIRST_RUN, +test=interval), then every plusargs entry of the description's bench, or the runs of
# MUTANT_RUNS instead.
#
# A run passes when its last line, the simulator's own report and FIGURE lines aside, is BENCH PASS and no
# BENCH FAIL, %Error or %Fatal is printed (mk/sim.mk's verdict); a run that crashes or passes its time limit
# fails. The script fails when an edit does not apply, a copy does not build, the unmutated copy fails a run,
# or a mutant's verdict is not the one the list records for it.
#
# Settings (environment):
#   MUTANT_LIST        the list (tests/cases/interval_mutants.txt)
#   MUTANT_DIR         the output folder (build/mutants/interval), emptied at the start
#   MUTANT_JOBS        mutants built and run at once (4), each compiling with one job
#   MUTANT_RTL         the RTL folder that is copied (rtl); the list's edits name files in it
#   MUTANT_DESIGN      the design description (design.json): design files, bench files and top, bench runs, clock
#   MUTANT_FIRST_RUN   the run made first, ahead of the description's entries (+test=interval); empty for none
#   MUTANT_RUNS        the runs instead of the first run and the description's entries, separated by ';'
#                      (unset: not used); the table names them
#   MUTANT_TRACKED     files whose last commit the table names, such as a patch the RTL folder was made from
#                      (none); uncommitted changes in them are noted as in rtl, tb and the description
#   MUTANT_LABEL       the name that begins each message (interval-mutants)
#   MUTANT_RUN_SECONDS the time limit of one run (300)
#   MUTANT_CXX_OPT     the C++ optimization of the model (-O0). Verilator's own -Os spends about 14 minutes
#                      compiling this bench, -O0 about 40 s; the unmutated runs print the same lines with both.
#   SIM2               the two-state simulator command (tools/tools.mk's)

set -u
cd "$(dirname "$0")/../.." || exit 2

LIST=${MUTANT_LIST:-tests/cases/interval_mutants.txt}
OUT=${MUTANT_DIR:-build/mutants/interval}
JOBS=${MUTANT_JOBS:-4}
RTL_SOURCE=${MUTANT_RTL:-rtl}
RTL_SOURCE=${RTL_SOURCE%/}
DESIGN=${MUTANT_DESIGN:-design.json}
FIRST_RUN=${MUTANT_FIRST_RUN-+test=interval}
TRACKED=${MUTANT_TRACKED:-}
LABEL=${MUTANT_LABEL:-interval-mutants}
RUN_SECONDS=${MUTANT_RUN_SECONDS:-300}
CXX_OPT=${MUTANT_CXX_OPT:--O0}
SIM=${SIM2:-verilator --binary --timing --timescale 1ns/1ps}
SIM_FLAGS="-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique"

# ONE COPY: build it and run it; writes NAME/verdict as "pass", "killed RUN|MESSAGE" or "error MESSAGE"
one() {
  local name=$1
  local dir=$OUT/$name
  local files=()
  local f
  for f in $(cat "$OUT/design_files"); do
    files+=("$dir/$f")
  done
  if ! $SIM $SIM_FLAGS -j 1 -MAKEFLAGS "OPT_FAST=$CXX_OPT OPT_SLOW=$CXX_OPT OPT_GLOBAL=$CXX_OPT" \
       --top-module "$(cat "$OUT/bench_top")" --Mdir "$dir/obj" \
       $(cat "$OUT/model_files") "${files[@]}" $(cat "$OUT/bench_files") > "$dir/build.log" 2>&1 \
     || [ ! -x "$dir/obj/V$(cat "$OUT/bench_top")" ]; then
    local first_error
    first_error=$(grep -m 1 '%Error' "$dir/build.log")
    [ -n "$first_error" ] || first_error="no %Error line, last line: $(tail -n 1 "$dir/build.log")"
    echo "error build failed: $first_error" > "$dir/verdict"
    return
  fi
  local binary=$dir/obj/V$(cat "$OUT/bench_top")
  local period
  period=$(cat "$OUT/period_ns")
  local run
  local log
  local verdict
  local status
  : > "$dir/runs.txt"
  while IFS= read -r run; do
    log=$dir/$(echo "$run" | sed 's/^+//; s/ +/,/g').log
    # shellcheck disable=SC2086
    timeout "$RUN_SECONDS" "$binary" +verilator+seed+1 $run +period_ns="$period" > "$log" 2>&1
    status=$?
    verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
    if [ "$status" -eq 124 ]; then
      echo "$run FAIL" >> "$dir/runs.txt"
      echo "killed $run|no end within $RUN_SECONDS s" > "$dir/verdict"
    elif [ "$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
      echo "$run PASS" >> "$dir/runs.txt"
      continue
    else
      echo "$run FAIL" >> "$dir/runs.txt"
      local message
      message=$(grep -m 1 'BENCH ERROR' "$log" | sed 's/^BENCH ERROR //')
      [ -n "$message" ] || message="$verdict (exit status $status)"
      echo "killed $run|$message" > "$dir/verdict"
    fi
    if [ "$name" != "unmutated" ]; then
      return
    fi
  done < "$OUT/runs"
  if [ "$name" = "unmutated" ] && grep -q ' FAIL$' "$dir/runs.txt"; then
    echo "error the unmutated RTL fails: $(grep ' FAIL$' "$dir/runs.txt" | tr '\n' ' ')" > "$dir/verdict"
    return
  fi
  [ -s "$dir/runs.txt" ] || { echo "error no run was made" > "$dir/verdict"; return; }
  echo "pass" > "$dir/verdict"
}

if [ "${1:-}" = "--one" ]; then
  one "$2"
  exit 0
fi

[ -f "$LIST" ] || { echo "$LABEL: no list $LIST"; exit 2; }
[ -f "$DESIGN" ] || { echo "$LABEL: no design description $DESIGN"; exit 2; }
[ -d "$RTL_SOURCE" ] || { echo "$LABEL: no RTL folder $RTL_SOURCE"; exit 2; }
command -v timeout > /dev/null || { echo "$LABEL: timeout is not on PATH"; exit 2; }

rm -rf "$OUT"
mkdir -p "$OUT"

# THE BENCH FROM THE DESIGN DESCRIPTION
# Design files are named in the copies as rtl/ and their path below the RTL folder.
python3 - "$OUT" "$DESIGN" "$RTL_SOURCE" "$FIRST_RUN" "${MUTANT_RUNS-}" "${MUTANT_RUNS+set}" <<'PY' \
  || { echo "$LABEL: the files and runs could not be taken from $DESIGN (the reason is printed above)"; exit 2; }
import json, sys, os
out, design, rtl, first, runs_setting, runs_set = sys.argv[1:7]
d = json.load(open(design))
bench = d["bench"]
if runs_set:
    runs = [r.strip() for r in runs_setting.split(";") if r.strip()]
else:
    runs = ([first] if first else []) + [p for p in bench["plusargs"] if p != first]
if not runs:
    sys.exit("no run")
files = []
for f in d["files"]:
    if not f.startswith(rtl + "/"):
        sys.exit("design file outside " + rtl + "/: " + f)
    if not os.path.isfile(f):
        sys.exit("no design file " + f)
    files.append("rtl/" + f[len(rtl) + 1:])
for f in bench["files"]:
    if not os.path.isfile(f):
        sys.exit("no bench file " + f)
open(os.path.join(out, "runs"), "w").write("\n".join(runs) + "\n")
open(os.path.join(out, "design_files"), "w").write("\n".join(files) + "\n")
open(os.path.join(out, "bench_files"), "w").write("\n".join(bench["files"]) + "\n")
open(os.path.join(out, "bench_top"), "w").write(bench["top"] + "\n")
open(os.path.join(out, "period_ns"), "w").write(str(d["clocks"][0]["period_ns"]) + "\n")
PY
ls models/*.sv > "$OUT/model_files" 2> /dev/null || { echo "$LABEL: no macro models in models/"; exit 2; }

# THE MUTANTS: a scratch copy of the RTL each, every edit seen to change its file
names=()
declare -A expect
declare -A describe
name=""
errors=0
while read -r kind first rest; do
  case "$kind" in
    ''|'#'*) continue ;;
    mutant)
      name=$first
      if [ -n "${expect[$name]+x}" ] || [ "$name" = "unmutated" ]; then
        echo "$LABEL: $LIST: mutant $name named twice"; errors=1; continue
      fi
      expect[$name]=${rest%% *}
      describe[$name]=${rest#* }
      case "${expect[$name]}" in
        killed|survives) ;;
        *) echo "$LABEL: $LIST: mutant $name expects '${expect[$name]}', not killed or survives"; errors=1 ;;
      esac
      names+=("$name")
      mkdir -p "$OUT/$name"
      cp -r "$RTL_SOURCE" "$OUT/$name/rtl"
      ;;
    edit)
      if [ -z "$name" ]; then
        echo "$LABEL: $LIST: edit before any mutant"; errors=1; continue
      fi
      file=$OUT/$name/rtl/$first
      if [ ! -f "$file" ]; then
        echo "$LABEL: $name: no file $RTL_SOURCE/$first"; errors=1; continue
      fi
      cp "$file" "$file.before"
      if ! sed -i -e "$rest" "$file" 2> "$OUT/$name/sed.err"; then
        echo "$LABEL: $name: the edit '$rest' is not a sed script: $(cat "$OUT/$name/sed.err")"; errors=1
      elif cmp -s "$file" "$file.before"; then
        echo "$LABEL: $name: the edit '$rest' does not apply to $RTL_SOURCE/$first"; errors=1
      fi
      rm -f "$file.before" "$OUT/$name/sed.err"
      ;;
    *)
      echo "$LABEL: $LIST: unknown line '$kind $first $rest'"; errors=1 ;;
  esac
done < "$LIST"
for name in "${names[@]}"; do
  if diff -r "$RTL_SOURCE" "$OUT/$name/rtl" > /dev/null; then
    echo "$LABEL: $name: no edit, or its edits cancel: the copy equals $RTL_SOURCE/"; errors=1
  fi
  diff -ru "$RTL_SOURCE" "$OUT/$name/rtl" > "$OUT/$name/mutant.diff"
done
[ "$errors" -eq 0 ] || { echo "$LABEL: the list does not apply; nothing was run"; exit 2; }
[ "${#names[@]}" -gt 0 ] || { echo "$LABEL: no mutant in $LIST"; exit 2; }

# A selection by name
selected=("${names[@]}")
if [ "$#" -gt 0 ]; then
  selected=()
  for want in "$@"; do
    [ -n "${expect[$want]+x}" ] || { echo "$LABEL: no mutant $want in $LIST"; exit 2; }
    selected+=("$want")
  done
fi

mkdir -p "$OUT/unmutated"
cp -r "$RTL_SOURCE" "$OUT/unmutated/rtl"

echo "$LABEL: ${#selected[@]} mutants and the unmutated RTL, $JOBS at a time; runs: $(tr '\n' ' ' < "$OUT/runs")"
start=$(date +%s)
printf '%s\n' unmutated "${selected[@]}" | xargs -P "$JOBS" -n 1 bash "$0" --one
status=0

# THE TABLE
table=$OUT/table.txt
{
  watched=(rtl tb "$DESIGN" $TRACKED)
  watched_text="${watched[*]:0:${#watched[@]}-1}"
  watched_text="${watched_text// /, } or ${watched[-1]}"
  echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- "${watched[@]}" || echo " with uncommitted changes in $watched_text")"
  for f in $TRACKED; do
    echo "$f: last commit $(git log -1 --format=%h -- "$f")"
  done
  if [ -n "${MUTANT_RUNS+x}" ]; then
    echo "runs (MUTANT_RUNS): $(tr '\n' ';' < "$OUT/runs" | sed 's/;$//; s/;/; /g')"
  fi
  verdict=$(cat "$OUT/unmutated/verdict" 2> /dev/null || echo "error no verdict")
  if [ "$verdict" = "pass" ]; then
    echo "unmutated RTL: passes all $(wc -l < "$OUT/unmutated/runs.txt") runs"
  else
    echo "unmutated RTL: ${verdict#error }"
  fi
} > "$table"
[ "$(cat "$OUT/unmutated/verdict" 2> /dev/null)" = "pass" ] || status=1
count=0
for name in "${selected[@]}"; do
  count=$((count + 1))
  verdict=$(cat "$OUT/$name/verdict" 2> /dev/null || echo "error no verdict")
  case "$verdict" in
    pass)     got=survives; detail="passes all $(wc -l < "$OUT/$name/runs.txt") runs" ;;
    killed*)  got=killed; detail=${verdict#killed }; detail="${detail%%|*}: ${detail#*|}" ;;
    *)        got=error; detail=${verdict#error } ;;
  esac
  mark=""
  if [ "$got" != "${expect[$name]}" ]; then
    mark="  (the list expects: ${expect[$name]})"
    status=1
  fi
  printf '%2d  %-26s %-9s %s%s\n     %s\n' "$count" "$name" "$got" "${describe[$name]}" "$mark" "$detail" >> "$table"
done
cat "$table"
echo "$LABEL: $(( $(date +%s) - start )) s; table in $table"
if [ "$status" -ne 0 ]; then
  echo "$LABEL: FAIL"
  exit 1
fi
echo "$LABEL: PASS"
