import json
import sys

design = json.load(open(sys.argv[1] if len(sys.argv) > 1 else "design.json"))
print(" ".join(design["files"]))
