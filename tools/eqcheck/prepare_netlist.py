import fnmatch
import re
import sys

top, source, target = sys.argv[1:4]
ports = []
physical = []
for word in sys.argv[4:]:
    if word.startswith("--drop-cells="):
        physical += word.split("=", 1)[1].split(",")
    else:
        ports.append(word)
text = open(source).read()

header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit("prepare_netlist: no module %s in %s" % (top, source))
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit("prepare_netlist: %s has no port %s" % (top, " ".join(missing)))
kept = ", ".join(name for name in names if name not in ports)
body_end = text.index("endmodule", header.end())
body = text[header.end():body_end]

# An output that leaves the port list stays as a wire, so its drivers remain legal.
for port in ports:
    body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                          r"wire\g<1>%s;" % port, body, count=1)
    if count != 1:
        sys.exit("prepare_netlist: no output declaration of %s" % port)

# Taps, fill and decaps have no logic pins. Only instances without a single
# connection are dropped, so a wrongly named master still reaches the checker.
dropped = 0
def drop(match):
    global dropped
    if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in physical):
        dropped += 1
        return ""
    return match.group(0)
body = re.sub(r"^\s*(\w+)\s+\\?\S+\s*\(\s*\)\s*;\s*$\n?", drop, body, flags=re.M)

open(target, "w").write(text[:header.start()] + "module %s(%s);" % (top, kept) + body + text[body_end:])
print("prepare_netlist: %d ports removed, %d physical cells dropped" % (len(ports), dropped))
