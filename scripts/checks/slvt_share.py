import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                "tri", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\))?\s+(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)\s*\(", re.S)
ASAP7_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


def flavour(cell):
    for suffix, name in FLAVOURS:
        if cell.endswith(suffix):
            return name
    return None


def read_modules(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")[1:]
        instances = Counter()
        for number, statement in enumerate(statements, 2):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise NetlistError(f"cannot parse statement {number} of {name}: {statement[:60]!r}")
            instances[found.group(1)] += 1
        modules[name] = instances
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


def leaf_counts(modules, top):
    counts = Counter()
    for cell, number in modules[top].items():
        if cell in modules:
            for leaf, inner in leaf_counts(modules, cell).items():
                counts[leaf] += number * inner
        else:
            counts[cell] += number
    return counts


def lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--exclude", nargs="*", default=["TAPCELL*", "FILLER*", "DECAP*"])
    args = parser.parse_args()

    try:
        if not Path(args.netlist).is_file():
            raise NetlistError(f"missing input {args.netlist}")
        modules = read_modules(args.netlist)
        top = args.top
        if top is None:
            used = {cell for instances in modules.values() for cell in instances}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise NetlistError(f"cannot tell the top among {sorted(tops)}")
            top = tops[0]
        if top not in modules:
            raise NetlistError(f"no module {top}")
        areas = lef_areas(args.lef)
        excluded = [re.compile(pattern.replace("*", ".*") + "$") for pattern in args.exclude]

        cells = Counter()
        area = Counter()
        others = Counter()
        for cell, number in leaf_counts(modules, top).items():
            if any(pattern.match(cell) for pattern in excluded):
                continue
            if ASAP7_CELL.match(cell):
                name = flavour(cell)
                cells[name] += number
                if areas:
                    if cell not in areas:
                        raise NetlistError(f"no size for {cell}")
                    area[name] += number * areas[cell]
            else:
                others[cell] += number
        total = sum(cells.values())
        if total == 0:
            raise NetlistError("no standard cells found")
    except (NetlistError, OSError) as error:
        print(f"CHECK slvt FAIL: {error}")
        return 1

    total_area = sum(area.values())
    print(f"threshold mix of {top} in {args.netlist}")
    print(f"{'flavour':8} {'cells':>8} {'share':>8} {'area um2':>10} {'area share':>10}")
    for _, name in reversed(FLAVOURS):
        cell_share = 100.0 * cells[name] / total
        if total_area:
            area_text = f"{area[name]:10.1f} {100.0 * area[name] / total_area:9.1f}%"
        else:
            area_text = f"{'-':>10} {'-':>10}"
        print(f"{name:8} {cells[name]:8d} {cell_share:7.1f}% {area_text}")
    print(f"{'all':8} {total:8d}")
    for cell, number in sorted(others.items()):
        print(f"not counted: {number} x {cell}")

    share = 100.0 * cells["SLVT"] / total
    if share > args.limit:
        print(f"CHECK slvt FAIL: SLVT share {share:.1f}% above {args.limit:g}%")
        return 1
    print("CHECK slvt PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
