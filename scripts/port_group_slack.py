#!/usr/bin/env python3
"""Worst setup and hold slack of each port group, read from the endpoint table (sta.tsv) that a
sign-off run writes for one mode and corner."""
import argparse
import fnmatch
import sys

GROUPS = [
    ("sample input", "start", ["mod_*"]),
    ("sample output", "end", ["dac_*"]),
    ("report input", "start", ["rpt_valid", "rpt_data*", "rpt_rst_n"]),
    ("report output", "end", ["rpt_ready"]),
    ("register input", "start", ["reg_req", "reg_write", "reg_rst_n", "reg_addr*", "reg_wdata*"]),
    ("register output", "end", ["reg_ack", "reg_rdata*"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    args = parser.parse_args()

    # slack rows: slack, max or min, check, flag, slack in ns, endpoint, startpoint
    rows = []
    with open(args.table) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) < 7:
                    sys.exit(f"unparsed slack row: {line.strip()}")
                rows.append(fields)
    if not rows:
        sys.exit(f"no slack rows in {args.table}")

    for name, side, patterns in GROUPS:
        cells = []
        for delay in ("max", "min"):
            worst = None
            for _, kind, check, _, slack, end, start, *_ in rows:
                if kind != delay:
                    continue
                if side == "end" and not check.startswith("output"):
                    continue
                pin = start if side == "start" else end
                if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                    if worst is None or float(slack) < worst[0]:
                        worst = (float(slack), start, end)
            if worst is None:
                sys.exit(f"no {delay} path of the {name} group")
            cells.append(f"{'setup' if delay == 'max' else 'hold'} {worst[0] * 1000:7.1f} ps  {worst[1]} to {worst[2]}")
        print(f"{name:16s} " + "   ".join(cells))


if __name__ == "__main__":
    main()
