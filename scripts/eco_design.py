#!/usr/bin/env python3
"""Write the design file of the patched copy that ECO 1 builds.

The copy holds rtl/ and tb/ of the frozen design with the ECO's patches
applied. Its design file is the frozen one with every path under rtl/ or tb/
pointed into the copy; all else (clocks, runs, goals) stays as written.
"""
import json
import sys


def main():
    source, copy, out = sys.argv[1:4]
    design = json.load(open(source))

    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(out, "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")


if __name__ == "__main__":
    main()
