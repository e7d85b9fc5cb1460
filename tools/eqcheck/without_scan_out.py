import re
import sys

# the scan outputs leave the port list and stay as wires, since the
# reference has no such port
text = open(sys.argv[1]).read()
header, body = text.split(");", 1)
header = re.sub(r",\s*scan_out\b", "", header)
body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(header + ");" + body)
