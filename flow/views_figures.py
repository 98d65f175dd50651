#!/usr/bin/env python3
"""Figures of the integration notes, read from one build's hand-off views.

Usage: views_figures.py VIEWS_DIR DEF [OUT]

Reads enza_vox.lef, enza_vox_{slow,typ,fast}.lib, compare_{corner}.txt and
clock_slews_{corner}.txt (flow/views_clock_slews.tcl) in VIEWS_DIR, and the
final DEF of the same build for the rows and the SRAMs' orientations. Prints
the outline, the pin map, the supply straps, the Liberty arc table by port
group, the pin loads, the clock-tree paths, the clock pins' slews and the
model accuracy of each corner. Every figure that the integration notes take
from the views comes from this report. It stops with an error on a missing
file, on a section that it cannot find, and on a pin or arc that no group
claims, so that a figure cannot be left out silently.
"""
import collections
import os
import re
import statistics
import sys

CORNERS = ("slow", "typ", "fast")
LOAD_PF = 0.015  # the SDC's output load, at which clock to output is read

# Port groups of the arc table, as the integration notes list them
ARC_GROUPS = [
    ("det_valid det_data", "in"),
    ("det_ready", "out"),
    ("geo_valid geo_data", "in"),
    ("geo_ready", "out"),
    ("vox_ready", "in"),
    ("vox_valid vox_data", "out"),
    ("cfg_req", "in"),
    ("cfg_we cfg_addr cfg_wdata", "in"),
    ("cfg_ack cfg_rdata", "out"),
    ("rst_n", "in"),
    ("cfg_rst_n", "in"),
    ("scan_in", "in"),
    ("scan_out", "out"),
]
NO_ARCS = {"clk", "cfg_clk", "scan_en", "test_mode", "VDD", "VSS"}


def fail(msg):
    sys.exit("views_figures: " + msg)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("missing or empty " + path)
    with open(path) as f:
        return f.read()


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit(name):
    m = re.search(r"\[(\d+)\]$", name)
    return int(m.group(1)) if m else None


# ---------------------------------------------------------------- LEF
def parse_lef(text):
    m = re.search(r"MACRO enza_vox\b(.*?)END enza_vox", text, re.S)
    if not m:
        fail("LEF: no MACRO enza_vox")
    body = m.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    cls = re.search(r"CLASS (\w+) ;", body)
    if not size or not cls:
        fail("LEF: no SIZE or CLASS")
    pins = {}
    for pm in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END (\S+)(?=\n)", body, re.S):
        if pm.group(3) != pm.group(1):
            fail("LEF: PIN %s ends as %s" % (pm.group(1), pm.group(3)))
        name, pbody = pm.group(1), pm.group(2)
        use = re.search(r"USE (\w+) ;", pbody)
        dirn = re.search(r"DIRECTION (\w+) ;", pbody)
        shapes = []
        layer = None
        for line in pbody.splitlines():
            lm = re.match(r"\s*LAYER (\S+) ;", line)
            if lm:
                layer = lm.group(1)
            rm = re.match(r"\s*RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;", line)
            if rm:
                shapes.append((layer,) + tuple(float(v) for v in rm.groups()))
        if not shapes or not use or not dirn:
            fail("LEF: pin %s without shape, USE or DIRECTION" % name)
        pins[name] = dict(use=use.group(1), dir=dirn.group(1), shapes=shapes)
    return float(size.group(1)), float(size.group(2)), cls.group(1), pins


def edge_of(rect, w, h):
    _, x1, y1, x2, y2 = rect
    if x1 <= 0.0:
        return "west"
    if x2 >= w:
        return "east"
    if y1 <= 0.0:
        return "south"
    if y2 >= h:
        return "north"
    fail("LEF: pin shape %s not on an edge" % (rect,))


def runs_of(names):
    """Compress an ordered pin list into runs of consecutive bits of a bus."""
    out = []
    for n in names:
        b, i = base(n), bit(n)
        if out and i is not None and out[-1][0] == b and out[-1][2] == i - 1:
            out[-1][2] = i
        else:
            out.append([b, i, i])
    text = []
    for b, lo, hi in out:
        if lo is None:
            text.append(b)
        elif lo == hi:
            text.append("%s[%d]" % (b, lo))
        else:
            text.append("%s[%d..%d]" % (b, lo, hi))
    return text


def report_pins(w, h, pins, out):
    sig = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    by_edge = collections.defaultdict(list)
    sizes = collections.Counter()
    for n, p in sig.items():
        if len(p["shapes"]) != 1:
            fail("LEF: signal pin %s has %d shapes" % (n, len(p["shapes"])))
        r = p["shapes"][0]
        e = edge_of(r, w, h)
        centre = (r[2] + r[4]) / 2 if e in ("west", "east") else (r[1] + r[3]) / 2
        by_edge[e].append((centre, n, r[0]))
        sizes["%.2f x %.2f um on %s" % (r[3] - r[1], r[4] - r[2], r[0])] += 1
    out.append("signal pins: %d" % len(sig))
    for s, c in sorted(sizes.items()):
        out.append("  shape %s: %d" % (s, c))
    uses = collections.defaultdict(list)
    for n, p in sig.items():
        uses[p["use"]].append(n)
    for u, ns in sorted(uses.items()):
        if len(ns) < 5:
            out.append("  USE %s: %s" % (u, ", ".join(sorted(ns))))
        else:
            out.append("  USE %s: %d pins" % (u, len(ns)))
    axis = {"west": "y", "east": "y", "south": "x", "north": "x"}
    for e in ("west", "east", "south", "north"):
        lst = sorted(by_edge.get(e, []))
        if not lst:
            continue
        out.append("%s edge, %s, %d pins, centres along %s:" % (e, "/".join(sorted({l for _, _, l in lst})), len(lst), axis[e]))
        # split into groups at gaps wider than twice the common pitch
        diffs = [round(b[0] - a[0], 3) for a, b in zip(lst, lst[1:])]
        groups = [[lst[0]]]
        common = statistics.median(diffs) if diffs else 0.0
        for d, item in zip(diffs, lst[1:]):
            if d > 2.5 * common:
                groups.append([item])
            else:
                groups[-1].append(item)
        for g in groups:
            gd = sorted({round(b[0] - a[0], 2) for a, b in zip(g, g[1:])})
            pitch = ", ".join("%.2f" % d for d in gd) if gd else "-"
            out.append("  %s %.2f to %.2f, pitch %s, %d pins: %s" % (
                axis[e], g[0][0], g[-1][0], pitch, len(g), ", ".join(runs_of([n for _, n, _ in g]))))


def report_supplies(pins, out):
    for rail in ("VSS", "VDD"):
        if rail not in pins:
            fail("LEF: no %s pin" % rail)
        shapes = pins[rail]["shapes"]
        layers = collections.Counter(s[0] for s in shapes)
        top = max(layers, key=layers.get)
        straps = sorted(s for s in shapes if s[0] == top)
        widths = sorted({round(s[3] - s[1], 3) for s in straps})
        cx = [(s[1] + s[3]) / 2 for s in straps]
        pitches = sorted({round(b - a, 2) for a, b in zip(cx, cx[1:])})
        spans = collections.Counter((s[2], s[4]) for s in straps)
        out.append("%s: %d shapes on %s (%s), width %s um, pitch %s um, centres x %.2f to %.2f" % (
            rail, len(straps), top, ", ".join("%s %d" % kv for kv in sorted(layers.items())),
            "/".join("%.2f" % v for v in widths), "/".join("%.2f" % p for p in pitches), cx[0], cx[-1]))
        for (y1, y2), c in sorted(spans.items()):
            xs = [(s[1] + s[3]) / 2 for s in straps if (s[2], s[4]) == (y1, y2)]
            where = "" if c > 16 else " at x " + ", ".join("%.2f" % x for x in xs)
            out.append("  %d straps from y %.2f to %.2f%s" % (c, y1, y2, where))


# ---------------------------------------------------------------- DEF
def report_def(text, w, h, out):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        fail("DEF: no UNITS")
    u = float(units.group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    if not rows:
        fail("DEF: no ROW")
    sites = {r[0] for r in rows}
    xs = [int(r[1]) / u for r in rows]
    ys = sorted({int(r[2]) / u for r in rows})
    counts = collections.Counter(int(r[3]) for r in rows)
    step = {int(r[4]) / u for r in rows}
    if len(step) != 1:
        fail("DEF: rows with several site widths")
    step = step.pop()
    pitch = statistics.median([b - a for a, b in zip(ys, ys[1:])])
    x_end = max(int(r[1]) / u + int(r[3]) * step for r in rows)
    out.append("rows: %d at %d heights, site %s, %.2f um wide, %.2f um high; sites a row %s" % (
        len(rows), len(ys), "/".join(sorted(sites)), step, pitch,
        ", ".join("%d (%d rows)" % kv for kv in sorted(counts.items()))))
    out.append("core (rows): %.2f x %.2f um from (%.2f, %.2f)" % (
        x_end - min(xs), ys[-1] + pitch - ys[0], min(xs), ys[0]))
    out.append("die in sites and rows: %.1f sites by %.1f rows" % (w / step, h / pitch))
    comps = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not comps:
        fail("DEF: no COMPONENTS")
    srams = re.findall(r"- (\S+) (RM_IHPSG13\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", comps.group(1))
    if len(srams) != 8:
        fail("DEF: %d SRAMs, expected 8" % len(srams))
    for name, master, x, y, orient in sorted(srams):
        out.append("  %s %s at (%.2f, %.2f) %s" % (name.replace("\\", ""), master, int(x) / u, int(y) / u, orient))


# ---------------------------------------------------------------- Liberty
def parse_lib(text):
    caps, dirs, arcs, pin = {}, {}, collections.defaultdict(list), None
    ttype = related = None
    tok = re.compile(r'pin\("([^"]+)"\)|capacitance : ([\d.]+);|timing_type : (\w+);|related_pin : "([^"]+)";'
                     r'|direction : (\w+);'
                     r'|(\w+)\((\w+)?\) \{\s*(?:index_1\("([^"]+)"\);\s*)?values\("([^"]+)"\)')
    for m in tok.finditer(text):
        if m.group(1):
            pin, ttype, related = m.group(1), None, None
        elif m.group(2) and pin and pin not in caps:
            caps[pin] = float(m.group(2))
        elif m.group(3):
            ttype, related = m.group(3), None
        elif m.group(4):
            related = m.group(4)
        elif m.group(5) and pin:
            dirs[pin] = m.group(5)
        elif m.group(6):
            vals = [float(v) for v in m.group(9).split(",")]
            idx = [float(v) for v in m.group(8).split(",")] if m.group(8) else None
            arcs[pin].append((ttype, related, m.group(6), vals, idx))
    if not caps:
        fail("Liberty: no pins")
    return caps, dirs, arcs


def at_load(vals, idx):
    if idx is None:
        return vals[0]
    for i in range(len(idx) - 1):
        if idx[i] <= LOAD_PF <= idx[i + 1]:
            return vals[i] + (vals[i + 1] - vals[i]) * (LOAD_PF - idx[i]) / (idx[i + 1] - idx[i])
    fail("Liberty: load %.3f pF outside the table" % LOAD_PF)


def report_libs(views, out):
    libs = {}
    for c in CORNERS:
        libs[c] = parse_lib(read(os.path.join(views, "enza_vox_%s.lib" % c)))
    claimed = set()
    out.append("arcs (ns): inputs worst setup (or recovery), worst hold; outputs clock to output at %.0f fF, min to max" % (LOAD_PF * 1000))
    for names, kind in ARC_GROUPS:
        row = []
        for c in CORNERS:
            caps, dirs, arcs = libs[c]
            sel = [a for p, l in arcs.items() if base(p) in names.split() for a in l]
            claimed |= {p for p in arcs if base(p) in names.split()}
            if not sel:
                fail("Liberty %s: no arcs for %s" % (c, names))
            if kind == "in":
                setups = [max(a[3]) for a in sel if a[0].startswith(("setup", "recovery"))]
                holds = [max(a[3]) for a in sel if a[0].startswith(("hold", "removal"))]
                if not setups:
                    fail("Liberty %s: no setup or recovery arc for %s" % (c, names))
                row.append("%.3f, %s" % (max(setups), "%.3f" % max(holds) if holds else "-"))
            else:
                d = [at_load(a[3], a[4]) for a in sel if a[0] == "rising_edge" and a[2].startswith("cell_")]
                if not d:
                    fail("Liberty %s: no clock-to-output arc for %s" % (c, names))
                row.append("%.3f to %.3f" % (min(d), max(d)))
        out.append("  %-28s %s" % (names, " | ".join("%s %s" % (c, r) for c, r in zip(CORNERS, row))))
    for c in CORNERS:
        caps, dirs, arcs = libs[c]
        left = sorted(p for p in arcs if p not in claimed and arcs[p] and
                      any(a[0] not in ("min_clock_tree_path", "max_clock_tree_path") for a in arcs[p]))
        if left:
            fail("Liberty %s: arcs on pins that no group claims: %s" % (c, ", ".join(left)))
    caps, dirs, arcs = libs["slow"]
    noarc = sorted(runs_of(sorted((p for p in caps if p not in arcs and p not in NO_ARCS),
                                  key=lambda n: (base(n), bit(n) or 0))))
    out.append("pins without arcs (slow), besides clocks and supplies: " + (", ".join(noarc) or "none"))
    big = sorted(((v, p) for p, v in caps.items() if v > 0.043 and dirs.get(p) == "input"), reverse=True)
    data_in = [v for p, v in caps.items() if dirs.get(p) == "input" and v <= 0.043]
    outs = [v for p, v in caps.items() if dirs.get(p) == "output"]
    out.append("output pin capacitance at slow: %.4f to %.4f pF" % (min(outs), max(outs)))
    out.append("input pin loads at slow: up to %.4f pF, and above 0.043 pF: %s" % (
        max(data_in), ", ".join("%s %.4f" % (p, v) for v, p in big) or "none"))
    for clk in ("clk", "cfg_clk"):
        row = []
        for c in CORNERS:
            a = libs[c][2].get(clk, [])
            lo = [min(x[3]) for x in a if x[0] == "min_clock_tree_path"]
            hi = [max(x[3]) for x in a if x[0] == "max_clock_tree_path"]
            if not lo or not hi:
                fail("Liberty %s: no clock-tree path on %s" % (c, clk))
            row.append("%s %.3f to %.3f" % (c, min(lo), max(hi)))
        out.append("clock-tree path %s (ns, min to max): %s" % (clk, ", ".join(row)))


def report_clock_slews(views, out):
    for c in CORNERS:
        lines = [l for l in read(os.path.join(views, "clock_slews_%s.txt" % c)).splitlines()
                 if l.startswith("clock pin slews %s" % c)]
        if len(lines) != 1:
            fail("clock_slews_%s.txt: no line of slews" % c)
        out.append(lines[0])


def report_compare(views, out):
    for c in CORNERS:
        text = read(os.path.join(views, "compare_%s.txt" % c))
        lines = [l for l in text.splitlines() if l.startswith(("worst optimism", "worst pessimism", "views-compare"))]
        if len(lines) != 3:
            fail("compare_%s.txt: no summary" % c)
        out.append("%s: %s" % (c, " / ".join(lines)))


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: views_figures.py VIEWS_DIR DEF [OUT]")
    views, deff = sys.argv[1], sys.argv[2]
    w, h, cls, pins = parse_lef(read(os.path.join(views, "enza_vox.lef")))
    out = ["Figures of the integration notes, generated by flow/views_figures.py",
           "views: %s" % os.path.abspath(views), "",
           "== outline",
           "LEF: CLASS %s, SIZE %.2f x %.2f um (%.0f um2)" % (cls, w, h, w * h)]
    report_def(read(deff), w, h, out)
    out += ["", "== pins"]
    report_pins(w, h, pins, out)
    out += ["", "== supplies"]
    report_supplies(pins, out)
    out += ["", "== Liberty"]
    report_libs(views, out)
    out += ["", "== clock pins in flat timing (flow/views_clock_slews.tcl)"]
    report_clock_slews(views, out)
    out += ["", "== model accuracy (make views-compare)"]
    report_compare(views, out)
    text = "\n".join(out) + "\n"
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as f:
            f.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
