import collections
import re
import sys

# leakage of sign-off's power run by macro and by Vt flavour of the standard cells
for path in sys.argv[1:]:
    totals = collections.Counter()
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "leakage_w" not in header:
            sys.exit(f"FAIL {path}: unexpected header {header}")
        column = header.index("leakage_w")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                leakage = float(fields[column])
            except (IndexError, ValueError):
                sys.exit(f"FAIL {path} line {number}: unparsed '{line.strip()}'")
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", fields[1])
            group = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match[1]] if match else "macros" if fields[1].startswith("fakeram") else "other"
            totals[group] += leakage
    if not totals["macros"] or not (totals["SLVT"] + totals["LVT"] + totals["RVT"]):
        sys.exit(f"FAIL {path}: no macro or no standard-cell leakage read")
    cells = totals["SLVT"] + totals["LVT"] + totals["RVT"] + totals["other"]
    parts = ", ".join(f"{group} {totals[group] * 1e3:.4f}" for group in ("SLVT", "LVT", "RVT", "other"))
    print(f"{path}: leakage {sum(totals.values()) * 1e3:.4f} mW, macros {totals['macros'] * 1e3:.4f}, standard cells {cells * 1e3:.4f} ({parts})")
