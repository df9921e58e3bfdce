#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def pin_block(text, name):
    block = re.search(r"  PIN %s\n.*?  END %s\n" % (re.escape(name), re.escape(name)), text, re.S)
    if not block:
        raise SystemExit("handoff_faults: pin %s is not in the abstract" % name)
    return block


def drop_pin(text, name):
    block = pin_block(text, name)
    return text[:block.start()] + text[block.end():]


def move_pin(text, name, step):
    block = pin_block(text, name)

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return "RECT %.3f %.3f %.3f %.3f ;" % (x0, y0 + step, x1, y1 + step)

    moved, count = re.subn(r"RECT ([-0-9. ]+?) ;", shift, block.group(0))
    if not count:
        raise SystemExit("handoff_faults: pin %s has no shape" % name)
    return text[:block.start()] + moved + text[block.end():]


def relayer_pin(text, name, layer):
    block = pin_block(text, name)
    moved = re.sub(r"LAYER \S+ ;", "LAYER %s ;" % layer, block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def cut_spef(text):
    # The cut falls after a whole net, so the file still parses and only the
    # later nets lose their parasitics.
    middle = text.index("*D_NET", len(text) // 2)
    return text[:middle]


def source_helper(text):
    return "source /opt/signoff/sdc.tcl\n" + text


def change_output_delay(text, port, step):
    pattern = re.compile(r"^(set_output_delay )(-?[0-9.]+)( -clock \S+ \S+ -max .*\{%s\}\])$" % re.escape(port), re.M)
    changed, count = pattern.subn(lambda match: "%s%.2f%s" % (match.group(1), float(match.group(2)) + step,
                                                              match.group(3)), text)
    if count != 1:
        raise SystemExit("handoff_faults: no single -max output delay on %s" % port)
    return changed


# FAULTS
# name: (read-back, damaged view, damage, reason the read-back must give)
FAULTS = {
    "lef-pin-missing": ("lef", "pba.lef", lambda text: drop_pin(text, "core3_rsp_valid"),
                        r"port core3_rsp_valid of the netlist has no pin in the abstract"),
    "lef-pin-moved": ("lef", "pba.lef", lambda text: move_pin(text, "cmd_in_valid", 0.144),
                      r"pin cmd_in_valid is drawn as"),
    "lef-pin-layer": ("lef", "pba.lef", lambda text: relayer_pin(text, "cmd_in_valid", "M6"),
                      r"pin cmd_in_valid is drawn as"),
    "spef-truncated": ("flat", "pba.spef", cut_spef, r"drivers with loads have no parasitics"),
    "liberty-corner": ("model", "pba_SS.lib", None, r"MISS: .* beyond"),
    "sdc-helper": ("sdc", "pba_func.sdc", source_helper, r"holds 'source /opt/signoff/sdc.tcl'"),
    "sdc-number": ("sdc_session", "pba_func.sdc", lambda text: change_output_delay(text, "core0_rsp_valid", 20.0),
                   r"MISS: SS setup at core0_rsp_valid on output port paths"),
}


def run(command, env, log):
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    log.append("$ %s\n%s%s" % (" ".join(command), result.stdout, result.stderr))
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--only", nargs="*", default=[])
    args = parser.parse_args()

    views = os.path.abspath(args.handoff)
    caught = missed = 0
    for name, (check, view, damage, reason) in FAULTS.items():
        if args.only and name not in args.only:
            continue
        folder = os.path.join(views, "faults", name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "work"))
        for entry in os.listdir(views):
            if entry.startswith("pba"):
                os.symlink(os.path.join(views, entry), os.path.join(folder, entry))
        # Figures are copied, not linked, since a session may write its own.
        for entry in os.listdir(os.path.join(views, "work")):
            if re.match(r"(sdc_\w+\.txt|timing_flat_\w+\.txt)$", entry):
                shutil.copy(os.path.join(views, "work", entry), os.path.join(folder, "work"))
        target = os.path.join(folder, view)
        os.unlink(target)
        if damage is None:
            # A view of the wrong corner: the fast model stands in for the slow one.
            shutil.copy(os.path.join(views, "pba_FF.lib"), target)
        else:
            with open(os.path.join(views, view)) as source:
                text = source.read()
            with open(target, "w") as damaged:
                damaged.write(damage(text))

        env = dict(os.environ, HANDOFF_DIR=folder, HANDOFF_LIBS=args.libs, HANDOFF_CORNER="SS")
        log = []
        if check == "lef":
            env.update(HANDOFF_LEF=target, HANDOFF_DEF=args.def_file,
                       HANDOFF_NETLIST=os.path.join(folder, "pba.v"), HANDOFF_SUPPLIES="no")
            status = run(args.openroad.split() + ["scripts/check_handoff_lef.tcl"], env, log)
        elif check in ("sdc", "sdc_session"):
            env.update(HANDOFF_SDC=target, HANDOFF_MODE="func")
            status = 0
            if check == "sdc_session":
                # The damaged number is a -max delay, so only the SS session is
                # run again. The FF figures are those of the good view.
                status = run(["sta", "-no_splash", "-exit", "scripts/check_handoff_sdc.tcl"],
                             dict(env, HANDOFF_ROLE="figures", HANDOFF_SIDE="handoff"), log)
            if status == 0:
                status = run(["sta", "-no_splash", "-exit", "scripts/check_handoff_sdc.tcl"],
                             dict(env, HANDOFF_ROLE="compare"), log)
        else:
            status = run(["sta", "-no_splash", "-exit", "scripts/check_handoff_timing.tcl"],
                         dict(env, HANDOFF_ROLE=check), log)
        text = "\n".join(log)
        with open(os.path.join(folder, "check.log"), "w") as out:
            out.write(text)
        line = next((line for line in text.splitlines() if re.search(reason, line)), None)
        if status != 0 and line:
            caught += 1
            print("%s: caught by %s, exit %d: %s" % (name, check, status, line[:160]))
        else:
            missed += 1
            print("%s: MISSED by %s (exit %d)" % (name, check, status))
    print("handoff_faults: %d caught, %d missed" % (caught, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
