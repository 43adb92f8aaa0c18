#!/usr/bin/env python3
# ----------------------------------------------------------------------
# case_bench.py
# Case folder plusarg for a testbench copy, and run verdicts
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

# Each source line, exactly once, and what replaces it. Only the folder
# that the cases are read from changes.
EDITS = (
    ('  string  test_name        = "";\n',
     '  string  test_name        = "";\n'
     '  string  case_root        = "tests/cases/";\n'),
    ('    string folder = {"tests/cases/", test_name, "/"};\n',
     '    string folder = {case_root, test_name, "/"};\n'),
    ('    string path = {"tests/cases/", test_name, "/normal", phase == 0 ? "" : "1", ".hex"};\n',
     '    string path = {case_root, test_name, "/normal", phase == 0 ? "" : "1", ".hex"};\n'),
    ('    load_phase(0);\n',
     '    void\'($value$plusargs("case_root=%s", case_root));\n'
     '    load_phase(0);\n'),
)


def patch(source, target):
    with open(source) as handle:
        text = handle.read()
    for old, new in EDITS:
        found = text.count(old)
        if found != 1:
            print("FAIL %s: expected once, found %d times: %s" % (source, found, old.strip()))
            return 1
        text = text.replace(old, new)
    if text.count('"tests/cases/"') != 1:
        print("FAIL %s: the case folder is still named outside case_root" % source)
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)
    print("case_root plusarg in %s (%d edits)" % (target, len(EDITS)))
    return 0


# ----------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------

# What the probe must show for a case, beyond BENCH PASS
PROBE_NEEDS = {
    "banks": ("conflict", "crossings", "other bank", "full"),
    "both_banks/reset_core": ("both banks at core reset",),
    "both_banks/reset_report": ("both banks at report reset",),
}


def read_run(log_path):
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    run = {"lines": lines, "pass": False, "fail": False, "misses": 0, "probe": {}}
    for line in lines:
        if line == "BENCH PASS":
            run["pass"] = True
        elif line == "BENCH FAIL" or line.startswith("%Error") or "$error" in line:
            run["fail"] = True
        elif line.startswith("MISS "):
            run["misses"] += 1
    run["pass"] = run["pass"] and not run["fail"]

    probe = run["probe"]
    resets = []
    for line in lines:
        match = re.match(r"PROBE simulated ([0-9.]+) us", line)
        if match:
            probe["simulated_us"] = float(match.group(1))
        match = re.match(r"PROBE entries: peak taken (\d+), peak in the delay line (\d+)", line)
        if match:
            probe["peak_taken"] = int(match.group(1))
            probe["peak_line"] = int(match.group(2))
        match = re.match(r"PROBE crossings (511-512|1023-0): write (\d+), key fetch (\d+), head (\d+)",
                         line)
        if match:
            probe[match.group(1)] = tuple(int(match.group(k)) for k in (2, 3, 4))
        match = re.match(r"PROBE payload reads: (\d+), bank 0 (\d+), bank 1 (\d+), other bank than "
                         r"the head (\d+), other bank than the write pointer (\d+)", line)
        if match:
            probe["payload"] = tuple(int(match.group(k)) for k in range(1, 6))
        match = re.match(r"PROBE forced releases: (\d+), the first with (-?\d+) entries taken "
                         r"and (-?\d+) in the delay line", line)
        if match:
            probe["forced"] = tuple(int(match.group(k)) for k in (1, 2, 3))
        match = re.match(r"PROBE same cycle release, write and payload read: (\d+)", line)
        if match:
            probe["conflict"] = int(match.group(1))
        match = re.match(r"PROBE same cycle key fetch, write and payload read: (\d+)", line)
        if match:
            probe["fetch_conflict"] = int(match.group(1))
        match = re.match(r"PROBE reset (core alone|report alone|both) at [0-9.]+ ns: (\d+) entries "
                         r"taken, delay line (\d+) in bank 0 and (\d+) in bank 1", line)
        if match:
            resets.append((match.group(1), int(match.group(2)), int(match.group(3)),
                           int(match.group(4))))
    probe["resets"] = resets
    return run


def probe_problems(name, probe):
    problems = []
    for need in PROBE_NEEDS.get(name, ()):
        if need == "conflict" and not probe.get("conflict"):
            problems.append("no cycle with a release, a write and a payload read in more than one bank")
        elif need == "crossings":
            for boundary in ("511-512", "1023-0"):
                counts = probe.get(boundary, (0, 0, 0))
                if min(counts) == 0:
                    problems.append("write, key fetch and head do not all cross %s" % boundary)
        elif need == "full":
            taken, in_line = probe.get("forced", (0, 0, 0))[1:]
            if probe.get("peak_taken", 0) < 1024 or taken != 1024:
                problems.append("no release forced at 1024 entries taken")
            elif in_line > 1024 - 48:
                problems.append("the first forced release found %d entries in the delay line, "
                                "so the slots' entries were not counted" % in_line)
        elif need == "other bank" and not probe.get("payload", (0,) * 5)[3]:
            problems.append("no payload read in the other bank from the head")
        elif need.startswith("both banks at"):
            kind = "core alone" if "core" in need else "report alone"
            if not any(reset[0] == kind and reset[2] and reset[3] for reset in probe["resets"]):
                problems.append("no %s reset while both banks held entries" % kind)
    return problems


def summary_row(name, run, wall):
    probe = run["probe"]
    low = probe.get("511-512", ("-",) * 3)
    wrap = probe.get("1023-0", ("-",) * 3)
    resets = ["%s %d/%d" % (kind.split()[0], bank0, bank1)
              for kind, _, bank0, bank1 in probe["resets"] if kind != "both"][:2]
    return "%-26s %-5s %9s %6s %5s %11s %11s %6s %s" % (
        name, "pass" if run["pass"] else "FAIL",
        "%.1f" % probe["simulated_us"] if "simulated_us" in probe else "-",
        wall, probe.get("peak_taken", "-"),
        "%s/%s/%s" % low, "%s/%s/%s" % wrap, probe.get("conflict", "-"),
        ", ".join(resets))


def verdict(arguments):
    failed = []
    rows = []
    for name in arguments.cases:
        stem = name.replace("/", "_")
        log_path = os.path.join(arguments.logs, stem + ".log")
        if not os.path.exists(log_path):
            failed.append("%s: no log" % name)
            continue
        wall = "-"
        time_path = os.path.join(arguments.logs, stem + ".time")
        if os.path.exists(time_path):
            with open(time_path) as handle:
                wall = handle.read().split()[-1]
        run = read_run(log_path)
        rows.append(summary_row(name, run, wall))

        if arguments.expect == "pass":
            if not run["pass"]:
                failed.append("%s: no BENCH PASS (%d misses)" % (name, run["misses"]))
            if arguments.probe:
                if "simulated_us" not in run["probe"] or "peak_taken" not in run["probe"]:
                    failed.append("%s: no probe lines" % name)
                failed.extend("%s: %s" % (name, problem)
                              for problem in probe_problems(name, run["probe"]))
        elif run["pass"] or not run["fail"] or run["misses"] == 0:
            failed.append("%s: expected BENCH FAIL with misses, got %s" %
                          (name, "BENCH PASS" if run["pass"] else "no verdict"))

    print("%-26s %-5s %9s %6s %5s %11s %11s %6s %s" % (
        "case", "bench", "sim us", "wall s", "peak", "511-512", "1023-0", "confl.",
        "resets alone (bank 0/bank 1)"))
    for row in rows:
        print(row)
    for problem in failed:
        print("FAIL " + problem)
    if failed:
        names = {problem.split(":")[0] for problem in failed}
        print("case bench: %d of %d runs not as expected" % (len(names), len(arguments.cases)))
        return 1
    print("case bench: all %d runs as expected (%s)" % (len(arguments.cases), arguments.expect))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Case bench copy and verdicts.")
    commands = parser.add_subparsers(dest="command", required=True)
    patch_command = commands.add_parser("patch", help="write the testbench copy")
    patch_command.add_argument("source")
    patch_command.add_argument("target")
    verdict_command = commands.add_parser("verdict", help="judge the run logs")
    verdict_command.add_argument("--logs", required=True)
    verdict_command.add_argument("--expect", choices=("pass", "fail"), default="pass")
    verdict_command.add_argument("--probe", action="store_true",
                                 help="the runs carry the probe of the delay line")
    verdict_command.add_argument("cases", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "patch":
        return patch(arguments.source, arguments.target)
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
