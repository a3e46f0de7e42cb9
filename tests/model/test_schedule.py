# ============================================================================
# test_schedule.py
# Checks of the model's optional sequencer schedules
# ============================================================================

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ufd_model as model  # noqa: E402
import flag_study  # noqa: E402

PARAMS = flag_study.PARAMS
DISTANCE = flag_study.DISTANCE

# Window 0 of seed 21 at 1%, which the specified schedule decodes slowly
# under the release 1.0 growth rule. Every check here runs that rule.
RULE = model.RELEASE_1_0_RULE
SEED = 21
RATE = 0.01
INDEX = 0


class Recorder(model.Decoder):
    """Decoder that notes, for each completed sweep, whether it issued GROW and grew."""

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.previous = self.grow.copy()
        self.sweep_growth = []

    def commit(self):
        super().commit()
        self.sweep_growth.append((self.growing, bool((self.grow != self.previous).any())))
        self.previous = self.grow.copy()


def run(schedule, syndromes, budget=PARAMS.budget_max):
    mesh = model.Mesh(PARAMS, schedule=schedule, rule=RULE)
    return mesh.run(model.Window(DISTANCE, budget, syndromes, fresh=True))


@pytest.fixture(scope="module")
def hard_window():
    return flag_study.draw_window(SEED, RATE, INDEX)


# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------


def test_unknown_growth_schedule_is_refused():
    with pytest.raises(ValueError):
        model.Schedule(growth="sometimes")


def quiet_sweep_cycles(compute):
    """Cycles of a sweep whose every step computes for the same cycles after its transfer."""
    last = PARAMS.layers - 1
    steps = [compute, 1 + compute] + [max(1 + compute, PARAMS.move_cycles)] * (last - 2) + [1 + compute]
    return sum(steps) + PARAMS.quiet_lag - 1


def test_quiet_sweep_takes_498_cycles():
    # Burst, GROW, two quiet phases and SAMPLE come to 17 cycles, so every
    # MOVE step is held to MOVE_CYCLES.
    empty = np.zeros((PARAMS.layers, PARAMS.mesh_rows, PARAMS.mesh_cols), dtype=np.uint8)
    mesh = model.Mesh(PARAMS)
    result = mesh.run(model.Window(DISTANCE, PARAMS.budget_max, empty, fresh=True))
    assert result.converged and result.sweeps == 1
    compute = model.DEFAULT_RULE.parity_burst + 1 + 2 * PARAMS.quiet_lag + 1
    assert compute == 17 and PARAMS.move_cycles == 21
    assert result.cycles == quiet_sweep_cycles(compute) == 498
    assert PARAMS.budget_max // result.cycles == 36


def test_parity_first_adds_one_quiet_phase_a_step():
    # The added phase lengthens the steps without MOVE only, because the
    # others stay within MOVE_CYCLES.
    empty = np.zeros((PARAMS.layers, PARAMS.mesh_rows, PARAMS.mesh_cols), dtype=np.uint8)
    specified = run(model.Schedule(), empty)
    parity_first = run(model.Schedule(parity_first=True), empty)
    assert specified.converged and parity_first.converged
    assert specified.sweeps == parity_first.sweeps == 1
    compute = RULE.parity_burst + 1 + 2 * PARAMS.quiet_lag + 1
    assert specified.cycles == quiet_sweep_cycles(compute)
    assert parity_first.cycles == quiet_sweep_cycles(compute + PARAMS.quiet_lag)
    assert parity_first.cycles - specified.cycles == 3 * PARAMS.quiet_lag


@pytest.mark.parametrize("growth", ["alternate", "settle"])
def test_sweeps_without_grow_do_not_grow(growth, hard_window):
    _, syndromes = hard_window
    geo = model.geometry(PARAMS, DISTANCE)
    decoder = Recorder(PARAMS, geo, flag_study.window_defects(syndromes), model.Schedule(growth=growth), RULE)
    converged, sweeps, _ = decoder.sweeps(PARAMS.budget_max)
    issued = [growing for growing, _ in decoder.sweep_growth]
    assert converged and len(issued) == sweeps
    assert issued[0] and issued[-1]
    assert not any(grew for growing, grew in decoder.sweep_growth if not growing)
    for first, second in zip(issued, issued[1:]):
        if first:
            assert not second
        elif growth == "alternate":
            assert second


# ----------------------------------------------------------------------------
# Flagged window
# ----------------------------------------------------------------------------


VARIANTS = [model.Schedule(parity_first=True), model.Schedule(growth="alternate")]


def test_specified_schedule_flags_the_hard_window(hard_window):
    # At one growth round a step the specified schedule converges the window
    # within the reset budget, but only after more than twice the sweeps of
    # either variant, and a budget of twice the slower variant's cycles
    # flags it.
    plan, syndromes = hard_window
    specified = run(model.Schedule(), syndromes)
    variants = [run(schedule, syndromes) for schedule in VARIANTS]
    assert specified.converged
    assert all(specified.sweeps > 2 * variant.sweeps for variant in variants)
    budget = 2 * max(variant.cycles for variant in variants)
    result = run(model.Schedule(), syndromes, budget)
    assert result.flagged
    assert result.cycles >= budget


@pytest.mark.parametrize("schedule", VARIANTS)
def test_variant_converges_the_hard_window(schedule, hard_window):
    plan, syndromes = hard_window
    result = run(schedule, syndromes)
    assert result.converged and result.cycles < PARAMS.budget_max
    assert flag_study.clears_syndrome(plan, result.corrections, result.carry_out)


def test_clearing_check_sees_a_wrong_correction(hard_window):
    plan, syndromes = hard_window
    result = run(model.Schedule(parity_first=True), syndromes)
    corrections = {kind: bits.copy() for kind, bits in result.corrections.items()}
    corrections["S"][4, 3] ^= 1
    assert not flag_study.clears_syndrome(plan, corrections, result.carry_out)


def test_step_overrun_is_the_last_step_at_the_caps():
    # 1 + 5 + 1 + 53 + 101 + 1 = 162 cycles with the burst, and the sweep end
    geo = model.geometry(PARAMS, DISTANCE)
    assert (geo.cap_root, geo.cap_parity) == (53, 101)
    sweep_end = PARAMS.quiet_lag - 1
    assert flag_study.step_overrun(model.Schedule(), model.DEFAULT_RULE) == 162 + sweep_end

    # Release 1.0 issues no burst
    assert flag_study.step_overrun(model.Schedule(), RULE) == 157 + sweep_end
    assert flag_study.step_overrun(model.Schedule(parity_first=True), RULE) == 157 + geo.cap_parity + sweep_end


def test_decode_ends_within_the_step_overrun(hard_window):
    _, syndromes = hard_window
    for budget in (1000, 3000, 5000):
        result = run(model.Schedule(), syndromes, budget)
        assert result.flagged
        assert budget <= result.cycles <= budget + flag_study.step_overrun(model.Schedule())


def test_study_refuses_a_bad_summary(hard_window):
    # The window's whole decode passes the limit of a budget of 4000 cycles.
    plan, syndromes = hard_window
    result = run(model.Schedule(), syndromes, budget=60000)
    row = {"index": INDEX, "flagged": result.flagged, "sweeps": result.sweeps, "cycles": result.cycles,
           "clears": True, "even": result.clusters_even}
    limit = 4000 + flag_study.step_overrun(model.Schedule())
    assert result.cycles > limit
    assert flag_study.fault(flag_study.summarize([row]), 60000) is None
    assert "cycles" in flag_study.fault(flag_study.summarize([row]), limit)
    assert "syndrome" in flag_study.fault(flag_study.summarize([dict(row, clears=False)]), 60000)
