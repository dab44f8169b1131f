#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py : content hash of a flow stage's inputs
# ----------------------------------------------------------------------------

# A stage's hash covers the settings that ORFS lets the stage see, the content of every file that one of them
# names, and the stage's extra inputs, among them the stamp of the stage before. It is committed only after the
# stage has run, so a failed stage runs again.

import argparse
import hashlib
import os
import re
import subprocess
import sys

# The rounds of eco_post (eco_post_1 and on) come before the stage itself, so that the stage's own check, which
# runs until its last round has ended, keeps the rounds that have ended.
POST_ROUNDS = [f"eco_post_{number}" for number in range(1, 17)]
STAGES = ["synth", "floorplan", "place", "stitch", "cts", "grt", "route", "eco", "eco_route", *POST_ROUNDS, "eco_post",
          "eco_antenna", "eco_skew", "final"]
STAMPS = "build/lsa/stamps"

# Stages of this flow that ORFS does not know, and the ORFS stages whose settings they see
ORFS_STAGES = {"stitch": ["place"], "eco_route": ["eco"], "eco_post": ["eco"], "eco_antenna": ["eco"],
               "eco_skew": ["eco"],
               **{name: ["eco"] for name in POST_ROUNDS}}

# Settings that change no result
VOLATILE = {"NUM_CORES"}


def hidden_settings(stage):
    """Settings that ORFS erases before the stage's scripts run."""
    script = os.path.join(os.environ["FLOW_HOME"], "scripts", "non_stage_variables.py")
    hidden = None
    for orfs_stage in ORFS_STAGES.get(stage, [stage]):
        output = subprocess.run([sys.executable, script, orfs_stage], check=True, capture_output=True,
                                text=True).stdout
        hidden = set(output.split()) if hidden is None else hidden & set(output.split())
    return hidden


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def stage_digest(stage, settings, inputs, ignored):
    hidden = hidden_settings(stage) | VOLATILE | set(ignored)
    seen = {name: value for name, value in settings.items() if name not in hidden}
    files = set(inputs)
    for value in seen.values():
        files.update(word for word in value.split() if os.path.isfile(word))
    digest = hashlib.sha256()
    for name in sorted(seen):
        digest.update(f"{name}={seen[name]}\n".encode())
    for path in sorted(files):
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: input {path} of stage {stage} does not exist")
        digest.update(f"{path} {file_digest(path)}\n".encode())
    return digest.hexdigest(), len(seen), len(files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=STAGES)
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--output")
    parser.add_argument("--ignore", action="append", default=[])
    parser.add_argument("--commit", action="store_true")
    options = parser.parse_args()

    stamp = os.path.join(STAMPS, options.stage)
    pending = stamp + ".pending"
    if options.commit:
        os.replace(pending, stamp)
        return 0

    settings = {}
    for line in sys.stdin:
        match = re.match(r"^([A-Z][A-Z0-9_]*): ?(.*)$", line.rstrip("\n"))
        if match:
            settings[match.group(1)] = match.group(2).strip()
    if not settings:
        sys.exit("stamp.py: no settings on the input")

    digest, count, files = stage_digest(options.stage, settings, options.inputs, options.ignore)
    os.makedirs(STAMPS, exist_ok=True)
    old = open(stamp).read().strip() if os.path.exists(stamp) else ""
    if digest == old and (not options.output or os.path.exists(options.output)):
        print(f"{options.stage}: {count} settings and {files} files unchanged, stage kept")
        return 0

    # Later stamps go, since their stages read this one's result. Their pending hashes stay: a stage that holds
    # others (eco_post and its rounds) is pending while they run, and a stale pending hash is written over when
    # its stage runs again, before any commit.
    for later in STAGES[STAGES.index(options.stage):]:
        path = os.path.join(STAMPS, later)
        if os.path.exists(path):
            os.remove(path)
    with open(pending, "w") as handle:
        handle.write(digest + "\n")
    print(f"{options.stage}: inputs changed, stage runs")
    return 1


if __name__ == "__main__":
    sys.exit(main())
