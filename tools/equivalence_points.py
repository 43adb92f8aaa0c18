#!/usr/bin/env python3
# ----------------------------------------------------------------------
# equivalence_points.py
# Differing compare points of a netlist, mended one at a time
# ----------------------------------------------------------------------

"""Counts the compare points at which a netlist differs from the RTL, with
eqcheck's search for open points under registers paired by name, in the
folder that the project's equivalence check prepared (in/ref.v, in/net.v,
job.yaml). The netlist is run as it is, with the gates of the patch that
feed one register pin (a mend) applied alone, and with the whole patch.

It passes when the netlist differs at exactly the points of the mends
(one each, or the count that a mend's label gives as LABEL:COUNT), each
mend takes away its own points and no other, and the whole patch leaves
the netlist equivalent to the RTL.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

PATCHER = Path(__file__).resolve().parent.parent / "flow" / "dfc_compact_eco" / "patch_netlist.py"


def run_case(folder, job, patch, label, sinks):
    """(exit code, points that differ, points named) of one case."""
    netlist = "in/net_%s.v" % label
    if sinks == []:
        (folder / netlist).write_text((folder / "in/net.v").read_text())
    else:
        subprocess.run(["python3", str(PATCHER), "--netlist", str(folder / "in/net.v"), "--patch", patch,
                        "--sinks", "all" if sinks is None else ",".join(sinks), "--out", str(folder / netlist)],
                       check=True, stdout=subprocess.DEVNULL)

    # Registers paired by name, no hints, and one sweep that counts the
    # points left
    lines = []
    for line in job.splitlines():
        if line.startswith(("hints:", "report_json:", "log_file:", "search:", "registers:")):
            continue
        lines.append(line.replace("'in/net.v'", "'%s'" % netlist))
    lines += ["search: points", "registers: paired",
              "report_json: 'points_%s.json'" % label, "log_file: 'points_%s.log'" % label]
    (folder / ("points_%s.yaml" % label)).write_text("\n".join(lines) + "\n")
    status = subprocess.run(["eqcheck", "--config", "points_%s.yaml" % label], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    report = json.loads((folder / ("points_%s.json" % label)).read_text())
    if status == 0 and report.get("verdict") == "EQUIVALENT":
        return status, 0, []
    found = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", report.get("why", ""))
    if not found or found.group(2) != "0":
        return status, None, []
    named = [point["candidate"] for point in report.get("diagnosis", {}).get("failing", [])]
    return status, int(found.group(1)), named


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder of the equivalence check, with in/ref.v, in/net.v and job.yaml")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--mend", action="append", required=True,
                        help="LABEL[:COUNT]=INSTANCE/PIN=PATTERN: the pin whose gates mend the COUNT points "
                             "(default 1) that PATTERN names")
    options = parser.parse_args()

    folder = Path(options.folder).resolve()
    job = (folder / "job.yaml").read_text()
    mends = []
    points = {}
    for mend in options.mend:
        label, sink, pattern = mend.split("=", 2)
        label, _, count = label.partition(":")
        points[label] = int(count or 1)
        mends.append((label, [sink], pattern))
    total = sum(points.values())

    failed = []
    status, count, named = run_case(folder, job, options.patch, "base", [])
    print("netlist as it is:     %s points differ, named: %s" % (count, ", ".join(named) or "none"))
    if count != total:
        failed.append("the netlist differs at %s points, not %d" % (count, total))
    for point in named:
        if not any(re.search(pattern, point) for _, _, pattern in mends):
            failed.append("the point %s differs, which no mend names" % point)

    for label, sinks, pattern in mends:
        status, count, named = run_case(folder, job, options.patch, label, sinks)
        print("%-20s  %s points differ, named: %s" % (label + " mended:", count, ", ".join(named) or "none"))
        if count != total - points[label]:
            failed.append("with %s mended, %s points differ, not %d" % (label, count, total - points[label]))
        for point in named:
            if re.search(pattern, point):
                failed.append("with %s mended, %s still differs" % (label, point))
            elif not any(re.search(other, point) for _, _, other in mends):
                failed.append("with %s mended, the point %s differs, which no mend names" % (label, point))

    status, count, named = run_case(folder, job, options.patch, "all", None)
    print("whole patch:          %s points differ" % count)
    if status != 0 or count != 0:
        failed.append("the netlist with the whole patch is not proved equivalent (exit %d)" % status)

    for message in failed:
        print("FAIL equivalence points: %s" % message)
    if failed:
        return 1
    print("equivalence points: the netlist differs at exactly the %d points of the patch's %d mends"
          % (total, len(mends)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
