#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

BUDGET_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (.+)$")
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V\s*$", re.MULTILINE)


class InputError(Exception):
    pass


def read_level(folder):
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as report:
            checks = json.load(report)["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot read {report_path}: {error}")
    ir = checks.get("ir") if isinstance(checks, dict) else None
    if not isinstance(ir, dict):
        raise InputError(f"{report_path} has no ir check")

    items = {item.get("name"): item for item in ir.get("items", []) if isinstance(item, dict)}
    for rail in RAILS:
        if f"drop/{rail}" not in items:
            others = "; ".join(f"{name}: {item.get('status')}: {item.get('text', '')}" for name, item in items.items())
            raise InputError(f"{report_path} has no {rail} drop (ir check {ir.get('status')}{'; ' + others if others else ''})")

    # the ground rail reads 0 V in its own log, so every rail is taken against the VDD supply
    log_path = os.path.join(folder, "ir", "VDD.log")
    try:
        with open(log_path) as log:
            supplies = SUPPLY_LINE.findall(log.read())
    except OSError as error:
        raise InputError(f"cannot read {log_path}: {error}")
    if len(supplies) != 1 or float(supplies[0]) <= 0:
        raise InputError(f"{log_path} has no single positive supply voltage")
    volts = float(supplies[0])

    drops = {}
    for rail in RAILS:
        item = items[f"drop/{rail}"]
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise InputError(f"{report_path}: cannot parse drop/{rail}: {item.get('text')!r}")
        percent, millivolts, place = float(match[1]), float(match[2]), match[3]
        # a supply that disagrees with the reported percentage means the log and the report are from different runs
        if abs(100 * millivolts / (1000 * volts) - percent) > 0.01:
            raise InputError(f"{report_path}: drop/{rail} of {millivolts} mV is not {percent} % of {volts} V")
        drops[rail] = (millivolts, place)
    return volts, drops


def main():
    parser = argparse.ArgumentParser(description="sum of the static IR drop of the partition and the top against the 3% budget")
    parser.add_argument("--partition", default=os.environ.get("IR_PARTITION", "build/signoff/tcx_ch"))
    parser.add_argument("--top", default=os.environ.get("IR_TOP", "build/signoff/tcx"))
    arguments = parser.parse_args()

    levels = {"tcx_ch": arguments.partition, "tcx": arguments.top}
    try:
        figures = {name: read_level(folder) for name, folder in levels.items()}
    except InputError as error:
        print(f"IR SUM FAIL: {error}")
        return 1

    volts = figures["tcx_ch"][0]
    if figures["tcx"][0] != volts:
        print(f"IR SUM FAIL: supply of {figures['tcx'][0]} V at the top and {volts} V in the partition")
        return 1

    print(f"{'rail':<6}{'tcx_ch mV':>11}{'tcx mV':>9}{'sum mV':>9}{'supply V':>10}{'sum %':>8}{'budget %':>10}  result")
    over = []
    for rail in RAILS:
        partition = figures["tcx_ch"][1][rail][0]
        top = figures["tcx"][1][rail][0]
        total = partition + top
        percent = 100 * total / (1000 * volts)
        result = "pass" if percent <= BUDGET_PCT else "FAIL"
        if result == "FAIL":
            over.append(f"{rail} {percent:.2f}%")
        print(f"{rail:<6}{partition:>11.2f}{top:>9.2f}{total:>9.2f}{volts:>10.3f}{percent:>8.2f}{BUDGET_PCT:>10.1f}  {result}")
    for name, (_, drops) in figures.items():
        for rail in RAILS:
            print(f"worst {rail} drop of {name} at {drops[rail][1]}")

    if over:
        print(f"IR SUM FAIL: {', '.join(over)} above {BUDGET_PCT:g}%")
        return 1
    print("IR SUM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
