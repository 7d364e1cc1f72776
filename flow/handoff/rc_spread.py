#!/usr/bin/env python3
# ==============================================================================
# rc_spread.py: corner factors from the kit's min, nom and max rules
# ==============================================================================
"""Usage: rc_spread.py MIN.spef NOM.spef MAX.spef OUT

Sums the resistance, the ground capacitance and the coupling capacitance of
three extractions of one layout, made with the kit's min, nom and max rule
sets, and writes the ratios to nominal as two lines:

    slow RESISTANCE GROUND COUPLING     (max over nom)
    fast RESISTANCE GROUND COUPLING     (min over nom)
"""

import sys

CAP_UNITS = {"PF": 1.0, "FF": 1e-3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def totals(path):
    resistance = ground = coupling = 0.0
    cap_scale = res_scale = 1.0
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif words[0] == "*R_UNIT":
                res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
            elif words[0] == "*CAP":
                section = "cap"
            elif words[0] == "*RES":
                section = "res"
            elif words[0].startswith("*") and not words[0][1:].isdigit():
                section = None
            elif section == "cap" and len(words) == 3:
                ground += float(words[2])
            elif section == "cap" and len(words) == 4:
                coupling += float(words[3])
            elif section == "res" and len(words) == 4:
                resistance += float(words[3])
    if not (resistance > 0 and ground > 0 and coupling > 0):
        sys.exit(f"rc_spread: {path} holds no resistance or capacitance")
    return resistance * res_scale, ground * cap_scale, coupling * cap_scale


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    low, nominal, high = (totals(path) for path in argv[1:4])
    with open(argv[4], "w") as handle:
        for corner, values in (("slow", high), ("fast", low)):
            ratios = [value / base for value, base in zip(values, nominal)]
            handle.write(f"{corner} " + " ".join(f"{ratio:.4f}" for ratio in ratios) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
