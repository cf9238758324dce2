#!/usr/bin/env python3
"""Turns the named output ports of a flat netlist's top module into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {args.top} in {args.netlist}")
    ports = [word.strip() for word in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"strip_ports: {port} is not a port of {args.top}")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        if len(declaration.findall(text)) != 1:
            sys.exit(f"strip_ports: no single output declaration of {port}")
        text = declaration.sub(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", text, count=1)
        ports.remove(port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
