import json
import os
import sys

path = sys.argv[1]
drop_pct = float(sys.argv[2])

report = json.load(open(path))
if "ir_drop_pct" not in report.get("figures", {}):
    sys.exit(f"{path} has no ir_drop_pct")
report["figures"]["ir_drop_pct"] = drop_pct

new = path + ".new"
with open(new, "w") as out:
    json.dump(report, out, indent=1)
os.replace(new, path)
print(f"ir_drop_pct set to {drop_pct} in {path}")
