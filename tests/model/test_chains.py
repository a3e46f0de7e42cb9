# ============================================================================
# test_chains.py
# Correction of error chains up to half the distance
# ============================================================================

import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import ufd_model as model  # noqa: E402
import flag_study  # noqa: E402
import gen_cases  # noqa: E402

PARAMS = gen_cases.PARAMS
D_MAX = gen_cases.D_MAX
LAYERS = gen_cases.LAYERS
FIRST_UPPER = LAYERS - PARAMS.defer_layers
DISTANCES = range(3, D_MAX + 1, 2)
CLOSING_MAX = 3
WORKERS = 12


def map_tasks(function, tasks):
    """Results of a module function over tasks, in task order, from a pool of processes."""
    with Pool(WORKERS) as pool:
        return pool.map(function, tasks, chunksize=4)


def run_stream(plans, rule=model.DEFAULT_RULE):
    """Outcome of the residual errors, and whether any window was flagged.

    The windows are followed by up to CLOSING_MAX empty windows while a
    carry is left.
    """
    d = plans[0].distance
    source = gen_cases.Source(PARAMS)
    mesh = model.Mesh(PARAMS, rule=rule)
    residual = np.zeros((d, d), dtype=np.uint8)
    flagged = False

    def decode(plan):
        nonlocal flagged
        result = mesh.run(model.Window(d, plan.budget, source.window(plan), plan.fresh, plan.cut))
        flag_study.add_data(residual, plan)
        flag_study.add_corrections(residual, result.corrections)
        flagged |= result.flagged
        return result

    for plan in plans:
        result = decode(plan)
    for _ in range(CLOSING_MAX):
        if not result.carry_out.any():
            break
        result = decode(gen_cases.Plan(distance=d))
    if result.carry_out.any():
        return "carried", flagged
    return flag_study.stream_outcome(residual), flagged


# ----------------------------------------------------------------------------
# Boundary chains
# ----------------------------------------------------------------------------


def chain_plans(d, side, length, layer):
    col = gen_cases.chain_column(d, side, length)
    data = gen_cases.boundary_chain(d, side, length, col, layer)
    return [gen_cases.Plan(distance=d, fresh=True, data=data), gen_cases.Plan(distance=d),
            gen_cases.Plan(distance=d)]


# Rounds of the chains case and the first and last of the upper layers
BOUNDARY_CHAIN_ROUNDS = sorted(set(gen_cases.CHAIN_ROUNDS) | {FIRST_UPPER, LAYERS - 1})


def boundary_chain_outcome(task):
    d, side, length, layer = task
    return run_stream(chain_plans(d, side, length, layer))


@pytest.mark.parametrize("d", DISTANCES)
def test_every_boundary_chain_is_corrected(d):
    tasks = [(d, side, length, layer) for length in range(1, (d - 1) // 2 + 1) for side in ("north", "south")
             for layer in BOUNDARY_CHAIN_ROUNDS]
    results = map_tasks(boundary_chain_outcome, tasks)
    failures = [task + result for task, result in zip(tasks, results) if result != ("closed", False)]
    assert failures == []


def test_release_1_1_rule_leaves_a_logical_error_near_the_top():
    # Without deferral the window pairs the chain's north event with the
    # north boundary and carries the south event through the top, and the
    # next window pairs that event with the south boundary. With deferral
    # the window carries both, and the next window joins them.
    data = [(20, 10, y) for y in range(3, 13)]
    plans = [gen_cases.Plan(distance=D_MAX, fresh=True, data=data), gen_cases.Plan(distance=D_MAX),
             gen_cases.Plan(distance=D_MAX)]
    assert run_stream(plans) == ("closed", False)
    assert run_stream(plans, model.RELEASE_1_1_RULE) == ("logical", False)


def test_boundary_chain_flips_one_site():
    for d in (3, 13, D_MAX):
        sites = model.qubit_sites(d)
        for side in ("north", "south"):
            for length in (1, (d - 1) // 2):
                col = gen_cases.chain_column(d, side, length)
                flipped = {}
                for _, x, y in gen_cases.boundary_chain(d, side, length, col, 0):
                    for site in sites[(x, y)]:
                        flipped[site] = flipped.get(site, 0) ^ 1
                events = [site for site, bit in flipped.items() if bit]
                assert events == [gen_cases.chain_event(d, side, length, col)]


# ----------------------------------------------------------------------------
# Space-time paths
# ----------------------------------------------------------------------------


def lateral_edges(d):
    """In-layer edges of each site as (neighbor or None for the boundary, qubit)."""
    edges = {}
    for (kind, row, col), qubit in model.edge_qubits(d).items():
        if kind == "B":
            edges.setdefault((row, col), []).append((None, qubit))
            continue
        other = model.neighbor(row, col, model.SS if kind == "S" else model.DGS)
        edges.setdefault((row, col), []).append((other, qubit))
        edges.setdefault(other, []).append(((row, col), qubit))
    return edges


def error_path(rng, d):
    """Data and measurement errors along a path of (d-1)/2 - 3 to (d-1)/2 edges.

    Each path starts on a boundary edge or at an interior vertex and never
    takes an edge twice. A measurement error joins layers t and t+1 of one
    site, so its round stays below the window's last.
    """
    edges = lateral_edges(d)
    half = (d - 1) // 2
    weight = int(rng.integers(max(1, half - 3), half + 1))
    layer = int(rng.integers(0, PARAMS.layers - 1))
    data = []
    measure = []
    used = set()
    if rng.random() < 0.5:
        site = (0 if rng.random() < 0.5 else d - 2, int(rng.integers(0, (d + 1) // 2)))
        (qubit,) = [qubit for other, qubit in edges[site] if other is None]
        data.append((layer, *qubit))
        used.add(("data", layer, qubit))
    else:
        site = (int(rng.integers(0, d - 1)), int(rng.integers(0, (d + 1) // 2)))
    time_share = 0.1 + 0.4 * rng.random()
    while len(data) + len(measure) < weight:
        if rng.random() < time_share:
            following = layer + (1 if rng.random() < 0.5 else -1)
            key = ("measure", min(layer, following), site)
            if not 0 <= following < PARAMS.layers or key in used:
                continue
            used.add(key)
            measure.append((min(layer, following), *site))
            layer = following
        else:
            choices = [(other, qubit) for other, qubit in edges[site] if other is not None]
            other, qubit = choices[int(rng.integers(len(choices)))]
            key = ("data", layer, qubit)
            if key in used:
                continue
            used.add(key)
            data.append((layer, *qubit))
            site = other
    return data, measure


@pytest.mark.parametrize("d", [5, 9, 15, D_MAX])
def test_space_time_paths_are_corrected(d):
    failures = []
    for seed in range(20):
        rng = np.random.default_rng([d, seed])
        data, measure = error_path(rng, d)
        plan = gen_cases.Plan(distance=d, fresh=True, data=data, measure=measure)
        outcome, flagged = run_stream([plan])
        if flagged or outcome != "closed":
            failures.append((seed, data, measure, outcome, flagged))
    assert failures == []


def test_path_check_sees_a_chain_across_the_patch():
    d = 9
    data = [(4, 6, y) for y in range(d)]
    assert run_stream([gen_cases.Plan(distance=d, fresh=True, data=data)])[0] == "logical"


# ----------------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------------


def test_chains_case_opens_with_the_chain_of_7():
    first, second, third = gen_cases.case_chains()[:3]
    assert first.distance == D_MAX and first.budget == gen_cases.DEFAULT_BUDGET and first.fresh
    assert sorted(first.data) == [(0, 12, y) for y in range(7)] and not first.measure
    assert all(not plan.data and not plan.measure and not plan.fresh for plan in (second, third))
    syndromes = gen_cases.Source(PARAMS).window(first)
    assert [tuple(site) for site in np.argwhere(syndromes[0])] == [(6, 6)]
    assert not (syndromes[1:] ^ syndromes[:-1]).any()


def test_chains_case_holds_every_chain_once():
    plans = gen_cases.case_chains()
    assert len(plans) <= 30
    assert all(plan.budget == gen_cases.DEFAULT_BUDGET and not plan.cut and not plan.measure for plan in plans)
    for d in (D_MAX, 13, 5, 3):
        columns = {}
        layers = set()
        for plan in plans:
            if plan.distance == d:
                for layer, x, y in plan.data:
                    columns.setdefault(x, []).append(y)
                    layers.add(layer)
        north, south = [], []
        for rows in columns.values():
            top = sorted(y for y in rows if y < d // 2)
            bottom = sorted(y for y in rows if y > d // 2)
            assert len(top) + len(bottom) == len(rows)
            if top:
                assert top == list(range(len(top)))
                north.append(len(top))
            if bottom:
                assert bottom == list(range(d - len(bottom), d))
                south.append(len(bottom))
        lengths = list(range(1, (d - 1) // 2 + 1))
        assert sorted(north) == lengths and sorted(south) == lengths
        assert layers == set(gen_cases.CHAIN_ROUNDS)


def test_chains_case_windows_converge_and_clear_their_chains():
    decoded = gen_cases.decode(gen_cases.case_chains())
    residual = None
    failures = []
    for index, item in enumerate(decoded):
        d = item.plan.distance
        if residual is None or residual.shape[0] != d:
            residual = np.zeros((d, d), dtype=np.uint8)
        flag_study.add_data(residual, item.plan)
        flag_study.add_corrections(residual, item.result.corrections)
        if item.result.flagged or item.result.carry_out.any():
            failures.append((index, "flagged or carried"))
        elif flag_study.stream_outcome(residual) != "closed":
            failures.append((index, flag_study.stream_outcome(residual)))
    assert failures == []


def test_chain_windows_decode_as_if_alone():
    # The first two windows hold the chains of 12 and 11, whose events have
    # the least room to spare.
    d = D_MAX
    for window in gen_cases.chain_windows(d)[:2]:
        data = []
        alone = {kind: 0 for kind in "SDB"}
        for side, length, layer in window:
            chain = gen_cases.boundary_chain(d, side, length, gen_cases.chain_column(d, side, length), layer)
            data += chain
            result = gen_cases.decode([gen_cases.Plan(distance=d, fresh=True, data=chain)])[0].result
            alone = {kind: alone[kind] ^ result.corrections[kind] for kind in "SDB"}
        together = gen_cases.decode([gen_cases.Plan(distance=d, fresh=True, data=data)])[0].result
        assert all((together.corrections[kind] == alone[kind]).all() for kind in "SDB")


# ----------------------------------------------------------------------------
# Missed cases of the growth-round review
# ----------------------------------------------------------------------------

# Errors of weight up to (d-1)/2 that the growth rounds of release 1.3 did not
# correct (design review, section 9), each followed by two windows that
# repeat its last round
@pytest.mark.parametrize("name", sorted(gen_cases.LOW_WEIGHT_ERRORS))
def test_review_misses_are_corrected(name):
    data, measure = gen_cases.LOW_WEIGHT_ERRORS[name]
    plans = [gen_cases.Plan(distance=D_MAX, fresh=True, data=data, measure=measure),
             gen_cases.Plan(distance=D_MAX), gen_cases.Plan(distance=D_MAX)]
    assert run_stream(plans) == ("closed", False)


def beats_of(round_beats):
    beats = [0] * PARAMS.rows
    for beat, value in round_beats.items():
        beats[beat] = value
    return beats


def test_low_weight_case_holds_the_review_misses():
    # Raw syndrome beats of each window, site (r, c) at bit 16 (r mod 4) + c
    # of beat r / 4
    interior = {1: 0x20, 4: 0x20}
    near_top = {1: 0x20, 3: 0x20}
    in_time = {3: 0x0020_0020}
    expected = [
        [beats_of(interior)] * LAYERS,
        [beats_of(interior)] * LAYERS,
        [beats_of(interior)] * LAYERS,
        [beats_of({})] * 20 + [beats_of({1: 0x20})] + [beats_of(near_top)] * 3,
        [beats_of(near_top)] * LAYERS,
        [beats_of(near_top)] * LAYERS,
        [beats_of({})] * 5 + [beats_of({3: 0x20})] * 11 + [beats_of(in_time)] * 8,
        [beats_of(in_time)] * LAYERS,
        [beats_of(in_time)] * LAYERS,
    ]
    plans = gen_cases.case_low_weight()
    assert [plan.fresh for plan in plans] == [True, False, False] * 3
    assert all(plan.distance == D_MAX and plan.budget == gen_cases.DEFAULT_BUDGET for plan in plans)
    source = gen_cases.Source(PARAMS)
    for plan, rounds in zip(plans, expected):
        syndromes = source.window(plan)
        assert [model.pack_rows(syndromes[layer]) for layer in range(LAYERS)] == rounds


def test_low_weight_case_windows_are_unflagged_and_close():
    decoded = gen_cases.decode(gen_cases.case_low_weight())
    assert not any(item.result.flagged for item in decoded)
    assert all(not decoded[index].result.carry_out.any() for index in (2, 5, 8))


# ----------------------------------------------------------------------------
# Two-event chains
# ----------------------------------------------------------------------------

def two_event_outcome(task):
    length, first, layer = task
    data = [(layer, 10, y) for y in range(first, first + length)]
    return run_stream([gen_cases.Plan(distance=D_MAX, fresh=True, data=data)])


def test_every_two_event_chain_is_corrected():
    # Data errors on qubits (10, y) from y = first to first + length - 1, in
    # one round, flip sites (first - 1, 5) and (first + length - 1, 5). Each
    # length up to (d-1)/2 is placed at every position that keeps both
    # events inside the patch, in every layer, as in the growth-round review
    # (design review, section 9.4). The longest chains go first, so that the
    # pool ends on short decodes.
    tasks = [(length, first, layer) for length in range((D_MAX - 1) // 2, 0, -1)
             for first in range(1, D_MAX - length) for layer in range(LAYERS)]
    assert len(tasks) == 5040
    results = map_tasks(two_event_outcome, tasks)
    failures = [task + result for task, result in zip(tasks, results) if result != ("closed", False)]
    assert failures == []


# ----------------------------------------------------------------------------
# Deferred clusters
# ----------------------------------------------------------------------------

def test_deferred_case_defers_and_closes():
    decoded = gen_cases.decode(gen_cases.case_deferred())
    assert not any(item.result.flagged for item in decoded)

    # The boundary error in round 12 leaves its own frame empty and is
    # corrected by the next window.
    first, second = decoded[0].result, decoded[1].result
    assert not any(first.corrections[kind].any() for kind in "SDB")
    assert first.carry_out.any()
    assert second.corrections["B"].any() and not second.carry_out.any()

    # The two wrong measurements join into one deferred cluster, whose
    # events cancel in the carry, so nothing is corrected.
    pair = decoded[3].result
    assert not any(pair.corrections[kind].any() for kind in "SDB")
    assert not pair.carry_out.any()
