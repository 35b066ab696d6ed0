"""Writes the made-up parasitics of the boundary test hierarchy (netlist.v): every net a
star of 0.01 kohm resistors from its driver to each load, with 0.5 fF at every node.
Usage: make_spef.py OUT_DIR, which receives parent.spef and blk.spef."""

import os
import sys

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "none"
*PROGRAM "make_spef.py"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*PORTS
{ports}
"""

LEVELS = {
    "parent": (["clk I", "d I", "o O"], [
        ("clk", "*P clk I", ["*I t1:CLK I", "*I t2:CLK I", "*I u_b:clk I"]),
        ("d", "*P d I", ["*I t1:D I"]),
        ("w1", "*I t1:QN O", ["*I b1:A I"]),
        ("w2", "*I b1:Y O", ["*I u_b:a I"]),
        ("w3", "*I u_b:y O", ["*I t2:D I"]),
        ("o", "*I t2:QN O", ["*P o O"]),
    ]),
    "blk": (["clk I", "a I", "y O"], [
        ("clk", "*P clk I", ["*I r1:CLK I", "*I r2:CLK I"]),
        ("a", "*P a I", ["*I r1:D I"]),
        ("q", "*I r1:QN O", ["*I i1:A I"]),
        ("n1", "*I i1:Y O", ["*I r2:D I"]),
        ("y", "*I r2:QN O", ["*P y O"]),
    ]),
}


def node(conn):
    return conn.split()[1]


for design, (ports, nets) in LEVELS.items():
    text = HEADER.format(design=design, ports="\n".join(ports))
    for name, driver, loads in nets:
        nodes = [node(driver)] + [node(load) for load in loads]
        text += f"\n*D_NET {name} {0.5 * len(nodes):g}\n*CONN\n{driver}\n" + "\n".join(loads) + "\n*CAP\n"
        text += "".join(f"{i + 1} {n} 0.5\n" for i, n in enumerate(nodes))
        text += "*RES\n" + "".join(f"{i + 1} {nodes[0]} {n} 0.01\n" for i, n in enumerate(nodes[1:])) + "*END\n"
    with open(os.path.join(sys.argv[1], f"{design}.spef"), "w") as out:
        out.write(text)
