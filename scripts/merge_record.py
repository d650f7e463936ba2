#!/usr/bin/env python3
# ==============================================================================
# merge_record.py  take one configuration's rows from another record file
# ==============================================================================
"""Usage: merge_record.py TARGET SOURCE NAME

Replaces the rows of configuration NAME in the record file TARGET
(runs/signoff.csv, columns name,figure,value) by the rows of NAME in SOURCE,
and keeps every other row of TARGET in its order. Fails when SOURCE has no
row of NAME or either file lacks the header.
"""
import csv
import sys


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        sys.exit(f"merge_record: {path} has no name,figure,value header")
    return rows[0], rows[1:]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    target, source, name = sys.argv[1:]
    header, kept = read(target)
    _, taken = read(source)
    taken = [row for row in taken if row and row[0] == name]
    if not taken:
        sys.exit(f"merge_record: {source} has no row of {name}")
    kept = [row for row in kept if row and row[0] != name]
    with open(target, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(kept + taken)
    print(f"merge_record: {len(taken)} rows of {name} from {source}")


if __name__ == "__main__":
    main()
