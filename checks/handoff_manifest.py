#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

MANIFEST = "MANIFEST.txt"
ROW = re.compile(r"^(\d+)\s+([0-9a-f]{64})\s+(\S+)$")


def required(arguments):
    return ["dftx.odb", "dftx.def", "dftx.gds", "dftx.lef", "dftx.v",
            *(f"dftx_{mode}_{corner}.lib" for mode in arguments.modes for corner in arguments.corners),
            *(f"dftx_{corner}.spef" for corner in arguments.corners),
            *(f"dftx_{corner}.sdf" for corner in arguments.sdf_corners),
            *(f"dftx_{mode}.sdc" for mode in arguments.modes), *arguments.extra]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def stamp(seconds):
    return datetime.fromtimestamp(seconds, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(command)} failed: {result.stderr.strip()}")
    return result.stdout


def problems(folder, names):
    found = []
    for name in names:
        path = folder / name
        if not path.is_file():
            found.append(f"missing: {name}")
        elif path.stat().st_size == 0:
            found.append(f"empty: {name}")
    return found


# WRITE
def write(arguments):
    folder = arguments.folder
    names = required(arguments)
    incomplete = problems(folder, names)
    extra = sorted(path.name for path in folder.iterdir() if path.name not in names and path.name != MANIFEST)
    if incomplete or extra:
        sys.exit("handoff_manifest: cannot write the manifest: "
                 + "; ".join(incomplete + [f"not a package file: {name}" for name in extra]))

    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain", "--untracked-files=all").splitlines()
    database = arguments.database.stat().st_mtime
    log = arguments.signoff_log
    verdicts = [line.strip() for line in log.read_text().splitlines() if line.startswith("SIGNOFF ")] \
        if log.is_file() else []
    if not verdicts:
        signoff = f"no sign-off verdict in {log}"
    else:
        when = log.stat().st_mtime
        signoff = (f"{verdicts[-1]} ({log}, {stamp(when)}, "
                   f"{'after' if when >= database else 'before, so not of'} this database)")

    lines = ["DFTX hand-off package",
             f"commit    {commit}",
             f"tree      {'clean' if not changes else f'{len(changes)} changed or untracked files, listed below'}",
             f"run       {arguments.run or 'unnamed'}",
             f"sign-off  {signoff}",
             f"sources   {', '.join(str(source) for source in arguments.sources)}",
             f"database  {arguments.database}, {stamp(database)}",
             f"written   {stamp(datetime.now(timezone.utc).timestamp())}",
             "",
             f"{'bytes':>12}  {'sha256':64}  file"]
    for name in sorted(names):
        path = folder / name
        lines.append(f"{path.stat().st_size:>12}  {digest(path)}  {name}")
    if changes:
        lines += ["", "changes in the tree (git status --porcelain)", *changes]
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(names)} files, {sum((folder / n).stat().st_size for n in names) / 1e6:,.1f} MB, "
          f"commit {commit[:12]}, tree {'clean' if not changes else 'not clean'}")
    return 0


# CHECK
def check(arguments):
    folder = arguments.folder
    names = required(arguments)
    failures = problems(folder, names)
    manifest = folder / MANIFEST
    listed = {}
    if not manifest.is_file() or manifest.stat().st_size == 0:
        failures.append(f"missing or empty: {MANIFEST}")
    else:
        text = manifest.read_text()
        if not re.search(r"^commit    [0-9a-f]{40}$", text, re.M):
            failures.append(f"{MANIFEST}: no commit")
        if not re.search(r"^tree      \S", text, re.M) or not re.search(r"^run       \S", text, re.M):
            failures.append(f"{MANIFEST}: no tree or run line")
        for line in text.splitlines():
            match = ROW.match(line.strip())
            if match:
                listed[match.group(3)] = (int(match.group(1)), match.group(2))
        for name in sorted(set(names) - set(listed)):
            failures.append(f"{MANIFEST}: does not list {name}")
        for name, (size, sha) in sorted(listed.items()):
            path = folder / name
            if not path.is_file():
                if name not in names:
                    failures.append(f"missing: {name}, listed in {MANIFEST}")
                continue
            if path.stat().st_size != size:
                failures.append(f"{name}: {path.stat().st_size} bytes, {MANIFEST} gives {size}")
            elif digest(path) != sha:
                failures.append(f"{name}: SHA-256 differs from {MANIFEST}")
    for path in sorted(folder.iterdir()) if folder.is_dir() else []:
        if path.name != MANIFEST and path.name not in names:
            failures.append(f"not a package file: {path.name}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"handoff check: FAIL, {len(failures)} problems in {folder}")
        return 1
    print(f"handoff check: PASS, {len(names)} files in {folder} present, not empty and as {MANIFEST} gives them")
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
for name, action in (("write", write), ("check", check)):
    command = commands.add_parser(name)
    command.add_argument("folder", type=Path)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--sdf-corners", nargs="+", required=True)
    command.add_argument("--extra", nargs="*", default=[], help="further files that the package must hold")
    command.set_defaults(action=action)
    if name == "write":
        command.add_argument("--database", type=Path, required=True, help="the routed database that was packaged")
        command.add_argument("--sources", nargs="+", type=Path, required=True)
        command.add_argument("--signoff-log", type=Path, required=True)
        command.add_argument("--run", default="")
arguments = parser.parse_args()
sys.exit(arguments.action(arguments))
