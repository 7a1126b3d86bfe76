#!/usr/bin/env python3
"""Writes a copy of a placed windward DEF that breaks the floorplan in ten known ways."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as def_file:
    text = def_file.read()
edits = []

# South-row macro turned to R0, so its pins face the die edge
text, count = re.subn(r"(- u_strip_mem2[./]u_sram \S+ \+ FIXED \( \d+ \d+ \)) FS", r"\1 N", text)
edits.append(count)

# Plane output pin moved to the north edge
die_top = re.search(r"DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", text).group(1)
text, count = re.subn(r"(- plane_data\[0\] .*?\+ (?:PLACED|FIXED) \( \d+ )\d+( \) )[NS]", rf"\g<1>{die_top}\2S", text, count=1,
                      flags=re.S)
edits.append(count)

# One register placed under a macro
macro = re.search(r"- u_edge_mem0[./]u_sram \S+ \+ FIXED \( (\d+) (\d+) \)", text)
text, count = re.subn(r"(- u_edge_mem0[./]read_data_q\S+ \S+ \+ PLACED \( )\d+ \d+( \))",
                      rf"\g<1>{int(macro.group(1)) + 20000} {int(macro.group(2)) + 20000}\2", text, count=1)
edits.append(count)

# Two stream data pins swapped
first = re.search(r"- s_axis_tdata\[0\] .*?\+ (?:PLACED|FIXED) \( (\d+) ", text, flags=re.S).group(1)
second = re.search(r"- s_axis_tdata\[1\] .*?\+ (?:PLACED|FIXED) \( (\d+) ", text, flags=re.S).group(1)
text, count_first = re.subn(r"(- s_axis_tdata\[0\] .*?\+ (?:PLACED|FIXED) \( )\d+ ", rf"\g<1>{second} ", text, count=1, flags=re.S)
text, count_second = re.subn(r"(- s_axis_tdata\[1\] .*?\+ (?:PLACED|FIXED) \( )\d+ ", rf"\g<1>{first} ", text, count=1, flags=re.S)
edits.append(count_first * count_second)

# Ring clock pin on another layer
text, count = re.subn(r"(- ring_clk .*?\+ LAYER )Metal4", r"\1Metal2", text, count=1, flags=re.S)
edits.append(count)

# A row 2.18 um above the middle-band macro, where its NWell would face the macro's across 1.79 um
grid = re.search(r"- u_grid_mem[./]u_sram (\S+) \+ FIXED \( (\d+) (\d+) \)", text)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
row = re.search(r"^ROW \S+ (\S+) \d+ \d+ (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", text, flags=re.M)
top = int(grid.group(3)) + round(118.78 * units)
line = f"ROW ROW_BAD {row.group(1)} {grid.group(2)} {top + round(2.18 * units)} FS DO 100 BY 1 STEP {row.group(4)} 0 ;\n"
text, count = re.subn(r"^(ROW .*\n)", lambda match: match.group(1) + line, text, count=1, flags=re.M)
edits.append(count)

# The east strip bank moved 100 um west, off the east edge and into its neighbour's gap
units_per_um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
text, count = re.subn(r"(- u_strip_mem3[./]u_sram \S+ \+ FIXED \( )(\d+)",
                      lambda match: f"{match.group(1)}{int(match.group(2)) - 100 * units_per_um}", text, count=1)
edits.append(count)

# The core clock pin moved 200 um west, out of the south window
text, count = re.subn(r"(- clk .*?\+ (?:PLACED|FIXED) \( )(\d+)",
                      lambda match: f"{match.group(1)}{int(match.group(2)) - 200 * units_per_um}", text, count=1,
                      flags=re.S)
edits.append(count)

# Grid cluster r1c2 removed, with its pins taken off their nets
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
components, count = re.subn(r"^ *- spare_r1c2_\S+ [^;]*;\n", "", text[start:end], flags=re.M)
text = text[:start] + components + text[end:]
text = re.sub(r" \( spare_r1c2_\S+ \S+ \)", "", text)
edits.append(min(count, 1))

# A spare gate output added to the net that the loader ready port drives
text, count = re.subn(r"(- plane_ready \( PIN plane_ready \))", r"\1 ( spare_r0c1_nand2_0 Y )", text, count=1)
edits.append(count)

if edits != [1] * len(edits):
    sys.exit(f"make_bad_def: edits applied {edits}; expected one of each")
with open(target, "w") as def_file:
    def_file.write(text)
