#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires.

eqcheck compares every output, and scan outputs exist in the layout only, so
they are taken off the netlist as they are taken off the reference.

    drop_ports.py IN.v OUT.v TOP PORT [PORT ...]
"""

import re
import sys


def drop_ports(text, top, ports):
    start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit("drop_ports: module %s not found" % top)
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("drop_ports: %s not in the ports of %s" % (" ".join(missing), top))
    kept = [name for name in names if name not in ports]
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body)
        if count != 1:
            sys.exit("drop_ports: no single declaration of output %s" % port)
    return text[:start.end()] + ", ".join(kept) + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
