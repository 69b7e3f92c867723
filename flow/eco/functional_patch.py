"""Functional patch of a change order: the fan-in cones of the changed and new registers.

Reads the netlists of synthesis before and after the change, and the registers whose next
state the equivalence run found changed. Writes the cells and nets that the routed layout
needs as Tcl lists for flow/eco/patch.tcl, and a table of the cells by kind.

Usage: functional_patch.py RELEASE.v CHANGED.v CHANGED_REGISTERS LIBERTY_LIST OUT.tcl OUT_TABLE
"""

import collections
import sys

from netlist import Cones, Netlist, read_directions


def main():
    release_path, changed_path, registers_path, liberty_list, tcl_path, table_path = sys.argv[1:7]
    liberty = open(liberty_list).read().split()
    directions = read_directions(liberty)
    release = Netlist(release_path, directions)
    changed = Netlist(changed_path, directions)

    release_registers = set(release.registers())
    changed_registers = set(changed.registers())
    new_registers = sorted(changed_registers - release_registers)
    removed_registers = sorted(release_registers - changed_registers)
    if removed_registers:
        raise SystemExit(f"registers removed by the change are not handled: {removed_registers[:5]}")
    listed = [line.split()[0] for line in open(registers_path) if line.strip() and not line.startswith("#")]
    for register in listed:
        if register not in changed_registers:
            raise SystemExit(f"changed register {register} is not in the new netlist")

    # cones of the data pins, from registers, clock gates, ports and constants on
    cones = Cones(changed)
    cells = set()
    targets = []
    for register in sorted(set(listed) | set(new_registers)):
        cell, pins = changed.instances[register]
        for pin, net in sorted(pins.items()):
            if directions[cell][pin] != "input" or pin == "CLK":
                continue
            cones.cone(net, cells)
            targets.append((register, pin, net))

    # nets made by the patch: outputs of the copied cells and of the new registers
    made = set()
    for name in cells:
        cell, pins = changed.instances[name]
        made.update(net for pin, net in pins.items() if directions[cell][pin] == "output")
    for register in new_registers:
        cell, pins = changed.instances[register]
        made.update(net for pin, net in pins.items() if directions[cell][pin] == "output")

    def reference(net):
        """A net as patch.tcl resolves it in the routed layout."""
        if net in made:
            return ["new", net]
        if net in changed.inputs:
            return ["port", net]
        if net not in changed.driver:
            raise SystemExit(f"net {net} has no driver")
        instance, pin = changed.driver[net]
        if instance in cells:
            raise SystemExit(f"net {net} of a copied cell was not collected")
        return ["pin", instance, pin]

    with open(tcl_path, "w") as out:
        out.write("# Functional patch of the change order, written by flow/eco/functional_patch.py\n")
        out.write(f"# from {release_path} and {changed_path}\n")
        out.write("set patch_registers {\n")
        for register in new_registers:
            cell, pins = changed.instances[register]
            connections = " ".join(f"{pin} {{{tcl_net(reference(net))}}}" for pin, net in sorted(pins.items())
                                   if pin != "CLK")
            out.write(f"    {{{{{register}}} {cell} {{{connections}}} {{{tcl_net(clock_source(changed, pins['CLK']))}}}}}\n")
        out.write("}\n")
        out.write("set patch_cells {\n")
        for name in sorted(cells):
            cell, pins = changed.instances[name]
            connections = " ".join(f"{pin} {{{tcl_net(reference(net))}}}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{{{name}}} {cell} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set patch_targets {\n")
        for register, pin, net in targets:
            if register in new_registers:
                continue
            out.write(f"    {{{{{register}}} {pin} {{{tcl_net(reference(net))}}}}}\n")
        out.write("}\n")

    counts = collections.Counter(changed.instances[name][0] for name in cells)
    with open(table_path, "w") as out:
        out.write(f"changed registers {len(listed)}\n")
        for register in listed:
            out.write(f"  {register}\n")
        out.write(f"new registers {len(new_registers)}\n")
        for register in new_registers:
            out.write(f"  {register} {changed.instances[register][0]}\n")
        out.write(f"cone cells {len(cells)}\n")
        for cell, count in sorted(counts.items()):
            out.write(f"  {cell} {count}\n")


def clock_source(netlist, net):
    """The clock port or clock gate that a register's clock comes from."""
    while net in netlist.driver:
        instance, _ = netlist.driver[net]
        cell, pins = netlist.instances[instance]
        if cell.startswith("ICG"):
            return ["gate", instance]
        if not cell.startswith(("BUF", "INV")) or cell.startswith("INV"):
            raise SystemExit(f"clock net {net} comes from {instance} ({cell})")
        net = pins["A"]
    if net not in netlist.inputs:
        raise SystemExit(f"clock net {net} has no driver")
    return ["port", net]


def tcl_net(reference):
    return " ".join("{" + word + "}" for word in reference)


if __name__ == "__main__":
    main()
