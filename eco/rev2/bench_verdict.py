#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bench_verdict.py
# Verdict on the revision 2 testbench logs
# ----------------------------------------------------------------------

"""Reads the log and exit status of each testbench run.

With --expect pass every run must pass with no miss. With --expect
revision1 the block is one of revision 1, and every run must fail at the
revision 2 items and nowhere else: each unpaired word at or above the
threshold reads class 1, each identity readback reads the old code, and
no other miss, error or assertion appears. A log that cannot be read or
lacks the summary line fails in both cases.
"""

import argparse
import os
import re
import sys

SUMMARY = re.compile(r"^revision 2: (\d+) unpaired words, (\d+) at or above the threshold, "
                     r"(\d+) of class 1; (\d+) identity reads, (\d+) wrong; (-?\d+) other misses$")
MISS = re.compile(r"^MISS \S+ ns \S+: (.*)$")
CLOSING_ERROR = re.compile(r"^ERROR: \S+: (\d+) misses in case (\S+)$")
ERROR_CONTEXT = re.compile(r"^\s+Time: \d+\s+Scope: dfc_tb\.end_run$")
TROUBLE = re.compile(r"ERROR|Error|FATAL|Fatal|[Aa]ssert|failed|Segmentation|timeout")
ITEMS = ("revision 2 class:", "revision 2 identity:")


def read_run(folder, test):
    """Returns the figures of one run and the problems that its log shows."""
    run = {"test": test, "problems": [], "misses": [], "errors": [], "bench": []}
    log_path = os.path.join(folder, test + ".log")
    status_path = os.path.join(folder, test + ".status")
    try:
        with open(log_path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
        with open(status_path) as handle:
            run["status"] = int(handle.read().strip())
    except (OSError, ValueError) as problem:
        run["problems"].append("cannot read the run: %s" % problem)
        return run

    summary = None
    previous_closing = False
    for line in lines:
        match = SUMMARY.match(line)
        if match:
            summary = [int(value) for value in match.groups()]
            continue
        if line in ("BENCH PASS", "BENCH FAIL"):
            run["bench"].append(line)
            continue
        match = MISS.match(line)
        if match:
            run["misses"].append(match.group(1))
            continue
        match = CLOSING_ERROR.match(line)
        if match:
            run["errors"].append(int(match.group(1)))
            previous_closing = True
            continue
        if previous_closing and ERROR_CONTEXT.match(line):
            previous_closing = False
            continue
        previous_closing = False
        if TROUBLE.search(line):
            run["problems"].append("unexpected line: %s" % line.strip()[:160])

    if summary is None:
        run["problems"].append("no revision 2 summary line")
        return run
    (run["unpaired"], run["passing"], run["class_misses"], run["identity_reads"],
     run["identity_misses"], run["other_misses"]) = summary
    if len(run["bench"]) != 1:
        run["problems"].append("%d BENCH lines" % len(run["bench"]))
    return run


def judge_pass(run):
    problems = list(run["problems"])
    if "status" in run and run["status"] != 0:
        problems.append("exit status %d" % run["status"])
    if run["bench"] != ["BENCH PASS"]:
        problems.append("no BENCH PASS")
    for miss in run["misses"]:
        problems.append("miss: %s" % miss[:160])
    if run["errors"]:
        problems.append("the run closed with an error")
    return problems


def judge_revision1(run):
    problems = list(run["problems"])
    if "unpaired" not in run:
        return problems
    if run["status"] != 1:
        problems.append("exit status %d, where a failed run gives 1" % run["status"])
    if run["bench"] != ["BENCH FAIL"]:
        problems.append("no BENCH FAIL")
    if run["other_misses"] != 0:
        problems.append("%d misses outside the revision 2 items" % run["other_misses"])
    if run["class_misses"] != run["passing"]:
        problems.append("%d unpaired words of class 1, where %d are at or above the threshold"
                        % (run["class_misses"], run["passing"]))
    if run["identity_misses"] != run["identity_reads"]:
        problems.append("%d of %d identity readbacks wrong"
                        % (run["identity_misses"], run["identity_reads"]))
    if run["class_misses"] + run["identity_misses"] == 0:
        problems.append("the run did not fail at a revision 2 item")
    for miss in run["misses"]:
        if not miss.startswith(ITEMS):
            problems.append("miss outside the revision 2 items: %s" % miss[:160])
    if run["errors"] != [run["class_misses"] + run["identity_misses"]]:
        problems.append("closing error %s against %d revision 2 misses"
                        % (run["errors"], run["class_misses"] + run["identity_misses"]))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--expect", choices=("pass", "revision1"), required=True)
    parser.add_argument("--logs", required=True, help="folder of TEST.log and TEST.status")
    parser.add_argument("tests", nargs="+")
    arguments = parser.parse_args()

    judge = judge_pass if arguments.expect == "pass" else judge_revision1
    totals = {"passing": 0, "class_misses": 0, "identity_reads": 0, "identity_misses": 0}
    failed = False

    print("%-13s %8s %9s %8s %9s %8s %6s  %s" % ("test", "unpaired", "at/above", "class 1",
                                                  "identity", "wrong", "other", "outcome"))
    for test in arguments.tests:
        run = read_run(arguments.logs, test)
        problems = judge(run)
        if "unpaired" in run:
            for key in totals:
                totals[key] += run[key]
            print("%-13s %8d %9d %8d %9d %8d %6d  %s"
                  % (test, run["unpaired"], run["passing"], run["class_misses"],
                     run["identity_reads"], run["identity_misses"], run["other_misses"],
                     run["bench"][-1] if run["bench"] else "no BENCH line"))
        else:
            print("%-13s %s" % (test, "no figures"))
        for problem in problems:
            print("FAIL %s: %s" % (test, problem))
        failed |= bool(problems)

    # The runs together must reach both items
    if totals["passing"] == 0:
        print("FAIL no run holds an unpaired word at or above the threshold")
        failed = True
    if totals["identity_reads"] == 0:
        print("FAIL no run reads the identity register")
        failed = True
    if arguments.expect == "revision1" and (totals["class_misses"] == 0 or totals["identity_misses"] == 0):
        print("FAIL the runs did not fail at both revision 2 items")
        failed = True

    if failed:
        print("bench verdict: NOT as expected (%s)" % arguments.expect)
        return 1
    if arguments.expect == "pass":
        print("bench verdict: as expected, %d runs pass with %d unpaired words at or above the "
              "threshold and %d identity readbacks checked"
              % (len(arguments.tests), totals["passing"], totals["identity_reads"]))
    else:
        print("bench verdict: as expected, %d runs fail at the revision 2 items alone "
              "(%d unpaired words of class 1, %d identity readbacks of the old code)"
              % (len(arguments.tests), totals["class_misses"], totals["identity_misses"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
