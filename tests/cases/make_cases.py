#!/usr/bin/env python3
# Seeding test case generator

import argparse
import hashlib
import os
import random
import sys

CASES = {
    "ci": {"seed": 20011, "reference": 20_000, "reads": 48},
    "cross": {"seed": 30011, "reference": 100_000, "reads": 400},
    "full": {"seed": 16011, "reference": 16_000_000, "reads": 1024},
    # the ci reference, with the homopolymer read that takes the most steps moved to the front
    "head": {"seed": 20011, "reference": 20_000, "reads": 400, "slow_first": "A" * 256},
}

COMPLEMENT = str.maketrans("ACGTN", "TGCAN")
QUADS = ["".join("ACGT"[(byte >> shift) & 3] for shift in (6, 4, 2, 0)) for byte in range(256)]


def reverse_complement(sequence):
    return sequence.translate(COMPLEMENT)[::-1]


class Source:
    # Only random() is drawn from the Mersenne Twister, because it is the one
    # method whose sequence Python keeps across versions.  Bulk bases come
    # from SHAKE-256 for the same reason.
    def __init__(self, seed):
        self.seed = seed
        self.generator = random.Random(seed)
        self.blocks = 0

    def below(self, count):
        return int(self.generator.random() * count)

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, probability):
        return self.generator.random() < probability

    def pick(self, weighted):
        total = sum(weight for weight, _ in weighted)
        point = self.generator.random() * total
        for weight, item in weighted:
            point -= weight
            if point < 0:
                return item
        return weighted[-1][1]

    def bases(self, count):
        self.blocks += 1
        label = f"{self.seed}/{self.blocks}".encode()
        data = hashlib.shake_256(label).digest((count + 3) // 4)
        return "".join(QUADS[byte] for byte in data)[:count]


def mutate(source, sequence, substitution, indel):
    out = []
    position = 0
    while position < len(sequence):
        if indel and source.chance(indel):
            size = source.between(1, 3)
            if source.chance(0.5):
                out.append(source.bases(size))
            else:
                position += size
                continue
        base = sequence[position]
        if substitution and source.chance(substitution):
            base = "ACGT"[("ACGT".index(base) + source.between(1, 3)) % 4]
        out.append(base)
        position += 1
    return "".join(out)


# Reference

def tandem_repeat(source):
    unit = source.bases(source.pick([(4, 1), (4, 2), (3, 3), (4, source.between(4, 12)),
                                      (2, source.between(13, 60))]))
    span = source.between(20, 1500)
    run = (unit * (span // len(unit) + 1))[:span]
    return mutate(source, run, source.pick([(2, 0.0), (1, 0.01), (1, 0.03)]), 0.002)


def palindrome(source):
    arm = source.bases(source.pick([(3, source.between(4, 16)), (3, source.between(17, 120)),
                                    (2, source.between(121, 500))]))
    spacer = source.bases(source.pick([(1, 0), (1, source.between(1, 20))]))
    return arm + spacer + reverse_complement(arm)


def make_reference(source, length):
    families = [source.bases(source.pick([(2, source.between(250, 350)),
                                          (1, source.between(1000, 6000))]))
                for _ in range(8)]
    pieces = []
    composition = {}
    total = 0

    # Place one piece of every kind first, so that short references have them all.
    opening = ["background", "tandem", "poly", "palindrome", "interspersed", "palindrome", "inverted",
               "palindrome"]
    while total < length:
        kind = opening.pop(0) if opening else source.pick(
            [(42, "background"), (22, "interspersed"), (10, "tandem"), (8, "poly"), (13, "palindrome"),
             (5, "inverted")])
        if kind == "background":
            piece = source.bases(source.between(100, 3000))
        elif kind == "interspersed":
            family = families[source.below(len(families))]
            start = source.below(len(family) // 2) if source.chance(0.4) else 0
            divergence = source.pick([(1, 0.0), (2, 0.02), (2, 0.06), (1, 0.15)])
            piece = mutate(source, family[start:], divergence, divergence / 10)
            if source.chance(0.5):
                piece = reverse_complement(piece)
        elif kind == "tandem":
            piece = tandem_repeat(source)
        elif kind == "poly":
            piece = source.pick([(3, "A"), (1, "T")]) * source.between(8, 150)
        elif kind == "palindrome":
            piece = palindrome(source)
        else:
            # Copy an earlier stretch in reverse complement, far from its source.
            earlier = "".join(pieces[-40:])
            if len(earlier) < 200:
                continue
            size = source.between(50, min(2000, len(earlier)))
            start = source.below(len(earlier) - size + 1)
            piece = mutate(source, reverse_complement(earlier[start:start + size]), 0.01, 0.001)
        pieces.append(piece)
        composition[kind] = composition.get(kind, 0) + len(piece)
        total += len(piece)

    shares = ", ".join(f"{kind} {100 * size / total:.1f}%" for kind, size in sorted(composition.items()))
    print(f"reference of {length} bases: {shares}", flush=True)
    return "".join(pieces)[:length]


# Reads

def read_length(source):
    return source.pick([(10, 256), (3, source.between(1, 4)), (15, source.between(5, 49)),
                        (72, source.between(50, 255))])


def add_ambiguous(source, read):
    if not read:
        return read
    bases = list(read)
    if source.chance(0.8):
        for _ in range(source.between(1, 3)):
            bases[source.below(len(bases))] = "N"
    else:
        size = source.between(5, 30)
        start = source.below(len(bases))
        bases[start:start + size] = ["N"] * len(bases[start:start + size])
    return "".join(bases)


def sample_read(source, reference, length):
    start = source.below(max(1, len(reference) - length - 8))
    template = reference[start:start + length + 8]
    substitution = source.pick([(3, 0.0), (3, 0.005), (2, 0.02), (1, 0.05)])
    indel = source.pick([(5, 0.0), (2, 0.003), (1, 0.01)])
    read = mutate(source, template, substitution, indel)[:length]
    if source.chance(0.5):
        read = reverse_complement(read)
    return read


def edge_reads(source, reference):
    head = reference[:256]
    tail = reference[-256:]
    changed = head[:40] + ("C" if head[40:41] != "C" else "G") + head[41:120] if len(head) > 40 else head
    junction = tail[-60:] + reverse_complement(tail[-60:])

    # A pattern that ends the text has its reverse complement at the sentinel
    # row, so extending it forward ranks the rows on either side of the
    # sentinel.
    wrapped = [reverse_complement(head[:size]) + source.bases(40) for size in (12, 20, 40, 100)]
    wrapped.append(reverse_complement(head[:60]) + head[:60])
    return [head, reverse_complement(head), reverse_complement(tail), changed, junction,
            reference[:1], "A" * 256, "N" * 100] + wrapped


def make_reads(source, reference, count):
    reads = edge_reads(source, reference)
    reads.append(sample_read(source, reference, 1))
    reads.append(sample_read(source, reference, 256))
    while len(reads) < count:
        length = read_length(source)
        kind = source.pick([(80, "sample"), (6, "random"), (14, "ambiguous")])
        if kind == "random":
            read = source.bases(length)
        else:
            read = sample_read(source, reference, length)
            if kind == "ambiguous":
                read = add_ambiguous(source, read)
        reads.append(read)
    return reads[:count]


# Tiny cases

def tiny_cases():
    lines_reference = Source(50011).bases(300)
    polya_reference = "A" * 200
    return {
        "tiny_a": ("A", ["AAT", "A", "T", "AT", "TA", "TTAA", "C", "CCGA", "GAT", "ANAT", "N", ""]),
        "tiny_polya": (polya_reference, ["A" * 256, "A" * 200 + "T" * 56, "T" * 201, "AAATTT",
                                         "C" + "A" * 199, "A" * 100 + "N" + "A" * 100, "TA", "G"]),
        "tiny_lines": (lines_reference, [lines_reference[:m] for m in (1, 5, 20, 64, 150, 256)]
                       + [reverse_complement(lines_reference[:m]) for m in (20, 150, 256)]
                       + [reverse_complement(lines_reference[-m:]) for m in (20, 150)]
                       + [lines_reference[:30] + "T" + lines_reference[31:90],
                          lines_reference[-80:] + reverse_complement(lines_reference[-80:]),
                          lines_reference[150:] + lines_reference[:100]]),
    }


# Output

def write_fasta(path, records, width=70):
    with open(path, "w") as handle:
        for name, sequence in records:
            handle.write(f">{name}\n")
            for offset in range(0, len(sequence), width):
                handle.write(sequence[offset:offset + width] + "\n")
            if not sequence:
                handle.write("\n")


def write_fastq(path, records):
    with open(path, "w") as handle:
        for name, sequence in records:
            handle.write(f"@{name}\n{sequence}\n+\n{'I' * len(sequence)}\n")


def write_case(directory, name, reference, reads):
    named = [(f"{name}_{number:04d}", read) for number, read in enumerate(reads)]
    write_fasta(os.path.join(directory, f"{name}_ref.fa"), [(f"{name}_ref", reference)])
    write_fastq(os.path.join(directory, f"{name}_reads.fq"), named)
    write_fasta(os.path.join(directory, f"{name}_reads.fa"), named, width=1000)
    print(f"wrote {name}: {len(reference)} bases, {len(reads)} reads", flush=True)


def generate(name, directory):
    if name == "tiny":
        for case, (reference, reads) in tiny_cases().items():
            write_case(directory, case, reference, reads)
        return
    settings = CASES[name]
    source = Source(settings["seed"])
    reference = make_reference(source, settings["reference"])
    reads = make_reads(source, reference, settings["reads"])
    slow = settings.get("slow_first")
    if slow:
        reads = [slow] + [read for read in reads if read != slow][:settings["reads"] - 1]
    write_case(directory, name, reference, reads)


def main():
    parser = argparse.ArgumentParser(description="Write generated references and reads.")
    parser.add_argument("case", choices=sorted(CASES) + ["tiny"])
    parser.add_argument("directory")
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    generate(arguments.case, arguments.directory)


if __name__ == "__main__":
    sys.exit(main())
