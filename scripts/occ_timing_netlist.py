#!/usr/bin/env python3
# Netlist and SDF for a timed Icarus run

import argparse
import re
import sys

# Icarus finds an SDF instance by a linear search of its scope and takes no
# escaped character in an SDF name. The flat netlist is therefore split into
# groups of cells under the top, every cell takes a plain name, and the wire
# delays, which Icarus annotates only between cells of one scope, become
# delayed assignments at the loads.
CHARACTERS = {".": "_D_", "[": "_L_", "]": "_R_", "$": "_S_"}
KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")
NET = r"(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def fail(text):
    print(f"occ_timing_netlist: FAIL, {text}")
    sys.exit(1)


def plain(name):
    out = []
    for character in name:
        if character.isalnum() or character == "_":
            out.append(character)
        elif character in CHARACTERS:
            out.append(CHARACTERS[character])
        else:
            fail(f"no plain form for '{character}' in {name}")
    return "".join(out)


def unescape_sdf(text):
    return re.sub(r"\\(.)", r"\1", text)


def port_name(net):
    """A scalar name for a net, which may be the bit of a top port."""
    if net.startswith("\\"):
        return net
    if "[" in net:
        return "\\" + net + " "
    return net


def pick(delay, column):
    if delay == "()":
        return None
    match = TRIPLE.fullmatch(delay)
    if match and match.group(column + 1) != "":
        return float(match.group(column + 1))
    match = re.fullmatch(r"\(([-0-9.]+)\)", delay)
    if match:
        return float(match.group(1))
    fail(f"unparsed delay {delay}")


def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        with open(path) as models:
            for line in models:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    module = directions.setdefault(match.group(1), {})
                    continue
                match = re.match(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]+\]\s*)?([\w\s,]+);", line)
                if match and module is not None:
                    for pin in match.group(2).replace(" ", "").split(","):
                        module[pin] = match.group(1)
    return directions


def read_edits(path):
    edits = {}
    if not path:
        return edits
    with open(path) as edit_file:
        for number, line in enumerate(edit_file, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3 or words[0] != "wire":
                fail(f"{path}:{number}: expected 'wire INSTANCE.PIN DELAY_PS'")
            instance, pin = words[1].rsplit(".", 1)
            edits[(instance, pin)] = float(words[2])
    return edits


def read_netlist(path):
    header = []
    instances = []
    statement = None
    with open(path) as netlist:
        for line in netlist:
            if statement is not None:
                statement += line
                if line.rstrip().endswith(");"):
                    instances.append(statement)
                    statement = None
                continue
            if re.match(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s+\(", line) and not re.match(r"^\s*module\b", line):
                statement = line
                if line.rstrip().endswith(");"):
                    instances.append(statement)
                    statement = None
                continue
            if line.strip() == "endmodule":
                continue
            header.append(line)
    if statement is not None:
        fail("the netlist ends inside an instance")
    return header, instances


def parse_instance(text):
    match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_]\w*)\s*\((.*)\);\s*$", text, re.S)
    if not match:
        fail(f"unparsed instance: {text[:120]}")
    cell, name, body = match.groups()
    name = name[1:].strip() if name.startswith("\\") else name
    connections = re.findall(r"\.(\w+)\(\s*(" + NET + r")\s*\)", body)
    if body.count(".") and len(connections) != body.count("(") and KIT_CELL.match(cell):
        fail(f"unparsed connection in {name}")
    return cell, name, connections


def read_sdf(path, column):
    """Cell paths by instance and wire delays by load pin."""
    cells = {}
    wires = {}
    depth = 0
    cell_type = ""
    instance = ""
    skip_depth = None
    condition = False
    counts = {"checks": 0, "macros": 0, "extremes": 0}
    conditional = {}
    widths = {}
    timescale = False
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            stripped = line.strip()
            change = stripped.count("(") - stripped.count(")")
            if skip_depth is not None:
                width = re.match(r"^\(WIDTH \((?:posedge|negedge) CLK\) (\([^()]*\))\)$", stripped)
                if width:
                    value = pick(width.group(1), column)
                    widths[instance] = max(widths.get(instance, 0.0), value)
                depth += change
                if depth <= skip_depth:
                    skip_depth = None
                continue

            # Icarus takes no SDF condition. A path that has an unconditional
            # delay keeps it, and one without takes the extreme of its conditions.
            if condition:
                words = stripped[1:-1].split(" ", 3)
                delays = re.findall(r"\([^()]*\)", words[3]) if stripped.startswith("(IOPATH ") and len(words) == 4 else []
                if not delays:
                    fail(f"SDF line {number}: a condition without a path")
                values = [pick(delay, column) for delay in delays]
                conditional.setdefault((instance, words[1], words[2]), []).append(values)
                condition = False
                depth += change
                continue

            if stripped == "(CELL":
                cell_type = ""
                instance = ""
            elif stripped.startswith("(CELLTYPE "):
                cell_type = stripped[len('(CELLTYPE "'):-2]
            elif stripped.startswith("(INSTANCE"):
                instance = unescape_sdf(stripped[len("(INSTANCE"):-1].strip())
            elif stripped == "(TIMINGCHECK":
                counts["checks"] += 1
                skip_depth = depth
            elif stripped == "(DELAY" and instance and not KIT_CELL.match(cell_type):
                counts["macros"] += 1
                skip_depth = depth
            elif stripped.startswith("(COND "):
                condition = True
            elif stripped.startswith("(IOPATH "):
                words = stripped[1:-1].split(" ", 3)
                delays = re.findall(r"\([^()]*\)", words[3]) if len(words) == 4 else []
                if not delays:
                    fail(f"SDF line {number}: unparsed path: {stripped}")
                values = [pick(delay, column) for delay in delays]
                cells.setdefault(instance, []).append((words[1], words[2], values))
            elif stripped.startswith("(INTERCONNECT "):
                words = stripped[1:-1].split(" ", 3)
                delays = re.findall(r"\([^()]*\)", words[3]) if len(words) == 4 else []
                if not delays:
                    fail(f"SDF line {number}: unparsed wire: {stripped}")
                values = [pick(delay, column) for delay in delays]
                load = unescape_sdf(words[2])
                match = re.match(r"^(.*)\.([A-Za-z0-9_]+(?:\[\d+\])?)$", words[2])
                if match and not match.group(1).endswith("\\"):
                    wires[(unescape_sdf(match.group(1)), match.group(2))] = values
                else:
                    wires[(None, load)] = values
            elif stripped.startswith("(TIMESCALE "):
                if stripped != "(TIMESCALE 1ps)":
                    fail(f"SDF line {number}: the delays must be in ps: {stripped}")
                timescale = True
            elif stripped in ("(DELAY", "(ABSOLUTE", ")") or (depth <= 1 and stripped.startswith("(")):
                pass
            else:
                fail(f"SDF line {number}: unparsed line: {stripped}")
            depth += change
    if depth != 0 or skip_depth is not None or condition:
        fail(f"the SDF ends inside a block (depth {depth})")
    if not timescale:
        fail("the SDF has no TIMESCALE")

    # fill the paths that have only conditional delays
    extreme = max if column == 2 else min
    for (instance, source, target), options in conditional.items():
        paths = cells.setdefault(instance, [])
        if any(path[0] == source and path[1] == target for path in paths):
            continue
        values = []
        for edge in range(max(len(option) for option in options)):
            present = [option[edge] for option in options if len(option) > edge and option[edge] is not None]
            values.append(extreme(present) if present else None)
        paths.append((source, target, values))
        counts["extremes"] += 1
    return cells, wires, widths, counts


def delay_text(values):
    present = [value for value in values if value is not None]
    if not present:
        return None
    if len(values) == 1 or values[1] is None:
        return f"#({present[0]:.4f})"
    return f"#({values[0] if values[0] is not None else values[1]:.4f}, {values[1]:.4f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--delay", choices=["min", "max"], required=True)
    parser.add_argument("--out-netlist", required=True)
    parser.add_argument("--out-sdf", required=True, help="folder for the SDF of each group")
    parser.add_argument("--out-annotate", required=True)
    parser.add_argument("--out-instances", required=True)
    parser.add_argument("--group-size", type=int, default=128)
    parser.add_argument("--edit")
    arguments = parser.parse_args()

    directions = read_directions(arguments.models)
    edits = read_edits(arguments.edit)
    header, statements = read_netlist(arguments.netlist)
    cells, wires, widths, counts = read_sdf(arguments.sdf, 0 if arguments.delay == "min" else 2)
    print(f"occ_timing_netlist: {len(statements)} instances, {len(cells)} cells and {len(wires)} wires in the SDF")

    # Sort the instances into groups and top-level macros
    groups = []
    macros = []
    names = {}
    for text in statements:
        cell, name, connections = parse_instance(text)
        if not KIT_CELL.match(cell):
            macros.append(text)
            continue
        if cell not in directions:
            fail(f"no model for {cell}")
        simple = plain(name)
        if simple in names:
            fail(f"two instances take the plain name {simple}")
        if not groups or len(groups[-1]) == arguments.group_size:
            groups.append([])
        names[simple] = (cell, name, f"g{len(groups) - 1}")
        groups[-1].append((cell, name, simple, connections))

    # Write the groups
    used_wires = 0
    taken = set()
    edited = set()
    annotated = set()
    with open(arguments.out_netlist, "w") as out, open(arguments.out_instances, "w") as listing:
        out.write("`timescale 1ps/1fs\n\n")
        for index, group in enumerate(groups):
            driven = set()
            touched = []
            seen = set()
            for cell, name, simple, connections in group:
                for pin, net in connections:
                    if pin not in directions[cell]:
                        fail(f"{cell} has no pin {pin}")
                    if directions[cell][pin] == "output":
                        driven.add(net)
                    if net not in seen:
                        seen.add(net)
                        touched.append(net)
            ports = [port_name(net) for net in touched]
            out.write(f"module occ_group_{index} (\n    " + ",\n    ".join(ports) + ");\n")
            for net in touched:
                out.write(f"    {'output' if net in driven else 'input'} {port_name(net)};\n")
            for cell, name, simple, connections in group:
                pins = []
                for pin, net in connections:
                    key = (name, pin)
                    values = wires.get(key)
                    if key in edits:
                        if values is None:
                            fail(f"no wire into {name}.{pin} to edit")
                        values = [value + edits[key] if value is not None else None for value in values]
                        edited.add(key)
                        print(f"occ_timing_netlist: {edits[key]:+.1f} ps on the wire into {name}.{pin}")
                    delay = delay_text(values) if values and directions[cell][pin] == "input" else None
                    if delay:
                        taken.add(key)
                        wire = f"wire_{simple}_{pin}"
                        out.write(f"    wire {wire};\n    assign {delay} {wire} = {port_name(net)};\n")
                        pins.append(f".{pin}({wire})")
                        used_wires += 1
                    else:
                        pins.append(f".{pin}({port_name(net)})")
                out.write(f"    {cell} {simple} (" + ", ".join(pins) + ");\n")
                width = widths.get(name)
                listing.write(f"{cell} {name} g{index}.{simple} {width:.4f}\n" if width else f"{cell} {name} g{index}.{simple} -\n")
            out.write("endmodule\n\n")

        # write the top with the macros and groups
        out.writelines(header)
        for text in macros:
            out.write(text)
        for index, group in enumerate(groups):
            touched = []
            seen = set()
            for cell, name, simple, connections in group:
                for pin, net in connections:
                    if net not in seen:
                        seen.add(net)
                        touched.append(net)
            out.write(f" occ_group_{index} g{index} (" + ",\n    ".join(f".{port_name(net)}({net})" for net in touched) + ");\n")
        out.write("endmodule\n")

    for key in edits:
        if key not in edited:
            fail(f"no instance pin {key[0]}.{key[1]} to edit")

    # Write the cell delays of each group, annotated from the group's own scope
    # because Icarus searches the scope's nets as well as its instances.
    by_group = {}
    for name, paths in cells.items():
        simple = plain(name)
        if simple not in names:
            fail(f"the SDF names {name}, which is not in the netlist")
        by_group.setdefault(names[simple][2], []).append((simple, paths))
    with open(arguments.out_annotate, "w") as annotate:
        for group, entries in sorted(by_group.items(), key=lambda item: int(item[0][1:])):
            file_name = f"{arguments.out_sdf}/{group}.sdf"
            annotate.write(f'        $sdf_annotate("{file_name}", dut.{group});\n')
            with open(file_name, "w") as out:
                out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "tamarillo_spg")\n (DIVIDER .)\n (TIMESCALE 1ps)\n')
                for simple, paths in entries:
                    annotated.add(simple)
                    out.write(f' (CELL\n  (CELLTYPE "{names[simple][0]}")\n  (INSTANCE {simple})\n  (DELAY\n   (ABSOLUTE\n')
                    for source, target, values in paths:
                        text = " ".join("()" if value is None else f"({value:.4f})" for value in values)
                        out.write(f"    (IOPATH {source} {target} {text})\n")
                    out.write("   )\n  )\n )\n")
                out.write(")\n")

    # Account for every wire delay that no cell input took
    macro_names = {parse_instance(text)[1] for text in macros}
    into_macros = 0
    into_ports = 0
    for instance, pin in wires:
        if instance is None:
            into_ports += 1
        elif instance in macro_names:
            into_macros += 1
        elif (instance, pin) not in taken:
            fail(f"the wire into {instance}.{pin} reaches no cell input")
    print(f"occ_timing_netlist: {len(groups)} groups; {len(annotated)} cells with delays, "
          f"{len(names) - len(annotated)} without; {used_wires} wire delays, "
          f"{into_macros} into macros and {into_ports} into output ports left out")
    print(f"occ_timing_netlist: {counts['extremes']} paths with conditional delays only take their "
          f"{arguments.delay}; left out {counts['checks']} timing check blocks and {counts['macros']} macro delay blocks")


if __name__ == "__main__":
    main()
