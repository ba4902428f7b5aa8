#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CLASSES = [
    ("frame", "Frame sync into the blocks"),
    ("host_in", "Host inputs through the decoder"),
    ("host_out", "Host outputs through the response multiplexer"),
    ("sample", "Sample bus into the stand-ins"),
    ("scan", "Scan hops and test bus"),
]
ROWS = 10
USAGE = "usage: flat_compare.py FLAT_DIR MODE CORNER OUTPUT"
PERIODS = {"clk_smp": 1000.0, "clk_fab": 4000.0, "clk_scan": 10000.0}
AHB_INPUTS = {"ahb_hresetn", "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready"}
AHB_OUTPUTS = {"ahb_hrdata", "ahb_hreadyout", "ahb_hresp"}


class Unreadable(Exception):
    pass


def read_table(path, header):
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"{path}: header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def slack_value(row, where):
    return None if row["slack_ps"] == "untimed" else number(row["slack_ps"], where)


def read_paths(folder, view):
    path = folder / f"{view}_paths.tsv"
    found = {}
    for row in read_table(path, ["class", "check", "anchor", "slack_ps", "startpoint", "endpoint", "clock"]):
        if row["class"] not in dict(CLASSES) or row["check"] not in ("setup", "hold"):
            raise Unreadable(f"{path}: unknown class or check in {row}")
        row["slack"] = slack_value(row, path)
        found[(row["class"], row["check"], row["anchor"])] = row
    return found


def read_clocks(folder, view):
    path = folder / f"{view}_clocks.tsv"
    means = {}
    references = {}
    for row in read_table(path, ["clock", "group", "registers", "mean_ps", "min_ps", "max_ps"]):
        value = number(row["mean_ps"], path)
        if row["group"].startswith("reference:"):
            references[row["clock"]] = (row["group"].split(":", 1)[1], value)
        else:
            means[(row["clock"], row["group"])] = (value, row["registers"], row["min_ps"], row["max_ps"])
    return means, references


def read_pins(folder, view):
    path = folder / f"{view}_pins.tsv"
    found = {}
    for row in read_table(path, ["pin", "direction", "clock", "side", "time_ps"]):
        if row["side"] == "unloaded":
            found.setdefault(row["pin"], {})["unloaded"] = True
            continue
        if row["side"] not in ("max:arrival", "min:arrival", "max:required", "min:required"):
            raise Unreadable(f"{path}: unknown side in {row}")
        found.setdefault(row["pin"], {})[(row["clock"], row["side"])] = number(row["time_ps"], path)
    return found


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    return lines


def shown(value):
    return "untimed" if value is None else f"{value:+.1f}"


# Setup into a lockup latch borrows time and shows zero slack, so the hop's setup is read at the receiving scan_in.
def borrowing(anchor, check):
    return check == "setup" and re.fullmatch(r"u_ch[012]/scan_out\[\d+\]", anchor) is not None


def path_section(model, flat, key, title, check):
    anchors = set()
    for paths in (model, flat):
        ranked = sorted((row["slack"], anchor) for (name, side, anchor), row in paths.items()
                        if name == key and side == check and row["slack"] is not None and not borrowing(anchor, check))
        anchors.update(anchor for _, anchor in ranked[:ROWS])
    rows = []
    for anchor in anchors:
        if (key, check, anchor) not in model or (key, check, anchor) not in flat:
            raise Unreadable(f"{anchor} ({key}, {check}) is in one view only")
        left = model[(key, check, anchor)]
        right = flat[(key, check, anchor)]
        difference = "-" if None in (left["slack"], right["slack"]) else f"{right['slack'] - left['slack']:+.1f}"
        order = min(value for value in (left["slack"], right["slack"]) if value is not None)
        rows.append((order, [anchor, right["startpoint"], right["endpoint"], shown(left["slack"]),
                             shown(right["slack"]), difference, left["startpoint"], left["endpoint"]]))
    rows.sort(key=lambda item: (item[0], item[1][0]))
    lines = [f"{title}, {check} (ps)", ""]
    if not rows:
        return lines + ["No path is timed in either view.", ""]
    header = ["Through", "Startpoint (flat)", "Endpoint (flat)", "Model", "Flat", "Flat - model",
              "Startpoint (model)", "Endpoint (model)"]
    return lines + table(header, [row for _, row in rows]) + [""]


def budgets(mode):
    """(clock, input budget or output budget) of each block pin group."""
    if mode == "shift":
        return lambda group: ("clk_scan", 4000.0)
    fixed = {"frame_sync": 550.0, "scan_in": 400.0, "scan_out": 400.0, "dac_data": 350.0, "dac_marker": 500.0}

    def lookup(group):
        if group in fixed:
            return ("clk_smp", fixed[group])
        if group in AHB_INPUTS:
            return ("clk_fab", 1600.0)
        if group in AHB_OUTPUTS:
            return ("clk_fab", 1800.0)
        return None
    return lookup


# Pins between two blocks, or between a top flop and a block, sit behind lockup latches and are judged by their paths.
def hop(block, port):
    index = int(block[-1])
    bit = re.search(r"\[(\d+)\]$", port)
    if port.startswith("scan_in"):
        return index > 0 or (bit is not None and int(bit.group(1)) in (0, 1))
    if port.startswith("scan_out"):
        return index < 3
    return False


def budget_section(mode, pins, means, model_pins, model_means):
    lookup = budgets(mode)
    groups = {}
    notes = []
    for pin, times in sorted(pins.items()):
        block, port = pin.split("/", 1)
        group = re.sub(r"\[\d+\]$", "", port)
        if hop(block, port):
            continue
        if times.get("unloaded"):
            notes.append(f"{pin} is open inside the block and is not timed.")
            continue
        found = lookup(group)
        if found is None:
            continue
        clock, budget = found
        if (clock, block) not in means:
            raise Unreadable(f"no mean arrival of {clock} at the registers of {block}")
        mean = means[(clock, block)][0]
        inward = (clock, "max:arrival") in times or (clock, "min:arrival") in times
        outward = (clock, "max:required") in times or (clock, "min:required") in times
        if not inward and not outward:
            raise Unreadable(f"{pin} has no time on {clock}")
        entry = groups.setdefault((block, group), {"clock": clock, "budget": budget, "count": 0,
                                                   "direction": "input" if inward else "output",
                                                   "setup": None, "hold": None, "model_setup": None, "model_hold": None})
        entry["count"] += 1
        model = model_pins.get(pin, {})
        model_mean = model_means.get((clock, block), (None,))[0]
        if inward:
            if (clock, "max:arrival") not in times or (clock, "min:arrival") not in times:
                raise Unreadable(f"{pin} lacks an early or late arrival on {clock}")
            setup = times[(clock, "max:arrival")] - mean
            hold = times[(clock, "min:arrival")] - mean
            pairs = [("setup", setup, max), ("hold", hold, min)]
            if model_mean is not None and (clock, "max:arrival") in model:
                pairs += [("model_setup", model[(clock, "max:arrival")] - model_mean, max),
                          ("model_hold", model[(clock, "min:arrival")] - model_mean, min)]
        else:
            if (clock, "max:required") not in times or (clock, "min:required") not in times:
                raise Unreadable(f"{pin} lacks a setup or hold required time on {clock}")
            setup = mean + PERIODS[clock] - times[(clock, "max:required")]
            hold = times[(clock, "min:required")] - mean
            pairs = [("setup", setup, max), ("hold", hold, max)]
            if model_mean is not None and (clock, "max:required") in model:
                pairs += [("model_setup", model_mean + PERIODS[clock] - model[(clock, "max:required")], max),
                          ("model_hold", model[(clock, "min:required")] - model_mean, max)]
        for name, value, worse in pairs:
            entry[name] = value if entry[name] is None else worse(entry[name], value)

    rows = []
    failures = []
    for (block, group), entry in sorted(groups.items()):
        budget = entry["budget"]
        if entry["direction"] == "input":
            setup_ok = entry["setup"] <= budget
            hold_ok = entry["hold"] >= 0
        else:
            setup_ok = entry["setup"] <= budget
            hold_ok = entry["hold"] <= 0
        verdict = "PASS" if setup_ok and hold_ok else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{block}/{group}")
        model = "-" if entry["model_setup"] is None else f"{entry['model_setup']:.1f} / {entry['model_hold']:.1f}"
        rows.append([block, group, entry["direction"], entry["count"], entry["clock"], f"{budget:.0f}",
                     f"{entry['setup']:.1f}", f"{entry['hold']:.1f}", model, verdict])
    header = ["Block", "Pins", "Direction", "Bits", "Clock", "Budget", "Late", "Early", "Model late / early", "Result"]
    lines = table(header, rows)
    return lines, notes, failures


def main():
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    root, mode, corner, output = Path(sys.argv[1]), sys.argv[2], sys.argv[3], Path(sys.argv[4])
    if mode not in ("func", "shift") or corner not in ("ss", "tt", "ff"):
        sys.exit(f"unknown mode or corner: {mode} {corner}")
    folder = root / mode / corner
    try:
        model = read_paths(folder, "model")
        flat = read_paths(folder, "flat")
        model_means, model_references = read_clocks(folder, "model")
        flat_means, flat_references = read_clocks(folder, "flat")
        pins = read_pins(folder, "flat")
        model_pins = read_pins(folder, "model")
        summaries = {}
        for view in ("model", "flat"):
            path = folder / f"{view}_summary.txt"
            if not path.exists():
                raise Unreadable(f"{path} is missing")
            for line in path.read_text().splitlines():
                match = re.fullmatch(r"(setup|hold) (-?[\d.]+) (\S+) (\S+)", line)
                if not match:
                    raise Unreadable(f"{path}: cannot read '{line}'")
                summaries[(view, match.group(1))] = match.groups()[1:]
        for view in ("model", "flat"):
            for check in ("setup", "hold"):
                if (view, check) not in summaries:
                    raise Unreadable(f"{view}_summary.txt has no {check} line")
    except Unreadable as problem:
        sys.exit(f"flat_compare: {problem}")

    lines = [f"seg_quad flat and model-based timing, mode {mode}, corner {corner}", ""]
    lines += ["Worst slack of each session (ps)", ""]
    lines += table(["View", "Check", "Slack", "Startpoint", "Endpoint"],
                   [[view, check, *summaries[(view, check)]] for view in ("model", "flat") for check in ("setup", "hold")])
    lines.append("")

    lines += ["Clock arrival at the registers (ps)", ""]
    rows = []
    for clock, group in sorted(flat_means):
        flat_mean = flat_means[(clock, group)]
        model_mean = model_means.get((clock, group))
        estimate = f"{model_mean[0]:.1f}" if model_mean else "-"
        difference = f"{flat_mean[0] - model_mean[0]:+.1f}" if model_mean else "-"
        rows.append([clock, group, flat_mean[1], estimate, f"{flat_mean[0]:.1f}", difference,
                     f"{flat_mean[2]} to {flat_mean[3]}"])
    for clock, (pin, value) in sorted(model_references.items()):
        flat_value = flat_references.get(clock)
        if flat_value is None or flat_value[0] != pin:
            sys.exit(f"flat_compare: the flat session's reference for {clock} is not the model's {pin}")
        rows.append([clock, f"reference {pin}", 1, f"{value:.1f}", f"{flat_value[1]:.1f}",
                     f"{flat_value[1] - value:+.1f}", "-"])
    lines += table(["Clock", "Registers", "Count", "Model", "Flat", "Flat - model", "Flat range"], rows)
    lines.append("")

    for key, title in CLASSES:
        for check in ("setup", "hold"):
            try:
                lines += path_section(model, flat, key, title, check)
            except Unreadable as problem:
                sys.exit(f"flat_compare: {problem}")

    lines += ["Block pin budgets, flat (ps from the block's own mean register arrival)", ""]
    try:
        budget_lines, notes, failures = budget_section(mode, pins, flat_means, model_pins, model_means)
    except Unreadable as problem:
        sys.exit(f"flat_compare: {problem}")
    lines += budget_lines
    lines.append("")
    lines += notes
    lines.append("")
    verdict = "FAIL " + ", ".join(failures) if failures else "PASS"
    lines.append(f"block budgets {verdict}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"{output}: block budgets {verdict}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
