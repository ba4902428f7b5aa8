import argparse
import collections
import gzip
import os
import re
import subprocess
import sys
import time

FLAVOURS = ("SL", "L", "R")
LIBRARIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
EPSILON = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--setup-margin", type=float, required=True)
parser.add_argument("--hold-margin", type=float, required=True)
parser.add_argument("--batch", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--rounds", type=int, default=40)
parser.add_argument("--func-sdc", required=True)
parser.add_argument("--shift-sdc", required=True)
args = parser.parse_args()

build = os.environ["BUILD_DIR"]
work = os.path.join(build, "eco")
os.makedirs(work, exist_ok=True)
os.makedirs(os.path.join(build, "reports"), exist_ok=True)
log = open(os.path.join(build, "reports", "7_recovered_eco.txt"), "w")


def note(text):
    print(text, flush=True)
    log.write(text + "\n")
    log.flush()


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match[1] if match else None


def with_flavour(master, flavour):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "_ASAP7_75t_" + flavour, master)


# liberty: mean leakage at TT (sign-off's power corner) and mean table delay at SS
def read_liberty(corner, wanted):
    cells = {}
    for vt in os.environ["VT_LIST"].split():
        for group, date in LIBRARIES.items():
            path = f"{os.environ['PLATFORM_DIR']}/lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib"
            if not os.path.exists(path):
                path += ".gz"
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as file:
                text = file.read()
            for block in text.split("\n  cell (")[1:]:
                name = block[:block.index(")")].strip().strip('"')
                if name not in wanted:
                    continue
                if corner == "TT":
                    values = [float(value) for value, pg in re.findall(
                        r"leakage_power \(\) \{\s*value : ([-0-9.eE+]+);.*?related_pg_pin : (\w+);", block, re.S) if pg == "VDD"]
                else:
                    values = [float(number) for table in re.findall(r"cell_(?:rise|fall) \(\w+\) \{.*?values \((.*?)\);", block, re.S)
                              for number in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", table)]
                if not values and corner == "TT":
                    sys.exit(f"FAIL {path}: no leakage for {name}")
                # tie cells have no delay table
                cells[name] = sum(values) / len(values) if values else None
    missing = wanted - set(cells)
    if missing:
        sys.exit(f"FAIL no {corner} Liberty for {len(missing)} cells, such as {sorted(missing)[0]}")
    return cells


class Session:
    def __init__(self, mode, sdc, threads):
        self.mode = mode
        environment = dict(os.environ, ECO_SDC=sdc, THREADS=str(threads))
        self.log = open(os.path.join(build, f"7_recovered_{mode}.log"), "w")
        self.process = subprocess.Popen(
            ["openroad", "-no_init", "-no_splash", "-exit", "eco/session.tcl"],
            stdin=subprocess.PIPE, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=environment, text=True)

    def send(self, command):
        self.log.write(f"eco> {command}\n")
        self.process.stdin.write(command + "\n")
        self.process.stdin.flush()

    def wait(self):
        errors = []
        for line in self.process.stdout:
            self.log.write(line)
            if line.startswith("ECO_ERROR"):
                errors.append(line.strip())
            if line.strip() == "ECO_READY":
                self.log.flush()
                if errors:
                    sys.exit(f"FAIL {self.mode} session: {errors[0]}")
                return
        sys.exit(f"FAIL {self.mode} session ended (exit {self.process.wait()}), see {self.log.name}")

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def run(sessions, command):
    for session in sessions:
        session.send(command.replace("MODE", session.mode))
    for session in sessions:
        session.wait()


def read_survey(mode):
    cells = {}
    with open(os.path.join(work, f"survey_{mode}.tsv")) as file:
        for line in file:
            name, master, fixed, slack, delay = line.rstrip("\n").split("\t")
            cells[name] = (master, fixed == "1", float(slack), float(delay))
    return cells


def read_check(mode):
    found = []
    with open(os.path.join(work, f"check_{mode}.tsv")) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"FAIL unparsed check line in {mode}: {line.strip()}")
            kind, end, slack, label, near = fields
            found.append((kind, f"{mode}:{end}", float(slack), label, near.split()))
    return found


def unit_of(label):
    end = label.split(" -> ")[-1]
    if "." not in end:
        return "top"
    return re.sub(r"\[[0-9]+\]$", "[*]", end.split(".")[0])


def check(sessions):
    run(sessions, f"check {work}/check_MODE.tsv {args.setup_margin} {args.hold_margin}")
    return [entry for session in sessions for entry in read_check(session.mode)]


# sessions
started = time.time()
sessions = [Session("func", args.func_sdc, max(1, args.threads - 1)), Session("shift", args.shift_sdc, 1)]
for session in sessions:
    session.wait()
note(f"sessions read in {time.time() - started:.0f} s")

# the closed design's own misses under the margins are floors that must not fall further
floors = {}
for kind, end, slack, label, near in check(sessions):
    floors[(kind, end)] = min(slack, floors.get((kind, end), slack))
    note(f"start {kind:10s} {slack:8.1f}  {label}")
note(f"{len(floors)} endpoints or pins start under the margins of {args.setup_margin} ps setup and {args.hold_margin} ps hold")


def failures(entries):
    found = []
    for kind, end, slack, label, near in entries:
        margin = {"setup": args.setup_margin, "hold": args.hold_margin, "electrical": 0.0}[kind]
        floor = min(margin, floors.get((kind, end), margin))
        if slack < floor - EPSILON:
            found.append((kind, end, slack, label, near))
    return found


original = {}
current = {}
stopped = {}
leakage = delay = None

for number in range(1, args.rounds + 1):
    run(sessions, f"survey {work}/survey_MODE.tsv")
    surveys = [read_survey(session.mode) for session in sessions]
    cells = surveys[0]
    if leakage is None:
        wanted = {with_flavour(master, flavour) for master, *_ in cells.values() for flavour in FLAVOURS}
        leakage = read_liberty("TT", wanted)
        delay = read_liberty("SS", wanted)

    # leakage saved per ps of slack spent, the higher flavour first where the slack allows it
    options = []
    for name, (master, fixed, slack, own_delay) in cells.items():
        if any(survey[name][1] for survey in surveys) or name.startswith("scan_lockup_") or name in stopped:
            continue
        slack = min(survey[name][2] for survey in surveys)
        for flavour in ("R", "L"):
            if FLAVOURS.index(flavour) <= FLAVOURS.index(flavour_of(master)):
                continue
            target = with_flavour(master, flavour)
            ratio = delay[target] / delay[master] if delay[master] and delay[target] else 1.0
            spent = own_delay * max(ratio - 1.0, 0.0)
            if slack - spent < args.setup_margin:
                continue
            saved = leakage[master] - leakage[target]
            options.append((saved / max(spent, 0.1), name, master, target))
            break
    options.sort(reverse=True)
    batch = {name: (master, target) for _, name, master, target in options[:args.batch]}
    if not batch:
        note(f"round {number}: no cell has the slack for a swap")
        break

    with open(os.path.join(work, "batch.tsv"), "w") as file:
        for name, (master, target) in batch.items():
            file.write(f"{name}\t{target}\n")
    run(sessions, f"swap {work}/batch.tsv")

    # undo the swapped cells near each path or pin that broke a margin, then time again
    undone = 0
    for attempt in range(20):
        found = failures(check(sessions))
        if not found:
            break
        back = {}
        for kind, end, slack, label, near in found:
            culprits = [name for name in near if name in batch]
            if not culprits:
                note(f"round {number}: no swapped cell beside {kind} {label}, so the whole batch is undone")
                culprits = list(batch)
            for name in culprits:
                if name not in back:
                    back[name] = batch[name][0]
                    stopped[name] = (batch[name][0], batch[name][1], kind, slack, label)
        with open(os.path.join(work, "undo.tsv"), "w") as file:
            for name, master in back.items():
                file.write(f"{name}\t{master}\n")
        run(sessions, f"swap {work}/undo.tsv")
        for name in back:
            del batch[name]
        undone += len(back)
        worst = min(found, key=lambda entry: entry[2])
        note(f"round {number}: {len(found)} misses, {len(back)} cells undone, worst {worst[0]} {worst[2]:.1f} ps at {worst[3]}")
    else:
        sys.exit(f"FAIL round {number}: misses remain after 20 undo passes")

    for name, (master, target) in batch.items():
        original.setdefault(name, master)
        current[name] = target
    saved = sum(leakage[master] - leakage[target] for master, target in batch.values())
    note(f"round {number}: {time.time() - started:.0f} s, {len(batch) + undone} swapped, {undone} undone, {len(batch)} kept, {saved / 1e6:.4f} uW saved at TT by the Liberty means")
else:
    note(f"stopped after {args.rounds} rounds with cells left that have the slack for a swap")

# swaps, from the closed database's master to the final one
with open(os.path.join(build, "7_recovered_swaps.tsv"), "w") as file:
    for name in sorted(current):
        if current[name] != original[name]:
            file.write(f"{name}\t{original[name]}\t{current[name]}\n")

# what stopped the swaps
note("cells undone, by the unit of the path or pin that stopped them:")
by_unit = collections.Counter(unit_of(label) for *_, label in stopped.values())
for unit, count in by_unit.most_common():
    note(f"  {unit:24s} {count}")
note("paths and pins that stopped the most swaps:")
by_path = collections.Counter((kind, label) for _, _, kind, _, label in stopped.values())
for (kind, label), count in by_path.most_common(20):
    note(f"  {count:5d}  {kind:10s} {label}")

# the paths that hold the cells left in SLVT and LVT
run(sessions, f"check {work}/check_MODE.tsv 30 {args.hold_margin}")
near = [entry for session in sessions for entry in read_check(session.mode)]
note("setup paths within 30 ps, by the unit of the endpoint:")
by_unit = collections.defaultdict(list)
for kind, end, slack, label, cells in near:
    if kind == "setup":
        by_unit[unit_of(label)].append((slack, end.split(":")[0], label))
for unit, paths in sorted(by_unit.items(), key=lambda item: min(item[1])):
    slack, mode, label = min(paths)
    note(f"  {unit:24s} {len(paths):5d} endpoints, worst {slack:6.1f} ps ({mode}) {label}")
note(f"hold and electrical entries under the margins at the end, {len(failures(near))} of them below their floor:")
for kind, end, slack, label, cells in near:
    if kind != "setup":
        note(f"  {kind:10s} {slack:8.1f}  {end.split(':')[0]}  {label}")

counts = collections.Counter((original[name], current[name]) for name in current if current[name] != original[name])
moves = collections.Counter(f"{flavour_of(a)}->{flavour_of(b)}" for (a, b), count in counts.items() for _ in range(count))
note("swaps: " + ", ".join(f"{move} {count}" for move, count in sorted(moves.items())))
note(f"done in {time.time() - started:.0f} s")
for session in sessions:
    session.close()
