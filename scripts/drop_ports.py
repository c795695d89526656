#!/usr/bin/env python3
"""Copy of a flat gate netlist with some output ports taken off its top module.

The port leaves the module's port list, its declaration and the assignments
that drive it; the nets behind it stay, and a port that cells still drive
becomes a wire. Any port that is not found, or a netlist whose top module is
not found, is an error.
"""
import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise SystemExit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"port {port} not in the port list of {top}")
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?" + re.escape(port) + r"\s*;\s*\n)", re.M)
        found = declaration.search(text)
        if not found or len(declaration.findall(text)) != 1:
            raise SystemExit(f"{len(declaration.findall(text))} declarations of {port}")
        assignment = re.compile(r"^\s*assign\s+" + re.escape(port) + r"(\[\d+\])?\s*=.*;\s*\n", re.M)
        text = assignment.sub("", text)
        # A port that cells drive (a port buffer of the layout) stays as a wire.
        rest = text[: found.start()] + text[found.end():]
        if re.search(r"\b" + re.escape(port) + r"\b", rest):
            text = text[: found.start()] + found.group(1) + "wire" + found.group(2) + text[found.end():]
        else:
            text = rest
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()
    sys.stdout.write(drop_ports(text, arguments.top, arguments.port))


if __name__ == "__main__":
    main()
