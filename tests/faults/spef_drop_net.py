#!/usr/bin/env python3
import argparse

# deliberate test bug: the entry of the net that reaches one instance pin is
# deleted from the parasitics, as an extraction that skipped a routed net would


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--pin", required=True, help="INSTANCE:PIN on the net")
    parser.add_argument("--output", help="default: the SPEF itself")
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

    end = found
    while not lines[end].startswith("*END"):
        end += 1
    print("%s: entry of net %s (%s) deleted, %d lines" % (
        args.spef, lines[found].split()[1], args.pin, end + 1 - found))
    del lines[found:end + 1]
    open(args.output or args.spef, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
