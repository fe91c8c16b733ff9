#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

TIME_ABSOLUTE_PS = 0.5
TIME_RELATIVE = 0.01


class ViewError(Exception):
    pass


# ABSTRACT
def read_lef(path):
    """Pins as name -> sorted (attribute and shape) lines, and the obstruction shapes."""
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, one expected")
    body = text[text.index(f"MACRO {macros[0]}"):]
    header = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "FOREIGN"):
        match = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        header[key] = " ".join(match.group(1).split()) if match else None
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pins[match.group(1)] = shapes(match.group(2))
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    return header, pins, shapes(obstruction.group(1)) if obstruction else []


def shapes(block):
    """Each statement of a pin or obstruction block, with its layer, in a fixed order."""
    layer = None
    found = []
    for statement in block.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            continue
        if words[0] in ("RECT", "POLYGON", "PATH"):
            numbers = " ".join(f"{float(word):.4f}" if re.match(r"-?[\d.]+$", word) else word for word in words[1:])
            found.append(f"{layer} {words[0]} {numbers}")
        else:
            found.append(" ".join(words))
    return sorted(found)


def compare_lef(released, patched):
    differences = []
    header_a, pins_a, obstruction_a = read_lef(released)
    header_b, pins_b, obstruction_b = read_lef(patched)
    for key in header_a:
        if header_a[key] != header_b[key]:
            differences.append(f"{key} {header_a[key]} is {header_b[key]}")
    for pin in sorted(set(pins_a) | set(pins_b)):
        if pin not in pins_b:
            differences.append(f"pin {pin} is missing")
        elif pin not in pins_a:
            differences.append(f"pin {pin} is new")
        elif pins_a[pin] != pins_b[pin]:
            moved = sorted(set(pins_a[pin]) ^ set(pins_b[pin]))
            differences.append(f"pin {pin} differs: {'; '.join(moved[:2])}")
    only_a = sorted(set(obstruction_a) - set(obstruction_b))
    only_b = sorted(set(obstruction_b) - set(obstruction_a))
    if only_a or only_b or len(obstruction_a) != len(obstruction_b):
        differences.append(f"obstructions differ: {len(only_a)} released shapes missing, {len(only_b)} new "
                           f"({(only_a + only_b)[:1]})")
    return len(pins_a), len(obstruction_a), differences


# TIMING MODELS
def liberty_groups(text):
    """The library's groups as a tree of (name, argument, attributes, children)."""
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(("[^"]*"(?:\s*,\s*"[^"]*")*|[^)]*)\)\s*;',
                         re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " "))
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            if len(stack) == 1:
                raise ViewError("a closing brace without a group")
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        elif token.group(5):
            stack[-1][2][token.group(5)] = token.group(6).strip()
    if len(stack) != 1:
        raise ViewError("a group is not closed")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_arcs(path):
    """Each table as (index_1, index_2, values), keyed by pin, related pin,
    timing type, sense, condition and table kind."""
    root = liberty_groups(Path(path).read_text())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: no single library group")
    library = libraries[0]
    unit = library[2].get("time_unit")
    if unit != "1ps":
        raise ViewError(f"{path}: time unit {unit}, 1ps expected")
    templates = {group[1]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    arcs = {}
    cells = [group for group in library[3] if group[0] == "cell"]
    for cell in cells:
        pins = []
        for group in cell[3]:
            if group[0] == "pin":
                pins.append(group)
            elif group[0] == "bus":
                pins += [child for child in group[3] if child[0] == "pin"]
        for pin in pins:
            seen = {}
            for timing in (child for child in pin[3] if child[0] == "timing"):
                attributes = timing[2]
                key = (pin[1], attributes.get("related_pin", "-"), attributes.get("timing_type", "combinational"),
                       attributes.get("timing_sense", "-"), attributes.get("sdf_cond", "-"))
                seen[key] = seen.get(key, 0) + 1
                if seen[key] > 1:
                    key = key + (seen[key],)
                for table in timing[3]:
                    values = table[2].get("values")
                    if values is None:
                        raise ViewError(f"{path}: {pin[1]} {table[0]} has no values")
                    template = templates.get(table[1], {}) if table[1] != "scalar" else {}
                    if table[1] != "scalar" and not template:
                        raise ViewError(f"{path}: {pin[1]} {table[0]} names no known template {table[1]}")
                    index_1 = numbers(table[2].get("index_1", template.get("index_1", "")))
                    index_2 = numbers(table[2].get("index_2", template.get("index_2", "")))
                    arcs[key + (table[0],)] = (index_1, index_2, numbers(values))
    if not arcs:
        raise ViewError(f"{path}: no timing arcs")
    return arcs


def pick(table, index_1, index_2):
    """A table's values at some of its own index points."""
    own_1, own_2, values = table
    columns = max(len(own_2), 1)
    if len(values) != max(len(own_1), 1) * columns:
        raise ViewError(f"a table of {len(values)} values does not fit its {len(own_1)} by {len(own_2)} index")
    rows = [own_1.index(point) for point in index_1] or [0]
    cells = [own_2.index(point) for point in index_2] or [0]
    return [values[row * columns + cell] for row in rows for cell in cells]


def compare_arcs(released, patched, explained):
    """Each arc's tables against the released ones. An arc whose values move by
    more than 1% and 0.5 ps is listed once, with its largest change."""
    arcs_a, arcs_b = read_arcs(released), read_arcs(patched)
    unexplained, accounted = [], []
    worst = 0.0
    grouped = {}
    for key in sorted(set(arcs_a) | set(arcs_b), key=str):
        arc = key[:-1]
        label = " ".join(str(part) for part in arc)
        if key not in arcs_a or key not in arcs_b:
            unexplained.append(f"{label} {key[-1]}: only in the {'released' if key in arcs_a else 'patched'} model")
            continue
        # Tables whose index points differ are compared at the points they share
        index_1 = sorted(set(arcs_a[key][0]) & set(arcs_b[key][0]))
        index_2 = sorted(set(arcs_a[key][1]) & set(arcs_b[key][1]))
        if len(index_1) < min(len(arcs_a[key][0]), 2) or len(index_2) < min(len(arcs_a[key][1]), 2):
            unexplained.append(f"{label} {key[-1]}: fewer than two index points in common")
            continue
        values_a = pick(arcs_a[key], index_1, index_2)
        values_b = pick(arcs_b[key], index_1, index_2)
        for value_a, value_b in zip(values_a, values_b):
            change = value_b - value_a
            if abs(change) <= max(TIME_ABSOLUTE_PS, TIME_RELATIVE * abs(value_a)):
                worst = max(worst, abs(change))
                continue
            entry = grouped.setdefault(arc, [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            if abs(change) > abs(entry[1]):
                entry[1:] = [change, value_a, value_b]
    for arc, (count, change, value_a, value_b) in grouped.items():
        label = " ".join(str(part) for part in arc)
        line = f"{label}: {count} values beyond, largest {change:+.2f} ps ({value_a:g} to {value_b:g})"
        reason = explanation(explained, Path(released).name, arc, change)
        if reason:
            accounted.append(f"{line}, explained: {reason}")
        else:
            unexplained.append(line)
    return len(arcs_a), worst, unexplained, accounted


def matches(name, pattern):
    """A name against a pattern whose only wildcard is *, so bus indices stay literal."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def explanation(explained, library, arc, change):
    for entry in explained:
        if not matches(library, entry["model"]) or not matches(arc[0], entry["pin"]):
            continue
        if not matches(arc[1], entry["related_pin"]) or not matches(arc[2], entry["timing_type"]):
            continue
        if abs(change) <= entry["max_change_ps"]:
            return entry["reason"]
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold the patched views against the released ones")
    parser.add_argument("--released", required=True, help="folder of the released views")
    parser.add_argument("--patched", required=True, help="folder of the patched views")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--explained", required=True, help="JSON list of explained model differences")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        explained = json.loads(Path(args.explained).read_text())
        pins, obstructions, differences = compare_lef(Path(args.released) / args.lef, Path(args.patched) / args.lef)
        if differences:
            failed = True
            lines += [f"FAIL {args.lef}: {difference}" for difference in differences]
        else:
            lines.append(f"pass {args.lef}: {pins} pins and {obstructions} obstruction shapes equal to the released")
        for name in args.liberty:
            count, worst, unexplained, accounted = compare_arcs(Path(args.released) / name, Path(args.patched) / name,
                                                               explained)
            lines += [f"note {name}: {line}" for line in accounted]
            if unexplained:
                failed = True
                lines += [f"FAIL {name}: {line}" for line in unexplained]
            else:
                lines.append(f"pass {name}: {count} tables, every value within 1% or 0.5 ps (largest such change "
                             f"{worst:.2f} ps) or in one of {len(accounted)} explained arcs")
    except (ViewError, OSError, ValueError, KeyError) as error:
        lines.append(f"FAIL views: {error}")
        Path(args.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 2
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
