import os
import sys
from pathlib import Path


def resolve(name, listing):
    for base in (listing.parent, Path.cwd()):
        path = base / name
        if path.is_file():
            return path
    sys.exit(f"{listing}: {name} not found")


def sources(listing):
    for line in listing.read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if not line or line.startswith(("+", "-")):
            continue
        yield resolve(line, listing)


if __name__ == "__main__":
    listing = Path(sys.argv[1])
    if not listing.is_file():
        sys.exit(f"{listing} is missing")
    print(" ".join(os.path.relpath(path) for path in sources(listing)))
