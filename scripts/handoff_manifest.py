#!/usr/bin/env python3
"""Hand-off package and its manifest."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys


class PackageError(Exception):
    pass


def say(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%dT%H:%MZ")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True, help="folder of the package")
    parser.add_argument("--chip", required=True, help="which layout the views are of")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--make-runs", action="append", required=True, help="table of make signoff runs")
    parser.add_argument("--judged", action="append", default=[],
                        help="file that must equal the one the sign-off run read")
    parser.add_argument("--file", action="append", default=[], metavar="PATH=SOURCE",
                        help="file of the package and where it comes from")
    args = parser.parse_args()
    args.files = []
    for entry in args.file:
        path, separator, source = entry.partition("=")
        if not separator or not path or not source:
            parser.error(f"--file {entry}: expected PATH=SOURCE")
        args.files.append((path, source))
    return args


def check_sources(files):
    for path, source in files:
        if not os.path.isfile(source):
            raise PackageError(f"{source} is missing (the package's {path})")
        if os.path.getsize(source) == 0:
            raise PackageError(f"{source} is empty (the package's {path})")


def read_report(path):
    if not os.path.isfile(path):
        raise PackageError(f"{path} is missing; run make signoff first")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise PackageError(f"{path} cannot be read ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("inputs"), dict):
        raise PackageError(f"{path} is not a sign-off report")
    for key in ("version", "name", "top", "verdict", "inputs", "checks"):
        if key not in report:
            raise PackageError(f"{path} has no '{key}'")
    if report["verdict"] != "PASS":
        raise PackageError(f"{path} gives the verdict {report['verdict']}; only a passing run is handed off")
    return report


def check_judged(report, report_path, judged, hashes):
    run = os.path.dirname(report_path)
    inputs = report["inputs"]
    for path in judged:
        if path not in inputs:
            raise PackageError(f"{path} is not among the inputs of the sign-off run in {run}")
        if not os.path.isfile(path):
            raise PackageError(f"{path} is missing")
        hashes[path] = sha256(path)
        if hashes[path] != inputs[path]:
            raise PackageError(f"{path} differs from the file that the sign-off run in {run} read; "
                               "run make signoff again")

    # List the other inputs that changed since the run, without failing on them
    changed = []
    for path, digest in sorted(inputs.items()):
        if path in hashes:
            continue
        if not os.path.isfile(path) or sha256(path) != digest:
            changed.append(path)
    return changed


def repository_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True,
                                text=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], check=True,
                                capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise PackageError(f"git cannot name the commit ({error})")
    return commit, bool(status)


def make_signoff_rows(paths, commit, dirty):
    rows = []
    for path in paths:
        try:
            with open(path, newline="") as handle:
                rows += list(csv.DictReader(handle))
        except OSError as error:
            raise PackageError(f"{path} cannot be read ({error})")
    found = []
    for row in rows:
        recorded = row.get("commit") or ""
        short = recorded.removesuffix("+changes")
        if short and commit.startswith(short) and recorded.endswith("+changes") == dirty:
            found.append(",".join(row[key] or "" for key in row))
    return found


def write_manifest(folder, name, args, report, commit, dirty, changed, rows, entries):
    checks = [check.get("status", "?") for check in report["checks"].values()]
    tally = ", ".join(f"{checks.count(status)} {status}" for status in sorted(set(checks)))
    not_run = ", ".join(report.get("not_run") or []) or "none"
    judged = ", ".join(args.judged) or "none"
    width = max(len(path) for path, *_ in entries)

    lines = [
        f"Hand-off package {name}",
        "",
        f"Chip:           {args.chip}",
        f"Commit:         {commit}{'+changes' if dirty else ''}",
        f"Written:        {utc(datetime.datetime.now().timestamp())}",
        "",
        f"Sign-off run:   {args.report}, written {utc(os.path.getmtime(args.report))}",
        f"  name:         {report['name']} (top {report['top']})",
        f"  version:      {report['version']}",
        f"  verdict:      {report['verdict']}",
        f"  release run:  {'yes' if report.get('release') else 'no'}",
        f"  checks:       {tally}",
        f"  not run:      {not_run}",
        f"  equal to its inputs: {judged}",
        f"  changed since the run: {', '.join(changed) or 'none'}",
        f"make signoff row for this commit: {'; '.join(rows) or 'none'}",
        "",
        f"{'File':<{width}}  {'Bytes':>12}  {'SHA-256':<64}  Source",
    ]
    lines += [f"{path:<{width}}  {size:>12}  {digest}  {source}" for path, size, digest, source in entries]
    with open(os.path.join(folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "SHA256SUMS"), "w") as handle:
        handle.writelines(f"{digest}  {path}\n" for path, _, digest, _ in entries)


def build(args):
    package = args.package.rstrip("/")
    partial = package + ".partial"

    # Check every input before anything is written
    report = read_report(args.report)
    check_sources(args.files)
    hashes = {}
    changed = check_judged(report, args.report, args.judged, hashes)
    commit, dirty = repository_commit()
    rows = make_signoff_rows(args.make_runs, commit, dirty)

    # Copy into a scratch folder, then verify each copy against its source
    shutil.rmtree(partial, ignore_errors=True)
    entries = []
    for path, source in args.files:
        target = os.path.join(partial, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        say(f"{path} from {source}")
        shutil.copyfile(source, target)
        digest = sha256(target)
        expected = hashes[source] if source in hashes else sha256(source)
        if digest != expected:
            raise PackageError(f"{source} changed while it was copied")
        entries.append((path, os.path.getsize(target), digest, source))

    write_manifest(partial, os.path.basename(package), args, report, commit, dirty, changed, rows, entries)

    # Replace the earlier package only once the new one is whole
    shutil.rmtree(package, ignore_errors=True)
    os.rename(partial, package)
    total = sum(size for _, size, _, _ in entries)
    say(f"{package}: {len(entries)} files, {total} bytes, run {report['name']} {report['verdict']}, "
        f"commit {commit[:7]}{'+changes' if dirty else ''}")


def main():
    args = parse_args()
    try:
        build(args)
    except (PackageError, OSError) as error:
        # Leave no package behind that could pass for a finished one
        for folder in (args.package.rstrip("/") + ".partial", args.package.rstrip("/")):
            shutil.rmtree(folder, ignore_errors=True)
        print(f"handoff: error: {error}", file=sys.stderr, flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
