#!/usr/bin/env python3
"""Turn output ports of a flat netlist into internal wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: cut_port.py IN.v OUT.v PORT [PORT ...]")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        found = declaration.search(text)
        if not found:
            sys.exit(f"cut_port: no output declaration of {port} in {source}")
        text = declaration.sub(lambda m: f"{m.group(1)}wire {m.group(2) or ''}{port};", text, count=1)
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        module = header.search(text)
        names = [name.strip() for name in module.group(2).split(",")]
        if port not in names:
            sys.exit(f"cut_port: {port} is not in the port list of {source}")
        names.remove(port)
        text = text[:module.start(2)] + ",\n    ".join(names) + text[module.end(2):]
        print(f"cut_port: {port} is now an internal wire")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
