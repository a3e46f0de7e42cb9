# ============================================================================
# ufd_model.py
# Reference model of the decoder mesh
# ============================================================================

import ast
import re
import sys
from dataclasses import dataclass, field
from functools import lru_cache
from pathlib import Path

import numpy as np

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "ufd_pkg.sv"

# ----------------------------------------------------------------------------
# Package constants
# ----------------------------------------------------------------------------


def _evaluate(expression, names):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            return names[node.id]
        if isinstance(node, ast.BinOp):
            left = walk(node.left)
            right = walk(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            if isinstance(node.op, ast.FloorDiv):
                return left // right
        raise ValueError(f"unsupported expression in package: {expression}")

    return walk(ast.parse(expression, mode="eval"))


def read_package(rows=None, path=PACKAGE):
    """Integer and code constants of ufd_pkg, with ROWS optionally replaced."""
    text = Path(path).read_text()
    names = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        name, expression = match.group(1), match.group(2).replace("/", "//")
        if name == "ROWS" and rows is not None:
            names[name] = int(rows)
        else:
            names[name] = _evaluate(expression.strip(), names)
    for match in re.finditer(r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*\d*'[dh]([0-9a-fA-F]+);", text):
        name, value = match.group(1), match.group(2)
        base = 16 if "'h" in match.group(0) else 10
        names[name] = int(value, base)
    return names


@dataclass(frozen=True)
class Params:
    rows: int
    mesh_rows: int
    mesh_cols: int
    layers: int
    d_max: int
    quiet_lag: int
    move_cycles: int
    budget_max: int
    defer_layers: int

    @classmethod
    def load(cls, rows=None):
        names = read_package(rows)
        return cls(rows=names["ROWS"], mesh_rows=names["MESH_ROWS"], mesh_cols=names["MESH_COLS"],
                   layers=names["LAYERS"], d_max=names["D_MAX"], quiet_lag=names["QUIET_LAG"],
                   move_cycles=names["MOVE_CYCLES"], budget_max=names["BUDGET_MAX"],
                   defer_layers=names["DEFER_LAYERS"])


_PACKAGE_CODES = read_package()
NONE = _PACKAGE_CODES["PAR_NONE"]
BND = _PACKAGE_CODES["PAR_BND"]
UP = _PACKAGE_CODES["PAR_UP"]
DN = _PACKAGE_CODES["PAR_DN"]
SN = _PACKAGE_CODES["PAR_SN"]
DGN = _PACKAGE_CODES["PAR_DGN"]
SS = _PACKAGE_CODES["PAR_SS"]
DGS = _PACKAGE_CODES["PAR_DGS"]

# In-layer directions, each with the code that a neighbor uses to point back
LATERAL = ((SN, SS), (DGN, DGS), (SS, SN), (DGS, DGN))

# ----------------------------------------------------------------------------
# Decoding graph
# ----------------------------------------------------------------------------


def sigma(row):
    return -1 if row % 2 == 0 else 1


def is_active(d, row, col):
    return 0 <= row <= d - 2 and 0 <= col <= (d - 1) // 2


def site_qubits(d, row, col):
    """Data qubits measured by site (row, col) of a distance-d patch."""
    x0 = 2 * col - 1 + (row % 2)
    qubits = []
    for x, y in ((x0, row), (x0 + 1, row), (x0, row + 1), (x0 + 1, row + 1)):
        if 0 <= x < d and 0 <= y < d:
            qubits.append((x, y))
    return qubits


def qubit_sites(d):
    """Sites that measure each data qubit, keyed by (x, y)."""
    sites = {(x, y): [] for y in range(d) for x in range(d)}
    for row in range(d - 1):
        for col in range((d + 1) // 2):
            for qubit in site_qubits(d, row, col):
                sites[qubit].append((row, col))
    return sites


def neighbor(row, col, code):
    if code == SN:
        return row - 1, col
    if code == DGN:
        return row - 1, col + sigma(row)
    if code == SS:
        return row + 1, col
    if code == DGS:
        return row + 1, col + sigma(row)
    raise ValueError(code)


def edge_qubits(d):
    """Qubit of every owned lateral edge, keyed by (kind, row, col)."""
    edges = {}
    for row in range(d - 1):
        for col in range((d + 1) // 2):
            south = neighbor(row, col, SS)
            if is_active(d, *south):
                edges[("S", row, col)] = (2 * col, row + 1)
            diagonal = neighbor(row, col, DGS)
            if is_active(d, *diagonal):
                edges[("D", row, col)] = (2 * col + sigma(row), row + 1)
            if row == 0:
                edges[("B", row, col)] = (2 * col, 0)
            if row == d - 2:
                edges[("B", row, col)] = (2 * col, d - 1)
    return edges


def root_id(layer, row, col):
    return ((layer + 1) << 9) | (row << 4) | col


# Values that the edges offer. A cluster whose root ends below the lower
# boundary's value reached the top edge or the lateral boundary in one of the
# window's upper DEFER_LAYERS layers, and it is deferred to the next window.
LAYERS = _PACKAGE_CODES["LAYERS"]
FIRST_DEFERRED = LAYERS - _PACKAGE_CODES["DEFER_LAYERS"]
TOP_ROOT = 0
UPPER_BOUNDARY_ROOT = 1
LOWER_BOUNDARY_ROOT = 2

# Root of a vertex that holds no defect and has not yet joined a cluster: it
# ranks above every vertex identifier, so such a vertex never offers itself.
ROOT_NONE = (1 << _PACKAGE_CODES["ROOT_W"]) - 1


class Geometry:
    """Masks and neighbor indices of the active patch at one distance."""

    def __init__(self, params, d):
        rows, cols = params.mesh_rows, params.mesh_cols
        if d % 2 == 0 or d < 3 or d > params.d_max:
            raise ValueError(f"unsupported distance {d}")
        self.d = d
        self.shape = (rows, cols)
        row_index, col_index = np.indices(self.shape)
        self.active = (row_index <= d - 2) & (col_index <= (d - 1) // 2)
        self.boundary = self.active & ((row_index == 0) | (row_index == d - 2))
        self.index = {}
        self.exists = {}
        for code, _ in LATERAL:
            flat = np.zeros(rows * cols, dtype=np.intp)
            exists = np.zeros(self.shape, dtype=bool)
            for row in range(rows):
                for col in range(cols):
                    other = neighbor(row, col, code)
                    if self.active[row, col] and is_active(d, *other):
                        exists[row, col] = True
                        flat[row * cols + col] = other[0] * cols + other[1]
            self.index[code] = flat
            self.exists[code] = exists
        self.cap_root = 2 * (d - 1) + params.quiet_lag
        self.cap_parity = 4 * (d - 1) + params.quiet_lag

    def gather(self, values, code):
        return values.ravel()[self.index[code]].reshape(self.shape)


@lru_cache(maxsize=None)
def geometry(params, d):
    return Geometry(params, d)


# ----------------------------------------------------------------------------
# Beat packing
# ----------------------------------------------------------------------------


def row_bits(bits):
    value = 0
    for col in np.flatnonzero(bits):
        value |= 1 << int(col)
    return value


def pack_rows(plane):
    """Beats of one mesh plane, four rows a beat, row 4k+j at bit 16j."""
    beats = []
    for first in range(0, plane.shape[0], 4):
        word = 0
        for j in range(4):
            word |= row_bits(plane[first + j]) << (16 * j)
        beats.append(word)
    return beats


def unpack_rows(beats, mesh_rows, mesh_cols):
    plane = np.zeros((mesh_rows, mesh_cols), dtype=np.uint8)
    for k, word in enumerate(beats):
        for j in range(4):
            bits = (word >> (16 * j)) & 0xFFFF
            for col in range(mesh_cols):
                plane[4 * k + j, col] = (bits >> col) & 1
    return plane


# ----------------------------------------------------------------------------
# Window decode
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Schedule:
    """Order of the sequencer's commands, the specified one by default.

    parity_first issues a PARITY phase after the transfer and before GROW, so
    GROW reads odd bits refreshed from the layer just left. growth selects the
    sweeps that issue GROW: every sweep, every other sweep (alternate), or a
    growing sweep followed by sweeps without GROW until one of them changes
    nothing (settle). With growth other than every, only a sweep that issued
    GROW and changed nothing converges the window.
    """

    parity_first: bool = False
    growth: str = "every"

    def __post_init__(self):
        if self.growth not in ("every", "alternate", "settle"):
            raise ValueError(f"unknown growth schedule {self.growth}")


DEFAULT_SCHEDULE = Schedule()


@dataclass(frozen=True)
class Rule:
    """Growth rule of the element, the specified one by default.

    seed_roots: only a vertex with a defect starts with its own identifier as
    root; every other vertex starts with ROOT_NONE and takes the root of the
    cluster that reaches it, so growth never moves a root and only a merge
    re-points links. o_lateral: the PARITY phase recomputes the in-layer
    subtree parity and the cluster parity of layer O from its in-layer links
    as it does for layer W, so a link that ROOT re-pointed in O over a time
    edge leaves no stale parity in O. parity_burst: every step issues this
    many PARITY rounds after the transfer and before GROW, so GROW reads odd
    bits refreshed from the layer just left. defer_top: the top edge offers
    TOP_ROOT, the lateral boundary UPPER_BOUNDARY_ROOT in the window's upper
    layers and LOWER_BOUNDARY_ROOT below them, and a cluster whose root ends
    below LOWER_BOUNDARY_ROOT emits no correction and carries each of its
    defects to layer 0 of the next window; without it both edges offer 0 and
    only corrections through the top are carried. Release 1.0 had all four
    off, and releases 1.1 to 1.3 the last.
    """

    seed_roots: bool = True
    o_lateral: bool = True
    parity_burst: int = _PACKAGE_CODES["QUIET_LAG"]
    defer_top: bool = True


DEFAULT_RULE = Rule()
RELEASE_1_0_RULE = Rule(seed_roots=False, o_lateral=False, parity_burst=0, defer_top=False)
RELEASE_1_1_RULE = Rule(defer_top=False)


@dataclass
class Window:
    distance: int
    budget: int
    syndromes: np.ndarray
    fresh: bool = False
    cut: bool = False


@dataclass
class Result:
    number: int
    distance: int
    fresh: bool
    cut: bool
    converged: bool = False
    flagged: bool = False
    sweeps: int = 0
    cycles: int = 0
    all_grew: bool = False
    clusters_even: bool = False
    corrections: dict = field(default_factory=dict)
    carry_in: np.ndarray = None
    carry_out: np.ndarray = None
    syndrome_prev: np.ndarray = None
    frame: list = field(default_factory=list)
    carry_beats: list = field(default_factory=list)
    state: dict = None


class Decoder:
    """Vertex state of one window, stepped command by command."""

    def __init__(self, params, geo, defects, schedule=DEFAULT_SCHEDULE, rule=DEFAULT_RULE):
        self.params = params
        self.geo = geo
        self.schedule = schedule
        self.rule = rule
        self.growing = True
        layers = params.layers
        shape = (layers,) + geo.shape
        layer_index, row_index, col_index = np.indices(shape)
        self.root = root_id(layer_index, row_index, col_index).astype(np.int32)
        self.parent = np.zeros(shape, dtype=np.int8)
        self.grow = np.zeros(shape, dtype=np.int8)
        self.defect = (defects & geo.active[None]).astype(np.int8)
        if rule.seed_roots:
            self.root = np.where(self.defect == 1, self.root, ROOT_NONE).astype(np.int32)
        self.par_up = np.zeros(shape, dtype=np.int8)
        self.par_dn = np.zeros(shape, dtype=np.int8)
        self.par_lat = np.zeros(shape, dtype=np.int8)
        self.odd = self.defect.copy()
        self.tentative = {kind: np.zeros(geo.shape, dtype=np.int8) for kind in "SDBC"}
        self.committed = {kind: np.zeros(geo.shape, dtype=np.int8) for kind in "SDBC"}
        self.w = 0
        self.o = 1

    def sub(self, layer):
        return self.defect[layer] ^ self.par_up[layer] ^ self.par_dn[layer] ^ self.par_lat[layer]

    # GROW
    def grow_command(self):
        w = self.w
        grow = self.grow[w]
        growing = (self.odd[w] == 1) & self.geo.active
        new = np.where(growing, np.minimum(grow + 1, 2), grow).astype(np.int8)
        changed = bool((new != grow).any())
        self.grow[w] = new
        return changed

    # ROOT phase
    def boundary_value(self):
        if not self.rule.defer_top:
            return 0
        return UPPER_BOUNDARY_ROOT if self.w >= FIRST_DEFERRED else LOWER_BOUNDARY_ROOT

    def root_masks(self):
        geo, w, o = self.geo, self.w, self.o
        grow_w = self.grow[w]
        time_ok = geo.active & (grow_w + self.grow[o] >= 2)
        masks = {BND: geo.boundary & (grow_w == 2)}
        if w == self.params.layers - 1:
            masks[UP] = geo.active & (grow_w == 2)
        elif o == w + 1:
            masks[UP] = time_ok
        if o == w - 1:
            masks[DN] = time_ok
        for code, _ in LATERAL:
            masks[code] = geo.exists[code] & (grow_w + geo.gather(grow_w, code) >= 2)
        return masks, time_ok

    def root_round(self, masks, time_ok):
        geo, w, o = self.geo, self.w, self.o
        root_w, root_o = self.root[w], self.root[o]
        best = np.full(geo.shape, np.iinfo(np.int32).max, dtype=np.int32)
        best_code = np.zeros(geo.shape, dtype=np.int8)
        for code in (BND, UP, DN, SN, DGN, SS, DGS):
            if code not in masks:
                continue
            if code == BND:
                value = np.full(geo.shape, self.boundary_value(), dtype=np.int32)
            elif code == UP and w == self.params.layers - 1:
                value = np.full(geo.shape, TOP_ROOT, dtype=np.int32)
            elif code in (UP, DN):
                value = root_o
            else:
                value = geo.gather(root_w, code)
            better = masks[code] & (value < best)
            best = np.where(better, value, best)
            best_code = np.where(better, code, best_code)
        take_w = best < root_w
        take_o = time_ok & (root_w < root_o)
        if not (take_w.any() or take_o.any()):
            return False
        toward_w = UP if w > o else DN
        self.root[o] = np.where(take_o, root_w, root_o)
        self.parent[o] = np.where(take_o, toward_w, self.parent[o])
        self.root[w] = np.where(take_w, best, root_w)
        self.parent[w] = np.where(take_w, best_code, self.parent[w])
        return True

    # PARITY phase
    def parity_round(self):
        geo, w, o = self.geo, self.w, self.o
        top = self.params.layers - 1
        active = geo.active
        parent_w, parent_o = self.parent[w], self.parent[o]
        odd_w, odd_o = self.odd[w], self.odd[o]
        sub_w, sub_o = self.sub(w), self.sub(o)

        lateral = np.zeros(geo.shape, dtype=np.int8)
        lateral_o = self.par_lat[o].copy()
        if self.rule.o_lateral:
            lateral_o[:] = 0
        for code, back in LATERAL:
            pointing = geo.exists[code] & (geo.gather(parent_w, code) == back)
            lateral ^= (pointing & (geo.gather(sub_w, code) == 1)).astype(np.int8)
            if self.rule.o_lateral:
                pointing = geo.exists[code] & (geo.gather(parent_o, code) == back)
                lateral_o ^= (pointing & (geo.gather(sub_o, code) == 1)).astype(np.int8)

        par_up_w, par_dn_w = self.par_up[w], self.par_dn[w]
        par_up_o, par_dn_o = self.par_up[o], self.par_dn[o]
        if o == w + 1:
            par_up_w = np.where(parent_o == DN, sub_o, 0)
            par_dn_o = np.where(parent_w == UP, sub_w, 0)
        else:
            par_dn_w = np.where(parent_o == UP, sub_o, 0)
            par_up_o = np.where(parent_w == DN, sub_w, 0)

        new_odd_w = odd_w.copy()
        new_odd_w = np.where(parent_w == NONE, sub_w, new_odd_w)
        new_odd_w = np.where(parent_w == BND, 0, new_odd_w)
        if w == top:
            new_odd_w = np.where(parent_w == UP, 0, new_odd_w)
        elif o == w + 1:
            new_odd_w = np.where(parent_w == UP, odd_o, new_odd_w)
        if o == w - 1:
            new_odd_w = np.where(parent_w == DN, odd_o, new_odd_w)
        for code, _ in LATERAL:
            new_odd_w = np.where(parent_w == code, geo.gather(odd_w, code), new_odd_w)

        new_odd_o = odd_o.copy()
        new_odd_o = np.where(parent_o == NONE, sub_o, new_odd_o)
        new_odd_o = np.where(parent_o == BND, 0, new_odd_o)
        if o == top:
            new_odd_o = np.where(parent_o == UP, 0, new_odd_o)
        elif w == o + 1:
            new_odd_o = np.where(parent_o == UP, odd_w, new_odd_o)
        if w == o - 1:
            new_odd_o = np.where(parent_o == DN, odd_w, new_odd_o)
        if self.rule.o_lateral:
            for code, _ in LATERAL:
                new_odd_o = np.where(parent_o == code, geo.gather(odd_o, code), new_odd_o)

        updates = (
            (self.par_lat, w, lateral),
            (self.par_lat, o, lateral_o),
            (self.par_up, w, par_up_w),
            (self.par_dn, w, par_dn_w),
            (self.par_up, o, par_up_o),
            (self.par_dn, o, par_dn_o),
            (self.odd, w, new_odd_w),
            (self.odd, o, new_odd_o),
        )
        changed = False
        staged = []
        for array, layer, value in updates:
            value = np.where(active, value, array[layer]).astype(np.int8)
            if (value != array[layer]).any():
                changed = True
            staged.append((array, layer, value))
        for array, layer, value in staged:
            array[layer] = value
        return changed

    # SAMPLE and COMMIT
    def sample(self):
        geo, w = self.geo, self.w
        parent_w = self.parent[w]
        sub_w = self.sub(w) == 1
        if self.rule.defer_top:
            deferred = self.root[w] < LOWER_BOUNDARY_ROOT
        else:
            deferred = np.zeros(geo.shape, dtype=bool)
        live = geo.active & ~deferred
        own = live & sub_w
        south = live & geo.exists[SS] & (geo.gather(parent_w, SS) == SN) & (geo.gather(sub_w, SS))
        diagonal = live & geo.exists[DGS] & (geo.gather(parent_w, DGS) == DGN) & (geo.gather(sub_w, DGS))
        self.tentative["S"] ^= ((own & (parent_w == SS)) | south).astype(np.int8)
        self.tentative["D"] ^= ((own & (parent_w == DGS)) | diagonal).astype(np.int8)
        self.tentative["B"] ^= (own & (parent_w == BND)).astype(np.int8)
        if self.rule.defer_top:
            self.tentative["C"] ^= (geo.active & deferred & (self.defect[w] == 1)).astype(np.int8)
        elif w == self.params.layers - 1:
            self.tentative["C"] ^= (own & (parent_w == UP)).astype(np.int8)

    def commit(self):
        for kind in "SDBC":
            self.committed[kind] = self.tentative[kind].copy()
            self.tentative[kind][:] = 0

    # Phases of rounds
    def phase(self, round_function, cap, *arguments):
        """Rounds issued by one phase and whether any of them changed state."""
        lag = self.params.quiet_lag
        for index in range(cap):
            if not round_function(*arguments):
                return min(cap, index + lag), index > 0
        return cap, True

    def step(self):
        """Cycles and change of one step after its transfer command."""
        cycles = 0
        changed = False
        if self.schedule.parity_first:
            rounds, changed = self.phase(self.parity_round, self.geo.cap_parity)
            cycles += rounds
        for _ in range(self.rule.parity_burst):
            changed |= self.parity_round()
        cycles += self.rule.parity_burst
        if self.growing:
            changed |= self.grow_command()
            cycles += 1
        masks, time_ok = self.root_masks()
        rounds, root_changed = self.phase(self.root_round, self.geo.cap_root, masks, time_ok)
        cycles += rounds
        rounds, parity_changed = self.phase(self.parity_round, self.geo.cap_parity)
        cycles += rounds
        changed |= root_changed or parity_changed
        self.sample()
        cycles += 1
        return cycles, changed

    def next_growing(self, sweep_changed):
        growth = self.schedule.growth
        if growth == "alternate":
            return not self.growing
        if growth == "settle":
            return not self.growing and not sweep_changed
        return True

    def sweeps(self, budget):
        """Run sweeps until a sweep with GROW changes nothing or the budget is used up."""
        params = self.params
        top = params.layers - 1
        count = 0
        completed = 0
        converged = False
        upward = True
        self.growing = True
        while True:
            sweep_changed = False
            abandoned = False
            for index in range(params.layers):
                if count >= budget:
                    abandoned = True
                    break
                # The first step keeps the pair, the second swaps it, and
                # the others rotate in the layer that the previous step's
                # MOVE read into P; a MOVE step lasts MOVE_CYCLES at least.
                if index == 0:
                    transfer = 0
                else:
                    transfer = 1
                    if index == 1:
                        self.w, self.o = self.o, self.w
                    else:
                        self.w = index if upward else top - index
                        self.o = self.w - 1 if upward else self.w + 1
                step_cycles, step_changed = self.step()
                cycles = transfer + step_cycles
                if 2 <= index <= top - 1:
                    cycles = max(cycles, params.move_cycles)
                count += cycles
                sweep_changed |= step_changed
            if abandoned:
                break
            self.commit()
            count += params.quiet_lag - 1
            completed += 1
            if self.growing and not sweep_changed:
                converged = True
                break
            if count >= budget:
                break
            upward = not upward
            self.growing = self.next_growing(sweep_changed)
        return converged, completed, count

    # Final forest
    def clusters_even(self):
        """True when every tree of the parent forest is even or reaches the boundary."""
        layers, rows, cols = self.parent.shape
        size = layers * rows * cols
        layer_index, row_index, col_index = np.indices(self.parent.shape)
        sigma_map = np.where(row_index % 2 == 0, -1, 1)
        target_layer = layer_index.copy()
        target_row = row_index.copy()
        target_col = col_index.copy()
        parent = self.parent
        target_layer = np.where(parent == UP, layer_index + 1, target_layer)
        target_layer = np.where(parent == DN, layer_index - 1, target_layer)
        target_row = np.where((parent == SN) | (parent == DGN), row_index - 1, target_row)
        target_row = np.where((parent == SS) | (parent == DGS), row_index + 1, target_row)
        target_col = np.where((parent == DGN) | (parent == DGS), col_index + sigma_map, target_col)
        boundary = (parent == BND) | ((parent == UP) & (layer_index == layers - 1))
        pointer = np.arange(size)
        linked = (parent != NONE) & ~boundary
        pointer[linked.ravel()] = ((target_layer * rows + target_row) * cols + target_col)[linked].ravel()
        for _ in range(size.bit_length() + 1):
            pointer = pointer[pointer]
        if (pointer[pointer] != pointer).any():
            raise RuntimeError("parent links form a cycle")
        ends_at_boundary = boundary.ravel()[pointer]
        parity = np.zeros(size, dtype=np.int64)
        np.add.at(parity, pointer, self.defect.ravel().astype(np.int64))
        tree_roots = np.unique(pointer)
        odd_trees = tree_roots[(parity[tree_roots] % 2 == 1) & ~ends_at_boundary[tree_roots]]
        return odd_trees.size == 0


class Mesh:
    """Window-to-window state of the mesh core: carry, last syndrome, window number."""

    def __init__(self, params=None, rows=None, schedule=DEFAULT_SCHEDULE, rule=DEFAULT_RULE):
        self.params = params or Params.load(rows)
        self.schedule = schedule
        self.rule = rule
        self.reset()

    def reset(self):
        shape = (self.params.mesh_rows, self.params.mesh_cols)
        self.carry = np.zeros(shape, dtype=np.uint8)
        self.last = np.zeros(shape, dtype=np.uint8)
        self.number = 0
        self.after_reset = True

    def run(self, window, keep_state=False):
        params = self.params
        if window.fresh:
            self.reset()
        syndromes = np.asarray(window.syndromes, dtype=np.uint8) & 1
        expected = (params.layers, params.mesh_rows, params.mesh_cols)
        if syndromes.shape != expected:
            raise ValueError(f"syndromes have shape {syndromes.shape}, expected {expected}")
        result = Result(number=self.number, distance=window.distance, fresh=window.fresh, cut=window.cut)
        frame_beats = 2 * params.rows + 2
        if window.cut:
            # The core reset cuts this window, so the next one starts clean.
            result.frame = [0] * frame_beats
            result.carry_beats = [0] * params.rows
            self.reset()
            return result

        geo = geometry(params, window.distance)
        if (syndromes & ~geo.active[None]).any():
            raise ValueError("syndrome bits set on inactive sites")
        previous = np.concatenate([self.last[None], syndromes[:-1]])
        defects = syndromes ^ previous
        defects[0] ^= self.carry
        defects &= geo.active[None]
        result.carry_in = self.carry.copy()
        result.syndrome_prev = self.last.copy()

        decoder = Decoder(params, geo, defects, self.schedule, self.rule)
        converged, completed, count = decoder.sweeps(window.budget)
        result.converged = converged
        result.flagged = not converged
        result.sweeps = completed
        result.cycles = count
        result.all_grew = bool((decoder.grow[:, geo.active] > 0).all())
        result.clusters_even = decoder.clusters_even()
        result.corrections = {kind: decoder.committed[kind].astype(np.uint8) for kind in "SDB"}
        result.carry_out = decoder.committed["C"].astype(np.uint8)
        if keep_state:
            result.state = {name: getattr(decoder, name).copy()
                            for name in ("root", "parent", "grow", "defect", "par_up", "par_dn", "par_lat", "odd")}

        header = (self.number & 0xFF) | (window.distance << 8) | (int(result.flagged) << 13)
        header |= (int(self.after_reset) << 14) | (min(completed, 255) << 16)
        frame = [header]
        s_bits, d_bits = result.corrections["S"], result.corrections["D"]
        for beat in range(2 * params.rows):
            upper, lower = 2 * beat, 2 * beat + 1
            word = row_bits(s_bits[upper]) | (row_bits(d_bits[upper]) << 16)
            word |= (row_bits(s_bits[lower]) << 32) | (row_bits(d_bits[lower]) << 48)
            frame.append(word)
        b_bits = result.corrections["B"]
        frame.append(row_bits(b_bits[0]) | (row_bits(b_bits[window.distance - 2]) << 16))
        result.frame = frame
        result.carry_beats = pack_rows(result.carry_out)

        self.carry = result.carry_out.copy()
        self.last = syndromes[-1].copy()
        self.number = (self.number + 1) & 0xFF
        self.after_reset = False
        return result


def stats_word(result, planted=0):
    """Stats word of a case record: bit 0 converged, bit 1 flagged, [15:8]
    sweeps, bit 16 all grew, bit 17 clusters even, [31:24] planted errors and
    [47:32] the cycles that the sweep budget counts (specification, 6.2)."""
    word = min(planted, 255) << 24
    if result.cut:
        return word
    word |= int(result.converged) | (int(result.flagged) << 1) | (min(result.sweeps, 255) << 8)
    word |= (int(result.all_grew) << 16) | (int(result.clusters_even) << 17)
    word |= min(result.cycles, 0xFFFF) << 32
    return word


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

CASE_MAGIC = 0xCA5E


def read_case(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        words.append(int(line, 16))
    if words[0] >> 48 != CASE_MAGIC:
        raise ValueError(f"{path}: word 0 does not carry the case marker")
    count = words[0] & 0xFFFF
    rows = (words[0] >> 16) & 0xFF
    length = 1 + 24 * rows + (2 * rows + 2) + rows + 1
    if len(words) != 1 + count * length:
        raise ValueError(f"{path}: {len(words)} words, expected {1 + count * length}")
    records = []
    for index in range(count):
        base = 1 + index * length
        config = words[base]
        syndrome_beats = words[base + 1:base + 1 + 24 * rows]
        frame_at = base + 1 + 24 * rows
        carry_at = frame_at + 2 * rows + 2
        records.append({
            "distance": config & 0x1F,
            "budget": (config >> 16) & 0xFFFF,
            "fresh": bool((config >> 32) & 1),
            "cut": bool((config >> 33) & 1),
            "number": (config >> 40) & 0xFF,
            "syndrome_beats": syndrome_beats,
            "frame": words[frame_at:carry_at],
            "carry_beats": words[carry_at:carry_at + rows],
            "stats": words[carry_at + rows],
        })
    return rows, records


def main(arguments):
    if not arguments:
        print("usage: ufd_model.py CASE.hex ...")
        return 2
    failures = 0
    for path in arguments:
        rows, records = read_case(path)
        params = Params.load(rows)
        mesh = Mesh(params)
        for index, record in enumerate(records):
            beats = record["syndrome_beats"]
            syndromes = np.stack([unpack_rows(beats[t * rows:(t + 1) * rows], params.mesh_rows, params.mesh_cols)
                                  for t in range(params.layers)])
            window = Window(record["distance"], record["budget"], syndromes, record["fresh"], record["cut"])
            result = mesh.run(window)
            stats = stats_word(result, (record["stats"] >> 24) & 0xFF)
            match = (result.frame == record["frame"] and result.carry_beats == record["carry_beats"]
                     and stats == record["stats"])
            state = "cut" if result.cut else ("converged" if result.converged else "flagged")
            print(f"{Path(path).name} window {index}: d={result.distance} {state} sweeps={result.sweeps} "
                  f"cycles={result.cycles} {'match' if match else 'MISMATCH'}")
            failures += not match
    print(f"{failures} mismatched windows")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
