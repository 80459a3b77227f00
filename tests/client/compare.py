#!/usr/bin/env python3
# Client files against the model's

import argparse
import csv
import sys


def rows(path):
    with open(path) as file:
        return list(csv.DictReader(line for line in file if not line.startswith("#")))


def notes(path):
    found = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#"):
                words = line[1:].split()
                for key, value in zip(words[0::2], words[1::2]):
                    found.setdefault(key, value)
    return found


def spectrum(args):
    client = rows(args.client)
    model = rows(args.model)
    if len(client) != 4096 or len(model) != 4096:
        print("compare: %d client bins and %d model bins, 4096 each expected" % (len(client), len(model)))
        return 1
    differ = [k for k in range(4096) if int(client[k][args.trace], 16) != int(model[k][args.trace], 16)]
    for k in differ[:5]:
        print("compare: bin %d: client %s, model %s" % (k, client[k][args.trace], model[k][args.trace]))
    print("compare: %s trace, %d of 4096 bins differ from the model" % (args.trace, len(differ)))
    held = notes(args.client)
    expected = notes(args.model)
    header = [("tuning", "tuning"), ("frames", "frames"), ("HELD_SATURATED", "saturated"), ("epoch", "epoch"),
              ("overloaded", "overloaded"), ("first_index", "first_index")]
    wrong = [(a, held.get(a), expected.get(b)) for a, b in header if held.get(a) != expected.get(b)]
    for name, have, want in wrong:
        print("compare: header %s: client %s, model %s" % (name, have, want))
    return 1 if differ or wrong else 0


def spurs(args):
    client = rows(args.client)
    model = rows(args.model)
    offsets = [int(row["offset"], 16) for row in rows(args.candidates)]
    print("compare: %d client records, %d model records" % (len(client), len(model)))
    bad = len(client) != len(model) or not model
    for k, (have, want) in enumerate(zip(client, model)):
        words = [int(have["word%d" % w], 16) for w in range(8)]
        expected = [int(want["word%d" % w], 16) for w in range(7)]
        candidate = offsets.index(expected[1]) if expected[1] in offsets else -1
        expected.append(candidate)
        if words != expected:
            bad = True
            print("compare: record %d: client %s" % (k, " ".join("%08x" % w for w in words)))
            print("compare: record %d: model  %s" % (k, " ".join("%08x" % (w & 0xFFFFFFFF) for w in expected)))
    return 1 if bad else 0


def main():
    top = argparse.ArgumentParser(description="Compare the client's files with the model's.")
    kinds = top.add_subparsers(dest="kind", required=True)
    p = kinds.add_parser("spectrum")
    p.add_argument("client")
    p.add_argument("model")
    p.add_argument("--trace", choices=["average", "max_hold"], default="average")
    p = kinds.add_parser("spurs")
    p.add_argument("client")
    p.add_argument("model")
    p.add_argument("candidates")
    args = top.parse_args()
    try:
        return spectrum(args) if args.kind == "spectrum" else spurs(args)
    except (OSError, KeyError, ValueError) as error:
        print("compare: cannot read the files (%s)" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
