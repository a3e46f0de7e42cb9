# ============================================================================
# test_model.py
# Checks of the reference model and its case files
# ============================================================================

import importlib.util
import sys
from collections import Counter
from functools import lru_cache
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
CASE_DIR = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import ufd_model as model  # noqa: E402

_spec = importlib.util.spec_from_file_location("gen_cases", CASE_DIR / "gen_cases.py")
gen_cases = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(gen_cases)

RUNS = list(gen_cases.CASES)
LOGICAL_RUNS = ("single", "measure", "chain", "low_weight")

# Empty windows that may follow a case while it leaves a carry
CLOSING_MAX = 3

# ----------------------------------------------------------------------------
# Frame decoding, written from the beat layout alone
# ----------------------------------------------------------------------------


def sigma(row):
    return -1 if row % 2 == 0 else 1


def active(d, row, col):
    return 0 <= row <= d - 2 and 0 <= col <= (d - 1) // 2


def plane_from_beats(beats, mesh_rows):
    plane = {}
    for row in range(mesh_rows):
        word = beats[row // 4] >> (16 * (row % 4))
        for col in range(16):
            plane[(row, col)] = (word >> col) & 1
    return plane


def frame_edges(frame, d):
    straight, diagonal, boundary = {}, {}, {}
    for beat, word in enumerate(frame[1:-1]):
        for half, row in ((0, 2 * beat), (32, 2 * beat + 1)):
            for col in range(16):
                straight[(row, col)] = (word >> (half + col)) & 1
                diagonal[(row, col)] = (word >> (half + 16 + col)) & 1
    last = frame[-1]
    for col in range(16):
        boundary[(0, col)] = (last >> col) & 1
        boundary[(d - 2, col)] = (last >> (16 + col)) & 1
    return straight, diagonal, boundary


def inconsistent_sites(frame, d, syndrome_last, syndrome_prev, carry_in, carry_out, mesh_rows):
    """Active sites whose lateral corrections do not match the syndrome change."""
    straight, diagonal, boundary = frame_edges(frame, d)
    bad = []
    for row in range(d - 1):
        for col in range((d + 1) // 2):
            parity = straight[(row, col)] ^ diagonal[(row, col)] ^ boundary.get((row, col), 0)
            if row > 0:
                parity ^= straight[(row - 1, col)]
                upper = (row - 1, col + sigma(row))
                if active(d, *upper):
                    parity ^= diagonal[upper]
            site = (row, col)
            expected = syndrome_last[site] ^ syndrome_prev[site] ^ carry_in[site] ^ carry_out[site]
            if parity != expected:
                bad.append(site)
    return bad


@lru_cache(maxsize=None)
def case_file(name):
    return model.read_case(CASE_DIR / f"{name}.hex")


def consistency_failures(records, rows):
    mesh_rows = 4 * rows
    zero = plane_from_beats([0] * rows, mesh_rows)
    syndrome_prev, carry_in = zero, zero
    failures = []
    for index, record in enumerate(records):
        if record["cut"] or record["fresh"]:
            syndrome_prev, carry_in = zero, zero
        if record["cut"]:
            continue
        syndrome_last = plane_from_beats(record["syndrome_beats"][-rows:], mesh_rows)
        carry_out = plane_from_beats(record["carry_beats"], mesh_rows)
        if record["stats"] & 1:
            bad = inconsistent_sites(record["frame"], record["distance"], syndrome_last, syndrome_prev,
                                     carry_in, carry_out, mesh_rows)
            if bad:
                failures.append((index, bad[:4]))
        syndrome_prev, carry_in = syndrome_last, carry_out
    return failures


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def test_qubit_counts_at_largest_distance():
    d = gen_cases.D_MAX
    assert d == 25
    sites = model.qubit_sites(d)
    edges = model.edge_qubits(d)
    kinds = Counter(kind for kind, _, _ in edges)
    assert kinds["S"] == 299
    assert kinds["D"] == 276
    assert sum(1 for measured in sites.values() if len(measured) == 1) == 50
    assert sum(1 for measured in sites.values() if len(measured) == 2) == 299 + 276


def test_edge_qubits_join_their_sites():
    for d in (3, 5, 13, gen_cases.D_MAX):
        sites = model.qubit_sites(d)
        for (kind, row, col), qubit in model.edge_qubits(d).items():
            if kind == "B":
                assert sites[qubit] == [(row, col)]
                continue
            code = model.SS if kind == "S" else model.DGS
            assert sorted(sites[qubit]) == sorted([(row, col), model.neighbor(row, col, code)])


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("name", RUNS)
def test_converged_windows_are_consistent(name):
    rows, records = case_file(name)
    assert consistency_failures(records, rows) == []


def test_flipped_frame_bit_fails_consistency():
    rows, records = case_file("single")
    assert consistency_failures(records, rows) == []
    broken = [dict(record) for record in records]
    frame = list(broken[0]["frame"])
    frame[3] ^= 1 << 35
    broken[0]["frame"] = frame
    assert consistency_failures(broken, rows) != []


@pytest.mark.parametrize("name", RUNS)
def test_case_files_match_model(name):
    rows, records = case_file(name)
    decoded = gen_cases.build(name)
    words = gen_cases.case_words(decoded)
    assert words[0] & 0xFFFF == len(records)
    text = (CASE_DIR / f"{name}.hex").read_text().splitlines()
    assert text[0].startswith("//") and "gen_cases.py" in text[0]
    assert [int(line, 16) for line in text if not line.startswith("//")] == words


def test_workload_has_a_window_where_every_element_grew():
    _, records = case_file("workload")
    assert any(record["stats"] >> 16 & 1 for record in records)


def test_budget_run_starts_with_a_flagged_window():
    _, records = case_file("budget")
    first = records[0]
    assert first["budget"] == 3000
    assert first["stats"] & 0b11 == 0b10
    assert first["frame"][0] >> 13 & 1


def test_budget_run_ends_with_a_flag_at_a_sweep_end():
    plans = gen_cases.case_budget()
    last = plans[-1]
    flagged = gen_cases.decode(plans)[-1].result
    assert flagged.flagged and flagged.sweeps == 1
    assert flagged.cycles >= last.budget

    # The sweep ends with changes pending, so a larger budget goes on
    last.budget = gen_cases.DEFAULT_BUDGET
    full = gen_cases.decode(plans)[-1].result
    assert full.converged and full.sweeps > 1


def test_status_reset_windows_are_fresh_and_end_at_once():
    # Each window is fresh, so every header carries window number 0 and
    # the first-window bit, and a budget of 0 flags it before any sweep.
    _, records = case_file("status_reset")
    assert len(records) == 24
    for record in records:
        assert record["fresh"] and not record["cut"]
        assert record["distance"] == gen_cases.D_MAX and record["budget"] == 0
        assert record["number"] == 0
        assert record["stats"] & 0xFFFF == 0b10
        assert (record["stats"] >> 24) & 0xFF == 1
        assert record["frame"][0] == (gen_cases.D_MAX << 8) | (1 << 13) | (1 << 14)
        assert not any(record["frame"][1:]) and not any(record["carry_beats"])
        assert any(record["syndrome_beats"])


class StepTrace(model.Decoder):
    """Decoder that keeps the held layers, phase rounds and cycles of every step."""

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.steps = []

    def phase(self, round_function, cap, *arguments):
        rounds, changed = super().phase(round_function, cap, *arguments)
        self.steps[-1]["phases"].append((round_function.__name__, rounds))
        return rounds, changed

    def step(self):
        self.steps.append({"layers": (self.w, self.o), "phases": [], "sweep_end": False})
        cycles, changed = super().step()
        self.steps[-1]["after_transfer"] = cycles
        return cycles, changed

    def commit(self):
        super().commit()
        self.steps[-1]["sweep_end"] = True

    def timing(self):
        """Count at the start, cycles and index of every step, and the final count."""
        params = self.params
        count = 0
        index = 0
        steps = []
        for step in self.steps:
            cycles = step["after_transfer"] + (index > 0)
            if 2 <= index <= params.layers - 2:
                cycles = max(cycles, params.move_cycles)
            steps.append((count, cycles, index))
            count += cycles
            index += 1
            if step["sweep_end"]:
                count += params.quiet_lag - 1
                index = 0
        return steps, count


def test_budget_end_takes_a_capped_step_at_the_last_count():
    # The latency check rests on this window: the last step of a sweep starts
    # after BUDGET_MAX - 1 cycles of sweeps, runs both phases of its growth
    # round to their caps and is followed by the sweep end.
    params = gen_cases.PARAMS
    plans = gen_cases.case_budget_end()
    result = gen_cases.decode(plans)[-1].result
    geo = model.geometry(params, gen_cases.D_MAX)
    last_step = 1 + model.DEFAULT_RULE.parity_burst + 1 + geo.cap_root + geo.cap_parity + 1
    assert last_step == 162
    assert result.flagged
    assert result.cycles == gen_cases.DEFAULT_BUDGET - 1 + last_step + params.quiet_lag - 1

    syndromes = gen_cases.Source(params).window(plans[0])
    defects = syndromes ^ np.concatenate([np.zeros_like(syndromes[:1]), syndromes[:-1]])
    decoder = StepTrace(params, geo, defects)
    converged, sweeps, count = decoder.sweeps(gen_cases.DEFAULT_BUDGET)
    steps, final = decoder.timing()
    assert not converged and sweeps == result.sweeps and count == final == result.cycles
    (start, cycles, index), before = steps[-1], decoder.steps[-2]
    assert start == gen_cases.DEFAULT_BUDGET - 1
    assert cycles == last_step and index == params.layers - 1
    last = decoder.steps[-1]
    assert last["sweep_end"] and last["layers"][0] not in before["layers"]
    assert last["phases"] == [("root_round", geo.cap_root), ("parity_round", geo.cap_parity)]

    # Round buffer 3, CLEAR and expansion, three LOADs, sweeps and drain 25
    package = model.read_package()
    start_up = 1 + params.layers * package["EXPAND_CYCLES"] + 3 * params.move_cycles
    assert 3 + start_up + result.cycles + 25 == 19137


# ----------------------------------------------------------------------------
# Growth
# ----------------------------------------------------------------------------


def sites_short_of_two(result, d):
    """Active sites none of whose vertices grew to 2 in the window."""
    geo = model.geometry(gen_cases.PARAMS, d)
    reached = (result.state["grow"] == 2).any(axis=0)
    return [tuple(site) for site in np.argwhere(geo.active & ~reached)]


def test_chain_has_a_window_where_every_element_grew_to_two():
    decoded = gen_cases.decode(gen_cases.case_chain(), keep_state=True)
    short = [sites_short_of_two(item.result, item.plan.distance) for item in decoded]
    assert short[0] != []
    assert [] in short


# ----------------------------------------------------------------------------
# Residual errors
# ----------------------------------------------------------------------------


def residual_failures(decoded):
    """Windows after which the residual has a syndrome or joins north to south."""
    d = decoded[0].plan.distance
    sites = model.qubit_sites(d)
    edges = model.edge_qubits(d)
    north = [qubit for qubit, measured in sites.items() if len(measured) == 1 and qubit[1] == 0]
    residual = np.zeros((d, d), dtype=np.uint8)
    failures = []
    for index, item in enumerate(decoded):
        result = item.result
        assert item.plan.distance == d and result.converged
        if item.plan.fresh:
            residual[:] = 0
        for _, x, y in item.plan.data:
            residual[y, x] ^= 1
        for (kind, row, col), (x, y) in edges.items():
            residual[y, x] ^= result.corrections[kind][row, col]

        syndrome = np.zeros(result.carry_out.shape, dtype=np.uint8)
        for y, x in zip(*np.nonzero(residual)):
            for row, col in sites[(x, y)]:
                syndrome[row, col] ^= 1
        pending = result.carry_out.copy()
        for layer, row, col in item.plan.measure:
            if layer == gen_cases.LAYERS - 1:
                pending[row, col] ^= 1
        if (syndrome != pending).any():
            failures.append((index, "syndrome"))
        elif not pending.any() and sum(residual[y, x] for x, y in north) % 2:
            failures.append((index, "logical"))
    assert not decoded[-1].result.carry_out.any()
    return failures


@pytest.mark.parametrize("name", LOGICAL_RUNS)
def test_no_logical_error(name):
    decoded = gen_cases.decode(gen_cases.CASES[name](), closing=CLOSING_MAX)
    assert residual_failures(decoded) == []


def test_residual_check_sees_a_logical_error():
    d = gen_cases.D_MAX
    column = [(6, 10, y) for y in range(d)]
    decoded = gen_cases.decode([gen_cases.Plan(fresh=True, data=column)])
    assert residual_failures(decoded) == [(0, "logical")]


def test_boundary_enters_cluster_at_layer_8():
    state = gen_cases.decode(gen_cases.case_measure(), keep_state=True)[1].result.state
    defects = np.argwhere(state["defect"] == 1)
    assert sorted(set(defects[:, 0])) == list(range(2, 9))
    attached = np.argwhere(state["parent"] == model.BND)
    assert [tuple(vertex) for vertex in attached] == [(8, 0, 6)]
    assert all(state["root"][tuple(vertex)] == model.LOWER_BOUNDARY_ROOT for vertex in defects)


def test_raised_boundary_cluster_is_deferred():
    # Six rounds later the same cluster reaches the boundary at layer 14, in
    # the window's upper layers, so its window leaves every correction and
    # carries its events to the next window, which corrects them.
    cluster = gen_cases.case_measure()[1]
    raised = gen_cases.Plan(fresh=True, data=[(layer + 6, x, y) for layer, x, y in cluster.data],
                            measure=[(layer + 6, row, col) for layer, row, col in cluster.measure])
    decoded = gen_cases.decode([raised, gen_cases.Plan()], keep_state=True)
    first, second = (item.result for item in decoded)
    defects = np.argwhere(first.state["defect"] == 1)
    attached = np.argwhere(first.state["parent"] == model.BND)
    assert [tuple(vertex) for vertex in attached] == [(14, 0, 6)]
    assert all(first.state["root"][tuple(vertex)] == model.UPPER_BOUNDARY_ROOT for vertex in defects)
    assert not any(bits.any() for bits in first.corrections.values())
    assert first.carry_out.any() and not second.carry_out.any()
    assert any(bits.any() for bits in second.corrections.values())
    assert residual_failures(decoded) == []


def test_corner_cluster_takes_the_far_boundary():
    state = gen_cases.decode(gen_cases.case_chain(), keep_state=True)[1].result.state
    d = gen_cases.D_MAX
    attached = np.argwhere(state["parent"] == model.BND)
    assert [tuple(vertex) for vertex in attached] == [(10, d - 2, (d - 1) // 2)]
    assert state["root"][10, 0, 0] == model.LOWER_BOUNDARY_ROOT
