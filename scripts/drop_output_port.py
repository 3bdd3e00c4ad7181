#!/usr/bin/env python3

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: drop_output_port.py PORT NETLIST COPY")
        return 2
    port, source, target = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()

    modules = list(re.finditer(r"^module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    used = set(re.findall(r"^\s*(\S+)\s+\S+\s*\(", text, re.M))
    tops = [match for match in modules if match.group(1) not in used]
    if len(tops) != 1:
        print(f"{source}: expected one top module, found {len(tops)}")
        return 1
    header = tops[0]

    names = [name.strip() for name in header.group(2).split(",")]
    if port not in names:
        print(f"{source}: {header.group(1)} has no port {port}")
        return 1
    kept = ", ".join(name for name in names if name != port)

    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    body, found = declaration.subn(r"\1wire\2", body)
    if found != 1:
        print(f"{source}: no single output declaration of {port}")
        return 1

    text = text[:header.start()] + f"module {header.group(1)} ({kept});" + body + text[body_end:]
    with open(target, "w") as copy:
        copy.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
