#!/usr/bin/env python3
"""Hand-made layouts for the spare cell check: one that must pass, three that must fail.

Each case is a small DEF of 1,000 logic cells, fillers and taps, written into --out, and
judged by checks/spares.py as a level's layout is. The run fails unless every case gets
its expected verdicts.
"""

import argparse
import os
import sys

import layout
import spares

LOGIC = [("INVx1_ASAP7_75t_R", 600), ("NAND2xp33_ASAP7_75t_R", 400)]
PHYSICAL = [("FILLER_ASAP7_75t_R", 300), ("TAPCELL_ASAP7_75t_L", 40), ("DECAPx2_ASAP7_75t_R", 20)]
FULL_MIX = [("INVx2_ASAP7_75t_R", 2), ("BUFx2_ASAP7_75t_R", 2), ("NAND2xp5_ASAP7_75t_R", 2),
            ("NOR2xp33_ASAP7_75t_R", 2), ("AOI21xp5_ASAP7_75t_R", 1), ("OAI21xp5_ASAP7_75t_R", 1),
            ("SDFHx1_ASAP7_75t_R", 2), ("TIELOx1_ASAP7_75t_R", 3), ("TIEHIx1_ASAP7_75t_R", 1)]
# name: spare cells, expected verdicts of the count and the mix
CASES = {
    "full": (FULL_MIX, True, True),
    "no_nor2": ([(master, count) for master, count in FULL_MIX if not master.startswith("NOR2")], True, False),
    "few": ([("INVx2_ASAP7_75t_R", 2), ("BUFx2_ASAP7_75t_R", 1), ("TIELOx1_ASAP7_75t_R", 30)], False, False),
    "nor2_in_use": (FULL_MIX, True, False),
}
# spares whose output a metal-only change has put on a net, by case
IN_USE = {"nor2_in_use": ("NOR2",)}


def write_def(path, spare_cells, in_use=()):
    rows = [(f"u_cell_{master.split('_')[0]}_{index}", master) for master, count in LOGIC + PHYSICAL
            for index in range(count)]
    # two groups, as a plan places them beside two pieces of control logic
    rows += [(f"spare_{('north', 'south')[index % 2]}_{master.split('_')[0]}_{index}", master)
             for master, count in spare_cells for index in range(count)]
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spares_case ;\n"
                  "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 100000 ) ;\n")
        out.write(f"COMPONENTS {len(rows)} ;\n")
        for index, (name, master) in enumerate(rows):
            out.write(f"    - {name} {master} + PLACED ( {index % 100 * 540} {index // 100 * 270} ) N ;\n")
        out.write("END COMPONENTS\n")
        used = [name for name, master in rows if name.startswith("spare_") and master.startswith(in_use)] if in_use else []
        out.write(f"NETS {len(used)} ;\n")
        for index, name in enumerate(used):
            out.write(f"    - eco_{index} ( {name} Y ) ( u_cell_INVx1_{index} A ) + USE SIGNAL ;\n")
        out.write("END NETS\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for the cases' DEFs")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    wrong = 0
    for case, (spare_cells, count_passes, mix_passes) in CASES.items():
        path = os.path.join(arguments.out, f"{case}.def")
        write_def(path, spare_cells, IN_USE.get(case, ()))
        verdicts = spares.judge_level(case, layout.Layout(path))
        for (name, passed, figure), expected in zip(verdicts, (count_passes, mix_passes)):
            outcome = "as expected" if passed == expected else "WRONG"
            wrong += passed != expected
            print(f"spares case {case}: {name}: {'PASS' if passed else 'FAIL'} ({outcome}): {figure}")
    print(f"spares cases: {'PASS' if not wrong else 'FAIL'}, {len(CASES)} cases, {wrong} verdicts wrong")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
