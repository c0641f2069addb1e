#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

LEVELS = ["lane", "switch", "top"]
SUMMARY_LINE = re.compile(r"^\S+ (pass|FAIL): .*$")
# an absolute path names a folder of the machine that ran the step: only the
# file's name is kept
ABSOLUTE_PATH = re.compile(r"(?<![\w.~-])/(?:[\w.+-]+/)+([\w.+-]+)")


class CollectError(Exception):
    pass


def read_report(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CollectError(f"{path} is missing or unreadable: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("verdict"), str):
        raise CollectError(f"{path} has no verdict")
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        raise CollectError(f"{path} has no checks")
    for name, check in checks.items():
        if not isinstance(check, dict) or not isinstance(check.get("status"), str):
            raise CollectError(f"{path}: check {name} has no status")
        items = check.get("items")
        if not isinstance(items, list):
            raise CollectError(f"{path}: check {name} has no items")
        for item in items:
            if not isinstance(item, dict) or not all(isinstance(item.get(key), str) for key in ("name", "status", "text")):
                raise CollectError(f"{path}: check {name} has an item without name, status or text")
    return report


# one line a check: its status, and the text of its failed items, or a count
# of its items where none failed
def check_lines(report):
    lines = [f"verdict: {report['verdict']}"]
    for name, check in report["checks"].items():
        items = check["items"]
        failed = [item for item in items if item["status"] != "pass"]
        if failed:
            text = "; ".join(f"{item['name']}: {item['text']}" for item in failed[:3])
            if len(failed) > 3:
                text += f"; and {len(failed) - 3} more"
        else:
            text = f"{len(items)} of {len(items)} items passed"
        lines.append(f"{name} {check['status']}: {' '.join(text.split())}")
    not_run = report.get("not_run") or []
    if not_run:
        lines.append("not run: " + ", ".join(not_run))
    return lines


def main():
    parser = argparse.ArgumentParser(description="copy a sign-off run's pictures and report excerpts into runs/NAME")
    parser.add_argument("name")
    parser.add_argument("--build", default="build")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    arguments = parser.parse_args()

    os.chdir(Path(__file__).resolve().parent.parent)
    build = Path(arguments.build)
    target = Path("runs") / arguments.name
    if target.exists():
        raise CollectError(f"runs/{arguments.name} exists already")
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True,
                                text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise CollectError(f"no commit: {error}")
    header = f"written by tests/collect_run.py from commit {commit}"

    # everything is read before anything is written
    texts = {}
    pictures = []
    for level in arguments.levels:
        report = read_report(build / "signoff" / level / "report.json")
        texts[f"{level}_signoff.txt"] = check_lines(report)
        found = sorted((build / level / "reports").glob("*.png"))
        if not found:
            raise CollectError(f"no layout picture in {build / level / 'reports'}")
        pictures += [(picture, f"{level}_{picture.name}") for picture in found]
    summary = build / "signoff" / "summary.txt"
    try:
        lines = summary.read_text().splitlines()
    except OSError as error:
        raise CollectError(f"{summary} is missing or unreadable: {error}")
    if not lines:
        raise CollectError(f"{summary} is empty")
    for line in lines:
        if not SUMMARY_LINE.match(line):
            raise CollectError(f"{summary}: unexpected line: {line}")
    texts["summary.txt"] = lines

    # written to a scratch folder first, so that a failure leaves no partial run
    scratch = Path(tempfile.mkdtemp(dir="runs"))
    scratch.chmod(0o755)
    try:
        for picture, name in pictures:
            shutil.copyfile(picture, scratch / name)
        for name, body in texts.items():
            body = [ABSOLUTE_PATH.sub(r"\1", line) for line in body]
            (scratch / name).write_text("\n".join([header] + body) + "\n")
        scratch.rename(target)
    except BaseException:
        shutil.rmtree(scratch, ignore_errors=True)
        raise
    for path in sorted(target.iterdir()):
        print(path)


if __name__ == "__main__":
    try:
        main()
    except CollectError as error:
        print(f"collect_run: {error}", file=sys.stderr)
        sys.exit(1)
