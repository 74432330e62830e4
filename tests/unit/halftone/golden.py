import argparse
import random
import sys
from pathlib import Path

LANES = 4
JOB_WORDS = 1024


# KERNEL
def kernel(pixel, left, up_left, up, up_right, k, broken=False):
    up_weight = 8 if k == 0 and not broken else 5
    up_right_weight = 0 if k == 15 else 3
    total = 16 * pixel + 7 * left + up_left + up_weight * up + up_right_weight * up_right
    value = (total + 8) // 16
    if value < 43:
        level = 0
    elif value < 128:
        level = 1
    elif value < 213:
        level = 2
    else:
        level = 3
    error = max(-128, min(127, value - 85 * level))
    return level, error


def halftone_ink(pixels, above, width, advance, broken):
    """Band of one ink: pixels[n][c] for 256 rows, above is row -1; returns codes and the new row -1."""
    columns = 16 * width
    codes = []
    stored = None
    previous = list(above)
    for n in range(256):
        row_codes = []
        row_errors = []
        for c in range(columns):
            k = c % 16
            left = row_errors[c - 1] if c > 0 else 0
            up_left = previous[c - 1] if c > 0 else 0
            up_right = previous[c + 1] if c + 1 < columns else 0
            level, error = kernel(pixels[n][c], left, up_left, previous[c], up_right, k, broken)
            row_codes.append(level)
            row_errors.append(error)
        codes.append(row_codes)
        if n == advance - 1:
            stored = row_errors
        previous = row_errors
    return codes, stored


# SCENARIOS
# Each pass: log2n, width, inks, first, flow (full: no bubbles; bubbly: random gaps), ring hold,
# gap before the pass, and for a pass that reads stored rows it did not write, a preload pattern.
PASSES = [
    dict(log2n=2, width=4, inks=[4, 5], first=0, flow="full", hold=0, gap=0, preload="extreme"),
    dict(log2n=1, width=3, inks=[0, 2, 5], first=1, flow="full", hold=0, gap=40, preload=None),
    dict(log2n=1, width=3, inks=[0, 2, 5], first=0, flow="bubbly", hold=7000, gap=3, preload=None),
    dict(log2n=3, width=2, inks=[1, 3], first=1, flow="bubbly", hold=0, gap=0, preload=None),
    dict(log2n=3, width=2, inks=[1, 3], first=0, flow="full", hold=0, gap=0, preload=None),
    dict(log2n=0, width=1, inks=[4], first=1, flow="full", hold=0, gap=25, preload=None),
    dict(log2n=0, width=1, inks=[4], first=0, flow="full", hold=0, gap=0, preload=None),
    dict(log2n=0, width=1, inks=[4], first=0, flow="full", hold=0, gap=9, preload=None),
    dict(log2n=0, width=2, inks=[0, 1], first=1, flow="full", hold=0, gap=0, preload=None),
    dict(log2n=0, width=2, inks=[0, 1], first=0, flow="bubbly", hold=2500, gap=0, preload=None),
    dict(log2n=2, width=2, inks=[3], first=1, flow="full", hold=0, gap=0, preload=None),
    dict(log2n=2, width=2, inks=[3], first=0, flow="full", hold=0, gap=0, preload=None),
]


def make_pixels(rng, style):
    if style == "dark":
        return [[rng.choice((0, 0, 0, 3)) for _ in range(16)] for _ in range(256)]
    if style == "light":
        return [[rng.choice((255, 255, 250)) for _ in range(16)] for _ in range(256)]
    if style == "ramp":
        return [[(n + 9 * c) % 256 for c in range(16)] for n in range(256)]
    return [[rng.randrange(256) for _ in range(16)] for _ in range(256)]


def build(seed, broken):
    rng = random.Random(seed)
    bank_rows = {}
    preload = []
    jobs = []
    number = 100
    base = 0
    for index, spec in enumerate(PASSES):
        width, inks, log2n = spec["width"], spec["inks"], spec["log2n"]
        advance = 256 >> log2n
        if spec["first"]:
            base = 0
        if spec["preload"]:
            for ink in inks:
                row = []
                for t in range(width):
                    row += [-128] * 16 if t < width // 2 else [127] * 16
                row[3] = 5
                row[16 * width - 2] = -77
                bank_rows[ink] = row
                for word in range(2 * width):
                    value = 0
                    for b in range(8):
                        value |= (row[8 * word + b] & 0xFF) << (8 * b)
                    preload.append((ink, word, value))
        band = {}
        for ink in inks:
            band[ink] = [[0] * (16 * width) for _ in range(256)]
        tile_pixels = {}
        for t in range(width):
            for ink in inks:
                if spec["preload"]:
                    style = "dark" if t < width // 2 else "light"
                else:
                    style = rng.choice(("random", "random", "ramp", "dark", "light"))
                block = make_pixels(rng, style)
                tile_pixels[(t, ink)] = block
                for n in range(256):
                    band[ink][n][16 * t:16 * t + 16] = block[n]
        codes = {}
        for ink in inks:
            above = [0] * (16 * width) if spec["first"] else bank_rows[ink]
            codes[ink], stored = halftone_ink(band[ink], above, width, advance, broken)
            bank_rows[ink] = stored
        ink_mask = sum(1 << ink for ink in inks)
        for t in range(width):
            for position, ink in enumerate(inks):
                words = []
                for n in range(256):
                    for q in range(4):
                        value = 0
                        for b in range(4):
                            value |= tile_pixels[(t, ink)][n][4 * q + b] << (8 * b)
                        words.append(value)
                job = dict(
                    ink=ink, tile=t,
                    first_of_tile=int(position == 0), last_of_tile=int(position == len(inks) - 1),
                    first_of_pass=int(t == 0 and position == 0),
                    last_of_pass=int(t == width - 1 and position == len(inks) - 1),
                    number=number, base=base, log2n=log2n, inks=ink_mask, width=width,
                    pass_first=spec["first"],
                    gap=spec["gap"] if t == 0 and position == 0 else 0,
                    bubble=12 if spec["flow"] == "bubbly" else 0,
                    hold=spec["hold"],
                    full=int(spec["flow"] == "full" and not (t == 0 and position == 0)),
                    words=words,
                    codes=[row[16 * t:16 * t + 16] for row in codes[ink]],
                )
                jobs.append(job)
        number += 1
        base += advance
    return jobs, preload


FIELDS = ("ink", "tile", "first_of_tile", "last_of_tile", "first_of_pass", "last_of_pass",
          "number", "base", "log2n", "inks", "width", "pass_first")


# FILES
def generate(directory, seed, broken):
    directory.mkdir(parents=True, exist_ok=True)
    jobs, preload = build(seed, broken)
    with open(directory / "jobs.txt", "w") as out:
        out.write(f"{len(jobs)}\n")
        for job in jobs:
            values = [job[name] for name in FIELDS] + [job["gap"], job["bubble"], job["hold"]]
            out.write(" ".join(str(value) for value in values) + "\n")
    with open(directory / "pixels.hex", "w") as out:
        for job in jobs:
            for word in job["words"]:
                out.write(f"{word:08x}\n")
    with open(directory / "preload.txt", "w") as out:
        out.write(f"{len(preload)}\n")
        for ink, word, value in preload:
            out.write(f"{ink} {word} {value:016x}\n")
    with open(directory / "expected.txt", "w") as out:
        for number, job in enumerate(jobs):
            flat = "".join(str(code) for row in job["codes"] for code in row)
            out.write(f"{number} {job['full']} {flat}\n")


def check(directory):
    expected = []
    full = []
    for line in open(directory / "expected.txt"):
        _, flag, flat = line.split()
        full.append(int(flag))
        expected.append([[int(flat[16 * n + c]) for c in range(16)] for n in range(256)])
    job_fields = []
    lines = open(directory / "jobs.txt").read().split("\n")
    for line in lines[1:1 + int(lines[0])]:
        job_fields.append([int(value) for value in line.split()[:len(FIELDS)]])

    failures = []

    def fail(message):
        if len(failures) < 20:
            print("FAIL", message)
        failures.append(message)

    starts = []
    slot_job = {}
    seen = [[[0] * 16 for _ in range(256)] for _ in expected]
    lane_position = {}
    dots = 0
    tile_starts = 0
    ended = False
    for line in open(directory / "observed.txt"):
        parts = line.split()
        kind = parts[0]
        if kind == "S":
            cycle, slot = int(parts[1]), int(parts[2])
            fields = [int(value) for value in parts[3:]]
            number = len(starts)
            if number >= len(expected):
                fail(f"cycle {cycle}: job start beyond the {len(expected)} jobs sent")
                continue
            if slot != number % 2:
                fail(f"job {number}: slot {slot}, expected {number % 2}")
            if fields != job_fields[number]:
                fail(f"job {number}: context {fields}, expected {job_fields[number]}")
            starts.append(cycle)
            slot_job[slot] = number
        elif kind == "D":
            cycle, lane, slot, row, column, code = (int(value) for value in parts[1:])
            dots += 1
            number = slot_job.get(slot)
            if number is None:
                fail(f"cycle {cycle}: dot on slot {slot} before any job start")
                continue
            if row % LANES != lane:
                fail(f"cycle {cycle}: row {row} on lane {lane}")
            previous = lane_position.get(lane, (-1, -1, 15))
            if column == 0:
                if previous[2] != 15:
                    fail(f"cycle {cycle}: lane {lane} starts a row after column {previous[2]}")
            elif (number, row, column - 1) != previous:
                fail(f"cycle {cycle}: lane {lane} job {number} row {row} column {column} out of order")
            lane_position[lane] = (number, row, column)
            seen[number][row][column] += 1
            if code != expected[number][row][column]:
                fail(f"job {number} row {row} column {column}: code {code}, expected "
                     f"{expected[number][row][column]}")
        elif kind == "T":
            tile_starts += 1
        elif kind == "W":
            number, count = int(parts[1]), int(parts[2])
            if number < len(full) and full[number] and count:
                fail(f"job {number}: pixel_ready held back {count} words at full rate")
        elif kind == "E":
            fail(" ".join(parts[1:]))
        elif kind == "END":
            ended = True

    if not ended:
        fail("the bench did not finish")
    if len(starts) != len(expected):
        fail(f"{len(starts)} job starts, expected {len(expected)}")
    for number, grid in enumerate(seen):
        missing = sum(1 for row in grid for count in row if count == 0)
        repeated = sum(1 for row in grid for count in row if count > 1)
        if missing or repeated:
            fail(f"job {number}: {missing} dots missing, {repeated} delivered twice")
    tiles = sum(1 for fields in job_fields if fields[2])
    if tile_starts != tiles:
        fail(f"{tile_starts} tile starts, expected {tiles}")
    for number in range(1, len(starts)):
        if full[number] and starts[number] - starts[number - 1] != JOB_WORDS:
            fail(f"job {number} started {starts[number] - starts[number - 1]} cycles after the one "
                 f"before at full rate")

    print(f"halftone: {len(starts)} jobs, {dots} dots, {tile_starts} tile starts")
    if failures:
        print(f"halftone: 0 passed, 1 failed ({len(failures)} mismatches)")
        return 1
    print("halftone: 1 passed, 0 failed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("generate", "check"))
    parser.add_argument("directory", type=Path)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--broken-kernel", action="store_true",
                        help="give the up term weight 5 at a tile's first column")
    arguments = parser.parse_args()
    if arguments.action == "generate":
        generate(arguments.directory, arguments.seed, arguments.broken_kernel)
        return 0
    return check(arguments.directory)


if __name__ == "__main__":
    sys.exit(main())
