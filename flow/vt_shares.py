import collections
import re
import sys

import openroad

SLVT_MOST = 32.0
RVT_LEAST = 35.0

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# every standard cell but taps, endcaps, fillers and decaps
flavours = collections.Counter()
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        continue
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
    if match is None:
        unknown.append(master.getName())
        continue
    flavours[{"SL": "SLVT", "L": "LVT", "R": "RVT"}[match[1]]] += 1

cells = sum(flavours.values())
if not cells:
    sys.exit(f"FAIL {sys.argv[1]} holds no standard cell")
shares = {name: 100.0 * flavours[name] / cells for name in ("SLVT", "LVT", "RVT")}
print(f"{cells} cells: " + ", ".join(f"{name} {share:.1f}%" for name, share in shares.items()))

failures = []
if unknown:
    failures.append(f"{len(unknown)} cells of no known flavour, such as {unknown[0]}")
if shares["SLVT"] > SLVT_MOST:
    failures.append(f"SLVT {shares['SLVT']:.1f}% is over {SLVT_MOST:.0f}%")
if shares["RVT"] < RVT_LEAST:
    failures.append(f"RVT {shares['RVT']:.1f}% is under {RVT_LEAST:.0f}%")
for failure in failures:
    print(f"FAIL {failure}")
print("vt shares: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
