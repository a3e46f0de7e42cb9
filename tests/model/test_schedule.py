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

# Window 0 of seed 21 at 1%, which the specified schedule flags under the
# release 1.0 growth rule. Every check here runs that rule.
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


def test_parity_first_adds_one_quiet_phase_a_step():
    empty = np.zeros((PARAMS.layers, PARAMS.mesh_rows, PARAMS.mesh_cols), dtype=np.uint8)
    specified = run(model.Schedule(), empty)
    parity_first = run(model.Schedule(parity_first=True), empty)
    assert specified.converged and parity_first.converged
    assert specified.sweeps == parity_first.sweeps == 1
    assert parity_first.cycles - specified.cycles == PARAMS.layers * PARAMS.quiet_lag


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


def test_specified_schedule_flags_the_hard_window(hard_window):
    plan, syndromes = hard_window
    result = run(model.Schedule(), syndromes)
    assert result.flagged
    assert result.cycles >= PARAMS.budget_max


@pytest.mark.parametrize("schedule", [model.Schedule(parity_first=True), model.Schedule(growth="alternate")])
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


def test_study_refuses_a_bad_summary(hard_window):
    plan, syndromes = hard_window
    result = run(model.Schedule(), syndromes, budget=60000)
    row = {"index": INDEX, "flagged": result.flagged, "sweeps": result.sweeps, "cycles": result.cycles,
           "clears": True, "even": result.clusters_even}
    limit = PARAMS.budget_max + flag_study.step_overrun(model.Schedule())
    assert flag_study.fault(flag_study.summarize([row]), 60000) is None
    assert "cycles" in flag_study.fault(flag_study.summarize([row]), limit)
    assert "syndrome" in flag_study.fault(flag_study.summarize([dict(row, clears=False)]), 60000)
