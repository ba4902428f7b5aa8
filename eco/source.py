#!/usr/bin/env python3
"""Copy the RTL and benches into a folder, apply the revision's patches there and write its design.json."""
import json
import shutil
import subprocess
import sys
from pathlib import Path

out = Path(sys.argv[1])
patches = [Path(name) for name in sys.argv[2:]]

if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb"):
    shutil.copytree(folder, out / folder)
shutil.copy("design.json", out / "design.json")

for patch in patches:
    if not patch.is_file():
        sys.exit(f"no patch {patch}")
    applied = subprocess.run(["patch", "-s", "-p1", "-d", str(out), "-i", str(patch.resolve())],
                             capture_output=True, text=True)
    if applied.returncode != 0 or list(out.rglob("*.rej")) or list(out.rglob("*.orig")):
        sys.exit(f"{patch} does not apply cleanly:\n{applied.stdout}{applied.stderr}")
    print(f"applied {patch}")

# the copy's design.json names the copied files from the project's root
design = json.loads((out / "design.json").read_text())


def moved(name):
    return str(out / name) if name.split("/")[0] in ("rtl", "tb") else name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
(out / "files.f").write_text("".join(moved(name) + "\n" for name in design["files"]))
