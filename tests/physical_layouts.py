#!/usr/bin/env python3
# Small placed layouts for the physical target checks

from pathlib import Path

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {design} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {width} {height} ) ;
"""

TOP_ROWS = """ROW ROW_0 asap7sc7p5t 5000 5000 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 5000 104730 FS DO 1852 BY 1 STEP 54 0 ;
"""

QUADRANT_ROWS = """ROW ROW_0 asap7sc7p5t 540 540 N DO 84 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 84 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 84 BY 1 STEP 54 0 ;
"""

FEED_WIRES = """SPECIALNETS 2 ;
- VDD ( u_quadrant2 VDD ) ( u_coarse_rotator VDD ) + USE POWER
  + ROUTED M6 0 ( 60000 80200 ) VIA67
  NEW M6 0 ( 60000 75000 ) VIA67
  NEW M6 0 ( 20000 53200 ) VIA67 ;
- VSS ( u_quadrant2 VSS ) ( u_coarse_rotator VSS ) + USE GROUND
  + ROUTED M6 0 ( 70000 90200 ) VIA67
  NEW M6 0 ( 30000 56200 ) VIA67 ;
END SPECIALNETS
"""


def components(entries):
    lines = [f"COMPONENTS {len(entries)} ;"] + [f"- {entry} ;" for entry in entries] + ["END COMPONENTS"]
    return "\n".join(lines) + "\n"


def pins(inputs, outputs):
    lines = [f"PINS {len(inputs) + len(outputs)} ;"]
    lines += [f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL ;" for name in inputs]
    lines += [f"- {name} + NET {name} + DIRECTION OUTPUT + USE SIGNAL ;" for name in outputs]
    return "\n".join(lines + ["END PINS"]) + "\n"


def nets(connections):
    lines = [f"NETS {len(connections)} ;"]
    lines += [f"- {name} {' '.join(f'( {pin} )' for pin in pins)} ;" for name, pins in connections]
    return "\n".join(lines + ["END NETS"]) + "\n"


def cells_layout(hold_buffers, eco_hold_buffers=0):
    """Quadrant rows with hold buffers between ports, 40 inverters, a tap and a filler.

    The first hold buffers carry repair_timing's names, the last
    eco_hold_buffers the post-route repair's (eco_hold_<n>_1).
    """
    numbers = range(1, hold_buffers + 1)
    names = [f"hold{index}" for index in numbers]
    eco_first = hold_buffers - eco_hold_buffers
    names[eco_first:] = [f"eco_hold_{index}_1" for index in range(1, eco_hold_buffers + 1)]
    entries = [f"{name} HB1xp67_ASAP7_75t_R" for name in names]
    entries += [f"u_logic{index} INVx1_ASAP7_75t_R" for index in range(40)]
    entries += ["TAP_0 TAPCELL_ASAP7_75t_R", "FILLER_0 FILLER_ASAP7_75t_R"]
    connections = [(f"in{index}", [f"PIN in{index}", f"{name} A"]) for index, name in zip(numbers, names)]
    connections += [(f"out{index}", [f"{name} Y", f"PIN out{index}"]) for index, name in zip(numbers, names)]
    return HEADER.format(design="trf_quadrant", width=6000, height=2000) + QUADRANT_ROWS \
        + components(entries) + pins([f"in{index}" for index in numbers], [f"out{index}" for index in numbers]) \
        + nets(connections) + "END DESIGN\n"


def hold_paths_layout():
    """One hold buffer on a path of each class, with 100 idle inverters."""
    entries = ["u_quadrant0 trf_quadrant", "u_quadrant1 trf_quadrant", "u_inverter INVx1_ASAP7_75t_R"]
    entries += [f"u_{name}_register SDFHx1_ASAP7_75t_R" for name in ("port", "shift", "data")]
    entries += [f"hold{index} HB1xp67_ASAP7_75t_R" for index in range(1, 7)]
    entries += [f"u_logic{index} INVx1_ASAP7_75t_R" for index in range(100)]
    connections = [
        ("n_wr_data[0]", ["PIN n_wr_data[0]", "hold1 A"]),
        ("port_held", ["hold1 Y", "u_port_register D"]),
        ("port_data", ["u_port_register QN", "hold2 A", "hold5 A", "hold6 A"]),
        ("shift_held", ["hold2 Y", "u_shift_register SI"]),
        ("move_out", ["u_quadrant0 mo_data[0]", "hold3 A"]),
        ("move_held", ["hold3 Y", "u_quadrant1 wr_data[0]"]),
        ("rotate_out", ["u_quadrant0 mo_data[1]", "hold4 A"]),
        ("rotate_held", ["hold4 Y", "u_inverter A"]),
        ("rotate_inverted", ["u_inverter Y", "u_data_register D"]),
        ("write_held", ["hold5 Y", "u_quadrant1 wr_data[1]"]),
        ("local_held", ["hold6 Y", "u_shift_register D"]),
    ]
    return HEADER.format(design="insula_trf", width=6000, height=2000) + QUADRANT_ROWS \
        + components(entries) + pins(["n_wr_data[0]"], []) + nets(connections) + "END DESIGN\n"


def top_layout(east_x, quadrants=(0, 1, 2, 3), feeds=False):
    """Four quadrants and the rotator, the east column at east_x."""
    places = {0: "5000 10000 ) FS", 1: "5000 70000 ) N", 2: f"{east_x} 70000 ) FN", 3: f"{east_x} 10000 ) S"}
    entries = [f"u_quadrant{number} trf_quadrant + FIXED ( {places[number]}" for number in quadrants]
    entries.append("u_coarse_rotator trf_coarse_rotator + FIXED ( 5000 50000 ) N")
    text = HEADER.format(design="insula_trf", width=110000, height=110000) + TOP_ROWS + components(entries)
    if feeds:
        text += FEED_WIRES
    return text + "END DESIGN\n"


LAYOUTS = {
    "physical_cells": lambda: cells_layout(2),
    "physical_cells_heavy": lambda: cells_layout(8),
    "physical_cells_mixed": lambda: cells_layout(2, eco_hold_buffers=1),
    "physical_hold_paths": hold_paths_layout,
    "physical_channels_good": lambda: top_layout(55000),
    "physical_channels_wide": lambda: top_layout(58000),
    "physical_feeds": lambda: top_layout(55000, quadrants=(2,), feeds=True),
}


def write_layout(name, folder):
    """Write one named layout as DEF into folder and return its path."""
    path = Path(folder) / f"{name}.def"
    path.write_text(LAYOUTS[name]())
    return str(path)
