#!/usr/bin/env python3
"""Counts cells outside the approved list and the SLVT share of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_SL$")
SPARE = "spare_"
KEYWORDS = {"input", "output", "inout", "wire", "tri", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "defparam", "specify", "endspecify", "genvar"}


class AuditError(Exception):
    pass


# DEF

def def_instances(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise AuditError("no COMPONENTS section")
    declared = int(section.group(1))
    masters = Counter()
    spares = Counter()
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise AuditError(f"cannot read component '{statement.strip()[:80]}'")
        masters[tokens[2]] += 1
        if tokens[1].startswith(SPARE):
            spares[tokens[2]] += 1
    if sum(masters.values()) != declared:
        raise AuditError(f"COMPONENTS declares {declared} and lists {sum(masters.values())}")
    return masters, spares


# VERILOG

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|[^\s\w]")


def verilog_modules(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1]
        end = tokens.index("endmodule", position) if "endmodule" in tokens[position:] else -1
        if end < 0:
            raise AuditError(f"module {name} has no endmodule")
        modules[name] = statements(tokens[position:end])
        position = end + 1
    if not modules:
        raise AuditError("no module")
    return modules


def statements(tokens):
    """Cell type of every instance statement in one module body."""
    cells = Counter()
    spares = Counter()
    start = tokens.index(";") + 1
    current = []
    for token in tokens[start:]:
        if token == ";":
            if current and current[0] not in KEYWORDS:
                cell = current[0]
                rest = current[1:]
                if rest and rest[0] == "#":
                    raise AuditError(f"parameterised instance of {cell} is not a netlist cell")
                if not rest or not (rest[0].startswith("\\") or re.match(r"[A-Za-z_]", rest[0])):
                    raise AuditError(f"cannot read statement starting '{' '.join(current[:4])}'")
                cells[cell] += 1
                if rest[0].lstrip("\\").startswith(SPARE):
                    spares[cell] += 1
            current = []
        else:
            current.append(token)
    if current:
        raise AuditError("statement without ';' at end of module")
    return cells, spares


def flatten(modules, top):
    if top not in modules:
        raise AuditError(f"no module {top}")
    masters = Counter()
    for cell, count in modules[top][0].items():
        if cell in modules:
            for leaf, inner in flatten(modules, cell).items():
                masters[leaf] += count * inner
        else:
            masters[cell] += count
    return masters


def verilog_instances(text, top):
    modules = verilog_modules(text)
    if top is None:
        used = {cell for cells, spares in modules.values() for cell in cells}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise AuditError(f"top module is not clear ({', '.join(roots) or 'none'}); give --top")
        top = roots[0]
    # Spares are counted in the top module, since they are placed there
    return flatten(modules, top), modules[top][1]


# REPORT

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="DEF or Verilog netlist")
    parser.add_argument("--approved", type=Path, required=True)
    parser.add_argument("--macro", action="append", default=[], help="macro master, reported apart")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="percent of instances")
    parser.add_argument("--min-spares", type=float, default=0.0, help="percent of logic instances")
    arguments = parser.parse_args()

    try:
        text = arguments.layout.read_text(errors="replace")
        approved = {line.strip() for line in arguments.approved.read_text().splitlines()
                    if line.strip() and not line.startswith("#")}
        if not approved:
            raise AuditError(f"{arguments.approved} is empty")
        if arguments.layout.suffix == ".def" or re.search(r"^\s*DESIGN\s+\S+\s*;", text, flags=re.M):
            masters, spares = def_instances(text)
        else:
            masters, spares = verilog_instances(text, arguments.top)
    except (OSError, AuditError, ValueError) as error:
        print(f"cell_audit: {arguments.layout}: {error}", file=sys.stderr)
        return 2

    macros = Counter({name: count for name, count in masters.items() if name in arguments.macro})
    cells = Counter({name: count for name, count in masters.items() if name not in arguments.macro})
    physical = sum(count for name, count in cells.items() if PHYSICAL.match(name))
    total = sum(cells.values())
    logic = total - physical
    # SLVT fill and decap carry no logic, so only logic cells count towards the share
    slvt = sum(count for name, count in cells.items() if SLVT.search(name) and not PHYSICAL.match(name))
    slvt_physical = sum(count for name, count in cells.items() if SLVT.search(name) and PHYSICAL.match(name))
    off_list = Counter({name: count for name, count in cells.items() if name not in approved})

    print(f"cell_audit: {arguments.layout}")
    print(f"  standard cells        {total:8d}")
    print(f"  fill, tap and decap   {physical:8d}")
    for name, count in sorted(macros.items()):
        print(f"  macro {name}  {count}")
    print(f"  SLVT logic instances  {slvt:8d}")
    print(f"  SLVT fill and decap   {slvt_physical:8d}")
    print(f"  SLVT share            {percent(slvt, logic):7.2f}%  of {logic} logic instances (judged)")
    spare_count = sum(count for name, count in spares.items() if not name.startswith("TIE"))
    print(f"  spare instances       {spare_count:8d}  {percent(spare_count, logic):.2f}% of logic instances, "
          f"tie cells apart")
    for name, count in sorted(spares.items()):
        print(f"    {name:<32}{count:8d}")
    print(f"  off-list instances    {sum(off_list.values()):8d} of {len(off_list)} cells")
    for name, count in off_list.most_common():
        print(f"    {name:<32}{count:8d}")

    failed = []
    if total == 0:
        failed.append("no standard cell found")
    if off_list:
        failed.append(f"{sum(off_list.values())} instances outside {arguments.approved}")
    if percent(spare_count, logic) < arguments.min_spares:
        failed.append(f"spare instances {percent(spare_count, logic):.2f}% under {arguments.min_spares:g}%")
    if percent(slvt, logic) > arguments.slvt_limit:
        failed.append(f"SLVT share {percent(slvt, logic):.2f}% over {arguments.slvt_limit:g}%")
    for reason in failed:
        print(f"cell_audit: FAIL {reason}")
    if not failed:
        print("cell_audit: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
