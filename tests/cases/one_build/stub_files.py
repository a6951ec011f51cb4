#!/usr/bin/env python3
"""Small stand-ins for the layout files that the project's scripts read."""

import sys

UNITS = 1000


def write_def(path, design):
    # Die of the top, the butterfly pins along the south edge and M9 straps
    # 10.8 um apart, so that the bump plan and the pin order find what they
    # need.
    die = (412128, 273240)
    pins = [f"bf_{bus}_data[{bit}]" for bus in ("rd", "wb") for bit in range(512)]
    pins += ["bf_rd_valid", "bf_wb_valid"]
    lines = [f"VERSION 5.8 ;", f"DESIGN {design} ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;", f"PINS {len(pins)} ;"]
    for index, name in enumerate(pins):
        x = 2000 + index * 360
        lines.append(f"- {name} + NET {name} + DIRECTION OUTPUT + USE SIGNAL"
                     f" + PORT + LAYER M4 ( -12 -36 ) ( 12 36 ) + PLACED ( {x} 36 ) N ;")
    lines += ["END PINS", "SPECIALNETS 2 ;"]
    for net, offset in (("VDD", 0), ("VSS", 5400)):
        lines.append(f"- {net}")
        for strap in range(36):
            x = 10800 + offset + strap * 10800
            lines.append(f"  + ROUTED M9 2000 + SHAPE STRIPE ( {x} 1080 ) ( {x} 272160 )")
        lines.append("  + USE POWER ;" if net == "VDD" else "  + USE GROUND ;")
    lines += ["END SPECIALNETS", "END DESIGN", ""]
    open(path, "w").write("\n".join(lines))


def write_lib(path, name):
    # Only the clock pin with its tree paths, which the budget view reads
    text = f"""library({name}) {{
  lu_table_template(slew_5) {{
    variable_1 : input_net_transition;
    index_1("5, 10, 20, 40, 80");
  }}
  cell(pmem_bank) {{
    pin("clk") {{
      direction : input;
      timing() {{
        timing_type : min_clock_tree_path;
        cell_rise(slew_5) {{
          values("70, 71, 72, 74, 78");
        }}
      }}
      timing() {{
        timing_type : max_clock_tree_path;
        cell_rise(slew_5) {{
          values("130, 131, 132, 134, 138");
        }}
      }}
    }}
  }}
}}
"""
    open(path, "w").write(text)


if __name__ == "__main__":
    kind, path, name = sys.argv[1:4]
    {"def": write_def, "lib": write_lib}[kind](path, name)
