#!/usr/bin/env python3
"""Take one port off the top module of a flat netlist, keeping its net as a wire."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("-o", "--out", type=Path, required=True)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    header = re.search(rf"^module\s+{re.escape(arguments.top)}\s*\((.*?)\);", text, flags=re.S | re.M)
    if not header:
        sys.exit(f"remove_port: no module {arguments.top} in {arguments.netlist}")
    ports = [name.strip() for name in header.group(1).split(",") if name.strip()]
    if arguments.port not in ports:
        sys.exit(f"remove_port: {arguments.port} is not a port of {arguments.top}")
    ports.remove(arguments.port)
    new_header = f"module {arguments.top} (" + ",\n    ".join(ports) + ");"
    text = text[:header.start()] + new_header + text[header.end():]

    # DECLARATION
    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(arguments.port)}\s*;", flags=re.M)
    text, count = declaration.subn(rf"\1wire\2{arguments.port};", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {arguments.port}")

    arguments.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
