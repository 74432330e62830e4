from phdp_model import (
    BAND_ROWS,
    JOB_WORDS,
    MASK_SIZE,
    MASK_WRITE,
    NOZZLE_TABLE_WRITE,
    PASS_START,
    PIXELS,
    REGISTER_WRITE,
    TILE_COLUMNS,
)


def header(kind, length):
    return (kind << 28) | length


def register_write(writes):
    payload = [(address << 24) | (data & 0xFFFFFF) for address, data in writes]
    return [header(REGISTER_WRITE, len(payload)), *payload]


def nozzle_table_write(start, entries):
    payload = [start]
    for entry in entries:
        payload += [entry & 0xFFFFFFFF, entry >> 32]
    return [header(NOZZLE_TABLE_WRITE, len(payload)), *payload]


def mask_write(start, mask_words):
    payload = [start]
    for word in mask_words:
        payload += [word & 0xFFFFFFFF, word >> 32]
    return [header(MASK_WRITE, len(payload)), *payload]


def pass_start(context):
    ink_bits = sum(1 << ink for ink in context.inks)
    first_word = (context.base << 16) | context.number
    second_word = context.width | ink_bits << 16 | context.log2_passes << 24 | int(context.first) << 31
    return [header(PASS_START, 2), first_word, second_word]


def job_words(band, tile):
    words = []
    for row in range(BAND_ROWS):
        pixels = band[row]
        for quarter in range(4):
            column = TILE_COLUMNS * tile + 4 * quarter
            words.append(
                pixels[column] | pixels[column + 1] << 8 | pixels[column + 2] << 16 | pixels[column + 3] << 24
            )
    return words


def pass_jobs(context, bands):
    return [job_words(bands[ink], tile) for tile in range(context.width) for ink in context.inks]


def pixel_packets(jobs, jobs_per_packet):
    words = []
    for first in range(0, len(jobs), jobs_per_packet):
        group = jobs[first : first + jobs_per_packet]
        words.append(header(PIXELS, JOB_WORDS * len(group)))
        for job in group:
            words += job
    return words


# TABLE CONTENTS
def mask_from_planes(grid):
    words = []
    for row in range(MASK_SIZE):
        for group in range(MASK_SIZE // 8):
            word = 0
            for offset in range(8):
                planes = grid[row][8 * group + offset]
                for plane in range(8):
                    if planes >> plane & 1:
                        word |= 1 << (8 * plane + offset)
            words.append(word)
    return words


def failure_entries(failed_nozzles):
    entries = [0] * 32
    for ink, nozzle in failed_nozzles:
        entries[nozzle % 32] |= 1 << (8 * ink + nozzle // 32)
    return entries
