#!/usr/bin/env python3
import json
import re
import sys

# deliberate test bug: the partition's sign-off report gives VDD a static
# drop of 2.95 %, far over its share, so that the two levels add up to more
# than the limit
RAIL = "drop/VDD"
DROP_PCT = 2.95

path = sys.argv[1]
report = json.load(open(path))
items = report["checks"]["ir"]["items"]
rail = next((item for item in items if item.get("name") == RAIL), None)
if rail is None:
    raise SystemExit("%s has no item %s" % (path, RAIL))
print("%s: %s from %s" % (path, RAIL, rail["text"]))
rail["text"] = re.sub(r"^\s*[0-9.]+", "%g" % DROP_PCT, rail["text"])
report["figures"]["ir_drop_pct"] = max(DROP_PCT, report["figures"]["ir_drop_pct"])
with open(path, "w") as handle:
    json.dump(report, handle, indent=1)
