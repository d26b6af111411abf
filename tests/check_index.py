#!/usr/bin/env python3
# Model index image against the line format

import argparse
import os
import sys

from brute_smem import Text
from check_model import RUN_ERRORS, compare_records, report, run_model, search_with_model
from smem_files import parse_named_values, parse_text, read_reference

LINE_BYTES = 64
POLYNOMIAL = 0x1EDC6F41
CODES = {"A": 0, "C": 1, "G": 2, "T": 3}
LINE_FIELDS = [("count A", 0, 32), ("count C", 32, 32), ("count G", 64, 32), ("count T", 96, 32),
               ("symbols", 128, 256), ("line number", 384, 32), ("check", 416, 32),
               ("load number", 448, 32), ("reserved", 480, 32)]


def line_check(load_number, value):
    crc = ~load_number & 0xFFFFFFFF
    for word in range(6):
        data = (value >> (64 * word)) & (2 ** 64 - 1)
        for bit in range(63, -1, -1):
            feedback = (crc >> 31) ^ ((data >> bit) & 1)
            crc = ((crc << 1) & 0xFFFFFFFF) ^ (POLYNOMIAL if feedback else 0)
    return crc


def expected_index(reference, load_number):
    text = Text(reference)
    symbols = ["$" if start == 0 else text.text[start - 1] for start in text.order]
    rows = len(symbols)
    line_count = (rows + 127) // 128
    counts = [0, 0, 0, 0]
    lines = []
    for line in range(line_count):
        value = sum(count << (32 * base) for base, count in enumerate(counts))
        for offset in range(128):
            row = 128 * line + offset
            if row < rows and symbols[row] != "$":
                code = CODES[symbols[row]]
                value |= code << (128 + 2 * offset)
                counts[code] += 1
        value |= line << 384
        value |= line_check(load_number, value) << 416
        value |= load_number << 448
        lines.append(value)
    totals = [text.text.count(base) for base in "ACGT"]
    registers = {"LOAD_NUMBER": load_number, "BWT_LENGTH": rows - 1, "SENTINEL": text.sentinel_row,
                 "COUNT0": 0, "COUNT1": totals[0], "COUNT2": totals[0] + totals[1],
                 "COUNT3": totals[0] + totals[1] + totals[2], "LINES": line_count}
    return lines, registers


def compare_image(expected, image, label):
    failures = []
    if len(image) != LINE_BYTES * len(expected):
        failures.append(f"{label}: image has {len(image)} bytes, expected {LINE_BYTES * len(expected)}")
    for line, want in enumerate(expected):
        chunk = image[LINE_BYTES * line:LINE_BYTES * (line + 1)]
        if len(chunk) < LINE_BYTES:
            break
        got = int.from_bytes(chunk, "little")
        for name, low, width in LINE_FIELDS:
            mask = (1 << width) - 1
            if (got >> low) & mask != (want >> low) & mask:
                failures.append(f"{label}: line {line} {name} {(got >> low) & mask:#x}, "
                                f"expected {(want >> low) & mask:#x}")
    return failures


def check_index(model, reference, work, name, load_number, plant=False):
    os.makedirs(work, exist_ok=True)
    prefix = os.path.join(work, name)
    run_model(model, ["index", "--ref", reference, "--load-number", str(load_number),
                      "--image", prefix + ".img", "--regs", prefix + ".regs"], prefix + ".log")
    lines, registers = expected_index(read_reference(reference), load_number)
    if plant:
        lines[-1] ^= 1 << 200
    with open(prefix + ".img", "rb") as handle:
        failures = compare_image(lines, handle.read(), f"{name} image")
    written = parse_named_values(prefix + ".regs")
    for key, value in registers.items():
        if key not in written:
            failures.append(f"{name} registers: no {key}")
        elif int(written[key], 0) != value:
            failures.append(f"{name} registers: {key} {written[key]}, expected {value}")
    print(f"  {name}: {len(lines)} lines, sentinel row {registers['SENTINEL']}, "
          f"load number {load_number}", flush=True)
    return failures


def check_search_from_image(model, reference, reads, work, name):
    # Search from the written image must give the records that searching from
    # the reference gives.
    prefix = os.path.join(work, name)
    from_reference = search_with_model(model, reference, reads, work, name + "_ref")
    from_image = os.path.join(work, name + "_image")
    run_model(model, ["search", "--image", prefix + ".img", "--regs", prefix + ".regs", "--reads", reads,
                      "--records", from_image + ".rec", "--text", from_image + ".txt"],
              from_image + ".log")
    return compare_records(parse_text(from_reference + ".txt"), parse_text(from_image + ".txt"),
                           f"{name} search from image")


def main():
    parser = argparse.ArgumentParser(description="Check the model's index image and registers.")
    parser.add_argument("--model", required=True)
    parser.add_argument("--ref", required=True)
    parser.add_argument("--reads")
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--load-number", type=int, default=0x5A17C0DE)
    parser.add_argument("--plant", action="store_true", help="flip one expected symbol bit")
    arguments = parser.parse_args()
    label = f"index {arguments.name}"
    try:
        failures = check_index(arguments.model, arguments.ref, arguments.work, arguments.name,
                               arguments.load_number, arguments.plant)
        if arguments.reads:
            failures += check_search_from_image(arguments.model, arguments.ref, arguments.reads,
                                                arguments.work, arguments.name)
    except RUN_ERRORS as error:
        return report(label, error=error)
    return report(label, failures)


if __name__ == "__main__":
    sys.exit(main())
