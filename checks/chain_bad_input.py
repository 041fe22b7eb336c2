# ===========================================================================
# chain_bad_input.py : final layout with scan links rewired through bufinv cells
# ===========================================================================
#
# Writes a copy of the final layout's DEF in which the scan-in pin (SCD) of
# the sixth flop of chain 0 hangs behind one sky130_fd_sc_hd__bufinv_8, so
# that its link inverts, and the SCD of the sixth flop of chain 1 behind two
# in series, so that its link does not. The floorplan check must fail chain
# 0's item and pass chain 1's. Prints the two flops' chains and names.
#
#   chain_bad_input.py FINAL_DEF CHAIN_FILE OUT_DEF

import re
import sys

source, chain_file, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

chains = {}
for line in open(chain_file):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 4:
        sys.exit("chain file line not understood: " + line.rstrip())
    chains.setdefault(int(fields[0]), {})[int(fields[1])] = fields[3]

components_at = text.index("\nCOMPONENTS ")
nets_at = text.index("\nNETS ")
placed = re.compile(r"\n    - \S+ sky130_fd_sc_hd__\w+ \+ PLACED \( (-?\d+) (-?\d+) \) \w+ ;").search(text, components_at)
if not placed:
    sys.exit("no placed standard cell in " + source)
x, y = placed.group(1), placed.group(2)

new_components = []
new_nets = []


def plant(chain, inverters):
    """Rewire the SCD of chain's sixth flop behind a series of bufinv cells."""
    flop = chains.get(chain, {}).get(5)
    if flop is None:
        sys.exit("chain %d has no flop at position 5 in %s" % (chain, chain_file))
    pin = "( %s SCD )" % flop
    start = text.find(" " + pin, nets_at)
    if start < 0:
        sys.exit("no net reaches %s" % pin)
    names = ["planted_c%d_bufinv_%d" % (chain, n) for n in range(inverters)]
    for name in names:
        new_components.append("    - %s sky130_fd_sc_hd__bufinv_8 + PLACED ( %s %s ) N ;" % (name, x, y))
    # The old link drives the first cell; each cell drives the next, the last the flop's SCD
    links = ["planted_c%d_link_%d" % (chain, n) for n in range(inverters)]
    for n, link in enumerate(links):
        load = "( %s A )" % names[n + 1] if n + 1 < inverters else pin
        new_nets.append("    - %s ( %s Y ) %s + USE SIGNAL ;" % (link, names[n], load))
    return start, pin, "( %s A )" % names[0], flop


edits = [plant(0, 1), plant(1, 2)]
for start, pin, replacement, flop in sorted(edits, reverse=True):
    text = text[:start + 1] + replacement + text[start + 1 + len(pin):]


def bump(section, added):
    global text
    match = re.compile(r"\n%s (\d+) ;" % section).search(text)
    text = text[:match.start()] + "\n%s %d ;" % (section, int(match.group(1)) + added) + text[match.end():]


# Sections grow at their ends
end_nets = text.index("\nEND NETS")
text = text[:end_nets] + "\n" + "\n".join(new_nets) + text[end_nets:]
end_components = text.index("\nEND COMPONENTS")
text = text[:end_components] + "\n" + "\n".join(new_components) + text[end_components:]
bump("COMPONENTS", len(new_components))
bump("NETS", len(new_nets))

open(target, "w").write(text)
print("inverting 0", edits[0][3])
print("even 1", edits[1][3])
