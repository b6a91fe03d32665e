# Constraints with their sources written in

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+\.sdc)\s*$")


def flatten(path, depth=0):
    if depth > 8:
        sys.exit(f"flatten_sdc: {path} sources itself or nests over 8 deep")
    lines = []
    for line in Path(path).read_text().splitlines():
        match = SOURCE.match(line)
        if match:
            if not Path(match.group(1)).is_file():
                sys.exit(f"flatten_sdc: {path} sources {match.group(1)}, which is missing")
            lines += flatten(match.group(1), depth + 1)
        else:
            lines.append(line)
    return lines


parser = argparse.ArgumentParser(description="write an SDC with the project's sourced constraint files written in")
parser.add_argument("sdc")
parser.add_argument("--drop", action="append", default=[], help="leave out lines that start with this command")
options = parser.parse_args()
for line in flatten(options.sdc):
    if any(line.split()[:1] == [command] for command in options.drop):
        continue
    print(line)
