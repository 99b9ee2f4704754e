"""Cell models for gate-level runs"""

import glob
import os
import re

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
CELL = re.compile(r"\b(\w+_ASAP7_75t_([A-Z]+))\b")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", re.MULTILINE | re.DOTALL)


def cell_model_files(sources_read, work):
    """Return the kit's models for every cell that the sources name, one copy per Vt."""
    sources = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(KIT_MODELS, "empty.v"))
    if len(sources) < 6:
        raise SystemExit("cell models: the kit's models are missing from %s" % KIT_MODELS)
    if isinstance(sources_read, str):
        sources_read = [sources_read]
    used = {}
    for path in sources_read:
        with open(path) as source:
            for name, vt in CELL.findall(source.read()):
                used[name] = vt

    # Copy the models for each Vt, RVT first since it alone keeps the primitives
    # Flops and latches get 10 ps from clock to output, because the clock
    # tree runs in zero delay and a flop behind more buffers would else
    # take its neighbour's new value.
    files = []
    defined = set()
    texts = {}
    for path in sources:
        with open(path) as model:
            texts[path] = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #(0.01) (\2,", model.read(), flags=re.MULTILINE)
    for vt in ["R"] + sorted(set(used.values()) - {"R"}):
        directory = os.path.join(work, "cells_" + vt)
        os.makedirs(directory, exist_ok=True)
        for path in sources:
            text = texts[path]
            if vt != "R":
                text = PRIMITIVE.sub("", text)
                text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, text)
            copy = os.path.join(directory, os.path.basename(path).replace("_RVT_", "_" + vt + "VT_"))
            with open(copy, "w") as target:
                target.write(text)
            defined.update(MODULE.findall(text))
            files.append(copy)

    missing = sorted(name for name in used if name not in defined)
    if missing:
        raise SystemExit("cell models: no model for %s" % ", ".join(missing[:20]))
    return files
