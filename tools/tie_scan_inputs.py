#!/usr/bin/env python3
"""Copy a flat netlist with every scan flop's scan input tied low, for the equivalence job."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tie_scan_inputs.py NETLIST_IN NETLIST_OUT")
    source, target = sys.argv[1:]
    text = open(source).read()
    text, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text)
    if count == 0:
        sys.exit(f"{source}: no scan input")
    open(target, "w").write(text)
    print(f"{count} scan inputs tied low")


if __name__ == "__main__":
    main()
