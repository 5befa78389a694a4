#!/usr/bin/env python3
# ====================================================================
# check_drop.py
# Static drop per supply net against the grade's goals
# ====================================================================

import argparse
import json
import re
import sys

DROP_LINE = re.compile(r"^(-?[\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("limits", nargs="+", help="NET=PERCENT")
    args = parser.parse_args()

    limits = {}
    for item in args.limits:
        net, _, value = item.partition("=")
        limits[net] = float(value)

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"MISS no drop lines in {args.report}: {error!r}")
        return 1

    lines = {item.get("name", ""): item.get("text", "") for item in items}
    failed = False
    for net, limit in limits.items():
        text = lines.get(f"drop/{net}")
        if text is None:
            print(f"MISS no drop line for {net}")
            failed = True
            continue
        match = DROP_LINE.match(text)
        if not match:
            print(f"MISS unread drop line for {net}: {text}")
            failed = True
            continue
        percent, millivolts, pin, x, y = match.groups()
        verdict = "FIGURE" if float(percent) <= limit else "MISS"
        failed |= verdict == "MISS"
        print(f"{verdict} drop_{net}_pct {float(percent):.4f} (at most {limit}), {millivolts} mV at {pin} ({x}, {y})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
