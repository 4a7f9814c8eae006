#!/usr/bin/env python3
import argparse
import re
import subprocess

# marks every spare cell of a DEF on a picture of its die area
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--picture", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--size", type=int, default=7, help="side of a mark in pixels")
args = parser.parse_args()

text = open(args.def_file).read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
if not die:
    raise SystemExit("%s has no DIEAREA" % args.def_file)
x0, y0, x1, y1 = (int(value) for value in die.groups())
spares = re.findall(r"^\s*- (spare_\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, flags=re.M)
if not spares:
    raise SystemExit("%s has no spare cells" % args.def_file)

width, height = (int(value) for value in subprocess.check_output(["identify", "-format", "%w %h", args.picture]).split())
draw = []
for name, master, x, y in spares:
    column = (int(x) - x0) * width / (x1 - x0)
    row = height - (int(y) - y0) * height / (y1 - y0)
    half = args.size / 2
    draw.append("rectangle %.0f,%.0f %.0f,%.0f" % (column - half, row - half, column + half, row + half))
subprocess.check_call(["convert", args.picture, "-fill", "lime", "-stroke", "black", "-strokewidth", "1",
                       "-draw", " ".join(draw), args.output])
print("%s: %d spare cells marked" % (args.output, len(spares)))
