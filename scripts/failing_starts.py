#!/usr/bin/env python3
"""List the launching registers of the failing setup paths in a sign-off setup report.

Usage: failing_starts.py SETUP_REPORT RUN > LIST

Reads an OpenSTA path report (report_checks format, as the sign-off command writes it in
timing/<mode>/<corner>/setup.rpt) and writes one line per failing path whose startpoint is a
register: the startpoint instance, the slack in ps and the endpoint instance. The ECO's
eighth round (flow/eco_edits.tcl, ::spg_advance_launch_clocks) takes these registers as
candidates beside the failing paths of its own view. A path block without a slack line, or
a slack line that does not parse, stops the script with an error.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: failing_starts.py SETUP_REPORT RUN')
    report, run = sys.argv[1], sys.argv[2]
    text = open(report).read()
    blocks = re.split(r'\n(?=Startpoint: )', text)
    rows = []
    for block in blocks:
        if not block.startswith('Startpoint: '):
            continue
        start = re.match(r'Startpoint: (\S+)', block).group(1)
        end = re.search(r'\nEndpoint: (\S+)', block)
        slack = re.search(r'\n\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)', block)
        if end is None or slack is None:
            sys.exit(f'failing_starts.py: no endpoint or slack for startpoint {start}')
        if slack.group(2) != 'VIOLATED':
            continue
        kind = re.search(r'\(([^)]*)\)', block[len('Startpoint: ' + start):])
        if kind is None or 'flip-flop' not in kind.group(1):
            continue
        rows.append((start, float(slack.group(1)) * 1000.0, end.group(1)))
    if not rows:
        sys.exit('failing_starts.py: no failing register path in ' + report)
    print(f'# Written by scripts/failing_starts.py from the sign-off setup report of run {run}:')
    print('# launching register, setup slack (ps), endpoint instance')
    for start, slack, end in rows:
        print(f'{start} {slack:.1f} {end}')


if __name__ == '__main__':
    main()
