# ============================================================================
# flag_study.py
# Flagged windows of the model by error rate
# ============================================================================

import argparse
import os
import sys
from multiprocessing import Pool
from pathlib import Path

# Each worker decodes one window at a time, so numerical libraries are held
# to one thread to keep the process count the only parallelism.
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import ufd_model as model  # noqa: E402
import gen_cases  # noqa: E402
import parity_oracle  # noqa: E402

VARIANTS = {
    "default": model.Schedule(),
    "settle": model.Schedule(growth="settle"),
    "alternate": model.Schedule(growth="alternate"),
    "parity-first": model.Schedule(parity_first=True),
    "parity-first-alternate": model.Schedule(parity_first=True, growth="alternate"),
    "parity-first-settle": model.Schedule(parity_first=True, growth="settle"),
}

PARAMS = model.Params.load()
DISTANCE = PARAMS.d_max


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def draw_window(seed, rate, index):
    """Plan and raw syndromes of one fresh window, fixed by seed, rate and index."""
    rng = np.random.default_rng([seed, round(rate * 1e6), index])
    plan = gen_cases.random_plan(rng, DISTANCE, rate, fresh=True)
    return plan, gen_cases.Source(PARAMS).window(plan)


def window_defects(syndromes):
    geo = model.geometry(PARAMS, DISTANCE)
    previous = np.concatenate([np.zeros_like(syndromes[:1]), syndromes[:-1]])
    return (syndromes ^ previous) & geo.active[None]


def clears_syndrome(plan, corrections, carry_out):
    """True when the corrected data errors leave exactly the syndrome still pending.

    Pending are the defects that the carry hands to the next window and the
    measurement errors of the last round.
    """
    d = plan.distance
    sites = model.qubit_sites(d)
    residual = np.zeros((d, d), dtype=np.uint8)
    for _, x, y in plan.data:
        residual[y, x] ^= 1
    for (kind, row, col), (x, y) in model.edge_qubits(d).items():
        residual[y, x] ^= corrections[kind][row, col]
    syndrome = np.zeros(carry_out.shape, dtype=np.uint8)
    for y, x in zip(*np.nonzero(residual)):
        for row, col in sites[(x, y)]:
            syndrome[row, col] ^= 1
    pending = carry_out.copy()
    for layer, row, col in plan.measure:
        if layer == PARAMS.layers - 1:
            pending[row, col] ^= 1
    return bool((syndrome == pending).all())


def step_overrun(schedule):
    """Longest step plus a sweep end, the most that a decode can pass its budget by."""
    geo = model.geometry(PARAMS, DISTANCE)
    step = PARAMS.move_cycles + 1 + geo.cap_root + geo.cap_parity + 1
    if schedule.parity_first:
        step += geo.cap_parity
    return step + PARAMS.quiet_lag - 1


# ----------------------------------------------------------------------------
# Decode
# ----------------------------------------------------------------------------

def decode(task):
    variant, seed, rate, index, budget = task
    plan, syndromes = draw_window(seed, rate, index)
    mesh = model.Mesh(PARAMS, schedule=VARIANTS[variant])
    result = mesh.run(model.Window(DISTANCE, budget, syndromes, fresh=True))
    return {
        "index": index,
        "flagged": result.flagged,
        "sweeps": result.sweeps,
        "cycles": result.cycles,
        "clears": clears_syndrome(plan, result.corrections, result.carry_out),
        "even": result.clusters_even,
    }


def summarize(rows):
    flagged = [row for row in rows if row["flagged"]]
    sweeps = [row["sweeps"] for row in rows]
    return {
        "windows": len(rows),
        "flagged": len(flagged),
        "mean_sweeps": float(np.mean(sweeps)),
        "most_sweeps": max(sweeps),
        "most_cycles": max(row["cycles"] for row in rows),
        "flagged_clear": sum(row["clears"] for row in flagged),
        "flagged_even": sum(row["even"] for row in flagged),
        "converged_unclear": sum(not row["clears"] for row in rows if not row["flagged"]),
        "flagged_index": [row["index"] for row in flagged],
    }


def fault(summary, limit):
    """Reason why a rate's decodes cannot be accepted, or None."""
    if summary["converged_unclear"]:
        return f"{summary['converged_unclear']} converged windows leave a syndrome"
    if summary["most_cycles"] > limit:
        return f"a decode took {summary['most_cycles']} cycles against {limit}"
    return None


# ----------------------------------------------------------------------------
# Trace of one window
# ----------------------------------------------------------------------------

def tree_roots(decoder):
    """Flat index of the tree root of every vertex, by its parent links."""
    parent = decoder.parent
    layers, rows, cols = parent.shape
    layer, row, col = np.indices(parent.shape)
    side = np.where(row % 2 == 0, -1, 1)
    to_layer = layer + (parent == model.UP) - (parent == model.DN)
    to_row = row + np.isin(parent, (model.SS, model.DGS)) - np.isin(parent, (model.SN, model.DGN))
    to_col = col + side * np.isin(parent, (model.DGN, model.DGS))
    top = (parent == model.UP) & (layer == layers - 1)
    linked = (parent != model.NONE) & (parent != model.BND) & ~top
    pointer = np.arange(parent.size)
    pointer[linked.ravel()] = ((to_layer * rows + to_row) * cols + to_col)[linked]
    for _ in range(parent.size.bit_length() + 1):
        pointer = pointer[pointer]
    return pointer.reshape(parent.shape)


def cluster_labels(decoder):
    """Least flat index of the cluster of every vertex, by its fully grown edges."""
    first, second = parity_oracle.grown_edges(decoder)
    label = np.arange(decoder.grow.size)
    while True:
        low = np.minimum(label[first], label[second])
        updated = label.copy()
        np.minimum.at(updated, first, low)
        np.minimum.at(updated, second, low)
        updated = updated[updated]
        if (updated == label).all():
            return label.reshape(decoder.grow.shape)
        label = updated


def vertex(shape, flat):
    return tuple(int(value) for value in np.unravel_index(flat, shape))


class Tracer(model.Decoder):
    """Decoder that records what each completed sweep changed."""

    FIELDS = ("root", "grow", "odd", "par_up", "par_dn", "par_lat")

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.before = self.snapshot()
        self.history = []

    def snapshot(self):
        return {name: getattr(self, name).copy() for name in self.FIELDS}

    def commit(self):
        super().commit()
        after = self.snapshot()
        active = self.geo.active[None]
        exact = parity_oracle.odd_clusters(self)
        sub = np.stack([self.sub(layer) for layer in range(self.params.layers)])
        odd_roots = active & (self.parent == model.NONE) & (sub == 1)
        record = {"growing": self.growing}
        record.update({name: int((after[name] != self.before[name]).sum()) for name in ("root", "grow")})
        record["parity"] = int(sum((after[name] != self.before[name]).sum() for name in self.FIELDS[2:]))
        record["odd set"] = int(((self.odd == 1) & active).sum())
        record["odd exact"] = int(exact.sum())
        record["odd roots"] = int(odd_roots.sum())
        record["grown"] = int(((self.grow > 0) & active).sum())

        # Odd roots with the defects of their own tree and their cluster
        shape = self.parent.shape
        roots = tree_roots(self)
        clusters = cluster_labels(self)
        tree_defects = np.bincount(roots.ravel(), weights=self.defect.ravel(), minlength=roots.size)
        record["roots"] = [(vertex(shape, flat), int(tree_defects[flat]), vertex(shape, clusters.ravel()[flat]))
                           for flat in np.flatnonzero(odd_roots)]
        self.history.append(record)
        self.before = after


def trace(variant, seed, rate, index, budget):
    plan, syndromes = draw_window(seed, rate, index)
    geo = model.geometry(PARAMS, DISTANCE)
    decoder = Tracer(PARAMS, geo, window_defects(syndromes), VARIANTS[variant])
    converged, sweeps, cycles = decoder.sweeps(budget)
    state = "converged" if converged else "flagged"
    print(f"{variant}, rate {100 * rate:g}%, window {index}: {plan.planted} errors, "
          f"{int(decoder.defect.sum())} defects, {state} after {sweeps} sweeps and {cycles} cycles")
    columns = ("root", "grow", "parity", "odd set", "odd exact", "odd roots", "grown")
    print(f"{'sweep':>5}  {'GROW':<5}" + "".join(f"{name:>11}" for name in columns))
    for number, record in enumerate(decoder.history, 1):
        growing = "yes" if record["growing"] else "no"
        print(f"{number:>5}  {growing:<5}" + "".join(f"{record[name]:>11}" for name in columns))

    print("odd roots (layer, row, column), defects of their tree, least vertex of their cluster")
    for number, record in enumerate(decoder.history, 1):
        roots = record["roots"]
        if len(roots) > 4:
            print(f"{number:>5}  {len(roots)} odd roots")
            continue
        listed = "; ".join(f"{root} {defects} in tree, cluster {cluster}" for root, defects, cluster in roots)
        print(f"{number:>5}  {listed}")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flagged windows of the reference model by error rate")
    parser.add_argument("--windows", type=int, default=200, help="fresh windows a rate")
    parser.add_argument("--seed", type=int, default=21)
    parser.add_argument("--rates", type=float, nargs="+", default=[0.001, 0.003, 0.005, 0.01, 0.02],
                        help="data and measurement error rates, each independent")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--variant", nargs="+", default=["default"], choices=list(VARIANTS))
    parser.add_argument("--budget", type=int, default=PARAMS.budget_max, help="sweep budget in cycles")
    parser.add_argument("--list", action="store_true", help="print the flagged windows of each rate")
    parser.add_argument("--trace", nargs=2, metavar=("RATE", "INDEX"),
                        help="print the changes of every sweep of one window instead")
    args = parser.parse_args()

    if args.trace:
        for variant in args.variant:
            trace(variant, args.seed, float(args.trace[0]), int(args.trace[1]), args.budget)
        return 0

    print(f"d = {DISTANCE}, {args.windows} fresh windows a rate, seed {args.seed}, "
          f"budget {args.budget} cycles, {args.workers} workers")
    header = (f"{'variant':<24}{'rate':>6}{'flagged':>9}{'share':>8}{'mean sw':>9}{'most sw':>9}"
              f"{'most cycles':>13}{'limit':>8}{'flagged clear':>15}{'flagged even':>14}")
    print(header)
    failures = 0
    with Pool(args.workers) as pool:
        for variant in args.variant:
            limit = args.budget + step_overrun(VARIANTS[variant])
            for rate in args.rates:
                tasks = [(variant, args.seed, rate, index, args.budget) for index in range(args.windows)]
                summary = summarize(pool.map(decode, tasks, chunksize=4))
                share = 100 * summary["flagged"] / summary["windows"]
                print(f"{variant:<24}{100 * rate:>5g}%{summary['flagged']:>9}{share:>7.1f}%"
                      f"{summary['mean_sweeps']:>9.2f}{summary['most_sweeps']:>9}{summary['most_cycles']:>13}"
                      f"{limit:>8}{summary['flagged_clear']:>10} of {summary['flagged']:<3}"
                      f"{summary['flagged_even']:>9} of {summary['flagged']:<3}", flush=True)
                if args.list and summary["flagged_index"]:
                    print(f"{'':<24}flagged windows {summary['flagged_index']}")
                reason = fault(summary, limit)
                if reason:
                    print(f"{'':<24}FAIL: {reason}")
                    failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
