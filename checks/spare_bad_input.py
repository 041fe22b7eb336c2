# ===========================================================================
# spare_bad_input.py : final layout with a spare fault planted
# ===========================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# First spare output net: its pin contact is taken out
nets = text.index("\nNETS ")
match = re.compile(r"\n    - (spare_c\d+_\w+_(?:Y|X|Q|GCLK)) \( (\S+) (\w+) \)(.*?);", re.S).search(text, nets)
if not match:
    sys.exit("no spare output net in " + source)
statement = match.group(0)
stripped, count = re.subn(r"\n\s+NEW li1 \( -?\d+ -?\d+ \) L1M1_\w+", "", statement, count=1)
if count != 1:
    stripped, count = re.subn(r"\+ ROUTED li1 \( -?\d+ -?\d+ \) L1M1_\w+\s*\n\s+NEW", "+ ROUTED", statement, count=1)
if count != 1:
    # A net of the contact and its stub alone: the stub stays on met1
    stripped, count = re.subn(r"\+ ROUTED li1 (\( -?\d+ -?\d+ \)) L1M1_\w+ RECT", r"+ ROUTED met1 \1 RECT",
                              statement, count=1)
if count != 1:
    sys.exit("no contact on " + match.group(1))
text = text.replace(statement, stripped, 1)
print("contact", match.group(2) + "/" + match.group(3))

# First logic gate of the netlist: moved onto the middle of an SRAM
components = text.index("\nCOMPONENTS ")
sram = re.compile(r"\n    - \S+ sky130_sram_\w+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)").search(text, components)
gate = re.compile(r"\n    - (_\d+_) sky130_fd_sc_hd__\w+ \+ PLACED \( (\d+) (\d+) \)").search(text, components)
if not sram or not gate:
    sys.exit("no SRAM or no gate in " + source)
x = int(sram.group(1)) + 240000
y = int(sram.group(2)) + 200000
moved = gate.group(0).replace("( %s %s )" % (gate.group(2), gate.group(3)), "( %d %d )" % (x, y))
text = text.replace(gate.group(0), moved, 1)
print("moved", gate.group(1))

open(target, "w").write(text)
