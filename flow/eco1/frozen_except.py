# ----------------------------------------------------------------------------
# frozen_except.py : removed cells of the ECO into its sign-off exceptions
# ----------------------------------------------------------------------------

import json
import re
import sys

# The list between the markers of signoff/duskwing_eco1.toml is rewritten
# from the edit step's change report, so that it names exactly the base
# cells that the ECO removes. Fill and decap cells taken out for the new
# cells are not listed: the frozen check does not count them.
report, configuration = sys.argv[1], sys.argv[2]
with open(report) as handle:
    change = json.load(handle)
names = sorted(name for name, _ in change["removed"])

with open(configuration) as handle:
    text = handle.read()
begin = "# Removed cells, written by flow/eco1/frozen_except.py\n"
end = "# End of removed cells\n"
assert text.count(begin) == 1 and text.count(end) == 1, f"{configuration}: no marked exception list"
body = "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n"
text = re.sub(re.escape(begin) + r".*?" + re.escape(end), lambda _: begin + body + end, text, flags=re.S)
with open(configuration, "w") as handle:
    handle.write(text)
print(f"{configuration}: {len(names)} removed cells listed")
