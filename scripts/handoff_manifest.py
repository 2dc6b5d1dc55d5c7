#!/usr/bin/env python3
# Hand-off manifest

import argparse
import sys
from pathlib import Path

MANIFEST = "manifest.txt"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("expected", nargs="+", help="files that the hand-off must hold, relative to the folder")
    args = parser.parse_args()
    folder = args.folder
    manifest = folder / MANIFEST
    if manifest.exists():
        manifest.unlink()

    # Check every expected file before the manifest is written
    faults = []
    for name in args.expected:
        path = folder / name
        if not path.is_file():
            faults.append(f"missing {name}")
        elif path.stat().st_size == 0:
            faults.append(f"empty {name}")
    if faults:
        for fault in faults:
            print(f"handoff-manifest: {fault}", flush=True)
        print(f"handoff-manifest: FAIL {len(faults)} of {len(args.expected)} expected files in {folder} "
              f"are missing or empty, so no manifest was written", flush=True)
        sys.exit(1)

    # List every file with its size, the manifest last
    files = sorted(path for path in folder.rglob("*") if path.is_file())
    lines = [f"{path.stat().st_size:>12} {path.relative_to(folder)}" for path in files]
    total = sum(path.stat().st_size for path in files)
    manifest.write_text("# Size in bytes and path of every file of the hand-off\n" + "\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    print(f"handoff-manifest: PASS {len(args.expected)} expected files present and not empty, "
          f"{len(files)} files of {total / 1e6:.1f} MB listed in {manifest}", flush=True)


if __name__ == "__main__":
    main()
