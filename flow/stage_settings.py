#!/usr/bin/env python3
# ---------------------------------------------------------------
# stage_settings.py : flow settings of each stage, kept as files
# ---------------------------------------------------------------
"""Write the config.mk values that each layout stage reads to OUT/STAGE.txt,
touching a file only when its values change, so that make restarts the flow
at the first stage whose settings moved.

python3 flow/stage_settings.py CONFIG OUT STAGE=NAME,NAME ...
"""

import os
import subprocess
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    config, out = sys.argv[1], sys.argv[2]
    stages = {}
    for word in sys.argv[3:]:
        stage, _, names = word.partition("=")
        stages[stage] = [name for name in names.split(",") if name]

    names = sorted({name for group in stages.values() for name in group})
    program = f"include {config}\n" + "".join(f"$(info {name}=$({name}))\n" for name in names) + "all: ;\n"
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-s", "-f", "-"], input=program, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit(f"stage_settings: {config}: {result.stderr.strip()}")
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)

    os.makedirs(out, exist_ok=True)
    for stage, group in stages.items():
        text = "".join(f"{name} = {' '.join(values.get(name, '').split())}\n" for name in group)
        path = os.path.join(out, f"{stage}.txt")
        try:
            with open(path) as handle:
                if handle.read() == text:
                    continue
        except OSError:
            pass
        with open(path, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
