#!/usr/bin/env python3
import re
import sys

# deliberate test bug: the scan enable of the first spare flop is taken off
# its tie cell and put on the scan_en net, as if the spare were stitched
path = sys.argv[1]
text = open(path).read()
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.M | re.S)
if not nets:
    raise SystemExit("%s has no NETS section" % path)

pin = re.search(r" \( (spare_\w+_flop_\d+) SCE \)", nets.group(1))
if not pin:
    raise SystemExit("%s has no spare flop" % path)
enable = re.search(r"^ *- scan_en .*?;\n", nets.group(1), flags=re.M | re.S)
if not enable:
    raise SystemExit("%s has no scan_en net" % path)

body = nets.group(1).replace(pin.group(0), "", 1)
body = body.replace(enable.group(0), enable.group(0).replace("- scan_en ", "- scan_en" + pin.group(0) + " ", 1), 1)
print("%s: %s SCE moved to scan_en" % (path, pin.group(1)))
open(path, "w").write(text[:nets.start(1)] + body + text[nets.end(1):])
