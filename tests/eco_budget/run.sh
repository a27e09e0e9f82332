#!/usr/bin/env bash
# ::spg_read_budget (flow/eco_edits.tcl) on a small written budget: the slacks as written,
# and failures on an unparsed line and on a file without a slack
set -euo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/eco_budget
work=build/eco_budget_test
mkdir -p $work
# tclsh runs a script file, so that an error ends it with a failing status
cat > $work/read_budget.tcl <<'TCL'
source flow/eco_edits.tcl
set b [::spg_read_budget [lindex $argv 0]]
foreach name [lsort [dict keys $b]] { puts "$name [dict get $b $name]" }
TCL
read_budget() {
  tclsh $work/read_budget.tcl "$1"
}
read_budget $cases/budget.txt > $work/good.txt
[ "$(wc -l < $work/good.txt)" = 6 ] || { echo "eco_budget test: FAIL, not 6 pins"; cat $work/good.txt; exit 1; }
grep -qxF 'u_lane_fifo.read_gray[0]$_SDFFE_PP0P_/QN 12.5' $work/good.txt || { echo "eco_budget test: FAIL, braced name"; cat $work/good.txt; exit 1; }
grep -qx '_101990_/B 463.395111' $work/good.txt || { echo "eco_budget test: FAIL, _101990_/B"; exit 1; }
grep -qx 'hold16957/Y 1e6' $work/good.txt || { echo "eco_budget test: FAIL, untimed pin"; exit 1; }
# An unparsed line
{ cat $cases/budget.txt; echo "hold16958/Y"; } > $work/unparsed.txt
if read_budget $work/unparsed.txt > $work/unparsed.log 2>&1; then
  echo "eco_budget test: FAIL, an unparsed line passed"; exit 1
fi
grep -q "unparsed line" $work/unparsed.log || { echo "eco_budget test: FAIL, wrong message"; cat $work/unparsed.log; exit 1; }
# A slack that is not a number
{ cat $cases/budget.txt; echo "hold16958/Y n/a"; } > $work/word.txt
if read_budget $work/word.txt > $work/word.log 2>&1; then
  echo "eco_budget test: FAIL, a word as slack passed"; exit 1
fi
# No slack at all
head -1 $cases/budget.txt > $work/empty.txt
if read_budget $work/empty.txt > $work/empty.log 2>&1; then
  echo "eco_budget test: FAIL, an empty budget passed"; exit 1
fi
grep -q "no slack in" $work/empty.log || { echo "eco_budget test: FAIL, wrong message"; cat $work/empty.log; exit 1; }
echo "eco_budget test: passed"
