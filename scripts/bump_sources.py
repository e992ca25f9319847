#!/usr/bin/env python3
"""Write the IR sources of the sign-off configuration (sources.VDD and
sources.VSS of [power]) from the bump array and the M9 mesh of flow/pdn.tcl.

Bumps sit on a 50 um pitch, VDD and VSS in a checkerboard, the first row and
column 10 um inside the die. Each bump is a 16 um pad over the M9 straps of
its mesh. A pad meets the two straps of its own net that lie wholly under it
(centred 1.5625 um and 4.6875 um from the bump's centre), at five points of
each, 4 um apart, from 8 um below the centre to 8 um above.

Usage: python3 scripts/bump_sources.py > /tmp/sources.toml, then paste the
lines into signoff/balloch_mls.toml in place of the old ones.
"""

DIE_W, DIE_H = 480.6, 96.12      # the outline of flow/floorplan.tcl
FIRST, PITCH, PAD = 10.0, 50.0, 16.0
MESH = 6.25                      # VDD and VSS each repeat every 6.25 um
WIDTH = 1.8


def bumps():
    """(net, x, y) of every bump whose pad lies inside the die."""
    row = 0
    y = FIRST
    while y + PAD / 2 <= DIE_H:
        col = 0
        x = FIRST
        while x + PAD / 2 <= DIE_W:
            yield ("VDD" if (row + col) % 2 == 0 else "VSS"), x, y
            x += PITCH
            col += 1
        y += PITCH
        row += 1


def straps(net, x):
    """Centres of the net's M9 straps wholly under a pad centred at x."""
    phase = -MESH / 4 if net == "VDD" else MESH / 4
    found = []
    k = -2
    while k <= 2:
        centre = x + phase + k * MESH
        if abs(centre - x) + WIDTH / 2 <= PAD / 2:
            found.append(centre)
        k += 1
    return found


def main():
    points = {"VDD": [], "VSS": []}
    for net, x, y in bumps():
        for centre in straps(net, x):
            for dy in (-8, -4, 0, 4, 8):
                points[net].append((round(centre, 4), float(y + dy)))
    print("# Written by scripts/bump_sources.py from the bump array and the M9 mesh.")
    for net in ("VDD", "VSS"):
        rows = []
        for i in range(0, len(points[net]), 5):
            rows.append("  " + ", ".join(f'["M9", {x!r}, {y!r}]' for x, y in points[net][i:i + 5]))
        print(f"sources.{net} = [\n" + ",\n".join(rows) + "]")


if __name__ == "__main__":
    main()
