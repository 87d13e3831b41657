#!/usr/bin/env python3
# =============================================================================
# manifest.py : run stamps and manifest of the hand-off files
# =============================================================================

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

STAMPS = ".runs"


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def checkout_run():
    commit = git("rev-parse", "HEAD").strip()
    state = "uncommitted changes" if git("status", "--porcelain").strip() else "committed"
    date = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    return {"commit": commit, "state": state, "date": date}


def file_date(path):
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def shown(name):
    path = Path(name).absolute()
    try:
        return str(path.relative_to(Path.cwd()))
    except ValueError:
        return str(path)


def stamp_path(root, path):
    return root / STAMPS / (str(path.resolve().relative_to(root.resolve())) + ".run")


# ---- Stamps -----------------------------------------------------------------

# Each file gets the run that wrote it, and for a copy or a view the layout
# it came from, with that file's own date.
def stamp(root, files, sources):
    run = checkout_run()
    origin = "; ".join(f"{shown(source)} of {file_date(Path(source))}" for source in sources)
    for name in files:
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"manifest: {name} was not written")
        target = stamp_path(root, path)
        target.parent.mkdir(parents=True, exist_ok=True)
        fields = dict(run, origin=origin or "-")
        target.write_text("".join(f"{key}={value}\n" for key, value in fields.items()))


def read_stamp(root, path):
    target = stamp_path(root, path)
    if not target.is_file():
        raise SystemExit(f"manifest: {path} has no run stamp")
    # A file rewritten after its stamp was not written by the run named there.
    if path.stat().st_mtime > target.stat().st_mtime + 1.0:
        raise SystemExit(f"manifest: {path} changed after its run stamp")
    fields = dict(line.split("=", 1) for line in target.read_text().splitlines() if "=" in line)
    for key in ("commit", "state", "date", "origin"):
        if key not in fields:
            raise SystemExit(f"manifest: run stamp of {path} lacks {key}")
    return fields


# ---- Manifest ---------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(root, files, out):
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise SystemExit(f"manifest: {len(missing)} files missing, such as {', '.join(missing[:4])}")

    rows = []
    origins = {}
    for name in sorted(files):
        path = Path(name)
        fields = read_stamp(root, path)
        run = f"{fields['commit'][:12]} {fields['date']}"
        if fields["state"] != "committed":
            run += f", {fields['state']}"
        relative = str(path.resolve().relative_to(root.resolve()))
        rows.append((relative, path.stat().st_size, sha256(path), run))
        origins[relative] = fields["origin"]

    here = checkout_run()
    width = max(len(row[0]) for row in rows)
    lines = [
        "Banteng-FSE hand-off manifest",
        "",
        f"Written {here['date']} from commit {here['commit']} ({here['state']}).",
        "Each file gives its size in bytes, its SHA-256 and the run that built it,",
        "named by the commit of the checkout and the date.",
        "",
        f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  run",
    ]
    for relative, size, digest, run in rows:
        lines.append(f"{relative:<{width}}  {size:>11}  {digest:<64}  {run}")
    lines += ["", "Sources", ""]
    for relative in sorted(origins):
        lines.append(f"{relative:<{width}}  {origins[relative]}")

    Path(out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files in {out}")


def main():
    parser = argparse.ArgumentParser(description="Run stamps and manifest of the hand-off files")
    parser.add_argument("--root", required=True, help="hand-off folder")
    commands = parser.add_subparsers(dest="command", required=True)
    stamp_command = commands.add_parser("stamp")
    stamp_command.add_argument("--source", action="append", default=[])
    stamp_command.add_argument("files", nargs="+")
    write_command = commands.add_parser("write")
    write_command.add_argument("--out", required=True)
    write_command.add_argument("files", nargs="+")
    args = parser.parse_args()

    root = Path(args.root)
    if args.command == "stamp":
        stamp(root, args.files, args.source)
    else:
        manifest(root, args.files, args.out)


if __name__ == "__main__":
    sys.exit(main())
