#!/usr/bin/env python3
"""Supply bumps of the top level as power sources for the drop analysis."""

import argparse
import re
from pathlib import Path

# The bumps of one rail stand on every second M9 strap of that rail, and
# rows of them are spread evenly over the height. Both pitches stay under
# the 50 um of the package.
STRAP_STEP = 2
ROW_PITCH_LIMIT_UM = 50.0


def straps(def_text):
    """{net: sorted x of its M9 straps, and their common y span}, in um."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    special = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    found = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for x1, y1, x2, y2 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            if x2 not in ("*", x1):
                continue
            xs, span = found.setdefault(net, (set(), [None, None]))
            xs.add(int(x1) / units)
            low, high = sorted((int(y1) / units, int(y2) / units))
            span[0] = low if span[0] is None else max(span[0], low)
            span[1] = high if span[1] is None else min(span[1], high)
    return {net: (sorted(xs), span) for net, (xs, span) in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["# Supply bumps of pmem on its M9 straps, written from the final DEF", "[power]"]
    for net, (xs, (low, high)) in sorted(straps(Path(args.def_file).read_text()).items()):
        rows = 1
        while (high - low) / rows > ROW_PITCH_LIMIT_UM:
            rows += 1
        pitch = (high - low) / rows
        ys = [low + pitch * (row + 0.5) for row in range(rows)]
        points = [f'["M9", {x:.3f}, {y:.3f}]' for x in xs[::STRAP_STEP] for y in ys]
        x_pitch = xs[STRAP_STEP] - xs[0] if len(xs) > STRAP_STEP else 0.0
        print(f"{net}: {len(points)} bumps at {x_pitch:.1f} x {pitch:.1f} um")
        lines.append(f"sources.{net} = [\n    " + ",\n    ".join(points) + ",\n]")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
