#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Icarus reports these for the kit's specify blocks and for bit selects in
# always_comb, and builds the design all the same.
NOISE = re.compile(r"ifnone with an edge-sensitive path|constant selects in always_\* processes")


def fail(reason):
    print("xcheck: FAIL " + reason)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of enza_vox in Icarus")
    parser.add_argument("--root", default=str(HERE.parent), help="project root holding design.json")
    parser.add_argument("--build", default=None, help="build folder (default ROOT/build/checks/xcheck)")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    build = Path(args.build or root / "build" / "checks" / "xcheck").resolve()
    build.mkdir(parents=True, exist_ok=True)
    design = json.load(open(root / "design.json"))

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sources = [str(root / name) for name in design["files"]]
    sources += [
        str(kit / "sg13g2_sram" / "verilog" / (SRAM + ".v")),
        str(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        str(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"),
        str(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"),
        str(HERE / "xcheck_tb.sv"),
    ]
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        fail("missing source " + missing[0])

    # BUILD
    image = build / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(image)] + sources
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line and not NOISE.search(line)]
    (build / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        for line in messages[:20]:
            print(line)
        fail("Icarus cannot build the RTL (see the errors above)")

    # RUN
    result = subprocess.run(["vvp", "-n", str(image)], cwd=build, capture_output=True, text=True, timeout=900)
    (build / "vvp.log").write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("xcheck:")]
    for line in verdicts:
        print(line)
    if result.returncode != 0 or not verdicts or not verdicts[-1].startswith("xcheck: PASS"):
        if not verdicts:
            fail("the simulation ended without a verdict (see %s)" % (build / "vvp.log"))
        sys.exit(1)


main()
