#!/usr/bin/env python3
# ============================================================================
# bus_plan_tables.py  Bus plan report as reStructuredText tables
# ============================================================================

import sys
lines = open(sys.argv[1]).read().splitlines()
head = next(i for i, l in enumerate(lines) if l.startswith('bus '))
rows = []
for l in lines[head + 1:]:
    if not l.strip():
        break
    f = l.split()
    rows.append(f)
count = {}
def hop_id(bus):
    count[bus] = count.get(bus, 0) + 1
    return f"{bus} {count[bus]}"
def table(header, body, right):
    widths = [max(len(h), *(len(r[i]) for r in body)) for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)
    def fmt(r):
        return "  ".join((c.rjust(w) if right[i] else c.ljust(w)) for i, (c, w) in enumerate(zip(r, widths))).rstrip()
    return "\n".join([rule, fmt(header), rule] + [fmt(r) for r in body] + [rule])
a, b = [], []
for f in rows:
    i = hop_id(f[0])
    fx, fy, tx, ty, length = map(float, f[4:9])
    a.append([i, f"``{f[1]}``", f"``{f[2]}``", (lambda g: g[0] if g[0] == g[1] else f'{g[0]} to {g[1]}')(f[3].split('>')), f"{fx:.0f}, {fy:.0f}", f"{tx:.0f}, {ty:.0f}", f"{length:.0f}", f"{float(f[19]):.0f}"])
    b.append([i] + f[9:16] + [f"{float(f[16]):,.0f}", f[17], f[18]])
print(table(["Hop", "From", "To", "Gates", "From x, y", "To x, y", "Length", "Slack"], a,
            [0, 0, 0, 0, 1, 1, 1, 1]))
print()
print(table(["Hop", "M1", "M2", "M3", "M4", "M5", "M6", "M7", "Wire", "Nets", "Ends"], b,
            [0] + [1] * 10))
print()
# Planned layers against the measured ones, hops of 40 um and more
c = []
count.clear()
for f in rows:
    i = hop_id(f[0])
    if float(f[8]) < 40:
        continue
    m = [0 if v in ('-',) else int(v) for v in f[9:16]]
    horizontal = m[1] + m[3] + m[5]
    vertical = m[0] + m[2] + m[4] + m[6]
    h = 100.0 * (m[3] + m[5]) / horizontal if horizontal else float('nan')
    v = 100.0 * (m[4] + m[6]) / vertical if vertical else float('nan')
    c.append([i, f"{float(f[8]):.0f}", f"{horizontal}", f"{h:.0f}", f"{vertical}", f"{v:.0f}"])
print(table(["Hop", "Length", "Horizontal", "On M4, M6", "Vertical", "On M5, M7"], c, [0, 1, 1, 1, 1, 1]))
