#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_stamp.py : content hash of the hand-off views' inputs
# ----------------------------------------------------------------------------

# As the flow's stages do, the views are built again only when the content of an input changes: the final
# database, the kit's files, the scripts and the settings. The pending stamp is written at each change and
# kept, so that its date makes every view older than the change. The stamp is committed only after a whole
# build.

import argparse
import hashlib
import os
import shutil
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--commit", action="store_true")
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("inputs", nargs="*")
    options = parser.parse_args()

    pending = options.stamp + ".pending"
    if options.commit:
        shutil.copyfile(pending, options.stamp)
        return 0

    digest = hashlib.sha256()
    for setting in sorted(options.setting):
        digest.update(f"{setting}\n".encode())
    for path in sorted(set(options.inputs)):
        if not os.path.isfile(path):
            sys.exit(f"views_stamp.py: input {path} does not exist")
        digest.update(f"{os.path.abspath(path)} {file_digest(path)}\n".encode())
    value = digest.hexdigest()

    old = open(options.stamp).read().strip() if os.path.exists(options.stamp) else ""
    if value == old and all(os.path.exists(path) for path in options.output):
        print(f"views: {len(options.setting)} settings and {len(set(options.inputs))} files unchanged, views kept")
        return 0
    os.makedirs(os.path.dirname(os.path.abspath(options.stamp)), exist_ok=True)
    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    with open(pending, "w") as handle:
        handle.write(value + "\n")
    print("views: inputs changed, views are built")
    return 1


if __name__ == "__main__":
    sys.exit(main())
