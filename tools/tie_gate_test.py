import re
import sys

source, target, enable = sys.argv[1:4]
text = open(source).read()

if not re.search(rf"^\s*input\s+{re.escape(enable)}\s*;", text, re.M):
    sys.exit(f"{source}: no input {enable}")

low = set(re.findall(r"sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(\s*(\S+?)\s*\)\s*\);", text))
tied = 0


def retie(match):
    global tied
    if match[2] not in low:
        return match[0]
    tied += 1
    return f"{match[1]}.SCE({enable})"


text = re.sub(r"(sg13g2_slgcp_1\s+\S+\s*\([^;]*?)\.SCE\(\s*(\S+?)\s*\)", retie, text)
open(target, "w").write(text)
print(f"{tied} clock gates take their test enable from {enable}")
