#!/usr/bin/env python3
"""Approved standard-cell list for the ray sorting unit, built from the installed Liberty files."""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path


class LibertyError(Exception):
    pass


# LIBERTY READING

def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt", errors="replace") as stream:
                return stream.read()
        return path.read_text(errors="replace")
    except (OSError, EOFError, gzip.BadGzipFile) as error:
        raise LibertyError(f"{path}: {error}") from error


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def block_end(text, start):
    depth = 0
    in_string = False
    for index in range(start, len(text)):
        char = text[index]
        if char == '"':
            in_string = not in_string
        elif in_string:
            continue
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    return -1


def read_cells(path):
    text = strip_comments(read_text(path))
    if not re.search(r"^\s*library\s*\(", text, flags=re.M):
        raise LibertyError(f"{path}: no library group")
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text, flags=re.M):
        end = block_end(text, match.end() - 1)
        if end < 0:
            raise LibertyError(f"{path}: cell {match.group(1)} is not closed")
        cells[match.group(1)] = text[match.end():end]
    if not cells:
        raise LibertyError(f"{path}: no cells")
    return cells


def output_functions(body):
    functions = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        end = block_end(body, match.end() - 1)
        pin = body[match.end():end]
        if re.search(r"\bdirection\s*:\s*\"?output", pin):
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin)
            functions.append(function.group(1) if function else None)
    return functions


# PHYSICAL CELLS

# Taps, fill and decap have a layout and no Liberty view, so they come from the cell LEFs. Only the
# name rules apply to them, since they have no logic.
def read_physical_cells(path):
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        raise LibertyError(f"{path}: {error}") from error
    cells = re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+CORE\s+(?:WELLTAP|SPACER)\s*;", text, flags=re.M)
    if not re.search(r"^MACRO\s", text, flags=re.M):
        raise LibertyError(f"{path}: no MACRO in the LEF")
    return cells


def is_sequential(body):
    return re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[(:]", body) is not None


# BOOLEAN FUNCTIONS

class Parser:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.inputs = sorted({token for token in self.tokens if re.match(r"[A-Za-z_]", token)})

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise LibertyError(f"cannot parse function near {self.peek()!r}")
        return tree

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        factors = [self.parse_unary()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")", "*", "&", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_unary())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", [self.parse_unary()])
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise LibertyError("unbalanced parentheses in function")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise LibertyError(f"unexpected {token!r} in function")
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node


def evaluate(node, values):
    kind, payload = node
    if kind == "var":
        return values[payload]
    if kind == "const":
        return payload
    results = [evaluate(child, values) for child in payload]
    if kind == "not":
        return 1 - results[0]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def truth_table(text):
    parser = Parser(text)
    tree = parser.parse()
    table = {}
    for bits in itertools.product((0, 1), repeat=len(parser.inputs)):
        values = dict(zip(parser.inputs, bits))
        table[frozenset(name for name, bit in values.items() if bit)] = evaluate(tree, values)
    return parser.inputs, table


def monotone_form(inputs, table):
    """The function as a positive-unate one (output inversion taken off), or None if it is binate."""
    for invert in (0, 1):
        ones = {point for point, value in table.items() if value ^ invert}
        if all(point | {name} in ones for point in ones for name in inputs):
            return ones
    return None


def minimal_sets(sets):
    return [item for item in sets if not any(other < item for other in sets)]


def components(groups, inputs):
    """Inputs joined whenever they share a group; returns the input sets of the parts."""
    parts = [{name} for name in inputs]
    for group in groups:
        joined = [part for part in parts if part & group]
        merged = set().union(*joined)
        parts = [part for part in parts if not part & group] + [merged]
    return parts


def legs(inputs, ones):
    """Input counts of the legs under the output gate of the read-once form, or None if there is no such form."""
    terms = minimal_sets(list(ones))
    everything = frozenset(inputs)
    clauses = minimal_sets([everything - point for point in
                            (frozenset(c) for r in range(len(inputs) + 1)
                             for c in itertools.combinations(inputs, r))
                            if point not in ones])
    for groups in (terms, clauses):
        parts = components(groups, inputs)
        if len(parts) > 1:
            return sorted((len(part) for part in parts), reverse=True)
    return None


# SELECTION RULES

# A leg is one operand of the output gate, taken from the cell's read-once factored form, and it counts
# every input nested beneath it. For the plain AO, OA, AOI and OAI cells that is the digit in the name
# (AO211 has legs of 2, 1 and 1). A compound such as A2O1A1O1I = !(((A1&A2)|B)&C | D) has the leg
# ((A1&A2)|B)&C of four inputs, which stacks three transistors in series, so every compound goes.
def has_three_input_leg(function):
    inputs, table = truth_table(function)
    ones = monotone_form(inputs, table)
    if ones is None:
        return False
    sizes = legs(inputs, ones)
    return bool(sizes) and sizes[0] >= 3 and len(sizes) > 1


NAME_RULES = [
    (re.compile(r"xp33"), "xp33 drive"),
    (re.compile(r"^MAJ"), "majority"),
    (re.compile(r"^FA"), "full adder"),
    (re.compile(r"^HA"), "half adder"),
]

# Every flop must be DFFHQN, which swaps for SDFH after the floorplan. Scan flops and clock gates stay
# for that swap and for the instantiated gates. Latches and other flops have no scan twin.
KEPT_SEQUENTIAL = re.compile(r"^(DFFHQN|SDFH|ICGx)")


def reason_to_drop(name, body):
    for pattern, reason in NAME_RULES:
        if pattern.search(name):
            return reason
    if is_sequential(body):
        return None if KEPT_SEQUENTIAL.match(name) else "flop or latch without scan twin"
    functions = output_functions(body)
    if len(functions) == 1 and functions[0] and has_three_input_leg(functions[0]):
        return "three-input leg"
    return None


# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder for approved.txt and dont_use.txt")
    parser.add_argument("--lef", type=Path, nargs="*", default=[], help="cell LEFs, for the physical cells")
    parser.add_argument("libs", type=Path, nargs="+", help="Liberty files of the flavours in use")
    arguments = parser.parse_args()

    approved = set()
    dropped = {}
    try:
        for path in arguments.libs:
            for name, body in read_cells(path).items():
                reason = reason_to_drop(name, body)
                if reason:
                    dropped[name] = reason
                else:
                    approved.add(name)
        for path in arguments.lef:
            for name in read_physical_cells(path):
                reason = reason_to_drop(name, "")
                if reason:
                    dropped[name] = reason
                else:
                    approved.add(name)
    except LibertyError as error:
        print(f"cell_list: {error}", file=sys.stderr)
        return 1

    if not approved:
        print("cell_list: no cell is left in the approved list", file=sys.stderr)
        return 1

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "approved.txt").write_text("".join(f"{name}\n" for name in sorted(approved)))
    (arguments.out / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(dropped)))

    counts = {}
    for reason in dropped.values():
        counts[reason] = counts.get(reason, 0) + 1
    summary = ", ".join(f"{count} {reason}" for reason, count in sorted(counts.items()))
    print(f"cell_list: {len(approved)} cells approved, {len(dropped)} barred ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
