#!/usr/bin/env python3
# ============================================================================
# cells.py  Cell count by unit and SLVT share after synthesis
# ============================================================================

import json
import os
import sys

MACROS = ("fakeram", "fakeregfile", "cad_port")
BUFFERS = ("BUFx", "TIEHI", "TIELO")


def main():
    stat_path, design = sys.argv[1], sys.argv[2]
    with open(stat_path) as handle:
        modules = json.load(handle)["modules"]
    names = {name.lstrip("\\") for name in modules}

    # Module names carry the instance path (cad_sync2$cad_port.u_lane0.u_wptr_sync),
    # so every module is charged to the unit of its first-level instance.
    unit_of = {}
    for name in names:
        if "$" in name:
            module, path = name.split("$", 1)
            if path.count(".") == 1:
                unit_of[path.split(".")[1]] = module

    units = {}
    total = {"cells": 0, "logic": 0, "slvt": 0, "macros": 0}
    for name, figures in modules.items():
        name = name.lstrip("\\")
        unit = design
        if "$" in name:
            path = name.split("$", 1)[1].split(".")
            unit = unit_of.get(path[1], design)
        entry = units.setdefault(unit, {"instances": set(), "cells": 0, "macros": 0})
        if "$" in name:
            entry["instances"].add(name.split("$", 1)[1].split(".")[1])
        for cell, count in figures["num_cells_by_type"].items():
            cell = cell.lstrip("\\")
            if cell in names:
                continue
            if cell.startswith(MACROS):
                entry["macros"] += count
                total["macros"] += count
                continue
            entry["cells"] += count
            total["cells"] += count
            if not cell.startswith(BUFFERS):
                total["logic"] += count
            if cell.endswith("_SL"):
                total["slvt"] += count
    # The top module's area in the report already holds its submodules.
    total["area"] = modules.get("\\" + design, modules.get(design, {})).get("area", 0.0)
    for entry in units.values():
        entry["instances"] = max(len(entry["instances"]), 1)

    print(f"FLOW {design} cells by unit")
    print(f"FLOW   {'unit':<16} {'copies':>6} {'cells':>8} {'macros':>6}")
    for unit, entry in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        print(f"FLOW   {unit:<16} {entry['instances']:>6} {entry['cells']:>8} {entry['macros']:>6}")
    share = 100.0 * total["slvt"] / max(total["cells"], 1)
    print(f"FLOW   {'total':<16} {'':>6} {total['cells']:>8} {total['macros']:>6}")
    print(f"FLOW {design} synth_cells {total['cells']} logic_cells {total['logic']} "
          f"slvt_pct {share:.1f} cell_area_um2 {total['area']:.1f}")

    report = {"design": design, "units": units, "cells": total["cells"],
              "logic_cells": total["logic"], "slvt_cells": total["slvt"],
              "slvt_pct": round(share, 2), "cell_area_um2": round(total["area"], 3)}
    with open(os.path.join(os.path.dirname(stat_path), "synth_cells.json"), "w") as handle:
        json.dump(report, handle, indent=2)


if __name__ == "__main__":
    main()
