#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutant_findings.py
# Findings that each planted mutant must cause
# ----------------------------------------------------------------------

import argparse
import re
import sys

RESET = re.compile(r"reset ([0-9.]+) ns: (core|report|both) ")
MISS = re.compile(r"MISS [0-9.]+ ns ")
RESULT_MISMATCH = re.compile(r"MISS ([0-9.]+) ns mismatch: (result_valid|result_data) "
                             r"is ([0-9a-fA-F]+) in the derivative, ([0-9a-fA-F]+) expected")
CASE_WORD = re.compile(r"MISS [0-9.]+ ns \S+: result word \d+ is [0-9a-f]{8}, expected [0-9a-f]{8}")
FORCED = re.compile(r"PROBE forced releases: (\d+)")
PEAK = re.compile(r"PROBE entries: peak taken (\d+)")


def read_lines(path):
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def first_miss(lines):
    for number, line in enumerate(lines):
        if MISS.match(line):
            return number, line
    return None, None


# A synchronizer asserts its output within three edges of its clock, so
# an output that differs within two report_clk cycles of the reset port
# falling was changed by the port itself.
SYNCHRONIZED_NS = 40.0


# ----------------------------------------------------------------------
# Lock-step runs
# ----------------------------------------------------------------------

def last_reset(lines, number):
    for line in reversed(lines[:number]):
        match = RESET.match(line)
        if match:
            return line, float(match.group(1)), match.group(2)
    return None, None, None


# The result link output changes before the report reset has passed its
# synchronizer: the first mismatch is a result output, within two
# report_clk cycles of a reset that includes the report side.
def reset_output(lines):
    number, miss = first_miss(lines)
    if miss is None:
        return None, "no MISS line"
    match = RESULT_MISMATCH.match(miss)
    if not match:
        return None, "the first MISS is not a result output: " + miss
    reset, reset_ns, kind = last_reset(lines, number)
    if reset is None or kind == "core" or float(match.group(1)) - reset_ns > SYNCHRONIZED_NS:
        return None, ("the first MISS is not within %.0f ns of a report reset: %s"
                      % (SYNCHRONIZED_NS, miss))
    return "%s, after '%s'" % (miss, reset), None


# A normal event pairs differently: the first mismatch is the
# classification word of the same event, in pairing or score, away from
# any reset.
def partner_changed(lines):
    number, miss = first_miss(lines)
    if miss is None:
        return None, "no MISS line"
    match = RESULT_MISMATCH.match(miss)
    if not match or match.group(2) != "result_data":
        return None, "the first MISS is not a result word: " + miss
    derivative, frozen = int(match.group(3), 16), int(match.group(4), 16)
    if derivative >> 31 or frozen >> 31 or (derivative >> 20) & 0x1FF != (frozen >> 20) & 0x1FF:
        return None, "the first MISS is not one event's classification word: " + miss
    _, reset_ns, _ = last_reset(lines, number)
    if reset_ns is not None and float(match.group(1)) - reset_ns < 10 * SYNCHRONIZED_NS:
        return None, "the first MISS follows a reset: " + miss
    return miss, None


# ----------------------------------------------------------------------
# Case bench runs
# ----------------------------------------------------------------------

def probe_count(lines, pattern):
    for line in lines:
        match = pattern.match(line)
        if match:
            return int(match.group(1))
    return None


# Releases forced where the clean RTL forces none, and a result word that
# differs from the model's because of them
def forced_release(lines):
    forced = probe_count(lines, FORCED)
    if forced is None:
        return None, "no forced release count from the probe"
    if forced == 0:
        return None, "no release was forced"
    _, miss = first_miss(lines)
    if miss is None or not CASE_WORD.match(miss):
        return None, "the first MISS is not a result word: %s" % miss
    return "%s, %d forced releases" % (miss, forced), None


# The clean RTL: the case passes, fills the delay line to at least the
# given number of taken entries and forces no release.
def clean_case(lines, peak_needed):
    if "BENCH PASS" not in lines or any(MISS.match(line) for line in lines):
        return None, "no BENCH PASS"
    forced = probe_count(lines, FORCED)
    peak = probe_count(lines, PEAK)
    if forced is None or peak is None:
        return None, "no probe lines"
    if forced != 0:
        return None, "%d releases forced" % forced
    if peak < peak_needed:
        return None, "peak of %d taken entries, %d needed" % (peak, peak_needed)
    return "BENCH PASS, peak %d taken entries, no forced release" % peak, None


FINDINGS = {
    "reset_output": reset_output,
    "partner_changed": partner_changed,
    "forced_release": forced_release,
}


def main():
    parser = argparse.ArgumentParser(description="Judge the run of a planted mutant.")
    parser.add_argument("finding", choices=sorted(FINDINGS) + ["clean_case"])
    parser.add_argument("log")
    parser.add_argument("--peak", type=int, default=0,
                        help="taken entries that a clean case must reach")
    parser.add_argument("--name", default="")
    arguments = parser.parse_args()

    lines = read_lines(arguments.log)
    if arguments.finding == "clean_case":
        found, problem = clean_case(lines, arguments.peak)
    else:
        found, problem = FINDINGS[arguments.finding](lines)
    if problem:
        print("FAIL %s: %s (%s)" % (arguments.name, problem, arguments.log))
        return 1
    print("%s: %s" % (arguments.name, found))
    return 0


if __name__ == "__main__":
    sys.exit(main())
