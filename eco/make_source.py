#!/usr/bin/env python3
# ---------------------------------------------------------------
# make_source.py : patched copy of the sources for an ECO
# ---------------------------------------------------------------
"""Copies the RTL, model, bench and cases into a folder under build/,
applies the ECO's patches there, makes the cases again with the patched
model, and writes the copy's design.json with paths from the project's
root. A file is written only where its content changes, so that make
redoes only the steps whose inputs changed."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile

COPIED = ["rtl", "model", "tb", "tests", "design.json"]


def write_if_changed(path, data):
    if os.path.exists(path) and open(path, "rb").read() == data:
        return False
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "wb") as handle:
        handle.write(data)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--repo", required=True)
    parser.add_argument("--out", required=True, help="the copy, relative to the project's root")
    parser.add_argument("--patch", action="append", default=[])
    arguments = parser.parse_args()

    work = tempfile.mkdtemp(prefix="eco_source_")
    try:
        for item in COPIED:
            source = os.path.join(arguments.repo, item)
            if os.path.isdir(source):
                shutil.copytree(source, os.path.join(work, item))
            else:
                shutil.copy2(source, os.path.join(work, item))
        for patch in arguments.patch:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i",
                                     os.path.abspath(patch)], cwd=work, capture_output=True, text=True)
            if result.returncode != 0:
                print(result.stdout + result.stderr, file=sys.stderr)
                sys.exit(f"make_source: {patch} does not apply")
            print(f"make_source: applied {os.path.relpath(patch, arguments.repo)}")

        # Cases from the patched model
        subprocess.run([sys.executable, "model/make_cases.py", "--out", "tests/cases"], cwd=work, check=True,
                       stdout=subprocess.DEVNULL)

        # Paths from the project's root
        prefix = arguments.out.rstrip("/") + "/"
        design = json.load(open(os.path.join(work, "design.json")))
        design["files"] = [prefix + name for name in design["files"]]
        design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
        design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
        design["spec"] = "doc/spec.rst"
        design["model"] = prefix + design["model"]
        with open(os.path.join(work, "design.json"), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        for name in os.listdir(os.path.join(work, "tb")):
            path = os.path.join(work, "tb", name)
            text = open(path).read()
            if '"tests/cases/' in text:
                open(path, "w").write(text.replace('"tests/cases/', f'"{prefix}tests/cases/'))

        # Copy into place
        target = os.path.join(arguments.repo, arguments.out)
        changed = 0
        kept = set()
        for folder, _, files in os.walk(work):
            for name in files:
                relative = os.path.relpath(os.path.join(folder, name), work)
                if "__pycache__" in relative:
                    continue
                kept.add(relative)
                changed += write_if_changed(os.path.join(target, relative),
                                            open(os.path.join(folder, name), "rb").read())
        for folder, _, files in os.walk(target):
            for name in files:
                relative = os.path.relpath(os.path.join(folder, name), target)
                if relative not in kept:
                    os.remove(os.path.join(folder, name))
        print(f"make_source: {arguments.out} holds {len(kept)} files, {changed} written")
    finally:
        shutil.rmtree(work)


if __name__ == "__main__":
    main()
