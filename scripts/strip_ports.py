#!/usr/bin/env python3
"""Copy a flat Verilog netlist with the named output ports turned into plain wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.port:
        declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;")
        if not declaration.search(text):
            sys.exit(f"strip_ports: no output declaration of {port}")
        text = declaration.sub(lambda match: f"wire {match.group(1) or ''}{port};", text, count=1)

        # The port list of the module header
        header_end = text.index(");")
        header = text[:header_end]
        new_header, count = re.subn(r",\s*" + re.escape(port) + r"\b(?=\s*[,)]|\s*$)", "", header)
        if count == 0:
            new_header, count = re.subn(r"\b" + re.escape(port) + r"\s*,\s*", "", header, count=1)
        if count == 0:
            sys.exit(f"strip_ports: {port} is not in the module's port list")
        text = new_header + text[header_end:]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
