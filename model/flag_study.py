# ============================================================================
# flag_study.py
# Flagged windows of the model by error rate
# ============================================================================

import argparse
import os
import sys
from functools import lru_cache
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

RULES = {
    "1.0": model.RELEASE_1_0_RULE,
    "1.1-element": model.Rule(parity_burst=0, defer_top=False),
    "1.1": model.RELEASE_1_1_RULE,
    "deferral": model.DEFAULT_RULE,
}

PARAMS = model.Params.load()
DISTANCE = PARAMS.d_max
CLOSING_MAX = 3

# Appended to the seed of every stream window. Without it the seed of window 0
# of stream k would equal that of fresh window k, because a seed sequence pads
# short entropy with zeros.
STREAM_TAG = 1


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def draw_window(seed, rate, index):
    """Plan and raw syndromes of one fresh window, fixed by seed, rate and index."""
    rng = np.random.default_rng([seed, round(rate * 1e6), index])
    plan = gen_cases.random_plan(rng, DISTANCE, rate, fresh=True)
    return plan, gen_cases.Source(PARAMS).window(plan)


def draw_stream_plan(seed, rate, stream, window):
    """Plan of one window of a stream, fixed by seed, rate, stream and window index."""
    rng = np.random.default_rng([seed, round(rate * 1e6), stream, window, STREAM_TAG])
    return gen_cases.random_plan(rng, DISTANCE, rate, fresh=window == 0)


def window_defects(syndromes):
    geo = model.geometry(PARAMS, DISTANCE)
    previous = np.concatenate([np.zeros_like(syndromes[:1]), syndromes[:-1]])
    return (syndromes ^ previous) & geo.active[None]


# ----------------------------------------------------------------------------
# Residual errors
# ----------------------------------------------------------------------------

@lru_cache(maxsize=None)
def site_matrix(d):
    """Qubits measured by each site, one row a site in mesh order, one column a qubit at y * d + x."""
    matrix = np.zeros((PARAMS.mesh_rows * PARAMS.mesh_cols, d * d), dtype=np.uint8)
    for (x, y), sites in model.qubit_sites(d).items():
        for row, col in sites:
            matrix[row * PARAMS.mesh_cols + col, y * d + x] = 1
    return matrix


@lru_cache(maxsize=None)
def edge_table(d):
    """Owned edges of each correction kind as site and qubit index arrays."""
    table = {}
    for kind in "SDB":
        edges = [(row, col, y, x) for (name, row, col), (x, y) in model.edge_qubits(d).items() if name == kind]
        table[kind] = tuple(np.array(column, dtype=np.intp) for column in zip(*edges))
    return table


def residual_syndrome(residual):
    """Syndrome plane of a residual error pattern indexed [y, x]."""
    d = residual.shape[0]
    syndrome = site_matrix(d).astype(np.int32) @ residual.ravel().astype(np.int32)
    return (syndrome % 2).astype(np.uint8).reshape(PARAMS.mesh_rows, PARAMS.mesh_cols)


def add_data(residual, plan):
    for _, x, y in plan.data:
        residual[y, x] ^= 1


def add_corrections(residual, corrections):
    for kind, (rows, cols, ys, xs) in edge_table(residual.shape[0]).items():
        np.bitwise_xor.at(residual, (ys, xs), corrections[kind][rows, cols])


def pending_defects(plan, carry_out):
    """Defects owed to the next window: the carry and the measurement errors of the last round."""
    pending = carry_out.astype(np.uint8)
    for layer, row, col in plan.measure:
        if layer == PARAMS.layers - 1:
            pending[row, col] ^= 1
    return pending


def clears_syndrome(plan, corrections, carry_out):
    """True when the corrected data errors of a fresh window leave exactly the syndrome still pending."""
    residual = np.zeros((plan.distance, plan.distance), dtype=np.uint8)
    add_data(residual, plan)
    add_corrections(residual, corrections)
    return bool((residual_syndrome(residual) == pending_defects(plan, carry_out)).all())


def stream_outcome(residual):
    """closed, logical or unclosed, for the residual errors at the end of a stream.

    Every qubit at y = 0 is measured by exactly one site of row 0, so a residual
    without syndrome joins the two boundaries an odd number of times exactly
    when its parity on row y = 0 is odd.
    """
    if residual_syndrome(residual).any():
        return "unclosed"
    return "logical" if int(residual[0].sum()) % 2 else "closed"


def step_overrun(schedule, rule=model.RELEASE_1_0_RULE):
    """Longest step plus a sweep end, the most that a decode can pass its budget by."""
    geo = model.geometry(PARAMS, DISTANCE)
    step = max(1 + rule.parity_burst + 1 + geo.cap_root + geo.cap_parity + 1, PARAMS.move_cycles)
    if schedule.parity_first:
        step += geo.cap_parity
    return step + PARAMS.quiet_lag - 1


# ----------------------------------------------------------------------------
# Decode
# ----------------------------------------------------------------------------

def decode(task):
    rule, variant, seed, rate, index, budget = task
    plan, syndromes = draw_window(seed, rate, index)
    mesh = model.Mesh(PARAMS, schedule=VARIANTS[variant], rule=RULES[rule])
    result = mesh.run(model.Window(DISTANCE, budget, syndromes, fresh=True))
    return {
        "index": index,
        "flagged": result.flagged,
        "sweeps": result.sweeps,
        "cycles": result.cycles,
        "clears": clears_syndrome(plan, result.corrections, result.carry_out),
        "even": result.clusters_even,
    }


def run_stream(rule, schedule, seed, rate, stream, length, budget):
    """Decode one stream of windows on one qubit state, then close it with perfect rounds.

    Corrections go to the Pauli frame and never to the qubits, so the residual
    is every data error so far with every committed correction. A window
    clears the syndrome when it leaves the mismatch between the residual's
    syndrome and the defects still owed as it found it.
    """
    d = DISTANCE
    source = gen_cases.Source(PARAMS)
    mesh = model.Mesh(PARAMS, schedule=schedule, rule=rule)
    residual = np.zeros((d, d), dtype=np.uint8)
    mismatch = np.zeros((PARAMS.mesh_rows, PARAMS.mesh_cols), dtype=np.uint8)
    windows = []

    def decode_window(plan, closing):
        nonlocal mismatch
        syndromes = source.window(plan)
        result = mesh.run(model.Window(d, budget, syndromes, fresh=plan.fresh))
        add_data(residual, plan)
        add_corrections(residual, result.corrections)
        after = residual_syndrome(residual) ^ pending_defects(plan, result.carry_out)
        windows.append({
            "closing": closing,
            "flagged": result.flagged,
            "cycles": result.cycles,
            "clears": bool((after == mismatch).all()),
        })
        mismatch = after
        return result

    for index in range(length):
        decode_window(draw_stream_plan(seed, rate, stream, index), closing=False)

    # Closing windows
    for _ in range(CLOSING_MAX):
        result = decode_window(gen_cases.Plan(distance=d), closing=True)
        if not result.carry_out.any():
            break
    return {"stream": stream, "windows": windows, "outcome": stream_outcome(residual)}


def decode_stream(task):
    rule, variant, seed, rate, stream, length, budget = task
    return run_stream(RULES[rule], VARIANTS[variant], seed, rate, stream, length, budget)


def summarize_streams(streams):
    windows = [window for stream in streams for window in stream["windows"]]
    outcomes = [stream["outcome"] for stream in streams]
    return {
        "streams": len(streams),
        "windows": sum(not window["closing"] for window in windows),
        "flagged": sum(window["flagged"] for window in windows if not window["closing"]),
        "closing": sum(window["closing"] for window in windows),
        "closing_flagged": sum(window["flagged"] for window in windows if window["closing"]),
        "unclosed": outcomes.count("unclosed"),
        "logical": outcomes.count("logical"),
        "failed": outcomes.count("unclosed") + outcomes.count("logical"),
        "most_cycles": max(window["cycles"] for window in windows),
        "converged_unclear": sum(not window["clears"] for window in windows if not window["flagged"]),
        "failed_index": [stream["stream"] for stream in streams if stream["outcome"] != "closed"],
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


def trace(rule, variant, seed, rate, index, budget):
    plan, syndromes = draw_window(seed, rate, index)
    geo = model.geometry(PARAMS, DISTANCE)
    decoder = Tracer(PARAMS, geo, window_defects(syndromes), VARIANTS[variant], RULES[rule])
    converged, sweeps, cycles = decoder.sweeps(budget)
    state = "converged" if converged else "flagged"
    print(f"rule {rule}, {variant}, rate {100 * rate:g}%, window {index}: {plan.planted} errors, "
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
    parser = argparse.ArgumentParser(description="Flagged windows and stream failures of the reference model by error rate")
    parser.add_argument("--windows", type=int, default=200, help="fresh windows a rate")
    parser.add_argument("--seed", type=int, default=21)
    parser.add_argument("--rates", type=float, nargs="+", default=[0.001, 0.003, 0.005, 0.01, 0.02],
                        help="data and measurement error rates, each independent")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--rule", nargs="+", default=["deferral"], choices=list(RULES),
                        help="growth rule of the element by release")
    parser.add_argument("--variant", nargs="+", default=["default"], choices=list(VARIANTS))
    parser.add_argument("--budget", type=int, default=PARAMS.budget_max, help="sweep budget in cycles")
    parser.add_argument("--streams", type=int, default=0, help="streams of windows a rate")
    parser.add_argument("--stream-length", type=int, default=10, help="windows of a stream")
    parser.add_argument("--list", action="store_true", help="print the flagged windows and failed streams")
    parser.add_argument("--trace", nargs=2, metavar=("RATE", "INDEX"),
                        help="print the changes of every sweep of one window instead")
    args = parser.parse_args()

    if args.trace:
        for rule in args.rule:
            for variant in args.variant:
                trace(rule, variant, args.seed, float(args.trace[0]), int(args.trace[1]), args.budget)
        return 0

    combinations = [(rule, variant) for rule in args.rule for variant in args.variant]
    failures = 0
    with Pool(args.workers) as pool:

        # Fresh windows
        if args.windows:
            print(f"d = {DISTANCE}, {args.windows} fresh windows a rate, seed {args.seed}, "
                  f"budget {args.budget} cycles, {args.workers} workers")
            print(f"{'rule':<14}{'variant':<24}{'rate':>6}{'windows':>9}{'flagged':>9}{'share':>8}{'mean sw':>9}"
                  f"{'most sw':>9}{'most cycles':>13}{'limit':>8}{'flagged clear':>15}{'flagged even':>14}"
                  f"{'conv unclear':>14}")
            for rule, variant in combinations:
                limit = args.budget + step_overrun(VARIANTS[variant], RULES[rule])
                for rate in args.rates:
                    tasks = [(rule, variant, args.seed, rate, index, args.budget) for index in range(args.windows)]
                    summary = summarize(pool.map(decode, tasks, chunksize=4))
                    share = 100 * summary["flagged"] / summary["windows"]
                    print(f"{rule:<14}{variant:<24}{100 * rate:>5g}%{summary['windows']:>9}{summary['flagged']:>9}"
                          f"{share:>7.1f}%{summary['mean_sweeps']:>9.2f}{summary['most_sweeps']:>9}"
                          f"{summary['most_cycles']:>13}{limit:>8}"
                          f"{summary['flagged_clear']:>10} of {summary['flagged']:<3}"
                          f"{summary['flagged_even']:>9} of {summary['flagged']:<3}"
                          f"{summary['converged_unclear']:>14}", flush=True)
                    if args.list and summary["flagged_index"]:
                        print(f"{'':<36}flagged windows {summary['flagged_index']}")
                    reason = fault(summary, limit)
                    if reason:
                        print(f"{'':<36}FAIL: {reason}")
                        failures += 1

        # Streams
        if args.streams:
            print(f"d = {DISTANCE}, {args.streams} streams of {args.stream_length} windows a rate, "
                  f"up to {CLOSING_MAX} closing windows, seed {args.seed}, budget {args.budget} cycles, "
                  f"{args.workers} workers")
            print(f"{'rule':<14}{'variant':<24}{'rate':>6}{'streams':>9}{'windows':>9}{'flagged':>9}{'closing':>9}"
                  f"{'unclosed':>10}{'logical':>9}{'failed':>8}{'most cycles':>13}{'limit':>8}{'conv unclear':>14}")
            for rule, variant in combinations:
                limit = args.budget + step_overrun(VARIANTS[variant], RULES[rule])
                for rate in args.rates:
                    tasks = [(rule, variant, args.seed, rate, stream, args.stream_length, args.budget)
                             for stream in range(args.streams)]
                    summary = summarize_streams(pool.map(decode_stream, tasks, chunksize=1))
                    print(f"{rule:<14}{variant:<24}{100 * rate:>5g}%{summary['streams']:>9}{summary['windows']:>9}"
                          f"{summary['flagged']:>9}{summary['closing']:>9}{summary['unclosed']:>10}"
                          f"{summary['logical']:>9}{summary['failed']:>8}{summary['most_cycles']:>13}{limit:>8}"
                          f"{summary['converged_unclear']:>14}", flush=True)
                    if summary["closing_flagged"]:
                        print(f"{'':<36}{summary['closing_flagged']} closing windows flagged")
                    if args.list and summary["failed_index"]:
                        print(f"{'':<36}failed streams {summary['failed_index']}")
                    reason = fault(summary, limit)
                    if reason:
                        print(f"{'':<36}FAIL: {reason}")
                        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
