# ============================================================================
# test_rule.py
# Checks of the release 1.1 growth rule and stream outcome
# ============================================================================

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ufd_model as model  # noqa: E402
import flag_study  # noqa: E402
import gen_cases  # noqa: E402

PARAMS = flag_study.PARAMS
DISTANCE = flag_study.DISTANCE
SEED = 21

# Windows of seed 21 that release 1.0 flags, traced in the flagged-window study
TRACED = [(0.001, 58), (0.01, 0)]


def run(rule, syndromes, keep_state=False, budget=PARAMS.budget_max):
    mesh = model.Mesh(PARAMS, rule=rule)
    return mesh.run(model.Window(DISTANCE, budget, syndromes, fresh=True), keep_state)


def gf2_rank(matrix):
    rows = matrix.copy() % 2
    rank = 0
    for column in range(rows.shape[1]):
        pivots = np.flatnonzero(rows[rank:, column]) + rank
        if pivots.size == 0:
            continue
        rows[[rank, pivots[0]]] = rows[[pivots[0], rank]]
        below = np.flatnonzero(rows[:, column])
        below = below[below != rank]
        rows[below] ^= rows[rank]
        rank += 1
        if rank == rows.shape[0]:
            break
    return rank


def qubit_vector(d, qubits):
    vector = np.zeros(d * d, dtype=np.uint8)
    for x, y in qubits:
        vector[y * d + x] ^= 1
    return vector


def column_chain(d, x):
    residual = np.zeros((d, d), dtype=np.uint8)
    residual[:, x] = 1
    return residual


# ----------------------------------------------------------------------------
# Traced windows
# ----------------------------------------------------------------------------


# At one growth round a step, release 1.0 converges both traced windows
# within the reset budget but needs over four times the sweeps of the
# present rule, so a quarter of the budget flags them.
SHORT_BUDGET = PARAMS.budget_max // 4


@pytest.mark.parametrize("rate, index", TRACED)
def test_release_1_0_flags_the_traced_window(rate, index):
    _, syndromes = flag_study.draw_window(SEED, rate, index)
    assert run(model.RELEASE_1_0_RULE, syndromes, budget=SHORT_BUDGET).flagged
    present = run(model.DEFAULT_RULE, syndromes, budget=SHORT_BUDGET)
    assert present.converged
    assert run(model.RELEASE_1_0_RULE, syndromes).sweeps > 4 * present.sweeps


@pytest.mark.parametrize("rate, index", TRACED)
def test_release_1_1_converges_and_clears_the_traced_window(rate, index):
    plan, syndromes = flag_study.draw_window(SEED, rate, index)
    result = run(model.DEFAULT_RULE, syndromes)
    assert result.converged and result.cycles < PARAMS.budget_max
    assert flag_study.clears_syndrome(plan, result.corrections, result.carry_out)


# ----------------------------------------------------------------------------
# Seed roots
# ----------------------------------------------------------------------------


# Values that the top edge and the lateral boundary offer
EDGE_ROOTS = (model.TOP_ROOT, model.UPPER_BOUNDARY_ROOT, model.LOWER_BOUNDARY_ROOT)


def misplaced_roots(state):
    """Vertices that head a tree or hold a root value without holding a defect."""
    root = state["root"]
    layer, row, col = np.indices(root.shape)
    own = model.root_id(layer, row, col)
    heads = (state["parent"] == model.NONE) & (root != model.ROOT_NONE)
    bad = heads & ((state["defect"] == 0) | (root != own))
    owner = dict(zip(own.ravel().tolist(), state["defect"].ravel().tolist()))
    held = set(np.unique(root).tolist()) - {model.ROOT_NONE, *EDGE_ROOTS}
    return int(bad.sum()) + sum(1 for value in held if owner.get(value) != 1)


def test_only_defects_start_as_roots():
    _, syndromes = flag_study.draw_window(SEED, 0.01, 1)
    geo = model.geometry(PARAMS, DISTANCE)
    decoder = model.Decoder(PARAMS, geo, flag_study.window_defects(syndromes), rule=model.DEFAULT_RULE)
    layer, row, col = np.indices(decoder.root.shape)
    own = model.root_id(layer, row, col)
    assert decoder.defect.sum() > 0
    assert (decoder.root == np.where(decoder.defect == 1, own, model.ROOT_NONE)).all()
    assert model.ROOT_NONE == 16383
    assert model.ROOT_NONE > own.max()


@pytest.mark.parametrize("rate, index", [(0.001, 58), (0.01, 0), (0.01, 1), (0.02, 2)])
def test_roots_stay_on_defects(rate, index):
    _, syndromes = flag_study.draw_window(SEED, rate, index)
    result = run(model.DEFAULT_RULE, syndromes, keep_state=True)
    assert result.converged
    assert misplaced_roots(result.state) == 0


def test_root_check_sees_release_1_0_move_a_root():
    _, syndromes = flag_study.draw_window(SEED, 0.001, 58)
    result = run(model.RELEASE_1_0_RULE, syndromes, keep_state=True)
    assert misplaced_roots(result.state) > 0


# ----------------------------------------------------------------------------
# In-layer parity of layer O
# ----------------------------------------------------------------------------


def repointed_decoder(rule):
    """Layer 1 held as O, with link B -> A re-pointed down a time edge by ROOT.

    A and B hold defects in layer 1 and form one tree with root A, so A's
    in-layer subtree parity counts B. B below, in layer 0, holds a defect
    with a lesser identifier and reaches B over a grown time edge.
    """
    a = (4, 3)
    b = model.neighbor(*a, model.SS)
    defects = np.zeros((PARAMS.layers, PARAMS.mesh_rows, PARAMS.mesh_cols), dtype=np.uint8)
    defects[1][a] = defects[1][b] = defects[0][b] = 1
    geo = model.geometry(PARAMS, DISTANCE)
    decoder = model.Decoder(PARAMS, geo, defects, rule=rule)
    decoder.w, decoder.o = 0, 1
    decoder.grow[1][a] = decoder.grow[1][b] = decoder.grow[0][b] = 1
    decoder.root[1][b] = decoder.root[1][a]
    decoder.parent[1][b] = model.SN
    decoder.par_lat[1][a] = 1
    decoder.odd[1][a] = decoder.odd[1][b] = 0
    assert decoder.root[0][b] < decoder.root[1][a]

    masks, time_ok = decoder.root_masks()
    decoder.phase(decoder.root_round, geo.cap_root, masks, time_ok)
    assert decoder.parent[1][b] == model.DN and decoder.parent[1][a] == model.NONE
    decoder.phase(decoder.parity_round, geo.cap_parity)
    return decoder, a


def test_release_1_0_leaves_stale_parity_in_o():
    decoder, a = repointed_decoder(model.RELEASE_1_0_RULE)
    assert decoder.par_lat[1][a] == 1
    assert decoder.odd[1][a] == 0


def test_release_1_1_recomputes_parity_in_o():
    decoder, a = repointed_decoder(model.DEFAULT_RULE)
    assert decoder.par_lat[1][a] == 0
    assert decoder.sub(1)[a] == 1
    assert decoder.odd[1][a] == 1


# ----------------------------------------------------------------------------
# Stream outcome
# ----------------------------------------------------------------------------


def other_type_checks(d):
    """Checks of the other stabilizer type, plaquettes at (x, y) with x + y even."""
    checks = []
    for y in range(-1, d):
        for x in range(d - 1):
            if (x + y) % 2:
                continue
            qubits = [(x + dx, y + dy) for dx in (0, 1) for dy in (0, 1) if 0 <= y + dy < d]
            checks.append(qubit_vector(d, qubits))
    return np.array(checks)


def test_row_zero_parity_is_the_logical_bit():
    # The zero-syndrome patterns are the other type's checks and one logical
    # chain. The checks are even on row y = 0 and the chain is odd, so the
    # parity on row y = 0 tells the two classes apart.
    d = DISTANCE
    sites = flag_study.site_matrix(d)
    sites = sites[sites.any(axis=1)]
    checks = other_type_checks(d)
    assert sites.shape[0] == checks.shape[0] == (d * d - 1) // 2
    assert not ((sites.astype(np.int32) @ checks.T.astype(np.int32)) % 2).any()
    assert gf2_rank(sites) == sites.shape[0]
    assert gf2_rank(checks) == checks.shape[0]
    assert not (checks[:, :d].sum(axis=1) % 2).any()
    chain = column_chain(d, 7)
    assert not flag_study.residual_syndrome(chain).any()
    assert chain[0].sum() % 2 == 1


def test_clean_residual_closes():
    d = DISTANCE
    assert flag_study.stream_outcome(np.zeros((d, d), dtype=np.uint8)) == "closed"
    assert flag_study.stream_outcome(column_chain(d, 3) ^ column_chain(d, 12)) == "closed"


def test_logical_chain_fails_the_stream():
    assert flag_study.stream_outcome(column_chain(DISTANCE, 0)) == "logical"
    assert flag_study.stream_outcome(column_chain(DISTANCE, DISTANCE - 1)) == "logical"


def test_left_error_leaves_the_stream_unclosed():
    residual = np.zeros((DISTANCE, DISTANCE), dtype=np.uint8)
    residual[10, 11] = 1
    assert flag_study.stream_outcome(residual) == "unclosed"


def test_error_free_stream_closes_in_one_window():
    outcome = flag_study.run_stream(model.DEFAULT_RULE, model.DEFAULT_SCHEDULE, SEED, 0.0, 0, 2, PARAMS.budget_max)
    assert outcome["outcome"] == "closed"
    assert [window["closing"] for window in outcome["windows"]] == [False, False, True]
    assert all(window["clears"] and not window["flagged"] for window in outcome["windows"])


def planted_stream(monkeypatch, plans):
    monkeypatch.setattr(flag_study, "draw_stream_plan", lambda seed, rate, stream, window: plans[window])
    return flag_study.run_stream(model.DEFAULT_RULE, model.DEFAULT_SCHEDULE, SEED, 0.0, 0, len(plans),
                                 PARAMS.budget_max)


def test_stream_closes_a_round_23_measurement_error(monkeypatch):
    plans = [gen_cases.Plan(fresh=True, data=[(5, 8, 9)]), gen_cases.Plan(measure=[(23, 10, 6)])]
    outcome = planted_stream(monkeypatch, plans)
    assert outcome["outcome"] == "closed"
    assert [window["closing"] for window in outcome["windows"]] == [False, False, True]
    assert all(window["clears"] and not window["flagged"] for window in outcome["windows"])


def test_stream_sees_a_planted_logical_chain(monkeypatch):
    chain = [(3, 7, y) for y in range(DISTANCE)]
    outcome = planted_stream(monkeypatch, [gen_cases.Plan(fresh=True, data=chain), gen_cases.Plan()])
    assert outcome["outcome"] == "logical"


def test_stream_study_refuses_a_window_that_leaves_a_syndrome(monkeypatch):
    plans = [gen_cases.Plan(fresh=True, data=[(5, 8, 9)]), gen_cases.Plan()]
    clean = flag_study.summarize_streams([planted_stream(monkeypatch, plans)])
    assert flag_study.fault(clean, PARAMS.budget_max) is None
    monkeypatch.setattr(flag_study, "add_corrections", lambda residual, corrections: None)
    dropped = flag_study.summarize_streams([planted_stream(monkeypatch, plans)])
    assert dropped["unclosed"] == 1
    assert "syndrome" in flag_study.fault(dropped, PARAMS.budget_max)
