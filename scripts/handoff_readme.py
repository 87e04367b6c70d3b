# Hand-off folder README

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("notes", help="integration notes (.rst)")
parser.add_argument("readme", help="README to write")
parser.add_argument("--section", default="Hand-off views", help="section to take")
arguments = parser.parse_args()

# Find the section and the next heading of the same level
print(f"handoff_readme: reading {arguments.notes}")
with open(arguments.notes) as source:
    lines = source.read().splitlines()
underline = None
start = None
end = len(lines)
for index in range(len(lines) - 1):
    heading = re.fullmatch(r"([-=~^])\1+", lines[index + 1])
    if not heading or not lines[index].strip() or len(lines[index + 1]) < len(lines[index].rstrip()):
        continue
    if start is None and lines[index].strip() == arguments.section:
        start = index + 2
        underline = heading.group(1)
    elif start is not None and index >= start and heading.group(1) == underline:
        end = index
        break
if start is None:
    print(f"handoff_readme: no section '{arguments.section}' in {arguments.notes}", file=sys.stderr)
    sys.exit(1)

# Write it under the block's title
title = "Lakeside-CIR hand-off views"
body = "\n".join(lines[start:end]).strip("\n")
with open(arguments.readme, "w") as target:
    target.write(f"{title}\n{'=' * len(title)}\n\n{body}\n")
print(f"handoff_readme: wrote {arguments.readme} from lines {start - 1} to {end} of {arguments.notes}")
