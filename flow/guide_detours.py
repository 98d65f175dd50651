import collections
import os

import odb

# PIN SPANS
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_ODB"])
block = db.getChip().getBlock()
spans = {}
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x, y))
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if found:
            points.append((x, y))
    if len(points) >= 2:
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        spans[net.getName()] = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000

# GUIDE LENGTHS
# Each guide box counts its length less one gcell, so that the boxes of a
# straight run add up to its span.
gcell = float(os.environ.get("CHECK_GCELL", "7.2"))
lengths = collections.defaultdict(float)
name = None
with open(os.environ["CHECK_GUIDE"]) as guide:
    for line in guide:
        fields = line.split()
        if not fields or fields[0] == "(":
            continue
        if fields[0] == ")":
            name = None
        elif len(fields) == 1:
            name = fields[0]
        else:
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            lengths[name] += max(0.0, max(x1 - x0, y1 - y0) / 1000 - gcell)
if not lengths:
    raise SystemExit("guide_detours: no guides read from " + os.environ["CHECK_GUIDE"])

# DETOURS BY UNIT
# A net counts as detoured when its guides run over 1.5 times its half
# perimeter plus 100 um.
def unit_of(net):
    return net.split("/")[0] if "/" in net else "top"

count = collections.Counter()
excess = collections.Counter()
for net, span in spans.items():
    if net not in lengths:
        continue
    over = lengths[net] - (1.5 * span + 100)
    if over > 0:
        count[unit_of(net)] += 1
        excess[unit_of(net)] += over
print("detoured nets %d, excess %.0f um" % (sum(count.values()), sum(excess.values())))
for unit, nets in count.most_common(8):
    print("  %-28s %5d nets  %8.0f um" % (unit, nets, excess[unit]))
update_file = [net for net in spans if net.startswith("u_update_file/") and net in lengths]
print("update file: %d nets, guides %.0f um, half perimeter %.0f um" % (
    len(update_file), sum(lengths[net] for net in update_file), sum(spans[net] for net in update_file)))
