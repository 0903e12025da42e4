"""Maps the cells that an ECO added onto the spare cell kinds and counts the spare clusters that it would take.

Usage: spare_mapping.py SETTINGS CHANGE_LIST...   (a change list is an ECO's changes/cells_added.txt)
"""
import math
import re
import sys
from collections import Counter

# DECOMPOSITIONS
# Each added cell, by its function, as spare kinds. A cell that is not listed takes one NAND for each input
# beyond the first and an inverter, which is an estimate.
DECOMPOSITION = {
    "SDFH": ["flop"], "DFFHQN": ["flop"],
    "INV": ["inv"], "BUF": ["buf"], "HB1": ["hold"], "BUFx6f": ["clkbuf"],
    "NAND2": ["nand"], "NOR2": ["nor"],
    "AND2": ["nand", "inv"], "OR2": ["nor", "inv"],
    "AND3": ["nand", "inv", "nor"], "OR3": ["nor", "inv", "nand"],
    "AND4": ["nand", "nand", "nor"], "OR4": ["nor", "nor", "nand"],
    "NAND3": ["nand", "nand", "inv"], "NOR3": ["nor", "nor", "inv"],
    "NAND4": ["nand", "nand", "nor", "inv"], "NOR4": ["nor", "nor", "nand", "inv"],
    "XOR2": ["xor"], "XNOR2": ["xor", "inv"],
    "OAI22": ["oai22"], "AOI22": ["aoi22"], "OAI21": ["oai21"], "AOI21": ["aoi21"],
    "AO22": ["ao22"], "AO21": ["aoi21", "inv"], "OA21": ["oai21", "inv"],
    "AO32": ["nand", "inv", "ao22"], "AO221": ["ao22", "nor", "inv"], "AOI221": ["ao22", "nor"],
    "OAI221": ["oai22", "inv", "nand"], "OAI211": ["oai21", "inv", "nand"], "OA211": ["oai21", "inv", "nand", "inv"],
    "AOI211": ["aoi21", "inv", "nor"],
}
INPUTS = {"AND5": 5, "NAND5": 5, "NOR5": 5, "OR5": 5, "AOI322": 7, "AO331": 7, "OA331": 7, "A2O1A1O1I": 5,
          "FA": 3}


def kind_of(master):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    if base in DECOMPOSITION:
        return base
    return re.sub(r"(x\d+p?\d*|xp\d+)(f)?$", "", base)


def spares_for(master):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    if base in DECOMPOSITION:
        return DECOMPOSITION[base], False
    kind = kind_of(master)
    if kind in DECOMPOSITION:
        return DECOMPOSITION[kind], False
    inputs = INPUTS.get(kind, 2)
    return ["nand"] * (inputs - 1) + ["inv"], True


settings = open(sys.argv[1]).read()
mix_text = re.search(r"set spare_mix \{(.*?)\}", settings, re.S).group(1).split()
mix = {mix_text[i]: int(mix_text[i + 2]) for i in range(0, len(mix_text), 3)}
clusters_planned = None

for path in sys.argv[2:]:
    added = [line.split()[1] for line in open(path) if len(line.split()) == 2]
    need = Counter()
    estimated = Counter()
    for master in added:
        kinds, guessed = spares_for(master)
        need.update(kinds)
        if guessed:
            estimated[kind_of(master)] += 1
    print(f"{path}: {len(added)} cells added")
    print(f"  {'kind':8} {'needed':>7} {'per cluster':>12} {'clusters':>9}")
    worst = 0
    for kind, count in mix.items():
        if kind in ("tiehi", "tielo"):
            continue
        clusters = math.ceil(need[kind] / count) if need[kind] else 0
        worst = max(worst, clusters)
        print(f"  {kind:8} {need[kind]:7d} {count:12d} {clusters:9d}")
    unknown = [kind for kind in need if kind not in mix]
    if unknown:
        sys.exit(f"spare_mapping: kinds without a spare: {unknown}")
    flops = need["flop"]
    gates = sum(count for kind, count in need.items() if kind not in ("flop", "buf", "clkbuf", "hold"))
    print(f"  clusters taken: {worst}; {flops} register bits, {gates} gates, {gates / max(flops, 1):.1f} gates a bit")
    if estimated:
        print(f"  estimated by input count: {dict(estimated)}")
