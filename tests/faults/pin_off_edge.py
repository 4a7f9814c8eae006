#!/usr/bin/env python3
import re
import sys

# deliberate test bug: an ADC input of the partition is moved from the north
# edge to the south edge, where the APB side's configuration pins are
PIN = "adc_i[0]"

path = sys.argv[1]
text = open(path).read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
if not die:
    raise SystemExit("%s has no DIEAREA" % path)
die_bottom = int(die.group(2))

block = re.search(r"^\s*- %s \+ NET .*?;\s*$" % re.escape(PIN), text, flags=re.M | re.S)
if not block:
    raise SystemExit("%s has no pin %s" % (path, PIN))
shape = re.search(r"\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ -?\d+ \)", block.group(0))
place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block.group(0))
if not shape or not place:
    raise SystemExit("pin %s has no shape or place in %s" % (PIN, path))

# the lower side of the pin shape on the die edge
bottom = int(shape.group(1))
moved = "+ %s ( %s %d ) %s" % (place.group(1), place.group(2), die_bottom - bottom, place.group(4))
print("%s: %s from %s to %s" % (path, PIN, place.group(0), moved))
changed = block.group(0).replace(place.group(0), moved)
open(path, "w").write(text[:block.start()] + changed + text[block.end():])
