#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 2.0
SHARES_PCT = {"attn_bank": 0.5, "bukhara_attn": 1.5}
ITEM_TEXT = re.compile(r"^(\S+) % \(at most \S+\), (\S+) mV at ")


class Failure(Exception):
    pass


def rails(path, level):
    """Worst static drop of each rail as (percent of the supply, millivolts)."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if report.get("name") != level:
        raise Failure(f"{path} is the report of {report.get('name')!r}, not of {level}")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise Failure(f"the sign-off run in {path} did not include the IR check")

    check = report["checks"]["ir"]
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = ITEM_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise Failure(f"{path}: no drop was measured on {rail}: {item.get('text')}")
        try:
            found[rail] = (float(match[1]), float(match[2]))
        except ValueError:
            raise Failure(f"{path}: cannot read the drop on {rail}: {item['text']}")
    if not found:
        raise Failure(f"{path} holds no drop of any rail")

    # The figure is the worst rail, so a mismatch means that the items and figures disagree.
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise Failure(f"{path} has no figure ir_drop_pct")
    worst = max(share for share, _ in found.values())
    if abs(figure - worst) > 1e-4 * max(abs(figure), 1e-3):
        raise Failure(f"{path}: ir_drop_pct is {figure}, but the worst rail reads {worst}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the bank and the top added per rail")
    parser.add_argument("--bank", default="build/signoff/attn_bank/report.json")
    parser.add_argument("--top", default="build/signoff/bukhara_attn/report.json")
    arguments = parser.parse_args()

    try:
        bank = rails(arguments.bank, "attn_bank")
        top = rails(arguments.top, "bukhara_attn")
        if bank.keys() != top.keys():
            raise Failure(f"the levels analysed different rails: bank {sorted(bank)}, top {sorted(top)}")

        # Shares of the supply add only when both levels were analysed at the same supply.
        supplies = [millivolts / share * 100 for level in (bank, top) for share, millivolts in level.values() if share > 0]
        if supplies and max(supplies) > 1.01 * min(supplies):
            raise Failure(f"the levels were analysed at different supplies ({min(supplies):.0f} to {max(supplies):.0f} mV)")
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1

    # TABLE
    print(f"{'rail':6} {'bank %':>8} {'top %':>8} {'total %':>8} {'total mV':>9} {'limit %':>8}")
    failed = []
    for rail in sorted(bank):
        total = bank[rail][0] + top[rail][0]
        millivolts = bank[rail][1] + top[rail][1]
        print(f"{rail:6} {bank[rail][0]:8.3f} {top[rail][0]:8.3f} {total:8.3f} {millivolts:9.2f} {LIMIT_PCT:8.1f}")
        if total > LIMIT_PCT:
            failed.append(f"{rail} drops {total:.3f}% in all, over {LIMIT_PCT}%")
    for level, found in (("attn_bank", bank), ("bukhara_attn", top)):
        worst = max(share for share, _ in found.values())
        state = "within" if worst <= SHARES_PCT[level] else "over"
        print(f"{level} worst {worst:.3f}%, {state} its share of {SHARES_PCT[level]}%")

    for message in failed:
        print(f"FAIL: {message}")
    if failed:
        return 1
    print("total IR drop passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
