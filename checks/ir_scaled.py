#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

SCALE = 1.25
LIMIT_PCT = 3.0


def rail_drops(path):
    # the share of the supply that signoff measured on each rail, and the level it ran on
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"{path}: {error}")
    level = report.get("top")
    ir = report.get("checks", {}).get("ir")
    if not level or ir is None:
        raise ValueError(f"{path}: the run has no ir check")
    if "ir_drop_pct" not in report.get("figures", {}):
        raise ValueError(f"{path}: the run gives no ir_drop_pct ({ir.get('status')}: {'; '.join(ir.get('notes', []))})")
    drops = {}
    for item in ir.get("items", []):
        rail = re.fullmatch(r"drop/(\S+)", item["name"])
        value = re.match(r"(-?[\d.]+(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if not rail:
            continue
        if item["status"] == "error" or not value:
            raise ValueError(f"{path}: {item['name']} was not measured: {item.get('text')}")
        drops[rail[1]] = float(value[1])
    if not drops:
        raise ValueError(f"{path}: the ir check holds no rail")
    return report.get("name", ""), level, drops


def main():
    parser = argparse.ArgumentParser(description="static IR drop at 1.25 times the workload's power")
    parser.add_argument("reports", nargs="+", metavar="VARIANT=REPORT",
                        help="a workload variant and the report.json of one level's signoff run on it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines, failed = [], False

    def figure(name, value, limit):
        nonlocal failed
        passed = value is not None and value <= limit
        failed |= not passed
        shown = "-" if value is None else f"{value:.3f}"
        lines.append(f"{name} {shown} {limit:g} {'PASS' if passed else 'FAIL'}")

    # Drop is linear in current, so each level's figure is scaled by 1.25.
    # The levels' drops add on each rail.
    variants = defaultdict(dict)
    for argument in args.reports:
        variant, _, path = argument.partition("=")
        if not variant or not path:
            parser.error(f"{argument} is not VARIANT=REPORT")
        try:
            name, level, drops = rail_drops(path)
            if not name.endswith(f"-{variant}"):
                raise ValueError(f"{path}: the run {name} is not of the variant {variant}")
            if level in variants[variant]:
                raise ValueError(f"{path}: a second {level} run for {variant}")
        except ValueError as error:
            print(error, file=sys.stderr)
            figure(f"{variant}.unread.ir_drop_scaled_pct", None, LIMIT_PCT)
            continue
        variants[variant][level] = drops
        for rail, share in sorted(drops.items()):
            figure(f"{level}.{variant}.{rail}.ir_drop_scaled_pct", SCALE * share, LIMIT_PCT)

    for variant, levels in sorted(variants.items()):
        if len(levels) < 2:
            continue
        rails = set.intersection(*(set(drops) for drops in levels.values()))
        if rails != set.union(*(set(drops) for drops in levels.values())):
            print(f"{variant}: the levels report different rails", file=sys.stderr)
            figure(f"{variant}.rails.ir_drop_scaled_pct", None, LIMIT_PCT)
        joined = "+".join(sorted(levels))
        for rail in sorted(rails):
            total = sum(drops[rail] for drops in levels.values())
            figure(f"{joined}.{variant}.{rail}.ir_drop_scaled_pct", SCALE * total, LIMIT_PCT)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.exit(1 if failed else 0)


main()
