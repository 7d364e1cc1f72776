#!/usr/bin/env python3
# ==============================================================================
# fill_effect.py
# Timing with grounded metal fill against the unfilled layout
# ==============================================================================
"""Usage:
  fill_effect.py tile --odb ODB --signoff REPORT --work DIR [--jobs N]
  fill_effect.py top --odb ODB --tile-odb ODB --tile-views DIR --signoff REPORT
                 --top-netlist V --tile-netlist V --work DIR [--jobs N]

Sign-off's extraction reads no fill. Each level's routed database is
extracted twice with sign-off's rules (scripts/fill_spef.tcl): once as
sign-off sees it, and once with every fill shape grounded, which bounds the
capacitance that floating fill adds. Every endpoint is timed both ways in
each mode and corner. The unfilled figures must equal sign-off's, and the
grounded ones must meet setup and hold. The top is also timed flat, both
levels' parasitics together (scripts/flat_timing.tcl), and its clock tree is
measured flat both ways against the limits of scripts/clock_tree.tcl.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SRAMS = ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
         "RM_IHPSG13_2P_512x32_c2_bm_bist"]
FLAT_CORNERS = ["slow", "typ", "fast"]
CLOCK_CORNERS = ["slow", "fast"]
MATCH_NS = 0.002

CLOCK_VERDICT = re.compile(
    r"(?P<verdict>PASS|FAIL) clock_tree (?P<corner>\w+): "
    r"insertion (?P<insertion>\S+) ns \((?P<insertion_limit>\S+)\), skew (?P<skew>\S+) \((?P<skew_limit>\S+)\), "
    r"taps (?P<taps>\S+) \((?P<taps_limit>\S+)\), tile (?P<tile>\S+) in \S+ \((?P<tile_limit>\S+)\), "
    r"top (?P<top>\S+) \((?P<top_limit>\S+)\), top to tile mean (?P<mean>\S+) \((?P<mean_limit>\S+)\); "
    r"\d+ register clock pins(?:; over: (?P<over>.+))?")
CLOCK_FIGURES = {"insertion": "insertion", "skew": "skew", "taps": "taps", "tile skew": "tile",
                 "top skew": "top", "top to tile mean": "mean"}
CLOCK_OTHER = re.compile(r"  (?P<clock>\S+)\s+\d+ registers \S+ to \S+ ns \(skew (?P<skew>\S+)\)")
CLOCK_DETAIL = re.compile(r"  (\S+\s+tap \S+ ns, |top\s+)registers \S+ to \S+ ns \(skew \S+, mean \S+\)"
                          r"|  SRAM clock pins \S+ to \S+ ns \(not judged\)|  no SRAM clock pin found")


def fail(message):
    print(f"FAIL fill_effect: {message}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **(env or {})))
    return result.returncode


def extract(odb, work):
    os.makedirs(work, exist_ok=True)
    status = run(["openroad", "-no_splash", "-threads", "4", "-exit", "scripts/fill_spef.tcl"],
                 os.path.join(work, "fill_spef.log"), {"FILL_ODB": odb, "FILL_WORK": work})
    text = open(os.path.join(work, "fill_spef.log")).read()
    if status != 0 or "PASS fill_spef" not in text:
        fail(f"extraction of {odb} failed, see {work}/fill_spef.log")
    count = re.search(r"fill_spef: (\d+) fill shapes grounded", text)
    return int(count.group(1)) if count else 0


def liberty(level, corner, views):
    cell_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
    files = [os.path.join(cell_dir, f"sg13g2_stdcell_{CORNERS[corner]}.lib")]
    if level == "top":
        # The platform's SRAM views first, as sign-off reads them
        kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
        for sram in SRAMS:
            name = f"{sram}_{SRAM_CORNERS[corner]}.lib"
            platform_file = os.path.join(cell_dir, name)
            files.append(platform_file if os.path.exists(platform_file) else os.path.join(kit_dir, name))
        files.append(os.path.join(views, f"vsa_tile_{corner}.lib"))
    return files


def endpoint_slacks(tsv):
    slacks = {}
    for line in open(tsv):
        side, pin, slack = line.rstrip("\n").split("\t")
        slacks[(side, pin)] = float(slack)
    if not slacks:
        fail(f"{tsv} holds no endpoint")
    return slacks


def time_level(args, level):
    jobs = []
    for mode in MODES:
        sdc = f"constraints/vsa_{level}_{mode}.sdc"
        for corner in CORNERS:
            for state in ("unfilled", "grounded"):
                name = f"{mode}_{corner}_{state}"
                env = {"FILL_ODB": args.odb, "FILL_SDC": sdc,
                       "FILL_SPEF": os.path.join(args.work, f"{state}_{corner}.spef"),
                       "FILL_LIBS": " ".join(liberty(level, corner, args.tile_views)),
                       "FILL_TSV": os.path.join(args.work, f"{name}.tsv")}
                jobs.append((name, env))

    def one(job):
        name, env = job
        log = os.path.join(args.work, f"{name}.log")
        status = run(["openroad", "-no_splash", "-threads", "1", "-exit", "scripts/fill_timing.tcl"], log, env)
        if status != 0 or "PASS fill_timing" not in open(log).read():
            return f"timing {name} failed, see {log}"
        return None

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for error in pool.map(one, jobs):
            if error:
                fail(error)

    signoff = json.load(open(args.signoff))["figures"]
    rows = []
    status = 0
    for mode in MODES:
        for corner, corner_name in CORNERS.items():
            unfilled = endpoint_slacks(os.path.join(args.work, f"{mode}_{corner}_unfilled.tsv"))
            grounded = endpoint_slacks(os.path.join(args.work, f"{mode}_{corner}_grounded.tsv"))
            for side, check in (("max", "setup"), ("min", "hold")):
                before = min(value for (s, _), value in unfilled.items() if s == side)
                after = min(value for (s, _), value in grounded.items() if s == side)
                changes = [grounded[key] - unfilled[key] for key in unfilled if key[0] == side and key in grounded]
                worst_change = min(changes)
                reference = signoff.get(f"{check}_slack_{mode}_{corner_name}_ns")
                if reference is None:
                    fail(f"{args.signoff} has no {check}_slack_{mode}_{corner_name}_ns")
                verdict = "ok"
                if abs(before - reference) > MATCH_NS:
                    verdict = "unfilled differs from sign-off"
                    status = 1
                elif after < 0:
                    verdict = "misses with fill"
                    status = 1
                rows.append((mode, corner, check, reference, before, after, after - before, worst_change, verdict))
    return rows, status


def flat_env(args, tile_work, mode, corner, state):
    return {"FLAT_CORNER": corner, "FLAT_MODE": mode,
            "FLAT_SDC": f"constraints/vsa_top_{mode}.sdc",
            "FLAT_TOP_NETLIST": args.top_netlist,
            "FLAT_TOP_SPEF": os.path.join(args.work, f"{state}_{corner}.spef"),
            "FLAT_TILE_NETLIST": args.tile_netlist,
            "FLAT_TILE_SPEF": os.path.join(tile_work, f"{state}_{corner}.spef")}


def flat_slacks(name, env, log):
    report = env["FLAT_REPORT"]
    if not os.path.exists(report):
        return None, f"flat timing {name} wrote no report, see {log}"
    text = open(report).read()
    setup = re.search(r"^Worst setup slack (\S+) ns", text, re.M)
    hold = re.search(r"^Worst hold slack\s+(\S+) ns", text, re.M)
    if not setup or not hold:
        return None, f"{report} has no worst slack lines"
    return (float(setup.group(1)), float(hold.group(1))), None


def clock_figures(name, corner, status, log):
    """Figures of one clock_tree.tcl run as {label: (value, limit)} and the labels it calls over."""
    lines = open(log).read().splitlines()
    verdicts = [line for line in lines if line.startswith(("PASS clock_tree", "FAIL clock_tree"))]
    if len(verdicts) != 1:
        return None, None, f"clock tree {name} gave {len(verdicts)} verdict lines, see {log}"
    match = CLOCK_VERDICT.fullmatch(verdicts[0])
    if not match:
        return None, None, f"clock tree {name}: {verdicts[0]}"
    passed = match["verdict"] == "PASS"
    if match["corner"] != corner or passed != (status == 0) or passed == bool(match["over"]):
        return None, None, f"clock tree {name}: inconsistent verdict, exit status {status}: {verdicts[0]}"

    # Every figure line is read, so that none is lost unnoticed.
    try:
        figures = {label: (float(match[group]), float(match[f"{group}_limit"]))
                   for label, group in CLOCK_FIGURES.items()}
        for line in lines:
            other = CLOCK_OTHER.fullmatch(line)
            if other:
                figures[f"{other['clock']} skew"] = (float(other["skew"]), figures["skew"][1])
            elif line.startswith("  ") and not CLOCK_DETAIL.fullmatch(line):
                return None, None, f"clock tree {name}: unparsed line '{line.strip()}', see {log}"
    except ValueError:
        return None, None, f"clock tree {name}: unparsed figure, see {log}"
    over = match["over"].split(", ") if match["over"] else []
    unknown = [label for label in over if label not in figures]
    if unknown:
        return None, None, f"clock tree {name}: unknown figure '{unknown[0]}' over its limit"
    return figures, over, None


def time_flat(args):
    """Flat timing and clock tree of both levels, unfilled and grounded."""
    tile_work = os.path.join(args.work, "tile")
    extract(args.tile_odb, tile_work)
    jobs = []
    for mode in MODES:
        for corner in FLAT_CORNERS:
            for state in ("unfilled", "grounded"):
                name = f"flat_{mode}_{corner}_{state}"
                env = flat_env(args, tile_work, mode, corner, state)
                env["FLAT_REPORT"] = os.path.join(args.work, f"{name}.rpt")
                jobs.append((name, "flat_timing", corner, env))
    for corner in CLOCK_CORNERS:
        for state in ("unfilled", "grounded"):
            jobs.append((f"clock_{corner}_{state}", "clock_tree", corner,
                         flat_env(args, tile_work, "func", corner, state)))

    def one(job):
        name, script, corner, env = job
        log = os.path.join(args.work, f"{name}.log")
        if "FLAT_REPORT" in env and os.path.exists(env["FLAT_REPORT"]):
            os.remove(env["FLAT_REPORT"])
        status = run(["sta", "-no_splash", "-threads", "1", "-exit", f"scripts/{script}.tcl"], log, env)
        if script == "flat_timing":
            value, error = flat_slacks(name, env, log)
            return name, value, error
        figures, over, error = clock_figures(name, corner, status, log)
        return name, (figures, over), error

    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, value, error in pool.map(one, jobs):
            if error:
                fail(error)
            results[name] = value

    rows = []
    status = 0
    for mode in MODES:
        for corner in FLAT_CORNERS:
            before = results[f"flat_{mode}_{corner}_unfilled"]
            after = results[f"flat_{mode}_{corner}_grounded"]
            for index, check in enumerate(("setup", "hold")):
                verdict = "ok" if after[index] >= 0 else "misses with fill"
                status |= after[index] < 0
                rows.append((mode, corner, check, before[index], after[index], after[index] - before[index], verdict))

    # Clock figures, judged both ways
    clock_rows = []
    for corner in CLOCK_CORNERS:
        before, before_over = results[f"clock_{corner}_unfilled"]
        after, after_over = results[f"clock_{corner}_grounded"]
        if before.keys() != after.keys():
            fail(f"clock tree {corner}: figures {sorted(before)} unfilled but {sorted(after)} grounded")
        for label in before:
            value, limit = before[label]
            filled, filled_limit = after[label]
            if filled_limit != limit:
                fail(f"clock tree {corner}: {label} limit {limit} unfilled but {filled_limit} grounded")
            missed = value > limit or label in before_over
            filled_missed = filled > limit or label in after_over
            verdict = {(False, False): "ok", (False, True): "over with fill",
                       (True, False): "over unfilled", (True, True): "over"}[(missed, filled_missed)]
            status |= missed or filled_missed
            clock_rows.append((corner, label, limit, value, filled, filled - value, verdict))
    return rows, clock_rows, status


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tile-odb")
    parser.add_argument("--tile-views")
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-netlist")
    args = parser.parse_args()
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    if args.level == "top" and None in (args.tile_odb, args.tile_views, args.top_netlist, args.tile_netlist):
        fail("the top needs --tile-odb, --tile-views, --top-netlist and --tile-netlist")
    for path in [args.odb, args.signoff] + ([args.tile_odb, args.top_netlist, args.tile_netlist]
                                             if args.level == "top" else []):
        if not os.path.exists(path):
            fail(f"{path} does not exist")

    shapes = extract(args.odb, args.work)
    rows, status = time_level(args, args.level)
    lines = [f"Fill effect, {args.level}: {shapes} fill shapes, grounded against none",
             "", f"{'mode':<6} {'corner':<6} {'check':<6} {'sign-off':>9} {'unfilled':>9} "
             f"{'grounded':>9} {'change':>8} {'endpoint':>9}  verdict"]
    for mode, corner, check, reference, before, after, change, worst, verdict in rows:
        lines.append(f"{mode:<6} {corner:<6} {check:<6} {reference:+9.4f} {before:+9.4f} "
                     f"{after:+9.4f} {change:+8.4f} {worst:+9.4f}  {verdict}")
    if args.level == "top":
        flat_rows, clock_rows, flat_status = time_flat(args)
        status |= flat_status
        lines += ["", "Flat, both levels", f"{'mode':<6} {'corner':<6} {'check':<6} {'unfilled':>9} "
                  f"{'grounded':>9} {'change':>8}  verdict"]
        for mode, corner, check, before, after, change, verdict in flat_rows:
            lines.append(f"{mode:<6} {corner:<6} {check:<6} {before:+9.4f} {after:+9.4f} {change:+8.4f}  {verdict}")
        lines += ["", "Clock tree, flat, mode func", f"{'corner':<6} {'figure':<18} {'limit':>6} {'unfilled':>9} "
                  f"{'grounded':>9} {'change':>8}  verdict"]
        for corner, label, limit, before, after, change, verdict in clock_rows:
            lines.append(f"{corner:<6} {label:<18} {limit:6.2f} {before:9.3f} {after:9.3f} {change:+8.3f}  {verdict}")
    report = os.path.join(args.work, "fill_effect.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join("  " + line for line in lines))
    if status:
        fail(f"{args.level}: see {report}")
    checks = "setup, hold and the clock limits" if args.level == "top" else "setup and hold"
    print(f"PASS fill_effect {args.level}: grounded fill meets {checks}, {report}")


if __name__ == "__main__":
    main()
