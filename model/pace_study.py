#!/usr/bin/env python3
# =============================================================================
# pace_study.py
# Sweeps and cycles that low-weight errors need at each growth rule
# =============================================================================
#
# Decodes the missed cases of the design review (section 9) and the chain of
# (d-1)/2 from the north boundary at d = 25, each as a fresh window followed
# by an empty one, with and without the deferral of the window's upper
# clusters, at the reset budget and at a budget that never ends a decode.
# Prints, for each, the first window's sweeps, cycles and flag and the
# outcome of the stream.

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import flag_study  # noqa: E402
import gen_cases  # noqa: E402
import ufd_model as model  # noqa: E402

D = gen_cases.D_MAX
UNBOUNDED = 200_000

RULES = {
    "deferral": model.DEFAULT_RULE,
    "1.1": model.RELEASE_1_1_RULE,
}


def cases():
    half = (D - 1) // 2
    column = gen_cases.chain_column(D, "north", half)
    return {
        "interior chain of 12 in round 0": ([(0, 10, y) for y in range(5, 17)], []),
        "chain of 8 and a measurement error near the window top":
            ([(20, 10, y) for y in range(5, 13)], [(20, 12, 5)]),
        "data error and 11 measurement errors in time":
            ([(5, 10, 13)], [(layer, 13, 5) for layer in range(5, 16)]),
        f"chain of {half} from the north boundary in round 0":
            (gen_cases.boundary_chain(D, "north", half, column, 0), []),
    }


def decode(rule, budget, data, measure):
    """First window's result and the stream's outcome"""
    import numpy as np

    source = gen_cases.Source(gen_cases.PARAMS)
    mesh = model.Mesh(gen_cases.PARAMS, rule=rule)
    residual = np.zeros((D, D), dtype=np.uint8)
    plans = [gen_cases.Plan(distance=D, fresh=True, data=data, measure=measure, budget=budget),
             gen_cases.Plan(distance=D, budget=budget)]
    results = []
    for plan in plans:
        result = mesh.run(model.Window(D, plan.budget, source.window(plan), plan.fresh, plan.cut))
        flag_study.add_data(residual, plan)
        flag_study.add_corrections(residual, result.corrections)
        results.append(result)
    if results[-1].carry_out.any():
        return results[0], "carried"
    return results[0], flag_study.stream_outcome(residual)


def main():
    parser = argparse.ArgumentParser(description="Sweeps and cycles of low-weight errors at each rule")
    parser.parse_args()
    print(f"{'case':56s} {'rule':7s} {'budget':>7s} {'sweeps':>6s} {'cycles':>7s} {'flagged':>7s}  outcome")
    for name, (data, measure) in cases().items():
        for rule_name, rule in RULES.items():
            for budget in (gen_cases.DEFAULT_BUDGET, UNBOUNDED):
                first, outcome = decode(rule, budget, data, measure)
                print(f"{name:56s} {rule_name:7s} {budget:7d} {first.sweeps:6d} {first.cycles:7d} "
                      f"{'yes' if first.flagged else 'no':>7s}  {outcome}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
