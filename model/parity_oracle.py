# ============================================================================
# parity_oracle.py
# Sweep counts against growth on exact cluster parity
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import ufd_model as model  # noqa: E402
import gen_cases  # noqa: E402


# ----------------------------------------------------------------------------
# Exact cluster parity
# ----------------------------------------------------------------------------

def grown_edges(decoder):
    """Pairs of flat vertex indices joined by a fully grown edge."""
    geo = decoder.geo
    grow = decoder.grow.astype(np.int16)
    layers = grow.shape[0]
    index = np.arange(grow.size).reshape(grow.shape)
    first, second = [], []

    # Time edges
    joined = (grow[:-1] + grow[1:] >= 2) & geo.active[None]
    first.append(index[:-1][joined])
    second.append(index[1:][joined])

    # Lateral edges, each taken once from its northern end
    for code in (model.SS, model.DGS):
        flat = geo.index[code]
        for layer in range(layers):
            other = grow[layer].ravel()[flat].reshape(geo.shape)
            joined = geo.exists[code] & (grow[layer] + other >= 2)
            first.append(index[layer][joined])
            second.append(flat.reshape(geo.shape)[joined] + layer * geo.shape[0] * geo.shape[1])
    return np.concatenate(first), np.concatenate(second)


def odd_clusters(decoder):
    """Vertices whose cluster holds an odd number of defects and reaches no boundary."""
    geo = decoder.geo
    grow = decoder.grow
    first, second = grown_edges(decoder)
    label = np.arange(grow.size)
    while True:
        low = np.minimum(label[first], label[second])
        updated = label.copy()
        np.minimum.at(updated, first, low)
        np.minimum.at(updated, second, low)
        updated = updated[updated]
        if (updated == label).all():
            break
        label = updated

    boundary = (geo.boundary[None] & (grow == 2))
    boundary[-1] |= geo.active & (grow[-1] == 2)
    defects = np.zeros(grow.size, dtype=np.int64)
    np.add.at(defects, label, decoder.defect.ravel().astype(np.int64))
    reaches = np.zeros(grow.size, dtype=bool)
    np.logical_or.at(reaches, label, boundary.ravel())
    odd = (defects[label] % 2 == 1) & ~reaches[label]
    return odd.reshape(grow.shape) & geo.active[None]


class ExactParity(model.Decoder):
    """The model's decode with GROW taking each cluster's exact parity."""

    def grow_command(self):
        w = self.w
        grow = self.grow[w]
        new = np.where(odd_clusters(self)[w], np.minimum(grow + 1, 2), grow).astype(np.int8)
        changed = bool((new != grow).any())
        self.grow[w] = new
        return changed

    def step(self):
        # Parity rounds still rewrite the stored odd bits, which this decode
        # does not read, so growth, roots and the subtree parity bits decide
        # convergence, as they do in the model.
        cycles = 1
        changed = self.grow_command()
        masks, time_ok = self.root_masks()
        rounds, root_changed = self.phase(self.root_round, self.geo.cap_root, masks, time_ok)
        cycles += rounds
        before = [bits.copy() for bits in (self.par_up, self.par_dn, self.par_lat)]
        rounds, _ = self.phase(self.parity_round, self.geo.cap_parity)
        cycles += rounds
        after = (self.par_up, self.par_dn, self.par_lat)
        parity_changed = any((bits != old).any() for bits, old in zip(after, before))
        self.sample()
        cycles += 1
        return cycles, changed or root_changed or parity_changed


# ----------------------------------------------------------------------------
# Study
# ----------------------------------------------------------------------------

def decode(decoder_class, params, geo, defects):
    decoder = decoder_class(params, geo, defects)
    converged, sweeps, cycles = decoder.sweeps(params.budget_max)
    return {
        "flagged": not converged,
        "sweeps": sweeps,
        "cycles": cycles,
        "grown": int((decoder.grow > 0).sum()),
        "odd": int(odd_clusters(decoder).sum()),
    }


def main():
    parser = argparse.ArgumentParser(description="Sweep counts against growth on exact cluster parity")
    parser.add_argument("--windows", type=int, default=12)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--rates", type=float, nargs="+", default=[0.003, 0.005, 0.01, 0.02])
    args = parser.parse_args()

    params = model.Params.load()
    d = params.d_max
    geo = model.geometry(params, d)
    rng = np.random.default_rng(args.seed)
    print(f"d = {d}, {args.windows} fresh windows a rate, seed {args.seed}, budget {params.budget_max} cycles")
    print()
    print(f"{'rate':>6}  {'decode':<8}{'flagged':>8}{'sweeps':>8}{'max':>5}{'cycles':>8}{'max':>7}"
          f"{'grown':>7}{'odd left':>10}")
    for rate in args.rates:
        results = {"model": [], "exact": []}
        for _ in range(args.windows):
            plan = gen_cases.random_plan(rng, d, rate, fresh=True)
            syndromes = gen_cases.Source(params).window(plan)
            previous = np.concatenate([np.zeros_like(syndromes[:1]), syndromes[:-1]])
            defects = (syndromes ^ previous) & geo.active[None]
            results["model"].append(decode(model.Decoder, params, geo, defects))
            results["exact"].append(decode(ExactParity, params, geo, defects))
        for name, rows in results.items():
            sweeps = [row["sweeps"] for row in rows]
            cycles = [row["cycles"] for row in rows]
            print(f"{100 * rate:5.1f}%  {name:<8}{sum(row['flagged'] for row in rows):>8}"
                  f"{np.mean(sweeps):>8.1f}{max(sweeps):>5}{np.mean(cycles):>8.0f}{max(cycles):>7}"
                  f"{np.mean([row['grown'] for row in rows]):>7.0f}{sum(row['odd'] for row in rows):>10}")
        sys.stdout.flush()
    return 0


if __name__ == "__main__":
    sys.exit(main())
