#!/usr/bin/env python3
# ===========================================================================
# ci_run.py : CI steps in order, with times and a summary
# ===========================================================================
"""Run the CI steps one after another through make and summarize them.

Usage:
    ci_run.py --logs DIR --make "make -C ROOT" STEP[:NEEDED] ...

Each step runs as the make target ci-step-STEP, with its output in
DIR/STEP.log. A step whose needed step did not pass is not run and counts
as failed. The last line printed is "N passed, N failed", and the exit code
is 1 when any step failed.
"""

import argparse
import os
import shlex
import signal
import subprocess
import sys
import time

TAIL_LINES = 30


def duration(seconds):
    minutes, seconds = divmod(int(round(seconds)), 60)
    return f"{minutes:3d}:{seconds:02d}"


def run_step(command, log_path, limit):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            return process.wait(timeout=limit), False
        except subprocess.TimeoutExpired:
            # The whole group goes, so that no tool outlives its step
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return None, True


def tail(path):
    with open(path, errors="replace") as log:
        lines = log.readlines()
    return "".join("    " + line for line in lines[-TAIL_LINES:])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--make", default="make")
    parser.add_argument("--step-limit", type=float, default=60, help="minutes")
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    results = []
    passed = set()
    start = time.time()

    for entry in args.steps:
        name, _, needed = entry.partition(":")
        log_path = os.path.join(args.logs, name + ".log")
        if needed and needed not in passed:
            results.append((name, "not run", 0.0, f"needs {needed}"))
            print(f"---- {name}: not run, because {needed} did not pass", flush=True)
            continue

        print(f"---- {name}", flush=True)
        step_start = time.time()
        command = shlex.split(args.make) + [f"ci-step-{name}"]
        status, timed_out = run_step(command, log_path, args.step_limit * 60)
        seconds = time.time() - step_start

        if status == 0:
            passed.add(name)
            results.append((name, "pass", seconds, ""))
            print(f"     pass in {duration(seconds).strip()}", flush=True)
        else:
            reason = f"over {args.step_limit:g} min" if timed_out else f"exit {status}"
            results.append((name, "FAIL", seconds, reason))
            print(f"     FAIL ({reason}) in {duration(seconds).strip()}, end of {log_path}:", flush=True)
            print(tail(log_path), end="", flush=True)

    total = time.time() - start
    failed = len(results) - len(passed)
    lines = ["", f"{'Step':<16} {'Result':<8} {'Time':>6}  Note"]
    lines += [f"{name:<16} {result:<8} {duration(seconds):>6}  {note}" for name, result, seconds, note in results]
    lines += [f"{'total':<16} {'':<8} {duration(total):>6}", ""]
    summary = "\n".join(lines)
    with open(os.path.join(args.logs, "summary.txt"), "w") as record:
        record.write(summary + "\n")
    print(summary)
    print(f"{len(passed)} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
