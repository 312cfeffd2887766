#!/usr/bin/env python3
"""Write the design description of the patched source: its files under the patched copy, and the new cases
joined to existing bench runs, since the bench may have twelve runs at most."""

import json
import sys

# cases of the patched bench that join the run of a case of the same subject
JOINED = {"promote_full_heap": "promote_queue_bound", "deep_order": "heap_tag_order"}


def main():
    source, folder, cases, output = sys.argv[1:5]
    design = json.load(open(source))
    moved = lambda path: f"{folder}/{path}" if path.startswith(("rtl/", "tb/")) else path
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    runs = design["bench"]["plusargs"]
    for subject, case in JOINED.items():
        holders = [i for i, run in enumerate(runs) if subject in run.split(" ")[0][len("+test="):].split(",")]
        if len(holders) != 1:
            raise SystemExit(f"{len(holders)} bench runs hold {subject}, the run for {case}")
        words = runs[holders[0]].split(" ")
        words[0] += "," + case
        runs[holders[0]] = " ".join(words)
    last = runs[-1].split(" ")
    if not last[0].startswith("+test="):
        raise SystemExit(f"the last bench run {runs[-1]!r} names no cases")
    last[0] += "," + cases
    runs[-1] = " ".join(last)
    json.dump(design, open(output, "w"), indent=2)
    print(f"{output}: {len(design['files'])} files, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
