#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
PLACED = ROOT / "build/orfs/results/ihp-sg13g2/enza_vox/base/3_place.odb"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CHAINS = 8
Q_DELAY = "0.1"                      # ns

FLOP = re.compile(r"sg13g2_sdf\w+")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\w+")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\s*\)")
ALIAS = re.compile(r"^\s*assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)\s*;", re.M)
ESCAPED_SPACE = re.compile(r"^(\\\S+)\s*$")


def fail(reason):
    print("scan_shift: FAIL " + reason)
    sys.exit(1)


def name(net):
    return ESCAPED_SPACE.sub(r"\1", net.strip())


# CHAINS FROM THE NETLIST
# Each chain is followed from scan_in[k] through SCD and Q, across buffers,
# delay cells and inverters, until the net reaches scan_out[k].
def trace_chains(text):
    loads = defaultdict(list)
    outputs = {}
    flops = 0
    for cell, instance, body in INSTANCE.findall(text):
        pins = {pin: name(net) for pin, net in PIN.findall(body)}
        if FLOP.fullmatch(cell):
            flops += 1
            outputs[instance] = pins.get("Q")
        for pin, net in pins.items():
            loads[net].append((cell, instance, pin, pins))

    aliases = defaultdict(list)
    for target, source in ALIAS.findall(text):
        aliases[name(source)].append(name(target))

    lengths = []
    inverts = []
    for chain in range(CHAINS):
        net = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        invert = 0
        length = 0
        while True:
            reached = set()
            frontier = [(net, invert)]
            scan_inputs = []
            while frontier:
                current, polarity = frontier.pop()
                if current in reached:
                    continue
                reached.add(current)
                if current == end:
                    scan_inputs.append(("end", polarity))
                for target in aliases.get(current, []):
                    frontier.append((target, polarity))
                for cell, instance, pin, pins in loads.get(current, []):
                    if pin == "A" and PASS_THROUGH.fullmatch(cell):
                        frontier.append((pins["X"], polarity))
                    elif pin == "A" and INVERTER.fullmatch(cell):
                        frontier.append((pins["Y"], polarity ^ 1))
                    elif pin == "SCD" and FLOP.fullmatch(cell):
                        scan_inputs.append((instance, polarity))
            if len(scan_inputs) != 1:
                fail("chain %d breaks after %d flops at net %s (%d next stops)" % (chain, length, net, len(scan_inputs)))
            stop, invert = scan_inputs[0]
            if stop == "end":
                break
            length += 1
            if length > flops:
                fail("chain %d loops" % chain)
            net = outputs[stop]
        lengths.append(length)
        inverts.append(invert)
    return lengths, inverts, flops


# Q DELAYS
# Every flop's Q is moved to a new net that drives the old one after 0.1 ns.
# Without it a flop behind a clock gate or a clock buffer can see its
# neighbour's new Q on the same edge, since the kit's models have no delay.
def delay_outputs(text):
    count = 0
    wires = []
    delays = []

    def rename(match):
        nonlocal count
        cell, instance, body = match.group(1), match.group(2), match.group(3)
        if not FLOP.fullmatch(cell):
            return match.group(0)
        pins = PIN.findall(body)
        net = dict(pins).get("Q")
        if net is None:
            return match.group(0)
        raw = "q_raw_%d" % count
        count += 1
        wires.append(" wire %s;\n" % raw)
        delays.append(" assign #%s %s = %s;\n" % (Q_DELAY, net.strip() + " ", raw))
        body = re.sub(r"\.Q\(" + re.escape(net) + r"\s*\)", ".Q(%s)" % raw, body, count=1)
        return "%s %s (%s);" % (cell, instance, body)

    text = INSTANCE.sub(rename, text)
    header = text.index(");", text.index("module enza_vox")) + 2
    cut = text.rindex("endmodule")
    return ("`timescale 1ns/10ps\n" + text[:header] + "\n" + "".join(wires) + text[header:cut] + "".join(delays)
            + text[cut:]), count


def main():
    parser = argparse.ArgumentParser(description="Scan shift of every chain of the enza_vox netlist in Icarus")
    parser.add_argument("--odb", default=os.environ.get("SCAN_ODB", str(PLACED)), help="database to write the netlist from")
    parser.add_argument("--netlist", help="use this netlist instead of writing one from --odb")
    parser.add_argument("--build", default=str(ROOT / "build/checks/scan_shift"), help="build folder")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # NETLIST
    netlist = Path(args.netlist).resolve() if args.netlist else build / "netlist.v"
    if not args.netlist:
        if not Path(args.odb).is_file():
            fail("no database at " + args.odb)
        script = build / "write_netlist.tcl"
        script.write_text("read_db {%s}\nwrite_verilog {%s}\n" % (Path(args.odb).resolve(), netlist))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)],
                                capture_output=True, text=True)
        (build / "openroad.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not netlist.is_file():
            fail("OpenROAD could not write the netlist (see %s)" % (build / "openroad.log"))
    text = netlist.read_text()

    lengths, inverts, flops = trace_chains(text)
    print("scan_shift: chain lengths %s, %d scan flops in the netlist" % (lengths, flops))
    if sum(lengths) != flops:
        fail("%d scan flops are on no chain" % (flops - sum(lengths)))

    simulated, delayed = delay_outputs(text)
    if delayed != flops:
        fail("delayed %d of %d flop outputs" % (delayed, flops))
    (build / "netlist_sim.v").write_text(simulated)

    # BUILD
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sources = [
        str(build / "netlist_sim.v"),
        str(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"),
        str(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"),
        str(kit / "sg13g2_sram" / "verilog" / (SRAM + ".v")),
        str(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        str(HERE / "scan_shift_tb.sv"),
    ]
    image = build / "scan_shift.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image)] + sources,
                            capture_output=True, text=True)
    (build / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        for line in errors[:20]:
            print(line)
        fail("Icarus cannot build the netlist (see %s)" % (build / "iverilog.log"))

    # RUN
    plusargs = ["+length%d=%d" % (chain, length) for chain, length in enumerate(lengths)]
    plusargs += ["+invert%d=%d" % (chain, invert) for chain, invert in enumerate(inverts)]
    result = subprocess.run(["vvp", "-n", str(image)] + plusargs, cwd=build, capture_output=True, text=True, timeout=1800)
    (build / "vvp.log").write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("scan_shift:")]
    for line in verdicts:
        print(line)
    if result.returncode != 0 or not verdicts or not verdicts[-1].startswith("scan_shift: PASS"):
        if not verdicts:
            fail("the simulation ended without a verdict (see %s)" % (build / "vvp.log"))
        sys.exit(1)


main()
