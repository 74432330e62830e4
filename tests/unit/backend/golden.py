import argparse
import random
import sys

COLUMN_BITS = 3072
SETUP_BITS = 10752

# pass number, band base, log2 N, ink enable, width in tiles, first pass of page
PASSES = [
    (5, 0x0140, 2, 0b100101, 2, 1),
    (6, 0x0180, 2, 0b111111, 1, 0),
    (3, 0x0023, 3, 0b000011, 1, 0),
    (2, 0x0ff0, 1, 0b110000, 1, 1),
    (9, 0x0007, 0, 0b001000, 1, 1),
]


def make_tables(rng):
    nozzle = [rng.getrandbits(48) for _ in range(256)]
    for entry in range(32):
        flags = 0
        for ink in range(6):
            byte = 0
            for bit in range(8):
                if rng.random() < 0.2:
                    byte |= 1 << bit
            # some rows lose every nozzle of an ink
            if rng.random() < 0.08:
                byte = 0xff
            flags |= byte << (8 * ink)
        nozzle[entry] = flags
    mask = [rng.getrandbits(64) for _ in range(512)]
    return nozzle, mask


def make_jobs(rng):
    jobs = []
    for number, base, log2n, inks, width, first in PASSES:
        enabled = [ink for ink in range(6) if inks >> ink & 1]
        for tile in range(width):
            for position, ink in enumerate(enabled):
                codes = [rng.choice((0, 0, 1, 2, 3)) for _ in range(256 * 16)]
                jobs.append({
                    "ink": ink,
                    "tile": tile,
                    "first_of_tile": position == 0,
                    "last_of_tile": position == len(enabled) - 1,
                    "first_of_pass": tile == 0 and position == 0,
                    "last_of_pass": tile == width - 1 and position == len(enabled) - 1,
                    "number": number,
                    "base": base,
                    "log2n": log2n,
                    "inks": inks,
                    "width": width,
                    "first": first,
                    "codes": codes,
                })
    return jobs


def search_order(start, low, high, broken):
    order = [start]
    for step in range(1, 8):
        pair = (start - step, start + step) if broken else (start + step, start - step)
        order.extend(pair)
    return [d for d in order if low <= d <= high]


def dot_rule(nozzle, mask, number, base, log2n, ink, row, column, broken=False):
    """Return (prints, all_failed, plane_of_this_pass_set) for one dot."""
    passes = 1 << log2n
    advance = 256 >> log2n
    position = row // advance
    paper_row = base + row
    word = mask[8 * (paper_row % 64) + (column % 64) // 8]
    entry = nozzle[row % 32]

    def good(pass_position):
        nozzle_index = (row % advance) + pass_position * advance
        return not (entry >> (8 * ink + nozzle_index // 32)) & 1

    low = position - passes + 1
    prints = False
    for plane in range(passes):
        if not (word >> (8 * plane + column % 8)) & 1:
            continue
        start = next(d for d in range(low, position + 1) if (number + d) % passes == plane)
        chosen = None
        for d in search_order(start, low, position, broken):
            if good(position - d):
                chosen = d
                break
        if chosen == 0:
            prints = True
    all_failed = not any(good(p) for p in range(passes))
    plane_here = (word >> (8 * (number % passes) + column % 8)) & 1
    return prints, all_failed, bool(plane_here)


def expected_frames(nozzle, mask, jobs, broken):
    lines = []
    dropped = 0
    setup = 0
    for entry in range(32, 256):
        for bit in range(47, -1, -1):
            setup |= ((nozzle[entry] >> bit) & 1) << (48 * (entry - 32) + 47 - bit)
    index = 0
    for number, base, log2n, inks, width, first in PASSES:
        lines.append("S %x" % setup)
        tiles = []
        for tile in range(width):
            by_ink = {}
            for ink in range(6):
                if inks >> ink & 1:
                    by_ink[ink] = jobs[index]
                    index += 1
            tiles.append(by_ink)
        for tile in range(width):
            for column in range(16):
                stream = 0
                page_column = 16 * tile + column
                for ink, job in tiles[tile].items():
                    for row in range(256):
                        level = job["codes"][16 * row + column]
                        prints, all_failed, plane_here = dot_rule(nozzle, mask, number, base, log2n, ink, row,
                                                                  page_column, broken)
                        code = level if prints else 0
                        if level and all_failed and plane_here:
                            dropped += 1
                        q = 256 * ink + row
                        stream |= ((code >> 1) & 1) << (2 * q)
                        stream |= (code & 1) << (2 * q + 1)
                lines.append("C %x" % stream)
                lines.append("F")
    return lines, dropped


def write_stimulus(directory, nozzle, mask, jobs):
    with open(directory + "/nozzle.hex", "w") as out:
        for value in nozzle:
            out.write("%012x\n" % value)
    with open(directory + "/mask.hex", "w") as out:
        for value in mask:
            out.write("%016x\n" % value)
    with open(directory + "/jobs.hex", "w") as out:
        for job in jobs:
            word = job["ink"]
            word |= job["tile"] << 3
            word |= int(job["first_of_tile"]) << 13
            word |= int(job["last_of_tile"]) << 14
            word |= int(job["first_of_pass"]) << 15
            word |= int(job["last_of_pass"]) << 16
            word |= job["number"] << 17
            word |= job["base"] << 33
            word |= job["log2n"] << 49
            word |= job["inks"] << 51
            word |= job["width"] << 57
            word |= job["first"] << 68
            out.write("%024x\n" % word)
    with open(directory + "/dots.hex", "w") as out:
        for job in jobs:
            for code in job["codes"]:
                out.write("%x\n" % code)
    with open(directory + "/count.hex", "w") as out:
        out.write("%x\n" % len(jobs))


def generate(directory, seed, broken):
    rng = random.Random(seed)
    nozzle, mask = make_tables(rng)
    jobs = make_jobs(rng)
    write_stimulus(directory, nozzle, mask, jobs)
    lines, dropped = expected_frames(nozzle, mask, jobs, broken)
    with open(directory + "/expected.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
        out.write("DROPPED %d\n" % dropped)
        out.write("JOBS %d\n" % len(jobs))
        out.write("PASSES %d\n" % len(PASSES))


def check(directory):
    with open(directory + "/expected.txt") as source:
        expected = source.read().split("\n")
    with open(directory + "/head.log") as source:
        observed = source.read().split("\n")
    errors = []
    def events(lines):
        return [line[:2] + "%x" % int(line[2:], 16) if line[:1] in ("S", "C") else line
                for line in lines if line[:2] in ("S ", "C ", "F")]

    expected_sequence = events(expected)
    observed_sequence = events(observed)
    counters = {}
    for line in expected + observed:
        words = line.split()
        if len(words) == 2 and words[0] in ("DROPPED", "JOBS", "PASSES", "JOBS_DONE", "SETUP_DONE", "UNDERRUNS"):
            counters.setdefault(words[0], []).append(int(words[1]))

    for index in range(max(len(expected_sequence), len(observed_sequence))):
        want = expected_sequence[index] if index < len(expected_sequence) else "nothing"
        got = observed_sequence[index] if index < len(observed_sequence) else "nothing"
        if want != got:
            kind = {"S": "setup frame", "C": "column frame", "F": "fire"}
            errors.append("event %d: expected %s, observed %s" % (index, kind.get(want[:1], want),
                                                                  kind.get(got[:1], got)))
            if want[:1] == got[:1] == "C":
                difference = int(want[2:], 16) ^ int(got[2:], 16)
                bit = (difference & -difference).bit_length() - 1
                q = bit // 2
                errors.append("  first differing stream bit %d: ink %d nozzle %d" % (bit, q // 256, q % 256))
            if len(errors) > 10:
                break
    dropped = counters.get("DROPPED", [])
    if len(dropped) != 2 or dropped[0] != dropped[1]:
        errors.append("dropped dots: expected and observed %s" % dropped)
    if counters.get("JOBS") != counters.get("JOBS_DONE"):
        errors.append("job_done pulses %s for %s jobs" % (counters.get("JOBS_DONE"), counters.get("JOBS")))
    if counters.get("PASSES") != counters.get("SETUP_DONE"):
        errors.append("setup_done pulses %s for %s passes" % (counters.get("SETUP_DONE"), counters.get("PASSES")))
    if not counters.get("UNDERRUNS") or counters["UNDERRUNS"][0] == 0:
        errors.append("no underrun seen; the encoder schedule no longer reaches a setup frame")
    for line in observed:
        if line.startswith("ERROR"):
            errors.append(line)
    columns = sum(1 for line in expected_sequence if line[:1] == "C")
    if errors:
        for line in errors:
            print(line)
        print("backend: FAILED")
        return 1
    print("backend: %d passes, %d column frames, %d fires and %d dropped dots match; %d underruns"
          % (counters["PASSES"][0], columns, columns, counters["DROPPED"][0], counters["UNDERRUNS"][0]))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("generate", "check"))
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=11)
    # The broken rule tries d_m - 1 before d_m + 1; the check must catch it.
    parser.add_argument("--broken-rule", action="store_true")
    arguments = parser.parse_args()
    if arguments.mode == "generate":
        generate(arguments.directory, arguments.seed, arguments.broken_rule)
        return 0
    return check(arguments.directory)


if __name__ == "__main__":
    sys.exit(main())
