import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

FLOP = re.compile(r"sg13g2_s?df")
CLOCK_PATH = {r"sg13g2_buf_\d+": "A", r"sg13g2_inv_\d+": "A", r"sg13g2_dlygate\w+": "A", r"sg13g2_s?lgcp_\d+": "CLK"}
SHIFT_PERIOD_NS = 40
EXTRA_BITS = 16

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def stop(text):
    print("FAIL " + text)
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
    if status != 0:
        print(Path(log).read_text()[-3000:])
        stop("%s stopped with exit %d, see %s" % (command[0], status, log))


def placed_netlist(level, folder, work):
    final = folder / "6_final.v"
    if final.exists():
        return final

    # before the final netlist, the newest database that has the chains
    stages = ["5_4_route", "5_3_grt", "5_2_cts", "5_1_scan"]
    found = [folder / (stage + ".odb") for stage in stages]
    found = sorted([path for path in found if path.exists()], key=lambda path: -path.stat().st_mtime)
    if not found:
        stop("%s has neither 6_final.v nor a database with scan chains in %s" % (level, folder))
    print("note: %s has no final netlist yet, so %s is simulated" % (level, found[0]))
    netlist = work / (level + "_" + found[0].stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text("read_db %s\nwrite_verilog %s\n" % (found[0], netlist))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "write_netlist.log", 600)
    return netlist


def readable(netlist, work):
    # OpenROAD can give a repair cell the name of its output net, which Yosys and Verilator refuse in one
    # scope, so such cells are renamed in a copy of the netlist
    text = Path(netlist).read_text()
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text, re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(2) not in wires:
            return match.group(0)
        renamed += 1
        return "%s%s_cell (" % (match.group(1), match.group(2))

    text = re.sub(r"^(\s*sg13g2_\w+\s+)(\S+)\s+\(", rename, text, flags=re.M)
    # both levels' final netlists are named 6_final.v, so the copy carries the level's folder too
    copy = work / ("readable_%s_%s" % (Path(netlist).parent.name, Path(netlist).name))
    copy.write_text(text)
    if renamed:
        print("note: %d cells of %s share the name of a net and are renamed in the simulation" % (renamed, netlist))
    return copy


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def load_chains(path, lane_path):
    if not path.exists():
        stop("no chain description %s" % path)
    chains = json.loads(path.read_text()).get("chains") or []
    if not chains:
        stop("%s lists no chain" % path)
    lane_chains = None
    for chain in chains:
        missing = {"index", "clock", "scan_in", "scan_out", "length", "segments"} - chain.keys()
        if missing:
            stop("chain %s lacks %s" % (chain.get("index"), ", ".join(sorted(missing))))
        chain["name"] = "chain%d" % chain["index"]
        flops = []
        for segment in chain["segments"]:
            if "flops" in segment:
                flops += [plain(name) for name in segment["flops"]]
                continue

            # a lane segment at the top enters the lane at one of its chains
            if lane_chains is None:
                lane_chains = {c["scan_in"]: c for c in load_chains(lane_path, None)}
            lane_chain = lane_chains[segment["scan_in"]]
            if lane_chain["scan_out"] != segment["scan_out"]:
                stop("chain %d leaves %s at %s, not at the end of its chain" % (chain["index"], segment["instance"],
                                                                               segment["scan_out"]))
            flops += [segment["instance"] + "/" + name for name in lane_chain["flops"]]
        chain["flops"] = flops
        if chain["length"] != len(flops):
            fail("chain %s gives its length as %d and lists %d flops" % (chain["name"], chain["length"], len(flops)))
    return chains


def flatten(level, netlists, libraries, work):
    script = ["read_liberty -lib -ignore_miss_func %s" % lib for lib in libraries]
    script += ["read_verilog %s" % netlist for netlist in netlists]
    script += ["hierarchy -check -top %s" % level, "flatten -separator /", "write_json %s" % (work / "flat.json")]
    (work / "flatten.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(work / "flatten.ys")], work / "flatten.log", 1200)
    return json.loads((work / "flat.json").read_text())["modules"][level]


def clock_domains(module):
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name if len(port["bits"]) == 1 else "%s[%d]" % (name, index))
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name)
    cells = module["cells"]

    def trace(bit):
        for _ in range(64):
            kind, name = drivers.get(bit, ("open", None))
            if kind != "cell":
                return name if kind == "port" else "undriven"
            through = [pin for pattern, pin in CLOCK_PATH.items() if re.fullmatch(pattern, cells[name]["type"])]
            if not through:
                return "logic at " + name
            bit = cells[name]["connections"][through[0]][0]
        return "a loop"

    return {name: trace(cell["connections"]["CLK"][0]) for name, cell in cells.items() if FLOP.match(cell["type"])}


def testbench(level, module, chains, resets, patterns, cycles):
    lines = ["`timescale 1ns / 1ps", "", "module scan_tb;", ""]
    clocks = sorted({chain["clock"] for chain in chains})
    for name, port in module["ports"].items():
        width = "" if len(port["bits"]) == 1 else "[%d:0] " % (len(port["bits"]) - 1)
        if port["direction"] == "output":
            lines.append("  wire %s%s;" % (width, name))
        else:
            value = "1" if name == "scan_en" or resets.get(name) == "low" else "0"
            lines.append("  logic %s%s = '%s;" % (width, name, value))
    for index, chain in enumerate(chains):
        lines.append("  localparam logic [%d:0] PATTERN_%d = %d'b%s;"
                     % (len(patterns[index]) - 1, index, len(patterns[index]), patterns[index][::-1]))
        lines.append("  logic [%d:0] captured_%d;" % (cycles - 1, index))
    lines += ["", "  %s dut (.*);" % level, ""]
    lines.append("  always #%d begin" % (SHIFT_PERIOD_NS // 2))
    lines += ["    %s = ~%s;" % (clock, clock) for clock in clocks]
    lines += ["  end", "", "  initial begin", "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles]
    for index, chain in enumerate(chains):
        lines.append("      %s = cycle < %d ? PATTERN_%d[cycle] : 1'b0;"
                     % (chain["scan_in"], len(patterns[index]), index))
    lines.append("      #%d;" % (SHIFT_PERIOD_NS * 3 // 4))
    for index, chain in enumerate(chains):
        lines.append("      captured_%d[cycle] = %s;" % (index, chain["scan_out"]))
    lines.append("      #%d;" % (SHIFT_PERIOD_NS // 4))
    lines.append("    end")
    for index in range(len(chains)):
        lines.append('    $display("chain %d %%b", captured_%d);' % (index, index))
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--lane-chains", type=Path, default=Path("build/grd_lane/scan_chains.json"))
    parser.add_argument("--netlist", type=Path, action="append")
    parser.add_argument("--build", type=Path, help="folder of the level's layout, build/LEVEL by default")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "verilator"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            stop("%s not found" % tool)

    # inputs
    folder = args.build or Path("build") / args.level
    chains_path = args.chains or folder / "scan_chains.json"
    chains = load_chains(chains_path, args.lane_chains)
    netlists = args.netlist or [placed_netlist(args.level, folder, work)]
    if args.level == "grd_top" and not args.netlist:
        netlists.append(placed_netlist("grd_lane", Path("build/grd_lane"), work))
    print("%s: chains of %s, netlists %s" % (args.level, chains_path, " ".join(str(path) for path in netlists)))
    design = json.loads(Path("designs/%s.json" % args.level).read_text())
    resets = {entry["port"]: entry["active"] for entry in [design["reset"]] + design.get("more_resets", [])}
    libraries = [args.liberty] + args.macro_liberty
    for path in netlists + [Path(lib) for lib in libraries]:
        if not Path(path).exists():
            stop("missing %s" % path)
    netlists = [readable(netlist, work) for netlist in netlists]

    # every flop on a chain of its own clock
    module = flatten(args.level, netlists, libraries, work)
    domains = clock_domains(module)
    listed = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in listed:
                fail("%s is on chains %s and %s" % (flop, listed[flop], chain["name"]))
            listed[flop] = chain["name"]
            if flop not in domains:
                fail("%s of chain %s is no flop of the netlist" % (flop, chain["name"]))
            elif domains[flop] != chain["clock"]:
                fail("%s of chain %s is clocked by %s" % (flop, chain["name"], domains[flop]))
    for clock in sorted(set(domains.values()) | {chain["clock"] for chain in chains}):
        flops = sum(1 for domain in domains.values() if domain == clock)
        on_chains = sum(len(chain["flops"]) for chain in chains if chain["clock"] == clock)
        print("domain %-24s %7d flops in the netlist %7d on chains" % (clock, flops, on_chains))
        if flops != on_chains:
            fail("clock %s has %d flops and its chains %d" % (clock, flops, on_chains))
    stray = sorted(set(domains) - set(listed))
    if stray:
        fail("%d flops are on no chain, first %s" % (len(stray), stray[0]))

    # shift a pseudo-random pattern through every chain at once
    generator = random.Random(2718)
    patterns = ["".join(generator.choice("01") for _ in range(len(c["flops"]) + EXTRA_BITS)) for c in chains]
    cycles = max(2 * len(c["flops"]) + EXTRA_BITS for c in chains)
    (work / "scan_tb.sv").write_text(testbench(args.level, module, chains, resets, patterns, cycles))
    models = work / "cells.v"
    run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (args.liberty, models)],
        work / "models.log", 600)
    sources = [models, Path("scripts/sg13g2_slgcp_1.sv").resolve()]

    # SRAMs take no part in a shift, so they are empty shells
    if args.macro_liberty:
        sources.append(work / "macros.v")
        run(["yosys", "-q", "-p", "read_liberty -lib %s; write_verilog -noattr -blackboxes %s"
             % (" ".join(args.macro_liberty), sources[-1])], work / "macros.log", 600)
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_tb",
         "-j", str(args.threads), "--Mdir", str(work / "obj")] + [str(p) for p in sources + netlists]
        + [str(work / "scan_tb.sv")], work / "verilator.log", 3600)
    run([str(work / "obj" / "Vscan_tb")], work / "shift.log", 3600)
    captured = dict(re.findall(r"^chain (\d+) ([01]+)$", (work / "shift.log").read_text(), re.M))

    print("%-12s %-6s %-12s %-12s %7s %7s %7s" % ("chain", "clock", "in", "out", "flops", "bits", "errors"))
    for index, chain in enumerate(chains):
        length, pattern = len(chain["flops"]), patterns[index]
        if str(index) not in captured:
            fail("no output of chain %s" % chain["name"])
            continue
        seen = captured[str(index)][::-1]
        # the first bit leaves the chain after exactly one shift per flop
        out = seen[length - 1:length - 1 + len(pattern)]
        errors = sum(1 for a, b in zip(out, pattern) if a != b) + len(pattern) - len(out)
        print("%-12s %-6s %-12s %-12s %7d %7d %7d" % (chain["name"], chain["clock"], chain["scan_in"],
                                                     chain["scan_out"], length, len(pattern), errors))
        if errors:
            fail("chain %s changed %d of %d bits after %d shifts" % (chain["name"], errors, len(pattern), length))
    if failures:
        stop("check-scan %s: %d findings" % (args.level, len(failures)))
    print("PASS check-scan %s: %d chains" % (args.level, len(chains)))


if __name__ == "__main__":
    main()
