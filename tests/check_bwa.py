#!/usr/bin/env python3
# Model against bwa fastmap

import argparse
import os
import shutil
import subprocess
import sys

from check_model import RUN_ERRORS, report, run_model
from smem_files import parse_text, read_sequences


def run_bwa(reference, reads, work):
    if shutil.which("bwa") is None:
        raise RuntimeError("bwa is not installed (Debian package bwa)")
    os.makedirs(work, exist_ok=True)
    prefix = os.path.join(work, "index")
    with open(os.path.join(work, "bwa_index.log"), "w") as log:
        subprocess.run(["bwa", "index", "-p", prefix, reference], check=True, stdout=log, stderr=log)

    # Report every SMEM of the first pass: minimum length 1, minimum interval
    # size 1 and no position lookup (-w 0).
    output = os.path.join(work, "fastmap.txt")
    with open(output, "w") as handle, open(os.path.join(work, "bwa_fastmap.log"), "w") as log:
        subprocess.run(["bwa", "fastmap", "-l", "1", "-i", "1", "-w", "0", prefix, reads],
                       check=True, stdout=handle, stderr=log)
    return parse_fastmap(output)


def parse_fastmap(path):
    reads = []
    open_read = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == [""]:
                continue
            if fields[0] == "SQ" and not open_read:
                reads.append((fields[1], int(fields[2]), []))
                open_read = True
            elif fields[0] == "EM" and open_read:
                reads[-1][2].append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif fields[0] == "//" and open_read:
                open_read = False
            else:
                raise ValueError(f"{path}:{number}: unparsed fastmap line: {line.rstrip()}")
    if open_read:
        raise ValueError(f"{path}: last read has no closing //")
    return reads


def compare(model_records, bwa_reads, names, plant=False):
    failures = []
    if plant and bwa_reads:
        # Move the end of the first reported match to prove the check can fail.
        for index, (name, length, matches) in enumerate(bwa_reads):
            if matches:
                start, end, count = matches[0]
                bwa_reads[index] = (name, length, [(start, end + 1, count)] + matches[1:])
                break
    if len(model_records) != len(bwa_reads):
        failures.append(f"model has {len(model_records)} records, bwa {len(bwa_reads)} reads")
    for record, (name, length, matches), expected_name in zip(model_records, bwa_reads, names):
        ours = [(start, end, size) for start, end, _, _, size in record.matches]
        if name != expected_name or length != record.length:
            failures.append(f"read {record.number}: bwa read {name} length {length}, "
                            f"model length {record.length}")
        elif ours != matches:
            failures.append(f"read {record.number} ({name}): model {ours} bwa {matches}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the model's SMEMs with bwa fastmap.")
    parser.add_argument("--ref", required=True)
    parser.add_argument("--reads", required=True, help="FASTQ reads given to both")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--model", help="model binary to run on the same reads")
    source.add_argument("--model-text", help="the model's --text output from an earlier run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plant", action="store_true", help="plant one wrong bwa field")
    arguments = parser.parse_args()
    try:
        names = [name for name, _ in read_sequences(arguments.reads)]
        model_text = arguments.model_text
        if arguments.model:
            os.makedirs(arguments.work, exist_ok=True)
            model_text = os.path.join(arguments.work, "model.txt")
            run_model(arguments.model, ["search", "--ref", arguments.ref, "--reads", arguments.reads,
                                        "--records", os.path.join(arguments.work, "model.rec"),
                                        "--text", model_text], os.path.join(arguments.work, "model.log"))
        records = parse_text(model_text)
        bwa_reads = run_bwa(arguments.ref, arguments.reads, arguments.work)
    except RUN_ERRORS as error:
        return report("bwa fastmap", error=error)
    failures = compare(records, bwa_reads, names, arguments.plant)
    matches = sum(len(entry[2]) for entry in bwa_reads)
    print(f"bwa fastmap: {len(bwa_reads)} reads, {matches} SMEMs", flush=True)
    return report("bwa fastmap", failures, "disagreements")


if __name__ == "__main__":
    sys.exit(main())
