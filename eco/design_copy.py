import json
import sys

# the design description of the patched copy, with every path into the copy
description_path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
description = json.load(open(description_path))


def moved(path):
    return f"{prefix}/{path}"


description["files"] = [moved(path) for path in description["files"]]
description["bench"]["files"] = [moved(path) for path in description["bench"]["files"]]
description["bench"]["data"] = [moved(path) for path in description["bench"]["data"]]
description["model"] = moved(description["model"])
json.dump(description, sys.stdout, indent=2)
print()
