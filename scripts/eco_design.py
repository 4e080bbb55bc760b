#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a design description at the patched copy of the sources")
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--root", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    design = json.load(open(options.design, encoding="utf-8"))

    def moved(path):
        copied = os.path.join(options.root, path)
        if not os.path.exists(copied):
            sys.exit(f"ECO design: {path} is not in {options.root}")
        return copied

    # Take the sources, the bench and its data, the model and the constraints from the copy
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    # Point each run at the copy's vectors, which the bench would otherwise take from the project's own folder
    vectors = [path for path in bench.get("data", []) if path.endswith(os.path.join("cases", "bench"))]
    if len(vectors) != 1:
        sys.exit("ECO design: the bench data has no single folder of vectors")
    runs = []
    for run in bench.get("plusargs", []):
        names = [word.split("=", 1)[1] for word in run.split() if word.startswith("+test=")]
        if len(names) != 1:
            sys.exit(f"ECO design: the bench run '{run}' names no single test")
        runs.append(f"{run} +vectors={vectors[0]}/{names[0]}.vec")
    bench["plusargs"] = runs
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    with open(options.out, "w", encoding="utf-8") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"ECO design: wrote {options.out} with {len(design['files'])} sources from {options.root}")


if __name__ == "__main__":
    main()
