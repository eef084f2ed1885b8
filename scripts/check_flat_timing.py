import sys
from pathlib import Path

SESSIONS = ["top_func_slow", "top_func_fast", "top_scan_shift_slow", "top_scan_shift_fast",
            "lane_func_slow", "lane_func_fast"]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
NO_PATH = 1e20


def stop(text):
    print("FAIL " + text)
    sys.exit(1)


def read(path):
    if not path.exists():
        stop("missing report %s" % path)
    lines = [line.split() for line in path.read_text().splitlines()]
    if not lines or lines[-1] != ["end"]:
        stop("report %s is incomplete" % path)
    found = {}
    for words in lines[:-1]:
        if words[0] == "summary":
            found["summary"] = [float(word) for word in words[1:5]]
        elif words[0] == "lane":
            found[words[1]] = [None if word == "none" else float(word) for word in words[2:8]]
        elif words[0] == "data_slew":
            found["data_slew"] = (float(words[1]), words[2], int(words[3]))
    return found


def show(value):
    return "none" if value is None or abs(value) >= NO_PATH else "%.3f" % value


def main():
    folder = Path(sys.argv[1])
    reports = {name: read(folder / (name + ".txt")) for name in SESSIONS}
    failures = []

    print("Flat timing, worst and total negative slack (ns)")
    print("%-12s %-6s %10s %10s %10s %10s" % ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS"))
    for name in SESSIONS[:4]:
        mode, corner = name[4:].rsplit("_", 1)
        if "summary" not in reports[name]:
            stop("no summary in %s" % name)
        setup, setup_total, hold, hold_total = reports[name]["summary"]
        print("%-12s %-6s %10s %10.3f %10s %10.3f" % (mode, corner, show(setup), setup_total, show(hold), hold_total))
        for side, value in (("setup", setup), ("hold", hold)):
            if abs(value) >= NO_PATH:
                failures.append("%s %s at %s: no timed path" % (mode, side, corner))
            elif value < 0:
                failures.append("%s %s at %s: %.3f ns" % (mode, side, corner, value))

    # setup figures from the slow corner, hold figures from the fast corner
    print("")
    print("Lanes in func: worst slack into the lane's input registers, out of its output registers, and inside (ns)")
    print("%-18s %8s %8s %8s %8s %8s %8s" % ("lane", "setup in", "out", "inside", "hold in", "out", "inside"))
    rows = [(lane, reports["top_func_slow"], reports["top_func_fast"]) for lane in LANES]
    rows.append(("grd_lane", reports["lane_func_slow"], reports["lane_func_fast"]))
    figures = {}
    for lane, slow, fast in rows:
        if lane not in slow or lane not in fast:
            stop("no figures of %s" % lane)
        figures[lane] = slow[lane][0:3] + fast[lane][3:6]
        label = lane if lane != "grd_lane" else "grd_lane alone"
        print("%-18s %8s %8s %8s %8s %8s %8s" % ((label,) + tuple(show(value) for value in figures[lane])))
        missing = [index for index, value in enumerate(figures[lane]) if value is None]
        if missing:
            failures.append("%s has no path for figure %d" % (label, missing[0] + 1))

    # the lane alone is timed by its own SDC, whose port budgets give it 40% of the period on each side
    print("")
    print("Inside each lane, flat against the lane alone (ns)")
    print("%-10s %12s %12s" % ("lane", "setup change", "hold change"))
    alone = figures["grd_lane"]
    for lane in LANES:
        flat = figures[lane]
        changes = ["n/a" if None in (flat[i], alone[i]) else "%+.3f" % (flat[i] - alone[i]) for i in (2, 5)]
        print("%-10s %12s %12s" % (lane, changes[0], changes[1]))

    # a figure for the plan, held to no limit here: sign-off's electrical check holds the kit's
    if "data_slew" not in reports["top_func_slow"]:
        stop("no data slew figure in top_func_slow")
    slew, pin, counted = reports["top_func_slow"]["data_slew"]
    print("")
    print("Worst slew on the top's data nets, func at slow: %.3f ns at %s (%d pins)" % (slew, pin, counted))

    for text in failures:
        print("FAIL " + text)
    if failures:
        sys.exit(1)
    print("PASS check-flat-timing: no negative slack in either mode at either corner")


if __name__ == "__main__":
    main()
