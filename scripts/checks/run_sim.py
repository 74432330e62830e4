#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--build", required=True, help="shell command that compiles the bench")
    parser.add_argument("--run", required=True, help="shell command that runs it")
    parser.add_argument("--items", type=int, required=True, help="verdict lines the run must print")
    parser.add_argument("--timeout", type=int, default=1200)
    return parser.parse_args()


def step(command, log, timeout):
    try:
        result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write(output)
        return None, output
    log.write(result.stdout)
    return result.returncode, result.stdout


def main():
    options = arguments()
    with open(options.log, "w") as log:
        status, output = step(options.build, log, options.timeout)
        if status != 0:
            errors = [line for line in output.splitlines() if "error" in line.lower() or "sorry" in line.lower()]
            for line in errors[:10]:
                print(line)
            print("FAIL %s: bench did not build (%s, log %s)" % (options.name,
                                                                  "time-out" if status is None else "exit %d" % status,
                                                                  options.log))
            return 1
        status, output = step(options.run, log, options.timeout)

    # A bench names its items after itself; the run's name tells which design they came from.
    bench = options.name.split("-")[0]
    lines = [re.sub(r"^(PASS|FAIL) %s " % re.escape(bench), r"\1 %s " % options.name, line)
             for line in output.splitlines()]
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL) ", line)]
    for line in lines:
        if re.match(r"(PASS|FAIL|note:) |  \S", line):
            print(line)

    failed = False
    if status is None:
        print("FAIL %s: time-out after %d s (log %s)" % (options.name, options.timeout, options.log))
        failed = True
    elif status != 0:
        print("FAIL %s: simulator exit %d (log %s)" % (options.name, status, options.log))
        failed = True

    # Assertions count from the moment the bench names, when the resets have acted.
    start = None
    for line in lines:
        found = re.match(r"checks from (\d+) ps", line)
        if found:
            start = int(found.group(1))
    early = 0
    for number, line in enumerate(lines):
        if not line.startswith("ERROR: "):
            continue
        time = None
        if number + 1 < len(lines):
            found = re.search(r"Time:\s*(\d+)", lines[number + 1])
            time = int(found.group(1)) if found else None
        if start is not None and time is not None and time < start:
            early += 1
            continue
        print("FAIL %s: assertion %s at %s ps" % (options.name, line[7:].strip().rstrip(":"), time))
        failed = True
    if early:
        print("note: %d assertion messages before the resets had acted, on unknown registers, not counted" % early)

    if len(verdicts) != options.items:
        print("FAIL %s: the run gave %d of %d verdicts (log %s)" % (options.name, len(verdicts), options.items,
                                                                   options.log))
        failed = True
    if any(line.startswith("FAIL ") for line in verdicts):
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
