#!/usr/bin/env python3
# ============================================================================
# slip_pending.py
# Sources of the pending slip proof
# ============================================================================

import importlib.util
import sys
from pathlib import Path

OUT = Path("build/rst_formal")


def main():
    spec = importlib.util.spec_from_file_location("miter", "lp/formal/miter.py")
    miter = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(miter)
    miter.SOURCE = "build/rst_src"

    # Clock gates opened and the SRAMs and bank adders cut, as for the
    # mutant proofs of release 1.2
    loop = miter.ungate(miter.strip_comments("\n".join(miter.read_source("timing_loop"))))
    accumulator = miter.cut_instances(
        miter.ungate(miter.strip_comments("\n".join(miter.read_source("profile_accumulator")))),
        ["ram_2p_256x32", "profile_bank_adder"])

    # The check copy takes the symbol boundary one cycle early, so that a
    # slip would wait and the assertions must not hold
    boundary = "assign boundary_ahead = (cycle_q == 8'd254);"
    if accumulator.count(boundary) != 1:
        sys.exit("slip_pending: the boundary assignment was not found once")
    early = accumulator.replace(boundary, "assign boundary_ahead = (cycle_q == 8'd253);")

    (OUT / "check").mkdir(parents=True, exist_ok=True)
    (OUT / "timing_loop.sv").write_text(loop)
    (OUT / "profile_accumulator.sv").write_text(accumulator)
    (OUT / "check" / "profile_accumulator.sv").write_text(early)
    print(f"slip_pending: sources written in {OUT}")


if __name__ == "__main__":
    main()
