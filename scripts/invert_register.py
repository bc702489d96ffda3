#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with one register's data input inverted.

Usage: invert_register.py NETLIST OUT REGISTER

REGISTER is the register's name as the RTL gives it, such as
u_input_writer.queue_first[0][0], or a spare flip-flop's instance name. The
instance that holds it is the one whose name, escaped or plain, is the
register's, alone or followed by the mapped cell's '$' suffix.
An inverter is put between the register's D pin and the net that drove it.
The script stops with an error unless exactly one instance matches.
"""

import re
import sys


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    netlist, out, register = argv[1:]
    text = open(netlist).read()
    # An escaped instance name ends at the first blank; the cell's name
    # comes first on the line
    pattern = re.compile(
        r"^(\s*)(sg13g2_\w*df\w*)\s+(\\?" + re.escape(register) + r"(?:\$\S*)?)\s+\(", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"invert_register: {len(found)} register instances named {register} in {netlist}")
    start = found[0].start()
    end = text.index(");", start)
    body = text[start:end]
    data = re.search(r"\.D\(([^()]*)\)", body)
    if not data:
        sys.exit(f"invert_register: no D pin on {found[0].group(3)}")
    net = data.group(1).strip()
    body = body[:data.start()] + ".D(probe_inverted_d)" + body[data.end():]
    inverter = f" wire probe_inverted_d;\n sg13g2_inv_1 probe_inverter (.A({net} ), .Y(probe_inverted_d));\n"
    text = text[:start] + inverter + body + text[end:]
    open(out, "w").write(text)
    print(f"invert_register: D of {found[0].group(3)} now inverted from {net}")


if __name__ == "__main__":
    main(sys.argv)
