import csv
import hashlib
import re
import sys
from pathlib import Path

EXTRACTION = ("the final stage's extraction (OpenRCX with the kit's rules), capacitance times 1.12 at slow and 0.88 "
              "at fast as sign-off reads the corners; sign-off extracts the layout again for its own runs")


def fail(text):
    print("FAIL " + text)
    sys.exit(1)


def physical_cells(folder, level):
    log = folder / "logs" / ("netlist_%s.log" % level)
    if not log.exists():
        fail("missing %s" % log)
    names = re.findall(r"^physical-only: (\S+),", log.read_text(), re.M)
    return ", ".join(names) or "none"


def describe(folder, path):
    name = path.relative_to(folder).as_posix()
    patterns = [
        (r"gds/(grd_\w+)\.gds", lambda m: (m[1], "GDS", "", "", "the top with the four lanes' layouts merged"
                                           if m[1] == "grd_top" else "the lane alone")),
        (r"lef/(grd_lane)\.lef", lambda m: (m[1], "LEF", "", "", "abstract with pins, obstructions and the antenna "
                                            "figures of flow/lef_antenna.py")),
        (r"lef/(grd_top)\.lef", lambda m: (m[1], "LEF", "", "", "abstract with pins and obstructions")),
        (r"lib/(grd_lane)_(slow|typ|fast)\.lib", lambda m: (m[1], "Liberty", m[2], "", "timing view of the routed lane")),
        (r"lib/(grd_top)_(slow|typ|fast)\.lib", lambda m: (m[1], "Liberty", m[2], "", "timing view of the routed top, "
                                                            "with the lanes' views of the same corner")),
        (r"netlist/(grd_\w+?)_physical\.v", lambda m: (m[1], "netlist", "", "", "every cell, with supply pins")),
        (r"netlist/(grd_\w+?)\.v", lambda m: (m[1], "netlist", "", "", "without the physical-only cells (%s)"
                                              % physical_cells(folder, m[1]))),
        (r"spef/(grd_\w+?)_(slow|typ|fast)\.spef", lambda m: (m[1], "SPEF", m[2], "", EXTRACTION)),
        (r"sdc/(grd_\w+?)_(func|scan_shift)\.sdc", lambda m: (m[1], "SDC", "", m[2], "written by write_sdc after "
                                                              "reading the project's constraints")),
        (r"timing/(func|scan_shift)_(slow|fast)_(setup|hold)\.txt", lambda m: (
            "grd_top", "timing report", m[2], m[1], "flat %s paths, the top with its four lanes" % m[3])),
    ]
    for pattern, row in patterns:
        match = re.fullmatch(pattern, name)
        if match:
            return (name,) + row(match)
    fail("%s is no hand-off file" % name)


def main():
    folder = Path(sys.argv[1])
    files = sorted(p for p in folder.rglob("*") if p.is_file() and p.parts[len(folder.parts)] != "logs"
                   and p.name != "MANIFEST.csv")
    if not files:
        fail("nothing in %s" % folder)
    rows = []
    for path in files:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
        name, level, kind, corner, mode, note = describe(folder, path)
        rows.append([name, level, kind, corner, mode, path.stat().st_size, digest.hexdigest(), note])

    for kind, count in (("GDS", 2), ("LEF", 2), ("Liberty", 6), ("netlist", 4), ("SPEF", 6), ("SDC", 4),
                        ("timing report", 4)):
        found = sum(1 for row in rows if row[2] == kind)
        if found != count:
            fail("%d %s files in %s, expected %d" % (found, kind, folder, count))

    with open(folder / "MANIFEST.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "level", "kind", "corner", "mode", "bytes", "sha256", "note"])
        writer.writerows(rows)
    print("handoff: %d files, %.1f MB, listed in %s" % (len(rows), sum(row[5] for row in rows) / 1e6,
                                                       folder / "MANIFEST.csv"))


if __name__ == "__main__":
    main()
