#!/usr/bin/env python3
import argparse
import re

# deliberate test bug: every resistor of the net that reaches one instance
# pin is made FACTOR times larger, as a bad via would, which delays the pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--pin", required=True, help="INSTANCE:PIN on the net")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    lines = open(args.spef).read().split("\n")
    instance, pin = args.pin.split(":")
    names = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            names[fields[1]] = fields[0]
    reference = "%s:%s" % (names.get(instance, instance), pin)

    # the net whose connections hold the pin
    start = None
    found = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
        elif line.startswith("*I ") and line.split()[1] == reference:
            found = start
            break
    if found is None:
        raise SystemExit("no net reaches %s in %s" % (args.pin, args.spef))

    section = None
    changed = 0
    index = found
    while not lines[index].startswith("*END"):
        line = lines[index]
        if line.startswith("*"):
            section = line.split()[0]
        elif section == "*RES" and line.strip():
            fields = line.split()
            fields[-1] = "%g" % (float(fields[-1]) * args.factor)
            lines[index] = " ".join(fields)
            changed += 1
        index += 1
    if changed == 0:
        raise SystemExit("the net of %s has no resistors in %s" % (args.pin, args.spef))
    print("%s: %d resistors of %s (%s) made %g times larger" % (
        args.spef, changed, lines[found].split()[1], args.pin, args.factor))
    open(args.spef, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
