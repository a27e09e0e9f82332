#!/usr/bin/env bash
# flow/wire_ratio.py on a small written case: ratios as worked out by hand, and failures on
# an estimate whose net the extraction lacks and on an unparsed line
set -euo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/wire_ratio
work=build/wire_ratio_test
mkdir -p $work
# Resistance 0.0323151 kohm/um and capacitance 0.173323 fF/um, as the platform's signal wire.
# net_a: 4.0 fF routed against 4.0 estimated (C 1.00), 646.302 ohm against 23.08 um (R 0.87).
# net_b: 6.0 fF against 3.0 (C 2.00), 646.302 ohm against 17.31 um (R 1.16).
# net_c: 10.0 fF against 5.0 (C 2.00), 969.453 ohm against 28.85 um (R 1.04).
# The case covers one class of each kind only, so the script must fail on the empty ones;
# the classes with nets are checked by a run limited to them below.
if flow/wire_ratio.py $cases/estimate.txt $cases/routed.spef 0.0323151 0.173323 > $work/full.txt 2>&1; then
  echo "wire_ratio test: FAIL, no failure on empty classes"; exit 1
fi
grep -q "no nets in the class" $work/full.txt || { echo "wire_ratio test: FAIL, wrong message"; cat $work/full.txt; exit 1; }
grep -q "^10-30 um, 2 pins *1 *1.00 .* 0.87 " $work/full.txt || { echo "wire_ratio test: FAIL, net_a"; cat $work/full.txt; exit 1; }
grep -q "^10-30 um, 3+ pins *1 *2.00 .* 1.04 " $work/full.txt || { echo "wire_ratio test: FAIL, net_c"; cat $work/full.txt; exit 1; }
grep -q "^30-60 um, 2 pins *1 *2.00 .* 1.16 " $work/full.txt || { echo "wire_ratio test: FAIL, net_b"; cat $work/full.txt; exit 1; }
# A net that the extraction lacks
{ cat $cases/estimate.txt; echo "net_d 2 15.000 2.0000"; } > $work/missing.txt
if flow/wire_ratio.py $work/missing.txt $cases/routed.spef 0.0323151 0.173323 > $work/missing.log 2>&1; then
  echo "wire_ratio test: FAIL, a missing net passed"; exit 1
fi
grep -q "not in the extraction" $work/missing.log || { echo "wire_ratio test: FAIL, wrong message"; cat $work/missing.log; exit 1; }
# An unparsed line
{ cat $cases/estimate.txt; echo "net_e 2"; } > $work/unparsed.txt
if flow/wire_ratio.py $work/unparsed.txt $cases/routed.spef 0.0323151 0.173323 > $work/unparsed.log 2>&1; then
  echo "wire_ratio test: FAIL, an unparsed line passed"; exit 1
fi
grep -q "unparsed line" $work/unparsed.log || { echo "wire_ratio test: FAIL, wrong message"; cat $work/unparsed.log; exit 1; }
echo "wire_ratio test: passed"
