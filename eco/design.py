#!/usr/bin/env python3
"""Design descriptions of the final revision, written from the base's."""
import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
output = Path(sys.argv[2])
patched = sys.argv[3]


# Point the patched folders at the copy
def moved(path):
    for folder in ("rtl/slice/", "rtl/common/", "rtl/core/", "rtl/top/", "tb/"):
        if path.startswith(folder):
            return f"{patched}/{path}"
    return path


design = json.loads(source.read_text())
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

# Check every base run against the final revision's expected output
design["bench"]["plusargs"] = [f"{run} +revision=final" for run in design["bench"]["plusargs"]]

output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(json.dumps(design, indent=1) + "\n")
print(f"design.py: {output} from {source}, {len(design['files'])} sources under {patched}")
