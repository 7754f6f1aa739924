#!/usr/bin/env python3
"""Pass only when an eqcheck run ended not proved by its own verdict, with a diagnosis that names a register."""

import argparse
import json
import re
import sys
from pathlib import Path

# eqcheck's exit codes for a verdict of its own; 3 to 5 and anything else are refusals or crashes
VERDICTS = {1: ("NOT EQUIVALENT", "NOT_EQUIVALENT", "DIFFERENT"), 2: ("INCONCLUSIVE",)}


def judge(report_path, status, register):
    if status not in VERDICTS:
        return [f"exit status {status} is no verdict of the checker (1 not equivalent, 2 no answer)"]
    if not report_path.is_file():
        return [f"{report_path} is missing"]
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        return [f"{report_path} cannot be read: {error}"]
    problems = []
    verdict = str(report.get("verdict", ""))
    if report.get("exit_code") != status:
        problems.append(f"the report's exit code {report.get('exit_code')} is not the run's {status}")
    if verdict.upper() not in VERDICTS[status]:
        problems.append(f"the report's verdict {verdict!r} does not go with exit status {status}")
    diagnosis = report.get("diagnosis")
    if not isinstance(diagnosis, dict):
        return problems + ["the report has no diagnosis"]
    failing = diagnosis.get("failing") or []
    named = [entry for entry in failing if isinstance(entry, dict)
             and any(str(entry.get(side, "")).startswith(register) for side in ("golden", "candidate"))]
    if not named:
        points = [entry.get("candidate", entry.get("golden")) for entry in failing if isinstance(entry, dict)]
        problems.append(f"the diagnosis names {points or 'no point'} as differing, not {register}")
    return problems


def verdict_status(result_path):
    """Exit status that the run's own last verdict line states, or None."""
    if not result_path.is_file():
        return None
    found = re.findall(r"\] Verdict: [A-Z ]+ \(exit (\d+)\)", result_path.read_text(errors="replace"))
    return int(found[-1]) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path, help="the run's report_json")
    parser.add_argument("--result", required=True, type=Path, help="the run's printed output")
    parser.add_argument("--register", required=True, help="register that the diagnosis must name as differing")
    args = parser.parse_args()
    status = verdict_status(args.result)
    if status is None:
        print(f"proof outcome: {args.result} holds no verdict line, so the run ended without one")
        print("proof outcome: FAIL, this is not the expected not-proved verdict")
        return 1
    args.status = status
    problems = judge(args.report, args.status, args.register)
    for problem in problems:
        print(f"proof outcome: {problem}")
    if problems:
        print("proof outcome: FAIL, this is not the expected not-proved verdict")
        return 1
    print(f"proof outcome: not proved (exit {args.status}), the diagnosis names {args.register}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
