# Model run on the full-size case

The full-size case is a generated reference of 16,000,000 bases and 1,024 generated reads. The generator (`tests/cases/make_cases.py full`, seed 16011) places a piece of every kind first and then draws pieces at random. The resulting reference is 56.7% random background, 29.6% interspersed repeats (mutated copies of eight repeat families, either strand), 6.1% tandem repeats, 4.4% inverted copies of earlier stretches, 2.6% reverse-complement palindromes and 0.5% poly-A and poly-T runs. The reads are taken from both strands with substitutions, small indels and N bases. About 6% of them are random bases, and a few are built on the ends of the text so that their steps read the line holding the sentinel row.

The model built the index and searched every read. Its records agree with `bwa fastmap` on the start, end and count of all 15,140 SMEMs, and searching from the written image gives byte-identical records.

## Results

| Figure | Value |
|---|---|
| Reads | 1,024 (143,366 bases, 94 of length 256, 28 of length 1 to 4, 122 with N) |
| BWT length, sentinel row | 32,000,000, 1,143,552 |
| Checkpoint lines | 250,001 (16.0 MB image) |
| Calls | 3,866 |
| Steps | 414,902 |
| Steps reading one line, two lines | 195,334, 219,568 |
| Line requests | 634,470 (1.53 lines a step) |
| Steps per read (median, 99th percentile, maximum) | 228.5, 1,875, 6,956 |
| SMEMs | 15,140 (14.8 a read, at most 150, 3 reads with none) |
| Reads that read the sentinel line (line 8,934) | 6 |
| Disagreements with bwa fastmap | 0 |
| `index` wall time, peak memory | 6.24 s to 7.97 s, 239 MB |
| `search` wall time, peak memory | 6.22 s to 8.91 s, 239 MB |

The times are from three runs of the whole script on a machine that other jobs were using, and every command used one core of a 2.0 GHz Xeon (97% to 99% CPU). The search time is almost all index construction. In the faster run the model's own log shows the suffix sort finished at 5.22 s and the lines were packed at 5.81 s, so the 1,024 reads took about 0.4 s. All three runs gave the same statistics.

The reads that read the sentinel line were counted by searching again with that one line marked bad on both channels (`--bad-lines`). Exactly the reads whose steps request it are then flagged, and 6 were.

## Commands

You repeat the run from the repository root with `tests/run_full_case.sh`, which writes everything under `build/tests/full/`. It runs these commands (with `B=build/tests`):

```
make -C model BUILD=$B/model
python3 tests/cases/make_cases.py full $B/full
/usr/bin/time -v $B/model/smem_model index --ref $B/full/full_ref.fa --load-number 1 \
    --image $B/full/full.img --regs $B/full/full.regs
/usr/bin/time -v $B/model/smem_model search --ref $B/full/full_ref.fa --reads $B/full/full_reads.fq \
    --records $B/full/full.rec --text $B/full/full.txt --stats $B/full/full.stats \
    --read-stats $B/full/full_reads.tsv
$B/model/smem_model search --image $B/full/full.img --regs $B/full/full.regs \
    --reads $B/full/full_reads.fq --records $B/full/full_image.rec
cmp $B/full/full.rec $B/full/full_image.rec
$B/model/smem_model search --ref $B/full/full_ref.fa --reads $B/full/full_reads.fq \
    --records $B/full/sentinel.rec --bad-lines $B/full/sentinel_line.txt --stats $B/full/sentinel.stats
bwa index -p $B/full/bwa/index $B/full/full_ref.fa
bwa fastmap -l 1 -i 1 -w 0 $B/full/bwa/index $B/full/full_reads.fq
```

The last two are run by `tests/check_bwa.py`, which then compares the SMEMs read by read. The script also summarizes the read file, the per-read statistics and the text records with awk. The model's statistics file from the search read:

```
reads 1024
failed_reads 0
calls 3866
steps 414902
one_line_steps 195334
two_line_steps 219568
line_requests 634470
smems 15140
```

## What was not checked

On this case only start, end and count are checked, against bwa. The k and l of each match are not checked independently, because the brute-force search in `tests/brute_smem.py` sorts suffixes in Python and is too slow for 32 million rows. That search checks every field, k and l included, on the CI case, on a 100,000-base case of 400 reads and on 120 small references in `tests/run_model_tests.sh`. The index image of this case was not compared with an independent image for the same reason, although the image of the 20,000-base CI case is compared field by field.
