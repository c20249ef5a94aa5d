#!/usr/bin/env python3
"""Cell models for gate-level simulation"""

import argparse
import os
import re

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
SUFFIXES = ["R", "L", "SL"]
OWN_MODELS = ["ICGx1_ASAP7_75t_R"]


def write_models(folder, root="."):
    """Write the kit's RVT models once for each Vt suffix, and return the files to compile.

    The kit models only RVT, so the LVT and SLVT copies differ in their names alone. The
    project's own clock-gate model replaces the kit's, so that the RTL and the netlist
    simulate the same gate.
    """
    os.makedirs(folder, exist_ok=True)
    files = []
    for name in KIT_FILES:
        with open(os.path.join(KIT, name)) as handle:
            text = handle.read()
        for own in OWN_MODELS:
            text = re.sub(r"^module\s+" + own + r"\b.*?^endmodule\s*$", "", text, flags=re.M | re.S)
        for suffix in SUFFIXES:
            path = os.path.join(folder, name.replace("_RVT_", f"_{suffix}VT_").replace(".v", f"_{suffix}.v"))
            with open(path, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            files.append(path)
    models = os.path.join(root, "rtl", "models")
    files += sorted(os.path.abspath(os.path.join(models, name)) for name in os.listdir(models) if name.endswith(".v"))
    return files


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    options = parser.parse_args()
    for path in write_models(options.folder):
        print(path)
