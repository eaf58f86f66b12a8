import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="a copy of a sign-off run's report whose drop on every rail is given anew")
parser.add_argument("run")
parser.add_argument("copy")
parser.add_argument("percent", type=float)
args = parser.parse_args()

try:
    with open(os.path.join(args.run, "report.json")) as handle:
        report = json.load(handle)
    items = report["checks"]["ir"]["items"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"bad drop: no ir items in {args.run}/report.json: {error}")

changed = 0
for item in items:
    if str(item.get("name", "")).startswith("drop/"):
        item["text"] = re.sub(r"^\s*[0-9.eE+-]+\s*%", f"{args.percent} %", item["text"])
        changed += 1
if not changed:
    sys.exit(f"bad drop: {args.run}/report.json has no drop item")

os.makedirs(args.copy, exist_ok=True)
with open(os.path.join(args.copy, "report.json"), "w") as out:
    json.dump(report, out, indent=1)
print(f"{args.copy}/report.json: {changed} drops set to {args.percent} %")
