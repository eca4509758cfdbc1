#!/usr/bin/env python3
# ---------------------------------------------------------------
# remove_ports.py : output ports of a netlist top made wires
# ---------------------------------------------------------------
"""Copy a netlist with outputs of its top module taken off the port list,
their declarations kept as wires, as the reference lacks them.

python3 tools/eqcheck/remove_ports.py TOP PORT,PORT IN.v OUT.v
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    top, ports, source, target = sys.argv[1], sys.argv[2].split(","), sys.argv[3], sys.argv[4]
    text = open(source).read()

    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"remove_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {top}")
    with open(target, "w") as handle:
        handle.write(text[:header.start()] + f"module {top} ({kept});" + body + text[body_end:])


if __name__ == "__main__":
    main()
