#!/usr/bin/env python3
"""Hold lost in routing, by kind of endpoint"""

import collections
import sys


def read_table(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 9 and fields[7] == "<-" and fields[0] in ("scan", "data", "macro", "other"):
                rows[fields[6]] = (fields[0], float(fields[5]), fields[8])
    if not rows:
        sys.exit(f"hold_loss: no endpoint rows in {path}")
    return rows


def main():
    report_dir = sys.argv[1]
    before = read_table(f"{report_dir}/hold_loss_grt.txt")
    after = read_table(f"{report_dir}/hold_loss_route.txt")

    # map each register to its clock driver
    drivers = {}
    with open(f"{report_dir}/hold_loss_clocks.txt") as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.replace("\\", "").split()
            if len(fields) != 2:
                sys.exit(f"hold_loss: unparsed line in hold_loss_clocks.txt: {line.strip()}")
            drivers[fields[0]] = fields[1]

    def split(instance):
        return drivers.get(instance, "").startswith("clock_split")

    # sort the endpoints timed on both databases into kinds
    kinds = collections.defaultdict(list)
    for endpoint, (kind, routed, start) in after.items():
        if endpoint not in before:
            continue
        capture = endpoint.rsplit("/", 1)[0]
        if "/" not in start:
            origin = "from a port"
        elif split(capture) and not split(start.rsplit("/", 1)[0]):
            origin = "into a split leaf"
        else:
            origin = "other"
        kinds[(kind, origin)].append((before[endpoint][1] - routed, routed, endpoint))

    # report the loss of each kind
    print("# hold lost at FF from global route to the routed database, endpoints under 20 ps on both")
    print(f"{'input':6} {'launch':18} {'count':>6} {'mean loss':>10} {'worst loss':>11} {'worst routed':>13}  worst endpoint")
    for (kind, origin), entries in sorted(kinds.items()):
        losses = [entry[0] for entry in entries]
        worst = max(entries)
        print(f"{kind:6} {origin:18} {len(entries):6d} {sum(losses) / len(losses):10.1f} {worst[0]:11.1f} "
              f"{min(entry[1] for entry in entries):13.1f}  {worst[2]}")


if __name__ == "__main__":
    main()
