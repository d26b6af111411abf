#!/usr/bin/env python3
# Brute-force SMEM search

import argparse
import bisect
import sys

from smem_files import Record, format_records, read_reference, read_sequences

BASES = "ACGT"
COMPLEMENT = str.maketrans("ACGT", "TGCA")
LINE_ROWS = 128


def reverse_complement(sequence):
    return sequence.translate(COMPLEMENT)[::-1]


def suffix_order(text):
    # Sort the suffixes by prefix doubling on rank pairs.
    size = len(text)
    rank = [ord(symbol) for symbol in text]
    order = sorted(range(size), key=rank.__getitem__)
    width = 1
    while True:
        def pair(index):
            return (rank[index], rank[index + width] if index + width < size else -1)
        order.sort(key=pair)
        fresh = [0] * size
        for position in range(1, size):
            previous, current = order[position - 1], order[position]
            fresh[current] = fresh[previous] + (pair(current) != pair(previous))
        rank = fresh
        if rank[order[-1]] == size - 1:
            return order
        width *= 2


class Text:
    """The reference, its reverse complement and the sentinel, as sorted suffixes."""

    def __init__(self, reference):
        if not reference or set(reference) - set(BASES):
            raise ValueError("reference must be a non-empty string of A, C, G and T")
        self.text = reference + reverse_complement(reference) + "$"
        self.order = suffix_order(self.text)
        self.verify()
        self.sentinel_row = self.order.index(0)
        self.cache = {}

    def verify(self):
        # Check neighbours with growing prefixes, since whole suffixes are too long to copy.
        text = self.text
        for first, second in zip(self.order, self.order[1:]):
            width = 64
            while text[first:first + width] == text[second:second + width]:
                width *= 2
            if not text[first:first + width] < text[second:second + width]:
                raise AssertionError(f"suffixes {first} and {second} are out of order")

    def rank(self, pattern):
        size = len(pattern)
        return bisect.bisect_left(self.order, pattern, key=lambda index: self.text[index:index + size])

    def count(self, pattern):
        size = len(pattern)
        return bisect.bisect_right(self.order, pattern,
                                   key=lambda index: self.text[index:index + size]) - self.rank(pattern)

    def interval(self, pattern):
        # (k, l, s): first row of the pattern, first row of its reverse
        # complement, occurrences.  Rows count the sentinel suffix as row 0.
        if pattern not in self.cache:
            self.cache[pattern] = (self.rank(pattern), self.rank(reverse_complement(pattern)),
                                   self.count(pattern))
        return self.cache[pattern]


class Counters:
    def __init__(self):
        self.calls = 0
        self.ambiguous_calls = 0
        self.forward_steps = 0
        self.backward_steps = 0
        self.lines = 0
        self.matches = 0
        self.sentinel_line_steps = 0
        self.read_lines = set()

    def step(self, text, first, size):
        # Account for one extension that ranks rows first-1 and first+size-1.
        low, high = (first - 1) // LINE_ROWS, (first + size - 1) // LINE_ROWS
        self.lines += 1 if low == high else 2
        if text.sentinel_row // LINE_ROWS in (low, high):
            self.sentinel_line_steps += 1
        self.read_lines.update((low, high))

    def steps(self):
        return self.forward_steps + self.backward_steps


def search_call(text, read, x, found, counters):
    size = len(read)
    current, end = text.interval(read[x]), x + 1
    pushed = []

    # Forward phase
    index = x + 1
    while index < size:
        if read[index] not in BASES:
            pushed.append((current, end))
            break
        counters.forward_steps += 1
        counters.step(text, current[1], current[2])
        extended = text.interval(read[x:index + 1])
        if extended[2] != current[2]:
            pushed.append((current, end))
            if extended[2] == 0:
                break
        current, end = extended, index + 1
        index += 1
    if index == size:
        pushed.append((current, end))
    result = pushed[-1][1]

    # Backward phase
    previous = pushed[::-1]
    call_matches = []
    for index in range(x - 1, -2, -1):
        base = read[index] if index >= 0 and read[index] in BASES else None
        kept = []
        for interval, stop in previous:
            extended = None
            if base is not None:
                counters.backward_steps += 1
                counters.step(text, interval[0], interval[2])
                extended = text.interval(read[index:stop])
            if extended is None or extended[2] == 0:
                if not kept and (not call_matches or index + 1 < call_matches[-1][0]):
                    call_matches.append((index + 1, stop) + interval)
            elif not kept or extended[2] != kept[-1][0][2]:
                kept.append((extended, stop))
        if not kept:
            break
        previous = kept
    found.extend(reversed(call_matches))
    return result


def search_read(text, read, counters):
    found = []
    x = 0
    while x < len(read):
        counters.calls += 1
        if read[x] not in BASES:
            counters.ambiguous_calls += 1
            x += 1
            continue
        x = search_call(text, read, x, found, counters)
    found.sort()
    counters.matches += len(found)
    return found


def search_all(reference, reads):
    text = Text(reference)
    counters = Counters()
    records = []
    lines = []
    for number, (_, read) in enumerate(reads):
        read = "".join(base if base in BASES else "N" for base in read)
        counters.read_lines = set()
        records.append(Record(number, len(read), 0, search_read(text, read, counters)))
        lines.append(counters.read_lines)
    return text, records, counters, lines


def main():
    parser = argparse.ArgumentParser(description="Find SMEMs by brute force over sorted suffixes.")
    parser.add_argument("--ref", required=True)
    parser.add_argument("--reads", required=True)
    parser.add_argument("--text", required=True)
    arguments = parser.parse_args()
    text, records, counters, _ = search_all(read_reference(arguments.ref), read_sequences(arguments.reads))
    with open(arguments.text, "w") as handle:
        handle.write(format_records(records))
    print(f"{len(records)} reads, {counters.steps()} steps, {counters.lines} lines, "
          f"{counters.matches} SMEMs, sentinel row {text.sentinel_row}", flush=True)


if __name__ == "__main__":
    sys.exit(main())
