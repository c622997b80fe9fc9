#!/usr/bin/env python3
# ============================================================================
# content_times.py : source times that follow content for kept builds
# ============================================================================

"""Run as: python3 scripts/content_times.py BUILD_DIR

A new checkout gives every file the time of the checkout, so make would redo
a kept build folder from synthesis. Each tracked file whose content the build
folder has seen gets back the time at which that content was first seen. A
new or changed file keeps its own time, so the stages that read it are redone.
"""

import hashlib
import json
import os
import subprocess
import sys
import tempfile


def tracked_files(root):
    result = subprocess.run(["git", "ls-files", "-z"], cwd=root,
                            capture_output=True, check=True)
    return [name for name in result.stdout.decode().split("\0") if name]


def content_hash(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: content_times.py BUILD_DIR")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    build = sys.argv[1]
    if not os.path.isdir(build):
        print(f"content_times: no build folder {build}, source times left as they are",
              file=sys.stderr)
        return
    try:
        names = tracked_files(root)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"content_times: no file list from git ({error}), source times left as they are",
              file=sys.stderr)
        return

    table_path = os.path.join(build, "content_times.json")
    table = {}
    if os.path.exists(table_path):
        with open(table_path) as handle:
            table = json.load(handle)

    restored = recorded = 0
    for name in names:
        path = os.path.join(root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        digest = content_hash(path)
        entry = table.get(name)
        if entry and entry["sha1"] == digest:
            if os.stat(path).st_mtime_ns != entry["mtime_ns"]:
                os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
                restored += 1
        else:
            table[name] = {"sha1": digest, "mtime_ns": os.stat(path).st_mtime_ns}
            recorded += 1

    if recorded:
        handle, scratch = tempfile.mkstemp(dir=build, prefix=".content_times.")
        with os.fdopen(handle, "w") as out:
            json.dump(table, out, indent=0, sort_keys=True)
        os.chmod(scratch, 0o644)
        os.replace(scratch, table_path)
    if restored or recorded:
        print(f"content_times: {restored} source times restored, {recorded} recorded",
              file=sys.stderr)


if __name__ == "__main__":
    main()
