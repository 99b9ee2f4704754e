#!/usr/bin/env python3
"""Copy of a flat netlist with one output port made an inner wire"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: remove_port.py NETLIST TOP PORT OUT", file=sys.stderr)
        return 2
    netlist, top, port, out = sys.argv[1:]
    text = open(netlist).read()

    # Take the port out of the module's port list
    head = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not head:
        print(f"remove_port: FAIL, no module {top} in {netlist}")
        return 1
    close = text.index(");", head.end())
    ports = [name.strip() for name in text[head.end():close].split(",")]
    if port not in ports:
        print(f"remove_port: FAIL, {top} has no port {port}")
        return 1
    kept = [name for name in ports if name != port]
    header = text[:head.end()] + ",\n    ".join(kept) + ");"

    # Declare it as a wire, so that its drivers stay
    body, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                          lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};",
                          text[close + 2:], count=1, flags=re.M)
    if count != 1:
        print(f"remove_port: FAIL, no output declaration of {port}")
        return 1
    with open(out, "w") as handle:
        handle.write(header + body)
    print(f"remove_port: wrote {out} without the port {port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
