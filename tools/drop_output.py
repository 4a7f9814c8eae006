import re
import sys

path, top, port = sys.argv[1:4]
text = open(path).read()

start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
if not start:
    sys.exit(f"{path}: no module {top}")
end = text.index("endmodule", start.end())
module = text[start.start():end]

header = module.index(";") + 1
name = rf"\\?{re.escape(port)}\s*"
ports = re.sub(rf",\s*{name}(?=[,)])", "", module[:header], count=1)
if ports == module[:header]:
    ports = re.sub(rf"(?<=\()\s*{name},", "", module[:header], count=1)
body, count = re.subn(rf"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;)", r"wire\1", module[header:])
if count != 1 or ports == module[:header]:
    sys.exit(f"{path}: output {port} of {top} not found")

sys.stdout.write(text[:start.start()] + ports + body + text[end:])
