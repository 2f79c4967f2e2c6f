#!/usr/bin/env python3
# usage: stage_inputs.py RESULT INPUT...
import hashlib
import os
import re
import sys


def section_text(path, section):
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"#\s*([A-Z][A-Z0-9 ,]+)\s*$", line)
            if heading:
                inside = heading.group(1).strip() == section
                continue
            if inside:
                lines.append(line)
    if not lines:
        sys.exit(f"stage_inputs: no section {section} in {path}")
    return "".join(lines)


# INPUT DIGEST
# An input is a file, or FILE:SECTION for the lines under one capitalised
# comment heading, so that a setting restarts only its own stage.
result = sys.argv[1]
digest = hashlib.sha256()
for item in sys.argv[2:]:
    path, _, section = item.partition(":")
    if section:
        text = section_text(path, section)
    else:
        with open(path) as handle:
            text = handle.read()
    digest.update(item.encode() + b"\0" + text.encode() + b"\0")

# RESULT
stamp = result + ".inputs"
current = digest.hexdigest()
previous = open(stamp).read().strip() if os.path.exists(stamp) else ""
if current != previous:
    if os.path.exists(result):
        os.remove(result)
        print(f"stage_inputs: inputs of {os.path.basename(result)} changed, the flow restarts there")
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(current + "\n")
