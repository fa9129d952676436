#!/usr/bin/env python3
"""Output port removal from a netlist"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py NETLIST PORT OUTPUT")
    source, port, target = sys.argv[1:]
    text = open(source).read()
    print(f"Removing port {port} from {source}")

    # Drop the port from the module header
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{source}: no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declare it as a wire instead
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"{source}: found {count} declarations of output {port}")

    open(target, "w").write(text)
    print(f"Wrote {target}")


if __name__ == "__main__":
    main()
