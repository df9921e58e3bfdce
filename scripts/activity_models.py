import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Unparsed, read_models  # noqa: E402

# The simulator writes no activity for the ports of a module built of
# primitives alone, so each cell model is renamed and a plain wrapper of the
# cell's name holds it. The wrapper's ports then carry the cell's pin names.
SUFFIX = "__model"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        models = read_models(args.models)
    except Unparsed as error:
        print("MISS: %s" % error)
        return 1

    wrapped = 0
    for path in args.models:
        text = open(path).read()
        names = [name for name in re.findall(r"^\s*module\s+(\w+)", text, re.M) if models[name]["pins"]]
        text = re.sub(r"^(\s*module\s+)(\w+)",
                      lambda match: match.group(0) + (SUFFIX if match.group(2) in names else ""), text, flags=re.M)
        wrappers = []
        for name in names:
            pins = models[name]["pins"]
            order = models[name]["order"]
            lines = ["module %s (%s);" % (name, ", ".join(order))]
            for pin in order:
                direction, width, high, low = pins[pin]
                bounds = "[%d:%d] " % (high, low) if high is not None else ""
                lines.append("  %s %s%s;" % (direction, bounds, pin))
            lines.append("  %s%s body (%s);" % (name, SUFFIX, ", ".join(".%s(%s)" % (pin, pin) for pin in order)))
            lines.append("endmodule")
            wrappers.append("\n".join(lines))
            wrapped += 1
        with open(os.path.join(args.out, os.path.basename(path)), "w") as out:
            out.write(text + "\n\n" + "\n\n".join(wrappers) + "\n")

    print("activity_models: %d cell models wrapped into %s" % (wrapped, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
