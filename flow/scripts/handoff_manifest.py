#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_manifest.py
# Manifest of a revision's hand-off views
# ------------------------------------------------------------------

import hashlib
import pathlib
import subprocess
import sys

USAGE = "usage: handoff_manifest.py FOLDER REVISION RUN SOURCES"


def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            md5.update(block)
    return md5.hexdigest()


def git(root, *words):
    return subprocess.run(["git", "-C", str(root), *words], check=True, capture_output=True, text=True).stdout


def main():
    if len(sys.argv) != 5:
        raise SystemExit(USAGE)
    folder = pathlib.Path(sys.argv[1])
    revision, run, sources_path = sys.argv[2:]
    root = pathlib.Path(__file__).resolve().parents[2]

    commit = git(root, "rev-parse", "HEAD").strip()
    changes = sorted(line[3:] for line in git(root, "status", "--porcelain").splitlines())
    run = run or commit[:12]

    sources = {}
    for line in pathlib.Path(sources_path).read_text().splitlines():
        name, _, made_from = line.partition(" ")
        sources[name] = made_from.replace(",", ", ")

    # Every view in the folder is listed, logs aside, and every listed file exists
    files = sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                   if path.is_file() and path.parts[len(folder.parts)] != "logs" and path.name != "manifest.txt")
    unlisted = sorted(set(files) ^ set(sources))
    if unlisted:
        raise SystemExit(f"handoff_manifest: files and sources differ: {', '.join(unlisted)}")

    width = max(len(name) for name in files)
    lines = [
        f"# Hand-off views of dpm, revision {revision}",
        f"revision  {revision}",
        f"run       {run}",
        f"commit    {commit}",
        f"changes   {' '.join(changes) if changes else 'none'}",
        "",
        f"{'md5':<32}  {'bytes':>12}  {'file':<{width}}  made from",
    ]
    for name in files:
        path = folder / name
        lines.append(f"{digest(path)}  {path.stat().st_size:>12}  {name:<{width}}  {sources[name]}")
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(files)} files in {folder / 'manifest.txt'}, commit {commit[:12]}, run {run}")


if __name__ == "__main__":
    main()
