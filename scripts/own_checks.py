#!/usr/bin/env python3
import argparse
import pathlib
import sys


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        fields = line.split(maxsplit=1)
        if fields and ":" not in fields[0]:
            keys.add(fields[0])
    return keys


def sign_off_result(folder):
    log = folder / "sign-off.log"
    exit_file = folder / "sign-off.exit"
    verdicts = []
    if log.exists():
        verdicts = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith("SIGNOFF ")]
    verdict = verdicts[-1] if verdicts else "no verdict"
    if not exit_file.exists():
        return "FAIL", False, f"{verdict}, the command did not end"
    code = exit_file.read_text().strip()
    if code == "0" and verdict.startswith("SIGNOFF PASS"):
        return "PASS", False, verdict
    # OPEN exits 0, but only PASS is signed off.
    if code == "0" and verdict.startswith("SIGNOFF OPEN"):
        return "FAIL", True, f"{verdict}, listed: every failure is on the sign-off's own pending rows"
    return "FAIL", False, f"{verdict}, exit {code}"


def target_result(folder, target):
    status = folder / f"{target}.status"
    if not status.exists():
        return "FAIL", "no status, the target did not run"
    text = status.read_text().strip()
    if text == "PASS":
        return "PASS", ""
    if text == "FAIL":
        return "FAIL", "did not end with exit 0"
    return "FAIL", f"unreadable status {text!r}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--status", type=pathlib.Path, required=True)
    parser.add_argument("--pending", type=pathlib.Path, required=True)
    parser.add_argument("rows", nargs="*", help="TARGET=KEY")
    args = parser.parse_args()

    table = {}
    for row in args.rows:
        target, _, key = row.partition("=")
        if not target or not key or ":" in key or target in table:
            parser.error(f"bad row {row!r}")
        table[target] = key
    pending = pending_keys(args.pending)

    listed = []
    unlisted = []
    lines = []
    result, is_listed, text = sign_off_result(args.status)
    if result == "FAIL":
        (listed if is_listed else unlisted).append("sign-off")
        text = text if is_listed else f"UNLISTED {text}"
    lines.append(("sign-off", result, text))

    targets_file = args.status / "targets"
    targets = targets_file.read_text().split() if targets_file.exists() else []
    if not targets:
        unlisted.append("own checks")
        lines.append(("own checks", "FAIL", f"UNLISTED no target recorded in {targets_file}"))
    for target in targets:
        result, text = target_result(args.status, target)
        key = table.get(target)
        if result == "PASS":
            if key in pending:
                text = f"pending still lists {key}"
        elif key in pending:
            listed.append(target)
            text = f"listed miss {key}, {text}"
        else:
            unlisted.append(target)
            text = f"UNLISTED {text}" + (f", {key} is not in {args.pending}" if key else "")
        lines.append((target, result, text))

    width = max(len(name) for name, _, _ in lines)
    print("OWN CHECKS")
    for name, result, text in lines:
        print(f"{name:<{width}}  {result}  {text}".rstrip())
    failed = len(listed) + len(unlisted)
    if unlisted:
        print("UNLISTED " + " ".join(unlisted))
    if failed:
        print(f"OWN CHECKS FAILED: {failed} of {len(lines)} failed, {len(listed)} listed in {args.pending}"
              f" ({' '.join(listed) or 'none'}), {len(unlisted)} unlisted ({' '.join(unlisted) or 'none'})")
        return 1
    print(f"OWN CHECKS PASSED: {len(lines)} of {len(lines)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
