import csv
import math
import os
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
WINDOW_PS = 25.0
SHARE = 0.90
CAP_TOLERANCE = 0.05
LENGTH_BINS = [0.0, 1.0, 3.0, 10.0, 30.0, math.inf]


def fail(text):
    sys.exit("rc_fit: %s" % text)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail("%s is not a number in %s" % (text, where))
    if not math.isfinite(value):
        fail("%s is not finite in %s" % (text, where))
    return value


def read_rows(path):
    if not os.path.exists(path):
        fail("%s is missing" % path)
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail("no rows in %s" % path)
    return rows


def read_table(path, key):
    table = {}
    for row in read_rows(path):
        if row[key] in table:
            fail("%s appears twice in %s" % (row[key], path))
        table[row[key]] = row
    return table


def read_summary(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.exists(path):
        fail("%s is missing" % path)
    summary = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            fail("cannot read '%s' in %s" % (line.strip(), path))
        summary[words[0]] = words[1]
    for key in ("cells", "checksum", "unannotated"):
        if key not in summary:
            fail("%s has no %s" % (path, key))
    return summary


# Both sides must be one netlist, with the same nets left without parasitics.
# The probes end on a placement estimate, which leaves out more nets.
def same_netlist(first, second, keys=("cells", "checksum", "unannotated")):
    one, two = read_summary(first), read_summary(second)
    for key in keys:
        if one[key] != two[key]:
            fail("%s differs: %s in %s, %s in %s" % (key, one[key], first, two[key], second))


def joined_nets(estimated, extracted):
    est = read_table(os.path.join(estimated, "nets.csv"), "net")
    rcx = read_table(os.path.join(extracted, "nets.csv"), "net")
    if set(est) != set(rcx):
        fail("the two sides hold different nets (%d only estimated, %d only extracted)" % (
            len(set(est) - set(rcx)), len(set(rcx) - set(est))))
    rows = []
    for name in sorted(est):
        rows.append({"net": name, "type": est[name]["type"],
                     "est_cap": number(est[name]["cap"], estimated), "rcx_cap": number(rcx[name]["cap"], extracted),
                     "est_res": number(est[name]["res"], estimated), "rcx_res": number(rcx[name]["res"], extracted)})
    return rows


# JUDGEMENT
def judge(rows, ends, count):
    totals = {}
    for row in rows:
        kind = totals.setdefault(row["type"], [0.0, 0.0])
        kind[0] += row["est_cap"]
        kind[1] += row["rcx_cap"]
    estimated = sum(value[0] for value in totals.values())
    extracted = sum(value[1] for value in totals.values())
    if extracted <= 0:
        print("rc_check: the extraction holds no wire capacitance")
        return 1
    cap_error = (estimated - extracted) / extracted

    ends.sort()
    worst = ends[:count]
    if len(worst) < count:
        print("rc_check: only %d endpoints were timed, %d are needed" % (len(worst), count))
        return 1
    errors = [est - rcx for rcx, est, _ in worst]
    close = sum(1 for error in errors if abs(error) <= WINDOW_PS)
    within = close / float(count)
    largest = max(range(count), key=lambda index: abs(errors[index]))

    print("rc_check: total wire capacitance %.2f pF estimated, %.2f pF extracted, %+.1f%%" % (
        estimated * 1e12, extracted * 1e12, 100 * cap_error))
    for kind, (est, rcx) in sorted(totals.items()):
        print("rc_check: %s nets %.2f pF estimated, %.2f pF extracted, %+.1f%%" % (
            kind, est * 1e12, rcx * 1e12, 100 * (est - rcx) / rcx))
    print("rc_check: %d of the %d worst endpoints (%.1f%%) within %g ps of extracted slack" % (
        close, count, 100 * within, WINDOW_PS))
    print("rc_check: estimate minus extraction %+.1f ps on average, median %+.1f ps" % (
        sum(errors) / count, sorted(errors)[count // 2]))
    print("rc_check: largest difference %+.1f ps at %s (extracted %.1f ps)" % (
        errors[largest], worst[largest][2], worst[largest][0]))
    failed = abs(cap_error) > CAP_TOLERANCE or within < SHARE
    print("rc_check: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


# The flow's own estimate at its global-route checkpoint against the
# extraction of the routed checkpoint of the same netlist.
def command_check(estimated, extracted, count):
    same_netlist(estimated, extracted)
    rows = joined_nets(estimated, extracted)
    est = read_table(os.path.join(estimated, "endpoints.csv"), "endpoint")
    rcx = read_table(os.path.join(extracted, "endpoints.csv"), "endpoint")
    if set(est) != set(rcx):
        fail("the estimated side did not time every extracted endpoint")
    ends = [(number(rcx[name]["slack"], extracted), number(est[name]["slack"], estimated), name) for name in rcx]
    return judge(rows, ends, count)


# FIT
def layer_values(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 7 and words[0] == "set_layer_rc" and words[1] == "-layer" and words[2] in LAYERS:
            values[words[2]] = (float(words[4]), float(words[6]))
    return values


def fit_layers(lengths, values, fallback):
    used = lengths.sum(axis=0)
    columns = [index for index, total in enumerate(used) if total > 0.01 * used.sum()]
    solution, _, _, _ = numpy.linalg.lstsq(lengths[:, columns], values, rcond=None)
    per_um = {LAYERS[index]: value for index, value in zip(columns, solution) if value > 0}
    # Least squares follows the long nets. One factor on the fitted layers then
    # makes the block's total equal the extracted total.
    kept = sum(used[index] * fallback[layer] for index, layer in enumerate(LAYERS) if layer not in per_um)
    fitted = sum(used[LAYERS.index(layer)] * value for layer, value in per_um.items())
    if fitted > 0:
        factor = (values.sum() - kept) / fitted
        per_um = {layer: value * factor for layer, value in per_um.items()}
    return {layer: per_um.get(layer, fallback[layer]) for layer in LAYERS}, used


def by_length(label, lengths, kinds, estimate, extracted):
    total = lengths.sum(axis=1)
    parts = []
    for low, high in zip(LENGTH_BINS[:-1], LENGTH_BINS[1:]):
        chosen = (kinds == "signal") & (total >= low) & (total < high)
        if chosen.any():
            parts.append("%g-%g um %+.1f%%" % (low, high, 100 * (estimate[chosen].sum() / extracted[chosen].sum() - 1)))
    print("rc_fit: signal capacitance %s by estimated length: %s" % (label, ", ".join(parts)))


def command_fit(estimated, extracted, probes_folder, setup_rc, platform_rc, target, source):
    same_netlist(estimated, extracted)
    same_netlist(probes_folder, extracted, ("cells", "checksum"))
    rows = joined_nets(estimated, extracted)
    probes = read_table(os.path.join(probes_folder, "probes.csv"), "net")
    if set(probes) != set(row["net"] for row in rows):
        fail("the probes hold other nets than the two sides")
    current = layer_values(setup_rc)
    platform = layer_values(platform_rc)
    for values in (current, platform):
        if set(values) != set(LAYERS):
            fail("the RC set-up lacks layers")

    def column(name):
        return numpy.array([number(probes[row["net"]][name], probes_folder) for row in rows])

    cap_lengths = numpy.column_stack([column("cap_" + layer) for layer in LAYERS])
    res_lengths = numpy.column_stack([column("res_" + layer) for layer in LAYERS])
    via_res = column("via_res") * 1e3
    steiner = column("steiner")
    kinds = numpy.array([row["type"] for row in rows])
    est_cap = numpy.array([row["est_cap"] for row in rows]) * 1e15
    rcx_cap = numpy.array([row["rcx_cap"] for row in rows]) * 1e15
    est_res = numpy.array([row["est_res"] for row in rows])
    rcx_res = numpy.array([row["rcx_res"] for row in rows])

    # The probes must give back the estimate of the set-up's own values, or the
    # estimate is not linear in them and the fit below means nothing.
    rebuilt_cap = cap_lengths @ numpy.array([current[layer][1] for layer in LAYERS])
    rebuilt_res = res_lengths @ numpy.array([current[layer][0] for layer in LAYERS]) * 1e3 + via_res
    for label, rebuilt, actual in (("capacitance", rebuilt_cap, est_cap), ("resistance", rebuilt_res, est_res)):
        error = abs(rebuilt.sum() / actual.sum() - 1)
        print("rc_fit: probes rebuild the estimated %s to %.3f%%" % (label, 100 * error))
        if error > 0.001:
            fail("the probes do not rebuild the estimate")

    # Capacitance per layer against the estimate's own lengths. The estimate
    # adds its vias' resistance to the wires, so that comes off the extracted
    # resistance before the layers are fitted.
    capacitance, used = fit_layers(cap_lengths, rcx_cap, {layer: platform[layer][1] for layer in LAYERS})
    resistance, _ = fit_layers(res_lengths, numpy.maximum(rcx_res - via_res, 0.0) * 1e-3,
                               {layer: platform[layer][0] for layer in LAYERS})
    fitted_cap = cap_lengths @ numpy.array([capacitance[layer] for layer in LAYERS])
    by_length("before", cap_lengths, kinds, est_cap, rcx_cap)
    by_length("after", cap_lengths, kinds, fitted_cap, rcx_cap)
    print("rc_fit: estimated wire per layer, um: %s" % ", ".join(
        "%s %.0f" % (layer, value) for layer, value in zip(LAYERS, used)))

    lines = ["# generated by flow/tech/rc_fit.py from %s" % source]
    for layer in LAYERS:
        # A layer with little wire, or a fit below zero, keeps the platform's value.
        lines.append("set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" % (
            layer, resistance[layer], capacitance[layer]))
    # Placement and the clock tree estimate wires along Steiner trees, with no
    # vias, so these values are the extracted totals over the Steiner length.
    for kind in ("signal", "clock"):
        chosen = kinds == kind
        length = steiner[chosen].sum()
        if length <= 0:
            fail("the %s nets have no Steiner length" % kind)
        lines.append("set_wire_rc -%s -resistance %.5e -capacitance %.5e" % (
            kind, rcx_res[chosen].sum() * 1e-3 / length, rcx_cap[chosen].sum() / length))
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    kept = [layer for layer in LAYERS if capacitance[layer] == platform[layer][1]]
    if kept:
        print("rc_fit: platform capacitance kept on %s" % " ".join(kept))


USAGE = ("usage: rc_fit.py fit ESTIMATED EXTRACTED PROBES SETUP_RC PLATFORM_RC OUT SOURCE"
         " | check ESTIMATED EXTRACTED [COUNT]")

if __name__ == "__main__":
    arguments = sys.argv[1:]
    if arguments[:1] == ["fit"] and len(arguments) == 8:
        command_fit(*arguments[1:])
    elif arguments[:1] == ["check"] and len(arguments) in (3, 4):
        sys.exit(command_check(arguments[1], arguments[2], int(arguments[3]) if len(arguments) > 3 else 1000))
    else:
        sys.exit(USAGE)
