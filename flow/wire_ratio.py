#!/usr/bin/env python3
"""Routed wire against the placement estimate, by net length and pin count.

Reads the estimate that flow/wire_ratio.tcl wrote and the routed extraction (SPEF) of the
same database, and prints for each class of nets the median, 75th and 90th percentile of
the ratio of routed to estimated wire capacitance, and of routed to estimated wire
resistance (the estimate's resistance is its length, read from its capacitance, times the
platform's signal wire resistance per um). Fails on a net of the estimate that the
extraction lacks, on an unparsed line, or on a class without nets.

usage: wire_ratio.py ESTIMATE SPEF R_PER_UM C_PER_UM
"""
import re
import statistics
import sys

CLASSES = [(10, 30), (30, 60), (60, 100), (100, 1e9)]


def read_estimate(path):
    nets = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if line.startswith('#'):
                continue
            parts = line.split()
            if len(parts) != 4:
                sys.exit(f'wire_ratio: {path}:{number}: unparsed line')
            nets[parts[0]] = (int(parts[1]), float(parts[2]), float(parts[3]))
    if not nets:
        sys.exit(f'wire_ratio: {path}: no nets')
    return nets


def read_spef(path, wanted):
    """Total wire capacitance (fF) and summed resistance (ohm) of each wanted net."""
    names = {}
    routed = {}
    c_scale = r_scale = None
    section = None
    current = None
    with open(path) as f:
        for line in f:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {'PF': 1e3, 'FF': 1.0}[unit.upper()]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {'OHM': 1.0, 'KOHM': 1e3}[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                section = None
                parts = line.split()
                name = names.get(parts[1], parts[1]).replace('\\', '')
                current = name if name in wanted else None
                if current:
                    routed[current] = [float(parts[2]) * c_scale, 0.0]
            elif section == 'map':
                match = re.match(r'(\*\d+) (\S+)', line)
                if match:
                    names[match.group(1)] = match.group(2)
            elif current:
                if line.startswith('*RES'):
                    section = 'res'
                elif line.startswith('*CAP') or line.startswith('*CONN'):
                    section = None
                elif line.startswith('*END'):
                    current = None
                    section = None
                elif section == 'res' and line.strip():
                    parts = line.split()
                    if len(parts) != 4:
                        sys.exit(f'wire_ratio: {path}: unparsed resistor line: {line.strip()}')
                    routed[current][1] += float(parts[3]) * r_scale
    if c_scale is None or r_scale is None:
        sys.exit(f'wire_ratio: {path}: no C_UNIT or R_UNIT')
    return routed


def quantile(values, fraction):
    values = sorted(values)
    return values[int(fraction * (len(values) - 1))]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    estimate = read_estimate(sys.argv[1])
    r_per_um = float(sys.argv[3]) * 1e3  # kohm/um to ohm/um
    c_per_um = float(sys.argv[4])        # fF/um
    routed = read_spef(sys.argv[2], estimate)
    missing = [name for name in estimate if name not in routed]
    if missing:
        sys.exit(f'wire_ratio: {len(missing)} nets of the estimate are not in the extraction, first {missing[0]}')
    print('class                     nets  C median  C p75  C p90  R median  R p75  R p90')
    for low, high in CLASSES:
        for two_pin in (True, False):
            c_ratios = []
            r_ratios = []
            for name, (pins, hpwl, c_estimate) in estimate.items():
                if not low <= hpwl < high or (pins == 2) != two_pin or c_estimate <= 0:
                    continue
                c_routed, r_routed = routed[name]
                c_ratios.append(c_routed / c_estimate)
                r_ratios.append(r_routed / (c_estimate / c_per_um * r_per_um))
            label = f'{low:g}-{high:g} um' if high < 1e9 else f'over {low:g} um'
            label += ', 2 pins' if two_pin else ', 3+ pins'
            if not c_ratios:
                sys.exit(f'wire_ratio: no nets in the class {label}')
            print(f'{label:24s} {len(c_ratios):5d}  {statistics.median(c_ratios):8.2f} {quantile(c_ratios, 0.75):6.2f} '
                  f'{quantile(c_ratios, 0.9):6.2f}  {statistics.median(r_ratios):8.2f} {quantile(r_ratios, 0.75):6.2f} '
                  f'{quantile(r_ratios, 0.9):6.2f}')


if __name__ == '__main__':
    main()
