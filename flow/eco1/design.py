# ----------------------------------------------------------------------------
# design.py : design description of the patched sources
# ----------------------------------------------------------------------------

import json
import sys

description, source = sys.argv[1], sys.argv[2].rstrip("/")
with open(description) as handle:
    design = json.load(handle)


def moved(paths):
    return [f"{source}/{path}" for path in paths]


# The sources and the bench come from the patched copy. The interface
# specification describes the design after the change, so it stays where it is.
design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["bench"]["data"] = moved(design["bench"]["data"])
design["model"] = f"{source}/{design['model']}"
print(json.dumps(design, indent=2))
