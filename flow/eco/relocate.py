#!/usr/bin/env python3
"""Point the patched copy's design description at its own files."""

import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
path = copy / "design.json"
design = json.loads(path.read_text())
vectors = str(copy / "build" / "vectors")
design["files"] = [str(copy / name) for name in design["files"]]
design["bench"]["files"] = [str(copy / name) for name in design["bench"]["files"]]
design["bench"]["data"] = [vectors]
design["bench"]["plusargs"] = [f"{run} +vectors={vectors}" for run in design["bench"]["plusargs"]]
design["model"] = str(copy / design["model"])
path.write_text(json.dumps(design, indent=2) + "\n")
