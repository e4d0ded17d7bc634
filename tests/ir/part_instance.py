#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
INSTANCES = ("u_part0", "u_part1", "u_part2", "u_part3")


def main():
    parser = argparse.ArgumentParser(description="Write the partition's sign-off configuration with its power taken from another instance of the top's bench.")
    parser.add_argument("instance", choices=INSTANCES)
    parser.add_argument("--folder", type=Path, default=ROOT / "build" / "own" / "ir016")
    args = parser.parse_args()

    # DESIGN
    design = json.loads((ROOT / "designs" / "prx_part.json").read_text())
    design["bench"]["instance"] = f"dut.{args.instance}"
    folder = args.folder / args.instance
    folder.mkdir(parents=True, exist_ok=True)
    design_path = folder / "prx_part.json"
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    # CONFIGURATION
    # Sign-off reads paths from the directory it is started in, so the design
    # is named relative to the repository and the run must start there.
    text = (ROOT / "signoff" / "prx_part.toml").read_text()
    line = re.compile(r'^design = "designs/prx_part\.json"$', re.M)
    if len(line.findall(text)) != 1:
        print("part_instance: signoff/prx_part.toml no longer names designs/prx_part.json once", file=sys.stderr)
        return 1
    relative = os.path.relpath(design_path, ROOT)
    config_path = folder / "prx_part.toml"
    config_path.write_text(line.sub(f'design = "{relative}"', text))
    print(config_path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
