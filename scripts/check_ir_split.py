#!/usr/bin/env python3
# Static IR drop split between the levels

import argparse
import json
import re
import sys

NAME = "ir_split"


def say(text):
    print(f"{NAME}: {text}", flush=True)


class Problem(Exception):
    pass


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def read_level(path, top):
    """The level's whole drop and the drop of each rail, in percent of the supply."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        raise Problem(f"{path} is missing")
    except (OSError, ValueError) as error:
        raise Problem(f"{path} cannot be read: {error}")
    if report.get("top") != top:
        raise Problem(f"{path} is the report of {report.get('top')!r}, not of {top}")
    if "ir" in report.get("not_run", []):
        raise Problem(f"{path} is of a run that left out the ir check")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Problem(f"{path} has no ir check")

    # Take the level's figure from the check, else from the report's figures
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    whole = figure.get("value") if isinstance(figure, dict) else None
    if not number(whole):
        whole = report.get("figures", {}).get("ir_drop_pct")
    if not number(whole):
        raise Problem(f"{path} has no ir_drop_pct figure (ir check status {check.get('status')!r})")

    # Read each rail's item, such as 'drop/VPWR'
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        text = item.get("text", "")
        match = re.match(r"^\s*([-+0-9.eE]+) %", text)
        if not match:
            raise Problem(f"{path}: item {name} has no drop in percent: {text!r}")
        rails[name[len("drop/"):]] = float(match.group(1))
    return float(whole), rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pixel", required=True, help="report.json of the partition's whole run")
    parser.add_argument("--top", required=True, help="report.json of the top's whole run")
    parser.add_argument("--pixel-limit", type=float, default=1.0)
    parser.add_argument("--top-limit", type=float, default=2.0)
    parser.add_argument("--total-limit", type=float, default=3.0)
    args = parser.parse_args()

    # Read both levels
    levels, problems = {}, []
    for level, path, top in (("partition", args.pixel, "spc_pixel"), ("top", args.top, "spc_top")):
        say(f"reading {level} drop from {path}")
        try:
            levels[level] = read_level(path, top)
        except Problem as error:
            problems.append(str(error))
    if problems:
        for problem in problems:
            say(f"failed: {problem}")
        say(f"FAIL {len(problems)} levels without a drop figure")
        return 1

    # Pair the rails, or take a level's whole figure for every rail where it lists none
    rails = sorted(set(levels["partition"][1]) | set(levels["top"][1]))
    for level, (whole, found) in levels.items():
        if not found:
            say(f"{level} lists no drop by rail, so its whole figure {whole:.3f}% stands for every rail")
        elif rails and set(found) != set(rails):
            problems.append(f"{level} lists rails {sorted(found)}, the other level {rails}")
    if not rails:
        rails = ["every rail"]

    def drop(level, rail):
        whole, found = levels[level]
        return found.get(rail, whole) if found else whole

    # Hold each rail to the share of each level and to their sum
    say(f"{'rail':<12}{'partition %':>13}{'top %':>9}{'sum %':>9}")
    worst = 0.0
    for rail in rails:
        pixel, top = drop("partition", rail), drop("top", rail)
        total = pixel + top
        worst = max(worst, total)
        say(f"{rail:<12}{pixel:>13.3f}{top:>9.3f}{total:>9.3f}")
        if pixel > args.pixel_limit:
            problems.append(f"partition {rail} drop {pixel:.3f}% is over its {args.pixel_limit:g}%")
        if top > args.top_limit:
            problems.append(f"top {rail} drop {top:.3f}% is over its {args.top_limit:g}%")
        if total > args.total_limit:
            problems.append(f"{rail} drop of both levels {total:.3f}% is over {args.total_limit:g}%")
    for level, limit in (("partition", args.pixel_limit), ("top", args.top_limit)):
        if levels[level][0] > limit:
            problems.append(f"{level} whole drop {levels[level][0]:.3f}% is over its {limit:g}%")

    if problems:
        for problem in problems:
            say(f"failed: {problem}")
        say(f"FAIL worst rail {worst:.3f}% of both levels; {len(problems)} problem{'s' if len(problems) != 1 else ''}")
        return 1
    say(f"PASS worst rail {worst:.3f}% of both levels (at most {args.total_limit:g}%, "
        f"partition at most {args.pixel_limit:g}%, top at most {args.top_limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
