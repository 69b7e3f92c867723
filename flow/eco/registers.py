"""Registers of the second netlist that the first lacks, one a line.

Usage: registers.py FIRST.v SECOND.v LIBERTY_LIST
"""

import sys

from netlist import Netlist, read_directions


def main():
    first_path, second_path, liberty_list = sys.argv[1:4]
    directions = read_directions(open(liberty_list).read().split())
    first = set(Netlist(first_path, directions).registers())
    for register in Netlist(second_path, directions).registers():
        if register not in first:
            print(register)


if __name__ == "__main__":
    main()
