#!/usr/bin/env python3
# Netlist copy without some output ports
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_ports.py NETLIST PORT OUT")
    source, port, target = sys.argv[1:]
    text = open(source).read()

    # Take the port off the module header and keep it as an inner wire
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        sys.exit(f"drop_ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_ports: {port} is not a port of {source}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text,
                          flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"drop_ports: found {count} declarations of {port}")
    open(target, "w").write(text)
    print(f"drop_ports: {port} left out of {target}")


if __name__ == "__main__":
    main()
