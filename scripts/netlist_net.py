#!/usr/bin/env python3
"""Name of the net on one pin of one instance of a flat netlist."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name as the hierarchy spells it, such as u_clocks.u_clock_mux.u_root")
    parser.add_argument("pin")
    args = parser.parse_args()

    text = open(args.netlist).read()
    name = re.escape(args.instance)
    match = re.search(r"^\s*\w+\s+(?:\\%s\s+|%s\s*)\((.*?)\);" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("netlist_net: no instance %s in %s" % (args.instance, args.netlist))
    connection = re.search(r"\.%s\s*\(\s*([^()\s]+)\s*\)" % re.escape(args.pin), match.group(1))
    if not connection:
        sys.exit("netlist_net: %s has no pin %s" % (args.instance, args.pin))
    net = connection.group(1)
    # The bench names the net in a macro, which an escaped identifier cannot pass through.
    if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", net):
        sys.exit("netlist_net: the net %s on %s/%s is no plain identifier" % (net, args.instance, args.pin))
    print(net)


if __name__ == "__main__":
    main()
