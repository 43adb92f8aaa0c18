# ----------------------------------------------------------------------
# manifest.py
# Origin records and manifest of a views folder
# ----------------------------------------------------------------------

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

MANIFEST = "manifest.json"


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("manifest: git %s failed: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout.strip()


# Untracked files do not mark the tree dirty, as with git describe --dirty
def origin(run):
    return {
        "commit": git("rev-parse", "HEAD"),
        "dirty": bool(git("status", "--porcelain", "--untracked-files=no")),
        "run": run,
        "built": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
    }


def origin_path(work, name):
    return os.path.join(work, "origin", name + ".json")


def record(options):
    os.makedirs(os.path.join(options.work, "origin"), exist_ok=True)
    stamp = origin(options.run)
    for path in options.files:
        if not os.path.isfile(path):
            sys.exit("manifest: %s was not written" % path)
        with open(origin_path(options.work, os.path.basename(path)), "w") as handle:
            json.dump(stamp, handle, indent=2)
            handle.write("\n")


# ----------------------------------------------------------------------
# File kinds
# ----------------------------------------------------------------------

def describe(block, name):
    """View, corner and mode of a file, by its name."""
    escaped = re.escape(block)
    kinds = [
        (escaped + r"\.gds", "layout"),
        (escaped + r"\.lef", "abstract"),
        (escaped + r"\.v", "netlist"),
        (escaped + r"\.pg\.v", "netlist with supplies"),
        (escaped + r"_pin_order\.txt", "pin order"),
        (escaped + r"_(?P<corner>(ss|tt|ff)_\w+)\.lib", "timing model"),
        (escaped + r"_(?P<corner>max|nom|min)\.spef", "parasitics"),
        (escaped + r"_(?P<mode>func|shift)_(?P<corner>(ss|tt|ff)_\w+)\.sdc", "constraints"),
    ]
    for pattern, view in kinds:
        found = re.fullmatch(pattern, name)
        if found:
            fields = found.groupdict()
            # The timing models are written in the functional mode
            mode = "func" if view == "timing model" else fields.get("mode")
            return view, fields.get("corner"), mode
    return None


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def database_digests(work):
    """The database files that the views were written from, by sha1."""
    path = os.path.join(work, "database.sum")
    if not os.path.isfile(path):
        sys.exit("manifest: %s is missing" % path)
    digests = {}
    with open(path) as handle:
        for line in handle:
            sha1, name = line.split(None, 1)
            digests[name.strip()] = sha1
    return digests


def write(options):
    names = sorted(name for name in os.listdir(options.views)
                   if name != MANIFEST and os.path.isfile(os.path.join(options.views, name)))
    unknown = [name for name in names if describe(options.block, name) is None]
    if unknown:
        sys.exit("manifest: no view is named %s; remove it from %s" % (", ".join(unknown), options.views))

    files = []
    for name in names:
        view, corner, mode = describe(options.block, name)
        path = os.path.join(options.views, name)
        stamp_path = origin_path(options.work, name)
        if not os.path.isfile(stamp_path):
            sys.exit("manifest: no origin record for %s" % name)
        with open(stamp_path) as handle:
            stamp = json.load(handle)
        files.append({
            "file": name,
            "view": view,
            "corner": corner,
            "mode": mode,
            "kit": options.kit,
            "bytes": os.path.getsize(path),
            "sha256": digest(path),
            "run": stamp["run"],
            "commit": stamp["commit"],
            "dirty": stamp["dirty"],
            "built": stamp["built"],
        })

    manifest = {
        "block": options.block,
    }
    if options.configuration:
        manifest["configuration"] = options.configuration
    manifest.update({
        "kit": options.kit,
        "database": database_digests(options.work),
        "written": origin(options.run),
        "files": files,
    })
    with open(os.path.join(options.views, MANIFEST), "w") as handle:
        json.dump(manifest, handle, indent=2)
        handle.write("\n")
    print("manifest: %d files of %s" % (len(files), options.views))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    record_parser = commands.add_parser("record", help="note the commit and run of new files")
    record_parser.add_argument("--work", required=True)
    record_parser.add_argument("--run", required=True)
    record_parser.add_argument("files", nargs="+")

    write_parser = commands.add_parser("write", help="write the manifest of a views folder")
    write_parser.add_argument("--views", required=True)
    write_parser.add_argument("--work", required=True)
    write_parser.add_argument("--block", required=True)
    write_parser.add_argument("--kit", required=True, choices=["original", "updated"])
    write_parser.add_argument("--run", required=True)
    write_parser.add_argument("--configuration", default="",
                              help="a layout of the block other than its own, such as dfc_compact")

    options = parser.parse_args()
    if options.command == "record":
        record(options)
    else:
        write(options)


if __name__ == "__main__":
    main()
