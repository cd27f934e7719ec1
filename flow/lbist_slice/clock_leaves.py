# Routed length of every clock leaf net against its pins' span. A leaf that
# runs round a register file or the log RAM shows as a route several times
# its span (the second pass's clknet_leaf_237: 75 um for an 11 um span).
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["LEAVES_DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# LEAF NETS
rows = []
for net in block.getNets():
    driver = net.getFirstOutput()
    if driver is None or not driver.getInst().getName().startswith("clkbuf_leaf_"):
        continue
    boxes = [term.getBBox() for term in net.getITerms()]
    xs = [box.xCenter() for box in boxes]
    ys = [box.yCenter() for box in boxes]
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    wire = net.getWire()
    if wire is None:
        sys.exit(f"{net.getName()} has no routed wire")
    length = wire.getLength() / dbu
    rows.append((net.getName(), len(boxes) - 1, span, length, length / max(span, 1.0 / dbu)))

# REPORT
# Leaves routed over 20 um and over three times their span are listed.
lines = [f"{len(rows)} clock leaf nets, the 10 longest routes, um",
         f"{'net':40s} {'sinks':>6s} {'span':>8s} {'routed':>8s} {'ratio':>6s}"]
for name, sinks, span, length, ratio in sorted(rows, key=lambda row: -row[3])[:10]:
    lines.append(f"{name:40s} {sinks:6d} {span:8.1f} {length:8.1f} {ratio:6.2f}")
detours = [row for row in rows if row[3] > 20 and row[4] > 3]
lines.append(f"leaves routed over 20 um and three times their span: {len(detours)}")
for name, sinks, span, length, ratio in detours:
    lines.append(f"  {name} ({length:.1f} um for {span:.1f})")
with open(os.environ["LEAVES_REPORT"], "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
if detours:
    sys.exit(1)
