#!/usr/bin/env python3
"""Small placed layout with two spare clusters, for the spare check's self-test"""

import argparse

CLUSTER = [("tie_1", "TIELOx1_ASAP7_75t_L", 162), ("inv_1", "INVx2_ASAP7_75t_L", 216),
           ("inv_2", "INVx2_ASAP7_75t_L", 216), ("nand2_1", "NAND2x1_ASAP7_75t_L", 324),
           ("nor2_1", "NOR2x1_ASAP7_75t_L", 324), ("ao22_1", "AO22x1_ASAP7_75t_L", 486),
           ("dffhqn_1", "DFFHQNx1_ASAP7_75t_L", 1080)]
ROW = 270

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--drop", action="append", default=[], help="instance to leave out")
parser.add_argument("--shift", action="append", default=[], help="instance to place one site (54 nm) east")
options = parser.parse_args()

# Clusters in row 14, centred near x = 10 um and x = 50 um
components = []
for number, start in enumerate((8586, 48600)):
    x = start
    for suffix, master, width in CLUSTER:
        components.append((f"spare_{number}_{suffix}", master, "FIXED", x, 14 * ROW, "N"))
        x += width

# Logic between the clusters: 231 registers (67.4 um2) in rows 15 to 21
# This area keeps the share inside the band with or without one cluster's
# register, so that the reach is the only miss of the self-test.
for row in range(7):
    for column in range(33):
        components.append((f"logic_{row}_{column}", "DFFHQNx1_ASAP7_75t_L", "PLACED",
                           9450 + column * 1242, (15 + row) * ROW, "FS" if row % 2 == 0 else "N"))
components = [component for component in components if component[0] not in options.drop]
components = [(name, master, status, x + 54 if name in options.shift else x, y, orient)
              for name, master, status, x, y, orient in components]

print("VERSION 5.8 ;")
print('DIVIDERCHAR "/" ;')
print('BUSBITCHARS "[]" ;')
print("DESIGN spare_case ;")
print("UNITS DISTANCE MICRONS 1000 ;")
print("DIEAREA ( 0 0 ) ( 60000 8100 ) ;")
print(f"COMPONENTS {len(components)} ;")
for name, master, status, x, y, orient in components:
    print(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
print("END COMPONENTS")
print("END DESIGN")
