import collections
import csv
import sys

BINS = ((-1e9, -10.0, "under -10"), (-10.0, 0.0, "-10 to 0"), (0.0, 10.0, "0 to 10"),
        (10.0, 20.0, "10 to 20"), (20.0, 1e9, "20 and over"))


def main():
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    total = collections.Counter()
    bins = collections.defaultdict(collections.Counter)
    for row in rows:
        group = (row["kind"], row["relation"])
        count = int(row["buffers"])
        total[group] += count
        if row["slack_ps"] == "untimed":
            bins[group]["untimed"] += count
            continue
        slack = float(row["slack_ps"])
        for low, high, label in BINS:
            if low <= slack < high:
                bins[group][label] += count
    labels = [label for _, _, label in BINS] + ["untimed"]
    print("endpoint\trelation\tbuffers\t" + "\t".join(labels))
    for group, count in total.most_common():
        print("\t".join([*group, str(count)] + [str(bins[group][label]) for label in labels]))
    print(f"all\t\t{sum(total.values())}\t" + "\t".join(str(sum(bins[g][label] for g in bins)) for label in labels))


main()
