#!/usr/bin/env python3
"""Copy a flat netlist with one output port of the top turned into an inner wire."""
import re
import sys


def main():
    netlist, top, port, out = sys.argv[1:5]
    text = open(netlist).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("drop_output: module %s not found in %s" % (top, netlist))
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit("drop_output: %s is not a port of %s" % (port, top))
    names.remove(port)
    body_start = header.end()
    body, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                          lambda match: "wire%s %s;" % (match.group(1) or "", port),
                          text[body_start:], count=1)
    if count != 1:
        sys.exit("drop_output: no output declaration of %s" % port)
    new_header = "module %s (%s);" % (top, ",\n    ".join(names))
    open(out, "w").write(text[:header.start()] + new_header + body)


if __name__ == "__main__":
    main()
