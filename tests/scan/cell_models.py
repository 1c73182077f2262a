#!/usr/bin/env python3
"""Write the kit's RVT cell models under the LVT and SLVT names as well."""

import argparse
import re
from pathlib import Path

GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
VT_SUFFIXES = ("R", "L", "SL")
PHYSICAL_CELLS = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stdcell_dir")
    parser.add_argument("out")
    arguments = parser.parse_args()

    sources = []
    for group in GROUPS:
        matches = sorted(Path(arguments.stdcell_dir).glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not matches:
            raise SystemExit(f"{arguments.stdcell_dir}: no {group} RVT models")
        sources.append(matches[-1].read_text())
    sources.append("".join(f"module {cell}_ASAP7_75t_R;\nendmodule\n" for cell in PHYSICAL_CELLS))

    rvt = "\n".join(sources)
    with open(arguments.out, "w") as out:
        for suffix in VT_SUFFIXES:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", rvt))
            out.write("\n")


if __name__ == "__main__":
    main()
