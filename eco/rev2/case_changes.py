#!/usr/bin/env python3
# ----------------------------------------------------------------------
# case_changes.py
# Revision 2 cases against the frozen ones
# ----------------------------------------------------------------------

"""Compares the cases that the revision 2 model wrote with the frozen ones.

Stimulus and count files must be equal. An expected word may differ only
where revision 2 changed the function: an unpaired classification word
whose class falls from 1 to 0, or an identity readback whose code moves
from 0xDFC1 to 0xDFC2. Every other difference fails, and so do cases
without either change.
"""

import argparse
import filecmp
import os
import sys


def data_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def change_kind(frozen, revised):
    """The revision 2 item that explains one changed word, else None."""
    if frozen >> 30 == 0 and revised == frozen & ~(1 << 29) and frozen >> 29 & 1:
        return "class"
    identity = frozen >> 30 == 2 and (frozen >> 20) & 15 == 6
    if identity and frozen & 0xFFFF == 0xDFC1 and revised == (frozen & ~0xFFFF) | 0xDFC2:
        return "identity"
    return None


def compare_case(frozen_folder, revised_folder):
    counts = {"class": 0, "identity": 0, "words": 0}
    problems = []
    frozen_files = sorted(os.listdir(frozen_folder))
    revised_files = sorted(os.listdir(revised_folder))
    if frozen_files != revised_files:
        problems.append("files differ: %s against %s" % (frozen_files, revised_files))
        return counts, problems

    for name in frozen_files:
        if not name.startswith("expected"):
            if not filecmp.cmp(os.path.join(frozen_folder, name), os.path.join(revised_folder, name),
                               shallow=False):
                problems.append("%s differs" % name)
            continue
        frozen = data_lines(os.path.join(frozen_folder, name))
        revised = data_lines(os.path.join(revised_folder, name))
        if len(frozen) != len(revised):
            problems.append("%s: %d lines against %d" % (name, len(revised), len(frozen)))
            continue
        counts["words"] += len(frozen)
        for number, (old, new) in enumerate(zip(frozen, revised), 1):
            if old == new:
                continue
            kind = change_kind(int(old, 16), int(new, 16))
            if kind is None:
                problems.append("%s word %d: %s became %s" % (name, number, old, new))
            else:
                counts[kind] += 1
    return counts, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen", help="folder of the frozen cases")
    parser.add_argument("revised", help="folder of the revision 2 cases")
    arguments = parser.parse_args()

    cases = sorted(os.listdir(arguments.revised))
    if not cases:
        print("FAIL no revision 2 cases in %s" % arguments.revised)
        return 1

    failed = False
    totals = {"class": 0, "identity": 0}
    for case in cases:
        frozen_folder = os.path.join(arguments.frozen, case)
        if not os.path.isdir(frozen_folder):
            print("FAIL %s: no frozen case" % case)
            failed = True
            continue
        counts, problems = compare_case(frozen_folder, os.path.join(arguments.revised, case))
        for problem in problems:
            print("FAIL %s: %s" % (case, problem))
        failed |= bool(problems)
        for kind in totals:
            totals[kind] += counts[kind]
        print("%-13s %5d expected words, %4d class changes, %d identity changes"
              % (case, counts["words"], counts["class"], counts["identity"]))

    if failed:
        print("case changes: differences beyond revision 2")
        return 1
    for kind, total in totals.items():
        if total == 0:
            print("FAIL no %s change in any case, so revision 2 is not in the model" % kind)
            failed = True
    if failed:
        return 1
    print("case changes: %d cases, stimulus equal, expected words changed only by revision 2"
          % len(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
