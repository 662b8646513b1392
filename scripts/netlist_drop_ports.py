#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top made internal wires."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    # the declarations stay as wires, so every connection to them is kept
    body_start = start + len(",\n    ".join(kept))
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        declared = re.search(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", body, re.M)

        def as_wire(match):
            return "" if declared else f"{match.group(1)}wire{match.group(2)}{port};"

        body, count = declaration.subn(as_wire, body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {top}")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
