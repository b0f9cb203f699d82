#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--commit", help="source commit, for the manifest's first line")
    parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("VIEW", "SOURCE"),
                        help="a view that must equal the file it was copied from")
    parser.add_argument("--views", nargs="+", default=[])
    args = parser.parse_args()
    manifest = Path(args.manifest)

    if args.action == "write":
        lines = [f"# Views of slb, source commit {args.commit}", "# bytes  sha256  file"]
        for view in args.views:
            lines.append(f"{Path(view).stat().st_size}  {digest(view)}  {Path(view).name}")
        manifest.write_text("\n".join(lines) + "\n")
        print(f"views manifest: {len(args.views)} views in {manifest}")
        return

    failures = 0
    entries = [line.split() for line in manifest.read_text().splitlines() if not line.startswith("#")]
    for size, sha, name in entries:
        path = manifest.parent / name
        if not path.exists() or path.stat().st_size != int(size) or digest(path) != sha:
            print(f"views-check manifest: FAIL: {path} differs from its manifest entry")
            failures += 1
    for view, source in args.same:
        if digest(view) != digest(source):
            print(f"views-check manifest: FAIL: {view} differs from {source}")
            failures += 1
    if failures or not entries:
        print(f"views-check manifest: fail, {failures} views differ, {len(entries)} listed")
        sys.exit(1)
    print(f"views-check manifest: pass, {len(entries)} views as listed")


if __name__ == "__main__":
    main()
