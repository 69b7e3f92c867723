"""A copy of a netlist with registers cut out, their outputs made inputs of the module.

Usage: cut_registers.py NETLIST OUT [--cut LIST] [--add LIST]

Registers of the --cut lists are removed, and the net on each one's output is driven from an
input named after it. The --add lists give inputs of the same names with nothing removed, so
that a netlist without those registers gets the same ports.
"""

import argparse
import re


def port_name(register):
    return "cut_" + re.sub(r"\W", "_", register)


def names(paths):
    listed = []
    for path in paths:
        listed += [line.split()[0] for line in open(path) if line.strip()]
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cut", action="append", default=[])
    parser.add_argument("--add", action="append", default=[])
    arguments = parser.parse_args()
    cut = names(arguments.cut)
    added = names(arguments.add)

    text = open(arguments.netlist).read()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    ports = [port_name(register) for register in cut + added]
    if ports:
        header = header[:-2] + ", " + ", ".join(ports) + ");"
    declarations = "".join(f"\n  input {port};" for port in ports)

    for register in cut:
        start = body.find("\\" + register + " ")
        if start < 0:
            raise SystemExit(f"register {register} is not in {arguments.netlist}")
        line_start = body.rindex("\n", 0, start) + 1
        end = body.index(";", start) + 1
        statement = body[line_start:end]
        outputs = re.findall(r"\.(QN?)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)
        if len(outputs) != 1:
            raise SystemExit(f"register {register}: expected one output pin")
        pin, net = outputs[0]
        value = port_name(register) if pin == "Q" else "~" + port_name(register)
        body = body[:line_start] + f"  assign {net.strip()} = {value};" + body[end:]

    open(arguments.out, "w").write(header + declarations + body)


if __name__ == "__main__":
    main()
