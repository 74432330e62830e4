#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

RUNS = ("idle", "two_ink", "full_load")
LIMITS = {"idle": 15.0, "two_ink": 45.0}
PACED = ("two_ink", "full_load")
TILE_NS = 16 * 384 * 11.7647


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--runs", required=True, help="folder with RUN.vcd and RUN.log of each run")
    parser.add_argument("--vcd", action="append", default=[], metavar="RUN=FILE", help="another VCD for a run")
    parser.add_argument("--log", action="append", default=[], metavar="RUN=FILE", help="another bench log for a run")
    parser.add_argument("--scope", default="power_top/bench/dut")
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def run_power(options, run, vcd, log_path):
    environment = dict(os.environ, POWER_RUN=run, POWER_NETLIST=options.netlist, POWER_SPEF=options.spef,
                       POWER_SDC=options.sdc, POWER_VCD=vcd, POWER_SCOPE=options.scope,
                       POWER_LIBS=" ".join(options.libs))
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/checks/power.tcl"],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=options.timeout)
    except subprocess.TimeoutExpired:
        return None, "time-out after %d s" % options.timeout
    with open(log_path, "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if line.startswith(("Error", "FAIL"))]
        return None, "sta exit %d: %s (log %s)" % (result.returncode, "; ".join(errors[:3]), log_path)
    text = result.stdout
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    pad = re.search(r"^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not total or not annotated:
        return None, "no power report in %s" % log_path
    figures = {
        "total": float(total.group(1)),
        "pad": float(pad.group(1)) if pad else 0.0,
        "annotated": int(annotated.group(1)),
        "unannotated": int(unannotated.group(1)) if unannotated else 0,
    }
    figures["core"] = figures["total"] - figures["pad"]
    return figures, None


# The dump must cover the window the bench marked, and a paced window whole tiles.
def window_error(run, dump_line, lines):
    marks = {}
    for line in lines:
        found = re.match(r"FIGURE %s_window_(start|end)_ns (\S+)$" % run, line)
        if found:
            marks[found.group(1)] = float(found.group(2))
    if len(marks) != 2:
        return "the bench marked no %s window" % run
    dump = re.match(r"POWER window from (\S+) ns for (\S+) ns", dump_line)
    start, length = float(dump.group(1)), float(dump.group(2))
    if abs(start - marks["start"]) > 1.0 or abs(start + length - marks["end"]) > 1.0:
        return "dump from %.1f to %.1f ns, the bench's window from %.1f to %.1f ns" % (
            start, start + length, marks["start"], marks["end"])
    tiles = length / TILE_NS
    if run in PACED and (round(tiles) < 1 or abs(tiles - round(tiles)) > 0.01):
        return "window of %.1f ns is %.2f tiles of paced columns, not a whole number" % (length, tiles)
    return None


def main():
    options = arguments()
    kind = "routed netlist with SPEF" if options.spef else "estimate: netlist without wires"
    vcds = {run: os.path.join(options.runs, run + ".vcd") for run in RUNS}
    logs = {run: os.path.join(options.runs, run + ".log") for run in RUNS}
    for entry in options.vcd:
        run, _, path = entry.partition("=")
        vcds[run] = path
    for entry in options.log:
        run, _, path = entry.partition("=")
        logs[run] = path

    failed = False
    core = {}
    for run in RUNS:
        bench_log = logs[run]
        if not os.path.isfile(bench_log) or not os.path.isfile(vcds[run]):
            print("FAIL power %s: run log or VCD missing under %s" % (run, options.runs))
            failed = True
            continue
        lines = [line for line in open(bench_log).read().splitlines() if not line.startswith("- ")]
        window = [line for line in lines if line.startswith("POWER window from")]
        closed = [number for number, line in enumerate(lines) if line.startswith("POWER window closed")]
        failures = [line for line in lines[:closed[0] if closed else len(lines)] if "BENCH FAIL" in line]
        if not window or not closed or failures:
            print("FAIL power %s: the bench %s on the netlist (log %s)" % (
                run, "failed" if failures else "ended before its window closed", bench_log))
            for line in failures[:5]:
                print("  " + line)
            failed = True
            continue
        error = window_error(run, window[0], lines)
        if error:
            print("FAIL power %s: %s (log %s)" % (run, error, bench_log))
            failed = True
            continue
        figures, error = run_power(options, run, vcds[run], os.path.join(options.runs, run + ".power.log"))
        if error:
            print("FAIL power %s: %s" % (run, error))
            failed = True
            continue
        share = 100.0 * figures["annotated"] / max(1, figures["annotated"] + figures["unannotated"])
        source = "" if vcds[run] == os.path.join(options.runs, run + ".vcd") else " with activity from %s" % vcds[run]
        source += "" if bench_log == os.path.join(options.runs, run + ".log") else " with the window of %s" % bench_log
        print("power %s%s: %s; core %.3f mW (cells and SRAMs), pads %.3f mW; %.1f%% of pins from the VCD" % (
            run, source, window[0][len("POWER "):], 1000.0 * figures["core"], 1000.0 * figures["pad"], share))
        if share < 90.0:
            print("FAIL power %s: only %.1f%% of pins have activity from the VCD" % (run, share))
            failed = True
            continue
        core[run] = figures["core"]

    if "full_load" in core:
        for run, limit in LIMITS.items():
            if run not in core:
                continue
            ratio = 100.0 * core[run] / core["full_load"]
            verdict = "PASS" if ratio <= limit else "FAIL"
            failed = failed or verdict == "FAIL"
            print("%s power %s/full_load: %.1f%% (%.3f of %.3f mW), limit %.0f%%; %s" % (
                verdict, run, ratio, 1000.0 * core[run], 1000.0 * core["full_load"], limit, kind))
    else:
        print("FAIL power: no full_load figure, so no ratio")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
