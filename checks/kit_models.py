# ============================================================================
# kit_models.py
# Simulation copies of the kit's cell and SRAM models
# ============================================================================

import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_DIR = os.path.join(KIT, "sg13g2_stdcell", "verilog")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")

SRAM_CORES = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# Flop outputs are delayed in the run-time copy. With zero-delay cells, a flop
# behind a clock buffer or gate sees its edge a few delta cycles late and
# samples data that the earlier flops have already updated.
FLOP_OUTPUT_DELAY_NS = 0.1


def cell_models(work_dir):
    """Writes the delayed copy of the cell models and returns both files."""
    with open(os.path.join(CELL_DIR, "sg13g2_stdcell.v")) as handle:
        text = handle.read()

    delayed = []

    def delay_outputs(match):
        body = match.group(0)
        if "ihp_dff" not in body:
            return body
        body, count = re.subn(r"\bbuf \((Q(?:_N)?), (int_fwire_IQN?)\);",
                              r"buf #(%g) (\1, \2);" % FLOP_OUTPUT_DELAY_NS, body)
        if count:
            delayed.append(re.match(r"module (\w+)", body).group(1))
        return body

    text = re.sub(r"^module .*?^endmodule", delay_outputs, text, flags=re.S | re.M)
    for name in ("sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_2", "sg13g2_dfrbp_1"):
        if name not in delayed:
            raise RuntimeError("no flop output found to delay in %s" % name)

    os.makedirs(work_dir, exist_ok=True)
    path = os.path.join(work_dir, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as handle:
        handle.write(text)
    return [os.path.join(CELL_DIR, "sg13g2_udp.v"), path]


def sram_models(masters):
    """Returns the SRAM models of the given masters and their cores."""
    files = [os.path.join(SRAM_DIR, master + ".v") for master in masters]
    files += [os.path.join(SRAM_DIR, name) for name in SRAM_CORES]
    for path in files:
        if not os.path.isfile(path):
            raise RuntimeError("missing SRAM model %s" % path)
    return files
