#!/usr/bin/env python3
"""Content of each flow stage's inputs, so that a stage is redone only when they change.

make compares dates, and a checkout laid anew, or a build folder kept from an earlier
session, gives every file a new date. After each stage, 'record' writes beside its output
the SHA-256 of the output and of every prerequisite. 'restore', which flow/Makefile runs
before it reads its rules, then goes through the recorded stages in the order that they
ran and dates each output just after its newest input when every hash still matches, or
at the epoch when one differs, so that make redoes that stage and every stage after it.
An output without a record is left as it is.

    stage_inputs.py record PROJECT_ROOT OUTPUT INPUT...
    stage_inputs.py restore PROJECT_ROOT BUILD_DIR

Paths are kept relative to the build folder or to the project's root, so that a record
holds in another checkout or build folder.
"""

import hashlib
import json
import os
import sys
import time

SUFFIX = ".inputs"
CACHE = "stage_hashes.json"


class Hashes:
    """SHA-256 of files, cached by path, size and date in the build folder."""

    def __init__(self, build_dir):
        self.path = os.path.join(build_dir, CACHE)
        try:
            with open(self.path) as handle:
                self.cache = json.load(handle)
        except (OSError, ValueError):
            self.cache = {}

    def key(self, path):
        status = os.stat(path)
        return f"{status.st_size}:{status.st_mtime_ns}"

    def get(self, path):
        path = os.path.abspath(path)
        key = self.key(path)
        entry = self.cache.get(path)
        if entry and entry[0] == key:
            return entry[1]
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
        value = digest.hexdigest()
        self.cache[path] = [key, value]
        return value

    def moved(self, path, value):
        """Record a file whose date was just changed, with its known hash."""
        path = os.path.abspath(path)
        self.cache[path] = [self.key(path), value]

    # Makes run side by side each save the cache, so each writes its own temporary file.
    def save(self):
        temporary = f"{self.path}.{os.getpid()}.tmp"
        with open(temporary, "w") as handle:
            json.dump(self.cache, handle)
        os.replace(temporary, self.path)


def relative(path, root, build_dir):
    """A path as 'build:REL', 'project:REL' or absolute."""
    path = os.path.abspath(path)
    for prefix, base in (("build:", build_dir), ("project:", root)):
        base = os.path.abspath(base)
        if path.startswith(base + os.sep):
            return prefix + os.path.relpath(path, base)
    return path


def absolute(name, root, build_dir):
    for prefix, base in (("build:", build_dir), ("project:", root)):
        if name.startswith(prefix):
            return os.path.join(os.path.abspath(base), name[len(prefix):])
    return name


def record(root, output, inputs):
    build_dir = os.path.dirname(os.path.abspath(output))
    hashes = Hashes(build_dir)
    entry = {
        "output": relative(output, root, build_dir),
        "output_sha256": hashes.get(output),
        "inputs": {relative(path, root, build_dir): hashes.get(path) for path in inputs},
        "recorded": time.time(),
    }
    with open(output + SUFFIX, "w") as handle:
        json.dump(entry, handle, indent=1, sort_keys=True)
    hashes.save()


def restore(root, build_dir):
    if not os.path.isdir(build_dir):
        return 0
    hashes = Hashes(build_dir)
    entries = []
    for name in os.listdir(build_dir):
        if not name.endswith(SUFFIX):
            continue
        with open(os.path.join(build_dir, name)) as handle:
            entries.append(json.load(handle))
    entries.sort(key=lambda entry: entry["recorded"])
    stale = 0
    for entry in entries:
        output = absolute(entry["output"], root, build_dir)
        if not os.path.isfile(output):
            continue
        same = hashes.get(output) == entry["output_sha256"]
        newest = 0
        for name, value in entry["inputs"].items():
            path = absolute(name, root, build_dir)
            if not same:
                break
            if not os.path.isfile(path) or hashes.get(path) != value:
                same = False
                break
            newest = max(newest, os.stat(path).st_mtime_ns)
        if same:
            if os.stat(output).st_mtime_ns <= newest:
                stamp = newest + 1_000_000_000
                os.utime(output, ns=(stamp, stamp))
                hashes.moved(output, entry["output_sha256"])
        else:
            os.utime(output, ns=(0, 0))
            hashes.cache.pop(os.path.abspath(output), None)
            stale += 1
            print(f"stage_inputs: {os.path.basename(output)} is redone, its inputs changed", file=sys.stderr)
    hashes.save()
    return stale


def main(argv):
    if len(argv) >= 4 and argv[1] == "record":
        record(argv[2], argv[3], argv[4:])
        return 0
    if len(argv) == 4 and argv[1] == "restore":
        restore(argv[2], argv[3])
        return 0
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
