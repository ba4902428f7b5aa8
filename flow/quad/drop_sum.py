import argparse
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="static drop of the top and of the block, summed per rail")
parser.add_argument("top", nargs="?", default="build/signoff/seg_quad",
                    help="the top's sign-off folder or its report.json")
parser.add_argument("block", nargs="?", default="build/signoff/seg_channel_c0_recovered",
                    help="the block's sign-off folder or report.json, or a generated rst with its static drop table")
parser.add_argument("--limits", default="signoff/seg_quad.limits.toml", help="the top's limits, for ir_drop_pct")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def drops_from_report(path):
    if os.path.isdir(path):
        path = os.path.join(path, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        figures = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV", item.get("text", ""))
        if not figures:
            fail(f"{path}: cannot read the drop of {match.group(1)} from '{item.get('text')}'")
        drops[match.group(1)] = (float(figures.group(1)), float(figures.group(2)))
    if not drops:
        errors = "; ".join(item.get("text", "") for item in check.get("items", []))
        fail(f"{path}: the ir check ({check.get('status')}) gave no drop per rail: {errors}")

    # the solver's own log for each rail must agree with the report
    folder = os.path.join(os.path.dirname(path), "ir")
    for rail, (_, millivolts) in drops.items():
        log = os.path.join(folder, f"{rail}.log")
        try:
            with open(log) as file:
                text = file.read()
        except OSError as error:
            fail(f"cannot read {log}: {error}")
        found = re.search(r"Worstcase IR drop: ([\d.eE+-]+) V", text)
        if not found:
            fail(f"{log} gives no worst-case drop")
        solved = float(found.group(1)) * 1000
        if abs(solved - millivolts) > max(0.01, 0.01 * millivolts):
            fail(f"{log} gives {solved:.3g} mV on {rail}, the report {millivolts} mV")
    return {rail: percent for rail, (percent, _) in drops.items()}


def drops_from_table(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    table = re.search(r"list-table:: Static drop.*?\n\n(.*?)(?:\n\S|\Z)", text, re.S)
    if not table:
        fail(f"{path} has no static drop table")
    drops = {}
    for rail, percent in re.findall(r"\* - ``(\w+)``\s*\n\s*- ([\d.]+)", table.group(1)):
        drops[rail] = float(percent)
    if not drops:
        fail(f"{path}: cannot read the rows of the static drop table")
    return drops


try:
    with open(arguments.limits, "rb") as file:
        limit = float(tomllib.load(file)["limits"]["ir_drop_pct"])
except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
    fail(f"cannot read limits.ir_drop_pct from {arguments.limits}: {error}")

top = drops_from_report(arguments.top)
if arguments.block.endswith(".rst"):
    block = drops_from_table(arguments.block)
else:
    block = drops_from_report(arguments.block)
rails = sorted(set(top) | set(block))
missing = [f"{rail} in the {where}" for rail in rails
           for where, drops in (("top", top), ("block", block)) if rail not in drops]
if missing:
    fail("no drop for " + ", ".join(missing))

# table
print(f"top   {arguments.top}")
print(f"block {arguments.block}")
print()
print(f"{'rail':6}{'top %':>8}{'block %':>9}{'sum %':>8}{'limit %':>9}  result")
failed = []
for rail in rails:
    total = top[rail] + block[rail]
    result = "pass" if total <= limit else "fail"
    if result == "fail":
        failed.append(rail)
    print(f"{rail:6}{top[rail]:8.4f}{block[rail]:9.4f}{total:8.4f}{limit:9.4g}  {result}")
print()
if failed:
    print(f"FAIL the summed drop of {', '.join(failed)} is over {limit:g}%")
    sys.exit(1)
print(f"PASS the summed drop of every rail is within {limit:g}%")
