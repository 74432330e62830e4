import filecmp
import random

import pytest

import make_cases
from link_packets import (
    failure_entries,
    header,
    mask_write,
    nozzle_table_write,
    pass_jobs,
    pass_start,
    pixel_packets,
    register_write,
)
from phdp_model import (
    BAND_ROWS,
    MASK_WRITE,
    PIXELS,
    STATUS_CLEAR,
    TILE_COLUMNS,
    Chip,
    PassContext,
    halftone_band,
    kernel_weights,
    plane_targets,
)


# REFERENCE HALFTONE
def reference_halftone(rows):
    width = len(rows[0])
    levels = []
    errors = []
    for r, pixels in enumerate(rows):

        def above(column):
            if r == 0 or not 0 <= column < width:
                return 0
            return errors[r - 1][column]

        row_levels = []
        row_errors = []
        for c, pixel in enumerate(pixels):
            k = c % TILE_COLUMNS
            left = row_errors[c - 1] if c > 0 else 0
            total = 16 * pixel + 7 * left + above(c - 1) + (8 if k == 0 else 5) * above(c)
            if k != 15:
                total += 3 * above(c + 1)
            value = (total + 8) // 16
            level = sum(value >= threshold for threshold in (43, 128, 213))
            row_levels.append(level)
            row_errors.append(max(-128, min(127, value - 85 * level)))
        levels.append(row_levels)
        errors.append(row_errors)
    return levels


# PAGE CHECK
FAILED_SETS = {
    "pair": [(1, 36), (1, 100)],
    "class": [(2, 5 + 32 * j) for j in range(8)],
    "row": [(0, 20 + 64 * j) for j in range(4)],
}


def print_page(log2_passes, failed, seed):
    rng = random.Random(seed)
    passes = 1 << log2_passes
    inks = (0, 1, 2)
    width = 2

    # Three advances of image make the later passes start from stored rows that are not white.
    page = make_cases.make_page(rng, inks, width, log2_passes, 3 * BAND_ROWS // passes)
    contexts = make_cases.page_contexts(5, 33, width, log2_passes, [inks] * (passes + 2))

    words = nozzle_table_write(0, make_cases.nozzle_table(rng, failed))
    words += mask_write(0, make_cases.partition_mask(rng, passes))
    for index, context in enumerate(contexts):
        words += pass_start(context)
        words += pixel_packets(pass_jobs(context, make_cases.page_bands(page, context, index)), 2)

    chip = Chip()
    chip.receive(words)
    chip.finish()
    return page, chip


@pytest.mark.parametrize(
    "log2_passes, failed, drops",
    [
        (1, [], False),
        (2, FAILED_SETS["pair"] + FAILED_SETS["class"] + FAILED_SETS["row"], True),
        (3, FAILED_SETS["pair"], False),
    ],
)
def test_page_union_is_halftone_less_drops(log2_passes, failed, drops):
    page, chip = print_page(log2_passes, failed, seed=log2_passes)
    passes = 1 << log2_passes
    advance = BAND_ROWS >> log2_passes
    image = range((passes - 1) * advance, (passes + 2) * advance)
    assert chip.dropped == sum(len(result.dropped) for result in chip.passes)

    for ink, rows in page.items():
        expected = reference_halftone(rows)
        printed = {}
        dropped = set()
        for index, result in enumerate(chip.passes):
            for n, row_codes in enumerate(result.codes[ink]):
                for c, code in enumerate(row_codes):
                    if code:
                        assert (index * advance + n, c) not in printed
                        printed[index * advance + n, c] = code
            for dropped_ink, n, c in result.dropped:
                if dropped_ink == ink:
                    assert (index * advance + n, c) not in dropped
                    dropped.add((index * advance + n, c))

        for r in image:
            for c, level in enumerate(expected[r]):
                if (r, c) in dropped:
                    assert level > 0 and (r, c) not in printed
                else:
                    assert printed.get((r, c), 0) == level, (ink, r, c)
    assert bool(chip.dropped) == drops


# KERNEL
def test_kernel_weights_sum_to_16_inside_tile():
    for column in range(3 * TILE_COLUMNS):
        k = column % TILE_COLUMNS
        expected = {0: 19, TILE_COLUMNS - 1: 13}.get(k, 16)
        assert sum(kernel_weights(column)) == expected


def test_kernel_hand_worked():
    width = TILE_COLUMNS

    # Left and up terms, floor rounding of a negative sum
    pixels = [[50, 50] + [0] * (width - 2), [0] * width]
    levels, errors = halftone_band(pixels, [0] * width)
    assert levels[0][:5] == [1, 0, 0, 0, 0]
    assert errors[0][:5] == [-35, 35, 15, 7, 3]
    assert (levels[1][0], errors[1][0]) == (0, -11)
    assert (levels[1][1], errors[1][1]) == (0, 7)

    # Seam: up-right weight 0 at k = 15, up weight 8 at k = 0
    row_above = [0] * (2 * width)
    row_above[16] = 100
    levels, errors = halftone_band([[0] * (2 * width)], row_above)
    assert errors[0][15] == 0
    assert (levels[0][16], errors[0][16]) == (1, -35)
    assert errors[0][17] == -9

    # Clamps at both ends
    levels, errors = halftone_band([[255] * (2 * width)], [127] * (2 * width))
    assert errors[0][:6] == [87, 110, 120, 124, 126, 127]
    assert (levels[0][15], errors[0][15]) == (3, 103)
    assert (levels[0][16], errors[0][16]) == (3, 127)
    levels, errors = halftone_band([[0] * (2 * width)], [-128] * (2 * width))
    assert errors[0][:8] == [-88, -110, -120, -124, -126, -127, -128, -128]
    assert errors[0][15] == -104
    assert (levels[0][16], errors[0][16]) == (0, -128)


# REASSIGNMENT
def test_reassignment_hand_worked():
    pair = failure_entries(FAILED_SETS["pair"])

    # Pass 8 sees row 36 under nozzle 36; nozzles 164 and 228 are good
    assert plane_targets(8, 4, 1, 36, pair) == [(0, -2), (-3, -3), (-2, -2), (-1, -2)]
    assert plane_targets(6, 4, 1, 164, pair) == [(2, 0), (-1, -1), (0, 0), (1, 0)]

    # With nozzle 100 alone failed the later pass wins the tie
    single = failure_entries([(1, 100)])
    assert plane_targets(8, 4, 1, 36, single) == [(0, 0), (-3, -3), (-2, -2), (-1, 0)]

    # Other inks are untouched
    assert plane_targets(8, 4, 0, 36, pair) == [(0, 0), (-3, -3), (-2, -2), (-1, -1)]


@pytest.mark.parametrize("name", sorted(FAILED_SETS))
def test_reassignment_prints_or_drops_each_dot_once(name):
    failed = set(FAILED_SETS[name])
    table = failure_entries(failed)
    passes = 4
    advance = BAND_ROWS // passes
    dropped_rows = 0

    for ink in range(3):
        for offset in range(advance):
            for plane in range(passes):
                printing = 0
                counting = 0
                for j in range(passes):
                    number = 11 + passes - 1 - j
                    home, target = plane_targets(number, passes, ink, offset + j * advance, table)[plane]
                    printing += target == 0
                    counting += target is None and home == 0
                if all((ink, offset + j * advance) in failed for j in range(passes)):
                    assert (printing, counting) == (0, 1)
                    dropped_rows += 1
                else:
                    assert (printing, counting) == (1, 0)
    assert dropped_rows == {"pair": 0, "class": 2 * passes, "row": passes}[name]


# LINK RULES
def test_link_rules():
    rng = random.Random(9)
    page = make_cases.make_page(rng, (0,), 1, 0, BAND_ROWS, padded=False)
    context = PassContext(0, 0, 1, (0,), 0, True)
    later = PassContext(1, 256, 1, (0,), 0, False)
    jobs = pixel_packets(pass_jobs(context, page), 1)
    first_table = make_cases.nozzle_table(rng)
    second_table = make_cases.nozzle_table(rng)
    chip = Chip()

    # No-ops and a pass with rejected requests inside it
    chip.receive(nozzle_table_write(0, first_table) + mask_write(0, make_cases.single_plane_mask(rng, 0.0)))
    chip.receive([header(0, 0), header(PIXELS, 0), header(9, 0)] + pass_start(context))
    chip.receive(nozzle_table_write(0, second_table) + pass_start(later) + jobs)
    assert chip.rejected and not chip.packet_error
    assert chip.passes[0].setup == "".join("%012x" % entry for entry in first_table[32:])

    # Pixels outside a pass and a malformed table write
    chip.receive(jobs)
    assert chip.packet_error and len(chip.passes) == 1
    chip.receive(register_write([(STATUS_CLEAR, 0)]))
    assert not chip.packet_error and not chip.rejected
    chip.receive([header(MASK_WRITE, 2), 0, 0])
    assert chip.packet_error

    # A table write between passes reaches the next pass
    chip.receive(nozzle_table_write(0, second_table) + pass_start(later) + jobs)
    assert chip.passes[1].setup == "".join("%012x" % entry for entry in second_table[32:])
    chip.finish()


# STATE NEVER WRITTEN
def test_unwritten_state_is_refused():
    rng = random.Random(4)
    page = make_cases.make_page(rng, (1,), 1, 0, BAND_ROWS, padded=False)
    first = PassContext(0, 0, 1, (1,), 0, True)
    later = PassContext(1, 256, 1, (1,), 0, False)
    table = nozzle_table_write(0, make_cases.nozzle_table(rng))
    mask = mask_write(0, make_cases.single_plane_mask(rng, 0.0))
    tables = table + mask

    for words in (
        mask + pass_start(first) + pixel_packets(pass_jobs(first, page), 1),
        table + pass_start(first) + pixel_packets(pass_jobs(first, page), 1),
        tables + pass_start(later) + pixel_packets(pass_jobs(later, page), 1),
    ):
        with pytest.raises(ValueError):
            Chip().receive(words)

    chip = Chip()
    chip.receive(tables + pass_start(first) + pixel_packets(pass_jobs(first, page), 1))
    with pytest.raises(ValueError):
        chip.receive(pass_start(later))
        chip.finish()


def test_page_coverage_check():
    covered = make_cases.page_contexts(0, 0, 2, 1, [(0, 1), (1,), (0, 1)])
    make_cases.check_page_coverage(covered)
    for contexts in (
        covered[1:],
        make_cases.page_contexts(0, 0, 2, 1, [(0,), (0, 1)]),
        covered[:1] + [PassContext(1, 128, 3, (0, 1), 1, False)],
    ):
        with pytest.raises(AssertionError):
            make_cases.check_page_coverage(contexts)


# WORDS AND FRAMES BY HAND
def test_frame_of_hand_written_words():
    table = [0] * 256
    table[40] = 0xABCDEF012345
    table_words = [0x20000201, 0x00000000]
    for entry in table:
        table_words += [entry & 0xFFFFFFFF, entry >> 32]
    mask_words = [0x30000401, 0x00000000] + [0] * 1024
    mask_words[2 + 2 * 24] = 0x00000004
    pixels = [0] * 1024
    pixels[12] = 0x00800000
    pixels[13] = 0x0000FF00

    chip = Chip()
    chip.receive(table_words + mask_words + [0x40000002, 0x00400007, 0x80200001, 0x50000400] + pixels)
    chip.finish()
    frames = list(chip.frames())
    assert len(frames) == 17
    assert frames[0][:2] == ("S", 7)
    assert frames[0][3] == "0" * 96 + "abcdef012345" + "0" * 2580
    assert frames[3][:3] == ("C", 7, 2)
    assert frames[3][3] == "0" * 641 + "2" + "0" * 126
    assert all(frame[3] == "0" * 768 for index, frame in enumerate(frames[1:]) if index != 2)


# GENERATED CASES
def test_cases_are_current(tmp_path):
    make_cases.main(tmp_path)
    committed = make_cases.REPOSITORY / "tests" / "cases"
    for case, *_ in make_cases.CASES:
        for name in ("link.txt", "frames.txt", "expect.txt"):
            assert filecmp.cmp(tmp_path / case / name, committed / case / name, shallow=False), (case, name)
