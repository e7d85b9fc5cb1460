import re
import sys

# the checker reads only names and sized constants in a connection, so each
# inverted input of the proof view becomes a wire with its own assignment
text = open(sys.argv[1]).read()
inverted = []


def wire(match):
    port, net = match.group(1), match.group(2)
    inverted.append((port, net))
    return f".{port}(inverted_{port})"


text = re.sub(r"\.(\w+)\(~(\w+)\)", wire, text)
if not inverted:
    sys.exit("inverted_inputs: no inverted input in " + sys.argv[1])
declarations = "".join(f"  wire inverted_{port};\n  assign inverted_{port} = ~{net};\n" for port, net in inverted)
header, body = text.split(");\n", 1)
open(sys.argv[2], "w").write(header + ");\n\n" + declarations + body)
